# Floorplan setup

# Keep the clock switch cells as written
# The floorplan's timing repair sees ideal clocks and would resize the merge
# gate, which sets the slew at the root of the core tree.
set switch_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clock_switch.* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr switch_cells
  }
}
if {$switch_cells == 0} {
  error "floorplan_pre.tcl: no clock switch cells"
}
puts "floorplan_pre.tcl: $switch_cells clock switch cells kept"
