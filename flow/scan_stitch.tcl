# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster AND2x2_ASAP7_75t_[string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$gate_master eq "NULL" || $scan_mode_net eq "NULL"} {
  error "scan_stitch.tcl: no AND2x2 master or no scan_mode net"
}
set core_chains 16

# Trace a clock pin back to its source
# Buffers and clock gates are passed through. The switch's merge gate is the
# root of the core clock.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    if {[info exists ::clock_source_of($net)]} { return $::clock_source_of($net) }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    if {[string match *u_clock_switch.u_merge [$inst getName]]} { return clk_core }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return "unknown:[$inst getName]"
    }
  }
  return none
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split a list of clock pins by location into groups
# This is the bisection by which cts_pre.tcl clones the clock gates and
# groups the free flops: at most limit pins within a box of at most span um
# (width plus height).
proc split_by_location {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= [ord::microns_to_dbu $span]} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

# Number a point along a Hilbert curve over the core
# Points close on the curve are close on the die at every scale, so a run of
# the order stays inside one region of the clock tree.
proc hilbert_index {x y} {
  set side 1024
  set x [expr {min($side - 1, max(0, int(($x - $::hilbert_x) / $::hilbert_step)))}]
  set y [expr {min($side - 1, max(0, int(($y - $::hilbert_y) / $::hilbert_step)))}]
  set index 0
  for {set size [expr {$side / 2}]} {$size > 0} {set size [expr {$size / 2}]} {
    set right [expr {($x & $size) > 0}]
    set up [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
set ::core_box [$block getCoreArea]
set ::hilbert_x [$::core_box xMin]
set ::hilbert_y [$::core_box yMin]
set ::hilbert_step [expr {max([$::core_box dx], [$::core_box dy]) / 1024.0}]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Find a place in the core beside a west edge pin
proc beside_pin {bterm} {
  set box [$bterm getBBox]
  set core [[$bterm getBlock] getCoreArea]
  set y [expr {min([$core yMax], max([$core yMin], ([$box yMin] + [$box yMax]) / 2))}]
  list [$core xMin] $y
}

proc new_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
array unset ::clock_source_of
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set source [clock_source [$inst findITerm CLK]]
  set ::clock_source_of($clock_net) $source
  switch -- $source {
    clk_core { lappend core_flops $inst }
    clk_ring { lappend ring_flops $inst }
    default { error "scan_stitch.tcl: [$inst getName] is clocked from $source" }
  }
}

# Group the flops as the clock tree will drive them
# cts_pre.tcl clones every clock gate of more than 16 flops by location and
# hangs the free flops of the core clock on cluster buffers of up to 16 flops
# within 24 um, so each group below gets a leaf driver of its own. The ring
# clock's flops are cut like the free flops.
set ::group_of {}
set group_count 0
set clock_nets {}
foreach inst [concat $core_flops $ring_flops] {
  lappend clock_nets [[$inst findITerm CLK] getNet]
}
foreach net [lsort -unique $clock_nets] {
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {!$gated && ![regexp {DFF|^SDF} $master]} continue
    lappend sinks [list $inst {*}[$inst getLocation]]
  }
  set span [expr {$gated ? 1000 : 24}]
  foreach group [split_by_location $sinks 16 $span] {
    foreach sink $group {
      dict set ::group_of [lindex $sink 0] $group_count
    }
    incr group_count
  }
}

# Order flops group by group
# Groups follow the Hilbert curve by their centre, so a chain enters each group
# once. Within a group the chain goes each time to the nearest flop left,
# starting from the last flop of the group before.
proc clock_order {flops} {
  set members {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    dict lappend members [dict get $::group_of $inst] [list $inst $x $y]
  }
  set keyed {}
  dict for {group items} $members {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
    lappend keyed [list $group [hilbert_index $x $y]]
  }
  set ordered {}
  set last_x [$::core_box xMin]
  set last_y [$::core_box yMin]
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    set left [dict get $members [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach item $left {
        set distance [expr {abs([lindex $item 1] - $last_x) + abs([lindex $item 2] - $last_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst last_x last_y
      lappend ordered $inst
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

# Cut the core order into chains of equal length
set ordered [clock_order $core_flops]
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}
lappend chains [clock_order $ring_flops]

# Count the links that leave a clock group
set links 0
set crossings 0
foreach members $chains {
  set previous ""
  foreach inst $members {
    set group [dict get $::group_of $inst]
    if {$previous ne ""} {
      incr links
      if {$group != $previous} { incr crossings }
    }
    set previous $group
  }
}
puts "scan_stitch.tcl: $group_count clock groups, $crossings of $links links between groups"

# Stitch each chain from its input port to its output port
set chain 0
foreach members $chains {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch.tcl: chain $chain has no scan ports"
  }

  # Gate the input port with scan_mode
  # Outside test the chain input is then a constant, like the output below.
  # Both gates go beside their pins to keep the scan_mode net along the west
  # edge. Spread over the chain ends, the net spans the die, and its repair
  # can stop at the clock switch's dont_touch test gate (RSZ-3006).
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  lassign [beside_pin $in_term] x y
  set buffer [new_buffer $block $gate_master "scan_input_gate_$chain" $x $y]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm B] connect $scan_mode_net
  set previous [odb::dbNet_create $block "scan_input_$chain"]
  [$buffer findITerm Y] connect $previous

  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Drive the output port from the last flop, gated by scan_mode
  # The gate holds the port low outside test, so the functional modes see a
  # constant there. The RTL tied the port low, and that driver goes.
  set out_net [$out_term getNet]
  set old_inputs {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set old [$iterm getInst]
    foreach pin [$old getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend old_inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $old
  }
  lassign [beside_pin $out_term] x y
  set gate [new_buffer $block $gate_master "scan_output_gate_$chain" $x $y]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $out_net

  # Remove tie cells left without a load
  foreach net $old_inputs {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  incr chain
}

# Write the chain order for the scan shift simulation
# Each SDFHx1 shifts in SI and drives only QN, so every stage inverts.
set path $::env(REPORTS_DIR)/scan_chains.txt
set report [open $path w]
puts $report "# chain clock length output_inverted"
puts $report "# then one flop a line, from scan_in to scan_out, with the count of inversions before it"
set chain 0
foreach members $chains {
  set clock [expr {$chain < $core_chains ? "clk_core" : "clk_ring"}]
  set length [llength $members]
  puts $report "chain $chain $clock $length [expr {$length % 2}]"
  set position 0
  foreach inst $members {
    puts $report "  $position [$inst getName]"
    incr position
  }
  incr chain
}
close $report

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "scan_stitch.tcl: chain lengths $lengths, order in $path"

source $::env(PCX_FLOW_DIR)/port_buffers.tcl

source $::env(PCX_FLOW_DIR)/connect_supplies.tcl
