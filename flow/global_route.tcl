# ------------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on its wires
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]
run_hooks global_route

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# First route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $build_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------

# The reduced top keeps the base's routed netlist, whose nets already meet
# their limits on routed wires, and repair_design against the wires that
# routing may add gave 17,000 to 19,000 of its nets a buffer, twice the
# base's 8,322, so that the incremental route overflowed (runs R56 and R73).
# Its limits are repaired in the ECO stage on the routed wires.
global_route -start_incremental
if {![info exists revision] || $revision ne "reduced"} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing global_route
puts "antenna violations: [check_antennas]"

write_stage global_route
