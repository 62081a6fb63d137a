# ------------------------------------------------------------------------------
# floorplan.tcl  Die, rows, macros, pins and taps
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_wire_values

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Die, core and tracks
# ------------------------------------------------------------------------------

set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_urx $core_ury] \
  -site      $site_name
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro_by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_by_name [$inst getName] $inst
  }
}
set macros [lmap name [lsort -dictionary [dict keys $macro_by_name]] {
  dict get $macro_by_name $name
}]

if {$design eq "pfe_bank"} {
  set y $core_margin
  foreach macro $macros {
    place_macro -macro_name [$macro getName] -location [list $core_margin $y] \
      -orientation $macro_orientation
    set height [expr {[[$macro getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
    set y [expr {$y + $height + $macro_gap}]
  }
} else {
  foreach macro $macros {
    regexp {(\d+)$} [$macro getName] -> index
    set x [lindex $bank_origins $index]
    set orientation [expr {$index < $banks / 2 ? "R0" : "MY"}]
    place_macro -macro_name [$macro getName] -location [list $x $bank_bottom] \
      -orientation $orientation -exact
  }
}

foreach macro $macros {
  $macro setPlacementStatus LOCKED
  puts [format "macro %-10s %-6s at %s" [$macro getName] [$macro getOrient] [$macro getLocation]]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# The banks fill the row under the band, and the channels carry only wires,
# so the top keeps its rows in the band, and at the south end of the centre
# channel for the L2 port registers.
if {$design eq "pfe_top"} {
  set dbu        [$block getDbUnitsPerMicron]
  set band_y     [expr {round(($bank_bottom + $bank_height) * $dbu)}]
  set channel_x0 [expr {round(([lindex $bank_origins [expr {$banks / 2}]] - $channel_width) * $dbu)}]
  set channel_x1 [expr {$channel_x0 + round($channel_width * $dbu)}]
  set channel_y1 [expr {round(($core_margin + $channel_rows_height) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_y} {
      continue
    }
    if {[$box yMax] <= $channel_y1} {
      set site       [$row getSite]
      set site_width [$site getWidth]
      set x0 [expr {[$box xMin] + (($channel_x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {($channel_x1 - $x0) / $site_width}]
      odb::dbRow_create $block channel_[$row getName] $site $x0 [$box yMin] \
        [$row getOrient] HORIZONTAL $sites $site_width
    }
    odb::dbRow_destroy $row
  }
}

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

# The reduced top takes its pins from the base layout. South, east and
# west pins keep their shapes, and north pins move down with the edge by the
# strip, so the pin placer never sees the reduced outline.
proc copy_base_pins {block def_file drop} {
  set tech    [ord::get_db_tech]
  set file    [open $def_file]
  set in_pins 0
  set copied  0
  while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> - - - die_top]} {
      continue
    }
    if {[regexp {^PINS } $line]} {
      set in_pins 1
      continue
    }
    if {!$in_pins} {
      continue
    }
    if {[regexp {^END PINS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      set shapes {}
      set supply [regexp {\+ USE (POWER|GROUND)} $line]
      continue
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
      continue
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> - x y orientation]} {
      continue
    }
    # A routed base has its grid's supply pins, which the power grid stage
    # makes again for the reduced outline.
    if {$supply} {
      continue
    }
    if {$orientation ne "N"} {
      error "base pin $name: orientation $orientation"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "base pin $name: no such port"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set y_pin [expr {$y + $y1 >= $die_top ? $y - $drop : $y}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {$x + $x0}] [expr {$y_pin + $y0}] [expr {$x + $x1}] [expr {$y_pin + $y1}]
      $bpin setPlacementStatus PLACED
    }
    incr copied
  }
  close $file

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "port [$bterm getName]: no pin in the base layout"
    }
  }
  puts "pins: $copied copied from the base layout"
}

if {$design eq "pfe_top" && $revision eq "reduced"} {
  set drop [expr {round(($base_height - $die_height) * [$block getDbUnitsPerMicron])}]
  copy_base_pins $block $::env(BASE_FLOORPLAN) $drop
} else {
  set centre [expr {$die_width / 2.0}]
  set centre_pins [port_names $north_pins]

  # scan pins of each bank above that bank
  if {$design eq "pfe_top"} {
    for {set bank 0} {$bank < $banks} {incr bank} {
      set names {}
      for {set chain [expr {$bank * $bank_scan_chains}]} {$chain < ($bank + 1) * $bank_scan_chains} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
      }
      set names [port_names $names]
      set centre_pins [lmap name $centre_pins {
        if {$name in $names} continue
        set name
      }]
      set bank_centre [expr {[lindex $bank_origins $bank] + $bank_width / 2}]
      set_io_pin_constraint -pin_names $names \
        -region top:[expr {$bank_centre - $scan_pin_span / 2}]-[expr {$bank_centre + $scan_pin_span / 2}]
    }
  }

  if {$design eq "pfe_bank"} {
    set north_east [expr {$die_width - $north_east_margin}]
    set_io_pin_constraint -pin_names $centre_pins \
      -region top:[expr {$north_east - $north_span}]-$north_east
  } else {
    set_io_pin_constraint -pin_names $centre_pins \
      -region top:[expr {$centre - $north_span / 2}]-[expr {$centre + $north_span / 2}]
  }

  if {$design eq "pfe_bank"} {
    # chain pins in pairs, highest bit first from the top
    set y $chain_pin_top
    foreach {west east} $chain_pins {
      set west_names [lreverse [port_names [list $west $west\[*\]]]]
      set east_names [lreverse [port_names [list $east $east\[*\]]]]
      foreach west_name $west_names east_name $east_names {
        place_pin -pin_name $west_name -layer $pin_layer_hor -location [list 0 $y] \
          -force_to_die_boundary
        place_pin -pin_name $east_name -layer $pin_layer_hor -location [list $die_width $y] \
          -force_to_die_boundary
        set y [expr {$y - $chain_pin_pitch}]
      }
    }
  } else {
    set_io_pin_constraint -pin_names [port_names $south_pins] \
      -region bottom:[expr {$centre - $south_span / 2}]-[expr {$centre + $south_span / 2}]
    set_io_pin_constraint -pin_names [port_names $west_pins] \
      -region left:$side_pin_low-$side_pin_high
    set_io_pin_constraint -pin_names [port_names $east_pins] \
      -region right:$side_pin_low-$side_pin_high
  }

  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}

write_stage floorplan
