# Slew and capacitance of the ECO's database, with its routed wires
#
# Run through the flow's Makefile as the stage eco-check, after the ECO:
#   ECO_ODB=.../6_1_fill.odb ECO_SPEF=.../6_1_fill.spef \
#   make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=flow/eco_check.tcl
# It extracts the wires of the filled database in this session (the
# database is not written again), reads them at SS and FF with the
# constraints in the flow's mode, where scan_mode and scan_en are free, and
# stops the chain when any pin is over its slew or capacitance limit.
# Sign-off reads its own extraction; this check is the chain's own, so
# that a violation stops the build before the GDS and sign-off.

if {![info exists ::env(ECO_ODB)] || ![file readable $::env(ECO_ODB)]} {
  error "eco_check: ECO_ODB does not name a readable database"
}
if {![info exists ::env(ECO_SPEF)] || $::env(ECO_SPEF) eq ""} {
  error "eco_check: ECO_SPEF does not name the file to write"
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(PCX_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PCX_FLOW_DIR)/wire_rc.tcl

# Via resistances as in flow/eco_extract.tcl
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Count and list the violations
set report $::env(REPORTS_DIR)/eco_check.rpt
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 2
set text [sta::redirect_string_end]
set channel [open $report w]
puts $channel $text
close $channel
set violations 0
foreach line [split $text "\n"] {
  if {[string match *VIOLATED* $line]} { incr violations }
}
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts "eco_check: $slew slew and $capacitance capacitance violations ($violations pins listed in $report)"
if {$slew + $capacitance + $violations > 0} {
  puts $text
  error "eco_check: the ECO's database breaks the slew or capacitance limit"
}
puts "eco_check: no slew or capacitance violation at SS or FF"
