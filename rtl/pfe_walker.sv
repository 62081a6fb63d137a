// -----------------------------------------------------------------------------
// pfe_walker.sv  Descriptor walker, two lines a cycle
// -----------------------------------------------------------------------------

module pfe_walker
  import pfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    dq_valid,
  input  logic [DESC_W-1:0]       dq_desc,
  input  logic [TILE_W-1:0]       dq_tile,
  output logic                    dq_ready,

  input  logic                    stall,
  output logic [1:0]              lk_valid,
  output logic [2*LINE_W-1:0]     lk_line,
  output logic [2*SECTORS-1:0]    lk_mask,
  output logic [2*PRIO_W-1:0]     lk_prio,
  output logic [2*TILE_W-1:0]     lk_tile,
  output logic [2*SLICE_W-1:0]    lk_slice,
  output logic [2*BANK_W-1:0]     lk_bank,

  output logic [1:0]              sent_valid,
  output logic [2*TILE_W-1:0]     sent_tile,
  output logic                    done_valid,
  output logic [TILE_W-1:0]       done_tile,
  output logic                    idle
);

  localparam int OFFSET_W = ADDR_W - LINE_W;
  localparam int LEFT_W   = BOX0_W + 1 - OFFSET_W;

  // The stall input is already registered, so the lines in the pipeline are held
  // from the cycle it is seen high, and the output registers load no lane then.
  logic advance;

  assign advance = ~stall;

  // row generator
  logic              row_space;
  logic              row_valid;
  logic [LINE_W-1:0] row_line;
  logic [LEFT_W-1:0] row_left;
  logic [1:0]        row_first_sector;
  logic [1:0]        row_last_sector;
  logic [TILE_W-1:0] row_tile;
  logic [PRIO_W-1:0] row_prio;
  logic              row_final;
  logic              rows_busy;

  pfe_walker_rows u_rows (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dq_valid         (dq_valid),
    .dq_desc          (dq_desc),
    .dq_tile          (dq_tile),
    .dq_ready         (dq_ready),
    .row_space        (row_space),
    .row_valid        (row_valid),
    .row_line         (row_line),
    .row_left         (row_left),
    .row_first_sector (row_first_sector),
    .row_last_sector  (row_last_sector),
    .row_tile         (row_tile),
    .row_prio         (row_prio),
    .row_final        (row_final),
    .busy             (rows_busy)
  );

  // line generator
  logic [1:0]          lane_valid;
  logic [2*LINE_W-1:0] lane_line;
  logic [1:0]          lane_first;
  logic [1:0]          lane_last;
  logic [3:0]          lane_first_sector;
  logic [3:0]          lane_last_sector;
  logic [2*TILE_W-1:0] lane_tile;
  logic [2*PRIO_W-1:0] lane_prio;
  logic [1:0]          lane_done;
  logic                lines_busy;

  pfe_walker_lines u_lines (
    .clk               (clk),
    .rst               (rst),
    .advance           (advance),
    .row_valid         (row_valid),
    .row_line          (row_line),
    .row_left          (row_left),
    .row_first_sector  (row_first_sector),
    .row_last_sector   (row_last_sector),
    .row_tile          (row_tile),
    .row_prio          (row_prio),
    .row_final         (row_final),
    .row_space         (row_space),
    .lane_valid        (lane_valid),
    .lane_line         (lane_line),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_first_sector (lane_first_sector),
    .lane_last_sector  (lane_last_sector),
    .lane_tile         (lane_tile),
    .lane_prio         (lane_prio),
    .lane_done         (lane_done),
    .busy              (lines_busy)
  );

  // sector masks
  logic [SECTORS-1:0] lane_mask [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_mask[l] = {SECTORS{1'b1}};
      if (lane_first[l]) begin
        lane_mask[l] = lane_mask[l] & ({SECTORS{1'b1}} << lane_first_sector[2*l +: 2]);
      end
      if (lane_last[l]) begin
        lane_mask[l] = lane_mask[l] & ({SECTORS{1'b1}} >> (2'd3 - lane_last_sector[2*l +: 2]));
      end
    end
  end

  // hash stage
  logic [1:0]          hash_valid;
  logic [2*LINE_W-1:0] hash_line;
  logic [2*SECTORS-1:0] hash_mask;
  logic [2*PRIO_W-1:0] hash_prio;
  logic [2*TILE_W-1:0] hash_tile;
  logic [1:0]          hash_done;
  logic [2*BANK_W-1:0] hash_bank;
  logic [2*SLICE_W-1:0] hash_slice;

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 2'b00;
    end else if (advance) begin
      hash_valid <= lane_valid;
    end
    if (advance) begin
      hash_line <= lane_line;
      hash_mask <= {lane_mask[1], lane_mask[0]};
      hash_prio <= lane_prio;
      hash_tile <= lane_tile;
      hash_done <= lane_done & lane_valid;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_hash
    pfe_bank_hash u_hash (
      .clk    (clk),
      .enable (advance),
      .line   (lane_line[LINE_W*l +: LINE_W]),
      .bank   (hash_bank[BANK_W*l +: BANK_W]),
      .slice  (hash_slice[SLICE_W*l +: SLICE_W])
    );
  end

  // lookup output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid   <= 2'b00;
      done_valid <= 1'b0;
    end else begin
      lk_valid   <= advance ? hash_valid : 2'b00;
      done_valid <= advance & (|hash_done);
    end
    lk_line   <= hash_line;
    lk_mask   <= hash_mask;
    lk_prio   <= hash_prio;
    lk_tile   <= hash_tile;
    lk_slice  <= hash_slice;
    lk_bank   <= hash_bank;
    done_tile <= hash_done[0] ? hash_tile[0 +: TILE_W] : hash_tile[TILE_W +: TILE_W];
  end

  assign sent_valid = lk_valid;
  assign sent_tile  = lk_tile;
  assign idle       = ~(rows_busy | lines_busy | (|hash_valid) | (|lk_valid));

endmodule
