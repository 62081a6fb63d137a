# ------------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ------------------------------------------------------------------------------

set design       $::env(DESIGN)
set platform     $::env(PLATFORM_DIR)
set settings     $::env(SETTINGS)
set start_def    $::env(START_DEF)
set placed_def   $::env(PLACED_DEF)

source $settings

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set slvt_share_limit    32.0
set scan_chain_limit    2000
set channel_limit       12.0
set side_pin_ceiling     0.95

if {$design eq "pfe_bank"} {
  set target_utilization  62.0
  set utilization_margin   2.0
  set target_top_layer    M5
  set pin_sides {
    north  {clk rst bank_id* scan_* lk_* bid_* gnt_* refuse* cret_*}
    west   {rq_in_* ld_in* ak_in* fl_out*}
    east   {rq_out_* ld_out* ak_out* fl_in*}
  }
  set macro_orientations {
    *  MY
  }
} else {
  set target_utilization  46.0
  set utilization_margin   3.0
  set target_band_share   15.0
  set band_share_margin    1.5
  set target_aspect        7.0
  set aspect_margin        0.35
  set target_top_layer    M7
  set pin_sides {
    north  {desc_* retire_* scan_* clk rst_n}
    south  {req_* credit_* fill_*}
    west   {ring_in_* ring_clk ring_rst_n}
    east   {ring_out_*}
  }
  set macro_orientations {
    u_bank0  R0
    u_bank1  R0
    u_bank2  R0
    u_bank3  MY
    u_bank4  MY
    u_bank5  MY
  }
}

# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------

# A miss whose key stands in the pending list is reported as open and does
# not fail the check. A listed key that passes fails, so the list stays true.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pending_keys {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending_keys $key
    }
  }
  close $handle
}

set failures 0
proc verdict {ok text {key ""}} {
  global failures pending_keys
  set listed [expr {$key ne "" && [lsearch -exact $pending_keys $key] >= 0}]
  if {$ok && !$listed} {
    puts "PASS  $text"
  } elseif {$ok} {
    puts "FAIL  $text: met, but $key is still in the pending list"
    incr failures
  } elseif {$listed} {
    puts "OPEN  $text (pending as $key)"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc read_views {} {
  global platform design
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {$design eq "pfe_top"} {
    read_lef $::env(BANK_LEF)
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_cell {inst} {
  expr {![[$inst getMaster] isBlock]}
}

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

# Measured on the checkpoint after taps and scan flops, before any repair:
# standard-cell area over the area of the rows, which the taps have already
# cut back from the macros and their halos.
read_views
read_def $start_def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  if {[is_cell $inst]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "starting utilization %.1f%% of %.0f um2 of rows (target %.0f%% +-%.1f)" \
    $utilization $row_area $target_utilization $utilization_margin] \
  ${design}_starting_utilization

odb::dbChip_destroy [[ord::get_db] getChip]

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_def $placed_def
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[is_cell $inst]} {
    lappend cells $inst
  } else {
    lappend macros $inst
  }
}

set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] "every cell placed ($unplaced unplaced)"

# ------------------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------------------

foreach macro $macros {
  set expected ""
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern [$macro getName]]} {
      set expected $orientation
      break
    }
  }
  verdict [expr {[$macro getOrient] eq $expected}] \
    "[$macro getName] orientation [$macro getOrient] (expected $expected)"
}

