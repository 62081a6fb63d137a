# ------------------------------------------------------------------------------
# pfe_top_reduced_trim.tcl  Settings of the reduced top's trim stage
# ------------------------------------------------------------------------------

# The reduced top's trim stage follows its ECO stage with rounds on the
# parasitics of sign-off's extractor (flow/trim.tcl, run R111). Only that stage
# reads this file, so that the stages before it keep their databases.

# At most this many rounds, each repairing setup to the margin (ps), hold to
# its margin (ps) and slew to its margin (% of the limit), until that
# reading meets the aim (ps), hold and every limit. Rerouting the touched
# nets moved the worst slack by up to 8 ps from round to round in the
# trials, so the stage keeps the best round that it has read.
set trim_rounds          8
set trim_setup_margin    5
set trim_setup_aim       1
set trim_hold_margin     2
set trim_slew_margin     3

# A register's clock moves up one level of the tree at most once, and only
# where the paths that it starts keep this hold room (ps). A room of 15 ps
# kept the lookup registers from moving, which the misses into u_bank0
# needed (trial rounds of run R111), so none is asked for; the hold that
# the move costs is repaired.
set skew_hold_room       0

# Ends that still miss hold after the repair, such as a register's scan
# successor on the same net as its late paths into the banks, get up to
# this many of this cell before the pin.
set hold_pin_cell       BUFx2_ASAP7_75t_R
set hold_pin_buffers     2
