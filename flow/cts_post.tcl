# Clock tree completion and repair

# Count the buffer levels below a clock net
proc clock_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {![string match BUF* [[$sink getMaster] getName]]} continue
    set output [[$sink findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set below [clock_depth $output]
    if {$below + 1 > $depth} { set depth [expr {$below + 1}] }
  }
  return $depth
}

# Find the net that drives a clock net through one buffer
proc parent_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    return [[$driver findITerm A] getNet]
  }
  return ""
}

# Put each clock gate in its proxy's place
# A gate that drives its flops directly takes the proxy's leaf net. The gate
# with a tree of its own joins as many levels higher as its tree is deep.
set block [ord::get_db_block]
set levels_used {}
foreach {gate_name proxy_name} $::gate_clock_proxy {
  set gate [$block findInst $gate_name]
  set proxy [$block findInst $proxy_name]
  set net [[$proxy findITerm CLK] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  set levels [clock_depth $gated_net]
  for {set level 0} {$level < $levels} {incr level} {
    set parent [parent_clock_net $net]
    if {$parent eq ""} break
    set net $parent
  }
  odb::dbInst_destroy $proxy
  [$gate findITerm CLK] connect $net
  dict incr levels_used $levels
}
puts "cts_post.tcl: clock gates placed on the tree by levels above the leaf: $levels_used"

# Clock each macro from a buffer beside its anchor flop's leaf buffer
# The two macro clock pins load 50 fF, several times a leaf net's load, so
# hanging them on the leaf itself made the macros the latest sinks. A buffer
# of the leaf's own size, driven from the leaf's input net, keeps the macro at
# the leaf's latency.
foreach {macro_name flop_name} $::macro_clock_anchor {
  set macro [$block findInst $macro_name]
  set leaf_net [[[$block findInst $flop_name] findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "cts_post.tcl: the leaf net of $flop_name has no buffer driver"
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[string map {. _ [ _ ] _ \\ {}} $macro_name]"]
  lassign [$macro getLocation] x y
  $buffer setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block "[$buffer getName]_net"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $macro_net
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $macro_net
  }
}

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
