# ------------------------------------------------------------------------------
# pfe_top_reduced_global_route.tcl  Greatest lengths of the reduced top's late nets
# ------------------------------------------------------------------------------

# The stage script lists the nets of the paths that miss setup after the
# first global route (held_nets). Each gets a greatest wire length of
# held_net_factor times the half perimeter of its pins plus held_net_extra um,
# with the place-and-route tool's own set_net_routing, whose nets with a
# greatest length are routed first and give way last.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set held  0
foreach name $::held_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reduced global route hook: no net $name"
  }
  set x0 ""
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x0 eq ""} {
      lassign [list $x $x $y $y] x0 x1 y0 y1
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {$x0 eq ""} {
    continue
  }
  set span [expr {($x1 - $x0 + $y1 - $y0) / $dbu}]
  set_net_routing -max_length [expr {$::held_net_factor * $span + $::held_net_extra}] [get_nets $name]
  incr held
}
puts "held nets: $held held to at most $::held_net_factor times their span plus $::held_net_extra um"
