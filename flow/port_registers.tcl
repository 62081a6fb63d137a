# ------------------------------------------------------------------------------
# port_registers.tcl  Port registers fenced beside their pins
# ------------------------------------------------------------------------------

# Every port is registered next to its pins. The registers are found from the
# netlist and put into one region for each die edge, a strip along the edge
# under that edge's pins. A region keeps the placer and repair free to size
# and legalise the flops, which placed and fixed cells would not. The regions
# are inclusive: an exclusive one kept the fill decode out of the few rows at
# the south end of the centre channel and pushed it 120 um north, which cost
# 1.9 ns. Buffers that repair adds at the ports join no region.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Registers of each port
# ------------------------------------------------------------------------------

# An input's register is a flop whose D the port drives through buffers and
# inverters alone. An output's register is the flop whose output reaches the
# port the same way.
proc input_registers {net} {
  set flops {}
  set nets [list $net]
  for {set hop 0} {$hop < 8 && [llength $nets]} {incr hop} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[is_flop $inst] && $pin eq "D"} {
          lappend flops $inst
        } elseif {[is_buffer $inst] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

proc output_register {net} {
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_flop $driver]} {
      return $driver
    }
    if {![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc pin_centre {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc pin_edge {die x y} {
  set distances [list \
    north [expr {[$die yMax] - $y}] \
    south [expr {$y - [$die yMin]}] \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

# A register that an input drives stays with that input's edge, also where
# it drives an output on another edge (a chain stage that passes through).
set edge_of_flop {}
set pins_of_edge {}
foreach pass {input output} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set io [$bterm getIoType]
    if {$pass eq "input" && $io eq "INPUT"} {
      set flops [input_registers $net]
    } elseif {$pass eq "output" && $io eq "OUTPUT"} {
      set flops [output_register $net]
    } else {
      continue
    }
    set centre [pin_centre $bterm]
    if {![llength $flops] || $centre eq ""} {
      continue
    }
    set edge [pin_edge $die {*}$centre]
    dict lappend pins_of_edge $edge $centre
    foreach flop $flops {
      if {![dict exists $edge_of_flop [$flop getName]]} {
        dict set edge_of_flop [$flop getName] $edge
      }
    }
  }
}

set flops_of_edge {}
dict for {name edge} $edge_of_flop {
  dict lappend flops_of_edge $edge [$block findInst $name]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Row area inside a box, less the fixed cells (taps) there
proc free_area {block x0 y0 x1 y1} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0 && ![[$inst getMaster] isBlock]} {
      set area [expr {$area - double($dx) * $dy}]
    }
  }
  return $area
}

set report [open $build_dir/port_registers.txt w]
puts $report [format "%-6s %6s %9s  %s" edge flops area_um2 "region (um)"]

set margin [expr {int($port_region_margin * $dbu)}]
set step   [expr {int($port_region_step * $dbu)}]
dict for {edge flops} $flops_of_edge {
  set cell_area 0.0
  foreach flop $flops {
    set master [$flop getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set needed [expr {$cell_area / $port_region_density}]

  # extent of the edge's pins, widened by the margin and held to the core
  set along [lmap centre [dict get $pins_of_edge $edge] {
    lindex $centre [expr {$edge in {north south} ? 0 : 1}]
  }]
  set low  [expr {[tcl::mathfunc::min {*}$along] - $margin}]
  set high [expr {[tcl::mathfunc::max {*}$along] + $margin}]
  if {$edge in {north south}} {
    set low  [expr {max($low, [$core xMin])}]
    set high [expr {min($high, [$core xMax])}]
  } else {
    set low  [expr {max($low, [$core yMin])}]
    set high [expr {min($high, [$core yMax])}]
  }

  # the strip deepens from the core edge until its rows hold the registers
  for {set depth $step} {1} {incr depth $step} {
    switch $edge {
      north { set box [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
      south { set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
      west  { set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high] }
      east  { set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high] }
    }
    if {[free_area $block {*}$box] >= $needed} {
      break
    }
    if {$depth > [$core dx] || $depth > [$core dy]} {
      error "port registers: the $edge edge has no room for [llength $flops] registers"
    }
  }

  # trimmed to the rows inside it, since rows stop at the banks and channels
  set trimmed {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x0 [expr {max([lindex $box 0], [$row_box xMin])}]
    set y0 [expr {max([lindex $box 1], [$row_box yMin])}]
    set x1 [expr {min([lindex $box 2], [$row_box xMax])}]
    set y1 [expr {min([lindex $box 3], [$row_box yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    if {![llength $trimmed]} {
      set trimmed [list $x0 $y0 $x1 $y1]
    } else {
      lassign $trimmed a0 b0 a1 b1
      set trimmed [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] \
        [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
    }
  }
  set box $trimmed

  set region [odb::dbRegion_create $block port_registers_$edge]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region port_registers_$edge]
  foreach flop $flops {
    $group addInst $flop
  }

  set microns [lmap value $box {format %.2f [expr {$value / double($dbu)}]}]
  puts $report [format "%-6s %6d %9.1f  %s" $edge [llength $flops] \
    [expr {$cell_area / $dbu / $dbu}] $microns]
  puts "port registers: $edge [llength $flops] flops in $microns"
}
close $report
