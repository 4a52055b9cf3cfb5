# ECO 2 exit latch gates
#
# Sourced by the layout patch (flow/eco2.tcl) on ECO 1's final database and
# by the ECO netlist's script (flow/eco2_netlist.tcl) on ECO 1's netlist, so
# the netlist and the layout carry one patch made by one piece of code. The
# caller has the design loaded.
#
# Each reset synchronizer gets three cells. Both flops are QN-only, and the
# output gate takes the held flop's QN (held_n) and the inverse of scan_mode
# (scan_mode_n), and gives scan_mode or held:
#   exit_set    OAI21  A1 = scan_mode_n, A2 = reset port, B = exit_hold_n
#   exit_clear  NAND2  A = held_n, B = exit_hold
#   exit_merge  AND2   A = scan_mode_n, B = exit_hold_n, in place of
#                      scan_mode_n at the output gate
# so the output gate gives scan_mode or held or exit_hold. The held flop's
# path to the reset keeps its cells, because it has little setup slack.

# ECO 1's cell, net and pin helpers
source [file join [file dirname [info script]] eco1_gates.tcl]

# Synchronizers and their reset ports
set ::eco2_synchronizers {
  u_core_reset_sync core_rst_n
  u_config.u_ring_reset_sync ring_rst_n
}

# Find a register by its RTL name
# Register cells keep their RTL names with Yosys's type suffix.
proc eco2_register {name} {
  set pattern "[string map {[ \\\\\\[ ] \\\\\\]} $name]\$*"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] cells match register $name"
  }
  return [lindex $found 0]
}

proc eco2_pin {inst name} {
  set it [$inst findITerm $name]
  if {$it eq "NULL" || [$it getNet] eq "NULL"} {
    error "eco2: [$inst getName] has no connected pin $name"
  }
  return $it
}

proc eco2_driver {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return [$it getInst]
    }
  }
  return ""
}

# Trace a net back through buffers and inverters
# Returns the port or cell at the source and the number of inversions.
proc eco2_source {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver [eco2_driver $net]
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[eco2_pin $driver A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[eco2_pin $driver A] getNet]
      incr inversions
    } else {
      return [list [$driver getName] $inversions]
    }
  }
}

# Loads of a net behind buffers
proc eco2_loads {net} {
  set loads {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set master [[[$it getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      foreach it_out [[$it getInst] getITerms] {
        if {[$it_out isOutputSignal]} {
          set loads [concat $loads [eco2_loads [$it_out getNet]]]
        }
      }
    } else {
      lappend loads $it
    }
  }
  return $loads
}

# Find the nets and the pin of one synchronizer
# The held flop's QN net must reach exactly one gate pin, and one other input
# of that gate must hold the inverse of scan_mode. The reset port reaches the
# first flop through one inversion.
proc eco2_find {prefix port} {
  set held [eco2_register "$prefix.held"]
  set meta [eco2_register "$prefix.meta"]
  set held_n [[eco2_pin $held QN] getNet]
  set loads [eco2_loads $held_n]
  if {[llength $loads] != 1} {
    error "eco2: the QN of [$held getName] reaches [llength $loads] pins, expected the output gate alone"
  }
  set held_pin [lindex $loads 0]
  set gate [$held_pin getInst]
  set gate_pin ""
  foreach it [$gate getITerms] {
    if {![$it isInputSignal] || [$it getNet] eq "NULL" || $it eq $held_pin} continue
    lassign [eco2_source [$it getNet]] source inversions
    if {$source eq "scan_mode" && $inversions % 2 == 1} {
      set gate_pin $it
    }
  }
  if {$gate_pin eq ""} {
    error "eco2: the output gate [$gate getName] of $prefix takes no inverse of scan_mode"
  }
  set port_net ""
  set inverter [eco2_driver [[eco2_pin $meta D] getNet]]
  if {$inverter ne "" && [string match INV* [[$inverter getMaster] getName]]} {
    set port_net [[eco2_pin $inverter A] getNet]
    lassign [eco2_source $port_net] source inversions
    if {$source ne $port || $inversions % 2 != 0} {
      set port_net ""
    }
  }
  if {$port_net eq ""} {
    error "eco2: the first flop of $prefix does not take $port through one inversion"
  }
  set scan_mode_n [$gate_pin getNet]
  puts "eco2: $prefix output gate [$gate getName], held_n at [[$held_pin getMTerm] getName], scan_mode_n [$scan_mode_n getName] at [[$gate_pin getMTerm] getName], $port [$port_net getName]"
  return [list $held_n $scan_mode_n $port_net $gate_pin $held_pin]
}

# Apply the gates to the loaded design
# Every net and pin is found before the first cell is made. Sets new_cells,
# new_nets, touched_nets and output_gates (the output gate's scan_mode_n and
# held_n pins of each synchronizer, in the order above).
proc eco2_apply_gates {} {
  upvar #0 new_cells new_cells new_nets new_nets touched_nets touched_nets output_gates output_gates
  set new_cells {}
  set new_nets {}
  set touched_nets {}
  set output_gates {}
  set found {}
  foreach {prefix port} $::eco2_synchronizers {
    lappend found [eco2_find $prefix $port]
  }
  foreach {prefix port} $::eco2_synchronizers nets $found {
    lassign $nets held_n scan_mode_n port_net gate_pin held_pin
    set exit_hold [add_net "$prefix.exit_hold"]
    set exit_hold_n [add_net "$prefix.exit_hold_n"]
    set merged [add_net "$prefix.exit_merge_out"]
    set exit_set [add_cell "$prefix.u_exit_set" OAI21x1_ASAP7_75t_R]
    connect $exit_set A1 $scan_mode_n
    connect $exit_set A2 $port_net
    connect $exit_set B $exit_hold_n
    connect $exit_set Y $exit_hold
    set exit_clear [add_cell "$prefix.u_exit_clear" NAND2x1_ASAP7_75t_R]
    connect $exit_clear A $held_n
    connect $exit_clear B $exit_hold
    connect $exit_clear Y $exit_hold_n
    set exit_merge [add_cell "$prefix.u_exit_merge" AND2x2_ASAP7_75t_R]
    connect $exit_merge A $scan_mode_n
    connect $exit_merge B $exit_hold_n
    connect $exit_merge Y $merged
    connect [$gate_pin getInst] [[$gate_pin getMTerm] getName] $merged
    lappend output_gates $gate_pin $held_pin
  }
  set touched_nets [lsort -unique $touched_nets]
  puts "eco2: [llength $new_cells] cells and [llength $new_nets] nets added, [llength $touched_nets] nets touched"
}
