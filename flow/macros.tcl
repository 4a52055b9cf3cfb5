# Queue macro placement

source $::env(PCX_FLOW_DIR)/macro_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
set site_width 0.054
set row_height 0.27

# Rows and columns
# The south band keeps 30 rows for the command and ready registers. The upper
# row starts 8 rows above the lower one, so each macro's pins face a column of
# its own logic and every gap in a row leaves over 14 um of rows for taps.
set column_pitch [expr {$core_width / 16.0}]
set south_band [expr {30 * $row_height}]
set row_gap [expr {8 * $row_height}]
set east_gap $::env(MACRO_ROWS_HALO_X)

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_32x46"} continue
  if {![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
    error "macros.tcl: no channel index in [$inst getName]"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  # Put the macro at the east side of its column, pins facing west
  set x [expr {$core_left + ($channel + 1) * $column_pitch - $width - $east_gap}]
  set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + $south_band}]
  if {$channel % 2} {
    set y [expr {$y + $height + $row_gap}]
    set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height) * $row_height}]
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus PLACED
  set shift [align_macro_pins $inst]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x_dbu y_dbu
  puts "macros.tcl: channel $channel at ([format %.3f $x], [format %.3f [ord::dbu_to_microns $y_dbu]]), moved [ord::dbu_to_microns $shift] um onto the M4 tracks"
  incr placed
}

if {$placed != 16} {
  error "macros.tcl: placed $placed queue macros, expected 16"
}
