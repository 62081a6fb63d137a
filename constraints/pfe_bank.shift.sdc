# -----------------------------------------------------------------------------
# pfe_bank.shift.sdc  Bank partition constraints, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# =============================================================================
# Mode
# =============================================================================

# Shift mode holds scan shift on, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/pfe_bank.ports.sdc
