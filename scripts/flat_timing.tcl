# ------------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across the hierarchy, one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

set modes      [setting MODES "func shift"]
set path_count [setting PATH_COUNT 5]

read_corner_views
read_netlists

# ------------------------------------------------------------------------------
# Parasitic annotation
# ------------------------------------------------------------------------------

# Drivers without loads need no parasitics and are left out. Any other
# driver that the files miss in whole or in part fails the check, since its
# wire would be timed as ideal.
proc unannotated_loaded_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set found {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ } $line]} {
      set listing 1
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq "" || [string match {\[*} $name]} {
      continue
    }
    set object [object_of $name]
    if {$object eq ""} {
      give_up "annotation report names '$name', which the design lacks"
    }
    if {[has_loads $object]} {
      lappend found $name
    }
  }
  return $found
}

# worst slack of the paths through a set of pins
proc worst_through {pins delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -through $pins -format end -digits 1]
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

set rows        {}
set setup_worst {}
set hold_worst  {}
set crossings   {}
foreach mode $modes {
  load_mode $mode
  if {![info exists unannotated]} {
    set unannotated [unannotated_loaded_drivers]
  }

  set setup      [last_number {report_worst_slack -max -digits 1}]
  set setup_tns  [last_number {report_tns -max -digits 1}]
  set hold       [last_number {report_worst_slack -min -digits 1}]
  set hold_tns   [last_number {report_tns -min -digits 1}]
  dict set setup_worst $mode $setup
  dict set hold_worst  $mode $hold
  lappend rows [format "%-6s %10.1f %12.1f %10.1f %12.1f" $mode $setup $setup_tns $hold $hold_tns]

  # paths that enter or leave a partition
  foreach instance [partition_instances] {
    set pins [get_pins -of_objects $instance]
    dict set crossings $mode [get_full_name $instance] \
      [list [worst_through $pins max] [worst_through $pins min]]
  }

  set paths $report_dir/flat_timing_${corner_name}_$mode.paths
  report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -digits 1 > $paths
  report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -digits 1 >> $paths
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set summary [open $report_dir/flat_timing_$corner_name.rpt w]
puts $summary "flat timing of $design at $corner_name ([llength [partition_instances]] instances of $partition)"
puts $summary ""
puts $summary "worst and total slack (ps)"
puts $summary [format "%-6s %10s %12s %10s %12s" mode setup_wns setup_tns hold_wns hold_tns]
puts $summary [join $rows "\n"]

if {[dict size $crossings]} {
  puts $summary ""
  puts $summary "worst slack of paths through each partition's pins"
  puts $summary [format "%-6s %-10s %10s %10s" mode instance setup hold]
  dict for {mode instances} $crossings {
    dict for {instance slacks} $instances {
      puts $summary [format "%-6s %-10s %10s %10s" $mode $instance {*}$slacks]
    }
  }
}

puts $summary ""
puts $summary "[llength $unannotated] loaded drivers without parasitics"
foreach name $unannotated {
  puts $summary "  $name"
}
close $summary

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

proc mode_figures {worst} {
  join [lmap {mode slack} $worst {format "%s %.1f ps" $mode $slack}] ", "
}

set setup [tcl::mathfunc::min {*}[dict values $setup_worst]]
set hold  [tcl::mathfunc::min {*}[dict values $hold_worst]]
verdict [expr {$setup >= 0}] "flat setup at $corner_name, [mode_figures $setup_worst]" \
  ${level}_flat_${corner_name}_setup_slack
verdict [expr {$hold >= 0}] "flat hold at $corner_name, [mode_figures $hold_worst]" \
  ${level}_flat_${corner_name}_hold_slack
verdict [expr {[llength $unannotated] == 0}] \
  "[llength $unannotated] loaded drivers without parasitics at $corner_name" ${level}_flat_parasitics
foreach name [lrange $unannotated 0 9] {
  puts "      $name"
}

if {$failures} {
  puts "flat_timing $design $corner_name: $failures failed"
  exit 1
}
puts "flat_timing $design $corner_name: all passed"
exit 0
