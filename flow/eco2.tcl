# ECO 2 layout patch

# ECO 1's layout script checks and reroutes areas in sessions of its own
set flow_dir [file dirname [info script]]
set eco1_script [file join $flow_dir eco1.tcl]

if {![info exists ::env(START_ODB)] || ![file readable $::env(START_ODB)]} {
  error "eco2: START_ODB does not name a readable database"
}
if {![info exists ::env(START_SPEF)] || ![file readable $::env(START_SPEF)]} {
  error "eco2: START_SPEF does not name a readable parasitics file"
}
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco2: start database $::env(START_ODB)"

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
puts "eco2: [dict size $start_status] start cells locked"

# Count the clock nets, whose wires must stay
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
puts "eco2: [llength $clock_nets] clock nets"

# Record the routing before any edit
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Add the exit latches
# The ECO netlist's script adds them with the same code. Each cell is placed
# after the cells that it drives.
source [file join $flow_dir eco2_gates.tcl]
eco2_apply_gates
source $::env(ECO2_SDC)
set place_order {}
foreach suffix {u_exit_merge u_exit_clear u_exit_set} {
  foreach cell $new_cells {
    if {[string match *.$suffix [$cell getName]]} {
      lappend place_order $cell
    }
  }
}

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
    error "eco2: [$cell getName] has no placed load"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Collect the wires over the fill near the loads
# A new cell under another net's M1 or M2 wire has no room for its pin vias,
# and the held wires cannot move, so each run of fill is scored by the M1, V1
# and M2 shapes of untouched nets over it, as in ECO 1.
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
puts "eco2: [llength $obstacles] M1, V1 and M2 shapes of untouched nets near the new cells' loads"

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
    error "eco2: no run of fill of [$cell getName]'s width near its loads"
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
  puts [format "eco2: placed %-32s %-22s at %8.3f %8.3f in place of %d fill cells, %.2f um from its loads, under %d shapes" \
    [$cell getName] [[$cell getMaster] getName] [ord::dbu_to_microns [lindex $run 0 0]] [ord::dbu_to_microns $row] \
    [llength $run] [ord::dbu_to_microns $distance] $covered]
}

foreach cell $place_order {
  place_in_fill $cell
}
check_placement -verbose
puts "eco2: [llength $removed_fill] fill and decap cells replaced by [llength $new_cells] new cells"

