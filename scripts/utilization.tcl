# Placed utilization
#
# Usage: ODB=3_place.odb openroad -exit -no_init scripts/utilization.tcl

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "utilization: FAIL cannot read the database named by ODB"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc area_of {box} {
  expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}
}

# Sum cells, taps and macros
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macros 0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![$inst isPlaced]} { incr unplaced }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [area_of [$block getCoreArea]]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "utilization: cells %d %.0f um2, taps %d %.0f um2, macros %d %.0f um2" \
  $cells $cell_area $taps $tap_area $macros $macro_area]
puts [format "utilization: core %.0f um2, utilization %.1f%%" $core_area $utilization]
if {$unplaced} {
  puts "utilization: FAIL $unplaced instances are not placed"
  exit 1
}
if {$cells == 0} {
  puts "utilization: FAIL no standard cells"
  exit 1
}
