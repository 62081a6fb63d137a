# ------------------------------------------------------------------------------
# settings.tcl  Bank settings with the signal layers raised to M7
# ------------------------------------------------------------------------------

source flow/settings/pfe_bank.tcl
set routing_layers     M2-M7
