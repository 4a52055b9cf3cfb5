# ECO 1's gates, applied from their description
#
# Sourced by the layout patch (flow/eco1.tcl) on a released final database
# and by the ECO netlist's script (flow/eco1_netlist.tcl) on release 1.0's
# synthesized netlist, read into OpenROAD. Both call eco1_apply_gates with
# eco/eco1.gates, so the netlist and the layout carry one patch, applied by
# one piece of code. The caller has the design loaded.

# Find the patch's registers and their ring bits
# Register cells keep their RTL names with Yosys's type suffix. Each flop is
# QN-only, so its QN net carries the inverse of the register's value.
proc register_cell {name} {
  upvar #0 config_cells config_cells
  set pattern "[string map {[ \\\\\\[ ] \\\\\\]} $name]\$*"
  set found {}
  foreach inst $config_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] cells match register $name"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal]} {
      return [$it getNet]
    }
  }
  error "eco1: [$inst getName] drives no net"
}

proc input_iterms {inst} {
  set result {}
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
      lappend result $it
    }
  }
  return $result
}

proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master] || [string match DLL* $master] \
    || [string match ICG* $master] || [[$inst getMaster] isBlock]}]
}

# Trace a net back through buffers and inverters to the cell that drives it
# Returns the driving cell and the number of inversions on the way.
proc trace_source {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[lindex [input_iterms $driver] 0] getNet]
    } elseif {[string match INV* $master]} {
      set net [[lindex [input_iterms $driver] 0] getNet]
      incr inversions
    } else {
      return [list $driver $inversions]
    }
  }
}

# Combinational fan-in cone of a register's D pin, up to flops and ports
proc fanin_cone {register} {
  set cone {}
  set queue {}
  foreach it [input_iterms $register] {
    if {[[$it getMTerm] getName] eq "D"} { lappend queue [$it getNet] }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach it [$net getITerms] {
      if {![$it isOutputSignal]} continue
      set cell [$it getInst]
      if {[is_sequential $cell] || [lsearch -exact $cone $cell] >= 0} continue
      lappend cone $cell
      foreach input [input_iterms $cell] { lappend queue [$input getNet] }
    }
  }
  return $cone
}

