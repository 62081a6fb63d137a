# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Free chains
# ------------------------------------------------------------------------------

# A chain is free when its scan input drives nothing yet and its scan output
# is tied off, perhaps behind port buffers. Chains that the netlist already
# joins to a bank are left alone.
proc tie_sink {bterm} {
  set sink $bterm
  set net  [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} {
      return $sink
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set sink [$cell findITerm A]
    set net  [$sink getNet]
  }
  return ""
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  set sink [tie_sink [$block findBTerm "scan_out\[$index\]"]]
  if {$sink ne ""} {
    dict set chains $index [list $bterm $sink]
  }
}
set chain_indexes [lsort -integer [dict keys $chains]]
set band_height   [expr {int($scan_band_height * $dbu)}]

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

# A flop's clock is the port that its clock pin reaches back through buffers,
# inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_to}_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  dict lappend flops_by_clock $clock $inst
}

# chains per clock: every free chain on the one clock, else as the settings say
if {[dict size $flops_by_clock] == 1} {
  set chain_clocks [lrepeat [llength $chain_indexes] [lindex [dict keys $flops_by_clock] 0]]
} else {
  set chain_clocks $scan_chain_clocks
}
foreach clock [dict keys $flops_by_clock] {
  if {$clock ni $chain_clocks} {
    error "scan: flops on clock '$clock' have no chain"
  }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Each clock's flops are cut into strips of equal count from west to east,
# and every strip is walked up and down in bands of a few rows.
set order {}
foreach clock [lsort -unique $chain_clocks] {
  set indexes {}
  foreach index $chain_indexes clock_name $chain_clocks {
    if {$clock_name eq $clock} {
      lappend indexes $index
    }
  }
  set flops [lmap item [lsort -integer -index 0 [lmap inst [dict get $flops_by_clock $clock] {
    list [lindex [$inst getLocation] 0] $inst
  }]] {lindex $item 1}]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $indexes])))}]

  set start 0
  foreach index $indexes {
    set strip [lrange $flops $start [expr {$start + $per_chain - 1}]]
    incr start $per_chain
    set keyed {}
    foreach inst $strip {
      lassign [$inst getLocation] x y
      set band [expr {$y / $band_height}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $key $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    # no chain ends on the first stage of a synchronizer
    set last [lindex $ordered end]
    foreach pattern $scan_sync_stages {
      if {[string match $pattern [$last getName]]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 $last]
      }
    }
    dict set order $index $ordered
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first .. last"]
foreach index $chain_indexes clock $chain_clocks {
  lassign [dict get $chains $index] scan_in sink
  set flops [dict get $order $index]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  set tie_net [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report [format "%-6s %-10s %7d  %s .. %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "scan: [llength $chain_indexes] chains stitched"
