# ------------------------------------------------------------------------------
# check_handoff.tcl  Hand-off views read back by the tool's readers
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set view_dir $::env(VIEW_DIR)
set part     $::env(PART)
set modes    $::env(MODES)

# Each timing view must carry its kit corner in its header.
set corner_conditions {
  slow     {0.63 100}
  typical  {0.70  25}
  fast     {0.77   0}
}

# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------

set failures 0
proc verdict {ok key text} {
  global failures
  if {$ok} {
    puts "PASS  $key: $text"
  } else {
    puts "FAIL  $key: $text"
    incr failures
  }
}

proc view_file {suffix} {
  global view_dir design
  return [file join $view_dir $design.$suffix]
}

# The file must be there and not empty, or the item fails without a read.
proc present {key file} {
  if {![file exists $file]} {
    verdict 0 $key "missing"
    return 0
  }
  if {[file size $file] == 0} {
    verdict 0 $key "empty"
    return 0
  }
  return 1
}

proc missing_from {names others} {
  set known [dict create]
  foreach name $others {
    dict set known $name 1
  }
  set missing {}
  foreach name $names {
    if {![dict exists $known $name]} {
      lappend missing $name
    }
  }
  return $missing
}

proc same_names {key left left_name right right_name} {
  set only_left  [missing_from $left $right]
  set only_right [missing_from $right $left]
  if {![llength $only_left] && ![llength $only_right]} {
    verdict 1 $key "[llength $left] pins, as in the $right_name"
    return
  }
  set text "[llength $only_left] only in the $left_name, [llength $only_right] only in the $right_name"
  verdict 0 $key "$text ([lrange [concat $only_left $only_right] 0 4])"
}

# The library that a Liberty file adds, found by name before and after
proc read_view_library {file} {
  set before [lmap lib [get_libs *] {get_name $lib}]
  read_liberty $file
  set added [missing_from [lmap lib [get_libs *] {get_name $lib}] $before]
  if {[llength $added] != 1} {
    error "[llength $added] libraries added"
  }
  return [lindex $added 0]
}

# ------------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------------

proc check_views {} {
  global design tech_lef corner_conditions

  set lef_file [view_file lef]
  set lef_key "lef [file tail $lef_file]"
  set lef_pins {}
  set lef_read 0
  read_lef $tech_lef
  if {[present $lef_key $lef_file]} {
    if {[catch {read_lef $lef_file} message]} {
      verdict 0 $lef_key "not read ($message)"
    } else {
      set master [[ord::get_db] findMaster $design]
      if {$master eq "NULL"} {
        verdict 0 $lef_key "no macro $design"
      } else {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
          }
        }
        set width  [expr {[$master getWidth] / 1000.0}]
        set height [expr {[$master getHeight] / 1000.0}]
        set ok [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0 && [llength $lef_pins]}]
        verdict $ok $lef_key "class [$master getType], $width by $height um, [llength $lef_pins] signal pins"
        set lef_read $ok
      }
    }
  }

  dict for {corner conditions} $corner_conditions {
    set lib_file [view_file $corner.lib]
    set lib_key "liberty [file tail $lib_file]"
    set pins_key "pins [file tail $lib_file]"
    set lib_read 0
    if {[present $lib_key $lib_file]} {
      if {[catch {read_view_library $lib_file} library]} {
        verdict 0 $lib_key "not read ($library)"
      } else {
        set cell [get_lib_cells -quiet $library/$design]
        set handle [open $lib_file]
        set header [read $handle 4000]
        close $handle
        regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage
        regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> temperature
        lassign $conditions want_voltage want_temperature
        if {![llength $cell]} {
          verdict 0 $lib_key "library $library holds no cell $design"
        } elseif {![info exists voltage] || ![info exists temperature]} {
          verdict 0 $lib_key "no nominal voltage or temperature"
        } elseif {$voltage != $want_voltage || $temperature != $want_temperature} {
          verdict 0 $lib_key "$voltage V and $temperature C, where the $corner corner is $want_voltage V and $want_temperature C"
        } else {
          verdict 1 $lib_key "cell $design in $library, $voltage V, $temperature C"
          set lib_read 1
        }
        unset -nocomplain voltage temperature
      }
    }
    if {$lib_read && $lef_read} {
      set lib_pins [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
      same_names $pins_key $lib_pins Liberty $lef_pins LEF
    } else {
      verdict 0 $pins_key "not compared, since the Liberty or the LEF view was not read"
    }
  }
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------------------------

# Every object that a constraint names must exist in the netlist. The finders
# are wrapped to count the lookups that match nothing, which the reader
# reports only as warnings.
proc watch_finders {} {
  set ::unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::handoff_$command
    proc ::$command {args} [string map [list FINDER $command] {
      set found [::handoff_FINDER {*}$args]
      if {![llength $found]} {
        lappend ::unmatched [list FINDER {*}$args]
      }
      return $found
    }]
  }
}

