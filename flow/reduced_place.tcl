# ------------------------------------------------------------------------------
# reduced_place.tcl  Reduced top placed from the base's placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_stage pdn
run_hooks place
run_hooks reduced_place

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Base clock trees
# ------------------------------------------------------------------------------

# The base's tree buffers belong to the base's placement, so every buffer
# between a clock pin and its sinks is taken out, through the clock gates,
# and the clock tree stage builds the trees again.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}

set tree_buffers {}
set seen {}
while {[llength $clock_nets]} {
  set next {}
  foreach net $clock_nets {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend tree_buffers [$inst getName]
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend next $output
      }
    }
  }
  set clock_nets $next
}
if {[llength $tree_buffers]} {
  remove_buffers [get_cells $tree_buffers]
}
puts "clock tree: [llength $tree_buffers] buffers of the base removed"

# ------------------------------------------------------------------------------
# Base placement and port register regions
# ------------------------------------------------------------------------------

# Every cell keeps its base place across the band, and the band's rows are
# pressed together in height: a cell's height above the band's lowest row
# is scaled by the ratio of the two bands, so that the units keep their
# order and their spread along the band. Pressing only the strip's cells
# into the band's top row (runs R53 and R56) put a fifth of the cells into
# one row, and the placement that followed spread the band's units from
# 380 um to 580 um of its length; the long lanes then missed by 527 ps at
# global route and their repair overflowed it. Pressed in height, the
# band's first global route had no gcell edge short of tracks (run R73).
# Cells below the band, in the centre channel, keep their places.
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set row_dbu     [expr {round($row_height * $dbu)}]
set top_y       [expr {[$core yMax] - $row_dbu}]
set band_y      [expr {[$core yMin] + int(ceil((($bank_bottom + $bank_height + $macro_halo) * $dbu - [$core yMin]) / double($row_dbu))) * $row_dbu}]
set base_top_y  [expr {$top_y + round($strip_height * $dbu)}]
set band_scale  [expr {double($top_y - $band_y) / ($base_top_y - $band_y)}]
puts [format "band: rows from %.3f um pressed by %.4f" [expr {$band_y / double($dbu)}] $band_scale]
set def_units   1
set section     ""
set placed      0
set lowered     0
set regions     {}
set groups      {}

set file [open $::env(BASE_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^(REGIONS|COMPONENTS|GROUPS) } $line -> section]} {
    continue
  }
  if {[regexp {^END } $line]} {
    set section ""
    continue
  }
  switch $section {
    REGIONS {
      if {[regexp {^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> name x0 y0 x1 y1]} {
        dict set regions $name [lmap value [list $x0 $y0 $x1 $y1] {
          expr {round($value * $dbu / double($def_units))}
        }]
      }
    }
    COMPONENTS {
      if {![regexp {^\s*- (\S+) \S+ .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name - x y orient]} {
        continue
      }
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set x [expr {round($x * $dbu / double($def_units))}]
      set y [expr {round($y * $dbu / double($def_units))}]
      if {$y >= $band_y} {
        set y [expr {min($top_y, $band_y + round(($y - $band_y) * $band_scale / double($row_dbu)) * $row_dbu)}]
        incr lowered
      }
      $inst setOrient [dict get $def_orients $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr placed
    }
    GROUPS {
      set words [split [string trim [string map {; { }} $line]]]
      if {[lindex $words 0] eq "-"} {
        set group [lindex $words 1]
        set words [lrange $words 2 end]
      }
      if {[set index [lsearch -exact $words +]] >= 0} {
        set words [lrange $words 0 [expr {$index - 1}]]
      }
      foreach word $words {
        if {$word ne ""} {
          dict lappend groups $group [string map {\\ {}} $word]
        }
      }
    }
  }
}
close $file

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
puts "base placement: $placed cells placed, $lowered of them in the band, $unplaced cells new"

# The pressed rows are legalised before the tie cells are locked in place.
detailed_placement

# The port registers keep the base's regions. A region that reaches above the
# reduced core moves down with the north edge.
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  if {$y1 > [$core yMax]} {
    set y0 [expr {$y0 - ($y1 - [$core yMax])}]
    set y1 [$core yMax]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach member [expr {[dict exists $groups $name] ? [dict get $groups $name] : {}}] {
    set inst [$block findInst $member]
    if {$inst ne "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "port registers: %s %d cells in %s" [string map {port_registers_ {}} $name] $members \
    [lmap value [list $x0 $y0 $x1 $y1] {format %.2f [expr {$value / double($dbu)}]}]]
}

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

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

# The base's tie cells of the block inputs are shared, and repair would give
# every pin a cell of its own again. They also keep the base's places, since
# placement pulls a cell that serves a whole bank edge away from that edge
# and its wire then misses the slew limit.
set tied_nets {}
set tie_cells {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        dict set tied_nets [$net getName] 1
        dict set tie_cells [$inst getName] $inst
      }
    }
  }
}
foreach name [dict keys $tied_nets] {
  set_dont_touch [get_nets $name]
}
foreach inst [dict values $tie_cells] {
  $inst setPlacementStatus LOCKED
}
puts "tied inputs: [dict size $tied_nets] shared tie nets kept"

# ------------------------------------------------------------------------------
# Placement from the base's
# ------------------------------------------------------------------------------

# The pressed base placement is only legalised. A timing-driven global
# placement from it moved cells up to 114 um and cost 58 ps of setup at the
# placement (run R75). The second legalisation takes the port registers
# into their regions.
detailed_placement

# ------------------------------------------------------------------------------
# Repair at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns $repair_tns_share -max_passes $repair_passes

detailed_placement
foreach inst [dict values $tie_cells] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1 > $build_dir/place_setup.rpt
report_design_area

write_stage place
