# ------------------------------------------------------------------------------
# scan_swap.tcl  Plain flops swapped for scan flops
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_stage floorplan

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# The kit's scan flop has no twin with the same pins, so each flop is rebuilt
# under its own name. SDFHx1 drives QN alone, like the flops that it replaces,
# so the data keeps its polarity and only the chains invert.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set matched 0
  foreach pattern $scan_flop_from {
    if {[string match $pattern $master_name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }

  regexp {_ASAP7_75t_(\w+)$} $master_name -> flavor
  set scan_master [$db findMaster ${scan_flop_to}_ASAP7_75t_$flavor]
  set name  [$inst getName]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan flops: $swapped"

write_stage scan_swap
