# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]

# Snap to the M4 and M5 tracks of the platform
proc snap_to_track {coordinate} {
  expr {0.012 + round(($coordinate - 0.012) / 0.048) * 0.048}
}

proc put_pin {name layer x y} {
  if {$layer eq "M5"} {
    set size {0.024 0.192}
  } else {
    set size {0.192 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Spread a list of pins evenly over a span of one edge
proc spread_pins {names layer edge start span} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set position [snap_to_track [expr {$start + ($index + 0.5) * $span / $count}]]
    if {$layer eq "M5"} {
      put_pin $name M5 $position $edge
    } else {
      put_pin $name M4 $edge $position
    }
    incr index
  }
}

# Host ports on the north edge, port 0 at the west
set host_span [expr {$core_width / 8.0}]
for {set port 0} {$port < 8} {incr port} {
  set names [list host${port}_valid]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "host${port}_data\[$bit\]"
  }
  lappend names host${port}_ready
  spread_pins $names M5 $die_top [expr {$core_left + $port * $host_span}] $host_span
}

# Command ports along the south edge, each above its channel column
set column_pitch [expr {$core_width / 16.0}]
for {set channel 0} {$channel < 16} {incr channel} {
  set names {}
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend names "phy${channel}_cmd\[$bit\]"
  }
  lappend names phy${channel}_ready
  spread_pins $names M5 $die_bottom [expr {$core_left + $channel * $column_pitch}] $column_pitch
}

# Clocks, resets and ring at the middle of the west edge
set middle [expr {($die_bottom + $die_top) / 2.0}]
set west_middle {
  ring_out ring_update ring_shift ring_in ring_rst_n clk_ring
  clk_scan clk_a clk_b clk_core_out core_rst_n scan_mode scan_en
}
set step 0.96
set first [expr {$middle + ([llength $west_middle] - 1) * $step / 2.0}]
set index 0
foreach name $west_middle {
  put_pin $name M4 $die_left [snap_to_track [expr {$first - $index * $step}]]
  incr index
}

# Scan inputs below the middle group and outputs above it
set group_half [expr {[llength $west_middle] * $step / 2.0 + 2.0}]
set scan_span [expr {$middle - $group_half - $die_bottom - 10.0}]
set inputs {}
set outputs {}
for {set chain 0} {$chain <= 16} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
spread_pins $inputs M4 $die_left [expr {$die_bottom + 10.0}] $scan_span
spread_pins [lreverse $outputs] M4 $die_left [expr {$middle + $group_half}] $scan_span

# Fail on a port that this script did not place
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed && [$bterm getSigType] ni {POWER GROUND}} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}
