# -----------------------------------------------------------------------------
# pfe_top.func.sdc  Functional constraints with the core clock far too fast
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# 400 ps against the specification's 952 ps, so that setup slack is negative
set clk_period 400
create_clock -name clk -period $clk_period [get_ports clk]

set ring_period 8000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# =============================================================================
# Mode
# =============================================================================

set_case_analysis 0 [get_ports scan_en]

source constraints/pfe_top.ports.sdc
