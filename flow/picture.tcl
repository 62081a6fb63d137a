# ------------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set stage    $::env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {$::env(DESIGN) eq "pfe_top"} {
  read_lef $::env(BANK_LEF)
}
read_def $::env(BUILD_DIR)/$stage.def

# The display controls work only in the window, so the power grid is taken
# out of this session for the cells to show.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

save_image -width 1200 $::env(BUILD_DIR)/$stage.png

# the band's centre, where the top's units and pins meet
if {$::env(DESIGN) eq "pfe_top"} {
  set die    [[ord::get_db_block] getDieArea]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set centre [expr {[$die xMax] / 2.0 / $dbu}]
  set top    [expr {[$die yMax] / double($dbu)}]
  save_image -width 1200 -area [list [expr {$centre - 120}] [expr {$top - 40}] [expr {$centre + 120}] $top] \
    $::env(BUILD_DIR)/${stage}_centre.png
}
