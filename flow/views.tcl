# ------------------------------------------------------------------------------
# views.tcl  Abstract and timing view of the placed bank
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner a session, since a session with several corners loaded writes the
# slow clock-to-output into every view. The constraints leave out the port
# drivers here, which the timing model would otherwise add to every arc.
set ::timing_views 1
set corner_name [dict get {SS slow FF fast TT typical} $corner]
file mkdir $build_dir/views

read_stage place
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner_name $build_dir/views/$design.$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
