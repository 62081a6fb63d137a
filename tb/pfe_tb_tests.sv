// -----------------------------------------------------------------------------
// pfe_tb_tests.sv  Directed, random and workload runs
// -----------------------------------------------------------------------------

package pfe_tb_tests_pkg;

  import pfe_pkg::*;
  import pfe_tb_pkg::*;
  import pfe_tb_bench_pkg::*;

  class Tests extends Bench;

    bit random_running = 1'b0;
    bit ring_quiet     = 1'b0;
    int probe_data;
    bit probe_error;
    bit probe_in_reset;

    function new(virtual pfe_tb_if bus);
      super.new(bus);
    endfunction

    // ---------------------------------------------------------------------------
    // Sustained workload
    // ---------------------------------------------------------------------------

    task test_workload();
      real boxes_rate;
      real sequential_rate;
      real rate;
      real bound;

      xbar.round_trip   = 190;
      xbar.credit_delay = 24;
      xbar.clear_trip();
      workload_boxes(boxes_rate);
      workload_sequential(sequential_rate);

      // The goal reads the lesser of the two phases.
      rate  = (sequential_rate < boxes_rate) ? sequential_rate : boxes_rate;
      bound = 1000.0 * ((6.0 * ENTRIES / 190.0 < 2.0) ? 6.0 * ENTRIES / 190.0 : 2.0);
      $display("workload: boxes %0.1f lines per 1000 cycles", boxes_rate);
      $display("workload: sequential lines %0.1f lines per 1000 cycles", sequential_rate);
      $display("FIGURE lines_per_kcycle %0.1f", rate);
      $display("FIGURE entries_per_bank %0d", ENTRIES);
      if (xbar.trip_min == xbar.trip_max)
        $display("FIGURE round_trip_cycles %0d", xbar.trip_max);
      else
        $display("FIGURE round_trip_cycles %0.1f", real'(xbar.trip_sum) / real'(xbar.trip_count));
      if (rate < bound - 5.0)
        fail($sformatf("workload: %0.1f lines per 1000 cycles, bound %0.1f", rate, bound));
      finish_run();
    endtask

    // Boxes of 64 rows of 32 lines (4 KB rows, 8 KB apart, in four planes),
    // every line distinct, enough to outlast the window. The window gives
    // the activity for power.
    task workload_boxes(output real rate);
      int     warm_up = 1500;
      int     window  = 8000;
      int     descriptors;
      longint first_request;
      real    occupancy;
      line_t  base;

      void'($value$plusargs("warm_up=%d", warm_up));
      void'($value$plusargs("window=%d", window));

      set_credit_init(31);
      descriptors = (2 * (warm_up + window + 1000)) / 2048 + 2;
      base = fresh_lines(descriptors * 4096);
      for (int k = 0; k < descriptors; k++)
        push(make_desc({base, 7'd0} + 48'(k) * 48'h80000, 4096, 16, 8192, 4, 131072, .policy(k % 8)));

      while (xbar.requests == 0)
        @(negedge bus.clk);
      first_request = cycle;
      while (cycle < first_request + warm_up)
        @(negedge bus.clk);

      xbar.clear_trip();
      window_cycles   = 0;
      window_requests = 0;
      foreach (occupancy_sum[b])
        occupancy_sum[b] = 0;
      window_on = 1'b1;
      $display("FIGURE window_start_ns %0.1f", time_ns);
      cycles(window);
      window_on = 1'b0;
      $display("FIGURE window_end_ns %0.1f", time_ns);

      rate = 1000.0 * real'(window_requests) / real'(window_cycles);
      $display("workload: boxes, %0d requests in %0d cycles, round trip %0d to %0d cycles",
               window_requests, window_cycles, xbar.trip_min, xbar.trip_max);
      for (int b = 0; b < BANKS; b++) begin
        occupancy = real'(occupancy_sum[b]) / real'(window_cycles);
        $display("workload: boxes, bank %0d mean occupancy %0.1f requests in flight", b, occupancy);
      end
    endtask

    // Sequential lines at the reset count of credits: one box of 40 rows of
    // 64 KB at a 64 KB pitch, then 24 boxes of 16 rows of 8 KB at an 8 KB
    // pitch, back to back, every sector of 45,056 consecutive lines. A bank
    // hash that gives one bank much more than a sixth of the lines in flight
    // lets that bank run out of entries, which this phase shows. The rate is
    // taken from the 1,500th request of the phase to the 600th before its
    // last.
    task workload_sequential(output real rate);
      int              warm_up = 1500;
      int              tail    = 600;
      line_t           base;
      bit [DESC_W-1:0] d;
      bit [3:0]        lines [line_t];
      longint          requests_before;
      longint          total;
      longint          start_cycle;
      longint          start_count;
      longint          end_cycle;
      longint          end_count;

      set_credit_init(CREDIT_RESET);
      base = aligned_lines(16);
      d = make_desc({base, 7'd0}, 65535, 40, 65536, .policy(3));
      walk_desc(d, lines);
      push(d);
      for (int k = 0; k < 24; k++) begin
        d = make_desc({base, 7'd0} + 48'(40 * 65536) + 48'(k) * 48'(16 * 8192), 8192, 16, 8192, .policy(k % 8));
        walk_desc(d, lines);
        push(d);
      end
      foreach (xbar.bank_entries_max[b])
        xbar.bank_entries_max[b] = 0;

      // Each line is distinct and whole, so it gives one request.
      total           = lines.num();
      requests_before = xbar.requests;
      while (xbar.requests - requests_before < warm_up)
        @(negedge bus.clk);
      start_cycle   = cycle;
      start_count   = xbar.requests - requests_before;
      window_cycles = 0;
      foreach (occupancy_sum[b])
        occupancy_sum[b] = 0;
      window_on = 1'b1;
      while (xbar.requests - requests_before < total - tail)
        @(negedge bus.clk);
      window_on = 1'b0;
      end_cycle = cycle;
      end_count = xbar.requests - requests_before;
      drain();

      rate = 1000.0 * real'(end_count - start_count) / real'(end_cycle - start_cycle);
      if (xbar.requests - requests_before != total)
        fail($sformatf("workload: %0d requests for %0d sequential lines", xbar.requests - requests_before, total));
      $display("workload: sequential lines, %0d requests, %0d in cycles %0d to %0d, round trip %0d to %0d cycles",
               total, end_count - start_count, start_cycle, end_cycle, xbar.trip_min, xbar.trip_max);
      for (int b = 0; b < BANKS; b++)
        $display("workload: sequential lines, bank %0d mean occupancy %0.1f requests in flight, most entries %0d",
                 b, real'(occupancy_sum[b]) / real'(window_cycles), xbar.bank_entries_max[b]);
    endtask

    // ---------------------------------------------------------------------------
    // Registers and hop forwarding
    // ---------------------------------------------------------------------------

    task test_registers();
      int              data;
      bit              error;
      bit              in_reset;
      int              unmapped [8] = '{8'h07, 8'h08, 8'h0f, 8'h10, 8'h40, 8'h7f, 8'h80, 8'hff};
      int              patterns [6] = '{24'hffffff, 24'h000000, 24'ha5a5a5, 24'h5a5a5a, 24'h800001, 24'h123456};
      int              tags [$];
      int              tag;
      int              status;
      bit [RING_W-1:0] packet;
      line_t           base;
      line_t           line;
      longint          requests_before;

      // reset values
      reg_expect(REG_ID,           ID_VALUE,     "ID");
      reg_expect(REG_CREDIT_INIT,  CREDIT_RESET, "CREDIT_INIT");
      reg_expect(REG_DESC_COUNT,   0,            "DESC_COUNT");
      reg_expect(REG_RETIRE_COUNT, 0,            "RETIRE_COUNT");
      reg_expect(REG_REQ_COUNT,    0,            "REQ_COUNT");
      reg_expect(REG_SCRATCH,      0,            "SCRATCH");
      expect_idle();

      // read-write registers
      foreach (patterns[i]) begin
        reg_write(REG_SCRATCH, patterns[i]);
        reg_expect(REG_SCRATCH, patterns[i], "SCRATCH");
      end
      reg_write(REG_CREDIT_INIT, 24'hffffe3);
      reg_expect(REG_CREDIT_INIT, 3, "CREDIT_INIT");
      reg_write(REG_CREDIT_INIT, 31);
      reg_expect(REG_CREDIT_INIT, 31, "CREDIT_INIT");
      reg_write(REG_CREDIT_INIT, 1);
      reg_expect(REG_CREDIT_INIT, 1, "CREDIT_INIT");
      set_credit_init(CREDIT_RESET);

      // read-only registers ignore writes
      reg_write(REG_ID, 24'h0f0f0f);
      reg_write(REG_STATUS, 24'hffffff);
      reg_write(REG_DESC_COUNT, 24'h00ff00);
      reg_write(REG_RETIRE_COUNT, 24'h000077);
      reg_write(REG_REQ_COUNT, 24'h333333);
      reg_expect(REG_ID,           ID_VALUE, "ID after a write");
      reg_expect(REG_DESC_COUNT,   0,        "DESC_COUNT after a write");
      reg_expect(REG_RETIRE_COUNT, 0,        "RETIRE_COUNT after a write");
      reg_expect(REG_REQ_COUNT,    0,        "REQ_COUNT after a write");
      expect_idle();

      // unmapped addresses
      foreach (unmapped[i]) begin
        ring_access(1'b0, unmapped[i], 24'h5a5a5a, data, error, in_reset);
        if (!error || in_reset || data != 0)
          fail($sformatf("ring: read of unmapped %02h gave error %b in-reset %b data %06h", unmapped[i], error, in_reset, data));
        ring_access(1'b1, unmapped[i], 24'h654321, data, error, in_reset);
        if (!error || in_reset || data != 0)
          fail($sformatf("ring: write of unmapped %02h gave error %b in-reset %b data %06h", unmapped[i], error, in_reset, data));
      end
      reg_expect(REG_SCRATCH,     24'h123456,   "SCRATCH after unmapped writes");
      reg_expect(REG_CREDIT_INIT, CREDIT_RESET, "CREDIT_INIT after unmapped writes");

      // packets for other engines pass on with the hop count lowered
      for (int hop = 1; hop < 8; hop++) begin
        packet = ring_packet(hop, 1'b0, hop[0], (hop % 2) ? REG_SCRATCH : REG_CREDIT_INIT, random_word());
        expect_forward(packet, {3'(hop - 1), packet[36:0]});
      end
      packet = ring_packet(0, 1'b1, 1'b1, REG_SCRATCH, 24'h0badf0);
      packet[34:33] = 2'b11;
      expect_forward(packet, packet);
      packet = ring_packet(5, 1'b1, 1'b0, REG_ID, 24'h777777);
      expect_forward(packet, packet);
      reg_expect(REG_SCRATCH,     24'h123456,   "SCRATCH after forwarded writes");
      reg_expect(REG_CREDIT_INIT, CREDIT_RESET, "CREDIT_INIT after forwarded writes");

      // counters and status in traffic, with the fills held back
      xbar.round_trip   = 40;
      xbar.credit_delay = 10;
      xbar.fill_pause   = 1'b1;
      base = fresh_lines(4096);
      for (int i = 0; i < 12; i++) begin
        send(make_desc({base + line_t'(i * 64), 7'd0} + 48'd16, 300, 2, 4096, .policy(i % 8)), tag);
        tags.push_back(tag);
      end
      foreach (tags[i])
        wait_accepted(tags[i]);
      cycles(100);
      reg_read(REG_STATUS, status);
      if (status[1] != 1'b0 || int'(status[13:8]) != board.outstanding() || status[0] != 1'b0)
        fail($sformatf("STATUS %06h with %0d tiles outstanding", status, board.outstanding()));
      reg_expect(REG_DESC_COUNT, int'(desc_count), "DESC_COUNT");
      reg_expect(REG_REQ_COUNT,  int'(request_count), "REQ_COUNT");
      xbar.fill_pause = 1'b0;
      drain();
      expect_idle();
      expect_counters();

      // STATUS with one to eight tiles busy and nothing left to walk
      xbar.fill_pause = 1'b1;
      line = fresh_lines(4096);
      for (int busy = 1; busy <= 8; busy++) begin
        line = find_line(busy % BANKS, -1, line + 1);
        send(line_desc(line, busy % 4, 1, busy % 8), tag);
        wait_requested(line, 4'b0001 << (busy % 4), 200, "registers (busy tiles)");
        cycles(4);
        reg_read(REG_STATUS, status);
        if (status != (busy << 8))
          fail($sformatf("STATUS %06h with %0d tiles busy and none walked, expected %06h", status, busy, busy << 8));
      end
      xbar.fill_pause = 1'b0;
      drain();
      expect_idle();

      // A CREDIT_INIT write, made idle with every credit back, loads the count
      // of every slice: a slice without returns then takes exactly that many.
      set_credit_init(5);
      xbar.hold_slice[9] = 1'b1;
      requests_before = xbar.slice_requests[9];
      line = fresh_lines(1 << 16);
      for (int i = 0; i < 8; i++) begin
        line = find_line(i % BANKS, 9, line + 1);
        push(line_desc(line, 0, 4, i % 8));
      end
      cycles(400);
      if (xbar.slice_requests[9] - requests_before != 5)
        fail($sformatf("registers: %0d requests for a slice without returns after loading 5 credits",
                       xbar.slice_requests[9] - requests_before));
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Box shapes
    // ---------------------------------------------------------------------------

    task test_shapes();
      line_t           base;
      longint unsigned address;
      bit [DESC_W-1:0] d;
      int              stride_choice [6] = '{0, 32, 40, 128, 1000, 4096};

      xbar.round_trip    = 30;
      xbar.fill_jitter   = 10;
      xbar.credit_delay  = 8;
      xbar.credit_jitter = 6;

      // the four 40-byte rows at a 40-byte stride, more often than there are tiles
      base = fresh_lines(4096);
      for (int i = 0; i < 40; i++)
        push(make_desc({base + line_t'(i * 8), 7'd0} + 48'(i % 5), 40, 4, 40, .policy(i % 8)));

      // rows narrower than a sector, unaligned bases, zero and overlapping strides
      base = fresh_lines(4096);
      address = {base, 7'd0};
      push(make_desc(address + 3, 1, 8, 1));
      push(make_desc(address + 200, 5, 6, 3));
      push(make_desc(address + 257, 31));
      push(make_desc(address + 512 + 127, 2));
      push(make_desc(address + 1024 + 31, 2));
      push(make_desc(address + 2048 + 97, 300, 3, 129));
      push(make_desc(address + 4096, 64, 5, 0));
      push(make_desc(address + 4096 + 300, 64, 3, 0, 3, 0));
      push(make_desc(address + 8192, 256, 6, 128));
      push(make_desc(address + 8192 + 1000, 200, 5, 100));
      push(make_desc(address + 12288, 0, 0, 0, 0, 0, 0, 0, 0, 0));
      push(make_desc(address + 12288 + 64, 0, 3, 32));
      push(make_desc(address + 16384, 40, 3, 200, 2, 1000, 2, 5000, 2, 20000, .policy(6)));
      push(make_desc(address + 65536, 96, 3, 32'hffff_ffff));

      // wrap of the byte address at 2^48
      push(make_desc(48'hffff_ffff_ffc0, 200, .policy(7)));
      push(make_desc(48'hffff_ffff_fe85, 16, 4, 128, .policy(3)));

      // reserved descriptor bits are ignored
      d = make_desc(address + 32768, 100, 2, 300, .policy(2));
      d[255:251] = 5'b10110;
      push(d);

      // random small boxes over one shared region
      base = fresh_lines(256);
      for (int i = 0; i < 200; i++) begin
        d = make_desc({base, 7'd0} + 48'(random_range(0, 16383)),
                      random_range(0, 300),
                      random_range(0, 4), stride_choice[random_range(0, 5)],
                      random_range(1, 2), random_range(0, 8192),
                      1, 0, 1, 0, random_range(0, 7));
        d[255:251] = 5'(random_word());
        push(d);
      end
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Tiles meeting on one line
    // ---------------------------------------------------------------------------

    task test_overlap();
      line_t  base;
      line_t  line;
      int     tag_a;
      int     tag_b;
      int     tag_c;
      longint planned;
      int     seen_low  = 1 << 30;
      int     seen_high = -(1 << 30);

      xbar.round_trip   = 40;
      xbar.credit_delay = 8;

      // The same and shifted boxes walked back to back. A long box in front
      // keeps them queued, so the walker passes from one tile to the next
      // without a gap, and its length moves the boundary across lanes and
      // cycles.
      base = fresh_lines(16384);
      for (int i = 0; i < 8; i++) begin
        longint unsigned address = {base + line_t'(i * 256), 7'd0};
        int shape_rows = 1 + i % 3;
        push(make_desc({base + line_t'(8192 + i * 128), 7'd0}, 128 * (60 + i)));
        send(make_desc(address, 64 + 96 * i, shape_rows, 512, .policy(i % 8)), tag_a);
        send(make_desc(address, 64 + 96 * i, shape_rows, 512, .policy(7 - i % 8)), tag_b);
        send(make_desc(address + 32, 64 + 96 * i, shape_rows, 512, .policy(3)), tag_c);
        wait_retired(tag_c, 2000);
      end
      drain();

      // A sector that landed for one tile and is requested again for another
      // lands only for the second tile: the first still waits for its other
      // sector.
      for (int i = 0; i < 6; i++) begin
        line = find_line(i, -1, fresh_lines(64));
        xbar.hold_line[line] = 1'b1;
        send(line_desc(line, 0, 1, 2), tag_c);
        wait_requested(line, 4'b0001, 200, "overlap (landed again)");
        send(line_desc(line, 0, 2, 3), tag_a);
        wait_requested(line, 4'b0011, 200, "overlap (landed again)");
        void'(xbar.release_sectors(line, 4'b0001, cycle + 2));
        wait_retired(tag_c, 400);
        send(line_desc(line, 0, 1, 5), tag_b);
        wait_accepted(tag_b);
        while (xbar.line_requests[line] < 3 && cycle - accept_cycle[tag_b] < 300)
          @(negedge bus.clk);
        void'(xbar.release_sectors(line, 4'b0001, cycle + 2));
        wait_retired(tag_b, 400);
        cycles(40);
        if (!tag_in_use[tag_a])
          fail($sformatf("overlap: tile %0d retired while its sector 1 of line %011h was still held", tag_a, line));
        void'(xbar.release_line(line, cycle + 2));
        wait_retired(tag_a, 400);
      end

      // fills to both requests of one entry in one cycle
      for (int i = 0; i < 6; i++) begin
        line = find_line(i, -1, fresh_lines(64));
        xbar.hold_line[line] = 1'b1;
        send(line_desc(line, 0, 1, 6), tag_a);
        wait_requested(line, 4'b0001, 200, "overlap (two requests)");
        send(line_desc(line, 1, 2, 1), tag_b);
        wait_requested(line, 4'b0110, 200, "overlap (second request)");
        if (xbar.last_priority[line] != 6)
          fail($sformatf("overlap: second request of line %011h carries priority %0d, expected the stronger 6",
                         line, xbar.last_priority[line]));
        void'(xbar.release_line(line, cycle + 3));
        wait_retired(tag_a, 400);
        wait_retired(tag_b, 400);
      end
      if (!xbar.same_entry_fills)
        fail("overlap: no cycle had fills for both requests of one entry");

      // A lookup that hits an entry in the cycle of the entry's last fill. The
      // fill is placed at every offset from the second tile's acceptance, so
      // one of them meets the lookup whatever the pipeline depth.
      for (int variant = 0; variant < 2; variant++)
        for (int offset = 0; offset <= 32; offset++) begin
          line = find_line(offset % 6, -1, fresh_lines(64));
          xbar.hold_line[line] = 1'b1;
          send(line_desc(line, 0, 2, 4), tag_a);
          wait_requested(line, 4'b0011, 200, "overlap (last fill)");
          cycles(4);
          planned = cycle + 40;
          void'(xbar.release_line(line, planned));
          while (cycle < planned - offset - 2)
            @(negedge bus.clk);
          send(line_desc(line, 1, variant ? 2 : 1, 6), tag_b);
          wait_retired(tag_a, 600);
          wait_retired(tag_b, 600);
          if (accept_cycle[tag_b] > 0) begin
            if (int'(planned - accept_cycle[tag_b]) < seen_low)
              seen_low = int'(planned - accept_cycle[tag_b]);
            if (int'(planned - accept_cycle[tag_b]) > seen_high)
              seen_high = int'(planned - accept_cycle[tag_b]);
          end
        end
      $display("overlap: last fill placed %0d to %0d cycles after the hitting tile", seen_low, seen_high);
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // A third tile on a line that serves two
    // ---------------------------------------------------------------------------

    // Two lines in different banks each take four tiles while their fills are
    // held. The third and fourth wait in their banks (and may stop the
    // walker), and the waits end when the fills land, a few cycles apart in
    // the two banks.
    task test_third_tile();
      line_t line_x;
      line_t line_y;
      int    tags [$];
      int    tag;

      xbar.round_trip   = 40;
      xbar.credit_delay = 8;
      for (int trial = 0; trial < 12; trial++) begin
        line_x = find_line(trial % BANKS, -1, fresh_lines(64));
        line_y = find_line((trial + 1 + trial / 6) % BANKS, -1, fresh_lines(64));
        xbar.hold_line[line_x] = 1'b1;
        xbar.hold_line[line_y] = 1'b1;
        tags.delete();
        for (int t = 0; t < 4; t++) begin
          send(line_desc(line_x, (t < 3) ? t : 0, 1, (t * 5 + 1) % 8), tag);
          tags.push_back(tag);
          send(line_desc(line_y, (t < 3) ? t : 0, 1, (t * 3 + 2) % 8), tag);
          tags.push_back(tag);
        end
        wait_requested(line_x, 4'b0011, 200, "third tile");
        wait_requested(line_y, 4'b0011, 200, "third tile");
        cycles(150);
        if (xbar.requested[line_x][2] || xbar.requested[line_y][2])
          fail($sformatf("third tile: a third tile's sector was requested while two tiles held the entry (lines %011h %011h)",
                         line_x, line_y));
        void'(xbar.release_line(line_x, cycle + 3));
        void'(xbar.release_line(line_y, cycle + 3 + trial % 4));
        foreach (tags[i])
          wait_retired(tags[i], 600);
      end
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Merges into queued, issuing and issued entries
    // ---------------------------------------------------------------------------

    task test_merges();
      line_t  base;
      line_t  line_x;
      line_t  line_y;
      line_t  primer;
      int     tag_a;
      int     tag_b;
      int     tag_p;
      int     slice;
      longint credit_at;
      longint start;

      xbar.round_trip   = 40;
      xbar.credit_delay = 6;

      // Both lanes on one line in one cycle: rows of one sector each, rows
      // that repeat the same bytes, and a box that repeats in two dimensions.
      base = fresh_lines(4096);
      for (int i = 0; i < 6; i++) begin
        push(make_desc({base + line_t'(i * 16), 7'd0}, 32, 4, 32, .policy(i)));
        push(make_desc({base + line_t'(i * 16 + 1), 7'd0} + 64, 64, 2, 0));
        push(make_desc({base + line_t'(i * 16 + 2), 7'd0}, 128, 2, 0, 2, 0));
      end
      drain();

      // Two lines of one bank are issued, then one tile adds a sector to both
      // in one cycle (its two lanes), so both entries take a second request.
      for (int pair = 0; pair < 12; pair++) begin
        line_x = find_line(pair % 6, -1, fresh_lines(4096));
        line_y = find_line(pair % 6, -1, line_x + 1 + line_t'(pair * 37));
        xbar.hold_line[line_x] = 1'b1;
        xbar.hold_line[line_y] = 1'b1;
        if (pair % 2 == 0)
          push(make_desc({line_x, 7'd0}, 32, 2, 48'(line_y - line_x) * 128, .policy(2)));
        else begin
          push(line_desc(line_x, 0, 1, 2));
          push(line_desc(line_y, 0, 1, 2));
        end
        wait_requested(line_x, 4'b0001, 300, "merges (first request)");
        wait_requested(line_y, 4'b0001, 300, "merges (first request)");
        send(make_desc({line_x, 7'd0} + 32, 32, 2, 48'(line_y - line_x) * 128, .policy(5)), tag_b);
        wait_requested(line_x, 4'b0010, 300, "merges (two lanes into one bank)");
        wait_requested(line_y, 4'b0010, 300, "merges (two lanes into one bank)");
        if (xbar.last_priority[line_x] != 5 || xbar.last_priority[line_y] != 5)
          fail($sformatf("merges: second requests of lines %011h and %011h carry priorities %0d and %0d, expected the stronger 5",
                         line_x, line_y, xbar.last_priority[line_x], xbar.last_priority[line_y]));
        void'(xbar.release_line(line_x, cycle + 2));
        void'(xbar.release_line(line_y, cycle + 2));
        wait_retired(tag_b, 600);
      end
      drain();

      // A lookup merges into a queued entry around the cycle of its grant. The
      // slice has no credit until one is returned at a known cycle, and the
      // merging tile is accepted at every offset from it.
      set_credit_init(1);
      slice = 45;
      xbar.hold_slice[slice] = 1'b1;
      primer = find_line(-1, slice, fresh_lines(4096));
      send(line_desc(primer, 0, 4), tag_p);
      wait_retired(tag_p, 600);
      for (int offset = -24; offset <= 12; offset++) begin
        line_x = find_line((offset + 24) % 6, slice, fresh_lines(4096));
        send(line_desc(line_x, 0, 1, 1), tag_a);
        wait_accepted(tag_a);
        cycles(40);
        credit_at = cycle + 30;
        xbar.release_credits(slice, 1, credit_at);
        while (cycle < credit_at + offset - 2)
          @(negedge bus.clk);
        send(line_desc(line_x, 1, 1, 6), tag_b);
        wait_requested(line_x, 4'b0001, 300, "merges (issue)");
        start = cycle;
        while (!(xbar.requested[line_x][1]) && cycle - start < 400) begin
          if (xbar.owed[slice] > 0)
            xbar.release_credits(slice, 1, cycle + 1);
          cycles(10);
        end
        wait_requested(line_x, 4'b0010, 10, "merges (at the grant)");
        wait_retired(tag_a, 600);
        wait_retired(tag_b, 600);
      end

      // Sectors added to a request that waits for credit leave in that
      // request, with the stronger priority.
      for (int i = 0; i < 6; i++) begin
        line_x = find_line(i, slice, fresh_lines(4096));
        send(line_desc(line_x, 0, 1, 1), tag_a);
        send(line_desc(line_x, 2, 2, 4), tag_b);
        wait_accepted(tag_b);
        cycles(60);
        xbar.release_credits(slice, 1, cycle + 1);
        wait_requested(line_x, 4'b1101, 300, "merges (queued request)");
        if (xbar.line_requests[line_x] != 1 || xbar.last_priority[line_x] != 4)
          fail($sformatf("merges: line %011h left in %0d requests with priority %0d, expected one with priority 4",
                         line_x, xbar.line_requests[line_x], xbar.last_priority[line_x]));
        wait_retired(tag_a, 600);
        wait_retired(tag_b, 600);
      end
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Far and near banks on one lane of the chains
    // ---------------------------------------------------------------------------

    task test_chains();
      int     slice_far  = 5;
      int     slice_near = 22;
      line_t  line_far;
      line_t  line_near;
      int     tag_p;
      int     tag_far;
      int     tag_near;
      longint credit_at;
      longint fill_at;
      int     grant_gap;
      int     fill_gap;
      int     trials = 0;
      bit     reached = 1'b0;
      int     gaps_seen [int];

      set_credit_init(1);
      xbar.round_trip   = 30;
      xbar.credit_delay = 6;

      // hold both slices at zero credits
      xbar.hold_slice[slice_far]  = 1'b1;
      xbar.hold_slice[slice_near] = 1'b1;
      send(line_desc(find_line(-1, slice_far, fresh_lines(4096)), 0, 4), tag_p);
      wait_retired(tag_p, 600);
      send(line_desc(find_line(-1, slice_near, fresh_lines(4096)), 0, 4), tag_p);
      wait_retired(tag_p, 600);

      for (int trial = 0; trial < 34; trial++) begin
        grant_gap = (trial < 21) ? trial - 10 : 2;
        fill_gap  = (trial < 21) ? 4 : trial - 27;
        line_far  = find_line(0, slice_far, fresh_lines(4096));
        line_near = find_line(2, slice_near, fresh_lines(4096));
        xbar.hold_line[line_far]  = 1'b1;
        xbar.hold_line[line_near] = 1'b1;
        send(line_desc(line_far, 0, 4, 3), tag_far);
        send(line_desc(line_near, 0, 4, 4), tag_near);
        wait_accepted(tag_near);
        cycles(60);

        // credits grant_gap apart
        credit_at = cycle + 10;
        xbar.release_credits(slice_far,  1, credit_at + (grant_gap < 0 ? -grant_gap : 0));
        xbar.release_credits(slice_near, 1, credit_at + (grant_gap > 0 ?  grant_gap : 0));
        wait_requested(line_far,  4'b1111, 300, "chains (far bank)");
        wait_requested(line_near, 4'b1111, 300, "chains (near bank)");
        if (xbar.last_lane[line_far] == xbar.last_lane[line_near]) begin
          gaps_seen[int'(xbar.last_cycle[line_near] - xbar.last_cycle[line_far])] = 1;
          if (xbar.last_cycle[line_near] - xbar.last_cycle[line_far] == 2 ||
              xbar.last_cycle[line_far] - xbar.last_cycle[line_near] == 2)
            reached = 1'b1;
        end

        // fills fill_gap apart, alone in their cycle so on one lane
        xbar.lane_swap = trial[0];
        fill_at = cycle + 5;
        void'(xbar.release_line(line_far,  fill_at + (fill_gap < 0 ? -fill_gap : 0)));
        void'(xbar.release_line(line_near, fill_at + (fill_gap > 0 ?  fill_gap : 0)));
        wait_retired(tag_far, 400);
        wait_retired(tag_near, 400);
        trials++;
      end
      xbar.lane_swap = 1'b0;
      $write("chains: request gaps on one lane (near minus far):");
      foreach (gaps_seen[g])
        $write(" %0d", g);
      $display("");
      if (!reached)
        fail("chains: the far and near banks were never granted on one lane two cycles apart");
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Credits: repeated grants, a dry slice, starved slices under load, and a
    // credit return meeting a refusal
    // ---------------------------------------------------------------------------

    task test_starve();
      line_t  line;
      line_t  base;
      int     tag;
      int     tags [$];
      int     starved [5] = '{3, 17, 29, 40, 51};
      real    rate;
      int     requests_before;
      int     first_refused;

      // many lines of one slice in one bank, credits plentiful and then scarce
      set_credit_init(31);
      xbar.round_trip   = 60;
      xbar.credit_delay = 4;
      line = fresh_lines(1 << 16);
      for (int i = 0; i < 48; i++) begin
        line = find_line(1, 7, line + 1);
        push(line_desc(line, i % 4, 1, i % 8));
      end
      base = fresh_lines(4096);
      push(make_desc({base, 7'd0}, 4096, 16, 4096));
      drain();
      set_credit_init(2);
      line = fresh_lines(1 << 16);
      for (int i = 0; i < 48; i++) begin
        line = find_line((i % 2) ? 4 : 1, 7, line + 1);
        push(line_desc(line, 0, 4, i % 8));
      end
      drain();

      // A slice without credit holds its lines while tiles on other slices
      // go on and retire.
      xbar.hold_slice[12] = 1'b1;
      requests_before = xbar.slice_requests[12];
      for (int i = 0; i < 2; i++)
        push(line_desc(find_line(-1, 12, fresh_lines(4096)), 0, 4));
      while (xbar.owed[12] < 2)
        @(negedge bus.clk);
      line = fresh_lines(1 << 16);
      for (int i = 0; i < 6; i++) begin
        line = find_line(i, 12, line + 1);
        push(line_desc(line, 0, 4));
      end
      tags.delete();
      line = fresh_lines(1 << 16);
      for (int i = 0; i < 12; i++) begin
        line = find_line(i % 6, 13 + i, line + 1);
        send(line_desc(line, 1, 2), tag);
        tags.push_back(tag);
      end
      foreach (tags[i])
        wait_retired(tags[i], 1500);
      if (xbar.slice_requests[12] - requests_before != 2)
        fail($sformatf("starve: slice 12 had %0d requests on 2 credits", xbar.slice_requests[12] - requests_before));
      xbar.release_all_credits(cycle + 1);
      drain();

      // Five slices starved under a sustained load: the other slices must keep
      // most of the throughput.
      set_credit_init(4);
      xbar.round_trip   = 80;
      xbar.credit_delay = 4;
      foreach (starved[i])
        xbar.hold_slice[starved[i]] = 1'b1;
      base = fresh_lines(1 << 14);
      for (int k = 0; k < 3; k++)
        push(make_desc({base + line_t'(k * 1024), 7'd0}, 4096, 32, 4096));
      cycles(400);
      window_cycles        = 0;
      window_requests      = 0;
      window_free_requests = 0;
      window_on = 1'b1;
      cycles(800);
      window_on = 1'b0;
      rate = 1000.0 * real'(window_free_requests) / real'(window_cycles);
      $display("starve: %0.1f requests per 1000 cycles to slices with credit while five are starved", rate);
      if (rate < 1200.0)
        fail($sformatf("starve: throughput to slices with credit fell to %0.1f per 1000 cycles", rate));
      xbar.release_all_credits(cycle + 1);
      drain();

      // A credit return that reaches a bank in the cycle of a refusal leaves
      // the slice ready. For each bank and credit lane the first return that
      // comes too late for the slice's first bid is found by bisection, and
      // the returns around it are all tried.
      set_credit_init(1);
      xbar.round_trip = 10;
      xbar.hold_slice[33] = 1'b1;
      send(line_desc(find_line(-1, 33, fresh_lines(4096)), 0, 4), tag);
      wait_retired(tag, 600);
      for (int lane = 0; lane < 2; lane++) begin
        xbar.lane_swap = 1'(lane);
        $write("starve: first refused return on credit lane %0d, banks 0 to 5:", lane);
        for (int b = 0; b < BANKS; b++) begin
          refusal_sweep(b, first_refused);
          $write(" %0d", first_refused);
        end
        $display("");
      end
      xbar.lane_swap = 1'b0;

      // four bid slots of each bank at their full rate
      set_credit_init(CREDIT_RESET);
      xbar.round_trip   = 30;
      xbar.credit_delay = 4;
      for (int b = 0; b < BANKS; b++)
        slot_burst(b);

      // Rows of groups of six lines in four columns give every bank lines of
      // many slices at once, which keeps all four bid slots of every bank
      // filled, so every slot is granted. Every slice must still hold exactly
      // the loaded count afterwards.
      base = aligned_lines(24);
      send(make_desc({base, 7'd0}, 32, 6, 128, 4, COLUMN_BYTES, 12, ROW_BYTES), tag);
      wait_retired(tag, 2000);
      credit_audit();
      finish_run();
    endtask

    // Four slices of one bank, each with CREDIT_INIT requests sent on
    // credits that are held and CREDIT_INIT more lines waiting. The credits
    // then return, two a cycle, one of each slice in turn. With no other bank
    // busy, the four bid slots take the four slices and a slot is bid again
    // 5 cycles after its grant, so the waiting lines must leave within
    // 5 * CREDIT_INIT + 10 cycles from the first to the last. With a slot
    // fewer, the fourth slice waits for a free slot and takes about
    // 5 * CREDIT_INIT cycles more.
    task slot_burst(int bank);
      int     slices [4] = '{21, 38, 44, 59};
      int     waiting = 4 * xbar.credit_init;
      int     limit   = 5 * xbar.credit_init + 10;
      line_t  line;
      longint requests_before;
      longint first_cycle;
      longint last_cycle;
      longint start;

      foreach (slices[i])
        xbar.hold_slice[slices[i]] = 1'b1;
      requests_before = xbar.requests;
      line = fresh_lines(1 << 16);
      for (int k = 0; k < 2 * xbar.credit_init; k++)
        foreach (slices[i]) begin
          line = find_line(bank, slices[i], line + 1);
          push(line_desc(line, 0, 4));
        end
      wait_requests(requests_before + waiting, 2000, "starve (bid slots)");
      while (desc_queue.size() > 0)
        @(negedge bus.clk);
      cycles(60);
      if (xbar.requests != requests_before + waiting)
        fail($sformatf("starve: bank %0d sent %0d requests on held credits, expected %0d", bank,
                       xbar.requests - requests_before, waiting));

      requests_before = xbar.requests;
      for (int k = 0; k < xbar.credit_init; k++)
        foreach (slices[i])
          xbar.release_credits(slices[i], 1, cycle + 1);
      foreach (slices[i])
        xbar.hold_slice[slices[i]] = 1'b0;
      start       = cycle;
      first_cycle = -1;
      while (xbar.requests < requests_before + waiting && cycle - start < 1000) begin
        @(negedge bus.clk);
        if (first_cycle < 0 && xbar.requests > requests_before)
          first_cycle = cycle;
      end
      last_cycle = cycle;
      $display("starve: bank %0d sent %0d waiting requests in %0d cycles from the first to the last", bank,
               xbar.requests - requests_before, last_cycle - first_cycle);
      if (xbar.requests < requests_before + waiting || last_cycle - first_cycle > limit)
        fail($sformatf("starve: bank %0d sent %0d of %0d waiting requests, the last %0d cycles after the first, limit %0d",
                       bank, xbar.requests - requests_before, waiting, last_cycle - first_cycle, limit));
      drain();
    endtask

    // One line of slice 33 in the given bank, with the slice's held credit
    // sampled by the block at the given edge after the acceptance. Gives the
    // cycles from the acceptance to the request.
    task return_probe(input int bank, input int offset, output int delay);
      line_t  line;
      int     tag;
      longint accepted_at;

      line = find_line(bank, 33, fresh_lines(4096));
      send(line_desc(line, 0, 4), tag);
      wait_accepted(tag);
      accepted_at = accept_cycle[tag];
      while (cycle < accepted_at + offset - 2)
        @(negedge bus.clk);
      xbar.release_credits(33, 1, accepted_at + offset);
      wait_requested(line, 4'b1111, 300, "starve (return and refusal)");
      delay = xbar.requested.exists(line) ? int'(xbar.last_cycle[line] - accepted_at) : -1;
      wait_retired(tag, 600);
    endtask

    // Returns from edge 2 up to the edge of the first request split into
    // those that reach the first bid and those that come after its refusal.
    // The step between them is found by bisection, and every return within
    // 2 edges of it is tried.
    task refusal_sweep(input int bank, output int first_refused);
      int granted;
      int delay;
      int low;
      int high;
      int middle;
      bit tried [int];

      return_probe(bank, 2, granted);
      low  = 2;
      high = granted;
      first_refused = -1;
      if (granted < 3) begin
        fail($sformatf("starve: no first request to time in bank %0d", bank));
        return;
      end
      return_probe(bank, high, delay);
      if (delay <= granted) begin
        fail($sformatf("starve: a return at the edge of the first request did not delay it in bank %0d", bank));
        return;
      end
      tried[low]  = 1'b1;
      tried[high] = 1'b1;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        return_probe(bank, middle, delay);
        tried[middle] = 1'b1;
        if (delay == granted)
          low = middle;
        else
          high = middle;
      end
      for (int offset = high - 2; offset <= high + 2; offset++)
        if (!tried.exists(offset))
          return_probe(bank, offset, delay);
      first_refused = high;
    endtask

    // With every return held, each slice takes exactly the count that the
    // block should hold for it: one-sector lines, one more a slice than that.
    task credit_audit();
      line_t base;
      int    start_requests [SLICES];
      int    taken;

      xbar.release_all_credits(cycle + 1);
      drain();
      while (xbar.credit_queue.size() > 0)
        @(negedge bus.clk);
      cycles(4);
      foreach (start_requests[s]) begin
        if (xbar.credits[s] != xbar.credit_init)
          fail($sformatf("bench: slice %0d holds %0d credits before the audit", s, xbar.credits[s]));
        start_requests[s] = xbar.slice_requests[s];
        xbar.hold_slice[s] = 1'b1;
      end
      base = aligned_lines(30);
      push(make_desc({base, 7'd0}, 32, SLICES, 128, xbar.credit_init + 1, ROW_BYTES));
      wait_quiet(4000);
      foreach (start_requests[s]) begin
        taken = xbar.slice_requests[s] - start_requests[s];
        if (taken != xbar.credit_init)
          fail($sformatf("credit audit: slice %0d took %0d requests without returns, expected %0d",
                         s, taken, xbar.credit_init));
      end
      xbar.release_all_credits(cycle + 1);
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // All tiles busy, and a full match array
    // ---------------------------------------------------------------------------

    // wait until no request and no acceptance for 200 cycles
    task wait_quiet(int limit);
      longint quiet_since = cycle;
      longint requests    = request_count;
      longint accepted    = desc_count;
      longint start       = cycle;
      while (cycle - quiet_since < 200 && cycle - start < limit) begin
        if (request_count != requests || desc_count != accepted) begin
          requests    = request_count;
          accepted    = desc_count;
          quiet_since = cycle;
        end
        @(negedge bus.clk);
      end
    endtask

    task test_full();
      line_t  base;
      line_t  first;
      line_t  line;
      int     status;
      longint requests_before;

      set_credit_init(31);
      xbar.round_trip   = 150;
      xbar.credit_delay = 10;

      // 36 one-line tiles with their fills held: 32 are taken, then desc_ready stays low
      xbar.fill_pause = 1'b1;
      line = fresh_lines(4096);
      for (int i = 0; i < TILES + 4; i++) begin
        line = find_line(i % BANKS, -1, line + 1);
        push(line_desc(line, i % 4, 1, i % 8));
      end
      wait_quiet(3000);
      if (board.outstanding() != TILES)
        fail($sformatf("full: %0d tiles outstanding, expected %0d", board.outstanding(), TILES));
      if (desc_ready)
        fail("full: desc_ready high with all tiles busy");
      reg_read(REG_STATUS, status);
      if (status[1] != 1'b0 || status[13:8] != TILES)
        fail($sformatf("full: STATUS %06h, expected %0d tiles busy", status, TILES));
      reg_expect(REG_DESC_COUNT, int'(desc_count), "DESC_COUNT");
      $display("full: %0d tiles busy, %0d descriptors waiting", board.outstanding(), desc_queue.size());
      xbar.fill_pause = 1'b0;
      drain();

      // Rows of groups of six lines, one line in each bank, until the entries
      // of every bank are all in flight with the fills held. The rows hold
      // half as many lines again as the banks have entries.
      xbar.fill_pause = 1'b1;
      requests_before = request_count;
      base = aligned_lines(24);
      for (int i = 0; i < 3; i++)
        push(make_desc({base + line_t'(8 * ENTRIES * i), 7'd0}, 768, ENTRIES / 2, 1024, .policy(i)));
      wait_quiet(3000);
      for (int b = 0; b < BANKS; b++)
        if (xbar.bank_entries[b] != ENTRIES)
          fail($sformatf("full: bank %0d has %0d entries in flight, expected all %0d", b, xbar.bank_entries[b], ENTRIES));
      if (request_count - requests_before != BANKS * ENTRIES)
        fail($sformatf("full: %0d requests with every fill held, expected %0d", request_count - requests_before,
                       BANKS * ENTRIES));
      reg_read(REG_STATUS, status);
      if (status[1] != 1'b0)
        fail($sformatf("full: STATUS %06h with full banks", status));
      $display("full: every bank holds %0d entries, %0d tiles outstanding, %0d descriptors waiting",
               xbar.bank_entries[0], board.outstanding(), desc_queue.size());
      xbar.fill_pause = 1'b0;
      drain();

      // fill and lookup in one cycle in every entry
      xbar.round_trip   = 10;
      xbar.credit_delay = 8;
      fill_meets_lookup();

      // Every entry of every bank in four rounds, each of which must find
      // all the entries that the round before freed. The fills come back on
      // lane 0, on lane 1, and then on lanes at random.
      set_credit_init(4);
      xbar.round_trip   = 40;
      entry_round(0, 0, 0, 0, 1, 3);
      entry_round(1, 1, 1, 2, 1, 2);
      entry_round(2, 2, 2, 1, 3, 1);
      entry_round(3, 2, 3, 0, 4, 1);
      repeat_round();
      finish_run();
    endtask

    // Every line of every bank looked up four times by one tile, in 16-byte
    // rows: sector 0, a whole block later (6 lines a row) sector 3, by which
    // time the first request has mostly left, and then sectors 0 and 3 again.
    // The third lookup merges into the tile's slot without sector 3, which
    // the slot must keep. The tile must wait for both requests of each line,
    // and the fills of the first requests land well before those of the
    // second. The lines are the groups of six used for the fill meeting a
    // lookup, one tile a column of a block.
    task repeat_round();
      line_t           base = aligned_lines(29);
      bit [3:0]        lines [line_t];
      bit [DESC_W-1:0] d;
      int              split = 0;

      set_credit_init(31);
      xbar.fill_pause = 1'b1;
      for (int k = 0; k < 2; k++)
        for (int c = 0; c < 2; c++) begin
          d = make_desc({base + (line_t'(k) << 24) + line_t'(c) * line_t'(COLUMN_LINES), 7'd0}, 16, 6, 128,
                        block_rows(k), ROW_BYTES, 2, 96, 2, 16, .policy(3 + 2 * k + c));
          walk_desc(d, lines);
          push(d);
        end

      // The last two passes add no request, so the wait goes on past them.
      foreach (lines[l])
        wait_requested(l, 4'b1001, 4000, "full (four lookups of one tile)");
      cycles(400);
      foreach (lines[l])
        if (xbar.line_requests[l] == 2 && xbar.last_mask[l] == 4'b1000)
          split++;
        else if (xbar.line_requests[l] != 1 || xbar.last_mask[l] != 4'b1001)
          fail($sformatf("full: line %011h looked up four times by one tile gave %0d requests, the last with mask %04b",
                         l, xbar.line_requests[l], xbar.last_mask[l]));
      $display("full: %0d of %0d lines looked up four times by one tile took two requests", split, lines.num());
      xbar.fill_lane  = 2;
      xbar.fill_pause = 1'b0;
      drain();
      xbar.fill_lane  = -1;
    endtask

    // A lookup in the cycle of its entry's last fill, for every entry of
    // every bank. The lines come in groups of six consecutive lines, one in
    // each bank, looked up by tiles of six one-sector rows. A first sweep
    // lands the held fills of a group 1 to 40 cycles after such a tile is
    // accepted, one row a cycle. For each row the latest fill whose sector
    // is still requested again for the tile is the fill that meets the
    // lookup. Then ENTRIES groups fill every entry of every bank, and each
    // group is looked up again with its fills placed at those offsets.
    task fill_meets_lookup();
      line_t           base  = aligned_lines(29);
      line_t           probe = base + (line_t'(1) << 25);
      line_t           group;
      int              meet   [6];
      bit              passed [6];
      int              tag_a;
      int              tag_b;
      int              last;
      int              again;
      bit [3:0]        lines [line_t];
      bit [DESC_W-1:0] d;
      longint          requests_before;

      // sweep
      foreach (meet[k]) begin
        meet[k]   = -1;
        passed[k] = 1'b0;
      end
      for (int offset = 1; offset <= 40 && passed.sum() with (int'(item)) < 6; offset++) begin
        group = probe + line_t'(offset) * 4096;
        for (int k = 0; k < 6; k++)
          xbar.hold_line[group + line_t'(k)] = 1'b1;
        send(make_desc({group, 7'd0}, 32, 6, 128, .policy(1)), tag_a);
        for (int k = 0; k < 6; k++)
          wait_requested(group + line_t'(k), 4'b0001, 200, "full (fill meets lookup)");
        cycles(4);
        send(make_desc({group, 7'd0}, 32, 6, 128, .policy(5)), tag_b);
        wait_accepted(tag_b);
        for (int k = 0; k < 6; k++)
          void'(xbar.release_line(group + line_t'(k), accept_cycle[tag_b] + offset + k));
        wait_retired(tag_a, 400);
        wait_retired(tag_b, 400);
        for (int k = 0; k < 6; k++)
          if (xbar.line_requests[group + line_t'(k)] > 1)
            meet[k] = offset;
          else if (meet[k] > 0)
            passed[k] = 1'b1;
      end
      $display("full: fills meet the lookups of rows 0 to 5 at offsets %0d %0d %0d %0d %0d %0d",
               meet[0], meet[1], meet[2], meet[3], meet[4], meet[5]);
      foreach (meet[k])
        if (!passed[k])
          fail($sformatf("full: no fill offset of row %0d both preceded and followed the lookup", k));
      last = 0;
      foreach (meet[k])
        if (meet[k] + k > last)
          last = meet[k] + k;

      // every entry of every bank
      requests_before = xbar.requests;
      for (int k = 0; k < 2; k++) begin
        d = make_desc({base + (line_t'(k) << 24), 7'd0}, 32, 6, 128, block_rows(k), ROW_BYTES, 2, COLUMN_BYTES,
                      .policy(2));
        walk_desc(d, lines);
        foreach (lines[l])
          xbar.hold_line[l] = 1'b1;
        push(d);
      end
      wait_requests(requests_before + BANKS * ENTRIES, 2000, "full (fill meets lookup)");
      cycles(10);
      for (int b = 0; b < BANKS; b++)
        if (xbar.bank_entries[b] != ENTRIES)
          fail($sformatf("full: bank %0d has %0d entries in flight, expected %0d", b, xbar.bank_entries[b], ENTRIES));
      for (int k = 0; k < 2; k++)
        for (int c = 0; c < 2; c++)
          for (int r = 0; r < block_rows(k); r++) begin
            group = base + (line_t'(k) << 24) + line_t'(c) * line_t'(COLUMN_LINES) + line_t'(r) * line_t'(ROW_LINES);
            send(make_desc({group, 7'd0}, 32, 6, 128, .policy(6)), tag_b);
            wait_accepted(tag_b);
            for (int row = 0; row < 6; row++)
              void'(xbar.release_line(group + line_t'(row), accept_cycle[tag_b] + meet[row] + row));
            cycles(last + 4);
          end
      drain();
      again = 0;
      foreach (lines[l])
        again += int'(xbar.line_requests[l] > 1);
      $display("full: %0d of %0d lines requested again for a tile that met their fill", again, lines.num());
    endtask

    // The descriptors of one round: two blocks of rows of groups of six lines
    // in two columns, which give every bank exactly ENTRIES lines. The
    // pattern sets the walk order. Pattern 0 takes the lines of a group first,
    // so the two lanes of a cycle carry two banks and two slices. Pattern 1
    // takes the rows first, so the lanes carry one slice. Pattern 2 takes the
    // columns first, and pattern 3 the rows and then the columns.
    function void round_descs(line_t region, int pattern, int first, int count, int policy,
                              ref bit [DESC_W-1:0] descs [$]);
      longint unsigned address;
      int              rows;
      descs.delete();
      for (int k = 0; k < 2; k++) begin
        address = {region + (line_t'(k) << 24), 7'd0} + 48'(32 * first);
        rows    = block_rows(k);
        case (pattern)
          0: descs.push_back(make_desc(address, 32 * count, 6, 128, rows, ROW_BYTES, 2, COLUMN_BYTES, .policy(policy)));
          1: descs.push_back(make_desc(address, 32 * count, rows, ROW_BYTES, 6, 128, 2, COLUMN_BYTES, .policy(policy)));
          2: descs.push_back(make_desc(address, 32 * count, 2, COLUMN_BYTES, 6, 128, rows, ROW_BYTES, .policy(policy)));
          default:
            descs.push_back(make_desc(address, 32 * count, rows, ROW_BYTES, 2, COLUMN_BYTES, 6, 128, .policy(policy)));
        endcase
      end
    endfunction

    // One round: every entry of every bank is allocated with the fills held.
    // With four credits a slice and the returns held, all but the first four
    // lines of each slice wait in their slice queues until every line is
    // walked, so nearly every entry is linked into a queue before any is
    // taken out. The first tile of each line names the sectors first to
    // first+count-1. With two tiles or more, a second tile then adds the next
    // sector, which gives every entry its second request, and the fills are
    // held by line. With two tiles the second requests land first, each while
    // its entry's first request is still in flight. With three, the first
    // requests land, and a third tile adds the sector after that while the
    // second requests are in flight, which reopens every first request. The
    // fills are released on the given lane.
    task entry_round(int round, int fill_lane, int pattern, int first, int count, int tiles);
      line_t           region = aligned_lines(25);
      bit [3:0]        lines [line_t];
      int              first_tag [line_t];
      int              policy_first  = (3 * round + 1) % 8;
      int              policy_second = (3 * round + 6) % 8;
      int              policy_third  = (3 * round + 7) % 8;
      int              expected_priority;
      bit [3:0]        first_mask  = 4'((1 << count) - 1) << first;
      bit [3:0]        second_mask = 4'b0001 << ((first + count) % 4);
      bit [3:0]        third_mask  = 4'b0001 << ((first + count + 1) % 4);
      longint          fills_before;
      longint          start;
      bit [DESC_W-1:0] descs [$];
      bit              slices [int];
      int              bank_lines [BANKS];
      longint          requests_before;
      string           what;

      what = $sformatf("full (entry round %0d)", round);
      xbar.fill_pause = 1'b1;
      requests_before = xbar.requests;
      round_descs(region, pattern, first, count, policy_first, descs);
      foreach (descs[i])
        walk_desc(descs[i], lines);
      if (tiles > 1)
        foreach (lines[l])
          xbar.hold_line[l] = 1'b1;
      foreach (descs[i])
        push(descs[i]);
      if (lines.num() != BANKS * ENTRIES)
        fail($sformatf("bench: entry round covers %0d lines", lines.num()));

      // Each group of six lines must fall in the six banks.
      foreach (bank_lines[b])
        bank_lines[b] = 0;
      foreach (lines[l])
        bank_lines[bank_of(l)]++;
      foreach (bank_lines[b])
        if (bank_lines[b] != ENTRIES)
          fail($sformatf("bench: entry round puts %0d lines in bank %0d, expected %0d", bank_lines[b], b, ENTRIES));
      slices.delete();
      foreach (lines[l])
        slices[slice_of(l)] = 1'b1;
      foreach (xbar.hold_slice[s])
        xbar.hold_slice[s] = 1'b1;
      while (desc_queue.size() > 0)
        @(negedge bus.clk);
      cycles(250);
      if (xbar.requests - requests_before != slices.num() * xbar.credit_init)
        fail($sformatf("%s: %0d requests on %0d slices of %0d credits each", what, xbar.requests - requests_before,
                       slices.num(), xbar.credit_init));
      xbar.release_all_credits(cycle + 1);
      wait_requests(requests_before + BANKS * ENTRIES, 4000, what);
      cycles(30);
      for (int b = 0; b < BANKS; b++)
        if (xbar.bank_entries[b] != ENTRIES)
          fail($sformatf("%s: bank %0d has %0d entries in flight, expected %0d", what, b, xbar.bank_entries[b], ENTRIES));
      foreach (lines[l]) begin
        if (!xbar.line_requests.exists(l) || xbar.line_requests[l] != 1 || xbar.last_mask[l] != first_mask ||
            xbar.last_priority[l] != policy_first)
          fail($sformatf("%s: line %011h first request count %0d mask %04b priority %0d, expected one with %04b and %0d",
                         what, l, xbar.line_requests.exists(l) ? xbar.line_requests[l] : 0,
                         xbar.last_mask.exists(l) ? xbar.last_mask[l] : 4'b0,
                         xbar.last_priority.exists(l) ? xbar.last_priority[l] : -1, first_mask, policy_first));
        else
          first_tag[l] = xbar.last_tag[l];
      end

      // second tile on every line, at a different priority
      if (tiles > 1) begin
        expected_priority = (policy_second > policy_first) ? policy_second : policy_first;
        requests_before = xbar.requests;
        round_descs(region, pattern ^ 1, (first + count) % 4, 1, policy_second, descs);
        foreach (descs[i])
          push(descs[i]);
        wait_requests(requests_before + BANKS * ENTRIES, 4000, what);
        cycles(30);
        foreach (first_tag[l])
          if (xbar.line_requests[l] != 2 || xbar.last_mask[l] != second_mask ||
              xbar.last_priority[l] != expected_priority || xbar.last_tag[l] != (first_tag[l] ^ 1))
            fail($sformatf("%s: line %011h second request count %0d mask %04b priority %0d tag %0d, expected %04b, %0d and tag %0d",
                           what, l, xbar.line_requests[l], xbar.last_mask[l], xbar.last_priority[l],
                           xbar.last_tag[l], second_mask, expected_priority, first_tag[l] ^ 1));
      end
      if (xbar.requests != requests_before + BANKS * ENTRIES)
        fail($sformatf("%s: %0d requests in the last phase, expected %0d", what, xbar.requests - requests_before, BANKS * ENTRIES));

      xbar.fill_lane  = fill_lane;
      xbar.fill_pause = 1'b0;

      // second requests first
      if (tiles == 2) begin
        foreach (lines[l])
          void'(xbar.release_sectors(l, second_mask, cycle + 1));
        foreach (lines[l])
          void'(xbar.release_line(l, cycle + 2));
      end

      // first requests, then a third tile on every line
      if (tiles == 3) begin
        fills_before = xbar.fills;
        foreach (lines[l])
          void'(xbar.release_sectors(l, first_mask, cycle + 1));
        start = cycle;
        while (xbar.fills < fills_before + BANKS * ENTRIES && cycle - start < 2000)
          @(negedge bus.clk);
        if (xbar.fills < fills_before + BANKS * ENTRIES)
          fail($sformatf("%s: %0d fills of first requests landed, expected %0d", what, xbar.fills - fills_before,
                         BANKS * ENTRIES));
        cycles(30);
        if (policy_third > expected_priority)
          expected_priority = policy_third;
        requests_before = xbar.requests;
        round_descs(region, pattern, (first + count + 1) % 4, 1, policy_third, descs);
        foreach (descs[i])
          push(descs[i]);
        wait_requests(requests_before + BANKS * ENTRIES, 4000, what);
        cycles(30);
        foreach (first_tag[l])
          if (xbar.line_requests[l] != 3 || xbar.last_mask[l] != third_mask ||
              xbar.last_priority[l] != expected_priority || xbar.last_tag[l] != first_tag[l])
            fail($sformatf("%s: line %011h third request count %0d mask %04b priority %0d tag %0d, expected %04b, %0d and tag %0d",
                           what, l, xbar.line_requests[l], xbar.last_mask[l], xbar.last_priority[l],
                           xbar.last_tag[l], third_mask, expected_priority, first_tag[l]));
        if (xbar.requests != requests_before + BANKS * ENTRIES)
          fail($sformatf("%s: %0d requests for the third tile, expected %0d", what, xbar.requests - requests_before,
                         BANKS * ENTRIES));
        foreach (lines[l])
          void'(xbar.release_line(l, cycle + 1));
      end

      drain();
      xbar.fill_lane  = -1;
    endtask

    // ---------------------------------------------------------------------------
    // Each reset alone in traffic
    // ---------------------------------------------------------------------------

    // a register read that starts some ring cycles from the start of a
    // short core reset is answered once, normally or with the in-reset bit
    task reset_probe(int offset);
      fork
        begin
          repeat (offset) @(negedge bus.ring_clk);
          ring_access(1'b0, REG_ID, 0, probe_data, probe_error, probe_in_reset);
        end
        begin
          repeat (6) @(negedge bus.ring_clk);
          core_reset_assert();
          cycles(24);
          core_reset_release();
        end
      join
      if (probe_in_reset ? probe_data != 0 : (probe_error || probe_data != ID_VALUE))
        fail($sformatf("resets: read of ID %0d ring cycles into a core reset gave data %06h error %b in-reset %b",
                       offset - 6, probe_data, probe_error, probe_in_reset));
      cycles(4);
    endtask

    task test_resets();
      line_t           base;
      line_t           line;
      int              tag;
      int              data;
      bit              error;
      bit              in_reset;
      int              held_slice = 20;
      bit [RING_W-1:0] packet;
      int              latency;
      longint          requests_before;

      // Ring reset alone in traffic: configuration and traffic carry on, the
      // ring ignores packets until it is out of reset and answers the first
      // packet after it.
      set_credit_init(5);
      reg_write(REG_SCRATCH, 24'h3c3c3c);
      xbar.round_trip = 60;
      base = fresh_lines(20000);
      for (int k = 0; k < 6; k++)
        push(make_desc({base + line_t'(k * 2048), 7'd0}, 4096, 64, 4096, .policy(k)));
      cycles(500);
      ring_reset_assert();
      requests_before = request_count;
      repeat (3) @(negedge bus.ring_clk);
      ring_transfer(ring_packet(0, 1'b0, 1'b1, REG_SCRATCH, 24'h000001), 1'b0, 1'b0, packet, latency);
      @(negedge bus.ring_clk);
      while (ring_low < 8)
        @(negedge bus.ring_clk);
      bus.ring_rst_n = 1'b1;

      // a write sampled at the second edge after release is still ignored
      while (ring_high < 1)
        @(negedge bus.ring_clk);
      ring_busy         = 1'b1;
      bus.ring_in_valid = 1'b1;
      bus.ring_in_data  = ring_packet(0, 1'b0, 1'b1, REG_SCRATCH, 24'h000002);
      @(negedge bus.ring_clk);
      bus.ring_in_valid = 1'b0;
      @(negedge bus.ring_clk);
      ring_busy = 1'b0;

      // the first packet after the reset is answered
      ring_access(1'b0, REG_SCRATCH, 0, data, error, in_reset, 1'b1);
      if (ring_in_high != 4)
        fail($sformatf("bench: first ring access after reset sampled at edge %0d", ring_in_high));
      if (error || in_reset || data != 24'h3c3c3c)
        fail($sformatf("ring: first read after ring reset gave SCRATCH %06h error %b in-reset %b", data, error, in_reset));
      if (request_count == requests_before)
        fail("requests stopped during the ring reset");
      reg_expect(REG_CREDIT_INIT, 5, "CREDIT_INIT after ring reset");

      // a ring reset drops a request that is still open
      ring_busy = 1'b1;
      @(negedge bus.ring_clk);
      bus.ring_in_valid = 1'b1;
      bus.ring_in_data  = ring_packet(0, 1'b0, 1'b0, REG_SCRATCH, 0);
      @(negedge bus.ring_clk);
      bus.ring_in_valid = 1'b0;
      bus.ring_rst_n    = 1'b0;
      repeat (6) @(negedge bus.ring_clk);
      bus.ring_rst_n = 1'b1;
      repeat (RING_QUIET) @(negedge bus.ring_clk);
      ring_busy = 1'b0;
      reg_expect(REG_SCRATCH, 24'h3c3c3c, "SCRATCH after a dropped read");

      // A ring reset of the minimum length at each point of an open read,
      // while the request and acknowledge cross, and a read at the fourth
      // edge after it. The open read may be answered before the reset.
      for (int offset = 0; offset < 12; offset++) begin
        ring_busy = 1'b1;
        @(negedge bus.ring_clk);
        ring_expect       = 1'b1;
        bus.ring_in_valid = 1'b1;
        bus.ring_in_data  = ring_packet(0, 1'b0, 1'b0, REG_SCRATCH, 0);
        @(negedge bus.ring_clk);
        bus.ring_in_valid = 1'b0;
        repeat (offset) @(negedge bus.ring_clk);
        bus.ring_rst_n = 1'b0;
        ring_expect    = 1'b0;
        repeat (4) @(negedge bus.ring_clk);
        bus.ring_rst_n = 1'b1;
        while (ring_high < 3)
          @(negedge bus.ring_clk);
        ring_busy = 1'b0;
        ring_access(1'b0, REG_SCRATCH, 0, data, error, in_reset, 1'b1);
        if (error || in_reset || data != 24'h3c3c3c)
          fail($sformatf("ring: read after a ring reset %0d cycles into an open read gave SCRATCH %06h error %b in-reset %b",
                         offset, data, error, in_reset));
      end
      drain();

      // Core reset alone in traffic, with the credits of one slice held
      reg_write(REG_SCRATCH, 24'h2468ac);
      set_credit_init(6);
      xbar.round_trip   = 60;
      xbar.credit_delay = 10;
      xbar.hold_slice[held_slice] = 1'b1;
      base = fresh_lines(16384);
      for (int k = 0; k < 4; k++)
        push(make_desc({base + line_t'(k * 1024), 7'd0}, 4096, 32, 4096, .policy(k)));
      cycles(600);
      if (xbar.owed[held_slice] == 0)
        fail("bench: no credits held at the core reset");

      // Reset with credits held and returning. The queued descriptors are
      // withdrawn, the one on the port one edge ahead of the rest.
      desc_hold = 1'b1;
      core_reset_assert();
      desc_queue.delete();
      desc_hold = 1'b0;
      for (int t = 0; t < 256; t++)
        if (accept_cycle[t] < 0)
          tag_in_use[t] = 1'b0;
      cycles(40);
      send(line_desc(find_line(-1, held_slice + 1, fresh_lines(64)), 0, 4, 7), tag);

      // the ring answers for a core in reset, and writes have no effect
      ring_access(1'b0, REG_ID, 0, data, error, in_reset);
      if (!in_reset || data != 0)
        fail($sformatf("ring: read in core reset gave in-reset %b data %06h", in_reset, data));
      ring_access(1'b1, REG_SCRATCH, 24'h111111, data, error, in_reset);
      if (!in_reset)
        fail("ring: write in core reset answered without in-reset");
      ring_access(1'b0, REG_CREDIT_INIT, 0, data, error, in_reset);
      if (!in_reset || data != 0)
        fail($sformatf("ring: read in core reset gave in-reset %b data %06h", in_reset, data));
      cycles(20);

      // the waiting descriptor is taken in the first cycle after the reset
      core_reset_release();
      cycles(1);
      if (accept_cycle[tag] < 0 || accept_high[tag] != 4)
        fail($sformatf("descriptor after core reset accepted at reset edge %0d, expected 4", accept_high[tag]));

      // registers at their defaults once the ring sees the core out of reset
      in_reset = 1'b1;
      for (int i = 0; i < 10 && in_reset; i++)
        ring_access(1'b0, REG_CREDIT_INIT, 0, data, error, in_reset);
      if (in_reset || error || data != CREDIT_RESET)
        fail($sformatf("ring: CREDIT_INIT %06h (in-reset %b) after core reset", data, in_reset));
      reg_expect(REG_SCRATCH, 0, "SCRATCH after core reset");
      reg_expect(REG_ID, ID_VALUE, "ID after core reset");

      // credits restart at the reset count: eight requests for the held slice
      line = fresh_lines(1 << 16);
      for (int i = 0; i < 12; i++) begin
        line = find_line(i % 6, held_slice, line + 1);
        push(line_desc(line, 0, 4, i % 8));
      end
      cycles(600);
      if (xbar.slice_requests[held_slice] != CREDIT_RESET)
        fail($sformatf("resets: %0d requests for a slice without returns, expected %0d",
                       xbar.slice_requests[held_slice], CREDIT_RESET));
      xbar.release_all_credits(cycle + 1);
      drain();

      // register reads across the start and the end of a core reset
      for (int offset = 0; offset < 14; offset++)
        reset_probe(offset);

      // a short reset of the minimum length in traffic
      base = fresh_lines(8192);
      for (int k = 0; k < 2; k++)
        push(make_desc({base + line_t'(k * 1024), 7'd0}, 4096, 32, 4096));
      cycles(300);
      core_reset_assert();
      cycles(3);
      send(line_desc(fresh_lines(64), 1, 3, 2), tag);
      core_reset_release();
      cycles(1);
      if (accept_cycle[tag] < 0 || accept_high[tag] != 4)
        fail($sformatf("descriptor after a short core reset accepted at reset edge %0d, expected 4", accept_high[tag]));
      for (int k = 0; k < 2; k++)
        push(make_desc({base + line_t'(k * 1024), 7'd0}, 4096, 8, 4096));
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Random traffic
    // ---------------------------------------------------------------------------

    task random_ring_activity();
      while (random_running) begin
        repeat (random_range(5, 40)) @(negedge bus.ring_clk);
        if (!ring_quiet && random_running)
          random_ring_access();
      end
    endtask

    task random_ring_access();
      int data;
      bit error;
      bit in_reset;
      int value;
      case (random_range(0, 4))
        0: begin
          ring_access(1'b0, REG_ID, 0, data, error, in_reset);
          if (!in_reset && (error || data != ID_VALUE))
            fail($sformatf("ring: ID %06h error %b", data, error));
        end
        1: begin
          value = int'(random_word() & 24'hffffff);
          ring_access(1'b1, REG_SCRATCH, value, data, error, in_reset);
          if (!in_reset) begin
            scratch_value = value;
            ring_access(1'b0, REG_SCRATCH, 0, data, error, in_reset);
            if (!in_reset && data != scratch_value)
              fail($sformatf("ring: SCRATCH %06h, expected %06h", data, scratch_value));
          end
        end
        2: begin
          ring_access(1'b0, REG_STATUS, 0, data, error, in_reset);
          if (!in_reset && (error || data[0] || data[7:2] != 0 || data[23:14] != 0 || data[13:8] > TILES))
            fail($sformatf("ring: STATUS %06h", data));
        end
        3: begin
          ring_access(1'b0, 8'h80 + random_range(0, 127), 0, data, error, in_reset);
          if (!in_reset && (!error || data != 0))
            fail($sformatf("ring: unmapped read gave error %b data %06h", error, data));
        end
        default: begin
          bit [RING_W-1:0] packet;
          packet = ring_packet(random_range(1, 7), random_word() % 2, random_word() % 2,
                               random_range(0, 255), int'(random_word()));
          expect_forward(packet, packet[36] ? packet : {packet[39:37] - 3'd1, packet[36:0]});
        end
      endcase
    endtask

    task test_random();
      int              seed    = 1;
      int              resets  = 0;
      int              count   = 160;
      int              kind;
      line_t           region;
      line_t           hot;
      line_t           base;
      bit [DESC_W-1:0] d;
      int              reset_at;
      int              ring_reset_at;
      int              slice;

      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("resets=%d", resets));
      random_seed(seed);
      $display("random: seed %0d", seed);

      set_credit_init(random_range(1, 31));
      xbar.round_trip    = random_range(20, 220);
      xbar.fill_jitter   = random_range(0, 40);
      xbar.credit_delay  = random_range(2, 60);
      xbar.credit_jitter = random_range(0, 20);
      $display("random: credits %0d, round trip %0d + %0d, credit delay %0d + %0d",
               xbar.credit_init, xbar.round_trip, xbar.fill_jitter, xbar.credit_delay, xbar.credit_jitter);

      region = fresh_lines(1024);
      hot    = fresh_lines(64);
      reset_at      = resets ? random_range(count / 4, count / 2) : -1;
      ring_reset_at = resets ? random_range(count / 2 + 10, count - 10) : -1;

      random_running = 1'b1;
      fork
        random_ring_activity();
      join_none

      for (int i = 0; i < count; i++) begin
        kind = random_range(0, 9);
        if (kind < 4)
          d = make_desc({region, 7'd0} + 48'(random_range(0, 32767)),
                        random_range(1, 400),
                        random_range(1, 6), random_range(0, 4096),
                        random_range(1, 3), random_range(0, 8192),
                        1, 0, 1, 0, random_range(0, 7));
        else if (kind < 6)
          d = line_desc(hot + line_t'(random_range(0, 15)), random_range(0, 3), 1, random_range(0, 7));
        else if (kind < 8) begin
          base = fresh_lines(2048);
          d = make_desc({base, 7'd0}, random_range(1024, 8192), random_range(1, 8), 8192,
                        .policy(random_range(0, 7)));
        end else
          d = make_desc({region, 7'd0} + 48'(random_range(0, 65535)),
                        random_range(1, 64), random_range(1, 3), random_range(0, 300),
                        random_range(1, 3), random_range(0, 3000), random_range(1, 2), random_range(0, 9000),
                        random_range(1, 2), random_range(0, 30000), random_range(0, 7));
        d[255:251] = 5'(random_word());
        push(d);

        // wait for room in the driver queue
        while (desc_queue.size() > 4)
          @(negedge bus.clk);
        if (random_range(0, 9) == 0)
          cycles(random_range(1, 200));

        // credit and fill disturbances
        if (random_range(0, 19) == 0) begin
          slice = random_range(0, SLICES - 1);
          xbar.hold_slice[slice] = 1'b1;
          fork
            begin
              automatic int held = slice;
              cycles(random_range(50, 600));
              xbar.hold_slice[held] = 1'b0;
              xbar.release_credits(held, 1 << 20, cycle + 1);
            end
          join_none
        end
        if (random_range(0, 29) == 0) begin
          xbar.fill_pause = 1'b1;
          cycles(random_range(5, 120));
          xbar.fill_pause = 1'b0;
        end
        xbar.lane_swap = random_word() % 2;
        xbar.fill_lane = random_range(-1, 2);

        // a core reset of random length in traffic
        if (i == reset_at) begin
          ring_quiet = 1'b1;
          while (ring_busy)
            @(negedge bus.clk);
          core_reset_assert();
          cycles(random_range(3, 40));
          core_reset_release();
          cycles(1);
          ring_quiet = 1'b0;
        end

        // a ring reset of random length in traffic
        if (i == ring_reset_at) begin
          ring_quiet = 1'b1;
          ring_reset_assert();
          repeat (random_range(3, 12)) @(negedge bus.ring_clk);
          ring_reset_release();
          @(negedge bus.ring_clk);
          ring_quiet = 1'b0;
        end
      end

      random_running = 1'b0;
      while (ring_busy)
        @(negedge bus.clk);
      cycles(2000);
      reg_expect(REG_SCRATCH, scratch_value, "SCRATCH");
      finish_run();
    endtask

    task run();
      case (test_name)
        "workload":   test_workload();
        "registers":  test_registers();
        "shapes":     test_shapes();
        "overlap":    test_overlap();
        "third_tile": test_third_tile();
        "merges":     test_merges();
        "chains":     test_chains();
        "starve":     test_starve();
        "full":       test_full();
        "resets":     test_resets();
        "random":     test_random();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    endtask

  endclass

endpackage
