// -----------------------------------------------------------------------------
// reset_check_tb.sv  Control outputs known after reset from X
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_tb;

  import pfe_pkg::*;

  localparam real PERIOD      = 0.952;
  localparam real RING_PERIOD = 8.0;
  localparam int  LOW_CYCLES  = 4;
  localparam int  CORE_CHECKS = 200;
  localparam int  RING_CHECKS = 24;

  // =============================================================================
  // Design
  // =============================================================================

  logic                     clk            = 1'b0;
  logic                     ring_clk       = 1'b0;
  logic                     rst_n          = 1'bx;
  logic                     ring_rst_n     = 1'bx;
  logic                     desc_valid     = 1'bx;
  logic [DESC_W-1:0]        desc_data      = 'x;
  logic [1:0]               credit_valid   = 'x;
  logic [2*SLICE_W-1:0]     credit_slice   = 'x;
  logic [1:0]               fill_valid     = 'x;
  logic [2*FILL_TAG_W-1:0]  fill_tag       = 'x;
  logic                     ring_in_valid  = 1'bx;
  logic [RING_W-1:0]        ring_in_data   = 'x;
  logic [SCAN_CHAINS-1:0]   scan_in        = 'x;

  logic                     desc_ready;
  logic                     retire_valid;
  logic [TAG_W-1:0]         retire_tag;
  logic [1:0]               req_valid;
  logic [2*WORD_W-1:0]      req_data;
  logic                     ring_out_valid;
  logic [RING_W-1:0]        ring_out_data;
  logic [SCAN_CHAINS-1:0]   scan_out;

  pfe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .retire_valid   (retire_valid),
    .retire_tag     (retire_tag),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .credit_valid   (credit_valid),
    .credit_slice   (credit_slice),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =============================================================================
  // Clocks
  // =============================================================================

  always #(PERIOD / 2.0) clk = ~clk;

  // The ring clock starts at an odd time, so its edges never meet the core's.
  initial begin
    #3.101;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // =============================================================================
  // Checks
  // =============================================================================

  int failures;
  bit core_done;
  bit ring_done;

  task automatic expect_low(string name, logic [1:0] value, int edge_count);
    if (value !== '0) begin
      if (failures < 20)
        $display("FAIL %s is %b in reset, %0d edges after the pin fell", name, value, edge_count);
      failures++;
    end
  endtask

  task automatic expect_known(string name, logic [SCAN_CHAINS-1:0] value, int edge_count);
    if ($isunknown(value)) begin
      if (failures < 20)
        $display("FAIL %s is %b, %0d edges after reset ended", name, value, edge_count);
      failures++;
    end
  endtask

  // core: pin low for the shortest time allowed, inputs unknown in reset
  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b0;
    for (int n = 1; n <= LOW_CYCLES; n++) begin
      @(posedge clk);
      @(negedge clk);
      if (n >= 3) begin
        expect_low("desc_ready", desc_ready, n);
        expect_low("retire_valid", retire_valid, n);
        expect_low("req_valid", req_valid, n);
      end
    end
    rst_n = 1'b1;

    // The logic leaves reset at the third edge that sees the pin high, and
    // the inputs are sampled from that edge on.
    for (int n = 1; n < 3; n++) begin
      @(posedge clk);
      @(negedge clk);
      expect_low("desc_ready", desc_ready, LOW_CYCLES + n);
      expect_low("retire_valid", retire_valid, LOW_CYCLES + n);
      expect_low("req_valid", req_valid, LOW_CYCLES + n);
    end
    desc_valid   = 1'b0;
    credit_valid = '0;
    fill_valid   = '0;
    @(posedge clk);
    @(negedge clk);

    // In functional mode a scan output shows the last flop of its chain,
    // which may have no reset, so the scan outputs are not judged here.
    for (int n = 0; n < CORE_CHECKS; n++) begin
      expect_known("desc_ready", desc_ready, n);
      expect_known("retire_valid", retire_valid, n);
      expect_known("req_valid", req_valid, n);
      @(posedge clk);
      @(negedge clk);
    end
    core_done = 1'b1;
  end

  // ring: the same in ring clock cycles
  initial begin
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    for (int n = 1; n <= LOW_CYCLES; n++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (n >= 3) begin
        expect_low("ring_out_valid", ring_out_valid, n);
      end
    end
    ring_rst_n = 1'b1;

    for (int n = 1; n < 3; n++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      expect_low("ring_out_valid", ring_out_valid, LOW_CYCLES + n);
    end
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    @(negedge ring_clk);

    for (int n = 0; n < RING_CHECKS; n++) begin
      expect_known("ring_out_valid", ring_out_valid, n);
      @(posedge ring_clk);
      @(negedge ring_clk);
    end
    ring_done = 1'b1;
  end

  // =============================================================================
  // Result
  // =============================================================================

  initial begin
    wait (core_done && ring_done);
    if ($isunknown({retire_tag, req_data, ring_out_data})) begin
      $display("note: data outputs hold unknown bits while their valid is low");
    end
    if (failures > 0) begin
      $error("reset check: %0d failures", failures);
    end else begin
      $display("reset check: control outputs known through %0d core and %0d ring cycles after reset",
               CORE_CHECKS, RING_CHECKS);
    end
    $finish;
  end

  initial begin
    #5000;
    $error("reset check: time-out");
    $finish;
  end

endmodule
