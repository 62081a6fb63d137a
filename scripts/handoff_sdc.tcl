# ------------------------------------------------------------------------------
# handoff_sdc.tcl  One mode's constraints, resolved on the routed level
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

# The parasitics are read before the constraints, so that each port budget is
# taken from the register nearest the mean clock arrival of the routed tree.
# The written file then needs neither the project's files nor the sign-off
# helper that they source.
set ::clock_tree_built 1
set sdc_out $::env(SDC_OUT)

read_views
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

foreach file $::env(MODE_SDC) {
  read_sdc $file
}

write_sdc -no_timestamp $sdc_out
