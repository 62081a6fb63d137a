// -----------------------------------------------------------------------------
// pfe_bank_issue.sv  Grant to request word, equal-latency issue
// -----------------------------------------------------------------------------

module pfe_bank_issue
  import pfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            missing_hops,
  input  logic [FILL_TAG_W-1:0] tag_base,

  input  logic                  grant_valid,
  input  logic                  grant_lane,
  input  logic [ENTRY_W-1:0]    grant_entry,

  output logic                  rd_valid,
  output logic [ENTRY_W-1:0]    rd_entry,
  input  logic [LINE_W-1:0]     rd_line,
  input  logic [SLICE_W-1:0]    rd_slice,

  output logic                  lock_valid,
  output logic [ENTRY_W-1:0]    lock_entry,
  input  logic                  join_valid,
  input  logic [ENTRY_W-1:0]    join_entry,
  input  logic                  join_req,
  input  logic [SECTORS-1:0]    join_mask,
  input  logic [PRIO_W-1:0]     join_prio,

  output logic [1:0]            word_valid,
  output logic [WORD_W-1:0]     word
);

  localparam int DELAY_STAGES = 4;

  // ---------------------------------------------------------------------------
  // Insertion delay
  // ---------------------------------------------------------------------------

  // The popped grant waits two cycles for every chain hop this bank lacks, so a
  // request word reaches the centre in the same cycle from every bank. The grant
  // is delayed rather than the word because it is nine bits wide.
  logic               delay_valid [DELAY_STAGES+1];
  logic               delay_lane [DELAY_STAGES+1];
  logic [ENTRY_W-1:0] delay_entry [DELAY_STAGES+1];

  assign delay_valid[0] = grant_valid;
  assign delay_lane[0]  = grant_lane;
  assign delay_entry[0] = grant_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= DELAY_STAGES; k++) begin
        delay_valid[k] <= 1'b0;
      end
    end else begin
      for (int k = 1; k <= DELAY_STAGES; k++) begin
        delay_valid[k] <= delay_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= DELAY_STAGES; k++) begin
      delay_lane[k]  <= delay_lane[k-1];
      delay_entry[k] <= delay_entry[k-1];
    end
  end

  // stage taken by the missing hops
  logic read_lane;

  always_comb begin
    rd_valid  = 1'b0;
    read_lane = 1'b0;
    rd_entry  = '0;
    for (int m = 0; m <= 2; m++) begin
      if (missing_hops == 2'(m)) begin
        rd_valid  = delay_valid[2*m];
        read_lane = delay_lane[2*m];
        rd_entry  = delay_entry[2*m];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro read and lock (c1), word (c2)
  // ---------------------------------------------------------------------------

  logic lock_lane;
  logic word_ready;
  logic word_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_valid <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      lock_valid <= rd_valid;
      word_ready <= lock_valid;
    end
  end

  always_ff @(posedge clk) begin
    lock_entry <= rd_entry;
    lock_lane  <= read_lane;
    word_lane  <= lock_lane;
  end

  // request word
  logic [FILL_TAG_W-1:0] fill_tag;

  assign fill_tag = tag_base + FILL_TAG_W'({join_entry, join_req});
  assign word     = {fill_tag, rd_slice, join_prio, join_mask, rd_line};

  assign word_valid[0] = word_ready && !word_lane;
  assign word_valid[1] = word_ready && word_lane;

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
      assert (join_valid == word_ready);
    end
  end
`endif

endmodule
