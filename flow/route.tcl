# ------------------------------------------------------------------------------
# route.tcl  Detailed routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage global_route
set_propagated_clock [all_clocks]

set_routing_layers -signal $routing_layers -clock $clock_layers
lassign [split $routing_layers -] bottom_layer top_layer

# ------------------------------------------------------------------------------
# Readiness
# ------------------------------------------------------------------------------

# The global route stage fails on overflow, so only setup is judged here.
# ROUTE_SLACK_FLOOR lowers the floor for a run that only tries the flow.
if {[info exists ::env(ROUTE_SLACK_FLOOR)] && $::env(ROUTE_SLACK_FLOOR) ne ""} {
  set route_slack_floor $::env(ROUTE_SLACK_FLOOR)
}
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
puts [format "setup slack at global route: %.1f ps (floor %s ps)" $setup_slack $route_slack_floor]
if {$setup_slack < $route_slack_floor} {
  error "route: setup misses by [format %.1f [expr {-$setup_slack}]] ps at global route, past the floor of $route_slack_floor ps"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc           $build_dir/route_drc.rpt \
  -droute_end_iter      $route_iterations \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose 1

# The database is written before extraction, which drops the router's patches.
write_stage route

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set file [open $build_dir/route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}
puts "router violations: $violations"
puts "antenna violations: [check_antennas -report_file $build_dir/route_antennas.rpt]"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_stage_timing route
