// -----------------------------------------------------------------------------
// pfe_desc_queue.sv  Descriptor pin registers and two-deep queue
// -----------------------------------------------------------------------------

module pfe_desc_queue
  import pfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DESC_W-1:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              desc_ready,

  input  logic              slot_free,
  input  logic [TILE_W-1:0] slot_index,
  output logic              slot_alloc,
  output logic [TAG_W-1:0]  slot_tag,

  output logic              dq_valid,
  output logic [DESC_W-1:0] dq_desc,
  output logic [TILE_W-1:0] dq_tile,
  input  logic              dq_ready,
  output logic              accepted
);

  // The reserved bits are not registered, and the tag goes to the tracker with the
  // slot allocation instead of into the queue.
  localparam int KEPT_W = 243;
  localparam int PIN_W  = KEPT_W + TAG_W;

  // pin registers
  logic              pin_valid;
  logic              ready_seen;
  logic              pin_clk;
  logic [PIN_W-1:0]  pin_data;
  logic              taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid  <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid  <= desc_valid;
      ready_seen <= desc_ready;
    end
  end

  pfe_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (desc_ready),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= desc_data[PIN_W-1:0];
  end

  assign taken      = pin_valid & ready_seen;
  assign slot_alloc = taken;
  assign slot_tag   = pin_data[KEPT_W +: TAG_W];
  assign accepted   = taken;

  // queue entries
  logic [KEPT_W-1:0] entry_desc [2];
  logic [TILE_W-1:0] entry_tile [2];
  logic [1:0]        entry_clk;
  logic              write_ptr;
  logic              read_ptr;
  logic [1:0]        count;
  logic              pop;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    pfe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (taken & (write_ptr == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [KEPT_W-1:0] desc_q;
    logic [TILE_W-1:0] tile_q;

    always_ff @(posedge entry_clk[i]) begin
      desc_q <= pin_data[KEPT_W-1:0];
      tile_q <= slot_index;
    end

    assign entry_desc[i] = desc_q;
    assign entry_tile[i] = tile_q;
  end

  assign pop      = dq_valid & dq_ready;
  assign dq_valid = (count != 2'd0);
  assign dq_desc  = {{(DESC_W - KEPT_W){1'b0}}, entry_desc[read_ptr]};
  assign dq_tile  = entry_tile[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      write_ptr <= write_ptr ^ taken;
      read_ptr  <= read_ptr ^ pop;
      count     <= count + 2'(taken) - 2'(pop);
    end
  end

  // Ready is raised at most every other cycle. An accepted descriptor is seen one
  // cycle after the edge that took it, so a high ready must leave room for one
  // descriptor that is not yet counted. The tracker's slot_free already excludes the
  // slot taken in this cycle.
  logic room;

  assign room = (count + 2'(taken) - 2'(pop)) <= 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ~desc_ready & room & slot_free;
    end
  end

endmodule
