// -----------------------------------------------------------------------------
// pfe_bank_chains.sv  Request, landed, acknowledge and fill chain hops
// -----------------------------------------------------------------------------

module pfe_bank_chains
  import pfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [BANK_W-1:0]         bank_id,
  input  logic [1:0]                missing_hops,

  // request chain
  input  logic [1:0]                rq_in_valid,
  input  logic [2*WORD_W-1:0]       rq_in_word,
  output logic [1:0]                rq_out_valid,
  output logic [2*WORD_W-1:0]       rq_out_word,
  input  logic [1:0]                own_request_valid,
  input  logic [WORD_W-1:0]         own_request_word,

  // landed chain
  input  logic [2*LANDED_LANE_W-1:0] ld_in,
  output logic [2*LANDED_LANE_W-1:0] ld_out,
  input  logic [2*LANDED_LANE_W-1:0] own_landed,

  // acknowledge chain
  input  logic [2*ACK_LANE_W-1:0]   ak_in,
  output logic [2*ACK_LANE_W-1:0]   ak_out,
  input  logic [1:0]                ack_push,
  input  logic [2*ACK_LANE_W-3:0]   ack_data,
  output logic                      ack_space,

  // fill chain
  input  logic [2*FILL_LANE_W-1:0]  fl_in,
  output logic [2*FILL_LANE_W-1:0]  fl_out,
  output logic [1:0]                fill_valid,
  output logic [2*ENTRY_W-1:0]      fill_entry,
  output logic [1:0]                fill_req
);

  localparam int DELAY_STAGES = 4;
  localparam int REPORT_W     = LANDED_LANE_W / 2;
  localparam int REPORTS      = 4;
  localparam int ACK_W        = ACK_LANE_W - 1;
  localparam int ACK_DEPTH    = 8;
  localparam int ACK_PTR_W    = 3;

  // ---------------------------------------------------------------------------
  // Input pin registers
  // ---------------------------------------------------------------------------

  logic [1:0]                 rq_in_valid_q;
  logic [2*WORD_W-1:0]        rq_in_word_q;
  logic [REPORTS-1:0]         ld_in_valid_q;
  logic [2*LANDED_LANE_W-1:0] ld_in_q;
  logic [1:0]                 ak_in_valid_q;
  logic [2*ACK_LANE_W-1:0]    ak_in_q;
  logic [1:0]                 fl_in_valid_q;
  logic [2*FILL_LANE_W-1:0]   fl_in_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_in_valid_q <= '0;
      ld_in_valid_q <= '0;
      ak_in_valid_q <= '0;
      fl_in_valid_q <= '0;
    end else begin
      rq_in_valid_q <= rq_in_valid;
      for (int r = 0; r < REPORTS; r++) begin
        ld_in_valid_q[r] <= ld_in[REPORT_W*r+REPORT_W-1];
      end
      for (int j = 0; j < 2; j++) begin
        ak_in_valid_q[j] <= ak_in[ACK_LANE_W*j+ACK_LANE_W-1];
        fl_in_valid_q[j] <= fl_in[FILL_LANE_W*j+FILL_LANE_W-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rq_in_word_q <= rq_in_word;
    ld_in_q      <= ld_in;
    ak_in_q      <= ak_in;
    fl_in_q      <= fl_in;
  end

  // ---------------------------------------------------------------------------
  // Request chain
  // ---------------------------------------------------------------------------

  // Both words are masked by their valid bits, so an idle lane carries zeros and
  // the centre can OR the west and east chains.
  always_ff @(posedge clk) begin
    if (rst) begin
      rq_out_valid <= '0;
    end else begin
      rq_out_valid <= rq_in_valid_q | own_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      rq_out_word[WORD_W*j +: WORD_W] <= (rq_in_word_q[WORD_W*j +: WORD_W] & {WORD_W{rq_in_valid_q[j]}})
                                       | (own_request_word & {WORD_W{own_request_valid[j]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Fill chain
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fl_out[FILL_LANE_W-1]   <= 1'b0;
      fl_out[2*FILL_LANE_W-1] <= 1'b0;
    end else begin
      fl_out[FILL_LANE_W-1]   <= fl_in_valid_q[0];
      fl_out[2*FILL_LANE_W-1] <= fl_in_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    fl_out[FILL_LANE_W-2:0]             <= fl_in_q[FILL_LANE_W-2:0];
    fl_out[2*FILL_LANE_W-2:FILL_LANE_W] <= fl_in_q[2*FILL_LANE_W-2:FILL_LANE_W];
  end

  // own lanes, then two cycles for every missing hop to the fixed apply cycle
  logic [1:0]         fill_delay_valid [DELAY_STAGES+1];
  logic [ENTRY_W-1:0] fill_delay_entry [DELAY_STAGES+1][2];
  logic [1:0]         fill_delay_req [DELAY_STAGES+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k <= DELAY_STAGES; k++) begin
        fill_delay_valid[k] <= '0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        fill_delay_valid[0][j] <= fl_in_valid_q[j]
                               && (fl_in_q[FILL_LANE_W*j+ENTRY_W+1 +: BANK_W] == bank_id);
      end
      for (int k = 1; k <= DELAY_STAGES; k++) begin
        fill_delay_valid[k] <= fill_delay_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      fill_delay_entry[0][j] <= fl_in_q[FILL_LANE_W*j+1 +: ENTRY_W];
      fill_delay_req[0][j]   <= fl_in_q[FILL_LANE_W*j];
    end
    for (int k = 1; k <= DELAY_STAGES; k++) begin
      fill_delay_entry[k] <= fill_delay_entry[k-1];
      fill_delay_req[k]   <= fill_delay_req[k-1];
    end
  end

  always_comb begin
    fill_valid = '0;
    fill_entry = '0;
    fill_req   = '0;
    for (int m = 0; m <= 2; m++) begin
      if (missing_hops == 2'(m)) begin
        fill_valid = fill_delay_valid[2*m];
        fill_entry = {fill_delay_entry[2*m][1], fill_delay_entry[2*m][0]};
        fill_req   = fill_delay_req[2*m];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Landed chain
  // ---------------------------------------------------------------------------

  // own reports, two cycles for every missing hop
  logic [REPORTS-1:0]          landed_delay_valid [DELAY_STAGES+1];
  logic [2*LANDED_LANE_W-1:0]  landed_delay [DELAY_STAGES+1];

  always_comb begin
    landed_delay[0] = own_landed;
    for (int r = 0; r < REPORTS; r++) begin
      landed_delay_valid[0][r] = own_landed[REPORT_W*r+REPORT_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= DELAY_STAGES; k++) begin
        landed_delay_valid[k] <= '0;
      end
    end else begin
      for (int k = 1; k <= DELAY_STAGES; k++) begin
        landed_delay_valid[k] <= landed_delay_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= DELAY_STAGES; k++) begin
      landed_delay[k] <= landed_delay[k-1];
    end
  end

  logic [REPORTS-1:0]         own_landed_valid;
  logic [2*LANDED_LANE_W-1:0] own_landed_delayed;

  always_comb begin
    own_landed_valid   = '0;
    own_landed_delayed = '0;
    for (int m = 0; m <= 2; m++) begin
      if (missing_hops == 2'(m)) begin
        own_landed_valid   = landed_delay_valid[2*m];
        own_landed_delayed = landed_delay[2*m];
      end
    end
  end

  // hop register, reports masked by their valid bits
  always_ff @(posedge clk) begin
    for (int r = 0; r < REPORTS; r++) begin
      if (rst) begin
        ld_out[REPORT_W*r+REPORT_W-1] <= 1'b0;
      end else begin
        ld_out[REPORT_W*r+REPORT_W-1] <= ld_in_valid_q[r] || own_landed_valid[r];
      end
      ld_out[REPORT_W*r +: REPORT_W-1] <= (ld_in_q[REPORT_W*r +: REPORT_W-1] & {(REPORT_W-1){ld_in_valid_q[r]}})
                                        | (own_landed_delayed[REPORT_W*r +: REPORT_W-1] & {(REPORT_W-1){own_landed_valid[r]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge queue and chain
  // ---------------------------------------------------------------------------

  logic [ACK_W-1:0]     ack_queue [ACK_DEPTH];
  logic [ACK_PTR_W-1:0] ack_write_pointer;
  logic [ACK_PTR_W-1:0] ack_read_pointer;
  logic [ACK_PTR_W:0]   ack_count;

  // oldest acks into lanes that arrive empty, lane 0 first
  logic             insert [2];
  logic [ACK_W-1:0] insert_data [2];
  logic [1:0]       pop_count;

  always_comb begin
    insert[0]      = !ak_in_valid_q[0] && (ack_count != 0);
    insert[1]      = !ak_in_valid_q[1] && (ak_in_valid_q[0] ? (ack_count != 0) : (ack_count >= 2));
    insert_data[0] = ack_queue[ack_read_pointer];
    insert_data[1] = ak_in_valid_q[0] ? ack_queue[ack_read_pointer] : ack_queue[ack_read_pointer + 1'b1];
    pop_count      = 2'(insert[0]) + 2'(insert[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ak_out[ACK_LANE_W-1]   <= 1'b0;
      ak_out[2*ACK_LANE_W-1] <= 1'b0;
    end else begin
      ak_out[ACK_LANE_W-1]   <= ak_in_valid_q[0] || insert[0];
      ak_out[2*ACK_LANE_W-1] <= ak_in_valid_q[1] || insert[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      ak_out[ACK_LANE_W*j +: ACK_W] <= ak_in_valid_q[j] ? ak_in_q[ACK_LANE_W*j +: ACK_W] : insert_data[j];
    end
  end

  // pushes from stage 3
  logic [ACK_PTR_W-1:0] push_address [2];
  logic [1:0]           push_count;

  always_comb begin
    push_address[0] = ack_write_pointer;
    push_address[1] = ack_write_pointer + ACK_PTR_W'(ack_push[0]);
    push_count      = 2'(ack_push[0]) + 2'(ack_push[1]);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (ack_push[j]) begin
        ack_queue[push_address[j]] <= ack_data[ACK_W*j +: ACK_W];
      end
    end
  end

  logic [ACK_PTR_W:0] ack_count_next;

  assign ack_count_next = ack_count + (ACK_PTR_W+1)'(push_count) - (ACK_PTR_W+1)'(pop_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_write_pointer <= '0;
      ack_read_pointer  <= '0;
      ack_count         <= '0;
      ack_space         <= 1'b1;
    end else begin
      ack_write_pointer <= ack_write_pointer + ACK_PTR_W'(push_count);
      ack_read_pointer  <= ack_read_pointer + ACK_PTR_W'(pop_count);
      ack_count         <= ack_count_next;
      ack_space         <= ack_count_next <= (ACK_PTR_W+1)'(ACK_DEPTH - 2);
    end
  end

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
      assert ((rq_in_valid_q & own_request_valid) == '0);
      assert (!(|ld_in_valid_q[1:0] && |own_landed_valid[1:0]));
      assert (!(|ld_in_valid_q[3:2] && |own_landed_valid[3:2]));
      assert (push_count == 0 || ack_space);
    end
  end
`endif

endmodule
