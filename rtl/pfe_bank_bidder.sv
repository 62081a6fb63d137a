// -----------------------------------------------------------------------------
// pfe_bank_bidder.sv  Four bid slots fed from the ready-slice FIFO
// -----------------------------------------------------------------------------

module pfe_bank_bidder
  import pfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         gnt_valid,
  input  logic [1:0]                   gnt_slot,
  input  logic [BID_SLOTS-1:0]         refuse,
  input  logic [1:0]                   cret_valid,
  input  logic [2*SLICE_W-1:0]         cret_slice,

  input  logic                         ready_valid,
  input  logic [SLICE_W-1:0]           ready_slice,
  input  logic [ENTRY_W-1:0]           ready_entry,
  output logic                         ready_pop,

  output logic                         pop_valid,
  output logic [SLICE_W-1:0]           pop_slice,
  output logic [ENTRY_W-1:0]           pop_entry,
  input  logic                         pop_keeps,
  input  logic [ENTRY_W-1:0]           pop_head,

  output logic [BID_SLOTS-1:0]         dry_set_valid,
  output logic [BID_SLOTS*SLICE_W-1:0] dry_set_slice,

  output logic [BID_SLOTS-1:0]         bid_valid,
  output logic [BID_SLOTS*SLICE_W-1:0] bid_slice,
  output logic [BID_SLOTS-1:0]         bid_seq
);

  // slots
  logic [BID_SLOTS-1:0] slot_valid;
  logic [SLICE_W-1:0]   slot_slice [BID_SLOTS];
  logic [ENTRY_W-1:0]   slot_entry [BID_SLOTS];
  logic [BID_SLOTS-1:0] slot_seq;

  // grant outcome
  // The queue pops in the grant's cycle, and the slot takes the outcome in the
  // next one. A slice whose queue still holds entries stays in its slot with
  // the new head, so its next bid reaches the arbiter five cycles after the
  // grant.
  logic                 grant_q;
  logic [1:0]           grant_slot_q;
  logic                 grant_keeps_q;
  logic [ENTRY_W-1:0]   grant_head_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_slot_q  <= gnt_slot;
    grant_keeps_q <= pop_keeps;
    grant_head_q  <= pop_head;
  end

  // grant, refusal and credit return per slot
  logic [BID_SLOTS-1:0] granted;
  logic [BID_SLOTS-1:0] advanced;
  logic [BID_SLOTS-1:0] credit_back;
  logic [BID_SLOTS-1:0] vacate;
  logic [BID_SLOTS-1:0] kept;
  logic [BID_SLOTS-1:0] open;

  always_comb begin
    for (int s = 0; s < BID_SLOTS; s++) begin
      granted[s]  = grant_q && (grant_slot_q == 2'(s)) && !grant_keeps_q;
      advanced[s] = grant_q && (grant_slot_q == 2'(s)) && grant_keeps_q;
      credit_back[s] = (cret_valid[0] && (cret_slice[SLICE_W-1:0] == slot_slice[s]))
                    || (cret_valid[1] && (cret_slice[2*SLICE_W-1:SLICE_W] == slot_slice[s]));

      // A credit return in the cycle of a refusal keeps the slice in its slot.
      dry_set_valid[s] = refuse[s] && !credit_back[s];
      kept[s]          = refuse[s] && credit_back[s];

      vacate[s] = granted[s] || dry_set_valid[s];
      open[s]   = !slot_valid[s] || vacate[s];
    end
  end

  // refill of the lowest open slot
  logic [BID_SLOTS-1:0] fill;

  always_comb begin
    fill = '0;
    for (int s = BID_SLOTS - 1; s >= 0; s--) begin
      if (open[s]) begin
        fill    = '0;
        fill[s] = ready_valid;
      end
    end
  end

  assign ready_pop = |fill;

  // slot registers
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_seq   <= '0;
    end else begin
      slot_valid <= (slot_valid & ~vacate) | fill;
      slot_seq   <= slot_seq ^ (vacate | fill | kept | advanced);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BID_SLOTS; s++) begin
      if (fill[s]) begin
        slot_slice[s] <= ready_slice;
        slot_entry[s] <= ready_entry;
      end else if (advanced[s]) begin
        slot_entry[s] <= grant_head_q;
      end
    end
  end

  // grant pop
  assign pop_valid = gnt_valid;
  assign pop_slice = slot_slice[gnt_slot];
  assign pop_entry = slot_entry[gnt_slot];

  // bids and dry marks
  always_comb begin
    for (int s = 0; s < BID_SLOTS; s++) begin
      bid_slice[SLICE_W*s +: SLICE_W]     = slot_slice[s];
      dry_set_slice[SLICE_W*s +: SLICE_W] = slot_slice[s];
    end
  end

  assign bid_valid = slot_valid;
  assign bid_seq   = slot_seq;

  // checks
`ifndef SYNTHESIS
  // The first reset that the rst_n pin makes arms the checks, and they then
  // run in every cycle out of reset. The bank's reset input follows the pin
  // through RESET_STAGES flops, so from that many edges on it carries the pin
  // alone, and a reset seen there, the shortest legal one included, is the
  // pin's. Before then it can hold the power-up state of the reset pipeline.
  int unsigned reset_edges  = 0;
  logic        checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_edges < RESET_STAGES) begin
      reset_edges <= reset_edges + 1;
    end else if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst === 1'b0) begin
      assert (!gnt_valid || slot_valid[gnt_slot]);
      assert ((refuse & ~slot_valid) == '0);
      assert (!gnt_valid || !refuse[gnt_slot]);
    end
  end
`endif

endmodule
