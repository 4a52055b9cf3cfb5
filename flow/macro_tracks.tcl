# Queue macro pins on the M4 tracks

# Move a macro vertically so that its M4 pins are centred on M4 tracks
# The pins are 24 nm tall and the tracks 48 nm apart. A pin that no track
# crosses at its centre may get no access point, and the detailed router then
# stops with DRT-0255, as it did on the first routed run.
proc align_macro_pins {inst} {
  set block [ord::get_db_block]
  set grid ""
  foreach track_grid [$block getTrackGrids] {
    if {[[$track_grid getTechLayer] getName] eq "M4"} { set grid $track_grid }
  }
  if {$grid eq ""} {
    error "macro_tracks.tcl: no M4 track grid"
  }
  lassign [$grid getGridPatternY 0] track_origin track_count track_step

  # Find the pin centres' common offset from the macro's origin
  set offsets {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        lappend offsets [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step}]
      }
    }
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] != 1} {
    error "macro_tracks.tcl: [$inst getName] has M4 pins at [llength $offsets] track offsets"
  }

  # Shift to the nearest position with every pin on a track
  lassign [$inst getLocation] x y
  set residue [expr {($y + $offsets) % $track_step}]
  set shift [expr {$residue <= $track_step / 2 ? -$residue : $track_step - $residue}]
  $inst setLocation $x [expr {$y + $shift}]
  return $shift
}