# no cell inside a macro or its halo
set intruders 0
foreach macro $macros {
  set box  [$macro getBBox]
  set halo [expr {int($macro_halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "keep-outs around macros ($intruders cells inside)"

if {$design eq "pfe_bank"} {
  set core [$block getCoreArea]
  set flush 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
      incr flush
    }
  }
  verdict [expr {$flush == 1 && [llength $macros] == 2}] \
    "register files in the south-west corner, one flush with both core edges"
} else {
  # banks in one row under the band, channels within the limit
  set spans {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend spans [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set spans [lsort -real -index 0 $spans]
  set widest 0.0
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set gap [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
    set widest [expr {max($widest, $gap)}]
  }
  verdict [expr {[llength $macros] == $banks && $widest <= $channel_limit}] \
    [format "%d banks, widest channel %.2f um (limit %.1f)" [llength $macros] $widest $channel_limit]

  # the band above the banks, and the L2 port rows at the south end of the
  # centre channel
  set bank_top 0.0
  foreach span $spans {
    set bank_top [expr {max($bank_top, [lindex $span 2])}]
  }
  # outline about 7:1
  set aspect [expr {$die_w / $die_h}]
  verdict [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
    [format "outline %.1f by %.1f um, %.2f:1 (target %.0f:1 +-%.2f)" $die_w $die_h $aspect \
      $target_aspect $aspect_margin] \
    pfe_top_outline_aspect

  set band_pct [expr {100.0 * ($die_h - $bank_top) / $die_h}]
  verdict [expr {abs($band_pct - $target_band_share) <= $band_share_margin}] \
    [format "band %.2f um, %.1f%% of the die height (target %.0f%% +-%.1f)" \
      [expr {$die_h - $bank_top}] $band_pct $target_band_share $band_share_margin] \
    pfe_top_band_share

  set centre_index [expr {$banks / 2}]
  set channel_x0 [lindex $spans [expr {$centre_index - 1}] 1]
  set channel_x1 [lindex $spans $centre_index 0]
  set channel_y1 [expr {$core_margin + $channel_rows_height}]
  set outside 0
  foreach inst $cells {
    set box [$inst getBBox]
    set in_band [expr {[um [$box yMin]] >= $bank_top - 0.001}]
    set in_channel [expr {[um [$box xMin]] >= $channel_x0 - 0.001 && [um [$box xMax]] <= $channel_x1 + 0.001
                          && [um [$box yMax]] <= $channel_y1 + 0.001}]
    if {!$in_band && !$in_channel} {
      incr outside
    }
  }
  verdict [expr {$outside == 0}] \
    [format "top cells in the band above %.2f um or the L2 port rows ($outside elsewhere)" $bank_top]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    return [$pin getBBox]
  }
  return ""
}

proc pin_edge {bterm} {
  global die_w die_h
  set box [pin_box $bterm]
  if {$box eq ""} {
    return none
  }
  set slack 0.1
  if {[um [$box yMax]] >= $die_h - $slack} { return north }
  if {[um [$box yMin]] <= $slack}          { return south }
  if {[um [$box xMin]] <= $slack}          { return west }
  if {[um [$box xMax]] >= $die_w - $slack} { return east }
  return inside
}

set pin_faults {}
set top_layer [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend pin_faults "$name above $target_top_layer"
      }
    }
  }
  foreach {edge patterns} $pin_sides {
    if {[matches [regsub {\[\d+\]$} $name ""] $patterns] || [matches $name $patterns]} {
      set actual [pin_edge $bterm]
      if {$actual ne $edge} {
        lappend pin_faults "$name on $actual, not $edge"
      }
      break
    }
  }
}

# pins in their stretch of the edge
set centre [expr {$die_w / 2.0}]
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {$box eq ""} {
    continue
  }
  set name [$bterm getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch [pin_edge $bterm] {
    north {
      set middle $centre
      set span   $north_span
      # a bank's north pins face the die's centre from its east end
      if {$design eq "pfe_bank"} {
        set middle [expr {$die_w - $north_east_margin - $north_span / 2.0}]
      }
      if {$design eq "pfe_top" && [regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]
          && $chain < $banks * $bank_scan_chains} {
        set bank   [expr {$chain / $bank_scan_chains}]
        set middle [expr {[lindex $bank_origins $bank] + $bank_width / 2}]
        set span   $scan_pin_span
      }
      if {abs($x - $middle) > $span / 2.0} {
        lappend pin_faults [format "%s at x %.2f, off its north span" $name $x]
      }
    }
    south {
      if {$design eq "pfe_top" && abs($x - $centre) > $south_span / 2.0} {
        lappend pin_faults [format "%s at x %.2f, off the south span" $name $x]
      }
    }
    west - east {
      if {$design eq "pfe_top" && ($y < $side_pin_low || $y > $side_pin_high || $y > $side_pin_ceiling * $die_h)} {
        lappend pin_faults [format "%s at y %.2f, off the side span" $name $y]
      }
    }
  }
}

# chain pins of a bank: above the macros, each west pin level with its east pin
if {$design eq "pfe_bank"} {
  set macro_top 0
  foreach macro $macros {
    set macro_top [expr {max($macro_top, [[$macro getBBox] yMax])}]
  }
  foreach {west east} $chain_pins {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp "^${west}(\\\[\\d+\\\])?\$" $name -> bit]} {
        continue
      }
      set other [$block findBTerm $east$bit]
      if {$other eq "NULL" || [pin_box $other] eq ""} {
        lappend pin_faults "$name has no partner $east$bit"
        continue
      }
      set y_west [[pin_box $bterm] yMin]
      set y_east [[pin_box $other] yMin]
      if {$y_west != $y_east} {
        lappend pin_faults "$name and $east$bit at different heights"
      }
      if {$y_west < $macro_top} {
        lappend pin_faults "$name beside the macros"
      }
    }
  }
}

