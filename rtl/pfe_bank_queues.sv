// -----------------------------------------------------------------------------
// pfe_bank_queues.sv  Slice request queues, ready-slice FIFO, dry bits
// -----------------------------------------------------------------------------

module pfe_bank_queues
  import pfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic [1:0]                   enq_valid,
  input  logic [2*ENTRY_W-1:0]         enq_entry,
  input  logic [2*SLICE_W-1:0]         enq_slice,

  output logic                         ready_valid,
  output logic [SLICE_W-1:0]           ready_slice,
  output logic [ENTRY_W-1:0]           ready_entry,
  input  logic                         ready_pop,

  input  logic                         pop_valid,
  input  logic [SLICE_W-1:0]           pop_slice,
  input  logic [ENTRY_W-1:0]           pop_entry,
  output logic                         pop_keeps,
  output logic [ENTRY_W-1:0]           pop_head,

  input  logic [BID_SLOTS-1:0]         dry_set_valid,
  input  logic [BID_SLOTS*SLICE_W-1:0] dry_set_slice,
  input  logic [1:0]                   cret_valid,
  input  logic [2*SLICE_W-1:0]         cret_slice
);

  localparam int GROUP_SIZE   = 8;
  localparam int SLICE_GROUPS = SLICES / GROUP_SIZE;
  localparam int ENTRY_GROUPS = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PUSHES       = 4;
  localparam int FIFO_PTR_W   = SLICE_W + 1;
  localparam int ROWS         = 1 << ENTRY_W;

  // one-hot decoders, predecoded in groups of eight
  function automatic logic [SLICES-1:0] slice_decode(input logic [SLICE_W-1:0] slice);
    logic [GROUP_SIZE-1:0]   low;
    logic [SLICE_GROUPS-1:0] high;
    low  = GROUP_SIZE'(1) << slice[2:0];
    high = SLICE_GROUPS'(1) << slice[SLICE_W-1:3];
    for (int i = 0; i < SLICES; i++) begin
      slice_decode[i] = high[i/GROUP_SIZE] && low[i%GROUP_SIZE];
    end
  endfunction

  function automatic logic [ENTRIES-1:0] entry_decode(input logic [ENTRY_W-1:0] entry);
    logic [GROUP_SIZE-1:0]   low;
    logic [ENTRY_GROUPS-1:0] high;
    low  = GROUP_SIZE'(1) << entry[2:0];
    high = ENTRY_GROUPS'(1) << entry[ENTRY_W-1:3];
    for (int i = 0; i < ENTRIES; i++) begin
      entry_decode[i] = high[i/GROUP_SIZE] && low[i%GROUP_SIZE];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Enqueue registers
  // ---------------------------------------------------------------------------

  // The array decides its enqueues late in its stage 3, so they are registered
  // here before the pointer reads.
  logic               enq_valid_q [2];
  logic [ENTRY_W-1:0] enq_entry_q [2];
  logic [SLICE_W-1:0] enq_slice_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid_q[0] <= 1'b0;
      enq_valid_q[1] <= 1'b0;
    end else begin
      enq_valid_q[0] <= enq_valid[0];
      enq_valid_q[1] <= enq_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      enq_entry_q[j] <= enq_entry[ENTRY_W*j +: ENTRY_W];
      enq_slice_q[j] <= enq_slice[SLICE_W*j +: SLICE_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Queue state
  // ---------------------------------------------------------------------------

  logic [ENTRY_W-1:0] head [SLICES];
  logic [ENTRY_W-1:0] tail [SLICES];
  logic [ENTRY_W-1:0] next_entry [ROWS];
  logic [SLICES-1:0]  nonempty;
  logic [SLICES-1:0]  dry;

  // enqueue links
  logic               enq_nonempty [2];
  logic [ENTRY_W-1:0] enq_tail [2];
  logic               same_slice;
  logic               link [2];
  logic [ENTRY_W-1:0] link_target [2];
  logic               first [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      enq_nonempty[j] = nonempty[enq_slice_q[j]];
      enq_tail[j]     = tail[enq_slice_q[j]];
    end

    same_slice = enq_valid_q[0] && enq_valid_q[1] && (enq_slice_q[0] == enq_slice_q[1]);

    link[0]        = enq_valid_q[0] && enq_nonempty[0];
    link_target[0] = enq_tail[0];
    link[1]        = enq_valid_q[1] && (same_slice || enq_nonempty[1]);
    link_target[1] = same_slice ? enq_entry_q[0] : enq_tail[1];

    first[0] = enq_valid_q[0] && !enq_nonempty[0];
    first[1] = enq_valid_q[1] && !enq_nonempty[1] && !same_slice;
  end

  // grant pop
  logic               pop_last;
  logic               enq_to_pop [2];

  always_comb begin
    pop_last      = tail[pop_slice] == pop_entry;
    enq_to_pop[0] = enq_valid_q[0] && (enq_slice_q[0] == pop_slice);
    enq_to_pop[1] = enq_valid_q[1] && (enq_slice_q[1] == pop_slice);
    pop_keeps     = !pop_last || enq_to_pop[0] || enq_to_pop[1];

    // A pop of the last entry with an enqueue to the same slice takes the new
    // entry as head, because its link is only written at this edge.
    if (!pop_last) begin
      pop_head = next_entry[pop_entry];
    end else if (enq_to_pop[0]) begin
      pop_head = enq_entry_q[0];
    end else begin
      pop_head = enq_entry_q[1];
    end
  end

  // head and tail writes
  logic [SLICES-1:0]  head_write;
  logic [SLICES-1:0]  tail_write;
  logic [SLICES-1:0]  pop_empties;
  logic [ENTRY_W-1:0] head_value [SLICES];
  logic [ENTRY_W-1:0] tail_value [SLICES];

  logic [SLICES-1:0] pop_select;
  logic [SLICES-1:0] enq_select [2];

  always_comb begin
    pop_select    = slice_decode(pop_slice);
    enq_select[0] = slice_decode(enq_slice_q[0]);
    enq_select[1] = slice_decode(enq_slice_q[1]);

    for (int s = 0; s < SLICES; s++) begin
      logic popped;
      logic first_0;
      logic first_1;
      logic enq_0;
      logic enq_1;

      popped  = pop_valid && pop_select[s];
      first_0 = first[0] && enq_select[0][s];
      first_1 = first[1] && enq_select[1][s];
      enq_0   = enq_valid_q[0] && enq_select[0][s];
      enq_1   = enq_valid_q[1] && enq_select[1][s];

      head_write[s]  = (popped && pop_keeps) || first_0 || first_1;
      tail_write[s]  = enq_0 || enq_1;
      pop_empties[s] = popped && !pop_keeps;

      if (popped) begin
        head_value[s] = pop_head;
      end else if (first_0) begin
        head_value[s] = enq_entry_q[0];
      end else begin
        head_value[s] = enq_entry_q[1];
      end

      tail_value[s] = enq_1 ? enq_entry_q[1] : enq_entry_q[0];
    end
  end

  // head and tail groups
  for (genvar g = 0; g < SLICE_GROUPS; g++) begin : g_slice_group
    logic group_clk;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (|(head_write[GROUP_SIZE*g +: GROUP_SIZE] | tail_write[GROUP_SIZE*g +: GROUP_SIZE])),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    logic [ENTRY_W-1:0] group_head [GROUP_SIZE];
    logic [ENTRY_W-1:0] group_tail [GROUP_SIZE];

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (head_write[GROUP_SIZE*g+i]) begin
          group_head[i] <= head_value[GROUP_SIZE*g+i];
        end
        if (tail_write[GROUP_SIZE*g+i]) begin
          group_tail[i] <= tail_value[GROUP_SIZE*g+i];
        end
      end
    end

    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_slice
      assign head[GROUP_SIZE*g+i] = group_head[i];
      assign tail[GROUP_SIZE*g+i] = group_tail[i];
    end
  end

  // nonempty bits
  always_ff @(posedge clk) begin
    if (rst) begin
      nonempty <= '0;
    end else begin
      nonempty <= (nonempty & ~pop_empties) | tail_write;
    end
  end

  // next pointers
  logic [ENTRIES-1:0] next_write;
  logic [ENTRY_W-1:0] next_value [ENTRIES];

  logic [ENTRIES-1:0] link_select [2];

  always_comb begin
    link_select[0] = entry_decode(link_target[0]);
    link_select[1] = entry_decode(link_target[1]);

    for (int e = 0; e < ENTRIES; e++) begin
      logic link_0;
      logic link_1;

      link_0 = link[0] && link_select[0][e];
      link_1 = link[1] && link_select[1][e];

      next_write[e] = link_0 || link_1;
      next_value[e] = link_1 ? enq_entry_q[1] : enq_entry_q[0];
    end
  end

  for (genvar g = 0; g < ENTRY_GROUPS; g++) begin : g_entry_group
    localparam int FIRST = GROUP_SIZE * g;
    localparam int LAST  = (GROUP_SIZE * (g + 1) < ENTRIES) ? GROUP_SIZE * (g + 1) : ENTRIES;

    logic group_clk;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (|next_write[LAST-1:FIRST]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    logic [ENTRY_W-1:0] group_next [LAST-FIRST];

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < LAST - FIRST; i++) begin
        if (next_write[FIRST+i]) begin
          group_next[i] <= next_value[FIRST+i];
        end
      end
    end

    for (genvar i = 0; i < LAST - FIRST; i++) begin : g_entry
      assign next_entry[FIRST+i] = group_next[i];
    end
  end

  // A pop of an index past the last entry, from a slot not yet loaded, reads
  // a link of zero rather than an unknown value.
  for (genvar e = ENTRIES; e < ROWS; e++) begin : g_spare_row
    assign next_entry[e] = '0;
  end

  // ---------------------------------------------------------------------------
  // Dry bits
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0] dry_set;
  logic [SLICES-1:0] credit_back;

  always_comb begin
    dry_set     = '0;
    credit_back = '0;
    for (int k = 0; k < BID_SLOTS; k++) begin
      dry_set = dry_set | (slice_decode(dry_set_slice[SLICE_W*k +: SLICE_W]) & {SLICES{dry_set_valid[k]}});
    end
    for (int j = 0; j < 2; j++) begin
      credit_back = credit_back | (slice_decode(cret_slice[SLICE_W*j +: SLICE_W]) & {SLICES{cret_valid[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dry <= '0;
    end else begin
      dry <= (dry & ~credit_back) | dry_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready-slice FIFO
  // ---------------------------------------------------------------------------

  // pushes, oldest heads first
  logic [PUSHES-1:0]  push_valid;
  logic [SLICE_W-1:0] push_slice [PUSHES];

  always_comb begin
    push_valid[0] = cret_valid[0] && dry[cret_slice[SLICE_W-1:0]];
    push_slice[0] = cret_slice[SLICE_W-1:0];
    push_valid[1] = cret_valid[1] && dry[cret_slice[2*SLICE_W-1:SLICE_W]]
                    && !(cret_valid[0] && (cret_slice[SLICE_W-1:0] == cret_slice[2*SLICE_W-1:SLICE_W]));
    push_slice[1] = cret_slice[2*SLICE_W-1:SLICE_W];
    push_valid[2] = first[0];
    push_slice[2] = enq_slice_q[0];
    push_valid[3] = first[1];
    push_slice[3] = enq_slice_q[1];
  end

  // push addresses
  logic [FIFO_PTR_W-1:0] write_pointer;
  logic [FIFO_PTR_W-1:0] read_pointer;
  logic [SLICE_W-1:0]    push_address [PUSHES];
  logic [2:0]            push_count;

  always_comb begin
    push_count = '0;
    for (int k = 0; k < PUSHES; k++) begin
      push_address[k] = write_pointer[SLICE_W-1:0] + SLICE_W'(push_count);
      push_count      = push_count + 3'(push_valid[k]);
    end
  end

  // storage writes
  logic [SLICES-1:0]  fifo_write;
  logic [SLICE_W-1:0] fifo_value [SLICES];
  logic [SLICE_W-1:0] fifo [SLICES];

  logic [SLICES-1:0] push_select [PUSHES];

  always_comb begin
    for (int k = 0; k < PUSHES; k++) begin
      push_select[k] = slice_decode(push_address[k]) & {SLICES{push_valid[k]}};
    end

    for (int i = 0; i < SLICES; i++) begin
      fifo_write[i] = 1'b0;
      fifo_value[i] = push_slice[0];
      for (int k = 0; k < PUSHES; k++) begin
        if (push_select[k][i]) begin
          fifo_write[i] = 1'b1;
          fifo_value[i] = push_slice[k];
        end
      end
    end
  end

  for (genvar g = 0; g < SLICE_GROUPS; g++) begin : g_fifo_group
    logic group_clk;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (|fifo_write[GROUP_SIZE*g +: GROUP_SIZE]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    logic [SLICE_W-1:0] group_fifo [GROUP_SIZE];

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (fifo_write[GROUP_SIZE*g+i]) begin
          group_fifo[i] <= fifo_value[GROUP_SIZE*g+i];
        end
      end
    end

    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_place
      assign fifo[GROUP_SIZE*g+i] = group_fifo[i];
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + FIFO_PTR_W'(push_count);
      read_pointer  <= read_pointer + FIFO_PTR_W'(ready_pop);
    end
  end

  // FIFO head and its queue head
  assign ready_valid = write_pointer != read_pointer;
  assign ready_slice = fifo[read_pointer[SLICE_W-1:0]];
  assign ready_entry = head[ready_slice];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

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
      assert (!pop_valid || nonempty[pop_slice]);
      assert (!ready_pop || ready_valid);
      assert (FIFO_PTR_W'(write_pointer - read_pointer) <= FIFO_PTR_W'(SLICES));
    end
  end
`endif

endmodule
