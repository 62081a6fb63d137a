// -----------------------------------------------------------------------------
// pfe_ring_node.sv  Register ring node and crossing to the core
// -----------------------------------------------------------------------------

module pfe_ring_node
  import pfe_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_rst,

  // ring
  input  logic                    ring_in_valid,
  input  logic [RING_W-1:0]       ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_W-1:0]       ring_out_data,

  // core reset, from a core-clock flop
  input  logic                    core_rst,

  // register file handshake
  output logic                    cfg_request,
  output logic                    cfg_write,
  output logic [REG_ADDR_W-1:0]   cfg_address,
  output logic [REG_DATA_W-1:0]   cfg_write_data,
  input  logic                    cfg_acknowledge,
  input  logic [REG_DATA_W-1:0]   cfg_read_data,
  input  logic                    cfg_error,
  input  logic                    cfg_in_reset
);

  // highest mapped register address
  localparam logic [REG_ADDR_W-1:0] LAST_ADDRESS = 8'h06;

  // ===========================================================================
  // Crossings
  // ===========================================================================

  // Both start at 1 after a ring reset. The node then assumes the core is in
  // reset, and waits for a stale acknowledge to fall before a new request.
  logic core_in_reset;
  logic acknowledge_seen;

  pfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (core_rst),
    .sync_out (core_in_reset)
  );

  pfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (cfg_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // ===========================================================================
  // Input register and packet fields
  // ===========================================================================

  logic              in_valid;
  logic [RING_W-1:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  logic [HOP_W-1:0]      hop;
  logic                  is_response;
  logic                  is_write;
  logic [REG_ADDR_W-1:0] address;
  logic [REG_DATA_W-1:0] data;
  logic                  forward;
  logic                  local_request;
  logic                  answer_now;

  assign hop         = in_data[39:37];
  assign is_response = in_data[36];
  assign is_write    = in_data[35];
  assign address     = in_data[31:24];
  assign data        = in_data[23:0];

  assign forward       = in_valid & (is_response | (hop != '0));
  assign local_request = in_valid & ~is_response & (hop == '0);
  assign answer_now    = local_request & core_in_reset;

  // ===========================================================================
  // Handshake
  // ===========================================================================

  // A request is held from the cycle it is taken until its answer is sent.
  // A second local request in that time breaks the one-transaction rule and is
  // dropped.
  logic held;
  logic start;
  logic capture;

  assign start   = local_request & ~core_in_reset & ~held;
  assign capture = cfg_request & acknowledge_seen & ~forward & ~answer_now;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held        <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      if (start) begin
        held <= 1'b1;
      end else if (capture) begin
        held <= 1'b0;
      end
      if (capture) begin
        cfg_request <= 1'b0;
      end else if (held & ~acknowledge_seen) begin
        cfg_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      cfg_write      <= is_write;
      cfg_address    <= address;
      cfg_write_data <= data;
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic unmapped;

  assign unmapped = (address > LAST_ADDRESS);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward | answer_now | capture;
    end
  end

  // packet: hop, response, write, error, in reset, reserved, address, data
  always_ff @(posedge ring_clk) begin
    if (forward & is_response) begin
      ring_out_data <= in_data;
    end else if (forward) begin
      ring_out_data <= {hop - HOP_W'(1), in_data[36:0]};
    end else if (answer_now) begin
      ring_out_data <= {hop, 1'b1, is_write, unmapped, 1'b1, 1'b0, address, {REG_DATA_W{1'b0}}};
    end else if (capture) begin
      ring_out_data <= {HOP_W'(0), 1'b1, cfg_write, cfg_error, cfg_in_reset, 1'b0, cfg_address, cfg_read_data};
    end
  end

endmodule
