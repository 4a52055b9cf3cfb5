# SLVT share of cells
#
# Usage: ODB=3_place.odb openroad -exit -no_init scripts/slvt_share.tcl

set limit 32.0
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "slvt_share: FAIL cannot read the database named by ODB"
  exit 1
}
read_db $::env(ODB)

# Count logic cells by threshold voltage
# Taps, fillers and decaps carry no logic and are left out.
set counts [dict create L 0 R 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    incr other
  }
}
if {$other} {
  puts "slvt_share: FAIL $other cells of no known threshold voltage"
  exit 1
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "slvt_share: FAIL no cells"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: LVT %d, RVT %d, SLVT %d of %d cells, SLVT %.1f%% (limit %.0f%%)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total $share $limit]
if {$share > $limit} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
