# ------------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ------------------------------------------------------------------------------

# The ECO stage reads the routed stage and writes eco. The reduced top's
# trim stage (flow/trim.tcl) runs this script on the ECO stage's database
# with trim_stage set, and writes trim.
source [file join [file dirname [info script]] common.tcl]

set trim [info exists ::trim_stage]
set stage_in  [expr {$trim ? "eco" : "route"}]
set stage_out [expr {$trim ? "trim" : "eco"}]
set ::current_files $stage_in
set ::clock_tree_built 1
read_stage $stage_in
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage_in.spef
if {!$trim} {
  run_hooks eco
}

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
  global build_dir platform stage_out
  write_stage $stage_out
  set ::current_files $stage_out
  set violations 0
  set file [open $build_dir/${stage_out}_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
  puts "router violations: $violations"
  puts "antenna violations: [check_antennas -report_file $build_dir/${stage_out}_antennas.rpt]"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$stage_out.spef
  read_spef $build_dir/$stage_out.spef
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
  read_spef $build_dir/$stage_in.spef
  puts [format "constraints on extracted wires: setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  if {$trim} {
    source $flow_dir/settings/pfe_top_reduced_trim.tcl
  } else {
    run_hooks reduced_eco
  }
}

# The place-and-route tool's extraction and sign-off's disagree on the
# reduced top: on the layout of run R109 the tool read the lookup paths into
# u_bank0 up to 23 ps better than sign-off, chiefly through the top's clock
# trunk, and the arbiter's paths about 13 ps worse, so that the router's
# repair ended on the wrong paths (sign-off -15.6 ps and 7 slew pins, run
# R110, against -16.1 ps on other ends in the flow). Its last rounds are
# therefore judged on the parasitics of sign-off's own extractor
# (flow/extract.tcl), which give sign-off's slack to 0.1 ps (run R111).
proc read_signoff_parasitics {} {
  global build_dir flow_dir
  set def  $build_dir/extract.def
  set spef $build_dir/extract.spef
  file delete -force $spef
  write_def $def
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  exec {*}$::env(EXTRACT_RUN) $flow_dir/extract.tcl >& $build_dir/extract.log
  if {![file exists $spef]} {
    error "sign-off extraction wrote no $spef"
  }
  read_spef $spef
  file delete -force $def
  puts [format "sign-off extraction: setup %.1f ps, hold %.1f ps, limit faults %d" \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

# Drivers of pins over their slew limit, less the margin (%), take the next
# stronger cell of their kind, up to three steps, while the pin stays over.
# The kit's names give kind, strength and threshold: BUFx12f_ASAP7_75t_SL.
proc cell_strength {name} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_(ASAP7_75t_[A-Z]+)$} $name -> kind whole part suffix flavor]} {
    return ""
  }
  set strength [expr {$whole + ($part eq "" ? 0 : "0.[string range $part 1 end]")}]
  return [list $kind $strength $suffix $flavor]
}

proc upsize_slew_drivers {margin} {
  global build_dir dont_use_cells
  set report $build_dir/trim_slew.rpt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set pins $pin $limit
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew report: unread line '$line'"
    }
  }
  set sized 0
  dict for {pin limit} $pins {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set port [get_ports -quiet -of_objects $net]
    # An input port's driver is outside: the cell that it drives alone moves
    # to the port, so that the port's wire shortens (scan_in[51], run R111).
    if {[llength $driver] == 0 && [llength $port] == 1 && [llength [get_pins -of_objects $net]] == 1} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
      set bterm [[ord::get_db_block] findBTerm [get_name $port]]
      set box [$bterm getBBox]
      set core [[ord::get_db_block] getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      lappend ::moved_cells [$inst getName]
      puts "eco: $pin on the wire of port [get_name $port], [$inst getName] moved to it"
      continue
    }
    if {[llength $driver] != 1} {
      puts "eco: slew pin $pin has no single driver, left"
      continue
    }
    set inst [get_cells -of_objects $driver]
    for {set step 0} {$step < 3} {incr step} {
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew <= $limit * (1 - $margin / 100.0)} {
        break
      }
      set master [get_property $inst ref_name]
      set here [cell_strength $master]
      if {$here eq ""} {
        break
      }
      lassign $here kind strength suffix flavor
      set best ""
      foreach cell [get_lib_cells -quiet */${kind}x*_$flavor] {
        set name [get_name $cell]
        set other [cell_strength $name]
        if {$other eq "" || [lindex $other 0] ne $kind || [lindex $other 1] <= $strength} {
          continue
        }
        set barred 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern $name]} {
            set barred 1
          }
        }
        if {$barred} {
          continue
        }
        if {$best eq "" || [lindex $other 1] < [lindex [cell_strength $best] 1]} {
          set best $name
        }
      }
      if {$best eq ""} {
        break
      }
      replace_cell $inst $best
      incr sized
      puts [format "eco: %s at %.1f ps over %.1f, driver %s from %s to %s" \
        $pin $slew $limit [get_full_name $inst] $master $best]
    }
  }
  puts "eco: [dict size $pins] pins over their slew limit, $sized drivers sized up"
}

