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

# Stand in for the clock gates with register proxies
# The tree builder treats clock gates like macros, builds them a tree of
# their own and balances it against the register tree with delay buffers,
# which put every flop about 100 ps later. A proxy flop at each gate's place
# lets the builder cluster the gate with the registers around it, and the
# gate takes the proxy's place on the tree after the build.
set core_net [$block findNet clk_core]
if {$core_net eq "NULL"} {
  error "cts_pre.tcl: no net clk_core"
}
set proxy_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_SL]
set gates {}
foreach iterm [$core_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates [$iterm getInst]
  }
}

# Split a list of clock pins by location into groups of at most limit
proc split_by_location {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# Split the larger clock gates
# A gate with more than 16 flops is cloned by location, on the same enables,
# so that every gate drives at most 16 flops and is as fast as a leaf buffer.
# The settings register keeps its single gate and gets a tree of its own.
set clones {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] <= 16 || [llength $sinks] > 64} continue
  set index 0
  foreach group [split_by_location $sinks 16] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    lappend clones $clone
    incr index
  }
}
set gates [concat $gates $clones]
puts "cts_pre.tcl: [llength $clones] clock gate clones for gates of more than 16 flops"
set ::gate_clock_proxy {}
foreach gate $gates {
  set proxy [odb::dbInst_create $block $proxy_master "cts_proxy_[llength $::gate_clock_proxy]"]
  $proxy setLocation {*}[$gate getLocation]
  $proxy setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  [$proxy findITerm CLK] connect $core_net
  lappend ::gate_clock_proxy [$gate getName] [$proxy getName]
}
puts "cts_pre.tcl: [llength $gates] clock gates stood in for by proxy flops"

# Give the settings register a tree of its own
# Every other clock gate now drives at most 16 flops directly. The tree
# builder takes the root and gated nets by name.
set tree_nets [list clk_core clk_ring]
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {[llength [$gated_net getITerms]] > 65} {
    lappend tree_nets [$gated_net getName]
  }
}

# Set the tree builder's arguments
# SLVT buffers with a BUFx24 root. CTS_ARGS replaces the flow's defaults.
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -distance_between_buffers 60\
  -buf_list {$buffers} -root_buf BUFx24_ASAP7_75t_SL -delay_buffer_derate 0 -clk_nets {[join $tree_nets { }]}"
puts "cts_pre.tcl: [llength $tree_nets] clock nets for the tree builder"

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
