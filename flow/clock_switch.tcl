# Clock switch placement

# Find the clock switch cells
set block [ord::get_db_block]
set switch_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clock_switch.* [$inst getName]]} {
    lappend switch_cells $inst
  }
}
if {![llength $switch_cells]} {
  error "clock_switch.tcl: no clock switch cells found"
}

# Put the clock path cells first, the handshake logic after them
# The gates, the OR3 and the forward buffer keep their place next to the pins
# however many flops the handshake has.
set clock_path_names {
  u_clock_switch.u_gate_a u_clock_switch.u_gate_b u_clock_switch.u_gate_scan
  u_clock_switch.u_merge u_clock_switch.u_forward
}
set ordered {}
foreach name $clock_path_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_switch.tcl: no cell $name"
  }
  lappend ordered $inst
}
foreach inst $switch_cells {
  if {[$inst getName] ni $clock_path_names} {
    lappend ordered $inst
  }
}

# Fix the switch at the clock pins, in the row nearest the west middle
# Left free, the flow moved the merge gate to the middle of the block and its
# gate output wire alone cost 80 ps of insertion. The cells sit 1.08 um inside
# the core, clear of the row's end cap, and are placed after the macros
# because the macro placer refuses fixed cells.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set switch_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] != [$core xMin]} continue
  if {$switch_row eq "" || abs([$box yMin] - $middle) < abs([[$switch_row getBBox] yMin] - $middle)} {
    set switch_row $row
  }
}
set x [expr {[$core xMin] + [ord::microns_to_dbu 1.08]}]
set y [[$switch_row getBBox] yMin]
foreach inst $ordered {
  $inst setOrient [$switch_row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

puts "clock_switch.tcl: [llength $ordered] clock switch cells fixed at the west middle, clock path first"
