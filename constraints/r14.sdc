# Release 1.4 layout constraints

# Read the release's constraints and ECO 2's exit latch cuts
set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir adour_pcx.sdc]
source [file join $constraints_dir eco2_exit_latch.sdc]
