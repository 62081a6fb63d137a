// -----------------------------------------------------------------------------
// pfe_bank.sv  Bank partition, one sixth of the in-flight entries
// -----------------------------------------------------------------------------

module pfe_bank
  import pfe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic [BANK_W-1:0]                bank_id,
  input  logic                             scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]      scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]      scan_out,

  // lookups
  input  logic [1:0]                       lk_valid,
  input  logic [2*LINE_W-1:0]              lk_line,
  input  logic [2*SECTORS-1:0]             lk_mask,
  input  logic [2*PRIO_W-1:0]              lk_prio,
  input  logic [2*TILE_W-1:0]              lk_tile,
  input  logic [2*SLICE_W-1:0]             lk_slice,
  input  logic [2*BANK_W-1:0]              lk_bank,
  output logic                             lk_stall,

  // bids, grants and credit returns
  output logic [BID_SLOTS-1:0]             bid_valid,
  output logic [BID_SLOTS*SLICE_W-1:0]     bid_slice,
  output logic [BID_SLOTS-1:0]             bid_seq,
  input  logic                             gnt_valid,
  input  logic [1:0]                       gnt_slot,
  input  logic                             gnt_lane,
  input  logic [BID_SLOTS-1:0]             refuse,
  input  logic [1:0]                       cret_valid,
  input  logic [2*SLICE_W-1:0]             cret_slice,

  // chains
  input  logic [1:0]                       rq_in_valid,
  input  logic [2*WORD_W-1:0]              rq_in_word,
  output logic [1:0]                       rq_out_valid,
  output logic [2*WORD_W-1:0]              rq_out_word,
  input  logic [2*LANDED_LANE_W-1:0]       ld_in,
  output logic [2*LANDED_LANE_W-1:0]       ld_out,
  input  logic [2*ACK_LANE_W-1:0]          ak_in,
  output logic [2*ACK_LANE_W-1:0]          ak_out,
  input  logic [2*FILL_LANE_W-1:0]         fl_in,
  output logic [2*FILL_LANE_W-1:0]         fl_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset and bank constants
  // ---------------------------------------------------------------------------

  logic bank_rst;

  always_ff @(posedge clk) begin
    bank_rst <= rst;
  end

  // missing chain hops and fill tag base from the tied bank number
  logic [BANK_W-1:0]     bank_id_q;
  logic [1:0]            missing_hops;
  logic [FILL_TAG_W-1:0] tag_base;

  always_ff @(posedge clk) begin
    bank_id_q    <= bank_id;
    missing_hops <= (bank_id_q < BANK_W'(3)) ? bank_id_q[1:0] : 2'(3'd5 - bank_id_q);
    tag_base     <= FILL_TAG_W'(bank_id_q) * FILL_TAG_W'(2 * ENTRIES);
  end

  // ---------------------------------------------------------------------------
  // Input pin registers
  // ---------------------------------------------------------------------------

  logic [1:0]              lk_valid_q;
  logic [2*LINE_W-1:0]     lk_line_q;
  logic [2*SECTORS-1:0]    lk_mask_q;
  logic [2*PRIO_W-1:0]     lk_prio_q;
  logic [2*TILE_W-1:0]     lk_tile_q;
  logic [2*SLICE_W-1:0]    lk_slice_q;
  logic [2*BANK_W-1:0]     lk_bank_q;
  logic                    gnt_valid_q;
  logic [1:0]              gnt_slot_q;
  logic                    gnt_lane_q;
  logic [BID_SLOTS-1:0]    refuse_q;
  logic [1:0]              cret_valid_q;
  logic [2*SLICE_W-1:0]    cret_slice_q;

  always_ff @(posedge clk) begin
    if (bank_rst) begin
      lk_valid_q   <= '0;
      gnt_valid_q  <= 1'b0;
      refuse_q     <= '0;
      cret_valid_q <= '0;
    end else begin
      lk_valid_q   <= lk_valid;
      gnt_valid_q  <= gnt_valid;
      refuse_q     <= refuse;
      cret_valid_q <= cret_valid;
    end
  end

  always_ff @(posedge clk) begin
    lk_line_q    <= lk_line;
    lk_mask_q    <= lk_mask;
    lk_prio_q    <= lk_prio;
    lk_tile_q    <= lk_tile;
    lk_slice_q   <= lk_slice;
    lk_bank_q    <= lk_bank;
    gnt_slot_q   <= gnt_slot;
    gnt_lane_q   <= gnt_lane;
    cret_slice_q <= cret_slice;
  end

  // ---------------------------------------------------------------------------
  // Lookup FIFO and match array
  // ---------------------------------------------------------------------------

  logic                     head_valid;
  logic [1:0]               head_lane_valid;
  logic [2*LINE_W-1:0]      head_line;
  logic [2*SECTORS-1:0]     head_mask;
  logic [2*PRIO_W-1:0]      head_prio;
  logic [2*TILE_W-1:0]      head_tile;
  logic [2*SLICE_W-1:0]     head_slice;
  logic                     head_pop;

  pfe_bank_lookup u_lookup (
    .clk             (clk),
    .rst             (bank_rst),
    .bank_id         (bank_id_q),
    .lk_valid        (lk_valid_q),
    .lk_line         (lk_line_q),
    .lk_mask         (lk_mask_q),
    .lk_prio         (lk_prio_q),
    .lk_tile         (lk_tile_q),
    .lk_slice        (lk_slice_q),
    .lk_bank         (lk_bank_q),
    .lk_stall        (lk_stall),
    .head_valid      (head_valid),
    .head_lane_valid (head_lane_valid),
    .head_line       (head_line),
    .head_mask       (head_mask),
    .head_prio       (head_prio),
    .head_tile       (head_tile),
    .head_slice      (head_slice),
    .head_pop        (head_pop)
  );

  logic                       ack_space;
  logic [1:0]                 ack_push;
  logic [2*(ACK_LANE_W-1)-1:0] ack_data;
  logic [1:0]                 enq_valid;
  logic [2*ENTRY_W-1:0]       enq_entry;
  logic [2*SLICE_W-1:0]       enq_slice;
  logic [1:0]                 alloc_valid;
  logic [2*ENTRY_W-1:0]       alloc_entry;
  logic [2*LINE_W-1:0]        alloc_line;
  logic [2*SLICE_W-1:0]       alloc_slice;
  logic                       lock_valid;
  logic [ENTRY_W-1:0]         lock_entry;
  logic                       join_valid;
  logic [ENTRY_W-1:0]         join_entry;
  logic                       join_req;
  logic [SECTORS-1:0]         join_mask;
  logic [PRIO_W-1:0]          join_prio;
  logic [1:0]                 fill_valid;
  logic [2*ENTRY_W-1:0]       fill_entry;
  logic [1:0]                 fill_req;
  logic [2*LANDED_LANE_W-1:0] landed;

  pfe_bank_array u_array (
    .clk             (clk),
    .rst             (bank_rst),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_lane_valid (head_lane_valid),
    .head_line       (head_line),
    .head_mask       (head_mask),
    .head_prio       (head_prio),
    .head_tile       (head_tile),
    .head_slice      (head_slice),
    .head_pop        (head_pop),
    .ack_space       (ack_space),
    .ack_push        (ack_push),
    .ack_data        (ack_data),
    .enq_valid       (enq_valid),
    .enq_entry       (enq_entry),
    .enq_slice       (enq_slice),
    .alloc_valid     (alloc_valid),
    .alloc_entry     (alloc_entry),
    .alloc_line      (alloc_line),
    .alloc_slice     (alloc_slice),
    .lock_valid      (lock_valid),
    .lock_entry      (lock_entry),
    .join_valid      (join_valid),
    .join_entry      (join_entry),
    .join_req        (join_req),
    .join_mask       (join_mask),
    .join_prio       (join_prio),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_req        (fill_req),
    .landed          (landed)
  );

  // ---------------------------------------------------------------------------
  // Slice queues and bidder
  // ---------------------------------------------------------------------------

  logic                         ready_valid;
  logic [SLICE_W-1:0]           ready_slice;
  logic [ENTRY_W-1:0]           ready_entry;
  logic                         ready_pop;
  logic                         pop_valid;
  logic [SLICE_W-1:0]           pop_slice;
  logic [ENTRY_W-1:0]           pop_entry;
  logic                         pop_keeps;
  logic [ENTRY_W-1:0]           pop_head;
  logic [BID_SLOTS-1:0]         dry_set_valid;
  logic [BID_SLOTS*SLICE_W-1:0] dry_set_slice;

  pfe_bank_queues u_queues (
    .clk           (clk),
    .rst           (bank_rst),
    .scan_en       (scan_en),
    .enq_valid     (enq_valid),
    .enq_entry     (enq_entry),
    .enq_slice     (enq_slice),
    .ready_valid   (ready_valid),
    .ready_slice   (ready_slice),
    .ready_entry   (ready_entry),
    .ready_pop     (ready_pop),
    .pop_valid     (pop_valid),
    .pop_slice     (pop_slice),
    .pop_entry     (pop_entry),
    .pop_keeps     (pop_keeps),
    .pop_head      (pop_head),
    .dry_set_valid (dry_set_valid),
    .dry_set_slice (dry_set_slice),
    .cret_valid    (cret_valid_q),
    .cret_slice    (cret_slice_q)
  );

  pfe_bank_bidder u_bidder (
    .clk           (clk),
    .rst           (bank_rst),
    .gnt_valid     (gnt_valid_q),
    .gnt_slot      (gnt_slot_q),
    .refuse        (refuse_q),
    .cret_valid    (cret_valid_q),
    .cret_slice    (cret_slice_q),
    .ready_valid   (ready_valid),
    .ready_slice   (ready_slice),
    .ready_entry   (ready_entry),
    .ready_pop     (ready_pop),
    .pop_valid     (pop_valid),
    .pop_slice     (pop_slice),
    .pop_entry     (pop_entry),
    .pop_keeps     (pop_keeps),
    .pop_head      (pop_head),
    .dry_set_valid (dry_set_valid),
    .dry_set_slice (dry_set_slice),
    .bid_valid     (bid_valid),
    .bid_slice     (bid_slice),
    .bid_seq       (bid_seq)
  );

  // ---------------------------------------------------------------------------
  // Issue and request buffer
  // ---------------------------------------------------------------------------

  logic               rd_valid;
  logic [ENTRY_W-1:0] rd_entry;
  logic [LINE_W-1:0]  rd_line;
  logic [SLICE_W-1:0] rd_slice;
  logic [1:0]         own_request_valid;
  logic [WORD_W-1:0]  own_request_word;

  pfe_bank_issue u_issue (
    .clk          (clk),
    .rst          (bank_rst),
    .missing_hops (missing_hops),
    .tag_base     (tag_base),
    .grant_valid  (pop_valid),
    .grant_lane   (gnt_lane_q),
    .grant_entry  (pop_entry),
    .rd_valid     (rd_valid),
    .rd_entry     (rd_entry),
    .rd_line      (rd_line),
    .rd_slice     (rd_slice),
    .lock_valid   (lock_valid),
    .lock_entry   (lock_entry),
    .join_valid   (join_valid),
    .join_entry   (join_entry),
    .join_req     (join_req),
    .join_mask    (join_mask),
    .join_prio    (join_prio),
    .word_valid   (own_request_valid),
    .word         (own_request_word)
  );

  pfe_request_buffer u_request_buffer (
    .clk      (clk),
    .rst      (bank_rst),
    .wr_valid (alloc_valid),
    .wr_entry (alloc_entry),
    .wr_line  (alloc_line),
    .wr_slice (alloc_slice),
    .rd_valid (rd_valid),
    .rd_entry (rd_entry),
    .rd_line  (rd_line),
    .rd_slice (rd_slice)
  );

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  pfe_bank_chains u_chains (
    .clk               (clk),
    .rst               (bank_rst),
    .bank_id           (bank_id_q),
    .missing_hops      (missing_hops),
    .rq_in_valid       (rq_in_valid),
    .rq_in_word        (rq_in_word),
    .rq_out_valid      (rq_out_valid),
    .rq_out_word       (rq_out_word),
    .own_request_valid (own_request_valid),
    .own_request_word  (own_request_word),
    .ld_in             (ld_in),
    .ld_out            (ld_out),
    .own_landed        (landed),
    .ak_in             (ak_in),
    .ak_out            (ak_out),
    .ack_push          (ack_push),
    .ack_data          (ack_data),
    .ack_space         (ack_space),
    .fl_in             (fl_in),
    .fl_out            (fl_out),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_req          (fill_req)
  );

endmodule
