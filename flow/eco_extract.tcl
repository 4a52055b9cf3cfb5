# Parasitics of the routed database for the sign-off ECO

# Extract in a session of its own
# extract_parasitics rewrites the wires of every net it extracts (on the
# routed pass of the clean build their encoding shrank from 9.7 to 4.4
# million entries), after which the ECO's detailed routing took every net
# for unrouted and reported 2.6 million violations within its first
# iteration. The ECO therefore reads the routed database untouched and this
# file's SPEF.
if {![info exists ::env(ECO_ODB)] || ![file readable $::env(ECO_ODB)]} {
  error "eco_extract: ECO_ODB does not name a readable database"
}
if {![info exists ::env(ECO_SPEF)] || $::env(ECO_SPEF) eq ""} {
  error "eco_extract: ECO_SPEF does not name the file to write"
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(ECO_ODB)

# Set the via resistances of the sign-off command's layout help
# Its section parasitics gives these for ASAP7. The kit has one set of
# extraction rules, so both corners read the same file.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "eco_extract: wrote $::env(ECO_SPEF)"
