# ------------------------------------------------------------------------------
# port_clocks.tcl  Clock arrival at port registers across the hierarchy
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

set mode         [setting MODE func]
set spread_limit 30.0
set hop_limit    8

read_corner_views
read_netlists
load_mode $mode

set partition_names [lmap instance [partition_instances] {get_full_name $instance}]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# A scope is a partition instance, or the top's own logic outside all of
# them (an empty name).
proc in_scope {name scope} {
  global partition_names
  if {$scope ne ""} {
    return [string equal -length [string length $scope/] $scope/ $name]
  }
  foreach partition $partition_names {
    if {[string equal -length [string length $partition/] $partition/ $name]} {
      return 0
    }
  }
  return 1
}

proc is_register {instance} {
  expr {[get_property $instance is_sequential] && ![get_property $instance is_clock_gate]
        && ![get_property $instance is_macro]}
}

proc is_buffer {instance} {
  expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}
}

# As in the placement of the port registers: an input's registers are the
# flops whose D it drives through buffers and inverters alone, and an
# output's register is the flop that drives it the same way.
proc input_registers {drivers scope} {
  global hop_limit
  set registers {}
  for {set hop 0} {$hop < $hop_limit && [llength $drivers]} {incr hop} {
    set next {}
    foreach driver $drivers {
      foreach load [wire_loads $driver] {
        if {[get_property $load is_port]} {
          continue
        }
        set instance [get_cells -of_objects $load]
        if {![in_scope [get_full_name $instance] $scope]} {
          continue
        }
        if {[is_register $instance] && [pin_name $load] eq "D"} {
          lappend registers $instance
        } elseif {[is_buffer $instance]} {
          lappend next {*}[get_pins -of_objects $instance -filter "direction == output"]
        }
      }
    }
    set drivers $next
  }
  return $registers
}

proc output_register {pin scope} {
  global hop_limit
  for {set hop 0} {$hop < $hop_limit} {incr hop} {
    set driver [wire_driver $pin]
    if {$driver eq "" || [get_property $driver is_port]} {
      return ""
    }
    set instance [get_cells -of_objects $driver]
    if {![in_scope [get_full_name $instance] $scope]} {
      return ""
    }
    if {[is_register $instance]} {
      return $instance
    }
    if {![is_buffer $instance]} {
      return ""
    }
    set pin [get_pins -of_objects $instance -filter "direction == input"]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

# Midway between early and late arrival of the rising edge, as the sign-off
# counts it, for each clock that reaches the register.
set arrivals {}
proc add_registers {group registers} {
  global arrivals
  foreach instance $registers {
    foreach pin [get_pins -of_objects $instance] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        dict set arrivals "$group [get_name $clock]" [get_full_name $instance] [expr {($early + $late) / 2.0}]
      }
    }
  }
}

# top ports, clocks left out
foreach port [get_ports *] {
  if {[get_property $port is_clock]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    add_registers top [input_registers [list $port] ""]
  } else {
    add_registers top [output_register $port ""]
  }
}

# each partition's port registers, and the band registers at the other end
foreach instance $partition_names {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set driver [wire_driver $pin]
      if {$driver eq ""} {
        continue
      }
      add_registers $instance [input_registers [list $driver] $instance]
      add_registers ${instance}_band [output_register $pin ""]
    } else {
      add_registers $instance [output_register $pin $instance]
      set driver [wire_driver $pin]
      if {$driver ne ""} {
        add_registers ${instance}_band [input_registers [list $driver] ""]
      }
    }
  }
}

if {![dict size $arrivals]} {
  give_up "no port register with a clock arrival in $design"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc statistics {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set off  [expr {max($high - $mean, $mean - $low)}]
  list $low $high $mean $off
}

set report [open $report_dir/port_clocks_$corner_name.rpt w]
puts $report "clock arrival at port registers of $design at $corner_name, $mode mode (ps)"
puts $report ""
puts $report [format "%-16s %-9s %6s %8s %8s %8s %8s %10s" group clock flops min max mean spread "from mean"]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key group clock
  set values [dict values [dict get $arrivals $key]]
  lassign [statistics $values] low high mean off
  dict set figures $key [list $low $high $mean $off]
  puts $report [format "%-16s %-9s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $group $clock [llength $values] \
    $low $high $mean [expr {$high - $low}] $off]
}

# Skew between a partition's port registers and the band registers that
# they talk to: the difference of the means, and the two extremes.
puts $report ""
puts $report "band registers against each partition's port registers (ps)"
puts $report [format "%-10s %-9s %10s %10s %10s" instance clock "mean skew" "most late" "most early"]
foreach instance $partition_names {
  foreach key [lsort [dict keys $figures "$instance *"]] {
    set clock [lindex $key 1]
    if {![dict exists $figures [list ${instance}_band $clock]]} {
      continue
    }
    lassign [dict get $figures [list ${instance}_band $clock]] band_low band_high band_mean
    lassign [dict get $figures $key] own_low own_high own_mean
    puts $report [format "%-10s %-9s %10.1f %10.1f %10.1f" $instance $clock \
      [expr {$band_mean - $own_mean}] [expr {$band_high - $own_low}] [expr {$band_low - $own_high}]]
  }
}
close $report

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# The sign-off's bound for registers on port paths on ASAP7 holds each
# register within 30 ps of its group's mean. Band groups are figures only.
dict for {key values} $figures {
  lassign $key group clock
  if {[string match *_band $group]} {
    continue
  }
  lassign $values low high mean off
  set name [expr {$group eq "top" ? "top_$clock" : $group}]
  verdict [expr {$off <= $spread_limit}] \
    [format "%s port registers on %s at %s within %.1f ps of their mean %.1f ps, spread %.1f ps (limit %.0f)" \
      $group $clock $corner_name $off $mean [expr {$high - $low}] $spread_limit] \
    ${level}_port_clocks_${corner_name}_$name
}

if {$failures} {
  puts "port_clocks $design $corner_name: $failures failed"
  exit 1
}
puts "port_clocks $design $corner_name: all passed"
exit 0
