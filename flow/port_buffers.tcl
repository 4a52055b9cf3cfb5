# Buffer the test ports
# Sourced by flow/scan_stitch.tcl once the chains are stitched.
# The flow's buffer_ports runs before scan stitching, when the scan inputs have
# no load yet and the scan outputs are tied low by the RTL, and it passes
# scan_mode by because one of its loads, the clock switch's test gate, is
# dont_touch (RSZ-0085 in the global placement log). Left to the sign-off
# ECO, these 35 ports got buffers whose long new nets the ECO's router could
# not finish, and whose wires no repair had seen. Here every signal port
# that still meets a cell other than a buffer gets one beside its pin, before
# repair, legalization and routing. The clock ports keep the switch's gates
# at their pins.
set block [ord::get_db_block]
set db [ord::get_db]
set port_master [$db findMaster BUFx2_ASAP7_75t_[string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]]
if {$port_master eq "NULL"} {
  error "port_buffers.tcl: no BUFx2 master for the port buffers"
}
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
    error "port_buffers.tcl: port [$bterm getName] has no placed pin"
  }
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$name"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "port_net_$name"]
  # The switch's cells are dont_touch; their pins move with it lifted.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $inner
    $inst setDoNotTouch $held
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr port_buffers
}
puts "port_buffers.tcl: $port_buffers test ports buffered beside their pins"
if {$port_buffers != 35} {
  error "port_buffers.tcl: $port_buffers ports needed a buffer, where scan_mode and the 34 scan ports were expected"
}

