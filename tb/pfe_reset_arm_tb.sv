// -----------------------------------------------------------------------------
// pfe_reset_arm_tb.sv  Bank checks armed by the shortest reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module pfe_reset_arm_tb;

  import pfe_pkg::*;

  localparam real PERIOD      = 0.952;
  localparam real RING_PERIOD = 8.0;
  localparam int  IDLE_CYCLES = 40;
  localparam int  LOW_CYCLES  = 4;
  localparam int  ROUND_TRIP  = 30;
  localparam int  LINES       = 24;
  localparam int  TIMEOUT     = 2000;

  // =============================================================================
  // Design
  // =============================================================================

  logic                     clk           = 1'b0;
  logic                     ring_clk      = 1'b0;
  logic                     rst_n         = 1'b1;
  logic                     ring_rst_n    = 1'b1;
  logic                     desc_valid    = 1'b0;
  logic [DESC_W-1:0]        desc_data     = '0;
  logic [1:0]               credit_valid  = '0;
  logic [2*SLICE_W-1:0]     credit_slice  = '0;
  logic [1:0]               fill_valid    = '0;
  logic [2*FILL_TAG_W-1:0]  fill_tag      = '0;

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
    .ring_in_valid  (1'b0),
    .ring_in_data   ({RING_W{1'b0}}),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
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
  // Crossbar
  // =============================================================================

  // Each request's credit and fill come back together, ROUND_TRIP cycles
  // after the edge that sampled it. Requests are counted only after the
  // first reset.
  bit     traffic_on = 1'b0;
  longint cycle      = 0;
  int     requests   = 0;
  int     retires    = 0;
  int     return_tag   [$];
  int     return_slice [$];
  longint return_due   [$];

  always @(posedge clk) begin
    cycle++;
    if (traffic_on) begin
      for (int lane = 0; lane < 2; lane++)
        if (req_valid[lane]) begin
          return_tag.push_back(int'(req_data[lane*WORD_W+54 +: FILL_TAG_W]));
          return_slice.push_back(int'(req_data[lane*WORD_W+48 +: SLICE_W]));
          return_due.push_back(cycle + ROUND_TRIP);
          requests++;
        end
      if (retire_valid)
        retires++;
    end
  end

  always @(negedge clk) begin
    credit_valid <= '0;
    fill_valid   <= '0;
    for (int lane = 0; lane < 2; lane++)
      if (return_due.size() > 0 && return_due[0] <= cycle + 1) begin
        credit_valid[lane]                          <= 1'b1;
        credit_slice[lane*SLICE_W +: SLICE_W]       <= SLICE_W'(return_slice.pop_front());
        fill_valid[lane]                            <= 1'b1;
        fill_tag[lane*FILL_TAG_W +: FILL_TAG_W]     <= FILL_TAG_W'(return_tag.pop_front());
        void'(return_due.pop_front());
      end
  end

  // =============================================================================
  // Sequence
  // =============================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // power-up state with the pins high and the inputs idle
  initial begin
    cycles(IDLE_CYCLES);
    $display("arm check: %0d cycles from the power-up state, reset pins high", IDLE_CYCLES);

    // first reset, the shortest on both pins
    rst_n = 1'b0;
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (LOW_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join_none
    cycles(LOW_CYCLES);
    rst_n = 1'b1;
    traffic_on = 1'b1;
    $display("arm check: core reset of %0d cycles", LOW_CYCLES);

    // one tile of whole lines, which passes every check
    while (!desc_ready && cycle < TIMEOUT)
      cycles(1);
    desc_valid = 1'b1;
    desc_data  = '0;
    desc_data[47:0]    = 48'h1234_5000_0000;
    desc_data[63:48]   = 16'(LINES * 128);
    desc_data[250:243] = 8'd9;
    cycles(1);
    desc_valid = 1'b0;
    while (retires == 0 && cycle < TIMEOUT)
      cycles(1);
    if (requests != LINES || retires != 1)
      $display("FAIL %0d requests and %0d retires for a tile of %0d lines", requests, retires, LINES);
    cycles(ROUND_TRIP);
    $display("arm check: %0d requests and %0d retire in traffic", requests, retires);

    // request word without a join in the issue stage of u_bank0
    $display("arm check: violation forced in u_bank0.u_issue, join_valid %b", dut.u_bank0.u_issue.join_valid);
    force dut.u_bank0.u_issue.word_ready = 1'b1;
    cycles(1);
    release dut.u_bank0.u_issue.word_ready;
    cycles(20);
    $display("arm check: end");
    $finish;
  end

endmodule
