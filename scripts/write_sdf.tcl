# SDF from a routed database
#
# Usage: ODB=6_final.odb SPEF=SS.spef CORNERS=slow OUT=slow.sdf [SDC=...] [MODE=fast]
#        openroad -exit -no_init scripts/write_sdf.tcl

foreach name {ODB SPEF CORNERS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_sdf: FAIL $name is not set"
    exit 1
  }
}
if {[llength $::env(CORNERS)] != 1} {
  puts "write_sdf: FAIL one corner a session, CORNERS is $::env(CORNERS)"
  exit 1
}
if {![info exists ::env(SDC)]} {
  set ::env(SDC) [file dirname [info script]]/../constraints/adour_pcx.sdc
}
if {![info exists ::env(MODE)]} {
  set ::env(MODE) fast
}

# Open the database with its parasitics
if {[catch {source [file dirname [info script]]/open_timing.tcl} message]} {
  puts "write_sdf: FAIL $message"
  exit 1
}

# Write the delays
# The divider is the netlist's own, so flattened names such as
# u_clock_switch.u_merge match the escaped instance names of write_verilog.
file mkdir [file dirname $::env(OUT)]
write_sdf -divider . -digits 4 $::env(OUT)
if {![file exists $::env(OUT)] || [file size $::env(OUT)] == 0} {
  puts "write_sdf: FAIL no SDF written to $::env(OUT)"
  exit 1
}
puts "write_sdf: wrote $::env(OUT) for corner $::env(CORNERS) from $::env(SPEF)"
