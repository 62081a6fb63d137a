// -----------------------------------------------------------------------------
// pfe_bank_array.sv  In-flight match array, merge and fill
// -----------------------------------------------------------------------------

module pfe_bank_array
  import pfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // stage 2 input
  input  logic                         head_valid,
  input  logic [1:0]                   head_lane_valid,
  input  logic [2*LINE_W-1:0]          head_line,
  input  logic [2*SECTORS-1:0]         head_mask,
  input  logic [2*PRIO_W-1:0]          head_prio,
  input  logic [2*TILE_W-1:0]          head_tile,
  input  logic [2*SLICE_W-1:0]         head_slice,
  output logic                         head_pop,

  // acknowledgements
  input  logic                         ack_space,
  output logic [1:0]                   ack_push,
  output logic [2*(TILE_W+COUNT_W)-1:0] ack_data,

  // slice queue enqueues
  output logic [1:0]                   enq_valid,
  output logic [2*ENTRY_W-1:0]         enq_entry,
  output logic [2*SLICE_W-1:0]         enq_slice,

  // request buffer writes, one a macro half
  output logic [1:0]                   alloc_valid,
  output logic [2*ENTRY_W-1:0]         alloc_entry,
  output logic [2*LINE_W-1:0]          alloc_line,
  output logic [2*SLICE_W-1:0]         alloc_slice,

  // issue lock and join
  input  logic                         lock_valid,
  input  logic [ENTRY_W-1:0]           lock_entry,
  output logic                         join_valid,
  output logic [ENTRY_W-1:0]           join_entry,
  output logic                         join_req,
  output logic [SECTORS-1:0]           join_mask,
  output logic [PRIO_W-1:0]            join_prio,

  // fills
  input  logic [1:0]                   fill_valid,
  input  logic [2*ENTRY_W-1:0]         fill_entry,
  input  logic [1:0]                   fill_req,
  output logic [2*LANDED_LANE_W-1:0]   landed
);

  localparam int HALF     = ENTRIES / 2;
  localparam int ROWS     = 1 << ENTRY_W;
  localparam int GROUP    = 8;
  localparam int GROUPS   = (HALF + GROUP - 1) / GROUP;
  localparam int ACK_W    = TILE_W + COUNT_W;
  localparam int REPORT_W = 1 + TILE_W + COUNT_W;

  // request states
  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] QUEUED = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;
  localparam logic [1:0] ISSUED = 2'd3;

  // entry status word, read by stage 3 through the hit vector
  localparam int STATE_LSB     = 0;
  localparam int REQ_MASK_LSB  = STATE_LSB + 4;
  localparam int TILE_MASK_LSB = REQ_MASK_LSB + 2 * SECTORS;
  localparam int TILE_LSB      = TILE_MASK_LSB + 2 * SECTORS;
  localparam int PRIO_LSB      = TILE_LSB + 2 * TILE_W;
  localparam int STATUS_W      = PRIO_LSB + PRIO_W;

  // ===========================================================================
  // Functions
  // ===========================================================================

  function automatic logic [COUNT_W-1:0] popcount(input logic [SECTORS-1:0] bits);
    logic [COUNT_W-1:0] total;
    total = '0;
    for (int s = 0; s < SECTORS; s++) begin
      total = total + {{(COUNT_W-1){1'b0}}, bits[s]};
    end
    return total;
  endfunction

  function automatic logic [ENTRY_W-1:0] encode_entry(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    logic [ENTRIES-1:0] select;
    for (int b = 0; b < ENTRY_W; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        select[e] = onehot[e] & ((e >> b) % 2 == 1);
      end
      index[b] = |select;
    end
    return index;
  endfunction

  function automatic logic [ENTRY_W-2:0] encode_half(input logic [HALF-1:0] onehot);
    logic [ENTRY_W-2:0] index;
    logic [HALF-1:0]    select;
    for (int b = 0; b < ENTRY_W - 1; b++) begin
      for (int i = 0; i < HALF; i++) begin
        select[i] = onehot[i] & ((i >> b) % 2 == 1);
      end
      index[b] = |select;
    end
    return index;
  endfunction

  // Lowest set bit, searched in groups of eight to keep the prefix shallow.
  function automatic logic [HALF-1:0] lowest_one(input logic [HALF-1:0] bits);
    logic [GROUPS*GROUP-1:0] padded;
    logic [GROUPS-1:0]       group_any;
    logic [HALF-1:0]         result;
    logic                    lower;
    padded = '0;
    padded[HALF-1:0] = bits;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[g*GROUP +: GROUP];
    end
    for (int i = 0; i < HALF; i++) begin
      lower = 1'b0;
      for (int g = 0; g < i / GROUP; g++) begin
        lower = lower | group_any[g];
      end
      for (int j = (i / GROUP) * GROUP; j < i; j++) begin
        lower = lower | padded[j];
      end
      result[i] = bits[i] & ~lower;
    end
    return result;
  endfunction

  // ===========================================================================
  // Entry storage views
  // ===========================================================================

  logic [ENTRIES-1:0]  entry_valid;
  logic [LINE_W-1:0]   entry_line        [ENTRIES];
  logic [PRIO_W-1:0]   entry_prio        [ROWS];
  logic [1:0]          entry_state       [ROWS][2];
  logic [SECTORS-1:0]  entry_req_mask    [ROWS][2];
  logic [TILE_W-1:0]   entry_tile        [ROWS][2];
  logic [SECTORS-1:0]  entry_tile_mask   [ROWS][2];
  logic [STATUS_W-1:0] entry_status      [ENTRIES];

  // lane fields
  logic [LINE_W-1:0]   lane_line   [2];
  logic [SECTORS-1:0]  lane_mask   [2];
  logic [PRIO_W-1:0]   lane_prio   [2];
  logic [TILE_W-1:0]   lane_tile   [2];
  logic [SLICE_W-1:0]  lane_slice  [2];
  logic [ENTRY_W-1:0]  fill_index  [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_line[lane]  = head_line[LINE_W*lane +: LINE_W];
      lane_mask[lane]  = head_mask[SECTORS*lane +: SECTORS];
      lane_prio[lane]  = head_prio[PRIO_W*lane +: PRIO_W];
      lane_tile[lane]  = head_tile[TILE_W*lane +: TILE_W];
      lane_slice[lane] = head_slice[SLICE_W*lane +: SLICE_W];
      fill_index[lane] = fill_entry[ENTRY_W*lane +: ENTRY_W];
    end
  end

  // ===========================================================================
  // Stage 3 registers
  // ===========================================================================

  logic [1:0]          stage3_pending;
  logic                stage3_same;
  logic [LINE_W-1:0]   stage3_line  [2];
  logic [SECTORS-1:0]  stage3_mask  [2];
  logic [PRIO_W-1:0]   stage3_prio  [2];
  logic [TILE_W-1:0]   stage3_tile  [2];
  logic [SLICE_W-1:0]  stage3_slice [2];
  logic [ENTRIES-1:0]  stage3_hit   [2];
  logic [ENTRY_W-1:0]  stage3_index [2];

  // free entry candidates, one a macro half
  logic [1:0]          candidate_valid;
  logic [HALF-1:0]     candidate_hot   [2];
  logic [ENTRY_W-1:0]  candidate_index [2];
  logic [ENTRIES-1:0]  candidate_entry [2];
  logic                alternate_half;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        candidate_entry[h][e] = (e % 2 == h) && candidate_hot[h][e / 2];
      end
    end
  end

  // ===========================================================================
  // Stage 3: effective state of the hit entry
  // ===========================================================================

  logic [ENTRIES-1:0]  status_column [STATUS_W];
  logic [STATUS_W-1:0] hit_status    [2];
  logic [1:0]          effective_hit;

  always_comb begin
    for (int b = 0; b < STATUS_W; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        status_column[b][e] = entry_status[e][b];
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int b = 0; b < STATUS_W; b++) begin
        hit_status[lane][b] = |(stage3_hit[lane] & status_column[b]);
      end
      effective_hit[lane] = |(stage3_hit[lane] & entry_valid);
    end
  end

  // fills and lock first, then the lane
  logic [1:0]          hit_state      [2][2];
  logic [SECTORS-1:0]  hit_req_mask   [2][2];
  logic [SECTORS-1:0]  hit_tile_mask  [2][2];
  logic [TILE_W-1:0]   hit_tile       [2][2];
  logic [PRIO_W-1:0]   hit_prio       [2];
  logic [1:0]          hit_filled     [2];
  logic [SECTORS-1:0]  hit_fill_mask  [2];
  logic                hit_locked     [2];

  // lane decision
  logic [SECTORS-1:0]  new_sectors    [2];
  logic [1:0]          has_queued;
  logic [1:0]          queued_req;
  logic [1:0]          any_idle;
  logic [1:0]          idle_req;
  logic [1:0]          slot_match     [2];
  logic [1:0]          slot_free      [2];
  logic [1:0]          slot_found;
  logic [1:0]          slot_choice;
  logic [1:0]          merge_wait;
  logic [COUNT_W-1:0]  ack_count      [2];
  logic [1:0]          req_merge;
  logic [1:0]          req_open;
  logic [1:0]          req_choice;
  logic [PRIO_W-1:0]   merged_prio    [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int r = 0; r < 2; r++) begin
        hit_state[lane][r]     = hit_status[lane][STATE_LSB + 2*r +: 2];
        hit_req_mask[lane][r]  = hit_status[lane][REQ_MASK_LSB + SECTORS*r +: SECTORS];
        hit_tile_mask[lane][r] = hit_status[lane][TILE_MASK_LSB + SECTORS*r +: SECTORS];
        hit_tile[lane][r]      = hit_status[lane][TILE_LSB + TILE_W*r +: TILE_W];
      end
      hit_prio[lane] = hit_status[lane][PRIO_LSB +: PRIO_W];

      // fill apply
      hit_filled[lane] = '0;
      for (int f = 0; f < 2; f++) begin
        if (fill_valid[f] && fill_index[f] == stage3_index[lane]) begin
          hit_filled[lane][fill_req[f]] = 1'b1;
        end
      end
      hit_locked[lane] = lock_valid && lock_entry == stage3_index[lane];

      hit_fill_mask[lane] = '0;
      for (int r = 0; r < 2; r++) begin
        if (hit_filled[lane][r]) begin
          hit_fill_mask[lane] = hit_fill_mask[lane] | hit_req_mask[lane][r];
          hit_state[lane][r]  = IDLE;
          hit_req_mask[lane][r] = '0;
        end else if (hit_locked[lane] && hit_state[lane][r] == QUEUED) begin
          hit_state[lane][r] = LOCKED;
        end
      end
      for (int k = 0; k < 2; k++) begin
        hit_tile_mask[lane][k] = hit_tile_mask[lane][k] & ~hit_fill_mask[lane];
      end

      // sectors to request
      new_sectors[lane] = stage3_mask[lane] & ~(hit_req_mask[lane][0] | hit_req_mask[lane][1]);

      // request slot
      has_queued[lane] = hit_state[lane][0] == QUEUED || hit_state[lane][1] == QUEUED;
      queued_req[lane] = hit_state[lane][1] == QUEUED;
      any_idle[lane]   = hit_state[lane][0] == IDLE || hit_state[lane][1] == IDLE;
      idle_req[lane]   = hit_state[lane][0] != IDLE;
      req_merge[lane]  = new_sectors[lane] != '0 && has_queued[lane];
      req_open[lane]   = new_sectors[lane] != '0 && !has_queued[lane] && any_idle[lane];
      req_choice[lane] = has_queued[lane] ? queued_req[lane] : idle_req[lane];

      // tile slot
      for (int k = 0; k < 2; k++) begin
        slot_free[lane][k]  = hit_tile_mask[lane][k] == '0;
        slot_match[lane][k] = !slot_free[lane][k] && hit_tile[lane][k] == stage3_tile[lane];
      end
      slot_found[lane]  = |slot_match[lane] || |slot_free[lane];
      slot_choice[lane] = slot_match[lane][0] ? 1'b0 :
                          slot_match[lane][1] ? 1'b1 :
                          !slot_free[lane][0];

      // third tile, or both requests out
      merge_wait[lane] = !slot_found[lane] ||
                         (new_sectors[lane] != '0 && !has_queued[lane] && !any_idle[lane]);

      if (effective_hit[lane]) begin
        ack_count[lane] = popcount(stage3_mask[lane] & ~hit_tile_mask[lane][slot_choice[lane]]);
      end else begin
        ack_count[lane] = popcount(stage3_mask[lane]);
      end
      merged_prio[lane] = effective_hit[lane] && hit_prio[lane] > stage3_prio[lane] ?
                          hit_prio[lane] : stage3_prio[lane];
    end
  end

  // ===========================================================================
  // Stage 3: allocation and progress
  // ===========================================================================

  logic [1:0]          blocked;
  logic                lane0_needs_entry;
  logic                first_half;
  logic [1:0]          alloc_half;
  logic [1:0]          alloc_ok;
  logic [1:0]          go;
  logic [1:0]          allocate;
  logic [1:0]          half_used;
  logic                advance;
  logic [ENTRIES-1:0]  target_hit   [2];
  logic [ENTRY_W-1:0]  target_index [2];

  always_comb begin
    // Lane 1 with lane 0's line waits and then takes lane 0's entry.
    blocked[0] = 1'b0;
    blocked[1] = stage3_same && stage3_pending[0];

    lane0_needs_entry = stage3_pending[0] && !effective_hit[0];

    // halves: lane 0 first, preferring the alternate half
    first_half    = candidate_valid[alternate_half] ? alternate_half : !alternate_half;
    alloc_half[0] = first_half;
    alloc_ok[0]   = |candidate_valid;
    alloc_half[1] = lane0_needs_entry ? !first_half : first_half;
    alloc_ok[1]   = lane0_needs_entry ? &candidate_valid : |candidate_valid;

    for (int lane = 0; lane < 2; lane++) begin
      go[lane] = stage3_pending[lane] && !blocked[lane] && ack_space &&
                 (effective_hit[lane] ? !merge_wait[lane] : alloc_ok[lane]);
      allocate[lane] = go[lane] && !effective_hit[lane];
      if (effective_hit[lane]) begin
        target_hit[lane]   = stage3_hit[lane];
        target_index[lane] = stage3_index[lane];
      end else begin
        target_hit[lane]   = candidate_entry[alloc_half[lane]];
        target_index[lane] = candidate_index[alloc_half[lane]];
      end
    end

    for (int h = 0; h < 2; h++) begin
      half_used[h] = (allocate[0] && alloc_half[0] == h[0]) || (allocate[1] && alloc_half[1] == h[0]);
    end

    advance  = (!stage3_pending[0] || go[0]) && (!stage3_pending[1] || go[1]);
    head_pop = advance && head_valid;
  end

  // ===========================================================================
  // Stage 2: compare with entries, each other and stage 3
  // ===========================================================================

  logic [ENTRIES-1:0]  compare_hit  [2];
  logic [ENTRIES-1:0]  stage2_hit   [2];
  logic [ENTRY_W-1:0]  stage2_index [2];
  logic                stage2_same;
  logic [1:0]          bypass       [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        compare_hit[lane][e] = entry_valid[e] && entry_line[e] == lane_line[lane];
      end
      for (int j = 0; j < 2; j++) begin
        bypass[lane][j] = stage3_pending[j] && stage3_line[j] == lane_line[lane];
      end
      stage2_hit[lane]   = compare_hit[lane];
      stage2_index[lane] = encode_entry(compare_hit[lane]);
      for (int j = 0; j < 2; j++) begin
        if (bypass[lane][j]) begin
          stage2_hit[lane]   = stage2_hit[lane] | target_hit[j];
          stage2_index[lane] = stage2_index[lane] | target_index[j];
        end
      end
    end
    stage2_same = head_lane_valid[0] && lane_line[0] == lane_line[1];
  end

  // stage 3 register update
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_pending <= '0;
      stage3_same    <= 1'b0;
    end else if (head_pop) begin
      stage3_pending <= head_lane_valid;
      stage3_same    <= stage2_same;
    end else begin
      stage3_pending <= stage3_pending & ~go;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      for (int lane = 0; lane < 2; lane++) begin
        stage3_line[lane]  <= lane_line[lane];
        stage3_mask[lane]  <= lane_mask[lane];
        stage3_prio[lane]  <= lane_prio[lane];
        stage3_tile[lane]  <= lane_tile[lane];
        stage3_slice[lane] <= lane_slice[lane];
        stage3_hit[lane]   <= stage2_hit[lane];
        stage3_index[lane] <= stage2_index[lane];
      end
    end else begin
      // A held hit is cleared when its entry is freed, so it never follows
      // the entry into its next allocation.
      stage3_hit[0] <= stage3_hit[0] & entry_valid;
      if (go[0] && stage3_same) begin
        stage3_hit[1]   <= target_hit[0];
        stage3_index[1] <= target_index[0];
      end else begin
        stage3_hit[1] <= stage3_hit[1] & entry_valid;
      end
    end
  end

  // ===========================================================================
  // Free entry candidates
  // ===========================================================================

  logic [HALF-1:0]     other_free [2];
  logic [HALF-1:0]     other_hot  [2];
  logic [1:0]          keep_candidate;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < HALF; i++) begin
        other_free[h][i] = !entry_valid[2*i + h] && !candidate_hot[h][i];
      end
      other_hot[h]      = lowest_one(other_free[h]);
      keep_candidate[h] = candidate_valid[h] && !half_used[h];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= '0;
      alternate_half  <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        candidate_hot[h] <= '0;
      end
    end else begin
      alternate_half <= alternate_half ^ allocate[0] ^ allocate[1];
      for (int h = 0; h < 2; h++) begin
        if (!keep_candidate[h]) begin
          candidate_valid[h] <= |other_free[h];
          candidate_hot[h]   <= other_hot[h];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!keep_candidate[h]) begin
        candidate_index[h] <= {encode_half(other_hot[h]), h[0]};
      end
    end
  end

  // ===========================================================================
  // Acknowledgements, enqueues and request buffer writes
  // ===========================================================================

  // line and slice of the allocation in each half
  logic [LINE_W-1:0]  half_line  [2];
  logic [SLICE_W-1:0] half_slice [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (allocate[0] && alloc_half[0] == h[0]) begin
        half_line[h]  = stage3_line[0];
        half_slice[h] = stage3_slice[0];
      end else begin
        half_line[h]  = stage3_line[1];
        half_slice[h] = stage3_slice[1];
      end
    end
  end

  always_comb begin
    ack_push = go;
    for (int lane = 0; lane < 2; lane++) begin
      ack_data[ACK_W*lane +: ACK_W] = {stage3_tile[lane], ack_count[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid   <= '0;
      alloc_valid <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        enq_valid[lane] <= go[lane] && (!effective_hit[lane] || req_open[lane]);
      end
      alloc_valid <= half_used;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      enq_entry[ENTRY_W*lane +: ENTRY_W] <= target_index[lane];
      enq_slice[SLICE_W*lane +: SLICE_W] <= stage3_slice[lane];
    end
    for (int h = 0; h < 2; h++) begin
      alloc_entry[ENTRY_W*h +: ENTRY_W] <= candidate_index[h];
      alloc_line[LINE_W*h +: LINE_W]    <= half_line[h];
      alloc_slice[SLICE_W*h +: SLICE_W] <= half_slice[h];
    end
  end

  // ===========================================================================
  // Issue lock and join
  // ===========================================================================

  logic lock_queued_req;

  assign lock_queued_req = entry_state[lock_entry][1] == QUEUED;

  always_ff @(posedge clk) begin
    if (rst) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= lock_valid;
    end
  end

  always_ff @(posedge clk) begin
    join_entry <= lock_entry;
    join_req   <= lock_queued_req;
  end

  assign join_mask = entry_req_mask[join_entry][join_req];
  assign join_prio = entry_prio[join_entry];

  // ===========================================================================
  // Landed reports
  // ===========================================================================

  logic [SECTORS-1:0] landed_req_mask [2];
  logic [COUNT_W-1:0] landed_count    [2][2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      landed_req_mask[f] = entry_req_mask[fill_index[f]][fill_req[f]];
      for (int k = 0; k < 2; k++) begin
        landed_count[f][k] = popcount(entry_tile_mask[fill_index[f]][k] & landed_req_mask[f]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        for (int k = 0; k < 2; k++) begin
          landed[LANDED_LANE_W*f + REPORT_W*k +: REPORT_W] <= {
            fill_valid[f] && landed_count[f][k] != '0,
            entry_tile[fill_index[f]][k],
            landed_count[f][k]
          };
        end
      end
    end
  end

  // ===========================================================================
  // Entries
  // ===========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

    logic                valid_q;
    logic [LINE_W-1:0]   line_q;
    logic [PRIO_W-1:0]   prio_q;
    logic [1:0]          state_q     [2];
    logic [SECTORS-1:0]  req_mask_q  [2];
    logic [TILE_W-1:0]   tile_q      [2];
    logic [SECTORS-1:0]  tile_mask_q [2];

    logic                valid_d;
    logic [PRIO_W-1:0]   prio_d;
    logic [1:0]          state_d     [2];
    logic [SECTORS-1:0]  req_mask_d  [2];
    logic [TILE_W-1:0]   tile_d      [2];
    logic [SECTORS-1:0]  tile_mask_d [2];

    logic [1:0]          fill_here;
    logic [1:0]          filled;
    logic                lock_here;
    logic                join_here;
    logic [1:0]          selected;
    logic                lane;
    logic [SECTORS-1:0]  fill_mask;
    logic                still_active;
    logic                write;
    logic                line_write;
    logic                gated_clk;
    logic                line_gated_clk;

    // sources this cycle
    always_comb begin
      filled = '0;
      for (int f = 0; f < 2; f++) begin
        fill_here[f] = fill_valid[f] && fill_index[f] == e;
        if (fill_here[f]) begin
          filled[fill_req[f]] = 1'b1;
        end
      end
      lock_here = lock_valid && lock_entry == e;
      join_here = join_valid && join_entry == e;
      for (int l = 0; l < 2; l++) begin
        selected[l] = go[l] && target_hit[l][e];
      end
      lane       = !selected[0];
      write      = rst || |selected || |fill_here || lock_here || join_here;
      line_write = half_used[e % 2] && candidate_hot[e % 2][e / 2];
    end

    // next state: fill, lock and join first, then the lane
    always_comb begin
      valid_d   = valid_q;
      prio_d    = prio_q;
      tile_d    = tile_q;
      fill_mask = '0;

      for (int r = 0; r < 2; r++) begin
        state_d[r]    = state_q[r];
        req_mask_d[r] = req_mask_q[r];
        if (filled[r]) begin
          fill_mask     = fill_mask | req_mask_q[r];
          state_d[r]    = IDLE;
          req_mask_d[r] = '0;
        end else if (lock_here && state_q[r] == QUEUED) begin
          state_d[r] = LOCKED;
        end else if (join_here && join_req == r[0] && state_q[r] == LOCKED) begin
          state_d[r] = ISSUED;
        end
      end
      for (int k = 0; k < 2; k++) begin
        tile_mask_d[k] = tile_mask_q[k] & ~fill_mask;
      end
      still_active = state_d[0] != IDLE || state_d[1] != IDLE;

      if (|selected && !effective_hit[lane]) begin
        // allocate
        prio_d         = stage3_prio[lane];
        state_d[0]     = QUEUED;
        state_d[1]     = IDLE;
        req_mask_d[0]  = stage3_mask[lane];
        req_mask_d[1]  = '0;
        tile_d[0]      = stage3_tile[lane];
        tile_mask_d[0] = stage3_mask[lane];
        tile_mask_d[1] = '0;
      end else if (|selected) begin
        // merge
        prio_d = merged_prio[lane];
        tile_d[slot_choice[lane]]      = stage3_tile[lane];
        tile_mask_d[slot_choice[lane]] = tile_mask_d[slot_choice[lane]] | stage3_mask[lane];
        if (req_merge[lane]) begin
          req_mask_d[req_choice[lane]] = req_mask_d[req_choice[lane]] | new_sectors[lane];
        end else if (req_open[lane]) begin
          state_d[req_choice[lane]]    = QUEUED;
          req_mask_d[req_choice[lane]] = new_sectors[lane];
        end
      end

      // An entry is freed in the cycle its last request lands, unless a lane
      // merges into it in that cycle.
      valid_d = |selected || (valid_q && still_active);
    end

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // The line changes only at allocation, so it has a gate of its own and
    // needs no hold multiplexer.
    pfe_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (line_write),
      .scan_en   (scan_en),
      .gated_clk (line_gated_clk)
    );

    always_ff @(posedge line_gated_clk) begin
      line_q <= half_line[e % 2];
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        valid_q    <= 1'b0;
        state_q[0] <= IDLE;
        state_q[1] <= IDLE;
      end else begin
        valid_q    <= valid_d;
        prio_q     <= prio_d;
        for (int r = 0; r < 2; r++) begin
          state_q[r]     <= state_d[r];
          req_mask_q[r]  <= req_mask_d[r];
          tile_q[r]      <= tile_d[r];
          tile_mask_q[r] <= tile_mask_d[r];
        end
      end
    end

    // views
    assign entry_valid[e]           = valid_q;
    assign entry_line[e]            = line_q;
    assign entry_prio[e]            = prio_q;
    assign entry_state[e][0]        = state_q[0];
    assign entry_state[e][1]        = state_q[1];
    assign entry_req_mask[e][0]     = req_mask_q[0];
    assign entry_req_mask[e][1]     = req_mask_q[1];
    assign entry_tile[e][0]         = tile_q[0];
    assign entry_tile[e][1]         = tile_q[1];
    assign entry_tile_mask[e][0]    = tile_mask_q[0];
    assign entry_tile_mask[e][1]    = tile_mask_q[1];
    assign entry_status[e]          = {prio_q, tile_q[1], tile_q[0], tile_mask_q[1], tile_mask_q[0],
                                       req_mask_q[1], req_mask_q[0], state_q[1], state_q[0]};

  end

  // Rows past the last entry read as an idle entry, so that a fill tag that
  // names no entry, or an index register not yet loaded, reads a known value.
  for (genvar e = ENTRIES; e < ROWS; e++) begin : g_spare_row
    assign entry_prio[e]         = '0;
    assign entry_state[e][0]     = IDLE;
    assign entry_state[e][1]     = IDLE;
    assign entry_req_mask[e][0]  = '0;
    assign entry_req_mask[e][1]  = '0;
    assign entry_tile[e][0]      = '0;
    assign entry_tile[e][1]      = '0;
    assign entry_tile_mask[e][0] = '0;
    assign entry_tile_mask[e][1] = '0;
  end

endmodule
