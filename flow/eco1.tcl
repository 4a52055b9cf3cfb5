# ECO 1 layout patch

if {![info exists ::env(START_ODB)] || ![file readable $::env(START_ODB)]} {
  error "eco1: START_ODB does not name a readable database"
}
if {![info exists ::env(START_SPEF)] || ![file readable $::env(START_SPEF)]} {
  error "eco1: START_SPEF does not name a readable parasitics file"
}
# Check one area of a written database, in a session of its own
# The router keeps the design that it last routed, held nets and all, so a
# check in the patching session would judge the held special boxes again.
if {[info exists ::env(ECO1_CHECK_ODB)]} {
  read_db $::env(ECO1_CHECK_ODB)
  drt::check_drc -box $::env(ECO1_CHECK_BOX) -output_file $::env(ECO1_CHECK_REPORT) -marker_name eco1_check
  puts "eco1: checked $::env(ECO1_CHECK_ODB)"
  exit 0
}

file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco1: start database $::env(START_ODB)"

set ::clock_tree_built 1
source $::env(PCX_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}

# Lock every start cell
# Only the patch's cells may be placed. The start statuses come back before
# the database is written.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "eco1: [dict size $start_status] start cells locked"

# Count the clock nets, whose wires must stay
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
puts "eco1: [llength $clock_nets] clock nets"

# Record the routing before any edit
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Find the patch's registers and their ring bits
# Register cells keep their RTL names with Yosys's type suffix. Each flop is
# QN-only, so its QN net carries the inverse of the register's value.
set config_cells {}
foreach inst [$block getInsts] {
  if {[string match u_config.* [$inst getName]]} {
    lappend config_cells $inst
  }
}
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
  upvar #0 new_cells new_cells db db
  set master [$db findMaster $master_name]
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
set fields {read_busy 272 write_busy 280 refresh_busy 288}
set place_order {}
foreach {field base} $fields {
  set y {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend y [output_net [register_cell "u_config.ring\[[expr {$base + $bit}]\]"]]
  }

  set targets {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set register [register_cell "u_config.$field\[$bit\]"]
    set ring_flop [register_cell "u_config.ring\[[expr {$base + $bit}]\]"]
    lassign [insertion_pin $register $ring_flop] pin inversions
    puts "eco1: $field\[$bit\] takes ring bit [expr {$base + $bit}] at [[$pin getInst] getName]/[[$pin getMTerm] getName],\
      [expr {$inversions % 2 ? "true" : "inverted"}] value"
    lappend targets [list $bit $pin [expr {$inversions % 2}]]
  }

  # Upper bits all high in QN, that is all zero
  set upper [add_cell eco1_${field}_upper AND5x1_ASAP7_75t_R]
  set upper_net [add_net eco1_${field}_upper_out]
  foreach pin {A B C D E} net [lrange $y 3 7] {
    connect $upper $pin $net
  }
  connect $upper Y $upper_net

  set not_upper [add_cell eco1_${field}_not_upper INVx1_ASAP7_75t_R]
  set not_upper_net [add_net eco1_${field}_not_upper_out]
  connect $not_upper A $upper_net
  connect $not_upper Y $not_upper_net

  foreach target $targets {
    lassign $target bit pin true_value
    set out [add_net eco1_${field}_${bit}_out]
    if {$bit == 2} {
      set gate [add_cell eco1_${field}_$bit [expr {$true_value ? "NAND2x1_ASAP7_75t_R" : "AND2x2_ASAP7_75t_R"}]]
      connect $gate A [lindex $y 2]
      connect $gate B $not_upper_net
    } else {
      set gate [add_cell eco1_${field}_$bit [expr {$true_value ? "AOI21x1_ASAP7_75t_R" : "AO21x1_ASAP7_75t_R"}]]
      connect $gate A1 $upper_net
      connect $gate A2 [lindex $y 2]
      connect $gate B [lindex $y $bit]
    }
    connect $gate Y $out
    connect [$pin getInst] [[$pin getMTerm] getName] $out
    lappend place_order $gate
  }
  lappend place_order $not_upper $upper
}
puts "eco1: [llength $new_cells] cells and [llength $new_nets] nets added"

