# Sign-off ECO on the routed database
#
# Run through the flow's Makefile, so that the platform's settings are set:
#   ECO_ODB=.../5_route.odb ECO_SPEF=.../5_route.spef \
#   make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=flow/eco_signoff.tcl
# The project's Makefile runs it as the stage eco, after route. It writes
# 6_1_fill.odb and 6_1_fill.sdc, from which the flow's do-6_report and do-gds
# write the final database and GDS.
#
# What it mends, each first seen in a sign-off run of a routed design
# (runs/route-window8.rst):
# - ports that meet logic with no buffer between (electrical, port_buffers);
# - slew, capacitance and fanout, then hold and setup, judged on the routed
#   wires' parasitics rather than the router's estimates, and nets that the
#   extracted wires still take over the slew or capacitance limit, split;
# - the switch's handshake flops, clocked from the source ports with no tree
#   between (clocks, all modes);
# - the power grid, built again from flow/pdn.tcl with the cells that the
#   repair added, so that every new cell has its rails.
# Timing uses parasitics extracted from the routed wires at SS and FF, with
# the constraints in the flow's mode, where scan_mode and scan_en are free.
# Cells that were placed before and keep their master stay where they are,
# and only nets whose pins changed or moved lose their wires and are routed
# again.

if {![info exists ::env(ECO_ODB)] || ![file readable $::env(ECO_ODB)]} {
  error "eco_signoff: ECO_ODB does not name a readable database"
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(PCX_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PCX_FLOW_DIR)/wire_rc.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# Parasitics
# Given ECO_SPEF_DIR, the sign-off command's SS and FF files are read.
# Otherwise ECO_SPEF names the routed wires' extraction by flow/eco_extract.tcl,
# which both corners read.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach {corner file} {slow SS fast FF} {
    set spef $::env(ECO_SPEF_DIR)/$file.spef
    if {![file exists $spef]} {
      error "eco_signoff: $spef is missing"
    }
    read_spef -corner $corner $spef
  }
} else {
  if {![info exists ::env(ECO_SPEF)] || ![file readable $::env(ECO_SPEF)]} {
    error "eco_signoff: neither ECO_SPEF_DIR nor a readable ECO_SPEF is given"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

proc report_state {label} {
  puts "eco_signoff: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before"

# Pins of every net, with their positions, and each instance's master
proc net_signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach it [$net getITerms] {
      set inst [$it getInst]
      lappend pins "[$inst getName]/[[$it getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    foreach bt [$net getBTerms] {
      lappend pins "port:[$bt getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}
set nets_before [net_signatures]
set masters_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Buffer every port that meets logic
# flow/port_buffers.tcl buffers the test ports that the flow's buffer_ports
# passes by, before routing, so none is expected here; any that is found
# gets a buffer at its pin and is counted in the log. The clock ports keep
# the switch's gates at the pins.
set core_box [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} continue
  set logic 0
  foreach it [$net getITerms] {
    if {![string match BUF* [[[$it getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  lassign [$bterm getFirstPinLocation] found px py
  if {!$found} {
    error "eco_signoff: port [$bterm getName] has no placed pin"
  }
  set bx [expr {min(max($px, [$core_box xMin] + 1000), [$core_box xMax] - 1000)}]
  set by [expr {min(max($py, [$core_box yMin] + 1000), [$core_box yMax] - 1000)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name eco_port_buffer \
    -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
  incr buffered
}
puts "eco_signoff: $buffered ports buffered"

# Clock the switch's handshake flops through a clock buffer
# Each source port drove its handshake flops with no tree between, which the
# sign-off clocks check fails. The buffer delays the flops' clock by a few
# picoseconds against the gate that their enable logic feeds, which lengthens
# the enable's hold path and shortens its setup path by as much.
foreach port {clk_a clk_b} {
  set net [$block findNet $port]
  set pins {}
  set insts {}
  set sx 0
  set sy 0
  foreach it [$net getITerms] {
    set inst [$it getInst]
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    lappend pins [get_pins [$inst getName]/[[$it getMTerm] getName]]
    lappend insts $inst
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {[llength $insts] == 0} {
    error "eco_signoff: no flop on $port"
  }
  set n [llength $insts]
  foreach inst $insts { $inst setDoNotTouch 0 }
  insert_buffer -net $port -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_SL \
    -buffer_name eco_${port}_buffer -net_name eco_${port}_flops \
    -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]]
  foreach inst $insts { $inst setDoNotTouch 1 }
  puts "eco_signoff: $port drives $n flops through eco_${port}_buffer"
}

# Slew, capacitance and fanout, then hold and setup
# The hold margin is 5 ps, not the flow's 20: timing here rests on the
# extracted parasitics, and at 20 ps the repair stalled on scan paths that
# sign-off passes.
repair_design_helper

# Split the nets that the routed wires still take over the limits
# repair_design judges each net with its own estimate of the wires: in this
# session it has none (EST-0027), so a net whose slew comes from its wires
# passes. On the clean build of commit b284394, net6286 (a BUFx6f driving 49
# loads over 27 x 21 um) read 345.8 ps at its far loads with the extracted
# wires and 120 ps with the placement estimate, and repair_design left it.
# Here the violators come from the timer, which reads the extracted wires,
# and each such net's loads are split by location into groups of at most
# ECO_SPLIT_LOADS within ECO_SPLIT_SPAN um, each group behind a buffer at its
# centre; a net with one load gets a buffer half way. The new nets' wires
# are judged after routing by flow/eco_check.tcl, which stops the chain on
# any violation.
proc split_by_location {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= [ord::microns_to_dbu $span]} {
    return [list $sinks]
  }
  if {[llength $sinks] == 1} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {[llength $line] != 5} {
      error "eco_signoff: cannot read the limit report line '$line'"
    }
    lappend pins [lindex $line 0]
  }
  return [lsort -unique $pins]
}
set split_loads [expr {[info exists ::env(ECO_SPLIT_LOADS)] ? $::env(ECO_SPLIT_LOADS) : 12}]
set split_span [expr {[info exists ::env(ECO_SPLIT_SPAN)] ? $::env(ECO_SPLIT_SPAN) : 20}]
set split_nets {}
foreach name [limit_violators] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "eco_signoff: no pin $name for a limit violation"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  lappend split_nets [get_full_name $net]
}
set split_nets [lsort -unique $split_nets]
set split_buffers 0
proc sta_pin {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "eco_signoff: no timer pin for $name"
  }
  return $pin
}
foreach name $split_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set sinks {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    if {[$it isOutputSignal]} { set driver $it; continue }
    lassign [$it getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    lappend sinks [list $it $x $y]
  }
  if {$driver eq "" || [llength [$net getBTerms]] || ![llength $sinks]} {
    puts "eco_signoff: net $name left to repair_design (no cell driver or a port)"
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  if {!$found} { lassign [[$driver getInst] getLocation] dx dy }
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] it x y
    set groups [list [list [list $it [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]]]]
  } else {
    set groups [split_by_location $sinks $split_loads $split_span]
  }
  set sta_net [get_nets -of_objects [sta_pin $driver]]
  foreach group $groups {
    set sx 0
    set sy 0
    set pins {}
    foreach sink $group {
      lassign $sink it x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [sta_pin $it]
    }
    set n [llength $group]
    insert_buffer -net $sta_net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name eco_split -net_name eco_split_net \
      -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]]
    incr split_buffers
  }
  puts "eco_signoff: net $name split into [llength $groups] groups of [llength $sinks] loads"
}
puts "eco_signoff: [llength $split_nets] nets over a limit with their routed wires, $split_buffers buffers inserted"

repair_timing -hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 0 -verbose
report_state "after repair"

# Place what changed, with every other cell held
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Build the power grid again, with its pins, which are its M8 and M9 straps
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(PCX_FLOW_DIR)/pdn.tcl
pdngen
global_connect

# Remove the wires of nets whose pins changed or moved
set nets_after [net_signatures]
set destroyed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} { incr added }
}
puts "eco_signoff: [dict size $nets_after] nets, $destroyed wires removed, $added instances added"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route in detail as the flow does
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# Free the pins that detailed routing cannot reach, and route again
# The router can stop with DRT-1231 at a pin of a net that the ECO left alone,
# because the wires around it leave no access point (first seen on the clean
# build, at a scan enable pin in ingress 1). The sign-off command's closing
# help (section asap7, at 20,000 cells and more) mends that by removing those
# nets' wires. Here the wires of every net on the cell and on the cells within
# 1.5 um of it go, and the routing starts again, at most four times. The
# router reports the pin only in the log, so the log is read for it.
proc free_pin {pin_text} {
  set block [ord::get_db_block]
  set name [string map {\\ {}} [file dirname $pin_text]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [file dirname $pin_text]]
  }
  if {$inst eq "NULL"} {
    error "eco_signoff: no cell $name for the pin that the router cannot reach"
  }
  set margin [ord::microns_to_dbu 1.5]
  set box [$inst getBBox]
  set near {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} continue
    if {[$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
    lappend near $other
  }
  set removed 0
  foreach cell $near {
    foreach it [$cell getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
  }
  puts "eco_signoff: $removed wires removed around $name, [llength $near] cells"
}
set route_log [file join $::env(LOG_DIR) eco_signoff.log]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
proc route_in_detail {} {
  upvar #0 drt_args drt_args route_log route_log drc_report drc_report
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $drc_report
    if {![catch {detailed_route -output_drc $drc_report \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log {*}$drt_args -verbose 1} message]} break
    if {$attempt >= 4 || ![string match *DRT-1231* $message] || ![file readable $route_log]} {
      error $message
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "eco_signoff: DRT-1231 without a pin in $route_log"
    }
    puts "eco_signoff: routing attempt $attempt stopped at [lindex $pins end]"
    free_pin [lindex $pins end]
  }
}
route_in_detail

# Route again the nets that the router left with violations
# The router's report names the nets of each violation. Their wires go and
# they are routed again, at most three times; a violation left after that
# stops the chain, because the sign-off DRC reads only a sample of windows.
proc route_violation_nets {report} {
  if {![file readable $report]} {
    error "eco_signoff: no router report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all {violation type:} $text]
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  return [list $count [lsort -unique $nets]]
}
for {set round 1} {1} {incr round} {
  lassign [route_violation_nets $drc_report] violations nets
  puts "eco_signoff: the router left $violations violations on [llength $nets] nets"
  if {$violations == 0} break
  if {$round > 3} {
    error "eco_signoff: $violations routing violations left after three more routes (report $drc_report)"
  }
  set removed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  if {$removed == 0} {
    error "eco_signoff: $violations routing violations on no signal net that could be routed again"
  }
  puts "eco_signoff: route $round again: $removed nets"
  route_in_detail
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco_signoff: the design has unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_signoff: done"