# A driver without parasitics is allowed only where its net has no load.
proc loaded_drivers {names} {
  set loaded {}
  foreach name $names {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  return $loaded
}

proc check_netlist {} {
  global design modes

  set netlist_file [view_file v]
  set netlist_key "netlist [file tail $netlist_file]"
  set ports_key "ports [file tail $netlist_file]"
  set linked 0

  foreach lib [corner_liberty_files SS] {
    read_liberty $lib
  }
  set lib_file [view_file slow.lib]
  set own_pins {}
  if {[file exists $lib_file] && ![catch {read_view_library $lib_file} library]} {
    set own_pins [lmap pin [get_lib_pins -quiet $library/$design/*] {get_name $pin}]
  }

  if {[present $netlist_key $netlist_file]} {
    if {[catch {read_verilog $netlist_file} message]} {
      verdict 0 $netlist_key "not read ($message)"
    } elseif {[catch {link_design -no_black_boxes $design} linked] || !$linked} {
      set linked 0
      verdict 0 $netlist_key "not linked, a cell is missing from the libraries or the module $design is not there"
    } else {
      set ports [lmap port [get_ports *] {get_name $port}]
      verdict 1 $netlist_key "[llength [get_cells *]] instances, [llength $ports] ports"
      if {[llength $own_pins]} {
        same_names $ports_key $ports netlist $own_pins Liberty
      } else {
        verdict 0 $ports_key "not compared, since the slow Liberty view was not read"
      }
    }
  }
  if {!$linked} {
    verdict 0 $ports_key "not compared, since the netlist was not linked"
  }

  set spef_file [view_file spef]
  set spef_key "spef [file tail $spef_file]"
  if {!$linked} {
    verdict 0 $spef_key "not read, since the netlist was not linked"
  } elseif {[present $spef_key $spef_file]} {
    if {[catch {read_spef $spef_file} message]} {
      verdict 0 $spef_key "not read ($message)"
    } else {
      with_output_to_variable report {report_parasitic_annotation -report_unannotated}
      set unannotated {}
      set partial 0
      foreach line [split $report "\n"] {
        if {[string match " *" $line]} {
          lappend unannotated [string trim $line]
        }
        regexp {Found (\d+) partially} $line -> partial
      }
      set loaded [loaded_drivers $unannotated]
      set text "[llength $loaded] loaded drivers without parasitics, $partial in part,\
                [expr {[llength $unannotated] - [llength $loaded]}] drivers without load"
      if {[llength $loaded]} {
        append text " ([lrange $loaded 0 4])"
      }
      verdict [expr {![llength $loaded] && !$partial}] $spef_key $text
    }
  }

  if {![llength $modes]} {
    verdict 0 "sdc $design" "no mode, since the sign-off configuration was not read"
  }
  watch_finders
  foreach mode $modes {
    set sdc_file [view_file $mode.sdc]
    set sdc_key "sdc [file tail $sdc_file]"
    if {!$linked} {
      verdict 0 $sdc_key "not read, since the netlist was not linked"
      continue
    }
    if {![present $sdc_key $sdc_file]} {
      continue
    }

    # Linking again clears the constraints of the mode before.
    link_design $design
    set ::unmatched {}
    if {[catch {read_sdc $sdc_file} message]} {
      verdict 0 $sdc_key "not read ($message)"
      continue
    }
    set clocks [lmap clock [handoff_get_clocks -quiet *] {get_name $clock}]
    if {[llength $::unmatched]} {
      verdict 0 $sdc_key "[llength $::unmatched] lookups match nothing ([lrange $::unmatched 0 2])"
    } elseif {![llength $clocks]} {
      verdict 0 $sdc_key "no clock"
    } else {
      verdict 1 $sdc_key "clocks [join $clocks {, }]"
    }
  }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

if {$part eq "views"} {
  check_views
} else {
  check_netlist
}

if {$failures} {
  puts "check_handoff $design $part: $failures failed"
  exit 1
}
puts "check_handoff $design $part: all passed"
