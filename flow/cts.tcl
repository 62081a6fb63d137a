# ------------------------------------------------------------------------------
# cts.tcl  Clock trees and repair after them
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_stage place
run_hooks cts

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Register-file clock pins
# ------------------------------------------------------------------------------

set held_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend held_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Top branches
# ------------------------------------------------------------------------------

if {$design eq "pfe_top"} {
  set dbu [$block getDefUnits]

  # credit loop on one buffer at its centre
  set loop_pins [get_pins -of_objects [get_cells -filter is_sequential $credit_loop_cells] -filter "name == CLK"]
  set sum_x 0
  set sum_y 0
  foreach pin $loop_pins {
    lassign [lrange [[$block findITerm [get_full_name $pin]] getAvgXY] 1 2] x y
    incr sum_x $x
    incr sum_y $y
  }
  set loop_x [expr {$sum_x / [llength $loop_pins] / double($dbu)}]
  set loop_y [expr {$sum_y / [llength $loop_pins] / double($dbu)}]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins $loop_pins -location [list $loop_x $loop_y] \
    -buffer_name arbiter_clock -net_name clk_arbiter
  puts [format "clock tree: %d credit loop registers on one buffer at (%.1f, %.1f) um" [llength $loop_pins] $loop_x $loop_y]

  # own sinks beside the clock pin, the banks' clock pins left on the root
  set top_pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend top_pins $pin
    }
  }
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set top_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set top_y [expr {double([$pin_box yMin]) / $dbu - $top_branch_inset}]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins $top_pins -location [list $top_x $top_y] \
    -buffer_name top_clock -net_name clk_top
  puts [format "clock tree: %d top clock pins on one buffer at (%.1f, %.1f) um" [llength $top_pins] $top_x $top_y]
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Limits on skew and sink slew are options of the tool, so they come from the
# tool layer's CTS_OPTIONS.
set tool_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  {*}$tool_options

# ------------------------------------------------------------------------------
# Register-file clock pins on the register tree
# ------------------------------------------------------------------------------

# The leaves are found by walking the tree's buffers from the net that the
# pin left, so a leaf behind a clock gate is never taken.
proc register_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set has_register 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master_name]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
          set has_register 1
        }
      }
      if {$has_register} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return ""
}

# The pins hang on a copy of the nearest register leaf's buffer, driven from
# the leaf's own input, so that the leaf keeps its load. On the leaf itself
# they slowed its clock edge to 71 ps at TT (run R18).
proc sibling_leaf {leaf} {
  set block [ord::get_db_block]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_macro]
  set net [odb::dbNet_create $block [$leaf getName]_macro]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return $net
}

set siblings {}
set report [open $build_dir/macro_clock_pins.txt w]
foreach held $held_pins {
  lassign $held iterm root_name
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set nearest ""
  foreach leaf [register_leaves $root_name] {
    set location [driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "clock tree: no register leaf of $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $siblings [$nearest getName]]} {
    dict set siblings [$nearest getName] [sibling_leaf $nearest]
  }
  set leaf [dict get $siblings [$nearest getName]]
  $iterm connect $leaf
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts $report [format "%-48s %s" $pin_name [$leaf getName]]
  puts "macro clock pin: $pin_name on [$leaf getName]"
}
close $report
global_connect

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing cts
report_cts -out_file $build_dir/cts.rpt

write_stage cts
