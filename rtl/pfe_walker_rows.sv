// -----------------------------------------------------------------------------
// pfe_walker_rows.sv  Row generator over dimensions 1 to 4
// -----------------------------------------------------------------------------

module pfe_walker_rows
  import pfe_pkg::*;
#(
  localparam int OFFSET_W = ADDR_W - LINE_W,
  localparam int LEFT_W   = BOX0_W + 1 - OFFSET_W
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                dq_valid,
  input  logic [DESC_W-1:0]   dq_desc,
  input  logic [TILE_W-1:0]   dq_tile,
  output logic                dq_ready,

  input  logic                row_space,
  output logic                row_valid,
  output logic [LINE_W-1:0]   row_line,
  output logic [LEFT_W-1:0]   row_left,
  output logic [1:0]          row_first_sector,
  output logic [1:0]          row_last_sector,
  output logic [TILE_W-1:0]   row_tile,
  output logic [PRIO_W-1:0]   row_prio,
  output logic                row_final,
  output logic                busy
);

  localparam int LEVELS = 4;
  localparam int HALF_W = ADDR_W / 2;

  // descriptor fields at the queue head
  logic [BOX_W-1:0]  load_box_last [LEVELS];
  logic [BOX0_W-1:0] load_box0_last;

  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      load_box_last[k] = dq_desc[64 + BOX_W*k +: BOX_W];
      if (load_box_last[k] != '0) begin
        load_box_last[k] = load_box_last[k] - 1'b1;
      end
    end
    load_box0_last = dq_desc[48 +: BOX0_W];
    if (load_box0_last != '0) begin
      load_box0_last = load_box0_last - 1'b1;
    end
  end

  // handshake
  logic active;
  logic fire;
  logic last_row;
  logic take;

  assign fire     = active & row_space;
  assign dq_ready = ~active | (fire & last_row);
  assign take     = dq_valid & dq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
    end else if (fire & last_row) begin
      active <= 1'b0;
    end
  end

  // descriptor registers
  logic                desc_clk;
  logic [STRIDE_W-1:0] stride [LEVELS];
  logic [BOX_W-1:0]    box_last [LEVELS];
  logic [LEVELS-1:0]   box_single;
  logic [BOX0_W-1:0]   box0_last;
  logic [HALF_W-1:0]   base_high;
  logic [PRIO_W-1:0]   prio;
  logic [TILE_W-1:0]   tile;

  pfe_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    for (int k = 0; k < LEVELS; k++) begin
      stride[k]     <= dq_desc[112 + STRIDE_W*k +: STRIDE_W];
      box_last[k]   <= load_box_last[k];
      box_single[k] <= (load_box_last[k] == '0);
    end
    box0_last <= load_box0_last;
    base_high <= dq_desc[HALF_W +: HALF_W];
    prio      <= dq_desc[240 +: PRIO_W];
    tile      <= dq_tile;
  end

  // step level: lowest dimension that is not at its last index
  logic [LEVELS-1:0] at_end;
  logic [LEVELS-1:0] level;
  logic [LEVELS-1:0] written;

  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      level[k] = ~at_end[k];
      for (int j = 0; j < k; j++) begin
        level[k] = level[k] & at_end[j];
      end
    end
    for (int k = 0; k < LEVELS; k++) begin
      written[k] = 1'b0;
      for (int j = k; j < LEVELS; j++) begin
        written[k] = written[k] | level[j];
      end
    end
  end

  assign last_row = &at_end;

  // Row addresses are kept per level in two 24-bit halves. The low half steps in the
  // cycle of the row and the high half one cycle later with the registered carry, so
  // the high half of a row is ready in the cycle after it leaves the counters.
  logic [BOX_W-1:0]  remaining [LEVELS];
  logic [HALF_W-1:0] low [LEVELS];
  logic [HALF_W-1:0] low_select;
  logic [HALF_W-1:0] stride_low;
  logic [HALF_W:0]   low_sum;

  always_comb begin
    low_select = '0;
    stride_low = '0;
    for (int k = 0; k < LEVELS; k++) begin
      if (level[k]) begin
        low_select = low_select | low[k];
        stride_low = stride_low | stride[k][HALF_W-1:0];
      end
    end
  end

  assign low_sum = {1'b0, low_select} + {1'b0, stride_low};

  // counters and low halves
  always_ff @(posedge clk) begin
    if (take) begin
      for (int k = 0; k < LEVELS; k++) begin
        remaining[k] <= load_box_last[k];
        at_end[k]    <= (load_box_last[k] == '0);
        low[k]       <= dq_desc[HALF_W-1:0];
      end
    end else if (fire & ~last_row) begin
      for (int k = 0; k < LEVELS; k++) begin
        if (level[k]) begin
          remaining[k] <= remaining[k] - 1'b1;
          at_end[k]    <= (remaining[k] == BOX_W'(1));
        end else if (written[k]) begin
          remaining[k] <= box_last[k];
          at_end[k]    <= box_single[k];
        end
        if (written[k]) begin
          low[k] <= low_sum[HALF_W-1:0];
        end
      end
    end
  end

  // high halves, one cycle behind
  logic                step_q;
  logic                load_q;
  logic                carry_q;
  logic [LEVELS-1:0]   level_q;
  logic [LEVELS-1:0]   written_q;
  logic [HALF_W-1:0]   high [LEVELS];
  logic [HALF_W-1:0]   high_select;
  logic [HALF_W-1:0]   stride_high;
  logic [HALF_W-1:0]   high_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      step_q <= fire & ~last_row;
      load_q <= take;
    end
    carry_q   <= low_sum[HALF_W];
    level_q   <= level;
    written_q <= written;
  end

  always_comb begin
    high_select = '0;
    stride_high = '0;
    for (int k = 0; k < LEVELS; k++) begin
      if (level_q[k]) begin
        high_select = high_select | high[k];
        stride_high = stride_high | HALF_W'(stride[k][STRIDE_W-1:HALF_W]);
      end
    end
  end

  assign high_sum = high_select + stride_high + HALF_W'(carry_q);

  always_ff @(posedge clk) begin
    if (load_q) begin
      for (int k = 0; k < LEVELS; k++) begin
        high[k] <= base_high;
      end
    end else if (step_q) begin
      for (int k = 0; k < LEVELS; k++) begin
        if (written_q[k]) begin
          high[k] <= high_sum;
        end
      end
    end
  end

  // row register: first line, line count and end sectors
  // The low bits of the row end only carry into the end sector and line count.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BOX0_W:0]            row_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HALF_W-OFFSET_W-1:0] row_low;

  assign row_end = (BOX0_W + 1)'(low[0][OFFSET_W-1:0]) + (BOX0_W + 1)'(box0_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= fire;
    end
    row_low          <= low[0][HALF_W-1:OFFSET_W];
    row_left         <= row_end[BOX0_W:OFFSET_W];
    row_first_sector <= low[0][OFFSET_W-1:OFFSET_W-2];
    row_last_sector  <= row_end[OFFSET_W-1:OFFSET_W-2];
    row_tile         <= tile;
    row_prio         <= prio;
    row_final        <= last_row;
  end

  assign row_line = {high[0], row_low};
  assign busy     = active | row_valid;

endmodule
