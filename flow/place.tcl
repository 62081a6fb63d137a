# ------------------------------------------------------------------------------
# place.tcl  Global placement, scan chains, repair and legalisation
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_stage pdn
run_hooks place

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "starting utilization: %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]

# ------------------------------------------------------------------------------
# Tied block inputs
# ------------------------------------------------------------------------------

# Synthesis ties every constant input to one tie cell, and repair then gives
# each pin a tie cell of its own. The chain inputs of the outer banks are tied
# at the die's edges, where some 180 such nets a bank overfill the narrow
# margin, and one tie cell for a whole bank edge broke the slew limit (run
# R22). So the tied inputs of each block are taken in groups of neighbouring
# pins, each with a tie cell of its own that placement puts next to them, kept
# from repair. Scan inputs are left to the chains.
set tied_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match TIE* [$master getName]]} {
        set box [$iterm getBBox]
        dict lappend tied_pins [list $inst $master [[$driver getMTerm] getName]] \
          [list $iterm [$box xMin] [$box yMin]]
      }
    }
  }
}

set old_nets {}
dict for {key pins} $tied_pins {
  lassign $key inst master output
  set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]
  set base [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]_[string tolower [string range [$master getName] 0 4]]
  set groups [expr {([llength $pins] + $tie_group_pins - 1) / $tie_group_pins}]
  for {set group 0} {$group < $groups} {incr group} {
    # The cell and its net take different names, since a netlist that gives a
    # cell and a wire one name cannot be read back.
    set name ${base}_$group
    set tie [odb::dbInst_create $block $master ${name}_cell]
    set net [odb::dbNet_create $block $name]
    [$tie findITerm $output] connect $net
    set members [lrange $pins [expr {$group * $tie_group_pins}] [expr {($group + 1) * $tie_group_pins - 1}]]
    foreach member $members {
      set iterm [lindex $member 0]
      dict set old_nets [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $net
    }
    set_dont_touch [get_nets $name]
  }
  puts [format "tied inputs: %-24s %4d pins, %3d tie cells" $base [llength $pins] $groups]
}
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {!$loads && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

source $flow_dir/port_registers.tcl

# ------------------------------------------------------------------------------
# Input buffers
# ------------------------------------------------------------------------------

# Some inputs meet gates on the way to their registers (valids masked by the
# reset), and every input that switches needs a buffer of its own at the pin.
buffer_ports -inputs

# ------------------------------------------------------------------------------
# First global placement and scan chains
# ------------------------------------------------------------------------------

# This placement only gives the flops places for the chain order, so it
# leaves timing out.
global_placement -density $place_density -skip_io

source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -incremental

# ------------------------------------------------------------------------------
# Repair at the slow corner
# ------------------------------------------------------------------------------

# Only the slow corner is loaded here.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns $repair_tns_share -max_passes $repair_passes

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1 > $build_dir/place_setup.rpt
report_design_area

# Logic levels count the cells that a path passes through after its start.
set path_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  lappend path_ends [list [get_property $path_end slack] $path_end]
}
set path_ends [lmap item [lsort -real -index 0 $path_ends] {lindex $item 1}]

set report [open $build_dir/place_paths.rpt w]
puts $report [format "%-4s %9s %6s  %-60s %s" rank slack_ps levels startpoint endpoint]
set rank 0
foreach path_end [lrange $path_ends 0 9] {
  set outputs 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
      incr outputs
    }
  }
  set start_pin [get_property $path_end startpoint]
  set levels [expr {[string first / [get_full_name $start_pin]] >= 0 ? $outputs - 1 : $outputs}]
  puts $report [format "%-4d %9.1f %6d  %-60s %s" [incr rank] [get_property $path_end slack] $levels \
    [get_full_name $start_pin] [get_full_name [get_property $path_end endpoint]]]
}
close $report

write_stage place