# Insertion pin of a ring bit in a register's cone
# Only cells whose every load lies in this register's cone may change, so
# the pin is found at the edge of those cells, where the ring bit's net
# enters them. Its polarity is the number of inversions between the ring
# flop's QN and the pin.
proc insertion_pin {register ring_flop} {
  set cone [fanin_cone $register]
  set exclusive {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell $cone {
      if {[lsearch -exact $exclusive $cell] >= 0} continue
      set inside 1
      foreach load [[output_net $cell] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_cell [$load getInst]
        if {$load_cell eq $register && [[$load getMTerm] getName] eq "D"} continue
        if {[lsearch -exact $exclusive $load_cell] < 0} { set inside 0 }
      }
      if {[llength [[output_net $cell] getBTerms]]} { set inside 0 }
      if {$inside} {
        lappend exclusive $cell
        set changed 1
      }
    }
  }
  set pins {}
  foreach cell $exclusive {
    foreach it [input_iterms $cell] {
      set driver ""
      foreach other [[$it getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {[lsearch -exact $exclusive $driver] >= 0} continue
      lassign [trace_source [$it getNet]] source inversions
      if {$source eq $ring_flop} {
        lappend pins [list $it $inversions]
      }
    }
  }
  if {[llength $pins] != 1} {
    error "eco1: [llength $pins] pins of the cone of [$register getName] carry [$ring_flop getName]"
  }
  return [lindex $pins 0]
}

# Patch's cells
set new_cells {}
set new_nets {}
set touched_nets {}
proc add_cell {name master_name} {
  upvar #0 new_cells new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend new_cells $inst
  return $inst
}
proc add_net {name} {
  upvar #0 new_nets new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend new_nets $net
  return $net
}
proc connect {inst pin net} {
  upvar #0 touched_nets touched_nets
  set it [$inst findITerm $pin]
  if {$it eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  if {[$it getNet] ne "NULL"} {
    lappend touched_nets [$it getNet]
    $it disconnect
  }
  $it connect $net
  lappend touched_nets $net
}

# Clamp each busy time at four
# With y the ring flops' QN values, the clamped bits are, inverted:
#   bit 2: y2 and not all of y7..y3
#   bit 1: y1 or all of y7..y2
#   bit 0: y0 or all of y7..y2
# A pin that sees the ring bit through an odd number of inverters takes the
# true value instead (NAND2 and AOI21 in place of AND2 and AO21).

# Read the description
# Returns a list of commands, each {cell NAME MASTER {PIN NET ...}},
# {insert REGISTER RING POLARITY NET} or {place NAME}. Any other line, a
# pin without a net, a name made twice, a ring bit out of range or a
# placement list that does not name each cell once is an error.
proc eco1_read_gates {file} {
  if {![file readable $file]} {
    error "eco1: cannot read the gate description $file"
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set commands {}
  set cells [dict create]
  set nets [dict create]
  set placed {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      cell {
        if {[llength $words] < 4} { error "eco1: $file:$number: a cell needs a name, a master and pins" }
        lassign $words kind name master
        if {[dict exists $cells $name]} { error "eco1: $file:$number: cell $name is made twice" }
        dict set cells $name 1
        set pins {}
        foreach word [lrange $words 3 end] {
          if {![regexp {^([A-Za-z][A-Za-z0-9]*)=(\S+)$} $word all pin net]} {
            error "eco1: $file:$number: cannot read the pin $word"
          }
          if {![regexp {^ring\[\d+\]$} $net]} { dict set nets $net 1 }
          lappend pins $pin $net
        }
        lappend commands [list cell $name $master $pins]
      }
      insert {
        if {[llength $words] != 5} { error "eco1: $file:$number: an insert needs a register, a ring bit, a polarity and a net" }
        lassign $words kind register ring polarity net
        if {![regexp {^ring\[\d+\]$} $ring]} { error "eco1: $file:$number: $ring is not a ring bit" }
        if {$polarity ni {true inverted}} { error "eco1: $file:$number: polarity $polarity is neither true nor inverted" }
        if {![dict exists $nets $net]} { error "eco1: $file:$number: $net is no earlier cell's net" }
        lappend commands [list insert $register $ring $polarity $net]
      }
      place {
        if {[llength $words] != 2} { error "eco1: $file:$number: a place line names one cell" }
        lappend placed [lindex $words 1]
        lappend commands [list place [lindex $words 1]]
      }
      default { error "eco1: $file:$number: cannot read the line: $line" }
    }
  }
  if {[lsort $placed] ne [lsort [dict keys $cells]] || [llength [lsort -unique $placed]] != [llength $placed]} {
    error "eco1: $file: the place lines do not name each cell once"
  }
  return $commands
}

# Apply the description to the loaded design
# Every insertion pin is found, and its polarity checked, on the design as
# it was loaded, before the first cell is made. Sets new_cells, new_nets,
# touched_nets (as the helpers above leave them), place_order (the new cells
# in the order of the place lines) and patched_registers.
proc eco1_apply_gates {file} {
  upvar #0 config_cells config_cells place_order place_order patched_registers patched_registers
  upvar #0 new_cells new_cells new_nets new_nets touched_nets touched_nets
  set block [ord::get_db_block]
  set commands [eco1_read_gates $file]
  set config_cells {}
  foreach inst [$block getInsts] {
    if {[string match u_config.* [$inst getName]]} {
      lappend config_cells $inst
    }
  }

  # Insertion pins, polarities and ring nets
  set ring_nets [dict create]
  set insertions [dict create]
  set patched_registers {}
  foreach command $commands {
    switch -- [lindex $command 0] {
      cell {
        foreach {pin net} [lindex $command 3] {
          if {[string match ring* $net] && ![dict exists $ring_nets $net]} {
            dict set ring_nets $net [output_net [register_cell "u_config.$net"]]
          }
        }
      }
      insert {
        lassign $command kind name ring polarity net
        set register [register_cell $name]
        set ring_flop [register_cell "u_config.$ring"]
        lassign [insertion_pin $register $ring_flop] pin inversions
        set found [expr {$inversions % 2 ? "true" : "inverted"}]
        puts "eco1: $name takes $ring at [[$pin getInst] getName]/[[$pin getMTerm] getName], $found value"
        if {$found ne $polarity} {
          error "eco1: the pin of $name that takes $ring sees the $found value, and the description says $polarity"
        }
        dict set insertions $net [list [$pin getInst] [[$pin getMTerm] getName]]
        lappend patched_registers $register
      }
    }
  }

  # Cells, nets and insertions, in the description's order
  set made [dict create]
  set place_order {}
  foreach command $commands {
    switch -- [lindex $command 0] {
      cell {
        lassign $command kind name master pins
        set inst [add_cell $name $master]
        dict set made $name $inst
        foreach {pin net_name} $pins {
          if {[dict exists $ring_nets $net_name]} {
            set net [dict get $ring_nets $net_name]
          } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
              set net [add_net $net_name]
            } elseif {[lsearch -exact $new_nets $net] < 0} {
              error "eco1: net $net_name of cell $name is already in the design"
            }
          }
          connect $inst $pin $net
        }
      }
      insert {
        lassign $command kind name ring polarity net_name
        lassign [dict get $insertions $net_name] inst pin
        connect $inst $pin [$block findNet $net_name]
      }
      place {
        lappend place_order [dict get $made [lindex $command 1]]
      }
    }
  }
  puts "eco1: [llength $new_cells] cells and [llength $new_nets] nets added from $file"
}
