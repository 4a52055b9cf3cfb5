# Clock tree setup

source $::env(PCX_FLOW_DIR)/wire_rc.tcl

# Take the queue macros off the clock net
# The tree builder would give them a macro tree of their own, clocked well
# ahead of the flops. Each macro is hung on the leaf net of its nearest flop
# once the tree is built.
set block [ord::get_db_block]
set ::macro_clock_anchor {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_net [[$inst findITerm wclk] getNet]
  lassign [$inst getLocation] macro_x macro_y
  set nearest ""
  set best_distance 0
  foreach iterm [$clock_net getITerms] {
    set sink [$iterm getInst]
    if {![string match SDFH* [[$sink getMaster] getName]]} continue
    lassign [$sink getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $sink
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts_pre.tcl: no flop shares the clock of [$inst getName]"
  }
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
  lappend ::macro_clock_anchor [$inst getName] [$nearest getName]
}
puts "cts_pre.tcl: clock pins of [expr {[llength $::macro_clock_anchor] / 2}] macros taken off the tree"

# Release the clock switch for the tree builder
# The builder buffers the clk_a and clk_b nets up to the switch and fails on
# dont_touch cells there. The switch stays FIRM at the clock pins.
set switch_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clock_switch.* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend switch_cells $inst
  }
}

# Take the forward buffer off the core clock net
# Left on, it becomes a sink of the tree and clk_core_out follows the slowest
# branch. It goes back on the root net after the tree is built.
set forward [$block findInst u_clock_switch.u_forward]
if {$forward eq "NULL"} {
  error "cts_pre.tcl: no forward buffer u_clock_switch.u_forward"
}
set ::forward_root_net [[$forward findITerm A] getNet]
[$forward findITerm A] disconnect
puts "cts_pre.tcl: forward buffer taken off [$::forward_root_net getName]"
