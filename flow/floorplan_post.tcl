# Floorplan completion

source $::env(PCX_FLOW_DIR)/scan_swap.tcl

# Release the clock switch cells
# global_connect skips dont_touch cells, and the power grid step that follows
# must connect their supplies. place_pre.tcl fixes them again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clock_switch.* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
