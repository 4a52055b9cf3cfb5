# Abstract and netlist views

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_views_layout: FAIL $name is not set"
    exit 1
  }
}

# Name the generator on the first line of a view
proc stamp {path line} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  puts $channel $line
  puts -nonewline $channel $text
  close $channel
}

# Read the database
read_db $::env(ODB)
set block [ord::get_db_block]
puts "write_views_layout: [llength [$block getInsts]] instances and [llength [$block getBTerms]] ports in [$block getName]"

# Write the abstract
# Every layer that holds a shape is blocked over the whole outline. The M8
# and M9 straps carry the supply pins, so the parent routes nothing across
# the block and joins its grid there.
set lef $::env(OUT)/adour_pcx.lef
write_abstract_lef -bloat_occupied_layers $lef
stamp $lef "# Adour-PCX abstract, written by scripts/write_views_layout.tcl"
puts "write_views_layout: wrote $lef"

# Collect the physical-only masters
# Taps, fillers and decaps have no Liberty cell and no function, so the
# netlist leaves them out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}

# Write the netlist
set netlist $::env(OUT)/adour_pcx.v
write_verilog -remove_cells $physical $netlist
stamp $netlist "// Adour-PCX netlist, written by scripts/write_views_layout.tcl"
puts "write_views_layout: wrote $netlist without [llength $physical] physical-only masters"
