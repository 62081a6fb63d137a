// -----------------------------------------------------------------------------
// pfe_tb_pkg.sv  Testbench formats, crossbar model and scoreboards
// -----------------------------------------------------------------------------

package pfe_tb_pkg;

  import pfe_pkg::*;

  localparam int TAGS             = 2 * BANKS * ENTRIES;
  localparam int MAX_ERRORS       = 20;

  // register map
  localparam int REG_ID           = 8'h00;
  localparam int REG_CREDIT_INIT  = 8'h01;
  localparam int REG_STATUS       = 8'h02;
  localparam int REG_DESC_COUNT   = 8'h03;
  localparam int REG_RETIRE_COUNT = 8'h04;
  localparam int REG_REQ_COUNT    = 8'h05;
  localparam int REG_SCRATCH      = 8'h06;
  localparam int ID_VALUE         = 24'h50fe01;
  localparam int CREDIT_RESET     = 8;

  typedef bit [LINE_W-1:0] line_t;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------

  int     errors;
  longint now;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", now, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers
  // ---------------------------------------------------------------------------

  // Own generator, so that a seed gives the same run in every simulator.
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Hashes and tag fields
  // ---------------------------------------------------------------------------

  function automatic int bank_of(line_t line);
    longint unsigned a = longint'(line);
    return int'((a + (a >> 3) + 5 * (a >> 5) + 5 * (a >> 6) + (a >> 7) + (a >> 11) + (a >> 15) + (a >> 19) +
                 (a >> 23)) % 6);
  endfunction

  function automatic int slice_of(line_t line);
    bit [5:0] folded;
    folded = line[5:0] ^ line[11:6] ^ line[17:12] ^ line[23:18] ^ line[29:24] ^
             line[35:30] ^ {1'b0, line[40:36]};
    return int'(folded);
  endfunction

  function automatic int tag_bank(int tag);
    return tag / (2 * ENTRIES);
  endfunction

  function automatic int tag_entry(int tag);
    return (tag / 2) % ENTRIES;
  endfunction

  // Six adjacent lines from a multiple of 8 differ only in the address bits
  // [2:0], which the bank hash adds unshifted, so such a group puts one line
  // in each bank whatever the shifted terms give. Rows of groups at ROW_LINES
  // (2^12 + 2^18) add 1 to the address fields [17:12] and [23:18] alike,
  // which keeps each line's slice for up to 64 rows from a base with both
  // fields equal. COLUMN_LINES adds 12 to the field [11:6], which moves the
  // slice.
  localparam longint unsigned ROW_LINES    = 266240;
  localparam longint unsigned COLUMN_LINES = 768;
  localparam longint unsigned ROW_BYTES    = ROW_LINES * 128;
  localparam longint unsigned COLUMN_BYTES = COLUMN_LINES * 128;

  // Rows of the two blocks that hold ENTRIES lines of a bank in two columns
  // each. The first block takes the odd row when ENTRIES is not a multiple
  // of 4.
  function automatic int block_rows(int block);
    return (block == 0) ? (ENTRIES / 2 + 1) / 2 : ENTRIES / 4;
  endfunction

  // first line at or above start with the given bank and slice (-1 for any)
  function automatic line_t find_line(int bank, int slice, line_t start);
    line_t line = start;
    while ((bank >= 0 && bank_of(line) != bank) || (slice >= 0 && slice_of(line) != slice))
      line++;
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  function automatic bit [DESC_W-1:0] make_desc(
    longint unsigned base,
    int              box0,
    int              box1    = 1,
    longint unsigned stride1 = 0,
    int              box2    = 1,
    longint unsigned stride2 = 0,
    int              box3    = 1,
    longint unsigned stride3 = 0,
    int              box4    = 1,
    longint unsigned stride4 = 0,
    int              policy  = 0
  );
    bit [DESC_W-1:0] d = '0;
    d[47:0]    = base[47:0];
    d[63:48]   = box0[15:0];
    d[75:64]   = box1[11:0];
    d[87:76]   = box2[11:0];
    d[99:88]   = box3[11:0];
    d[111:100] = box4[11:0];
    d[143:112] = stride1[31:0];
    d[175:144] = stride2[31:0];
    d[207:176] = stride3[31:0];
    d[239:208] = stride4[31:0];
    d[242:240] = policy[2:0];
    return d;
  endfunction

  // one line, sectors first .. first+count-1
  function automatic bit [DESC_W-1:0] line_desc(line_t line, int first, int count, int policy = 0);
    return make_desc({line, 7'd0} + 48'(32 * first), 32 * count, .policy(policy));
  endfunction

  function automatic int desc_tag(bit [DESC_W-1:0] d);
    return int'(d[250:243]);
  endfunction

  function automatic int desc_policy(bit [DESC_W-1:0] d);
    return int'(d[242:240]);
  endfunction

  // Lines and sector masks of a descriptor, walked as the specification states.
  function automatic void walk_desc(bit [DESC_W-1:0] d, ref bit [3:0] lines[line_t]);
    longint unsigned base;
    longint unsigned stride [1:4];
    int              box    [0:4];
    longint unsigned start;
    longint unsigned address;
    int              remaining;
    int              offset;
    int              count;
    bit [3:0]        mask;
    line_t           line;

    base      = longint'(d[47:0]);
    box[0]    = int'(d[63:48]);
    box[1]    = int'(d[75:64]);
    box[2]    = int'(d[87:76]);
    box[3]    = int'(d[99:88]);
    box[4]    = int'(d[111:100]);
    stride[1] = longint'(d[143:112]);
    stride[2] = longint'(d[175:144]);
    stride[3] = longint'(d[207:176]);
    stride[4] = longint'(d[239:208]);
    foreach (box[k])
      if (box[k] == 0)
        box[k] = 1;

    for (int i4 = 0; i4 < box[4]; i4++)
      for (int i3 = 0; i3 < box[3]; i3++)
        for (int i2 = 0; i2 < box[2]; i2++)
          for (int i1 = 0; i1 < box[1]; i1++) begin
            start = base + longint'(i1) * stride[1] + longint'(i2) * stride[2] +
                    longint'(i3) * stride[3] + longint'(i4) * stride[4];
            address   = start & 64'hffff_ffff_ffff;
            remaining = box[0];
            while (remaining > 0) begin
              offset = int'(address[6:0]);
              count  = 128 - offset;
              if (count > remaining)
                count = remaining;
              mask = '0;
              for (int s = offset / 32; s <= (offset + count - 1) / 32; s++)
                mask[s] = 1'b1;
              line = address[47:7];
              if (lines.exists(line))
                lines[line] |= mask;
              else
                lines[line] = mask;
              remaining -= count;
              address    = (address + longint'(count)) & 64'hffff_ffff_ffff;
            end
          end
  endfunction

  // ---------------------------------------------------------------------------
  // Crossbar model and request scoreboard
  // ---------------------------------------------------------------------------

  class Crossbar;

    // return timing
    int     round_trip    = 190;
    int     fill_jitter   = 0;
    int     credit_delay  = 20;
    int     credit_jitter = 0;
    bit     fill_pause    = 0;
    bit     lane_swap     = 0;
    int     fill_lane     = -1;
    bit     hold_slice [SLICES];
    bit     hold_line  [line_t];

    // block credits as counted here
    int     credit_init   = CREDIT_INIT;
    int     credits    [SLICES];
    int     owed       [SLICES];
    bit     dropping      = 0;

    // requests in flight, by fill tag
    bit       busy     [TAGS];
    bit       held     [TAGS];
    line_t    tag_line [TAGS];
    bit [3:0] tag_mask [TAGS];
    longint   tag_sent [TAGS];
    bit [3:0] in_flight [line_t];

    // history since the last core reset
    bit [3:0] requested     [line_t];
    int       line_requests [line_t];
    longint   last_cycle    [line_t];
    int       last_lane     [line_t];
    int       last_priority [line_t];
    bit [3:0] last_mask     [line_t];
    int       last_tag      [line_t];
    int       slice_requests [SLICES];
    longint   requests;
    longint   fills;

    // returns waiting, ordered by due cycle
    int       fill_queue   [$];
    longint   fill_due     [$];
    int       credit_queue [$];
    longint   credit_due   [$];

    // occupancy and round trip
    int       bank_requests [BANKS];
    int       entry_requests [BANKS*ENTRIES];
    int       bank_entries [BANKS];
    int       bank_entries_max [BANKS];
    longint   trip_sum;
    longint   trip_count;
    int       trip_min;
    int       trip_max;
    bit       same_entry_fills;

    function new();
      restart(CREDIT_INIT);
    endfunction

    // core reset release: credits restart at the configured count
    function void restart(int init);
      credit_init = init;
      foreach (credits[s]) begin
        credits[s]        = init;
        owed[s]           = 0;
        slice_requests[s] = 0;
      end
      foreach (busy[t]) begin
        busy[t] = 0;
        held[t] = 0;
      end
      foreach (entry_requests[i])
        entry_requests[i] = 0;
      foreach (bank_requests[b]) begin
        bank_requests[b]    = 0;
        bank_entries[b]     = 0;
      end
      in_flight.delete();
      requested.delete();
      line_requests.delete();
      last_cycle.delete();
      last_lane.delete();
      last_priority.delete();
      last_mask.delete();
      last_tag.delete();
      hold_line.delete();
      fill_queue.delete();
      fill_due.delete();
      credit_queue.delete();
      credit_due.delete();
      requests = 0;
      fills    = 0;
      dropping = 0;
    endfunction

    // core reset assertion: nothing in flight comes back
    function void drop();
      fill_queue.delete();
      fill_due.delete();
      credit_queue.delete();
      credit_due.delete();
      foreach (owed[s])
        owed[s] = 0;
      dropping = 1;
    endfunction

    // CREDIT_INIT written over the ring while nothing is in flight
    function void load(int init);
      credit_init = init;
      foreach (credits[s])
        credits[s] = init;
    endfunction

    function int in_flight_count();
      int count = 0;
      foreach (busy[t])
        count += int'(busy[t]);
      return count;
    endfunction

    function void clear_trip();
      trip_sum   = 0;
      trip_count = 0;
      trip_min   = 1 << 30;
      trip_max   = 0;
    endfunction

    static function void insert(ref int items[$], ref longint dues[$], input int item, input longint due);
      int i = dues.size();
      while (i > 0 && dues[i-1] > due)
        i--;
      items.insert(i, item);
      dues.insert(i, due);
    endfunction

    function void schedule_fill(int tag, longint due);
      held[tag] = 0;
      insert(fill_queue, fill_due, tag, due);
    endfunction

    function void schedule_credit(int slice, longint due);
      insert(credit_queue, credit_due, slice, due);
    endfunction

    // release held fills of one line, landing at cycle due
    function int release_line(line_t line, longint due);
      int count = release_sectors(line, 4'b1111, due);
      if (hold_line.exists(line))
        hold_line.delete(line);
      return count;
    endfunction

    // release the held fills of one line that hold any of the given sectors
    function int release_sectors(line_t line, bit [3:0] sectors, longint due);
      int count = 0;
      foreach (busy[t])
        if (busy[t] && held[t] && tag_line[t] == line && (tag_mask[t] & sectors) != 0) begin
          schedule_fill(t, due);
          count++;
        end
      return count;
    endfunction

    // return n held credits of one slice, from cycle due on
    function void release_credits(int slice, int count, longint due);
      for (int i = 0; i < count && owed[slice] > 0; i++) begin
        owed[slice]--;
        schedule_credit(slice, due);
      end
    endfunction

    function void release_all_credits(longint due);
      foreach (owed[s]) begin
        hold_slice[s] = 0;
        while (owed[s] > 0) begin
          owed[s]--;
          schedule_credit(s, due);
        end
      end
    endfunction

    // one request word seen at the req_ pins
    function void request(longint cycle, int lane, bit [WORD_W-1:0] word);
      line_t    line   = word[40:0];
      bit [3:0] mask   = word[44:41];
      int       slice  = int'(word[53:48]);
      int       tag    = int'(word[63:54]);
      int       bank;
      int       entry;
      string    where;

      where = $sformatf("req lane %0d word %016h (line %011h mask %04b prio %0d slice %0d tag %0d)",
                        lane, word, line, mask, word[47:45], slice, tag);
      requests++;

      // word fields
      if (tag >= TAGS) begin
        fail($sformatf("%s: fill tag out of range", where));
        return;
      end
      bank  = tag_bank(tag);
      entry = tag_entry(tag);
      if (slice != slice_of(line))
        fail($sformatf("%s: slice is not the slice hash %0d of the line", where, slice_of(line)));
      if (bank != bank_of(line))
        fail($sformatf("%s: tag names bank %0d but the line hashes to bank %0d", where, bank, bank_of(line)));
      if (mask == 0)
        fail($sformatf("%s: empty sector mask", where));
      if (busy[tag ^ 1] && tag_line[tag ^ 1] != line)
        fail($sformatf("%s: the entry's other request in flight is for line %011h", where, tag_line[tag ^ 1]));

      // credit rule
      if (credits[slice] <= 0)
        fail($sformatf("%s: no credit left for slice %0d", where, slice));
      credits[slice]--;
      slice_requests[slice]++;

      // fill tags and sectors in flight once
      if (busy[tag])
        fail($sformatf("%s: fill tag already in flight since cycle %0d", where, tag_sent[tag]));
      if (in_flight.exists(line) && (in_flight[line] & mask) != 0)
        fail($sformatf("%s: sectors %04b of the line already in flight", where, in_flight[line] & mask));

      if (!busy[tag]) begin
        entry_requests[bank*ENTRIES+entry]++;
        if (entry_requests[bank*ENTRIES+entry] == 1) begin
          bank_entries[bank]++;
          if (bank_entries[bank] > bank_entries_max[bank])
            bank_entries_max[bank] = bank_entries[bank];
        end
        bank_requests[bank]++;
      end
      busy[tag]     = 1;
      tag_line[tag] = line;
      tag_mask[tag] = mask;
      tag_sent[tag] = cycle;
      in_flight[line] = (in_flight.exists(line) ? in_flight[line] : 4'b0) | mask;
      requested[line] = (requested.exists(line) ? requested[line] : 4'b0) | mask;
      line_requests[line] = (line_requests.exists(line) ? line_requests[line] : 0) + 1;
      last_cycle[line] = cycle;
      last_lane[line]  = lane;
      last_priority[line] = int'(word[47:45]);
      last_mask[line]     = mask;
      last_tag[line]      = tag;

      // returns
      if (dropping) begin
        held[tag] = 1;
        return;
      end
      if (hold_slice[slice])
        owed[slice]++;
      else
        schedule_credit(slice, cycle + credit_delay + random_range(0, credit_jitter));
      held[tag] = hold_line.exists(line);
      if (!held[tag])
        schedule_fill(tag, cycle + round_trip + random_range(0, fill_jitter));
    endfunction

    // a fill that the block samples in this cycle
    function void fill(longint cycle, int tag, output line_t line, output bit [3:0] mask);
      int bank  = tag_bank(tag);
      int entry = tag_entry(tag);
      int trip;
      line = tag_line[tag];
      mask = tag_mask[tag];
      if (!busy[tag]) begin
        fail($sformatf("bench: fill of tag %0d that is not in flight", tag));
        return;
      end
      busy[tag] = 0;
      in_flight[line] &= ~mask;
      if (in_flight[line] == 0)
        in_flight.delete(line);
      bank_requests[bank]--;
      entry_requests[bank*ENTRIES+entry]--;
      if (entry_requests[bank*ENTRIES+entry] == 0)
        bank_entries[bank]--;
      trip = int'(cycle - tag_sent[tag]);
      trip_sum += trip;
      trip_count++;
      if (trip < trip_min)
        trip_min = trip;
      if (trip > trip_max)
        trip_max = trip;
      fills++;
    endfunction

    function void credit(int slice);
      credits[slice]++;
      if (credits[slice] > credit_init)
        fail($sformatf("bench: slice %0d credits above %0d", slice, credit_init));
    endfunction

    // Lanes for the next cycle. A fill_lane of 0 or 1 sends one fill a cycle
    // on that lane, and 2 puts each cycle's fills on lanes chosen at random.
    function void next_fills(longint cycle, output bit [1:0] valid, output bit [2*FILL_TAG_W-1:0] tags);
      int taken = 0;
      int limit = (fill_lane == 0 || fill_lane == 1) ? 1 : 2;
      int first = int'(lane_swap);
      int lane;
      valid = '0;
      tags  = '0;
      if (fill_lane == 0 || fill_lane == 1)
        first = fill_lane;
      else if (fill_lane == 2 && !fill_pause && fill_queue.size() > 0 && fill_due[0] <= cycle + 1)
        first = int'(random_word() % 2);
      while (!fill_pause && taken < limit && fill_queue.size() > 0 && fill_due[0] <= cycle + 1) begin
        lane = taken ^ first;
        valid[lane] = 1'b1;
        tags[lane*FILL_TAG_W +: FILL_TAG_W] = FILL_TAG_W'(fill_queue[0]);
        if (taken == 1 && tag_line[fill_queue[0]] == tag_line[tags[(lane^1)*FILL_TAG_W +: FILL_TAG_W]])
          same_entry_fills = 1;
        void'(fill_queue.pop_front());
        void'(fill_due.pop_front());
        taken++;
      end
    endfunction

    function void next_credits(longint cycle, output bit [1:0] valid, output bit [2*SLICE_W-1:0] slices);
      int taken = 0;
      int lane;
      valid  = '0;
      slices = '0;
      while (taken < 2 && credit_queue.size() > 0 && credit_due[0] <= cycle + 1) begin
        lane = taken ^ int'(lane_swap);
        valid[lane] = 1'b1;
        slices[lane*SLICE_W +: SLICE_W] = SLICE_W'(credit_queue[0]);
        void'(credit_queue.pop_front());
        void'(credit_due.pop_front());
        taken++;
      end
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Tile scoreboard
  // ---------------------------------------------------------------------------

  class Tile;
    int       tag;
    int       policy;
    longint   accepted;
    bit [3:0] lines   [line_t];
    bit [3:0] pending [line_t];
  endclass

  class TileBoard;

    Tile      tiles   [int];
    int       refs    [line_t];
    bit [7:0] policies [line_t];
    bit [3:0] sectors  [line_t];
    longint   accepted_count;
    longint   retired_count;

    function void clear();
      tiles.delete();
      refs.delete();
      policies.delete();
      sectors.delete();
      accepted_count = 0;
      retired_count  = 0;
    endfunction

    function int outstanding();
      return tiles.num();
    endfunction

    function void accept(longint cycle, bit [DESC_W-1:0] d);
      Tile tile = new();
      tile.tag      = desc_tag(d);
      tile.policy   = desc_policy(d);
      tile.accepted = cycle;
      walk_desc(d, tile.lines);
      tile.pending  = tile.lines;
      if (tiles.exists(tile.tag))
        fail($sformatf("bench: tag %0d accepted twice while outstanding", tile.tag));
      tiles[tile.tag] = tile;
      foreach (tile.lines[line]) begin
        refs[line] = (refs.exists(line) ? refs[line] : 0) + 1;
        policies[line] = (policies.exists(line) ? policies[line] : 8'b0) | (8'b1 << tile.policy);
        sectors[line]  = (sectors.exists(line) ? sectors[line] : 4'b0) | tile.lines[line];
      end
      accepted_count++;
    endfunction

    // sectors that landed in this cycle
    function void fill(line_t line, bit [3:0] mask);
      foreach (tiles[t])
        if (tiles[t].pending.exists(line)) begin
          tiles[t].pending[line] &= ~mask;
          if (tiles[t].pending[line] == 0)
            tiles[t].pending.delete(line);
        end
    endfunction

    function void retire(int tag);
      Tile   tile;
      line_t line;
      if (!tiles.exists(tag)) begin
        fail($sformatf("retire of tag %0d, which is not outstanding", tag));
        return;
      end
      tile = tiles[tag];
      if (tile.pending.num() > 0) begin
        void'(tile.pending.first(line));
        fail($sformatf("retire of tag %0d (accepted cycle %0d) before its sectors landed: %0d lines left, line %011h sectors %04b",
                       tag, tile.accepted, tile.pending.num(), line, tile.pending[line]));
      end
      foreach (tile.lines[l]) begin
        refs[l]--;
        if (refs[l] == 0)
          refs.delete(l);
      end
      tiles.delete(tag);
      retired_count++;
    endfunction

    // a request must serve an outstanding tile whose box holds its sectors
    function void check_request(bit [WORD_W-1:0] word);
      line_t line = word[40:0];
      int    prio = int'(word[47:45]);
      if (!refs.exists(line))
        fail($sformatf("request word %016h: no outstanding tile covers line %011h", word, line));
      else if ((word[44:41] & ~sectors[line]) != 0)
        fail($sformatf("request word %016h: sectors %04b of line %011h are in no accepted box",
                       word, word[44:41] & ~sectors[line], line));
      else if (!policies[line][prio])
        fail($sformatf("request word %016h: priority %0d is no policy of a tile on line %011h (policies %08b)",
                       word, prio, line, policies[line]));
    endfunction

    function void report_outstanding(int limit);
      int    shown = 0;
      line_t line;
      foreach (tiles[t]) begin
        if (shown == limit)
          break;
        if (tiles[t].pending.num() > 0) begin
          void'(tiles[t].pending.first(line));
          $display("  tag %0d accepted cycle %0d: %0d lines pending, first %011h sectors %04b",
                   t, tiles[t].accepted, tiles[t].pending.num(), line, tiles[t].pending[line]);
        end else
          $display("  tag %0d accepted cycle %0d: all sectors landed, not retired", t, tiles[t].accepted);
        shown++;
      end
    endfunction

  endclass

endpackage
