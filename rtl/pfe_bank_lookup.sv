// -----------------------------------------------------------------------------
// pfe_bank_lookup.sv  Lookup lane filter and skid FIFO
// -----------------------------------------------------------------------------

module pfe_bank_lookup
  import pfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [BANK_W-1:0]         bank_id,

  input  logic [1:0]                lk_valid,
  input  logic [2*LINE_W-1:0]       lk_line,
  input  logic [2*SECTORS-1:0]      lk_mask,
  input  logic [2*PRIO_W-1:0]       lk_prio,
  input  logic [2*TILE_W-1:0]       lk_tile,
  input  logic [2*SLICE_W-1:0]      lk_slice,
  input  logic [2*BANK_W-1:0]       lk_bank,
  output logic                      lk_stall,

  output logic                      head_valid,
  output logic [1:0]                head_lane_valid,
  output logic [2*LINE_W-1:0]       head_line,
  output logic [2*SECTORS-1:0]      head_mask,
  output logic [2*PRIO_W-1:0]       head_prio,
  output logic [2*TILE_W-1:0]       head_tile,
  output logic [2*SLICE_W-1:0]      head_slice,
  input  logic                      head_pop
);

  // The walker loop still delivers up to five pairs after lk_stall rises, so
  // the stall threshold plus five must not exceed the depth.
  localparam int DEPTH           = 8;
  localparam int POINTER_W       = 3;
  localparam logic [POINTER_W:0] STALL_THRESHOLD = 3;
  localparam int PAYLOAD_W       = 2 * (LINE_W + SECTORS + PRIO_W + TILE_W + SLICE_W);

  // lane filter
  logic [1:0]           keep;
  logic                 push;
  logic [PAYLOAD_W-1:0] payload_in;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      keep[lane] = lk_valid[lane] & (lk_bank[BANK_W*lane +: BANK_W] == bank_id);
    end
  end

  assign push       = |keep;
  assign payload_in = {lk_line, lk_mask, lk_prio, lk_tile, lk_slice};

  // pair storage
  logic [1:0]           slot_lanes   [DEPTH];
  logic [PAYLOAD_W-1:0] slot_payload [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  always_ff @(posedge clk) begin
    if (push) begin
      slot_lanes[write_pointer]   <= keep;
      slot_payload[write_pointer] <= payload_in;
    end
  end

  // pointers, count and stall
  logic               pop;
  logic [POINTER_W:0] count_after_push;
  logic               stall_with_pop;
  logic               stall_without_pop;

  assign pop               = head_pop & head_valid;
  assign count_after_push  = count + {{POINTER_W{1'b0}}, push};
  assign stall_with_pop    = count_after_push > STALL_THRESHOLD;
  assign stall_without_pop = count_after_push >= STALL_THRESHOLD;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      lk_stall      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count    <= count_after_push - {{POINTER_W{1'b0}}, pop};
      lk_stall <= pop ? stall_with_pop : stall_without_pop;
    end
  end

  // head pair
  assign head_valid      = count != '0;
  assign head_lane_valid = slot_lanes[read_pointer] & {2{head_valid}};

  assign {head_line, head_mask, head_prio, head_tile, head_slice} = slot_payload[read_pointer];

endmodule