# Mend slew, capacitance and hold at the patch's loads
# The start nets keep their extracted parasitics and the new nets, a few
# microns long, are timed on their pins alone until sign-off extracts them.
# A violation at a load of a new or touched net gets a buffer at that pin,
# and every start cell stays as it is.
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
    error "eco2: limit violation at driver pin $pin_name of patch net [get_full_name $net]"
  }
  insert_buffer -net $net -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco2_mend
  incr mended
}
foreach inst [$block getInsts] {
  if {[string match eco2_mend* [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    place_in_fill $inst
  }
}
puts "eco2: $mended buffers inserted at load pins for slew, capacitance or hold"
foreach pin $output_gates {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  puts [format "eco2: output gate pin %s setup slack %s" $name [get_property [get_pins $name] slack_max]]
}

# Remove the wires of the nets whose pins changed
# Global routing then gives guides to those nets alone.
set patch_nets [lsort -unique [concat $new_nets $touched_nets]]
foreach inst [$block getInsts] {
  if {[string match eco2_mend* [$inst getName]]} {
    foreach it [$inst getITerms] {
      if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "SIGNAL"} { lappend patch_nets [$it getNet] }
    }
  }
}
set patch_nets [lsort -unique $patch_nets]

set destroyed 0
foreach net $patch_nets {
  if {[$net getSigType] ne "SIGNAL"} {
    error "eco2: patch net [$net getName] is of type [$net getSigType]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco2: [llength $patch_nets] nets to route, $destroyed of them lose their wires"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt

# Route the patch's nets with every other wire held
source [file join $flow_dir eco1_route.tcl]
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
lappend drt_args -droute_end_iter 8
set drc_report $::env(REPORTS_DIR)/eco2_route_drc.rpt


route_with_others_held $patch_nets

# Check the patch's area with every wire in place
# The router applies no corner spacing rule between its new wires and held
# special boxes, so the area is checked with every net back in place, in a
# session of ECO 1's script. Each patch net in a violation is then routed
# again in such a session, at most six rounds, with every patch net on the
# same new cell and a routing obstruction 20 nm larger than each marker that
# it shares with a held net (design plan, section ECO 1).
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
set check_report $::env(REPORTS_DIR)/eco2_check_drc.rpt
set patch_names [dict create]
foreach net $patch_nets {
  dict set patch_names [$net getName] 1
}
set new_cell_names [dict create]
foreach cell $new_cells {
  dict set new_cell_names [$cell getName] 1
}

set keep_out [ord::microns_to_dbu 0.02]
set guides_file $::env(RESULTS_DIR)/eco2_patch_guides.tcl
write_saved_guides $patch_nets $guides_file
set first_odb $::env(RESULTS_DIR)/eco2_round_0.odb
set round_odb $first_odb
write_db $round_odb
set rerouted [dict create]
set obstruction_plan {}
for {set round 1} {1} {incr round} {
  file delete -force $check_report
  set ::env(ECO1_CHECK_ODB) $round_odb
  set ::env(ECO1_CHECK_BOX) $check_box
  set ::env(ECO1_CHECK_REPORT) $check_report
  if {[catch {exec openroad -exit -no_init -threads 4 $eco1_script 2>@1} text] || ![string match "*eco1: checked*" $text]} {
    puts $text
    error "eco2: the area check did not run"
  }
  unset ::env(ECO1_CHECK_ODB)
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
  puts [format "eco2: check of the patch's area (%.2f %.2f %.2f %.2f um): %d violations on the patch's nets" \
    {*}[lmap value $check_box {ord::dbu_to_microns $value}] [llength $found]]
  foreach violation $found {
    puts "eco2:   $violation"
  }
  if {![llength $found]} break
  if {$round > 6} {
    error "eco2: [llength $found] violations on the patch's nets left in its area after six rounds (report $check_report)"
  }

  # Plan the round
  # Markers between patch nets get no obstruction, since the router sees
  # those nets as its own.
  set reroute {}
  foreach violation $found {
    lassign $violation type nets x1 y1 x2 y2 layer_name
    set held 0
    foreach name $nets {
      set net [find_net $name]
      if {$net eq "NULL"} {
        error "eco2: no net $name in the area check's report"
      }
      if {[dict exists $patch_names [$net getName]]} {
        lappend reroute [$net getName]
        foreach it [$net getITerms] {
          if {[dict exists $new_cell_names [[$it getInst] getName]]} {
            foreach cell_it [[$it getInst] getITerms] {
              set cell_net [$cell_it getNet]
              if {$cell_net ne "NULL" && [dict exists $patch_names [$cell_net getName]]} {
                lappend reroute [$cell_net getName]
              }
            }
          }
        }
      } else {
        set held 1
      }
    }
    if {$held} {
      lappend obstruction_plan [list obstruction $layer_name \
        [expr {[ord::microns_to_dbu $x1] - $keep_out}] [expr {[ord::microns_to_dbu $y1] - $keep_out}] \
        [expr {[ord::microns_to_dbu $x2] + $keep_out}] [expr {[ord::microns_to_dbu $y2] + $keep_out}]]
    }
  }
  set obstruction_plan [lsort -unique $obstruction_plan]
  set plan $obstruction_plan
  foreach name [lsort -unique $reroute] {
    lappend plan [list net $name]
    dict set rerouted $name 1
  }
  set plan_file $::env(RESULTS_DIR)/eco2_round_$round.plan
  set channel [open $plan_file w]
  puts $channel [join $plan "\n"]
  close $channel
  puts "eco2: round $round: [llength [lsort -unique $reroute]] patch nets, [expr {[llength $plan] - [llength [lsort -unique $reroute]]}] obstructions ($plan_file)"

  set next_odb $::env(RESULTS_DIR)/eco2_round_$round.odb
  set ::env(ECO1_ROUND_ODB) $round_odb
  set ::env(ECO1_ROUND_OUT) $next_odb
  set ::env(ECO1_ROUND_PLAN) $plan_file
  set ::env(ECO1_GUIDES) $guides_file
  set ::env(ECO1_DRT_ARGS) $drt_args
  set ::env(ECO1_ROUND_REPORT) $::env(REPORTS_DIR)/eco2_round_${round}_drc.rpt
  set round_log $::env(REPORTS_DIR)/eco2_round_$round.log
  if {[catch {exec openroad -exit -no_init -threads $::env(NUM_CORES) $eco1_script > $round_log 2>@1}] \
      || [catch {exec grep -c "eco2: round routed" $round_log}]} {
    error "eco2: round $round did not route (log $round_log)"
  }
  unset ::env(ECO1_ROUND_ODB)
  foreach line [split [exec grep "^eco1:" $round_log] "\n"] {
    puts $line
  }
  if {$round_odb ne $first_odb} {
    file delete $round_odb
  }
  set round_odb $next_odb
}

# Take the rerouted patch nets' wires from the last round's database
# Cells, pins and nets keep their ids and names from one round to the next.
if {[dict size $rerouted]} {
  set round_db [odb::dbDatabase_create]
  odb::read_db $round_db $round_odb
  set round_block [[$round_db getChip] getBlock]
  dict for {name any} $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set source [[$round_block findNet $name] getWire]
    set wire [odb::dbWire_create $net]
    $wire append $source
    if {[$wire length] != [$source length] || [$wire count] != [$source count]} {
      error "eco2: net $name did not take its wire whole from $round_odb"
    }
  }
  odb::dbDatabase_destroy $round_db
  puts "eco2: [dict size $rerouted] patch nets take their wires from $round_odb"
}
file delete -force $first_odb $round_odb

check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log
if {![design_is_routed]} {
  error "eco2: the design has unrouted nets"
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
set channel [open $::env(REPORTS_DIR)/eco2_removed.txt w]
foreach name $removed_fill {
  puts $channel $name
}
close $channel
puts "eco2: [llength $removed_fill] start cells removed (fill and decap), $added cells added"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco2: done"
