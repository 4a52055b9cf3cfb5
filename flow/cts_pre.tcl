# Clock tree setup

source $::env(PCX_FLOW_DIR)/wire_rc.tcl

set block [ord::get_db_block]
set core_net [$block findNet clk_core]
if {$core_net eq "NULL"} {
  error "cts_pre.tcl: no net clk_core"
}

# Split a list of clock pins by location into groups
# A group holds at most limit pins, and a group of more than four pins lies
# within a box of at most span um (width plus height). Smaller groups are
# left whole, because a gate or buffer with one or two flops is fast enough
# to set the earliest arrival. Each entry is a list of the pin and its x and y.
proc split_by_location {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && ([llength $sinks] <= 4 || $width + $height <= [ord::microns_to_dbu $span])} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

# Find the mean location of a group of pins
proc group_center {group} {
  set count [expr {double([llength $group])}]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count)}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $count)}]
  return [list $x $y]
}

# Create a clock driver between the core clock and a group of pins
proc add_clock_driver {block master name input output pins x y} {
  set driver [odb::dbInst_create $block $master $name]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$driver findITerm $input] connect [$block findNet clk_core]
  [$driver findITerm $output] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  return $driver
}

# Clock every flop and macro pin through a leaf driver
# The tree builder reaches only the inputs of the leaf drivers: the clock
# gates, a buffer for each group of free flops and a buffer for each macro
# pin. A gated flop and a free flop then pass the same number of stages, and
# the gated one no longer arrives one gate delay later.
set db [ord::get_db]
set leaf_drivers {}

# Clock each queue macro pin from a buffer of its own
# Each clock pin loads about 25 fF, so a BUFx16f gives about the delay of a
# clock gate with 8 to 12 flops. The buffers are placed at the macro's west
# edge, where its pins are.
set macro_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {rclk wclk} {
    set pin [$inst findITerm $pin_name]
    if {[$pin getNet] ne $core_net} {
      error "cts_pre.tcl: [$inst getName]/$pin_name is not clocked by clk_core"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
      error "cts_pre.tcl: no shape of [$inst getName]/$pin_name"
    }
    set x [expr {[[$inst getBBox] xMin] - [ord::microns_to_dbu 2.0]}]
    set name "clkbuf_macro_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_$pin_name"
    lappend leaf_drivers [add_clock_driver $block $macro_buffer $name A Y [list $pin] $x $pin_y] A
  }
  incr macros
}
puts "cts_pre.tcl: $macros queue macros clocked by buffers of their own"

# Split the larger clock gates
# A gate with more than 16 flops, or with more than four flops spread over
# more than 24 um, is cloned by location on the same enables, so that every
# gate drives a small, compact group.
set gates {}
foreach iterm [$core_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates [$iterm getInst]
  }
}
set clones {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [split_by_location $sinks 16 24]
  if {[llength $groups] == 1} continue
  set index 0
  foreach group $groups {
    lassign [group_center $group] x y
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {ENA SE CLK} {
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
foreach gate [concat $gates $clones] {
  lappend leaf_drivers $gate CLK
}
puts "cts_pre.tcl: [llength $gates] clock gates and [llength $clones] clones of the larger ones"

# Group the free flops under cluster buffers
# Groups of up to 16 flops within 24 um. The buffer is sized by the group,
# so that its delay matches that of a clock gate with 8 to 12 flops rather
# than that of a gate with the group's own load.
set free {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match BUF* $master] || $inst eq [$block findInst u_clock_switch.u_forward]} continue
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    error "cts_pre.tcl: unexpected clk_core sink [$inst getName] ($master)"
  }
  lassign [$inst getLocation] x y
  lappend free [list $iterm $x $y]
}
set clusters 0
foreach group [split_by_location $free 16 24] {
  lassign [group_center $group] x y
  set pins [lmap sink $group {lindex $sink 0}]
  if {[llength $pins] <= 3} {
    set master [$db findMaster BUFx2_ASAP7_75t_SL]
  } elseif {[llength $pins] <= 8} {
    set master [$db findMaster BUFx3_ASAP7_75t_SL]
  } else {
    set master [$db findMaster BUFx4f_ASAP7_75t_SL]
  }
  lappend leaf_drivers [add_clock_driver $block $master "clkbuf_cluster_$clusters" A Y $pins $x $y] A
  incr clusters
}
puts "cts_pre.tcl: [llength $free] free flops in $clusters clusters"

# Stand in for the leaf drivers with register proxies
# The tree builder would treat gates and buffers as part of the tree, or
# build the gates a tree of their own. A proxy flop at each driver's place
# is a plain sink to it, and the driver takes the proxy's place afterwards.
set proxy_master [$db findMaster DFFHQNx1_ASAP7_75t_SL]
set ::leaf_driver_proxy {}
foreach {driver pin} $leaf_drivers {
  set proxy [odb::dbInst_create $block $proxy_master "cts_proxy_[expr {[llength $::leaf_driver_proxy] / 3}]"]
  $proxy setLocation {*}[$driver getLocation]
  $proxy setPlacementStatus PLACED
  [$driver findITerm $pin] disconnect
  [$proxy findITerm CLK] connect $core_net
  lappend ::leaf_driver_proxy [$driver getName] $pin [$proxy getName]
}
puts "cts_pre.tcl: [expr {[llength $::leaf_driver_proxy] / 3}] leaf drivers stood in for by proxy flops"

# Set the tree builder's arguments
# SLVT buffers with a BUFx24 root. CTS_ARGS replaces the flow's defaults.
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -distance_between_buffers 60\
  -buf_list {$buffers} -root_buf BUFx24_ASAP7_75t_SL -delay_buffer_derate 0 -clk_nets {clk_core clk_ring}"

# Release the clock switch for the tree builder
# The builder buffers the clk_a and clk_b nets up to the switch and fails on
# dont_touch cells there. The switch stays FIRM at the clock pins.
foreach inst [$block getInsts] {
  if {[string match u_clock_switch.* [$inst getName]]} {
    $inst setDoNotTouch 0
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