# Place the new cells in fill next to their loads
# Each cell takes the place of a run of abutting fill and decap cells of
# exactly its width, in its row's orientation, as near as possible to the
# mean of its placed loads. No start cell moves and no new fill is needed,
# so the legalizer does not run. Every replaced fill cell is listed.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
  set box [$inst getBBox]
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {row cells} $fill_rows {
  dict set fill_rows $row [lsort -integer -index 0 $cells]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill {}

proc load_centre {cell} {
  set xs {}
  set ys {}
  foreach load [[output_net $cell] getITerms] {
    if {[$load isOutputSignal]} continue
    set load_cell [$load getInst]
    if {[$load_cell getPlacementStatus] eq "NONE"} continue
    set box [$load_cell getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMin]
  }
  if {![llength $xs]} {
    error "eco1: [$cell getName] has no placed load"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Collect the wires over the fill near the loads
# A new cell under another net's M1 or M2 wire has no room for its pin vias,
# and with the wires held the router cannot move them: on release 1.0's
# database three cells so placed ended with shorts on M2. Each run of fill is
# therefore scored by the M1, V1 and M2 shapes of untouched nets over it.
set region_x1 {}
foreach cell $place_order {
  if {[catch {load_centre $cell} centre]} continue
  lassign $centre x y
  if {$region_x1 eq ""} {
    lassign [list $x $y $x $y] region_x1 region_y1 region_x2 region_y2
  }
  set region_x1 [expr {min($region_x1, $x)}]
  set region_y1 [expr {min($region_y1, $y)}]
  set region_x2 [expr {max($region_x2, $x)}]
  set region_y2 [expr {max($region_y2, $y)}]
}
set reach [ord::microns_to_dbu 12.0]
set region_x1 [expr {$region_x1 - $reach}]
set region_y1 [expr {$region_y1 - $reach}]
set region_x2 [expr {$region_x2 + $reach}]
set region_y2 [expr {$region_y2 + $reach}]
set touched_names [dict create]
foreach net $touched_nets {
  dict set touched_names [$net getName] 1
}
set obstacles {}
set obstacle_itr [odb::dbWirePathItr]
set obstacle_path [odb::dbWirePath]
set obstacle_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_names [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set near 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] < $region_x1 || [$box xMin] > $region_x2 || [$box yMax] < $region_y1 || [$box yMin] > $region_y2} continue
    set near 1
    break
  }
  if {!$near} continue
  $obstacle_itr begin $wire
  while {[$obstacle_itr getNextPath $obstacle_path]} {
    while {[$obstacle_itr getNextShape $obstacle_shape]} {
      set shape [odb::dbWirePathShape_shape_get $obstacle_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      set box [$shape getBox]
      if {[$box xMax] < $region_x1 || [$box xMin] > $region_x2 || [$box yMax] < $region_y1 || [$box yMin] > $region_y2} continue
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "eco1: [llength $obstacles] M1, V1 and M2 shapes of untouched nets near the new cells' loads"

proc covered_shapes {x1 y1 x2 y2} {
  upvar #0 obstacles obstacles
  set count 0
  foreach box $obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 <= $x1 || $bx1 >= $x2 || $by2 <= $y1 || $by1 >= $y2} continue
    incr count
  }
  return $count
}

proc place_in_fill {cell} {
  upvar #0 fill_rows fill_rows row_height row_height removed_fill removed_fill
  lassign [load_centre $cell] x y
  set width [[$cell getMaster] getWidth]
  set span [ord::microns_to_dbu 10.0]
  set penalty [ord::microns_to_dbu 2.0]
  set best {}
  dict for {row cells} $fill_rows {
    if {abs($row - $y) > 4 * $row_height} continue
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $cells $first] left right
      if {abs($left - $x) > $span} continue
      set last $first
      while {$right - $left < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $right} {
        incr last
        set right [lindex $cells $last 1]
      }
      if {$right - $left != $width} continue
      set distance [expr {abs($left + $width / 2 - $x) + abs($row - $y)}]
      if {[llength $best] && $distance >= [lindex $best 0]} continue
      set covered [covered_shapes $left $row $right [expr {$row + $row_height}]]
      set score [expr {$distance + $covered * $penalty}]
      if {![llength $best] || $score < [lindex $best 0]} {
        set best [list $score $row $first $last $distance $covered]
      }
    }
  }
  if {![llength $best]} {
    error "eco1: no run of fill of [$cell getName]'s width near its loads"
  }
  lassign $best score row first last distance covered
  set cells [dict get $fill_rows $row]
  set run [lrange $cells $first $last]
  set orient [[lindex $run 0 2] getOrient]
  foreach entry $run {
    lappend removed_fill [[lindex $entry 2] getName]
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set fill_rows $row [lreplace $cells $first $last]
  $cell setOrient $orient
  $cell setLocation [lindex $run 0 0] $row
  $cell setPlacementStatus LOCKED
  puts [format "eco1: placed %-32s %-22s at %8.3f %8.3f in place of %d fill cells, %.2f um from its loads, under %d shapes" \
    [$cell getName] [[$cell getMaster] getName] [ord::dbu_to_microns [lindex $run 0 0]] [ord::dbu_to_microns $row] \
    [llength $run] [ord::dbu_to_microns $distance] $covered]
}

foreach cell $place_order {
  place_in_fill $cell
}
check_placement -verbose
puts "eco1: [llength $removed_fill] fill and decap cells replaced by [llength $new_cells] new cells"

# Mend slew, capacitance and hold at the patch's loads
# The start nets keep their extracted parasitics and the new nets, a few
# microns long, are timed on their pins alone until sign-off extracts them.
# A violation at a load of a new or touched net gets a buffer at that pin,
# and every start cell stays as it is. The busy registers' inputs cross from
# clk_ring under a 1,250 ps bound with no hold check.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    lappend pins [lindex $line 0]
  }
  return [lsort -unique $pins]
}
set patch_nets [lsort -unique [lmap net [concat $new_nets $touched_nets] {$net getName}]]
set mended 0
foreach pin_name [limit_violators] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [lsearch -exact $patch_nets [get_full_name $net]] < 0} continue
  if {[get_property $pin direction] ne "input"} {
    error "eco1: limit violation at driver pin $pin_name of patch net [get_full_name $net]"
  }
  insert_buffer -net $net -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco1_mend
  incr mended
}
foreach inst [$block getInsts] {
  if {[string match eco1_mend* [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    place_in_fill $inst
  }
}
puts "eco1: $mended buffers inserted at load pins for slew, capacitance or hold"
foreach {field base} $fields {
  for {set bit 0} {$bit < 3} {incr bit} {
    set register [register_cell "u_config.$field\[$bit\]"]
    set pin [get_pins "[$register getName]/D"]
    puts [format "eco1: %s\[%d\] slack %s" $field $bit [get_property $pin slack_max]]
  }
}

# Remove the wires of the nets whose pins changed
# Global routing then gives guides to those nets alone.
set patch_nets [lsort -unique [concat $new_nets $touched_nets]]
foreach inst [$block getInsts] {
  if {[string match eco1_mend* [$inst getName]]} {
    foreach it [$inst getITerms] {
      if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "SIGNAL"} { lappend patch_nets [$it getNet] }
    }
  }
}
set patch_nets [lsort -unique $patch_nets]

set destroyed 0
foreach net $patch_nets {
  if {[$net getSigType] ne "SIGNAL"} {
    error "eco1: patch net [$net getName] is of type [$net getSigType]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco1: [llength $patch_nets] nets to route, $destroyed of them lose their wires"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

# Route some nets with every other wire held
# The detailed router rips up and reroutes existing wires, clock trunks
# included, and a FIXED wire type does not stop it. A special net is never
# routed and its special boxes are obstacles, so every other net, each clock
# net among them, gets a copy of its wire as special boxes while the router
# runs. The router clears the wire of every special net when it writes its
# result, so each held net then takes its wire back from a copy of the
# database written just before, whose cells and pins keep their ids.
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
lappend drt_args -droute_end_iter 8
set drc_report $::env(REPORTS_DIR)/eco1_route_drc.rpt

proc report_violations {report} {
  if {![file readable $report]} {
    error "eco1: no router report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set violations {}
  foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $text] {
    set nets {}
    foreach {any name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets [string map {\\ {}} $name]
    }
    lappend violations [list $type $nets $x1 $y1 $x2 $y2 $layer]
  }
  if {[llength $violations] != [regexp -all {violation type:} $text]} {
    error "eco1: cannot read every violation in $report"
  }
  return $violations
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc route_with_others_held {routable} {
  upvar #0 drt_args drt_args drc_report drc_report clock_nets clock_nets
  set block [ord::get_db_block]
  set copy $::env(RESULTS_DIR)/eco1_before_route.odb
  write_db $copy

  set routable_names [dict create]
  foreach net $routable {
    dict set routable_names [$net getName] 1
  }
  set held [dict create]
  set boxes 0
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[dict exists $routable_names [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }

    # Copy the router's patches, which the path iterator leaves out
    # Tcl cannot take getRect's results, so each patch's offsets are read
    # from the encoded wire: opcode 14 with the first offset, then three
    # operands.
    $decoder begin $wire
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set point [lrange [$decoder getPoint] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set index [$decoder getJunctionId]
        set opcodes [lmap offset {0 1 2 3} {expr {[$wire getOpcode [expr {$index + $offset}]] & 31}}]
        if {![llength $point] || $opcodes ne {14 11 11 11}} {
          error "eco1: cannot decode the patch at opcode $index of net [$net getName]"
        }
        lassign $point x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr boxes
      }
    }

    # Drop the guides, which the router checks even on a net that it does
    # not route (DRT-0218)
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] [list $swire [$wire length] [$wire count]]
  }
  puts "eco1: [dict size $held] nets, [llength $clock_nets] clock nets among them, held as $boxes special boxes"

  # Clear the stored access points
  # The router reads the pins' preferred access points saved by the
  # release's routing, and stopped with DRT-0300 when it wrote its result
  # back, after the held nets' pins had been left out. Cleared, every access
  # point is computed again, as in a session read from DEF.
  foreach inst [$block getInsts] {
    foreach it [$inst getITerms] {
      if {[llength [$it getPrefAccessPoints]]} {
        $it clearPrefAccessPoints
      }
    }
  }

  # Route, and route again the routable nets left with violations
  for {set round 1} {1} {incr round} {
    file delete -force $drc_report
    detailed_route -output_drc $drc_report {*}$drt_args -verbose 1
    set violations [report_violations $drc_report]
    puts "eco1: the router left [llength $violations] violations"
    if {![llength $violations]} break
    if {$round > 3} {
      error "eco1: [llength $violations] routing violations left after three more routes (report $drc_report)"
    }
    set removed 0
    foreach violation $violations {
      foreach name [lindex $violation 1] {
        set net [find_net $name]
        if {$net eq "NULL" || ![dict exists $routable_names [$net getName]]} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr removed
        }
      }
    }
    if {$removed == 0} {
      error "eco1: [llength $violations] routing violations touch held nets alone (report $drc_report)"
    }
    puts "eco1: route again: $removed nets"
  }

  # Give the held nets their wires back
  set before_db [odb::dbDatabase_create]
  odb::read_db $before_db $copy
  set before_block [[$before_db getChip] getBlock]
  set changed 0
  dict for {name entry} $held {
    lassign $entry swire length count
    set net [$block findNet $name]
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append [[$before_block findNet $name] getWire]
    if {[$wire length] != $length || [$wire count] != $count} {
      if {$changed < 5} {
        puts "eco1: held net $name has a changed wire: length $length to [$wire length], count $count to [$wire count]"
      }
      incr changed
    }
  }
  odb::dbDatabase_destroy $before_db
  file delete $copy
  if {$changed} {
    error "eco1: $changed held nets changed their wires"
  }
  puts "eco1: [dict size $held] held nets have their wires back"
}

route_with_others_held $patch_nets

# Check the patch's area with every wire in place
# The router applies no corner spacing rule between its new wires and the
# held special boxes: on release 1.0's database the sign-off routing check
# found nine corner spacing violations on M2 and M3 between the patch's nets
# and held ones. The area is therefore checked, in a session of its own, with
# every net back in place, and each violation of a patch net gets a routing obstruction over its
# marker, 20 nm larger all round, while that net is routed again, at most
# three times.
set area_x1 {}
foreach net $patch_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {$area_x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] area_x1 area_y1 area_x2 area_y2
    }
    set area_x1 [expr {min($area_x1, [$box xMin])}]
    set area_y1 [expr {min($area_y1, [$box yMin])}]
    set area_x2 [expr {max($area_x2, [$box xMax])}]
    set area_y2 [expr {max($area_y2, [$box yMax])}]
  }
}
set margin [ord::microns_to_dbu 0.5]
set check_box [list [expr {$area_x1 - $margin}] [expr {$area_y1 - $margin}] [expr {$area_x2 + $margin}] [expr {$area_y2 + $margin}]]
set check_report $::env(REPORTS_DIR)/eco1_check_drc.rpt
set patch_names [dict create]
foreach net $patch_nets {
  dict set patch_names [$net getName] 1
}
set grow [ord::microns_to_dbu 0.02]
for {set round 1} {1} {incr round} {
  file delete -force $check_report
  set check_odb $::env(RESULTS_DIR)/eco1_check.odb
  write_db $check_odb
  set ::env(ECO1_CHECK_ODB) $check_odb
  set ::env(ECO1_CHECK_BOX) $check_box
  set ::env(ECO1_CHECK_REPORT) $check_report
  if {[catch {exec openroad -exit -no_init -threads 4 [info script] 2>@1} text] || ![string match "*eco1: checked*" $text]} {
    puts $text
    error "eco1: the area check did not run"
  }
  unset ::env(ECO1_CHECK_ODB)
  file delete $check_odb
  set found {}
  foreach violation [report_violations $check_report] {
    lassign $violation type nets
    foreach name $nets {
      set net [find_net $name]
      if {$net ne "NULL" && [dict exists $patch_names [$net getName]]} {
        lappend found $violation
        break
      }
    }
  }
  puts [format "eco1: check of the patch's area (%.2f %.2f %.2f %.2f um): %d violations on the patch's nets" \
    {*}[lmap value $check_box {ord::dbu_to_microns $value}] [llength $found]]
  foreach violation $found {
    puts "eco1:   $violation"
  }
  if {![llength $found]} break
  if {$round > 3} {
    error "eco1: [llength $found] violations on the patch's nets left in its area (report $check_report)"
  }
  set obstructions {}
  set reroute {}
  foreach violation $found {
    lassign $violation type nets x1 y1 x2 y2 layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr {[ord::microns_to_dbu $x1] - $grow}] [expr {[ord::microns_to_dbu $y1] - $grow}] \
      [expr {[ord::microns_to_dbu $x2] + $grow}] [expr {[ord::microns_to_dbu $y2] + $grow}]]
    foreach name $nets {
      set net [find_net $name]
      if {$net ne "NULL" && [dict exists $patch_names [$net getName]]} {
        lappend reroute $net
      }
    }
  }
  set reroute [lsort -unique $reroute]
  foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco1: round $round: [llength $reroute] patch nets routed again around [llength $obstructions] obstructions"
  route_with_others_held $reroute
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}

# Supplies and start statuses
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } else {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# List the start cells that the patch removed
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} { incr added }
}
set channel [open $::env(REPORTS_DIR)/eco1_removed.txt w]
foreach name $removed_fill {
  puts $channel $name
}
close $channel
puts "eco1: [llength $removed_fill] start cells removed (fill and decap), $added cells added"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco1: done"
