# ------------------------------------------------------------------------------
# trim.tcl  Last repair rounds of the reduced top on sign-off's parasitics
# ------------------------------------------------------------------------------

# The reduced top's ECO stage ends with the router's own repair, judged on
# the place-and-route tool's extraction. This stage starts from its database
# and repairs in rounds judged on the parasitics of sign-off's extractor
# (flow/extract.tcl), with the ECO stage's round of moves and routing
# (flow/eco.tcl), and keeps the best round. Its database is trim, which the
# reduced top's finish stage reads.
set ::trim_stage 1
source [file join [file dirname [info script]] eco.tcl]

# The kept round's files are copies, which keep the date of the round that
# wrote them, round 0 that of the ECO stage. They are dated now, so that make
# does not take the stage for older than its own stamp and run it again.
foreach kind {odb def spef} {
  file mtime $build_dir/trim.$kind [clock seconds]
}
