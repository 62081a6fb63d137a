# ------------------------------------------------------------------------------
# top_views.tcl  Abstract and timing view of the routed top
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner a session, since a session with several corners loaded writes the
# slow clock-to-output into every view. The constraints leave out the port
# drivers here, which the timing model would otherwise add to every arc.
set ::timing_views 1
set ::clock_tree_built 1
set corner_name [dict get $corner_names $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_stage final
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner_name $view_dir/$design.$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
