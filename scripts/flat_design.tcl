# ------------------------------------------------------------------------------
# flat_design.tcl  Top and partition netlists linked flat
# ------------------------------------------------------------------------------

# The partitions are linked from their own netlists, so their timing views
# are never read.

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set design            $::env(DESIGN)
set level             [setting LEVEL $design]
set platform          $::env(PLATFORM_DIR)
set corner            [setting CORNER SS]
set corner_name       [dict get {SS slow FF fast TT typical} $corner]
set top_netlist       $::env(TOP_NETLIST)
set top_spef          $::env(TOP_SPEF)
set partition         [setting PARTITION pfe_bank]
set partition_netlist [setting PARTITION_NETLIST ""]
set partition_spef    [setting PARTITION_SPEF ""]
set sdc_dir           [setting SDC_DIR constraints]
set report_dir        [setting REPORT_DIR build/checks]
set pending_file      [setting PENDING signoff/pending]

set_thread_count [setting THREADS 4]
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

# A miss whose key stands in the pending list is reported as open and does
# not fail the check. A listed key that passes fails, so the list stays true.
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
proc verdict {ok text key} {
  global failures pending_keys
  set listed [expr {[lsearch -exact $pending_keys $key] >= 0}]
  if {$ok && !$listed} {
    puts "PASS  $key: $text"
  } elseif {$ok} {
    puts "FAIL  $key: $text, met but still in the pending list"
    incr failures
  } elseif {$listed} {
    puts "OPEN  $key: $text (pending)"
  } else {
    puts "FAIL  $key: $text"
    incr failures
  }
}

# A check that cannot run fails.
proc give_up {text} {
  puts "FAIL  $text"
  exit 1
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# One corner a session. With the slow and fast libraries loaded together,
# arcs that one corner's cells lack are dropped at the other, and slack moves
# by a few picoseconds.
set liberty_releases {
  AO      211120.lib.gz
  INVBUF  220122.lib.gz
  OA      211120.lib.gz
  SEQ     220123.lib
  SIMPLE  211120.lib.gz
}

proc read_corner_views {} {
  global platform corner liberty_releases
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $liberty_releases {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

# ------------------------------------------------------------------------------
# Netlists, constraints and parasitics
# ------------------------------------------------------------------------------

proc read_netlists {} {
  global top_netlist partition_netlist
  foreach file [concat [list $top_netlist] $partition_netlist] {
    if {![file exists $file]} {
      give_up "netlist $file is missing"
    }
    read_verilog $file
  }
}

proc partition_instances {} {
  global partition
  get_cells -quiet -filter "ref_name == $partition" *
}

# The top's port delays count from the mean clock arrival at its own
# registers, as when the partitions are timed by their views. Linked flat,
# the partitions' registers would join that mean and move every port budget,
# so they are left out of all_registers while the constraints are read.
proc outside_partitions {objects} {
  set prefixes [lmap instance [partition_instances] {string cat [get_full_name $instance] /}]
  set kept {}
  foreach object $objects {
    set name [get_full_name $object]
    set inside 0
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $object
    }
  }
  return $kept
}

proc read_top_constraints {file} {
  rename ::all_registers ::all_registers_flat
  proc ::all_registers {args} {
    outside_partitions [all_registers_flat {*}$args]
  }
  set failed [catch {read_sdc $file} message]
  rename ::all_registers {}
  rename ::all_registers_flat ::all_registers
  if {$failed} {
    give_up "constraints $file: $message"
  }
}

# Linking again drops the constraints and parasitics, so each mode starts
# from here. The register files inside the partitions have a typical view
# only, and their derate stands in the partition's constraints, which the
# top's do not read, so it is set again here.
proc load_mode {mode} {
  global design sdc_dir
  if {![link_design -hier -no_black_boxes $design]} {
    give_up "$design does not link: a cell is in no netlist and no Liberty file"
  }
  set ::clock_tree_built 1
  read_top_constraints $sdc_dir/$design.$mode.sdc
  set_propagated_clock [all_clocks]
  set register_files [get_lib_cells -quiet */fakeregfile_128x64]
  if {[llength $register_files]} {
    set_timing_derate -early -cell_delay 0.90 $register_files
    set_timing_derate -late  -cell_delay 1.10 $register_files
  }
  read_parasitics
}

# The top's parasitics first, then one copy of the partition's for each
# instance. A net that the files leave out keeps no parasitics and is found
# by the annotation report.
proc read_parasitics {} {
  global top_spef partition partition_netlist partition_spef
  if {![file exists $top_spef]} {
    give_up "parasitics $top_spef are missing"
  }
  read_spef $top_spef
  set instances [partition_instances]
  if {$partition_netlist ne "" && ![llength $instances]} {
    give_up "the top holds no instance of $partition"
  }
  if {[llength $instances] && ![file exists $partition_spef]} {
    give_up "parasitics of the partition, '$partition_spef', are missing"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $partition_spef
  }
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc last_number {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+(\.[0-9]+)?)\s*$} $text -> value]} {
    give_up "no figure in the output of '$command': $text"
  }
  return $value
}

proc pin_name {pin} {
  lindex [split [get_full_name $pin] /] end
}

proc object_of {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return $object
}

# loads that a driver reaches over its wire
proc wire_loads {driver} {
  set loads {}
  foreach pin [get_fanout -from $driver -pin_levels 1] {
    if {[get_full_name $pin] eq [get_full_name $driver] || [get_property $pin is_hierarchical]} {
      continue
    }
    set direction [get_property $pin direction]
    if {[get_property $pin is_port] ? $direction eq "output" : $direction ne "output"} {
      lappend loads $pin
    }
  }
  return $loads
}

# Tie cells have no arcs, so their loads are found on the net rather than by
# the timer's fanout.
proc has_loads {driver} {
  foreach net [get_nets -quiet -of_objects $driver] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_full_name $pin] ne [get_full_name $driver] && [get_property $pin direction] ne "output"} {
        return 1
      }
    }
    if {[llength [get_ports -quiet -filter "direction == output" -of_objects $net]]} {
      return 1
    }
  }
  return 0
}

# the cell output or input port that drives a pin's wire
proc wire_driver {pin} {
  foreach other [get_fanin -to $pin -pin_levels 1] {
    if {[get_property $other is_hierarchical] || [get_full_name $other] eq [get_full_name $pin]} {
      continue
    }
    if {[get_property $other direction] eq "output" || [get_property $other is_port]} {
      return $other
    }
  }
  return ""
}
