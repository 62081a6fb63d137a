// -----------------------------------------------------------------------------
// pfe_walker_lines.sv  Row queue and two-lane line generator
// -----------------------------------------------------------------------------

module pfe_walker_lines
  import pfe_pkg::*;
#(
  localparam int OFFSET_W = ADDR_W - LINE_W,
  localparam int LEFT_W   = BOX0_W + 1 - OFFSET_W
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,

  input  logic                  row_valid,
  input  logic [LINE_W-1:0]     row_line,
  input  logic [LEFT_W-1:0]     row_left,
  input  logic [1:0]            row_first_sector,
  input  logic [1:0]            row_last_sector,
  input  logic [TILE_W-1:0]     row_tile,
  input  logic [PRIO_W-1:0]     row_prio,
  input  logic                  row_final,
  output logic                  row_space,

  output logic [1:0]            lane_valid,
  output logic [2*LINE_W-1:0]   lane_line,
  output logic [1:0]            lane_first,
  output logic [1:0]            lane_last,
  output logic [3:0]            lane_first_sector,
  output logic [3:0]            lane_last_sector,
  output logic [2*TILE_W-1:0]   lane_tile,
  output logic [2*PRIO_W-1:0]   lane_prio,
  output logic [1:0]            lane_done,
  output logic                  busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [LEFT_W-1:0] left;
    logic [1:0]        first_sector;
    logic [1:0]        last_sector;
    logic [TILE_W-1:0] tile;
    logic [PRIO_W-1:0] prio;
    logic              final_row;
  } row_t;

  // row queue
  row_t       queue [DEPTH];
  row_t       incoming;
  logic [2:0] count;
  logic [1:0] pop;
  logic [1:0] pop_taken;

  assign incoming.line         = row_line;
  assign incoming.left         = row_left;
  assign incoming.first_sector = row_first_sector;
  assign incoming.last_sector  = row_last_sector;
  assign incoming.tile         = row_tile;
  assign incoming.prio         = row_prio;
  assign incoming.final_row    = row_final;

  assign pop_taken = advance ? pop : 2'd0;

  // The row generator fires two cycles before its row arrives here, so the space test
  // counts the row already in its output register.
  assign row_space = ({1'b0, count} + 4'(row_valid)) <= 4'(DEPTH - 1);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (row_valid && (3'(i) == count - 3'(pop_taken))) begin
        queue[i] <= incoming;
      end else if (pop_taken == 2'd1 && i + 1 < DEPTH) begin
        queue[i] <= queue[i+1];
      end else if (pop_taken == 2'd2 && i + 2 < DEPTH) begin
        queue[i] <= queue[i+2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count - 3'(pop_taken) + 3'(row_valid);
    end
  end

  // current row
  row_t cur;
  logic cur_valid;
  logic cur_first;
  row_t next_row;
  row_t after_row;
  logic next_valid;
  logic after_valid;
  logic cur_one;
  logic cur_two;
  logic next_single;
  logic blocked;
  logic pair_next;

  assign next_row    = queue[0];
  assign after_row   = queue[1];
  assign next_valid  = (count != 3'd0);
  assign after_valid = (count >= 3'd2);
  assign cur_one     = (cur.left == '0);
  assign cur_two     = (cur.left == LEFT_W'(1));
  assign next_single = (next_row.left == '0);

  // Lane 1 may take the first line of the next row. It does not when that line would
  // end a second tile in the same pair, because only one tile can be reported done a
  // cycle.
  assign blocked   = cur.final_row & next_row.final_row & next_single;
  assign pair_next = cur_valid & cur_one & next_valid & ~blocked;

  // line addresses
  logic [LINE_W-1:0] cur_plus_one;
  logic [LINE_W-1:0] cur_plus_two;
  logic [LINE_W-1:0] next_plus_one;

  assign cur_plus_one  = cur.line + LINE_W'(1);
  assign cur_plus_two  = cur.line + LINE_W'(2);
  assign next_plus_one = next_row.line + LINE_W'(1);

  // next state of the current row
  row_t cur_next;
  logic cur_valid_next;
  logic cur_first_next;

  always_comb begin
    cur_next       = cur;
    cur_valid_next = cur_valid;
    cur_first_next = cur_first;
    pop            = 2'd0;

    if (~cur_valid | cur_two | (cur_one & ~pair_next)) begin
      cur_next       = next_row;
      cur_first_next = 1'b1;
      cur_valid_next = next_valid;
      pop            = next_valid ? 2'd1 : 2'd0;
    end else if (cur_one) begin
      if (~next_single) begin
        cur_next       = next_row;
        cur_next.line  = next_plus_one;
        cur_next.left  = next_row.left - LEFT_W'(1);
        cur_first_next = 1'b0;
        pop            = 2'd1;
      end else begin
        cur_next       = after_row;
        cur_first_next = 1'b1;
        cur_valid_next = after_valid;
        pop            = after_valid ? 2'd2 : 2'd1;
      end
    end else begin
      cur_next.line  = cur_plus_two;
      cur_next.left  = cur.left - LEFT_W'(2);
      cur_first_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (advance) begin
      cur_valid <= cur_valid_next;
    end
    if (advance) begin
      cur       <= cur_next;
      cur_first <= cur_first_next;
    end
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 2'b00;
    end else if (advance) begin
      lane_valid[0] <= cur_valid;
      lane_valid[1] <= cur_valid & (~cur_one | pair_next);
    end

    if (advance) begin
      lane_line[0 +: LINE_W]        <= cur.line;
      lane_first[0]                 <= cur_first;
      lane_last[0]                  <= cur_one;
      lane_first_sector[0 +: 2]     <= cur.first_sector;
      lane_last_sector[0 +: 2]      <= cur.last_sector;
      lane_tile[0 +: TILE_W]        <= cur.tile;
      lane_prio[0 +: PRIO_W]        <= cur.prio;
      lane_done[0]                  <= cur_one & cur.final_row;

      if (pair_next) begin
        lane_line[LINE_W +: LINE_W]   <= next_row.line;
        lane_first[1]                 <= 1'b1;
        lane_last[1]                  <= next_single;
        lane_first_sector[2 +: 2]     <= next_row.first_sector;
        lane_last_sector[2 +: 2]      <= next_row.last_sector;
        lane_tile[TILE_W +: TILE_W]   <= next_row.tile;
        lane_prio[PRIO_W +: PRIO_W]   <= next_row.prio;
        lane_done[1]                  <= next_single & next_row.final_row;
      end else begin
        lane_line[LINE_W +: LINE_W]   <= cur_plus_one;
        lane_first[1]                 <= 1'b0;
        lane_last[1]                  <= cur_two;
        lane_first_sector[2 +: 2]     <= cur.first_sector;
        lane_last_sector[2 +: 2]      <= cur.last_sector;
        lane_tile[TILE_W +: TILE_W]   <= cur.tile;
        lane_prio[PRIO_W +: PRIO_W]   <= cur.prio;
        lane_done[1]                  <= cur_two & cur.final_row;
      end
    end
  end

  assign busy = cur_valid | (count != 3'd0) | (|lane_valid);

endmodule
