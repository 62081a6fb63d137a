# ------------------------------------------------------------------------------
# pfe_top_place.tcl  Repair settings of the top, kept in its database
# ------------------------------------------------------------------------------

# The band is a seventh full, so cell area is cheap against period, and the
# long lanes to the end banks get wider wires where tracks are free. Run R16
# ended global route with the lanes to u_bank0 and u_bank5 80 ps short, eleven
# small buffers on 404 um of wire, and the repair reporting that it stopped
# at its default price of area (RSZ-9933).
set_opt_config -area_per_period 20
set_opt_config -wide_late_nets 2
