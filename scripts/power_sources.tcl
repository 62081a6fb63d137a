# ------------------------------------------------------------------------------
# power_sources.tcl  Bump feed points into the top's sign-off file
# ------------------------------------------------------------------------------

# Usage: tclsh scripts/power_sources.tcl BUMP_SITES TOML
# Replaces everything from the [power] line to the end of TOML.

lassign $argv sites_file toml_file

set sources {VDD {} VSS {}}
set file [open $sites_file]
gets $file
while {[gets $file line] >= 0} {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line net x y
  dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $y]
}
close $file

set file [open $toml_file]
set text [read $file]
close $file
set start [string first "\n\[power\]\n" $text]
if {$start < 0} {
  error "power_sources: $toml_file has no \[power\] table"
}

set lines [list "\[power\]" {mode = "func"}]
dict for {net points} $sources {
  if {![llength $points]} {
    error "power_sources: no feed point for $net in $sites_file"
  }
  lappend lines "sources.$net = \["
  for {set first 0} {$first < [llength $points]} {incr first 6} {
    set group [join [lrange $points $first [expr {$first + 5}]] ", "]
    lappend lines "  $group[expr {$first + 6 < [llength $points] ? "," : ""}]"
  }
  lappend lines "\]"
}

set file [open $toml_file w]
puts -nonewline $file [string range $text 0 $start]
puts $file [join $lines \n]
close $file
puts "power_sources: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
