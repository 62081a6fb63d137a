# ------------------------------------------------------------------------------
# pfe_top_reduced_place.tcl  Repair settings of the reduced top
# ------------------------------------------------------------------------------

# The reduced top keeps the base's logic, so repair may only size and buffer:
# no pin swaps, no rebuilt cones and no copied clock gates. The tool keeps the
# setting in the database for every later stage of the reduced top.
set_opt_config -keep_logic 1
