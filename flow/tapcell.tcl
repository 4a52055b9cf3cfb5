# Well taps

set tap_master $::env(TAP_CELL_NAME)

# Cut rows around the macros and place taps
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Give a tap to every row left without one
# Short rows beside a macro get none from tapcell, and a cell placed there
# would be too far from a tap.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set taps_in_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend taps_in_row $y $x
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $taps_in_row $y]} {
    foreach x [dict get $taps_in_row $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus FIRM
  incr added
}
puts "tapcell.tcl: $added short rows given a tap"
