# Verilog netlist from a database
#
# Usage: ODB=3_place.odb OUT=placed.v openroad -exit -no_init scripts/write_netlist.tcl

foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    puts "write_netlist: FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "write_netlist: FAIL cannot read $::env(ODB)"
  exit 1
}

# Read the database
read_db $::env(ODB)
set block [ord::get_db_block]
puts "write_netlist: [llength [$block getInsts]] instances in [$block getName]"

# Collect the physical-only masters
# Taps, fillers and decaps have no function and no simulation model, so the
# netlist leaves them out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}

# Write the netlist
file mkdir [file dirname $::env(OUT)]
write_verilog -remove_cells $physical $::env(OUT)
puts "write_netlist: wrote $::env(OUT) without [llength $physical] physical-only masters"
