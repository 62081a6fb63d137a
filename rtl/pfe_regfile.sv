// -----------------------------------------------------------------------------
// pfe_regfile.sv  Core-domain registers and event counters
// -----------------------------------------------------------------------------

module pfe_regfile
  import pfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // ring request, held stable by the ring node while cfg_request is high
  input  logic                    cfg_request,
  input  logic                    cfg_write,
  input  logic [REG_ADDR_W-1:0]   cfg_address,
  input  logic [REG_DATA_W-1:0]   cfg_write_data,
  output logic                    cfg_acknowledge,
  output logic [REG_DATA_W-1:0]   cfg_read_data,
  output logic                    cfg_error,
  output logic                    cfg_in_reset,

  // events and status
  input  logic                    accepted,
  input  logic                    retired,
  input  logic [1:0]              req_sent,
  input  logic [5:0]              busy_count,
  input  logic                    engine_idle,

  // credit table load
  output logic                    credit_load,
  output logic [CREDIT_W-1:0]     credit_init
);

  localparam logic [REG_DATA_W-1:0] BLOCK_ID = 24'h50FE01;

  // register map
  localparam logic [REG_ADDR_W-1:0] ADDR_ID           = 8'h00;
  localparam logic [REG_ADDR_W-1:0] ADDR_CREDIT_INIT  = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS       = 8'h02;
  localparam logic [REG_ADDR_W-1:0] ADDR_DESC_COUNT   = 8'h03;
  localparam logic [REG_ADDR_W-1:0] ADDR_RETIRE_COUNT = 8'h04;
  localparam logic [REG_ADDR_W-1:0] ADDR_REQ_COUNT    = 8'h05;
  localparam logic [REG_ADDR_W-1:0] ADDR_SCRATCH      = 8'h06;

  // ===========================================================================
  // Handshake
  // ===========================================================================

  // The handshake flops take no core reset: a request that is open when the
  // core enters reset is still answered, with cfg_in_reset set, so the ring
  // never waits on a core held in reset. They settle once the ring node's
  // request is low, which its own reset ensures.
  logic request_seen;
  logic access;

  pfe_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cfg_request),
    .sync_out (request_seen)
  );

  assign access = request_seen & ~cfg_acknowledge;

  always_ff @(posedge clk) begin
    cfg_acknowledge <= request_seen;
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic                  write_enable;
  logic [REG_DATA_W-1:0] scratch;
  logic [REG_DATA_W-1:0] desc_count;
  logic [REG_DATA_W-1:0] retire_count;
  logic [REG_DATA_W-1:0] req_count;

  assign write_enable = access & cfg_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_init <= CREDIT_W'(CREDIT_INIT);
      credit_load <= 1'b0;
      scratch     <= '0;
    end else begin
      credit_load <= write_enable & (cfg_address == ADDR_CREDIT_INIT);
      if (write_enable & (cfg_address == ADDR_CREDIT_INIT)) begin
        credit_init <= cfg_write_data[CREDIT_W-1:0];
      end
      if (write_enable & (cfg_address == ADDR_SCRATCH)) begin
        scratch <= cfg_write_data;
      end
    end
  end

  // event registers
  // The events come from port registers at the die's edges, so they are
  // registered here before the counters' adders.
  logic       accepted_q;
  logic       retired_q;
  logic [1:0] req_sent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q <= 1'b0;
      retired_q  <= 1'b0;
      req_sent_q <= '0;
    end else begin
      accepted_q <= accepted;
      retired_q  <= retired;
      req_sent_q <= req_sent;
    end
  end

  // event counters, mod 2^24
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_count   <= '0;
      retire_count <= '0;
      req_count    <= '0;
    end else begin
      desc_count   <= desc_count + REG_DATA_W'(accepted_q);
      retire_count <= retire_count + REG_DATA_W'(retired_q);
      req_count    <= req_count + REG_DATA_W'(req_sent_q[0]) + REG_DATA_W'(req_sent_q[1]);
    end
  end

  // ===========================================================================
  // Read and response
  // ===========================================================================

  logic [REG_DATA_W-1:0] read_value;
  logic                  unmapped;

  always_comb begin
    read_value = '0;
    unmapped   = 1'b0;
    case (cfg_address)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CREDIT_INIT:  read_value = REG_DATA_W'(credit_init);
      ADDR_STATUS:       read_value = REG_DATA_W'({busy_count, 6'b0, engine_idle, 1'b0});
      ADDR_DESC_COUNT:   read_value = desc_count;
      ADDR_RETIRE_COUNT: read_value = retire_count;
      ADDR_REQ_COUNT:    read_value = req_count;
      ADDR_SCRATCH:      read_value = scratch;
      default:           unmapped = 1'b1;
    endcase
  end

  // Held until the next access, so the ring node samples it stable.
  always_ff @(posedge clk) begin
    if (access) begin
      cfg_error    <= unmapped;
      cfg_in_reset <= rst;
      if (rst | unmapped) begin
        cfg_read_data <= '0;
      end else if (cfg_write) begin
        cfg_read_data <= cfg_write_data;
      end else begin
        cfg_read_data <= read_value;
      end
    end
  end

endmodule
