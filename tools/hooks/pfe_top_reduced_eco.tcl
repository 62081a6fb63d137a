# ------------------------------------------------------------------------------
# pfe_top_reduced_eco.tcl  Repair of the reduced top on its routed database
# ------------------------------------------------------------------------------

# The place-and-route tool's own routed repair: each round repairs setup,
# hold and the slew and load limits on extracted wires, routes the changed
# nets and extracts them again, and takes the round back if it leaves router,
# antenna or connection faults or gains too little. With -all_gains it keeps
# a round for any gain and, at the end of a narrow miss, also tries shorter
# ways for late nets that go round and new clock arrivals for late
# registers. The stage script reads eco_repaired and eco_drc.rpt.
lassign [split $::routing_layers -] bottom_layer top_layer
repair_routed_timing \
  -extract_args "-ext_model_file $::platform/rcx_patterns.rules" \
  -setup_margin $::eco_setup_margin \
  -hold_margin  $::hold_margin \
  -route_args   "-droute_end_iter $::route_iterations -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1" \
  -all_gains
drt::check_drc -output_file $::build_dir/eco_drc.rpt
set ::eco_repaired 1
