// -----------------------------------------------------------------------------
// pfe_tb_if.sv  Clocks, resets and ring input of the testbench
// -----------------------------------------------------------------------------

interface pfe_tb_if;

  logic                    clk           = 1'b0;
  logic                    ring_clk      = 1'b0;
  logic                    rst_n         = 1'b0;
  logic                    ring_rst_n    = 1'b0;
  logic                    ring_in_valid = 1'b0;
  logic [pfe_pkg::RING_W-1:0] ring_in_data = '0;

endinterface
