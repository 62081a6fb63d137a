// -----------------------------------------------------------------------------
// pfe_tb.sv  Self-checking top-level testbench
// -----------------------------------------------------------------------------

module pfe_tb;

  import pfe_pkg::*;
  import pfe_tb_pkg::*;
  import pfe_tb_tests_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  real period_ns      = 0.952;
  real ring_period_ns = 8.0;

  pfe_tb_if bus ();

  logic                      desc_valid    = 1'b0;
  logic                      desc_ready;
  logic [DESC_W-1:0]         desc_data     = '0;
  logic                      retire_valid;
  logic [TAG_W-1:0]          retire_tag;
  logic [1:0]                req_valid;
  logic [2*WORD_W-1:0]       req_data;
  logic [1:0]                credit_valid  = '0;
  logic [2*SLICE_W-1:0]      credit_slice  = '0;
  logic [1:0]                fill_valid    = '0;
  logic [2*FILL_TAG_W-1:0]   fill_tag      = '0;
  logic                      ring_out_valid;
  logic [RING_W-1:0]         ring_out_data;
  logic [SCAN_CHAINS-1:0]    scan_out;

  pfe_top dut (
    .clk            (bus.clk),
    .rst_n          (bus.rst_n),
    .ring_clk       (bus.ring_clk),
    .ring_rst_n     (bus.ring_rst_n),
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
    .ring_in_valid  (bus.ring_in_valid),
    .ring_in_data   (bus.ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  Tests bench;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  // The ring clock starts at an odd picosecond so that its edges never meet
  // the core clock's edges.
  initial begin
    #3.101;
    forever #(ring_period_ns / 2.0) bus.ring_clk = ~bus.ring_clk;
  end

  // core side: monitor, crossbar model and descriptor driver
  always @(posedge bus.clk)
    if (bench != null) begin
      bench.time_ns = $realtime;
      bench.core_edge(bus.rst_n, desc_ready, retire_valid, retire_tag, req_valid, req_data);
      desc_valid   <= bench.desc_valid_out;
      desc_data    <= bench.desc_data_out;
      credit_valid <= bench.credit_valid_out;
      credit_slice <= bench.credit_slice_out;
      fill_valid   <= bench.fill_valid_out;
      fill_tag     <= bench.fill_tag_out;
    end

  // ring side monitor
  always @(posedge bus.ring_clk)
    if (bench != null)
      bench.ring_edge(bus.ring_rst_n, bus.ring_in_valid, ring_out_valid, ring_out_data);

  initial begin
    bench = new(bus);
    void'($value$plusargs("test=%s", bench.test_name));
    case (bench.test_name)
      "workload": bench.max_cycles = 60000;
      "random":   bench.max_cycles = 120000;
      default:    bench.max_cycles = 80000;
    endcase
    void'($value$plusargs("max_cycles=%d", bench.max_cycles));

    bench.start_up();
    $display("run %s: period %0.3f ns, %0d entries a bank", bench.test_name, period_ns, ENTRIES);
    bench.run();
  end

endmodule
