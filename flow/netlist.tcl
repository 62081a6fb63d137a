# ------------------------------------------------------------------------------
# netlist.tcl  Verilog netlist of one layout stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
read_views
read_db $build_dir/$stage.odb

# Taps and fillers have no logic and no timing view, so they are left out.
set physical_cells [list $tap_cell]
if {[info exists filler_cells]} {
  lappend physical_cells {*}$filler_cells
}
write_verilog -remove_cells $physical_cells $build_dir/$stage.v
