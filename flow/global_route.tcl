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
# Reduced top: the late nets held short, and no repair
# ------------------------------------------------------------------------------

# In the reduced band the router takes nets of the worst paths round over the
# banks on M6 and M7 where the band's own tracks are full: the nets of the
# credit loop's worst path ran 753 um for 257 um between their pins (run
# R82), against 353 um in the base. The nets of the worst path of every end
# that misses setup here therefore get a greatest length of held_net_factor
# times the half perimeter of their pins plus held_net_extra um, in the tool
# layer's hook of the stage, and the die is routed again. Those nets go
# first and give way last (runs R99 and R101: -104.9 and -91.4 ps routed,
# against -127.7 ps in R82).
proc late_path_nets {count} {
  set file [file join $::build_dir late_paths.rpt]
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -slack_max 0 -fields {net} -format full > $file
  set stream [open $file]
  set nets {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s+(\S+) \(net\)$} $line -> name]} {
      dict set nets $name 1
    }
  }
  close $stream
  return [dict keys $nets]
}

if {[info exists revision] && $revision eq "reduced"} {
  set held_nets [late_path_nets $held_path_count]
  puts "held nets: [llength $held_nets] nets of the paths that miss setup"
  run_hooks reduced_global_route
  global_route -congestion_report_file $build_dir/congestion.rpt -verbose
  estimate_parasitics -global_routing
  puts "after the held route"
  report_worst_slack -max
  report_worst_slack -min
}

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------

# The reduced top keeps the base's routed netlist, whose nets already meet
# their limits on routed wires, and repair_design against the wires that
# routing may add gave 17,000 to 19,000 of its nets a buffer, twice the
# base's 8,322, so that the incremental route overflowed (runs R56 and R73).
# Without it the repair still gained only 2.1 ps of setup (R85), and the
# router's repair in the ECO stage reached -60.7 ps from R82's route, which
# had no repair at global route (R95), but stalled at -140.6 ps from R86's
# repaired one (R98), so the reduced top is not repaired here.
if {![info exists revision] || $revision ne "reduced"} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/congestion.rpt
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing global_route
puts "antenna violations: [check_antennas]"

write_stage global_route
