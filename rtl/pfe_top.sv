// -----------------------------------------------------------------------------
// pfe_top.sv  Prefetch engine top, band logic and six banks
// -----------------------------------------------------------------------------

module pfe_top
  import pfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,

  // descriptors and retires
  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  logic [DESC_W-1:0]             desc_data,
  output logic                          retire_valid,
  output logic [TAG_W-1:0]              retire_tag,

  // L2 crossbar
  output logic [1:0]                    req_valid,
  output logic [2*WORD_W-1:0]           req_data,
  input  logic [1:0]                    credit_valid,
  input  logic [2*SLICE_W-1:0]          credit_slice,
  input  logic [1:0]                    fill_valid,
  input  logic [2*FILL_TAG_W-1:0]       fill_tag,

  // register ring
  input  logic                          ring_in_valid,
  input  logic [RING_W-1:0]             ring_in_data,
  output logic                          ring_out_valid,
  output logic [RING_W-1:0]             ring_out_data,

  // scan
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int BIDS = BANKS * BID_SLOTS;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst;
  logic ring_rst;
  logic core_rst_stage;
  logic bank_rst;

  pfe_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  pfe_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // Two stages carry the core reset along the band to the banks, so the banks
  // enter and leave reset two cycles after the band logic.
  always_ff @(posedge clk) begin
    core_rst_stage <= core_rst;
    bank_rst       <= core_rst_stage;
  end

  // ===========================================================================
  // Register ring
  // ===========================================================================

  logic                  cfg_request;
  logic                  cfg_write;
  logic [REG_ADDR_W-1:0] cfg_address;
  logic [REG_DATA_W-1:0] cfg_write_data;
  logic                  cfg_acknowledge;
  logic [REG_DATA_W-1:0] cfg_read_data;
  logic                  cfg_error;
  logic                  cfg_in_reset;

  // The ring node samples the first reset stage, a plain flop, rather than the
  // synchronizer's inverted output.
  pfe_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_rst        (core_rst_stage),
    .cfg_request     (cfg_request),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_write_data  (cfg_write_data),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg_read_data   (cfg_read_data),
    .cfg_error       (cfg_error),
    .cfg_in_reset    (cfg_in_reset)
  );

  logic                  accepted;
  logic                  retired;
  logic [1:0]            req_sent;
  logic [5:0]            busy_count;
  logic                  walker_idle;
  logic                  engine_idle;
  logic                  credit_load;
  logic [CREDIT_W-1:0]   credit_init;
  logic                  dq_valid;

  assign engine_idle = walker_idle & ~dq_valid & (busy_count == '0);

  pfe_regfile u_regfile (
    .clk             (clk),
    .rst             (core_rst),
    .cfg_request     (cfg_request),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_write_data  (cfg_write_data),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg_read_data   (cfg_read_data),
    .cfg_error       (cfg_error),
    .cfg_in_reset    (cfg_in_reset),
    .accepted        (accepted),
    .retired         (retired),
    .req_sent        (req_sent),
    .busy_count      (busy_count),
    .engine_idle     (engine_idle),
    .credit_load     (credit_load),
    .credit_init     (credit_init)
  );

  // ===========================================================================
  // Descriptor queue, walker and tracker
  // ===========================================================================

  logic                       slot_free;
  logic [TILE_W-1:0]          slot_index;
  logic                       slot_alloc;
  logic [TAG_W-1:0]           slot_tag;
  logic [DESC_W-1:0]          dq_desc;
  logic [TILE_W-1:0]          dq_tile;
  logic                       dq_ready;

  logic                       lookup_stall;
  logic [1:0]                 lk_valid;
  logic [2*LINE_W-1:0]        lk_line;
  logic [2*SECTORS-1:0]       lk_mask;
  logic [2*PRIO_W-1:0]        lk_prio;
  logic [2*TILE_W-1:0]        lk_tile;
  logic [2*SLICE_W-1:0]       lk_slice;
  logic [2*BANK_W-1:0]        lk_bank;
  logic [1:0]                 sent_valid;
  logic [2*TILE_W-1:0]        sent_tile;
  logic                       done_valid;
  logic [TILE_W-1:0]          done_tile;

  logic [2*ACK_LANE_W-1:0]    ack_west;
  logic [2*ACK_LANE_W-1:0]    ack_east;
  logic [2*LANDED_LANE_W-1:0] landed;

  pfe_desc_queue u_desc_queue (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .slot_free   (slot_free),
    .slot_index  (slot_index),
    .slot_alloc  (slot_alloc),
    .slot_tag    (slot_tag),
    .dq_valid    (dq_valid),
    .dq_desc     (dq_desc),
    .dq_tile     (dq_tile),
    .dq_ready    (dq_ready),
    .accepted    (accepted)
  );

  pfe_walker u_walker (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .dq_valid    (dq_valid),
    .dq_desc     (dq_desc),
    .dq_tile     (dq_tile),
    .dq_ready    (dq_ready),
    .stall       (lookup_stall),
    .lk_valid    (lk_valid),
    .lk_line     (lk_line),
    .lk_mask     (lk_mask),
    .lk_prio     (lk_prio),
    .lk_tile     (lk_tile),
    .lk_slice    (lk_slice),
    .lk_bank     (lk_bank),
    .sent_valid  (sent_valid),
    .sent_tile   (sent_tile),
    .done_valid  (done_valid),
    .done_tile   (done_tile),
    .idle        (walker_idle)
  );

  pfe_tracker u_tracker (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .slot_free    (slot_free),
    .slot_index   (slot_index),
    .slot_alloc   (slot_alloc),
    .slot_tag     (slot_tag),
    .sent_valid   (sent_valid),
    .sent_tile    (sent_tile),
    .done_valid   (done_valid),
    .done_tile    (done_tile),
    .ack_west     (ack_west),
    .ack_east     (ack_east),
    .landed       (landed),
    .retire_valid (retire_valid),
    .retire_tag   (retire_tag),
    .busy_count   (busy_count),
    .retired      (retired)
  );

  // ===========================================================================
  // Bank signals
  // ===========================================================================

  logic                         bank_stall     [BANKS];
  logic [BID_SLOTS-1:0]         bank_bid_valid [BANKS];
  logic [BID_SLOTS*SLICE_W-1:0] bank_bid_slice [BANKS];
  logic [BID_SLOTS-1:0]         bank_bid_seq   [BANKS];

  logic [1:0]                   rq_valid_out   [BANKS];
  logic [2*WORD_W-1:0]          rq_word_out    [BANKS];
  logic [2*LANDED_LANE_W-1:0]   landed_out     [BANKS];
  logic [2*ACK_LANE_W-1:0]      ack_out        [BANKS];
  logic [2*FILL_LANE_W-1:0]     fill_out       [BANKS];

  // ===========================================================================
  // Lookup stall
  // ===========================================================================

  logic any_stall;

  always_comb begin
    any_stall = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      any_stall = any_stall | bank_stall[b];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lookup_stall <= 1'b0;
    end else begin
      lookup_stall <= any_stall;
    end
  end

  // ===========================================================================
  // Arbiter
  // ===========================================================================

  // The arbiter registers the bids itself, next to its credit loop.
  logic [BIDS-1:0]         bid_valid;
  logic [BIDS*SLICE_W-1:0] bid_slice;
  logic [BIDS-1:0]         bid_seq;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bid_valid[BID_SLOTS*b +: BID_SLOTS]                 = bank_bid_valid[b];
      bid_slice[BID_SLOTS*SLICE_W*b +: BID_SLOTS*SLICE_W] = bank_bid_slice[b];
      bid_seq[BID_SLOTS*b +: BID_SLOTS]                   = bank_bid_seq[b];
    end
  end

  logic [1:0]             port_credit_valid;
  logic [2*SLICE_W-1:0]   port_credit_slice;
  logic [BANKS-1:0]       gnt_valid;
  logic [2*BANKS-1:0]     gnt_slot;
  logic [BANKS-1:0]       gnt_lane;
  logic [BIDS-1:0]        refuse;
  logic [1:0]             cret_valid;
  logic [2*SLICE_W-1:0]   cret_slice;

  pfe_arbiter u_arbiter (
    .clk          (clk),
    .rst          (core_rst),
    .bid_valid    (bid_valid),
    .bid_slice    (bid_slice),
    .bid_seq      (bid_seq),
    .credit_valid (port_credit_valid),
    .credit_slice (port_credit_slice),
    .credit_load  (credit_load),
    .credit_init  (credit_init),
    .gnt_valid    (gnt_valid),
    .gnt_slot     (gnt_slot),
    .gnt_lane     (gnt_lane),
    .refuse       (refuse),
    .cret_valid   (cret_valid),
    .cret_slice   (cret_slice)
  );

  // ===========================================================================
  // L2 port
  // ===========================================================================

  logic [2*FILL_LANE_W-1:0] fill_lanes;

  pfe_l2_port u_l2_port (
    .clk              (clk),
    .rst              (core_rst),
    .rq_west_valid    (rq_valid_out[2]),
    .rq_west_word     (rq_word_out[2]),
    .rq_east_valid    (rq_valid_out[3]),
    .rq_east_word     (rq_word_out[3]),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_sent         (req_sent),
    .credit_valid_pin (credit_valid),
    .credit_slice_pin (credit_slice),
    .credit_valid     (port_credit_valid),
    .credit_slice     (port_credit_slice),
    .fill_valid_pin   (fill_valid),
    .fill_tag_pin     (fill_tag),
    .fill_lanes       (fill_lanes)
  );

  // ===========================================================================
  // Chain ends at the centre
  // ===========================================================================

  assign ack_west = ack_out[2];
  assign ack_east = ack_out[3];
  assign landed   = landed_out[2] | landed_out[3];

  // top chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // ===========================================================================
  // Banks, west to east
  // ===========================================================================

  pfe_bank u_bank0 (
    .clk          (clk),
    .rst          (bank_rst),
    .bank_id      (BANK_W'(0)),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_CHAINS*0 +: BANK_SCAN_CHAINS]),
    .scan_out     (scan_out[BANK_SCAN_CHAINS*0 +: BANK_SCAN_CHAINS]),
    .lk_valid     (lk_valid),
    .lk_line      (lk_line),
    .lk_mask      (lk_mask),
    .lk_prio      (lk_prio),
    .lk_tile      (lk_tile),
    .lk_slice     (lk_slice),
    .lk_bank      (lk_bank),
    .lk_stall     (bank_stall[0]),
    .bid_valid    (bank_bid_valid[0]),
    .bid_slice    (bank_bid_slice[0]),
    .bid_seq      (bank_bid_seq[0]),
    .gnt_valid    (gnt_valid[0]),
    .gnt_slot     (gnt_slot[2*0 +: 2]),
    .gnt_lane     (gnt_lane[0]),
    .refuse       (refuse[BID_SLOTS*0 +: BID_SLOTS]),
    .cret_valid   (cret_valid),
    .cret_slice   (cret_slice),
    .rq_in_valid  (2'b0),
    .rq_in_word   ({2*WORD_W{1'b0}}),
    .rq_out_valid (rq_valid_out[0]),
    .rq_out_word  (rq_word_out[0]),
    .ld_in        ({2*LANDED_LANE_W{1'b0}}),
    .ld_out       (landed_out[0]),
    .ak_in        ({2*ACK_LANE_W{1'b0}}),
    .ak_out       (ack_out[0]),
    .fl_in        (fill_out[1]),
    .fl_out       ()
  );

  pfe_bank u_bank1 (
    .clk          (clk),
    .rst          (bank_rst),
    .bank_id      (BANK_W'(1)),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_CHAINS*1 +: BANK_SCAN_CHAINS]),
    .scan_out     (scan_out[BANK_SCAN_CHAINS*1 +: BANK_SCAN_CHAINS]),
    .lk_valid     (lk_valid),
    .lk_line      (lk_line),
    .lk_mask      (lk_mask),
    .lk_prio      (lk_prio),
    .lk_tile      (lk_tile),
    .lk_slice     (lk_slice),
    .lk_bank      (lk_bank),
    .lk_stall     (bank_stall[1]),
    .bid_valid    (bank_bid_valid[1]),
    .bid_slice    (bank_bid_slice[1]),
    .bid_seq      (bank_bid_seq[1]),
    .gnt_valid    (gnt_valid[1]),
    .gnt_slot     (gnt_slot[2*1 +: 2]),
    .gnt_lane     (gnt_lane[1]),
    .refuse       (refuse[BID_SLOTS*1 +: BID_SLOTS]),
    .cret_valid   (cret_valid),
    .cret_slice   (cret_slice),
    .rq_in_valid  (rq_valid_out[0]),
    .rq_in_word   (rq_word_out[0]),
    .rq_out_valid (rq_valid_out[1]),
    .rq_out_word  (rq_word_out[1]),
    .ld_in        (landed_out[0]),
    .ld_out       (landed_out[1]),
    .ak_in        (ack_out[0]),
    .ak_out       (ack_out[1]),
    .fl_in        (fill_out[2]),
    .fl_out       (fill_out[1])
  );

  pfe_bank u_bank2 (
    .clk          (clk),
    .rst          (bank_rst),
    .bank_id      (BANK_W'(2)),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_CHAINS*2 +: BANK_SCAN_CHAINS]),
    .scan_out     (scan_out[BANK_SCAN_CHAINS*2 +: BANK_SCAN_CHAINS]),
    .lk_valid     (lk_valid),
    .lk_line      (lk_line),
    .lk_mask      (lk_mask),
    .lk_prio      (lk_prio),
    .lk_tile      (lk_tile),
    .lk_slice     (lk_slice),
    .lk_bank      (lk_bank),
    .lk_stall     (bank_stall[2]),
    .bid_valid    (bank_bid_valid[2]),
    .bid_slice    (bank_bid_slice[2]),
    .bid_seq      (bank_bid_seq[2]),
    .gnt_valid    (gnt_valid[2]),
    .gnt_slot     (gnt_slot[2*2 +: 2]),
    .gnt_lane     (gnt_lane[2]),
    .refuse       (refuse[BID_SLOTS*2 +: BID_SLOTS]),
    .cret_valid   (cret_valid),
    .cret_slice   (cret_slice),
    .rq_in_valid  (rq_valid_out[1]),
    .rq_in_word   (rq_word_out[1]),
    .rq_out_valid (rq_valid_out[2]),
    .rq_out_word  (rq_word_out[2]),
    .ld_in        (landed_out[1]),
    .ld_out       (landed_out[2]),
    .ak_in        (ack_out[1]),
    .ak_out       (ack_out[2]),
    .fl_in        (fill_lanes),
    .fl_out       (fill_out[2])
  );

  pfe_bank u_bank3 (
    .clk          (clk),
    .rst          (bank_rst),
    .bank_id      (BANK_W'(3)),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_CHAINS*3 +: BANK_SCAN_CHAINS]),
    .scan_out     (scan_out[BANK_SCAN_CHAINS*3 +: BANK_SCAN_CHAINS]),
    .lk_valid     (lk_valid),
    .lk_line      (lk_line),
    .lk_mask      (lk_mask),
    .lk_prio      (lk_prio),
    .lk_tile      (lk_tile),
    .lk_slice     (lk_slice),
    .lk_bank      (lk_bank),
    .lk_stall     (bank_stall[3]),
    .bid_valid    (bank_bid_valid[3]),
    .bid_slice    (bank_bid_slice[3]),
    .bid_seq      (bank_bid_seq[3]),
    .gnt_valid    (gnt_valid[3]),
    .gnt_slot     (gnt_slot[2*3 +: 2]),
    .gnt_lane     (gnt_lane[3]),
    .refuse       (refuse[BID_SLOTS*3 +: BID_SLOTS]),
    .cret_valid   (cret_valid),
    .cret_slice   (cret_slice),
    .rq_in_valid  (rq_valid_out[4]),
    .rq_in_word   (rq_word_out[4]),
    .rq_out_valid (rq_valid_out[3]),
    .rq_out_word  (rq_word_out[3]),
    .ld_in        (landed_out[4]),
    .ld_out       (landed_out[3]),
    .ak_in        (ack_out[4]),
    .ak_out       (ack_out[3]),
    .fl_in        (fill_lanes),
    .fl_out       (fill_out[3])
  );

  pfe_bank u_bank4 (
    .clk          (clk),
    .rst          (bank_rst),
    .bank_id      (BANK_W'(4)),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_CHAINS*4 +: BANK_SCAN_CHAINS]),
    .scan_out     (scan_out[BANK_SCAN_CHAINS*4 +: BANK_SCAN_CHAINS]),
    .lk_valid     (lk_valid),
    .lk_line      (lk_line),
    .lk_mask      (lk_mask),
    .lk_prio      (lk_prio),
    .lk_tile      (lk_tile),
    .lk_slice     (lk_slice),
    .lk_bank      (lk_bank),
    .lk_stall     (bank_stall[4]),
    .bid_valid    (bank_bid_valid[4]),
    .bid_slice    (bank_bid_slice[4]),
    .bid_seq      (bank_bid_seq[4]),
    .gnt_valid    (gnt_valid[4]),
    .gnt_slot     (gnt_slot[2*4 +: 2]),
    .gnt_lane     (gnt_lane[4]),
    .refuse       (refuse[BID_SLOTS*4 +: BID_SLOTS]),
    .cret_valid   (cret_valid),
    .cret_slice   (cret_slice),
    .rq_in_valid  (rq_valid_out[5]),
    .rq_in_word   (rq_word_out[5]),
    .rq_out_valid (rq_valid_out[4]),
    .rq_out_word  (rq_word_out[4]),
    .ld_in        (landed_out[5]),
    .ld_out       (landed_out[4]),
    .ak_in        (ack_out[5]),
    .ak_out       (ack_out[4]),
    .fl_in        (fill_out[3]),
    .fl_out       (fill_out[4])
  );

  pfe_bank u_bank5 (
    .clk          (clk),
    .rst          (bank_rst),
    .bank_id      (BANK_W'(5)),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_CHAINS*5 +: BANK_SCAN_CHAINS]),
    .scan_out     (scan_out[BANK_SCAN_CHAINS*5 +: BANK_SCAN_CHAINS]),
    .lk_valid     (lk_valid),
    .lk_line      (lk_line),
    .lk_mask      (lk_mask),
    .lk_prio      (lk_prio),
    .lk_tile      (lk_tile),
    .lk_slice     (lk_slice),
    .lk_bank      (lk_bank),
    .lk_stall     (bank_stall[5]),
    .bid_valid    (bank_bid_valid[5]),
    .bid_slice    (bank_bid_slice[5]),
    .bid_seq      (bank_bid_seq[5]),
    .gnt_valid    (gnt_valid[5]),
    .gnt_slot     (gnt_slot[2*5 +: 2]),
    .gnt_lane     (gnt_lane[5]),
    .refuse       (refuse[BID_SLOTS*5 +: BID_SLOTS]),
    .cret_valid   (cret_valid),
    .cret_slice   (cret_slice),
    .rq_in_valid  (2'b0),
    .rq_in_word   ({2*WORD_W{1'b0}}),
    .rq_out_valid (rq_valid_out[5]),
    .rq_out_word  (rq_word_out[5]),
    .ld_in        ({2*LANDED_LANE_W{1'b0}}),
    .ld_out       (landed_out[5]),
    .ak_in        ({2*ACK_LANE_W{1'b0}}),
    .ak_out       (ack_out[5]),
    .fl_in        (fill_out[4]),
    .fl_out       ()
  );

endmodule
