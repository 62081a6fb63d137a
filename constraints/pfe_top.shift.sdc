# -----------------------------------------------------------------------------
# pfe_top.shift.sdc  Top-level constraints, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# =============================================================================
# Mode
# =============================================================================

# Shift mode holds scan shift on, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/pfe_top.ports.sdc
