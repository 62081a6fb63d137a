// -----------------------------------------------------------------------------
// pfe_arbiter.sv  Credit arbiter, two grants a cycle
// -----------------------------------------------------------------------------

module pfe_arbiter
  import pfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic [BANKS*BID_SLOTS-1:0]           bid_valid,
  input  logic [BANKS*BID_SLOTS*SLICE_W-1:0]   bid_slice,
  input  logic [BANKS*BID_SLOTS-1:0]           bid_seq,

  input  logic [1:0]                           credit_valid,
  input  logic [2*SLICE_W-1:0]                 credit_slice,
  input  logic                                 credit_load,
  input  logic [CREDIT_W-1:0]                  credit_init,

  output logic [BANKS-1:0]                     gnt_valid,
  output logic [2*BANKS-1:0]                   gnt_slot,
  output logic [BANKS-1:0]                     gnt_lane,
  output logic [BANKS*BID_SLOTS-1:0]           refuse,
  output logic [1:0]                           cret_valid,
  output logic [2*SLICE_W-1:0]                 cret_slice
);

  localparam int BIDS   = BANKS * BID_SLOTS;
  localparam int SLOT_W = $clog2(BID_SLOTS);
  localparam int HALF   = 1 << (SLICE_W / 2);
  localparam int PAIRS  = BIDS * (BIDS - BID_SLOTS) / 2;

  // Priority order for both lanes: banks from pointer onwards, circularly.
  function automatic logic [BANKS-1:0] first_bank(
    input logic [BANKS-1:0] request,
    input logic [BANKS-1:0] start
  );
    logic [BANKS-1:0] pick;
    logic             seen;
    pick = '0;
    for (int p = 0; p < BANKS; p++) begin
      seen = 1'b0;
      for (int k = 0; k < BANKS; k++) begin
        if (start[p] && request[(p + k) % BANKS] && !seen) begin
          pick[(p + k) % BANKS] = 1'b1;
        end
        seen = seen | request[(p + k) % BANKS];
      end
    end
    return pick;
  endfunction

  // Fixed slot order inside a bank, slot 0 first.
  function automatic logic [BID_SLOTS-1:0] first_slot(
    input logic [BID_SLOTS-1:0] request
  );
    logic [BID_SLOTS-1:0] pick;
    logic                 seen;
    pick = '0;
    seen = 1'b0;
    for (int s = 0; s < BID_SLOTS; s++) begin
      pick[s] = request[s] & ~seen;
      seen = seen | request[s];
    end
    return pick;
  endfunction

  // Index of a pair of bids from different banks, low < high.
  function automatic int pair_index(
    input int low,
    input int high
  );
    int bank;
    int slot;
    bank = low / BID_SLOTS;
    slot = low % BID_SLOTS;
    return BID_SLOTS * BIDS * bank
         - BID_SLOTS * BID_SLOTS * bank * (bank + 1) / 2
         + slot * (BIDS - BID_SLOTS * (bank + 1))
         + high - BID_SLOTS * (bank + 1);
  endfunction

  // ===========================================================================
  // Input registers
  // ===========================================================================

  // Bids arrive from the banks' flops. The slice is stored decoded, as two
  // one-hot halves, and every pair of bids from different banks gets a
  // same-slice bit, so none of this sits in the credit loop.
  logic [SLICE_W-1:0]    slice_in   [BIDS];
  logic [PAIRS-1:0]      pair_in;
  logic [BIDS-1:0]       valid_q;
  logic [BIDS-1:0]       seq_q;
  logic [HALF-1:0]       high_q     [BIDS];
  logic [HALF-1:0]       low_q      [BIDS];
  logic [PAIRS-1:0]      pair_q;

  always_comb begin
    for (int i = 0; i < BIDS; i++) begin
      slice_in[i] = bid_slice[SLICE_W*i +: SLICE_W];
    end
    for (int i = 0; i < BIDS; i++) begin
      for (int j = i + 1; j < BIDS; j++) begin
        if (i / BID_SLOTS != j / BID_SLOTS) begin
          pair_in[pair_index(i, j)] = (slice_in[i] == slice_in[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= bid_valid;
    end
  end

  always_ff @(posedge clk) begin
    seq_q  <= bid_seq;
    pair_q <= pair_in;
    for (int i = 0; i < BIDS; i++) begin
      high_q[i] <= HALF'(1) << slice_in[i][SLICE_W-1:SLICE_W/2];
      low_q[i]  <= HALF'(1) << slice_in[i][SLICE_W/2-1:0];
    end
  end

  // ===========================================================================
  // State
  // ===========================================================================

  // The table leaves out the previous cycle's lane 1 grant, which is held as
  // its decoded slice and taken off one cycle later. This keeps the per-slice
  // decode and mux of the last grant out of the credit loop.
  logic [CREDIT_W-1:0] credit_count [SLICES];
  logic [SLICES-1:0]   credit_one;
  logic [SLICES-1:0]   credit_two;
  logic [SLICES-1:0]   credit_three;
  logic [HALF-1:0]     pending_high;
  logic [HALF-1:0]     pending_low;
  logic [BIDS-1:0]     busy;
  logic [BIDS-1:0]     busy_seq;
  logic [BANKS-1:0]    pointer;

  // ===========================================================================
  // Eligible bids and refusals
  // ===========================================================================

  logic [HALF-1:0]     one_row     [BIDS];
  logic [HALF-1:0]     two_row     [BIDS];
  logic [HALF-1:0]     three_row   [BIDS];
  logic [BIDS-1:0]     at_one;
  logic [BIDS-1:0]     at_two;
  logic [BIDS-1:0]     at_three;
  logic [BIDS-1:0]     pending_hit;
  logic [BIDS-1:0]     has_credit;
  logic [BIDS-1:0]     has_two;
  logic [BIDS-1:0]     busy_now;
  logic [BIDS-1:0]     open;
  logic [BIDS-1:0]     eligible;
  logic [BIDS-1:0]     refused;

  // credit lookup by the decoded slice halves, less the pending grant
  always_comb begin
    for (int i = 0; i < BIDS; i++) begin
      for (int h = 0; h < HALF; h++) begin
        one_row[i][h]   = |(low_q[i] & credit_one[HALF*h +: HALF]);
        two_row[i][h]   = |(low_q[i] & credit_two[HALF*h +: HALF]);
        three_row[i][h] = |(low_q[i] & credit_three[HALF*h +: HALF]);
      end
      at_one[i]      = |(high_q[i] & one_row[i]);
      at_two[i]      = |(high_q[i] & two_row[i]);
      at_three[i]    = |(high_q[i] & three_row[i]);
      pending_hit[i] = |(high_q[i] & pending_high) & |(low_q[i] & pending_low);
      has_credit[i]  = pending_hit[i] ? at_two[i] : at_one[i];
      has_two[i]     = pending_hit[i] ? at_three[i] : at_two[i];
    end
  end

  // A busy bit stops counting once the bank shows a new seq value for the slot.
  // Nothing is granted or refused in a cycle that loads CREDIT_INIT.
  always_comb begin
    for (int i = 0; i < BIDS; i++) begin
      busy_now[i] = busy[i] & (busy_seq[i] == seq_q[i]);
      open[i]     = valid_q[i] & ~busy_now[i] & ~credit_load;
      eligible[i] = open[i] & has_credit[i];
      refused[i]  = open[i] & ~has_credit[i];
    end
  end

  // ===========================================================================
  // Lane 0: first eligible bank from the pointer
  // ===========================================================================

  logic [BID_SLOTS-1:0] bank_first [BANKS];
  logic [BANKS-1:0]     bank_ready;
  logic [BANKS-1:0]     lane0_bank;
  logic [BIDS-1:0]      lane0_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_first[b] = first_slot(eligible[BID_SLOTS*b +: BID_SLOTS]);
      bank_ready[b] = |eligible[BID_SLOTS*b +: BID_SLOTS];
    end
    lane0_bank = first_bank(bank_ready, pointer);
    for (int i = 0; i < BIDS; i++) begin
      lane0_grant[i] = lane0_bank[i / BID_SLOTS] & bank_first[i / BID_SLOTS][i % BID_SLOTS];
    end
  end

  // ===========================================================================
  // Lane 1: one candidate for every bid that lane 0 may take
  // ===========================================================================

  // Lane 1 leaves out the lane 0 bank, and the lane 0 slice unless it holds two
  // credits. Working it out for each possible lane 0 bid lets only the final
  // select wait for lane 0.
  logic [BIDS-1:0]      eligible1   [BIDS];
  logic [BANKS-1:0]     bank_ready1 [BIDS];
  logic [BID_SLOTS-1:0] bank_first1 [BIDS][BANKS];
  logic [BANKS-1:0]     pick1       [BIDS];
  logic [BANKS-1:0]     lane1_bank;
  logic [BIDS-1:0]      lane1_grant;

  always_comb begin
    for (int i = 0; i < BIDS; i++) begin
      for (int j = 0; j < BIDS; j++) begin
        if (i / BID_SLOTS == j / BID_SLOTS) begin
          eligible1[i][j] = 1'b0;
        end else if (i < j) begin
          eligible1[i][j] = eligible[j] & ~(pair_q[pair_index(i, j)] & ~has_two[i]);
        end else begin
          eligible1[i][j] = eligible[j] & ~(pair_q[pair_index(j, i)] & ~has_two[i]);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_first1[i][b] = first_slot(eligible1[i][BID_SLOTS*b +: BID_SLOTS]);
        bank_ready1[i][b] = |eligible1[i][BID_SLOTS*b +: BID_SLOTS];
      end
      pick1[i] = first_bank(bank_ready1[i], pointer);
    end
  end

  always_comb begin
    lane1_bank  = '0;
    lane1_grant = '0;
    for (int i = 0; i < BIDS; i++) begin
      lane1_bank = lane1_bank | ({BANKS{lane0_grant[i]}} & pick1[i]);
      for (int j = 0; j < BIDS; j++) begin
        lane1_grant[j] = lane1_grant[j]
                       | (lane0_grant[i] & pick1[i][j / BID_SLOTS] & bank_first1[i][j / BID_SLOTS][j % BID_SLOTS]);
      end
    end
  end

  // ===========================================================================
  // Credit table
  // ===========================================================================

  // per-slice grants and returns
  // Each lane's slice is gathered as two one-hot halves, so a grant bit drives
  // 16 gates rather than one for every slice.
  logic [HALF-1:0]   lane0_high;
  logic [HALF-1:0]   lane0_low;
  logic [HALF-1:0]   lane1_high;
  logic [HALF-1:0]   lane1_low;
  logic [SLICES-1:0] take0;
  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] return0;
  logic [SLICES-1:0] return1;

  always_comb begin
    lane0_high = '0;
    lane0_low  = '0;
    lane1_high = '0;
    lane1_low  = '0;
    for (int i = 0; i < BIDS; i++) begin
      lane0_high = lane0_high | ({HALF{lane0_grant[i]}} & high_q[i]);
      lane0_low  = lane0_low | ({HALF{lane0_grant[i]}} & low_q[i]);
      lane1_high = lane1_high | ({HALF{lane1_grant[i]}} & high_q[i]);
      lane1_low  = lane1_low | ({HALF{lane1_grant[i]}} & low_q[i]);
    end
    for (int s = 0; s < SLICES; s++) begin
      take0[s]   = lane0_high[s / HALF] & lane0_low[s % HALF];
      pending[s] = pending_high[s / HALF] & pending_low[s % HALF];
      return0[s] = credit_valid[0] & (credit_slice[SLICE_W-1:0] == SLICE_W'(s));
      return1[s] = credit_valid[1] & (credit_slice[2*SLICE_W-1:SLICE_W] == SLICE_W'(s));
    end
  end

  // next count and flags
  // The base (CREDIT_INIT, or returns in and the pending grant out) and its
  // flags come from registers. The lane 0 grant only steers the last mux.
  logic [CREDIT_W-1:0] base       [SLICES];
  logic [CREDIT_W-1:0] count_next [SLICES];
  logic [SLICES-1:0]   one_next;
  logic [SLICES-1:0]   two_next;
  logic [SLICES-1:0]   three_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (credit_load) begin
        base[s] = credit_init;
      end else begin
        base[s] = credit_count[s] - CREDIT_W'(pending[s]) + CREDIT_W'(return0[s]) + CREDIT_W'(return1[s]);
      end
      if (take0[s]) begin
        count_next[s] = base[s] - CREDIT_W'(1);
        one_next[s]   = (base[s] > CREDIT_W'(1));
        two_next[s]   = (base[s] > CREDIT_W'(2));
        three_next[s] = (base[s] > CREDIT_W'(3));
      end else begin
        count_next[s] = base[s];
        one_next[s]   = (base[s] > CREDIT_W'(0));
        two_next[s]   = (base[s] > CREDIT_W'(1));
        three_next[s] = (base[s] > CREDIT_W'(2));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= CREDIT_W'(CREDIT_INIT);
      end
      credit_one   <= {SLICES{CREDIT_INIT > 0}};
      credit_two   <= {SLICES{CREDIT_INIT > 1}};
      credit_three <= {SLICES{CREDIT_INIT > 2}};
      pending_high <= '0;
      pending_low  <= '0;
    end else begin
      credit_count <= count_next;
      credit_one   <= one_next;
      credit_two   <= two_next;
      credit_three <= three_next;
      pending_high <= lane1_high;
      pending_low  <= lane1_low;
    end
  end

  // ===========================================================================
  // Busy bits and pointer
  // ===========================================================================

  logic [BIDS-1:0] answered;

  assign answered = lane0_grant | lane1_grant | refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= answered | busy_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BIDS; i++) begin
      if (answered[i]) begin
        busy_seq[i] <= seq_q[i];
      end
    end
  end

  // Both granted banks go to the back of the order.
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= BANKS'(1);
    end else if (|lane1_bank) begin
      pointer <= {lane1_bank[BANKS-2:0], lane1_bank[BANKS-1]};
    end else if (|lane0_bank) begin
      pointer <= {lane0_bank[BANKS-2:0], lane0_bank[BANKS-1]};
    end
  end

  // ===========================================================================
  // Output registers
  // ===========================================================================

  logic [BANKS-1:0]   gnt_valid_next;
  logic [2*BANKS-1:0] gnt_slot_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      gnt_valid_next[b] = lane0_bank[b] | lane1_bank[b];
      gnt_slot_next[2*b +: 2] = '0;
      for (int s = 0; s < BID_SLOTS; s++) begin
        if (lane0_grant[BID_SLOTS*b+s] | lane1_grant[BID_SLOTS*b+s]) begin
          gnt_slot_next[2*b +: 2] = gnt_slot_next[2*b +: 2] | SLOT_W'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid  <= '0;
      refuse     <= '0;
      cret_valid <= '0;
    end else begin
      gnt_valid  <= gnt_valid_next;
      refuse     <= refused;
      cret_valid <= credit_valid & {2{~credit_load}};
    end
  end

  always_ff @(posedge clk) begin
    gnt_slot   <= gnt_slot_next;
    gnt_lane   <= lane1_bank;
    cret_slice <= credit_slice;
  end

endmodule
