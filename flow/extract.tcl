# ------------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed layout by the sign-off command's extractor
# ------------------------------------------------------------------------------

# The ECO stage of the reduced top judges its last rounds on the parasitics
# that sign-off reads. This script takes the layout as DEF (EXTRACT_DEF) and
# writes SPEF (EXTRACT_SPEF) with OpenROAD's extractor, the rules file of the
# kit and the kit's via resistances, as sign-off's parasitics check does. The
# place-and-route tool's own extraction read the reduced top's paths into
# the banks up to 23 ps better, and its paths inside the band about 13 ps
# worse, than sign-off did on the same layout (run R111).

if {[catch {
  source [file join [file dirname [info script]] common.tcl]

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)

  # The technology LEF gives the cut layers no resistance. The kit's wire
  # values give them in kilohms, which the database holds in ohms.
  set cuts 0
  set file [open $platform/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $file
  if {$cuts == 0} {
    error "no via resistance in $platform/setRC.tcl"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
} message]} {
  puts "Error: $message"
  exit 1
}
puts "extract: $cuts via resistances, [file size $::env(EXTRACT_SPEF)] bytes of SPEF"
