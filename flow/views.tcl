# ------------------------------------------------------------------------------
# views.tcl  Abstract and timing view of the routed bank
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner a session, since a session with several corners loaded writes the
# slow clock-to-output into every view. The constraints leave out the port
# drivers here, which the timing model would otherwise add to every arc.
set ::timing_views 1
set ::clock_tree_built 1
set corner_name [dict get $corner_names $corner]
file mkdir $build_dir/views

# The top routes over the bank on M6, so the abstract blocks that layer only
# at the bank's own shapes, taken from a second abstract that keeps every
# shape as drawn, and over the strip of its north pins. Other layers stay
# blocked over the whole bank.
proc obstruction_lines {file_name} {
  set file  [open $file_name]
  set lines [split [read $file] \n]
  close $file
  set first [lsearch -regexp $lines {^\s*OBS\s*$}]
  set last  [lsearch -start $first -regexp $lines {^\s*END\s*$}]
  if {$first < 0 || $last < 0} {
    error "$file_name: no obstruction section"
  }
  return [list $lines $first $last]
}

proc layer_lines {lines first last layer} {
  set kept {}
  set inside 0
  for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set inside [expr {$name eq $layer}]
    }
    if {$inside} {
      lappend kept $line
    }
  }
  return $kept
}

proc inside_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 >= $u0 - 0.001 && $y0 >= $v0 - 0.001 && $x1 <= $u1 + 0.001 && $y1 <= $v1 + 0.001} {
      return 1
    }
  }
  return 0
}

proc open_layer_obstruction {lef_file shapes_file layer} {
  lassign [obstruction_lines $lef_file] lines first last
  lassign [obstruction_lines $shapes_file] shape_lines shape_first shape_last
  set body {}
  set inside 0
  for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set inside [expr {$name eq $layer}]
    }
    if {!$inside} {
      lappend body $line
    }
  }
  # Shapes that are the bank's own pins stay pins only.
  set pin_shapes {}
  set inside 0
  foreach line [lrange $lines 0 $first] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set inside [expr {$name eq $layer}]
    } elseif {$inside && [regexp {^\s*RECT\s+(.*?)\s*;} $line -> box]} {
      lappend pin_shapes $box
    }
  }
  set own {}
  foreach line [layer_lines $shape_lines $shape_first $shape_last $layer] {
    if {[regexp {^\s*RECT\s+(.*?)\s*;} $line -> box] && [inside_any $box $pin_shapes]} {
      continue
    }
    lappend own $line
  }
  if {[llength $own] == 1} {
    set own {}
  }
  if {[info exists ::north_m6_keepout]} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {![llength $own]} {
      lappend own "    LAYER $layer ;"
    }
    lappend own [format "     RECT  0 %.3f %.3f %.3f ;" [expr {[$die yMax] / double($dbu) - $::north_m6_keepout}] \
      [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  }
  set file [open $lef_file w]
  puts $file [join [concat [lrange $lines 0 $first] $body $own [lrange $lines $last end]] \n]
  close $file
  puts "abstract: $layer blocked by [llength [lsearch -all -regexp $own {RECT}]] own shapes"
}

read_stage final
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner_name $build_dir/views/$design.$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  write_abstract_lef -bloat_factor 0 $build_dir/views/$design.shapes.lef
  open_layer_obstruction $build_dir/views/$design.lef $build_dir/views/$design.shapes.lef M6
  file delete $build_dir/views/$design.shapes.lef
}
