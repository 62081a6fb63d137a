# -----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# -----------------------------------------------------------------------------

# level, output folder, constraints, threads, RTL, hardened blocks, their views
lassign $argv level out_dir sdc threads sources boxes box_libs

# =============================================================================
# Libraries
# =============================================================================

set kit $::env(FLOW_HOME)/platforms/asap7

# RVT comes first, so that registers and the time unit (ps) come from it, and
# the sequential cells are read in RVT alone. SLVT is left out at first to
# keep well inside the specification's 32% limit.
set lib_dir $kit/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT} {
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# cells the layout or scan cannot take
# The kit's xp and x1p cells have poor pin access. DFFHQx4 and the falling-edge
# and set/reset flops have no scan twin. Scan flops are swapped in after the
# floorplan, latches serve no function here, and the only clock gate is the
# one that the RTL's wrapper instantiates.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFL*
  DFFASR*
  DHL*
  DLL*
  SDF*
  ICG*
}

set_thread_count $threads
read_liberty -dont_use $dont_use $cell_libs
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# macros last, since their Liberty is in ns and pF
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach lib $box_libs {
  read_liberty $lib
}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/fakeregfile_128x64.lef]

# =============================================================================
# Design
# =============================================================================

# Registers keep their names and polarity, and none is joined or dropped as
# constant, so that the register-by-register proofs against the RTL hold.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hardened blocks
# A block stays an instance, timed by its Liberty view where one was read.
set options [list -top $level]
foreach module $boxes {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$sources

# =============================================================================
# Constraints
# =============================================================================

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree's depth must not be charged to port paths here.
set_clock_latency 0 [all_clocks]

# clock gates
# A gate whose enable is constant would otherwise be removed.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# =============================================================================
# Synthesis and reports
# =============================================================================

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results > $out_dir/synth.results
report_cell_usage -flat > $out_dir/synth.stat
report_estimate > $out_dir/synth.estimate
report_checks -path_count 20 > $out_dir/synth.paths

write_netlist $out_dir/synth.v
