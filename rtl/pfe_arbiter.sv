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
  localparam int COPIES = BANKS / 2;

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

  // Banks met strictly between bank from and bank to, going up circularly.
  // From a bank to itself, that is every other bank.
  function automatic logic [BANKS-1:0] banks_between(
    input int from,
    input int to
  );
    logic [BANKS-1:0] mask;
    int               distance;
    mask = '0;
    distance = (to - from + BANKS) % BANKS;
    if (distance == 0) begin
      distance = BANKS;
    end
    for (int k = 1; k < distance; k++) begin
      mask[(from + k) % BANKS] = 1'b1;
    end
    return mask;
  endfunction

  // ===========================================================================
  // Bid registers
  // ===========================================================================

  // Bids arrive from the banks' flops. The slice is stored decoded, as two
  // one-hot halves, and every pair of bids from different banks gets a
  // same-slice bit, so none of this sits in the credit loop. The halves are
  // held twice, for the credit lookup and for the granted slices, to halve
  // the load on each flop.
  logic [SLICE_W-1:0]    slice_in    [BIDS];
  logic [PAIRS-1:0]      pair_in;
  logic [BIDS-1:0]       valid_q;
  logic [BIDS-1:0]       seq_q;
  logic [HALF-1:0]       high_q      [BIDS];
  logic [HALF-1:0]       low_q       [BIDS];
  logic [HALF-1:0]       take_high_q [BIDS];
  logic [HALF-1:0]       take_low_q  [BIDS];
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
      high_q[i]      <= HALF'(1) << slice_in[i][SLICE_W-1:SLICE_W/2];
      low_q[i]       <= HALF'(1) << slice_in[i][SLICE_W/2-1:0];
      take_high_q[i] <= HALF'(1) << slice_in[i][SLICE_W-1:SLICE_W/2];
      take_low_q[i]  <= HALF'(1) << slice_in[i][SLICE_W/2-1:0];
    end
  end

  // ===========================================================================
  // Credit return registers
  // ===========================================================================

  // The returns come from the L2 port registers at the south pins, about
  // 120 um away. They cross that wire in a register stage of their own, and
  // are then registered again, decoded, so that the decode stays out of the
  // credit loop too. A CREDIT_INIT load takes the same stages to keep its
  // order with the returns.
  logic [1:0]           transfer_valid;
  logic [2*SLICE_W-1:0] transfer_slice;
  logic                 transfer_load;
  logic [CREDIT_W-1:0]  transfer_init;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_valid <= '0;
      transfer_load  <= 1'b0;
    end else begin
      transfer_valid <= credit_valid;
      transfer_load  <= credit_load;
    end
  end

  always_ff @(posedge clk) begin
    transfer_slice <= credit_slice;
    transfer_init  <= credit_init;
  end

  logic [SLICES-1:0]    return_hit [2];
  logic [1:0]           return_valid;
  logic [2*SLICE_W-1:0] return_slice;
  logic                 load_q;
  logic [CREDIT_W-1:0]  init_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
      return_hit   <= '{default: '0};
      load_q       <= 1'b0;
    end else begin
      return_valid <= transfer_valid;
      load_q       <= transfer_load;
      for (int lane = 0; lane < 2; lane++) begin
        for (int s = 0; s < SLICES; s++) begin
          return_hit[lane][s] <= transfer_valid[lane] & (transfer_slice[SLICE_W*lane +: SLICE_W] == SLICE_W'(s));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    return_slice <= transfer_slice;
    init_q       <= transfer_init;
  end

  // ===========================================================================
  // State
  // ===========================================================================

  // credit_one and credit_two hold count >= 1 and count >= 2 of every slice,
  // one copy for every two banks, which keeps the lookup's fanout low.
  // pointer marks the bank that comes first in this cycle's order.
  logic [SLICES-1:0]    credit_one [COPIES];
  logic [SLICES-1:0]    credit_two [COPIES];
  logic [BIDS-1:0]      busy;
  logic [BIDS-1:0]      busy_seq;
  logic [BANKS-1:0]     pointer;

  // ===========================================================================
  // Eligible bids and refusals
  // ===========================================================================

  logic [HALF-1:0]     one_row   [BIDS];
  logic [HALF-1:0]     two_row   [BIDS];
  logic [BIDS-1:0]     has_one;
  logic [BIDS-1:0]     has_two;
  logic [BIDS-1:0]     busy_now;
  logic [BIDS-1:0]     open;
  logic [BIDS-1:0]     eligible;
  logic [BIDS-1:0]     refused;

  // credit lookup by the decoded slice halves
  always_comb begin
    for (int i = 0; i < BIDS; i++) begin
      for (int h = 0; h < HALF; h++) begin
        one_row[i][h] = |(low_q[i] & credit_one[i / (2 * BID_SLOTS)][HALF*h +: HALF]);
        two_row[i][h] = |(low_q[i] & credit_two[i / (2 * BID_SLOTS)][HALF*h +: HALF]);
      end
      has_one[i] = |(high_q[i] & one_row[i]);
      has_two[i] = |(high_q[i] & two_row[i]);
    end
  end

  // A busy bit stops counting once the bank shows a new seq value for the slot.
  // Nothing is granted or refused in a cycle that loads CREDIT_INIT.
  always_comb begin
    for (int i = 0; i < BIDS; i++) begin
      busy_now[i] = busy[i] & (busy_seq[i] == seq_q[i]);
      open[i]     = valid_q[i] & ~busy_now[i] & ~load_q;
      eligible[i] = open[i] & has_one[i];
      refused[i]  = open[i] & ~has_one[i];
    end
  end

  // ===========================================================================
  // Lane 0: first eligible slot of the first ready bank
  // ===========================================================================

  // ahead[b] holds the banks that come before bank b in this cycle's order.
  logic [BANKS-1:0]     ahead [BANKS];
  logic [BID_SLOTS-1:0] bank_first [BANKS];
  logic [BANKS-1:0]     bank_ready;
  logic [BANKS-1:0]     lane0_bank;
  logic [BIDS-1:0]      lane0_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ahead[b] = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (k != b) begin
          ahead[b] = ahead[b] | ({BANKS{pointer[k]}} & (banks_between(k, b) | BANKS'(1) << k));
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_first[b] = first_slot(eligible[BID_SLOTS*b +: BID_SLOTS]);
      bank_ready[b] = |eligible[BID_SLOTS*b +: BID_SLOTS];
    end
    for (int b = 0; b < BANKS; b++) begin
      lane0_bank[b] = bank_ready[b] & ~|(ahead[b] & bank_ready);
    end
    for (int i = 0; i < BIDS; i++) begin
      lane0_grant[i] = lane0_bank[i / BID_SLOTS] & bank_first[i / BID_SLOTS][i % BID_SLOTS];
    end
  end

  // ===========================================================================
  // Lane 1: one choice for every bid that lane 0 may take
  // ===========================================================================

  // Lane 1 leaves out the lane 0 bank, and the lane 0 slice unless it holds two
  // credits. Banks before the lane 0 bank hold no eligible bid, so lane 1 takes
  // the first bank after it going up circularly, and the choice for each lane 0
  // bid needs no pointer. Only the final select waits for lane 0.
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
      for (int b = 0; b < BANKS; b++) begin
        pick1[i][b] = bank_ready1[i][b] & ~|(banks_between(i / BID_SLOTS, b) & bank_ready1[i]);
      end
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

  // granted slices
  // Lane 0 is gathered bank by bank, so the slice halves of each bank's
  // candidate are ready before the bank select.
  logic [HALF-1:0]   first_high [BANKS];
  logic [HALF-1:0]   first_low  [BANKS];
  logic [HALF-1:0]   lane0_high;
  logic [HALF-1:0]   lane0_low;
  logic [HALF-1:0]   lane1_high;
  logic [HALF-1:0]   lane1_low;
  logic [SLICES-1:0] take0;
  logic [SLICES-1:0] take1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_high[b] = '0;
      first_low[b]  = '0;
      for (int s = 0; s < BID_SLOTS; s++) begin
        first_high[b] = first_high[b] | ({HALF{bank_first[b][s]}} & take_high_q[BID_SLOTS*b+s]);
        first_low[b]  = first_low[b] | ({HALF{bank_first[b][s]}} & take_low_q[BID_SLOTS*b+s]);
      end
    end
    lane0_high = '0;
    lane0_low  = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane0_high = lane0_high | ({HALF{lane0_bank[b]}} & first_high[b]);
      lane0_low  = lane0_low | ({HALF{lane0_bank[b]}} & first_low[b]);
    end
    lane1_high = '0;
    lane1_low  = '0;
    for (int i = 0; i < BIDS; i++) begin
      lane1_high = lane1_high | ({HALF{lane1_grant[i]}} & take_high_q[i]);
      lane1_low  = lane1_low | ({HALF{lane1_grant[i]}} & take_low_q[i]);
    end
    for (int s = 0; s < SLICES; s++) begin
      take0[s] = lane0_high[s / HALF] & lane0_low[s % HALF];
      take1[s] = lane1_high[s / HALF] & lane1_low[s % HALF];
    end
  end

  // count and flags
  // The count register holds the previous cycle's base, before its grants,
  // which are held as slice halves and taken off here. Only the two flags wait
  // for this cycle's grants, so the count's adders stay out of the loop.
  logic [CREDIT_W-1:0] credit_base [SLICES];
  logic [HALF-1:0]     taken0_high;
  logic [HALF-1:0]     taken0_low;
  logic [HALF-1:0]     taken1_high;
  logic [HALF-1:0]     taken1_low;
  logic [CREDIT_W-1:0] count [SLICES];
  logic [CREDIT_W-1:0] base  [SLICES];
  logic [SLICES-1:0]   one_next;
  logic [SLICES-1:0]   two_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      count[s] = credit_base[s]
               - CREDIT_W'(taken0_high[s / HALF] & taken0_low[s % HALF])
               - CREDIT_W'(taken1_high[s / HALF] & taken1_low[s % HALF]);
      if (load_q) begin
        base[s] = init_q;
      end else begin
        base[s] = count[s] + CREDIT_W'(return_hit[0][s]) + CREDIT_W'(return_hit[1][s]);
      end

      if (take1[s]) begin
        one_next[s] = take0[s] ? (base[s] > CREDIT_W'(2)) : (base[s] > CREDIT_W'(1));
        two_next[s] = take0[s] ? (base[s] > CREDIT_W'(3)) : (base[s] > CREDIT_W'(2));
      end else begin
        one_next[s] = take0[s] ? (base[s] > CREDIT_W'(1)) : (base[s] > CREDIT_W'(0));
        two_next[s] = take0[s] ? (base[s] > CREDIT_W'(2)) : (base[s] > CREDIT_W'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_base[s] <= CREDIT_W'(CREDIT_INIT);
      end
      taken0_high <= '0;
      taken0_low  <= '0;
      taken1_high <= '0;
      taken1_low  <= '0;
      credit_one  <= '{default: {SLICES{CREDIT_INIT > 0}}};
      credit_two  <= '{default: {SLICES{CREDIT_INIT > 1}}};
    end else begin
      credit_base <= base;
      taken0_high <= lane0_high;
      taken0_low  <= lane0_low;
      taken1_high <= lane1_high;
      taken1_low  <= lane1_low;
      credit_one  <= '{default: one_next};
      credit_two  <= '{default: two_next};
    end
  end

  // ===========================================================================
  // Busy bits and bank order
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
      cret_valid <= return_valid & {2{~load_q}};
    end
  end

  always_ff @(posedge clk) begin
    gnt_slot   <= gnt_slot_next;
    gnt_lane   <= lane1_bank;
    cret_slice <= return_slice;
  end

endmodule
