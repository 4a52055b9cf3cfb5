# Clock tree completion and repair

# Put each leaf driver in its proxy's place
set block [ord::get_db_block]
foreach {driver_name pin proxy_name} $::leaf_driver_proxy {
  set proxy [$block findInst $proxy_name]
  set net [[$proxy findITerm CLK] getNet]
  odb::dbInst_destroy $proxy
  [[$block findInst $driver_name] findITerm $pin] connect $net
}
puts "cts_post.tcl: [expr {[llength $::leaf_driver_proxy] / 3}] leaf drivers on the tree"

# Drive the forward buffer from the root of the tree again
set forward [$block findInst u_clock_switch.u_forward]
[$forward findITerm A] connect $::forward_root_net

# Keep the clock switch as placed through repair
foreach inst [$block getInsts] {
  if {[string match u_clock_switch.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Read the constraints again with the tree in place
# Port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(PCX_SDC_FILE)
estimate_parasitics -placement

# Keep the tree before repair for the insertion and skew measurement
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Stop here for a trial of the tree alone
if {[info exists ::env(PCX_TREE_ONLY)] && $::env(PCX_TREE_ONLY)} {
  puts "cts_post.tcl: tree trial, repair skipped"
  return
}

repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(PCX_FLOW_DIR)/connect_supplies.tcl
