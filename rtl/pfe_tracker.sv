// -----------------------------------------------------------------------------
// pfe_tracker.sv  Tile slots, counters and retire
// -----------------------------------------------------------------------------

module pfe_tracker
  import pfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  output logic                       slot_free,
  output logic [TILE_W-1:0]          slot_index,
  input  logic                       slot_alloc,
  input  logic [TAG_W-1:0]           slot_tag,

  input  logic [1:0]                 sent_valid,
  input  logic [2*TILE_W-1:0]        sent_tile,
  input  logic                       done_valid,
  input  logic [TILE_W-1:0]          done_tile,
  input  logic [2*ACK_LANE_W-1:0]    ack_west,
  input  logic [2*ACK_LANE_W-1:0]    ack_east,
  input  logic [2*LANDED_LANE_W-1:0] landed,

  output logic                       retire_valid,
  output logic [TAG_W-1:0]           retire_tag,
  output logic [5:0]                 busy_count,
  output logic                       retired
);

  localparam int OUTSTANDING_W = 10;
  localparam int PENDING_W     = 13;
  localparam int ITEM_W        = ACK_LANE_W;
  localparam int ITEMS         = 4;
  localparam int SUM_W         = 6;

  // ack and landed items, all {valid, tile, count}
  logic [ITEMS*ITEM_W-1:0] ack_items;
  logic [ITEMS*ITEM_W-1:0] landed_items;

  assign ack_items    = {ack_east, ack_west};
  assign landed_items = landed;

  // per-slot deltas
  logic [3:0]       delta_outstanding [TILES];
  logic [SUM_W-1:0] delta_pending     [TILES];
  logic [TILES-1:0] delta_done;
  logic [TILES-1:0] delta_any;

  logic [3:0]       sent_count [TILES];
  logic [3:0]       ack_count  [TILES];
  logic [SUM_W-1:0] ack_sum    [TILES];
  logic [SUM_W-1:0] landed_sum [TILES];
  logic [TILES-1:0] done_hit;
  logic [TILES-1:0] hit;

  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      sent_count[s] = '0;
      ack_count[s]  = '0;
      ack_sum[s]    = '0;
      landed_sum[s] = '0;
      done_hit[s]   = done_valid && done_tile == TILE_W'(s);
      hit[s]        = done_hit[s];

      for (int l = 0; l < 2; l++) begin
        if (sent_valid[l] && sent_tile[TILE_W*l +: TILE_W] == TILE_W'(s)) begin
          sent_count[s] = sent_count[s] + 4'd1;
          hit[s]        = 1'b1;
        end
      end

      for (int i = 0; i < ITEMS; i++) begin
        if (ack_items[ITEM_W*i + ITEM_W - 1] && ack_items[ITEM_W*i + COUNT_W +: TILE_W] == TILE_W'(s)) begin
          ack_count[s] = ack_count[s] + 4'd1;
          ack_sum[s]   = ack_sum[s] + SUM_W'(ack_items[ITEM_W*i +: COUNT_W]);
          hit[s]       = 1'b1;
        end
        if (landed_items[ITEM_W*i + ITEM_W - 1] && landed_items[ITEM_W*i + COUNT_W +: TILE_W] == TILE_W'(s)) begin
          landed_sum[s] = landed_sum[s] + SUM_W'(landed_items[ITEM_W*i +: COUNT_W]);
          hit[s]        = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_done <= '0;
      delta_any  <= '0;
    end else begin
      delta_done <= done_hit;
      delta_any  <= hit;
    end
    for (int s = 0; s < TILES; s++) begin
      delta_outstanding[s] <= sent_count[s] - ack_count[s];
      delta_pending[s]     <= ack_sum[s] - landed_sum[s];
    end
  end

  // slot allocation
  logic [TILES-1:0] busy;
  logic [TILES-1:0] free;
  logic [TILES-1:0] lowest_free;

  assign free        = ~busy;
  assign lowest_free = free & (~free + TILES'(1));

  always_comb begin
    slot_index = '0;
    for (int s = TILES - 1; s >= 0; s--) begin
      if (free[s]) begin
        slot_index = TILE_W'(s);
      end
    end
  end

  // A descriptor is seen two cycles before it takes its slot, so slot_free leaves
  // out the slot that is taken in this cycle.
  assign slot_free = slot_alloc ? (|(free & ~lowest_free)) : (|free);

  // retire selection
  logic [TILES-1:0]         ready;
  logic [TILES-1:0]         retire_pick;
  logic [OUTSTANDING_W-1:0] outstanding [TILES];
  logic [PENDING_W-1:0]     pending     [TILES];
  logic [TILES-1:0]         done;
  logic [TAG_W-1:0]         tag         [TILES];

  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      ready[s] = busy[s] & done[s] & (outstanding[s] == '0) & (pending[s] == '0);
    end
  end

  assign retire_pick = ready & (~ready + TILES'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= |ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_tag <= '0;
    end else begin
      for (int s = TILES - 1; s >= 0; s--) begin
        if (ready[s]) begin
          retire_tag <= tag[s];
        end
      end
    end
  end

  assign retired = retire_valid;

  // slot registers, one clock gate a slot
  logic [TILES-1:0] slot_clk;
  logic [TILES-1:0] alloc_hit;

  assign alloc_hit = slot_alloc ? lowest_free : '0;

  for (genvar s = 0; s < TILES; s++) begin : g_slot
    pfe_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (rst | delta_any[s] | alloc_hit[s] | retire_pick[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    logic                     busy_q;
    logic                     done_q;
    logic [TAG_W-1:0]         tag_q;
    logic [OUTSTANDING_W-1:0] outstanding_q;
    logic [PENDING_W-1:0]     pending_q;

    always_ff @(posedge slot_clk[s]) begin
      if (rst) begin
        busy_q <= 1'b0;
        done_q <= 1'b0;
      end else if (alloc_hit[s]) begin
        busy_q        <= 1'b1;
        done_q        <= 1'b0;
        tag_q         <= slot_tag;
        outstanding_q <= '0;
        pending_q     <= '0;
      end else begin
        if (retire_pick[s]) begin
          busy_q <= 1'b0;
        end
        done_q        <= done_q | delta_done[s];
        outstanding_q <= outstanding_q + {{(OUTSTANDING_W - 4){delta_outstanding[s][3]}}, delta_outstanding[s]};
        pending_q     <= pending_q + {{(PENDING_W - SUM_W){delta_pending[s][SUM_W-1]}}, delta_pending[s]};
      end
    end

    assign busy[s]        = busy_q;
    assign done[s]        = done_q;
    assign tag[s]         = tag_q;
    assign outstanding[s] = outstanding_q;
    assign pending[s]     = pending_q;
  end

  // busy slots
  logic [5:0] busy_sum;

  always_comb begin
    busy_sum = '0;
    for (int s = 0; s < TILES; s++) begin
      busy_sum = busy_sum + 6'(busy[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= '0;
    end else begin
      busy_count <= busy_sum;
    end
  end

endmodule