verdict [expr {[llength $pin_faults] == 0}] "pin sides, spans and layers ([llength $pin_faults] faults)"
foreach fault [lrange $pin_faults 0 19] {
  puts "      $fault"
}

# ------------------------------------------------------------------------------
# Routing layers and threshold flavors
# ------------------------------------------------------------------------------

set highest [lindex [split $routing_layers -] end]
verdict [expr {$highest eq $target_top_layer}] \
  "signal routing up to $highest (target $target_top_layer)"

set slvt 0
set counted 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr counted
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0}]
verdict [expr {$share <= $slvt_share_limit}] \
  [format "SLVT %.1f%% of %d cells (limit %.0f%%)" $share $counted $slvt_share_limit]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan input of a flop is reached from the previous output through any
# buffers that repair put on the net. Each hop must find exactly one scan
# input, or the scan output, or a bank's scan input at the top.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block [$inst getName]]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc trace_chain {bterm} {
  set flops {}
  set net [$bterm getNet]
  while {$net ne "NULL" && [llength $flops] <= 100000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return [list $flops "[llength $loads] loads after [llength $flops] flops"]
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      port  { return [list $flops $object] }
      block { return [list $flops block] }
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  return [list $flops "an open output after [llength $flops] flops"]
}

set chains 0
set chained {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_inputs $index $bterm
  }
}
foreach index [lsort -integer [dict keys $scan_inputs]] {
  set bterm [dict get $scan_inputs $index]
  lassign [trace_chain $bterm] flops end
  if {$end eq "block"} {
    continue
  }
  incr chains
  set clocks [lsort -unique [lmap inst $flops {clock_port [$inst findITerm CLK]}]]
  set ends_on_sync [expr {[llength $flops] && [matches [[lindex $flops end] getName] $scan_sync_stages]}]
  verdict [expr {$end eq "scan_out\[$index\]" && [llength $flops] > 0
                 && [llength $flops] <= $scan_chain_limit && [llength $clocks] == 1 && !$ends_on_sync}] \
    [format "chain %2d: %4d flops, clock %s, ends at %s" $index [llength $flops] \
      [join $clocks /] $end]
  foreach inst $flops {
    dict set chained [$inst getName] 1
  }
}

set loose 0
foreach inst $cells {
  if {[string match ${scan_flop_to}_* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
set plain 0
foreach inst $cells {
  if {[matches [[$inst getMaster] getName] $scan_flop_from]} {
    incr plain
  }
}
verdict [expr {$chains > 0 && $loose == 0 && $plain == 0}] \
  "$chains chains hold every scan flop ($loose off chain, $plain flops without scan)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan $design: $failures failed"
  exit 1
}
puts "check_floorplan $design: all passed"
exit 0
