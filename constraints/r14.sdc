# Release 1.4 layout constraints

# Read the release's constraints and ECO 2's exit latch cuts
# The flow copies this file into its results, so the project's folder comes
# from the flow settings where they are set.
if {[info exists ::env(PCX_FLOW_DIR)]} {
  set constraints_dir [file join [file dirname $::env(PCX_FLOW_DIR)] constraints]
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}
source [file join $constraints_dir adour_pcx.sdc]
source [file join $constraints_dir eco2_exit_latch.sdc]
