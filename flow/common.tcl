# ------------------------------------------------------------------------------
# common.tcl  Kit views and settings for every layout stage
# ------------------------------------------------------------------------------

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set platform  $::env(PLATFORM_DIR)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(THREADS)
source $flow_dir/settings/$design.tcl

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $threshold_flavors {
  file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef
}]
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]
if {$design eq "pfe_top"} {
  lappend macro_lefs $::env(BANK_LEF)
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

set liberty_releases {
  AO      211120.lib.gz
  INVBUF  220122.lib.gz
  OA      211120.lib.gz
  SEQ     220123.lib
  SIMPLE  211120.lib.gz
}
set liberty_files {}
foreach vt $threshold_flavors {
  set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
  dict for {group release} $liberty_releases {
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_$release
  }
}

# The register file has a typical view only, so it is read at every corner and
# carries the 10% derate of the constraints.
lappend liberty_files $platform/lib/NLDM/fakeregfile_128x64.lib
if {$design eq "pfe_top"} {
  lappend liberty_files $::env(BANK_LIB)
}

proc read_views {} {
  global tech_lef cell_lefs macro_lefs liberty_files
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $liberty_files {
    read_liberty $lib
  }
}

# The kit gives M8 and M9 no resistance, which stops the drop analysis of a
# grid that uses them.
proc set_wire_values {} {
  global platform design
  source $platform/setRC.tcl
  if {$design eq "pfe_top"} {
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
  }
}

proc read_stage {stage} {
  global build_dir
  read_views
  read_db $build_dir/$stage.odb
  read_sdc $::env(SDC)
  set_wire_values
}

proc write_stage {stage} {
  global build_dir
  write_db  $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}
