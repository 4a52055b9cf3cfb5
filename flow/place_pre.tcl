# Global placement setup

# Restore the pins that the generic pin placer may have moved
source $::env(PCX_FLOW_DIR)/pins.tcl

source $::env(PCX_FLOW_DIR)/wire_rc.tcl

# Keep the clock switch as written
# Its SLVT gates and the forward buffer are chosen for insertion delay, and
# timing-driven placement would otherwise remove the buffer and hang
# clk_core_out on the root of the tree. This is set only now because
# global_connect skips dont_touch cells, and the power grid step connects them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clock_switch.* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  error "place_pre.tcl: no clock switch cells found"
}
