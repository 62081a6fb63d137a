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
set corner_names {SS slow FF fast TT typical}

# The register file has a typical view only, so it is read at every corner and
# carries the 10% derate of the constraints.
proc corner_liberty_files {corner} {
  global platform threshold_flavors liberty_releases design
  set files {}
  foreach vt $threshold_flavors {
    set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
    dict for {group release} $liberty_releases {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_$release
    }
  }
  lappend files $platform/lib/NLDM/fakeregfile_128x64.lib
  if {$design eq "pfe_top"} {
    lappend files $::env([dict get {SS BANK_LIB FF BANK_FAST_LIB TT BANK_TYPICAL_LIB} $corner])
  }
  return $files
}

# Stages after placement time setup at SS and hold at FF in one session.
set timing_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

proc read_views {} {
  global tech_lef cell_lefs macro_lefs timing_corners corner_names
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $timing_corners] == 1} {
    foreach lib [corner_liberty_files $timing_corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}[lmap name $timing_corners {dict get $corner_names $name}]
  foreach name $timing_corners {
    foreach lib [corner_liberty_files $name] {
      read_liberty -corner [dict get $corner_names $name] $lib
    }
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

# Settings of the tool itself for one level and stage stand in the tool
# layer, which names the folder that holds them.
proc run_hooks {stage} {
  global design
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  set file [file join $::env(FLOW_HOOKS) ${design}_$stage.tcl]
  if {[file exists $file]} {
    puts "hook: $file"
    uplevel #0 [list source $file]
  }
}

# Every input port that switches drives one buffer of its own. Repair can
# rebuild the logic behind a port and leave the port on a gate (desc_valid
# in run R41), so the buffer is put back where it went.
proc bare_input_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # A scan input may meet its chain's first flop directly.
    if {[get_property [get_ports [$bterm getName]] is_clock] || [$net isDoNotTouch]
        || [string match scan_* [$bterm getName]]} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] > 1 || ![string match BUF* [$master getName]]} {
      lappend nets [list [$bterm getName] $net]
    }
  }
  return $nets
}

proc buffer_bare_inputs {buffer_cell} {
  set nets [bare_input_nets]
  foreach item $nets {
    lassign $item port net
    set name [regsub -all {[^A-Za-z0-9_]+} $port _]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
      -buffer_name port_${name}_buffer -net_name port_${name}_net
  }
  puts "input ports given a buffer: [llength $nets]"
}

proc write_stage {stage} {
  global build_dir
  write_db  $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------

# Setup is judged at the slowest corner loaded and hold at the fastest.
proc report_stage_timing {stage} {
  global build_dir
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_clock_latency
  report_clock_skew
  report_clock_skew -hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_limits.rpt
  report_checks -path_delay max -format full_clock_expanded -digits 1 > $build_dir/${stage}_setup.rpt
  report_checks -path_delay min -format full_clock_expanded -digits 1 > $build_dir/${stage}_hold.rpt
  report_design_area
}
