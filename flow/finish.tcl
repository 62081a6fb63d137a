# ------------------------------------------------------------------------------
# finish.tcl  Fill, final database, netlist and GDS
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The reduced top's last repair is its trim stage.
set ::clock_tree_built 1
read_stage [expr {[info exists revision] && $revision eq "reduced" ? "trim" : "eco"}]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires.
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

write_stage final

# Taps and fillers have no logic, so the netlist leaves them out.
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

set layouts [lmap file $gds_files {file join $platform gds $file}]
if {$design eq "pfe_top"} {
  lappend layouts $::env(BANK_GDS)
}
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec $::env(PYTHON_EXE) $flow_dir/merge_gds.py \
  --def         $build_dir/final.def \
  --top         $design \
  --tech        $platform/KLayout/asap7.lyt \
  --lef         {*}$lefs \
  --gds         {*}$layouts \
  --allow-empty {*}$gds_allow_empty \
  --out         $build_dir/final.gds >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# nets without wires and cells without supplies
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted nets: $unrouted"

set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
puts "unconnected supply pins: $unpowered"

# The reduced top's parasitics come from sign-off's extractor, as in its
# trim stage: the place-and-route tool's extraction read its final layout
# 15.3 ps short of setup in the own flat timing check, against +1.2 ps on
# sign-off's parasitics (run R113). Its constraints are read again on them,
# since the port budgets follow the clock arrival on the wires.
if {[info exists revision] && $revision eq "reduced"} {
  set ::env(EXTRACT_DEF)  $build_dir/final.def
  set ::env(EXTRACT_SPEF) $build_dir/final.spef
  file delete -force $build_dir/final.spef
  exec {*}$::env(EXTRACT_RUN) $flow_dir/extract.tcl >& $build_dir/final_extract.log
  if {![file exists $build_dir/final.spef]} {
    error "sign-off extraction wrote no $build_dir/final.spef"
  }
  read_spef $build_dir/final.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/final.spef
  read_spef $build_dir/final.spef
}
report_stage_timing final