# Cells of the kit's threshold flavours share their layout, so a cell on a
# late path can take a faster flavour on the routed database without a new
# wire, and sign-off's parasitics stay exact. Before each reading is judged,
# every cell on the worst path of each end under the aim takes the fastest
# flavour whose cell has the same outline and pins, unless that breaks hold;
# R112's best round missed by 0.5 ps on two ends whose paths held a cell of
# the middle flavour and registers of the slowest.
proc same_layout {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  foreach term [$master getMTerms] {
    set twin [$other findMTerm [$term getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set boxes [lsort [lmap pin [$term getMPins] {lmap box [$pin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }}]]
    set twin_boxes [lsort [lmap pin [$twin getMPins] {lmap box [$pin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }}]]
    if {$boxes ne $twin_boxes} {
      return 0
    }
  }
  return [expr {[llength [$master getMTerms]] == [llength [$other getMTerms]]}]
}

proc swap_late_flavors {aim} {
  global threshold_flavors
  set db [ord::get_db]
  set hold_floor [expr {min(0.0, [sta::worst_slack -min])}]
  set swapped 0
  set kept_back 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $aim] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set master_name [get_property $cell ref_name]
        if {![regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavor]} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set setup_now [sta::worst_slack -max]
        # fastest first: the flavours in the order that the settings give,
        # slowest first
        foreach other_flavor [lreverse $threshold_flavors] {
          set other_name [string map [list _ASAP7_75t_$flavor _ASAP7_75t_$other_flavor] $master_name]
          if {$other_name eq $master_name} {
            break
          }
          set other [$db findMaster $other_name]
          if {$other eq "NULL" || ![same_layout [$inst getMaster] $other]} {
            continue
          }
          replace_cell $cell $other_name
          if {[sta::worst_slack -min] < $hold_floor || [sta::worst_slack -max] < $setup_now - 0.05} {
            replace_cell $cell $master_name
            incr kept_back
            continue
          }
          incr swapped
          incr changed
          break
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  puts [format "eco: %d cells of late paths take a faster flavour (%d kept back for hold), setup %.1f ps, hold %.1f ps" \
    $swapped $kept_back [sta::worst_slack -max] [sta::worst_slack -min]]
  return $swapped
}

# A reading of the present layout on sign-off's parasitics, after the swaps
# of flavour, whose database is then written. Returns 1 when it meets the
# aim, hold and every limit.
proc trim_reading {round} {
  global build_dir stage_out trim_setup_aim
  read_signoff_parasitics
  if {[swap_late_flavors $trim_setup_aim]} {
    if {$::current_files ne $stage_out} {
      file copy -force $build_dir/$::current_files.spef $build_dir/$stage_out.spef
    }
    write_stage $stage_out
    set ::current_files $stage_out
  }
  return [note_trim_round $round]
}

# The reading of a trim round on sign-off's parasitics: its files are kept,
# and the best round so far is noted. Returns 1 when the round meets the
# aim, hold and every limit.
set trim_rounds_read {}
proc note_trim_round {round} {
  global build_dir trim_setup_aim trim_rounds_read best_round best_score stage_in stage_out
  set setup  [sta::worst_slack -max]
  set hold   [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach kind {odb def spef} {
    file copy -force $build_dir/$::current_files.$kind $build_dir/trim_round$round.$kind
  }
  lappend trim_rounds_read [list $round [format %.1f $setup] [format %.1f $hold] $limits]
  set score [expr {min($setup, $hold) - 1000.0 * $limits}]
  if {$best_round eq "" || $score > $best_score} {
    set best_round $round
    set best_score $score
  }
  return [expr {$setup >= $trim_setup_aim && $hold >= 0 && $limits == 0}]
}

# Ends that still miss the hold margin after the repair get a buffer before
# the pin, up to a count each, placed at the pin.
proc buffer_hold_pins {cell count margin} {
  set added 0
  for {set pass 0} {$pass < $count} {incr pass} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path_end endpoint]
      if {[get_property $path_end slack] < $margin && [llength [get_pins -quiet $pin]]} {
        lappend pins [get_full_name $pin]
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach name [lsort -unique $pins] {
      set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_pin -net_name hold_pin \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      incr added
    }
  }
  puts "eco: $added buffers before pins that missed hold"
}

# A routed database that meets both margins and every slew and load limit,
# with a buffer at every input, passes through unchanged.
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set bare_inputs  [llength [bare_input_nets]]
puts "routed limit faults: $limit_faults, inputs without a buffer: $bare_inputs"
if {$eco_repaired} {
  puts "eco: repaired by the router"
  close_eco_round
} elseif {!$trim && $setup_before >= 0 && $hold_before >= 0 && $limit_faults == 0 && $bare_inputs == 0} {
  puts "eco: nothing to repair"
  write_stage eco
  file copy -force $build_dir/route.spef $build_dir/eco.spef
} else {
  # Each round repairs, routes the touched nets again and extracts. A new
  # round starts only while setup or hold still misses, since the repair of
  # one round moves the worst launchers (run R48: after one round every
  # miss started at one register of the credit table).
  # After the router's repair, the rounds below repair on sign-off's
  # parasitics (trim rounds), aiming at their own setup margin, and stop
  # once that reading meets it, hold and every limit.
  set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
  set round_margin $eco_setup_margin
  set ::skewed_registers {}
  if {$trim} {
    set rounds $trim_rounds
    set round_margin $trim_setup_margin
  }
  set best_round ""
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$trim} {
      if {[trim_reading [expr {$round - 1}]]} {
        puts "eco: sign-off extraction meets setup, hold and the limits"
        break
      }
    }
    puts "eco: round $round"
    set ::moved_cells {}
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
    if {[info exists skew_min_paths] && [sta::worst_slack -max] < ($trim ? $round_margin : 0)} {
      set starts {}
      foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$trim ? $round_margin : 0}]] {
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
        # A trim round moves a register's clock once, and only where the
        # paths that it starts keep hold room for the earlier launch: the
        # first trial moved one register twice, and its scan successor then
        # missed hold by 7.7 ps at sign-off's extraction (run R111).
        if {$trim} {
          set hold_room [lindex [lsort -real [lmap pin [get_pins -of_objects $cell -filter "direction == output"] {
            get_property $pin slack_min
          }]] 0]
          if {$name in $::skewed_registers || $hold_room eq "" || $hold_room < $skew_hold_room} {
            continue
          }
          lappend ::skewed_registers $name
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
    # A trim round changes few cells: the band has no tracks for more. With
    # the repair of every limit in hand, the first trial round rebuffered
    # 1,329 nets, took 696 hold buffers and left 19,942 router faults (run
    # R111). It sizes up only the drivers of pins over their slew limit.
    if {$trim} {
      upsize_slew_drivers $trim_slew_margin
    } else {
      repair_design -slew_margin $slew_margin -case_ports
    }
    if {[llength $held_ports]} {
      set_case_analysis 0 $held_ports
    }
    repair_timing -setup -setup_margin $round_margin
    repair_timing -hold -hold_margin [expr {$trim ? $trim_hold_margin : $hold_margin}]
    if {$trim} {
      buffer_hold_pins $hold_pin_cell $hold_pin_buffers 0
    }
    buffer_bare_inputs $port_buffer_cell

    # Only new and resized cells are legalised. The rest stay locked where
    # they are, so that their wires stand.
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && $name ni $::moved_cells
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

    global_route -end_incremental -congestion_report_file $build_dir/${stage_out}_congestion.rpt

    detailed_route \
      -output_drc           $build_dir/${stage_out}_drc.rpt \
      -droute_end_iter      $route_iterations \
      -bottom_routing_layer $bottom_layer \
      -top_routing_layer    $top_layer \
      -verbose 1

    close_eco_round
    puts [format "eco: round %d ends at setup %.1f ps, hold %.1f ps" \
      $round [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$trim && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
      break
    }
  }
  if {$trim} {
    if {$round > $rounds} {
      trim_reading $rounds
    }
    # The round with the best reading on sign-off's parasitics stands.
    foreach kind {odb def spef} {
      file copy -force $build_dir/trim_round$best_round.$kind $build_dir/$stage_out.$kind
    }
    if {$best_round ne [lindex $trim_rounds_read end 0]} {
      puts "eco: keeps round $best_round, the best on sign-off's parasitics; the reports below are of the last round"
    }
    puts "eco: trim rounds on sign-off's parasitics (round setup hold limits): $trim_rounds_read"
  }
}

report_stage_timing $stage_out
