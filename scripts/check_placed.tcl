# Constraints, macros and supplies on a placed database
#
# Usage: ODB=3_3_place_gp.odb SDC=adour_pcx.sdc MODE=fast openroad -exit -no_init scripts/check_placed.tcl
# With STAGE=global the cells are not yet on rows, so the grid alone is traced.

set failures 0
proc fail {message} {
  global failures
  puts "check_placed: FAIL $message"
  incr failures
}

# Count object queries that match nothing while the constraints are read
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [unchecked_COMMAND {*}$args]
    if {![llength $result] && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
source [file dirname [info script]]/open_timing.tcl
if {[llength $::unmatched]} {
  fail "[llength $::unmatched] constraint queries match nothing: [lrange $::unmatched 0 4]"
} else {
  puts "check_placed: ok   every constraint query matches"
}

# Unconstrained endpoints
set report [with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}]
# Pass over output ports that are clock sources
# A forwarded clock is a generated clock on its own port and takes no output
# delay, yet the timer lists the port as an unconstrained endpoint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set kept {}
set forwarded {}
set header ""
foreach line [split $setup_report \n] {
  set name [string trim $line]
  if {[regexp {unconstrained endpoint} $line]} {
    set header $line
  } elseif {$header ne "" && $name in $clock_sources && [llength [get_ports -quiet $name]]} {
    lappend forwarded $name
  } elseif {$name ne ""} {
    lappend kept $line
  }
}
if {$header ne "" && ![llength $kept]} {
  set setup_report ""
} elseif {$header ne ""} {
  set setup_report [join [linsert $kept 0 $header] \n]
}
foreach name $forwarded {
  puts "check_placed: note port $name is the source of a generated clock and has no data check"
}
set problems [regexp -all -line {^\s*\S} $setup_report]
if {$problems} {
  puts $setup_report
  fail "check_setup reports problems ([llength [split [string trim $setup_report] \n]] lines)"
} else {
  puts "check_placed: ok   check_setup clean (unconstrained endpoints, unclocked registers, loops)"
}

# Macros inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED PLACED}} {
    fail "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  fail "no macros"
} else {
  puts "check_placed: ok   [llength $macros] macros inside the core, on grid, apart"
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins unconnected or on the wrong net"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fail "$net_name has no block pins"
    continue
  }
  set grid_options {}
  if {[info exists ::env(STAGE)] && $::env(STAGE) eq "global"} {
    set grid_options -floorplanning
  }
  if {[catch {check_power_grid -net $net_name {*}$grid_options} message]} {
    fail "$net_name grid: $message"
  }
}
if {!$open_supplies} {
  puts "check_placed: ok   every supply pin on its net"
}

if {$failures} {
  puts "check_placed: FAIL ($failures)"
  exit 1
}
puts "check_placed: PASS"
