# -----------------------------------------------------------------------------
# pfe_top.func.sdc  Functional constraints with some clock leaves slowed
# -----------------------------------------------------------------------------

source constraints/pfe_top.func.sdc

# =============================================================================
# Slow leaves
# =============================================================================

# A share of the top's clock leaf buffers is timed four times slower, so
# that the port registers on them arrive far from the rest.
set slow_leaves [get_cells clkbuf_leaf_1*]
set_timing_derate -early -cell_delay 4.0 $slow_leaves
set_timing_derate -late  -cell_delay 4.0 $slow_leaves
