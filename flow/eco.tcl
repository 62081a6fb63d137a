# ------------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage route
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef
run_hooks eco

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
lassign [split $routing_layers -] bottom_layer top_layer
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "routed slack: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A routed database that meets both margins passes through unchanged.
if {$setup_before >= 0 && $hold_before >= 0} {
  puts "eco: nothing to repair"
  write_stage eco
  file copy -force $build_dir/route.spef $build_dir/eco.spef
} else {
  # Cells that exist before the repair, with their masters and places, so that
  # the wires of every net whose pins changed or moved can be removed.
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells are legalised. The rest stay locked where
  # they are, so that their wires stand.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

  detailed_route \
    -output_drc           $build_dir/eco_drc.rpt \
    -droute_end_iter      $route_iterations \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose 1

  write_stage eco

  # router and antenna faults
  set violations 0
  set file [open $build_dir/eco_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
  puts "router violations: $violations"
  puts "antenna violations: [check_antennas -report_file $build_dir/eco_antennas.rpt]"

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef $build_dir/eco.spef
}

report_stage_timing eco
