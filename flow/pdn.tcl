# ------------------------------------------------------------------------------
# pdn.tcl  Power grid of the bank and of the top
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_stage scan_swap

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
set macro_cells [lsort -unique $macro_cells]

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Top straps and mesh
# ------------------------------------------------------------------------------

# M7 straps cover the whole die, over the banks too. The vias from M6 to M7
# and from M8 to M9 are spread out, because the stock via arrays break the
# cut spacing rules of these layers.
if {$design eq "pfe_top"} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset

  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# register files: M4 supply pins, crossed by M5 straps of their own
if {"fakeregfile_128x64" in $macro_cells} {
  define_pdn_grid -macro -cells fakeregfile_128x64 -name register_file \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid register_file -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $macro_m5_pitch -offset $macro_m5_offset
  add_pdn_connect -grid register_file -layers {M4 M5}
  add_pdn_connect -grid register_file -layers {M5 M6}
}

# banks: M6 supply pins under the top's M7 straps
if {"pfe_bank" in $macro_cells} {
  define_pdn_grid -macro -cells pfe_bank -name bank -voltage_domains CORE \
    -grid_over_pg_pins
  add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Bump sites
# ------------------------------------------------------------------------------

# The chip's bumps are not part of this block. Each site stands for one pad
# on the M9 straps, and three feed points along its own strap, written out
# with the grid, stand for the pad in the drop analysis.
if {$design eq "pfe_top"} {
  set m9 [[ord::get_db_tech] findLayer M9]
  set sites {}
  for {set row 0} {$bump_y0 + $row * $bump_pitch < $die_height} {incr row} {
    for {set column 0} {$bump_x0 + $column * $bump_pitch < $die_width} {incr column} {
      set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set x [expr {$bump_x0 + $column * $bump_pitch}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      set half [expr {$bump_size / 2.0}]
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne $m9} {
            continue
          }
          set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          if {abs($strap_x - $x) <= $half} {
            foreach offset [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
              lappend sites [list $net_name $strap_x [expr {$y + $offset}]]
            }
          }
        }
      }
    }
  }

  set file [open $build_dir/bump_sites.txt w]
  puts $file [format "%-4s %10s %10s" net x_um y_um]
  foreach site $sites {
    lassign $site net_name x y
    puts $file [format "%-4s %10.3f %10.3f" $net_name $x $y]
  }
  close $file
  puts "bump sites: [llength $sites] feed points"
}

write_stage pdn
