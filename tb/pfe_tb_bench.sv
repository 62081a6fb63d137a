// -----------------------------------------------------------------------------
// pfe_tb_bench.sv  Port monitor, drivers and ring master
// -----------------------------------------------------------------------------

package pfe_tb_bench_pkg;

  import pfe_pkg::*;
  import pfe_tb_pkg::*;

  localparam int RING_TIMEOUT = 200;
  localparam int RING_QUIET   = 24;

  class Bench;

    virtual pfe_tb_if bus;
    Crossbar          xbar;
    TileBoard         board;

    string  test_name  = "workload";
    longint max_cycles = 200000;
    longint cycle      = 0;
    real    time_ns    = 0.0;

    // core reset phase, counted in sampled clk edges
    int     low_count  = 0;
    int     high_count = 0;
    bit     started    = 1'b0;
    bit     garbage_on = 1'b1;
    bit     lanes_garbage = 1'b0;
    bit     desc_ready = 1'b0;

    // values driven for the next edge
    bit                        desc_valid_out = 1'b0;
    bit [DESC_W-1:0]           desc_data_out  = '0;
    bit [1:0]                  credit_valid_out = '0;
    bit [2*SLICE_W-1:0]        credit_slice_out = '0;
    bit [1:0]                  fill_valid_out   = '0;
    bit [2*FILL_TAG_W-1:0]     fill_tag_out     = '0;

    // descriptor driver
    bit [DESC_W-1:0] desc_queue [$];
    bit              desc_hold = 1'b0;
    bit              tag_in_use   [256];
    longint          accept_cycle [256];
    int              accept_high  [256];
    int              next_tag = 0;

    // counts since the last core reset
    longint desc_count;
    longint retire_count;
    longint request_count;

    // measurement window
    bit     window_on = 1'b0;
    longint window_cycles;
    longint window_requests;
    longint window_free_requests;
    longint occupancy_sum [BANKS];

    // register mirror
    int     scratch_value = 0;

    // ring monitor
    longint          ring_cycle   = 0;
    int              ring_low     = 0;
    int              ring_high    = 0;
    bit              ring_started = 1'b0;
    bit              ring_expect  = 1'b0;
    bit              ring_busy    = 1'b0;
    longint          ring_in_edge = 0;
    int              ring_in_high = 0;
    bit [RING_W-1:0] ring_out_queue [$];
    longint          ring_out_edge  [$];

    // fresh address space for each directed case
    line_t  next_free_line = 41'h100_0000;

    function new(virtual pfe_tb_if bus);
      this.bus = bus;
      xbar  = new();
      board = new();
      foreach (tag_in_use[t])
        tag_in_use[t] = 1'b0;
      foreach (xbar.hold_slice[s])
        xbar.hold_slice[s] = 1'b0;
      xbar.clear_trip();
    endfunction

    // =========================================================================
    // Core clock edge
    // =========================================================================

    // Everything on clk happens here, in the order that the block itself sees
    // its inputs: words on req_ left before a credit or fill of the same edge
    // could reach the logic, and a fill of the edge that accepts a descriptor
    // does not count for that descriptor.
    function void core_edge(
      logic                    rst_n,
      logic                    ready,
      logic                    retire_valid,
      logic [TAG_W-1:0]        retire_tag,
      logic [1:0]              req_valid,
      logic [2*WORD_W-1:0]     req_data
    );
      bit [WORD_W-1:0] word;
      line_t           line;
      bit [3:0]        mask;
      int              tag;
      int              outstanding_before;
      bit              garbage;

      cycle++;
      now = cycle;
      desc_ready = (ready === 1'b1);

      // core reset phase
      if (rst_n !== 1'b1) begin
        low_count++;
        high_count = 0;
        if (low_count == 1)
          xbar.drop();
      end else begin
        high_count++;
        if (high_count == 1 && low_count > 0) begin
          foreach (board.tiles[t])
            tag_in_use[t] = 1'b0;
          board.clear();
          xbar.restart(CREDIT_RESET);
          desc_count    = 0;
          retire_count  = 0;
          request_count = 0;
          scratch_value = 0;
          started       = 1'b1;
        end
        low_count = 0;
      end

      // outputs while in reset, and unknowns after it
      if (started && (low_count >= 6 || (high_count >= 1 && high_count <= 3)))
        if (ready !== 1'b0 || retire_valid !== 1'b0 || req_valid !== 2'b00)
          fail($sformatf("outputs active in core reset (reset edge %0d/%0d): desc_ready %b retire_valid %b req_valid %b",
                         low_count, high_count, ready, retire_valid, req_valid));
      if (started && high_count >= 4)
        if ($isunknown({ready, retire_valid, req_valid}) ||
            (retire_valid === 1'b1 && $isunknown(retire_tag)) ||
            (req_valid[0] === 1'b1 && $isunknown(req_data[63:0])) ||
            (req_valid[1] === 1'b1 && $isunknown(req_data[127:64])))
          fail($sformatf("unknown control output: desc_ready %b retire_valid %b req_valid %b",
                         ready, retire_valid, req_valid));

      // requests
      if (started)
        for (int lane = 0; lane < 2; lane++)
          if (req_valid[lane] === 1'b1) begin
            word = req_data[lane*WORD_W +: WORD_W];
            board.check_request(word);
            xbar.request(cycle, lane, word);
            request_count++;
            if (window_on) begin
              window_requests++;
              if (!xbar.hold_slice[word[53:48]])
                window_free_requests++;
            end
          end

      // descriptor ready against the tile limit
      outstanding_before = board.outstanding();
      if (started && high_count >= 4 && desc_ready && outstanding_before >= TILES)
        fail($sformatf("desc_ready high with %0d tiles outstanding", outstanding_before));

      // retires
      if (started && retire_valid === 1'b1) begin
        tag = int'(retire_tag);
        if (board.tiles.exists(tag))
          tag_in_use[tag] = 1'b0;
        board.retire(tag);
        retire_count++;
      end

      // credits and fills that the block samples at this edge
      if (!lanes_garbage) begin
        for (int lane = 0; lane < 2; lane++)
          if (credit_valid_out[lane])
            xbar.credit(int'(credit_slice_out[lane*SLICE_W +: SLICE_W]));
        for (int lane = 0; lane < 2; lane++)
          if (fill_valid_out[lane]) begin
            xbar.fill(cycle, int'(fill_tag_out[lane*FILL_TAG_W +: FILL_TAG_W]), line, mask);
            board.fill(line, mask);
          end
      end

      // descriptor accepted
      if (desc_valid_out && desc_ready) begin
        if (started) begin
          tag = desc_tag(desc_data_out);
          board.accept(cycle, desc_data_out);
          accept_cycle[tag] = cycle;
          accept_high[tag]  = high_count;
          desc_count++;
        end
        if (desc_queue.size() > 0 && desc_queue[0] == desc_data_out)
          void'(desc_queue.pop_front());
        else
          fail("bench: descriptor driver out of step");
      end

      // measurement window
      if (window_on) begin
        window_cycles++;
        foreach (occupancy_sum[b])
          occupancy_sum[b] += xbar.bank_requests[b];
      end

      // Credit and fill lanes for the next edge. While the block is in reset
      // they carry random values, which it must ignore.
      garbage = started && garbage_on && (low_count >= 5 || high_count == 1);
      if (garbage) begin
        credit_valid_out = 2'(random_word());
        credit_slice_out = 12'(random_word());
        fill_valid_out   = 2'(random_word());
        fill_tag_out     = 20'(random_word());
      end else begin
        xbar.next_credits(cycle, credit_valid_out, credit_slice_out);
        xbar.next_fills(cycle, fill_valid_out, fill_tag_out);
      end
      lanes_garbage = garbage;

      // next descriptor
      if (desc_queue.size() > 0 && !desc_hold) begin
        desc_valid_out = 1'b1;
        desc_data_out  = desc_queue[0];
      end else begin
        desc_valid_out = 1'b0;
        desc_data_out  = {random_word(), random_word(), random_word(), random_word(),
                          random_word(), random_word(), random_word(), random_word()};
      end

      if (cycle == max_cycles) begin
        fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
        dump_state();
        $display("BENCH FAIL watchdog");
        $finish;
      end
    endfunction

    // =========================================================================
    // Ring clock edge
    // =========================================================================

    function void ring_edge(logic ring_rst_n, logic in_valid, logic out_valid, logic [RING_W-1:0] out_data);
      ring_cycle++;
      if (ring_rst_n !== 1'b1) begin
        ring_low++;
        ring_high = 0;
      end else begin
        ring_high++;
        if (ring_high == 1 && ring_low > 0)
          ring_started = 1'b1;
        ring_low = 0;
      end

      if (ring_started && (ring_low >= 5 || (ring_high >= 1 && ring_high <= 3)) && out_valid !== 1'b0)
        fail($sformatf("ring_out_valid %b in ring reset (ring edge %0d/%0d)", out_valid, ring_low, ring_high));
      if (ring_started && ring_high >= 4 && $isunknown(out_valid))
        fail("ring_out_valid unknown");

      if (in_valid === 1'b1) begin
        ring_in_edge = ring_cycle;
        ring_in_high = ring_high;
      end

      if (ring_started && ring_high >= 4 && out_valid === 1'b1) begin
        if (!ring_expect)
          fail($sformatf("ring packet %010h sent without a request", out_data));
        ring_out_queue.push_back(out_data);
        ring_out_edge.push_back(ring_cycle);
        ring_expect = 1'b0;
      end
    endfunction

    // =========================================================================
    // Ring master
    // =========================================================================

    function bit [RING_W-1:0] ring_packet(int hop, bit response, bit write, int address, int data);
      return {hop[2:0], response, write, 3'b000, address[7:0], data[23:0]};
    endfunction

    // One transfer: the packet is sampled at the next ring edge (or at once
    // when the caller already stands at a falling edge), and the answer or
    // forwarded packet is awaited when one is due.
    task ring_transfer(input bit [RING_W-1:0] packet, input bit answered, input bit at_once,
                       output bit [RING_W-1:0] response, output int latency);
      longint sent;
      while (ring_busy)
        @(negedge bus.ring_clk);
      ring_busy = 1'b1;
      if (!at_once)
        @(negedge bus.ring_clk);
      ring_out_queue.delete();
      ring_out_edge.delete();
      ring_expect       = answered;
      bus.ring_in_valid = 1'b1;
      bus.ring_in_data  = packet;
      @(negedge bus.ring_clk);
      sent              = ring_in_edge;
      bus.ring_in_valid = 1'b0;
      bus.ring_in_data  = {random_word(), random_word()};
      latency  = -1;
      response = '0;
      // no break in a loop that waits: the simulator loses task locals on it
      for (int i = 0; i < (answered ? RING_TIMEOUT : RING_QUIET) && ring_out_queue.size() == 0; i++)
        @(negedge bus.ring_clk);
      if (ring_out_queue.size() > 0) begin
        response = ring_out_queue[0];
        latency  = int'(ring_out_edge[0] - sent);
      end else if (answered)
        fail($sformatf("ring: no packet out for %010h within %0d ring cycles", packet, RING_TIMEOUT));
      ring_expect = 1'b0;
      ring_busy   = 1'b0;
      @(negedge bus.clk);
    endtask

    // register access at hop 0, with the response header checked
    task ring_access(input bit write, input int address, input int data,
                     output int read_data, output bit error, output bit in_reset,
                     input bit at_once = 1'b0);
      bit [RING_W-1:0] packet;
      bit [RING_W-1:0] response;
      int              latency;
      packet = ring_packet(0, 1'b0, write, address, data);
      ring_transfer(packet, 1'b1, at_once, response, latency);
      if (latency > 16)
        fail($sformatf("ring: response to %010h after %0d ring cycles, limit 16", packet, latency));
      read_data = int'(response[23:0]);
      error     = response[34];
      in_reset  = response[33];
      if (response[39:37] != 0 || response[36] != 1'b1 || response[35] != write ||
          response[32] != 1'b0 || response[31:24] != address[7:0])
        fail($sformatf("ring: response %010h to request %010h has wrong header fields", response, packet));
    endtask

    task reg_read(input int address, output int data);
      bit error;
      bit in_reset;
      ring_access(1'b0, address, 0, data, error, in_reset);
      if (error || in_reset)
        fail($sformatf("ring: read of register %02h gave error %b in-reset %b", address, error, in_reset));
    endtask

    task reg_write(input int address, input int data);
      int read_data;
      bit error;
      bit in_reset;
      ring_access(1'b1, address, data, read_data, error, in_reset);
      if (error || in_reset)
        fail($sformatf("ring: write of register %02h gave error %b in-reset %b", address, error, in_reset));
      if (read_data != (data & 24'hffffff))
        fail($sformatf("ring: write of %06h to register %02h answered with data %06h", data, address, read_data));
    endtask

    task reg_expect(input int address, input int expected, input string what);
      int data;
      reg_read(address, data);
      if (data != expected)
        fail($sformatf("ring: %s register %02h reads %06h, expected %06h", what, address, data, expected));
    endtask

    task expect_forward(bit [RING_W-1:0] packet, bit [RING_W-1:0] expected);
      bit [RING_W-1:0] response;
      int              latency;
      ring_transfer(packet, 1'b1, 1'b0, response, latency);
      if (response != expected || latency != 2)
        fail($sformatf("ring: packet %010h came out as %010h after %0d ring cycles, expected %010h after 2",
                       packet, response, latency, expected));
    endtask

    // =========================================================================
    // Descriptors and waits
    // =========================================================================

    task cycles(int count);
      repeat (count) @(negedge bus.clk);
    endtask

    // queue a descriptor with a free tag; returns the tag
    task send(input bit [DESC_W-1:0] d, output int tag);
      int tries = 0;
      while (tag_in_use[next_tag]) begin
        next_tag = (next_tag + 1) % 256;
        tries++;
        if (tries % 256 == 0)
          @(negedge bus.clk);
      end
      tag = next_tag;
      next_tag = (next_tag + 1) % 256;
      tag_in_use[tag]   = 1'b1;
      accept_cycle[tag] = -1;
      d[250:243] = tag[7:0];
      desc_queue.push_back(d);
    endtask

    task push(input bit [DESC_W-1:0] d);
      int tag;
      send(d, tag);
    endtask

    task wait_accepted(int tag, int limit = 2000);
      longint start = cycle;
      while (accept_cycle[tag] < 0 && tag_in_use[tag]) begin
        if (cycle - start > limit) begin
          fail($sformatf("descriptor tag %0d not accepted within %0d cycles", tag, limit));
          return;
        end
        @(negedge bus.clk);
      end
    endtask

    task wait_retired(int tag, int limit = 2000);
      longint start = cycle;
      while (tag_in_use[tag]) begin
        if (cycle - start > limit) begin
          fail($sformatf("tile tag %0d not retired within %0d cycles", tag, limit));
          dump_state();
          return;
        end
        @(negedge bus.clk);
      end
    endtask

    // wait until the given sectors of a line have been requested since reset
    task wait_requested(line_t line, bit [3:0] mask, int limit, string what);
      longint start = cycle;
      while (!xbar.requested.exists(line) || (xbar.requested[line] & mask) != mask) begin
        if (cycle - start > limit) begin
          fail($sformatf("%s: sectors %04b of line %011h not requested within %0d cycles (requested %04b)",
                         what, mask, line, limit, xbar.requested.exists(line) ? xbar.requested[line] : 4'b0));
          return;
        end
        @(negedge bus.clk);
      end
    endtask

    task wait_requests(longint target, int limit, string what);
      longint start = cycle;
      while (xbar.requests < target) begin
        if (cycle - start > limit) begin
          fail($sformatf("%s: request count %0d after %0d cycles, expected %0d",
                         what, xbar.requests, limit, target));
          dump_state();
          return;
        end
        @(negedge bus.clk);
      end
    endtask

    task drain(int limit = 20000);
      longint start = cycle;
      while (desc_queue.size() > 0 || board.outstanding() > 0 || xbar.in_flight_count() > 0) begin
        if (cycle - start > limit) begin
          fail($sformatf("drain: not idle after %0d cycles", limit));
          dump_state();
          return;
        end
        @(negedge bus.clk);
      end
    endtask

    // A CREDIT_INIT write reloads the counters, so it is only made while
    // nothing is in flight.
    task set_credit_init(int value);
      drain();
      xbar.release_all_credits(cycle + 1);
      while (xbar.credit_queue.size() > 0)
        @(negedge bus.clk);
      cycles(2);
      reg_write(REG_CREDIT_INIT, value);
      reg_expect(REG_CREDIT_INIT, value & 31, "CREDIT_INIT");
      xbar.load(value & 31);
    endtask

    task expect_idle();
      int status;
      status = 0;
      for (int i = 0; i < 16 && !(status[1] && status[13:8] == 0); i++)
        reg_read(REG_STATUS, status);
      if (status[1] != 1'b1 || status[13:8] != 0 || status[0] != 1'b0 || status[7:2] != 0 || status[23:14] != 0)
        fail($sformatf("STATUS %06h when idle (expected idle 1, tiles busy 0)", status));
    endtask

    task expect_counters();
      reg_expect(REG_DESC_COUNT,   int'(desc_count % (1 << 24)),    "DESC_COUNT");
      reg_expect(REG_RETIRE_COUNT, int'(retire_count % (1 << 24)),  "RETIRE_COUNT");
      reg_expect(REG_REQ_COUNT,    int'(request_count % (1 << 24)), "REQ_COUNT");
    endtask

    function void dump_state();
      $display("  state at cycle %0d: queued %0d, outstanding %0d, in flight %0d, desc_valid %b desc_ready %b",
               cycle, desc_queue.size(), board.outstanding(), xbar.in_flight_count(), desc_valid_out, desc_ready);
      $display("  crossbar: %0d fills waiting (first due %0d), %0d credits waiting, fills paused %b",
               xbar.fill_queue.size(), xbar.fill_queue.size() > 0 ? xbar.fill_due[0] : 0,
               xbar.credit_queue.size(), xbar.fill_pause);
      foreach (xbar.owed[s])
        if (xbar.owed[s] > 0 || xbar.hold_slice[s])
          $display("  slice %0d: credits %0d, held %0d, hold %b", s, xbar.credits[s], xbar.owed[s], xbar.hold_slice[s]);
      board.report_outstanding(8);
    endfunction

    // every run ends idle and with matching counters
    task finish_run();
      xbar.release_all_credits(cycle + 1);
      xbar.fill_pause = 1'b0;
      drain();
      cycles(20);
      if (request_count != xbar.requests)
        fail("bench: request counts out of step");
      expect_idle();
      expect_counters();
      $display("run %s: %0d cycles, %0d descriptors, %0d retires, %0d requests",
               test_name, cycle, desc_count, retire_count, request_count);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    function line_t fresh_lines(int count);
      line_t first = next_free_line;
      next_free_line += line_t'(((count + 4095) / 4096 + 1) * 4096);
      return first;
    endfunction

    // fresh space of 2^size_log lines, aligned to its size
    function line_t aligned_lines(int size_log);
      line_t size  = line_t'(1) << size_log;
      line_t first = (next_free_line + size - 1) & ~(size - 1);
      next_free_line = first + size;
      return first;
    endfunction

    // =========================================================================
    // Resets
    // =========================================================================

    task core_reset_assert();
      @(negedge bus.clk);
      bus.rst_n = 1'b0;
    endtask

    // release and return at the falling edge after the third sampled-high edge
    task core_reset_release();
      @(negedge bus.clk);
      bus.rst_n = 1'b1;
      while (high_count < 3)
        @(negedge bus.clk);
    endtask

    task ring_reset_assert();
      while (ring_busy)
        @(negedge bus.ring_clk);
      @(negedge bus.ring_clk);
      bus.ring_rst_n = 1'b0;
    endtask

    task ring_reset_release();
      @(negedge bus.ring_clk);
      bus.ring_rst_n = 1'b1;
      while (ring_high < 3)
        @(negedge bus.ring_clk);
    endtask

    task start_up();
      bus.rst_n      = 1'b0;
      bus.ring_rst_n = 1'b0;
      repeat (6) @(negedge bus.ring_clk);
      bus.ring_rst_n = 1'b1;
      cycles(3);
      bus.rst_n = 1'b1;
      while (high_count < 4 || ring_high < 4)
        @(negedge bus.clk);
    endtask

  endclass

endpackage
