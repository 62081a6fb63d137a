// -----------------------------------------------------------------------------
// pfe_request_buffer.sv  Line and slice store in two register files
// -----------------------------------------------------------------------------

module pfe_request_buffer
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [1:0]             wr_valid,
  input  logic [2*ENTRY_W-1:0]   wr_entry,
  input  logic [2*LINE_W-1:0]    wr_line,
  input  logic [2*SLICE_W-1:0]   wr_slice,

  input  logic                   rd_valid,
  input  logic [ENTRY_W-1:0]     rd_entry,
  output logic [LINE_W-1:0]      rd_line,
  output logic [SLICE_W-1:0]     rd_slice
);

  localparam int WORD_ADDR_W = ENTRY_W - 1;
  localparam int STORED_W    = SLICE_W + LINE_W;

  // write registers, one a macro
  logic                   write_valid [2];
  logic [WORD_ADDR_W-1:0] write_address [2];
  logic [STORED_W-1:0]    write_data [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid[0] <= 1'b0;
      write_valid[1] <= 1'b0;
    end else begin
      write_valid[0] <= wr_valid[0];
      write_valid[1] <= wr_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      write_address[h] <= wr_entry[ENTRY_W*h+1 +: WORD_ADDR_W];
      write_data[h]    <= {wr_slice[SLICE_W*h +: SLICE_W], wr_line[LINE_W*h +: LINE_W]};
    end
  end

  // read half, carried to the data mux
  logic read_half_c1;
  logic read_half_c2;

  always_ff @(posedge clk) begin
    read_half_c1 <= rd_entry[0];
    read_half_c2 <= read_half_c1;
  end

  // macros, even entries in macro 0 and odd entries in macro 1
  logic [WORD_W-1:0]   read_data [2];
  logic [STORED_W-1:0] read_data_q [2];

  for (genvar h = 0; h < 2; h++) begin : g_macro
    fakeregfile_128x64 u_regfile (
      .rclk      (clk),
      .wclk      (clk),
      .raddr_in  ({1'b0, rd_entry[ENTRY_W-1:1]}),
      .waddr_in  ({1'b0, write_address[h]}),
      .wdata_in  ({{(WORD_W-STORED_W){1'b0}}, write_data[h]}),
      .wmask_in  ({WORD_W{1'b1}}),
      .wen_in    (write_valid[h]),
      .ren_in    (rd_valid && (rd_entry[0] == 1'(h))),
      .rdata_out (read_data[h])
    );

    // The macro output is registered before any logic because its clock-to-output
    // takes about a quarter of the period at the slow corner.
    always_ff @(posedge clk) begin
      read_data_q[h] <= read_data[h][STORED_W-1:0];
    end
  end

  assign {rd_slice, rd_line} = read_half_c2 ? read_data_q[1] : read_data_q[0];

endmodule
