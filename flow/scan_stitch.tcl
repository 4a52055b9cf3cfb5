# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster AND2x2_ASAP7_75t_[string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$gate_master eq "NULL" || $scan_mode_net eq "NULL"} {
  error "scan_stitch.tcl: no AND2x2 master or no scan_mode net"
}
set core_chains 16
set band_height [ord::microns_to_dbu 2.16]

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

# Order flops south to north in bands, alternating direction in each band
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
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

# Split the core flops into columns of equal length
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [inst_center $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set members {}
  foreach item [lrange $by_x $first $last] {
    lappend members [lindex $item 1]
  }
  lappend chains [serpentine $members $band_height]
}
lappend chains [serpentine $ring_flops $band_height]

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
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  lassign [inst_center [lindex $members 0]] x y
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
  lassign [inst_center [lindex $members end]] x y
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

source $::env(PCX_FLOW_DIR)/connect_supplies.tcl
