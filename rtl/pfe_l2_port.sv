// -----------------------------------------------------------------------------
// pfe_l2_port.sv  L2 request, credit and fill port registers
// -----------------------------------------------------------------------------

module pfe_l2_port
  import pfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // request chains from the west and east halves
  input  logic [1:0]                 rq_west_valid,
  input  logic [2*WORD_W-1:0]        rq_west_word,
  input  logic [1:0]                 rq_east_valid,
  input  logic [2*WORD_W-1:0]        rq_east_word,
  output logic [1:0]                 req_valid,
  output logic [2*WORD_W-1:0]        req_data,
  output logic [1:0]                 req_sent,

  // credit returns
  input  logic [1:0]                 credit_valid_pin,
  input  logic [2*SLICE_W-1:0]       credit_slice_pin,
  output logic [1:0]                 credit_valid,
  output logic [2*SLICE_W-1:0]       credit_slice,

  // fill completions
  input  logic [1:0]                 fill_valid_pin,
  input  logic [2*FILL_TAG_W-1:0]    fill_tag_pin,
  output logic [2*FILL_LANE_W-1:0]   fill_lanes
);

  // ===========================================================================
  // Request output registers
  // ===========================================================================

  // Each lane carries a word from one half at most, so the halves are merged by
  // OR. Words are gated by their own valid bit to keep an idle half's data out.
  logic [2*WORD_W-1:0] merged_word;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      merged_word[WORD_W*lane +: WORD_W] = ({WORD_W{rq_west_valid[lane]}} & rq_west_word[WORD_W*lane +: WORD_W])
                                         | ({WORD_W{rq_east_valid[lane]}} & rq_east_word[WORD_W*lane +: WORD_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else begin
      req_valid <= rq_west_valid | rq_east_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_data <= merged_word;
  end

  assign req_sent = req_valid;

  // ===========================================================================
  // Credit input registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= '0;
    end else begin
      credit_valid <= credit_valid_pin;
    end
  end

  always_ff @(posedge clk) begin
    credit_slice <= credit_slice_pin;
  end

  // ===========================================================================
  // Fill input registers
  // ===========================================================================

  logic [1:0]              fill_valid_q;
  logic [2*FILL_TAG_W-1:0] fill_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= '0;
    end else begin
      fill_valid_q <= fill_valid_pin;
    end
  end

  always_ff @(posedge clk) begin
    fill_tag_q <= fill_tag_pin;
  end

  // fill transfer registers
  // The fill registers stand at the south pins and the fill chains start at
  // the centre banks' side pins, about 100 um north, so the tags cross that
  // distance in a cycle of their own before the decode.
  logic [1:0]              fill_valid_mid;
  logic [2*FILL_TAG_W-1:0] fill_tag_mid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_mid <= '0;
    end else begin
      fill_valid_mid <= fill_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fill_tag_mid <= fill_tag_q;
  end

  // ===========================================================================
  // Fill tag decode
  // ===========================================================================

  // tag = (bank * ENTRIES + entry) * 2 + request
  logic [FILL_TAG_W-2:0]   pair      [2];
  logic [BANK_W-1:0]       fill_bank [2];
  logic [ENTRY_W-1:0]      fill_entry [2];
  logic [2*FILL_LANE_W-1:0] decoded;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      pair[lane]       = fill_tag_mid[FILL_TAG_W*lane+1 +: FILL_TAG_W-1];
      fill_bank[lane]  = '0;
      fill_entry[lane] = pair[lane][ENTRY_W-1:0];
      for (int b = 1; b < BANKS; b++) begin
        if (pair[lane] >= (FILL_TAG_W-1)'(b * ENTRIES)) begin
          fill_bank[lane]  = BANK_W'(b);
          fill_entry[lane] = ENTRY_W'(pair[lane] - (FILL_TAG_W-1)'(b * ENTRIES));
        end
      end
      decoded[FILL_LANE_W*lane +: FILL_LANE_W] = {fill_valid_mid[lane],
                                                  fill_bank[lane],
                                                  fill_entry[lane],
                                                  fill_tag_mid[FILL_TAG_W*lane]};
    end
  end

  // one register drives both fill chains
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_lanes <= '0;
    end else begin
      fill_lanes <= decoded;
    end
  end

endmodule
