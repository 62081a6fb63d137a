# -----------------------------------------------------------------------------
# pfe_top.func.sdc  Top-level constraints, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

set clk_period 952
create_clock -name clk -period $clk_period [get_ports clk]

set ring_period 8000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# =============================================================================
# Mode
# =============================================================================

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

source constraints/pfe_top.ports.sdc
