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

# The database, the router's and the antenna faults, and the extracted wires
# of a repaired layout.
proc close_eco_round {} {
  global build_dir platform
  write_stage eco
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

# The reduced top's band has too few free tracks for rounds whose changes are
# all routed at once: the rounds below left 26,609 to 50,137 router faults
# there (runs R83, R89, R90). Its repair is the router's own, called by the
# tool layer's hook of the stage: each round repairs on extracted wires,
# routes and extracts again, and is taken back if it leaves faults or gains
# too little (run R95). The hook sets eco_repaired and writes eco_drc.rpt.
# Port budgets count from the mean clock arrival, which the constraints find
# when they are read: read before the extracted wires, they set the reduced
# top's input paths 40 ps later than sign-off (run R101), so the reduced top
# reads them again on those wires before its repair.
set eco_repaired 0
if {[info exists revision] && $revision eq "reduced"} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $build_dir/route.spef
  puts [format "constraints on extracted wires: setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  run_hooks reduced_eco
}

# A routed database that meets both margins and every slew and load limit,
# with a buffer at every input, passes through unchanged.
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set bare_inputs  [llength [bare_input_nets]]
puts "routed limit faults: $limit_faults, inputs without a buffer: $bare_inputs"
if {$eco_repaired} {
  puts "eco: repaired by the router"
  close_eco_round
} elseif {$setup_before >= 0 && $hold_before >= 0 && $limit_faults == 0 && $bare_inputs == 0} {
  puts "eco: nothing to repair"
  write_stage eco
  file copy -force $build_dir/route.spef $build_dir/eco.spef
} else {
  # Each round repairs, routes the touched nets again and extracts. A new
  # round starts only while setup or hold still misses, since the repair of
  # one round moves the worst launchers (run R48: after one round every
  # miss started at one register of the credit table).
  set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
  for {set round 1} {$round <= $rounds} {incr round} {
    puts "eco: round $round"
    # Cells that exist before the repair, with their masters and places, so that
    # the wires of every net whose pins changed or moved can be removed.
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    global_route -start_incremental

    # Useful skew. A register that starts several setup misses, with room on
    # its own input, takes its clock from the net ahead of its leaf buffer, so
    # it launches a buffer's delay earlier. Nearly all misses of run R40 start
    # at one bid register of the arbiter, whose input had 335 ps to spare.
    set skewed_nets {}
    if {[info exists skew_min_paths] && [sta::worst_slack -max] < 0} {
      set starts {}
      foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
        if {$cell ne "" && [get_property $cell is_sequential]} {
          dict incr starts [get_full_name $cell]
        }
      }
      dict for {name count} $starts {
        set cell [get_cells $name]
        set inst [sta::sta_to_db_inst $cell]
        set data [get_pins -of_objects $cell -filter "direction == input"]
        set room [lindex [lsort -real [lmap pin $data {
          expr {[get_property $pin is_clock] ? 1e9 : [get_property $pin slack_max]}
        }]] 0]
        set clock_pin [lindex [lmap iterm [$inst getITerms] {
          if {![$iterm isClocked]} continue
          set iterm
        }] 0]
        if {$count < $skew_min_paths || $room < $skew_input_room || $clock_pin eq ""} {
          continue
        }
        set leaf [$clock_pin getNet]
        set buffer ""
        foreach iterm [$leaf getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
          }
        }
        if {$buffer eq ""} {
          continue
        }
        set parent [[$buffer findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $parent
        lappend skewed_nets $leaf $parent
        puts [format "eco: %s starts %d misses, clocked from %s (input slack %.1f ps)" \
          $name $count [$parent getName] $room]
      }
    }

    # The flow's constraints hold scan_en at 0, so the timer sees no slew on
    # its nets and repair leaves them alone. Sign-off times the shift mode
    # too, where 238 scan-enable pins ended at 403 ps against 320 ps (run
    # R49), so the scan enable is freed while the limits are repaired.
    set held_ports [get_ports -quiet scan_en]
    if {[llength $held_ports]} {
      unset_case_analysis $held_ports
    }
    repair_design -slew_margin $slew_margin -case_ports
    if {[llength $held_ports]} {
      set_case_analysis 0 $held_ports
    }
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    buffer_bare_inputs $port_buffer_cell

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
    foreach net $skewed_nets {
      dict set touched [$net getName] $net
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

    close_eco_round
    puts [format "eco: round %d ends at setup %.1f ps, hold %.1f ps" \
      $round [sta::worst_slack -max] [sta::worst_slack -min]]
    if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
      break
    }
  }
}

report_stage_timing eco
