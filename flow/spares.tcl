# Spare modules in a released layout

# Check the spare modules' areas of a written database, in a session of its own
# The router keeps the design that it last routed, held nets and all, so the
# check runs on the written database. One box a module keeps the check small.
if {[info exists ::env(SPARES_CHECK_ODB)]} {
  read_db $::env(SPARES_CHECK_ODB)
  set channel [open $::env(SPARES_CHECK_BOXES)]
  set boxes [split [string trim [read $channel]] "\n"]
  close $channel
  set report [open $::env(SPARES_CHECK_REPORT) w]
  set index 0
  foreach box $boxes {
    set part $::env(SPARES_CHECK_REPORT).$index
    file delete -force $part
    drt::check_drc -box $box -output_file $part -marker_name spares_check_$index
    if {[file exists $part]} {
      set channel [open $part]
      puts -nonewline $report [read $channel]
      close $channel
      file delete $part
    }
    incr index
  }
  close $report
  puts "spares: checked $index areas of $::env(SPARES_CHECK_ODB)"
  exit 0
}

foreach name {START_ODB SPARES_MODULE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "spares: $name does not name a readable file"
  }
}
if {![info exists ::env(SPARES_GRID)] || [llength $::env(SPARES_GRID)] != 2} {
  error "spares: SPARES_GRID must give the columns and rows of the tile grid"
}
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
puts "spares: start database $::env(START_ODB)"
set ::clock_tree_built 1
source $::env(PCX_SDC_FILE)

# Read the module
set module {}
set channel [open $::env(SPARES_MODULE)]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
    error "spares: cannot read the module line: $line"
  }
  lassign $line master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend module [list $master $count]
}
close $channel

# Place the widest cells first, since they find the fewest runs
set module [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $module]
set module_cells 0
foreach entry $module {
  incr module_cells [lindex $entry 1]
}
puts "spares: module of $module_cells cells in [llength $module] types"

# Lock every start cell
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "spares: [dict size $start_status] start cells locked"

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
puts "spares: [llength $clock_nets] clock nets"

# Record the routing before any edit
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Tile grid over the core
set core [$block getCoreArea]
lassign $::env(SPARES_GRID) columns rows
set tile_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
puts [format "spares: %d x %d tiles of %.2f x %.2f um" $columns $rows \
  [ord::dbu_to_microns [expr {round($tile_width)}]] [ord::dbu_to_microns [expr {round($tile_height)}]]]

# Areas that take no spare
# A macro's column, from its west edge to the macro's east keep-out, over the
# macro and its keep-outs: the strip in front of the macro pins holds the
# hold buffers of the macro inputs. Then a margin round every cell on a port
# net and every register within one gate of such a cell, which takes in the
# port buffers and the south band's command registers.
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set column_pitch [expr {([$core xMax] - [$core xMin]) / 16.0}]
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel_index]} {
    error "spares: cannot tell the channel of macro [$inst getName]"
  }
  set box [$inst getBBox]
  set west [expr {round([$core xMin] + $channel_index * $column_pitch)}]
  lappend excluded [list [expr {min($west, [$box xMin] - $halo_x)}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set macro_areas [llength $excluded]

set port_cells [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    dict set port_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
# Registers reach the port cells through at most one gate (QN, inverter,
# buffer, port).
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
proc is_register {inst} {
  return [string match {[SD][DF]F*} [[$inst getMaster] getName]]
}
set port_registers [dict create]
dict for {name inst} $port_cells {
  foreach cell [neighbours $inst] {
    if {[is_register $cell]} {
      dict set port_registers [$cell getName] $cell
    } elseif {![dict exists $port_cells [$cell getName]]} {
      foreach next [neighbours $cell] {
        if {[is_register $next]} {
          dict set port_registers [$next getName] $next
        }
      }
    }
  }
}
set port_margin [ord::microns_to_dbu 1.0]
foreach inst [concat [dict values $port_cells] [dict values $port_registers]] {
  set box [$inst getBBox]
  lappend excluded [list [expr {[$box xMin] - $port_margin}] [expr {[$box yMin] - $port_margin}] \
    [expr {[$box xMax] + $port_margin}] [expr {[$box yMax] + $port_margin}]]
}
puts "spares: $macro_areas macro areas left out, and 1 um round [dict size $port_cells] cells on port nets and [dict size $port_registers] registers near them"

# Collect the runs of fill and decap by row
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
foreach row [dict keys $fill_rows] {
  if {($row - [$core yMin]) % $row_height} {
    error "spares: a fill cell at y [ord::dbu_to_microns $row] um lies off the rows"
  }
}

# File the areas left out by row
set row_areas [dict create]
foreach area $excluded {
  lassign $area x1 y1 x2 y2
  set first [expr {max(0, int(floor(($y1 - [$core yMin]) / double($row_height))))}]
  set last [expr {int(floor(($y2 - 1 - [$core yMin]) / double($row_height)))}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend row_areas [expr {[$core yMin] + $index * $row_height}] [list $x1 $x2]
  }
}

# Collect the M1, V1 and M2 shapes of every signal and clock wire
# They are filed by row and by 1 um bin along the row.
set core_x [$core xMin]
set core_y [$core yMin]
set bin_width [ord::microns_to_dbu 1.0]
set held_shapes [dict create]
set shape_count 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
        set layer V1
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M1 M2}} continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      set first_row [expr {int(floor(($y1 - $core_y) / double($row_height)))}]
      set last_row [expr {int(floor(($y2 - $core_y) / double($row_height)))}]
      set first_bin [expr {int(floor(($x1 - $core_x) / double($bin_width)))}]
      set last_bin [expr {int(floor(($x2 - $core_x) / double($bin_width)))}]
      for {set index $first_row} {$index <= $last_row} {incr index} {
        set row [expr {$core_y + $index * $row_height}]
        if {$y2 <= $row || $y1 >= $row + $row_height} continue
        for {set bin $first_bin} {$bin <= $last_bin} {incr bin} {
          dict lappend held_shapes "$row $bin" [list $layer $x1 $y1 $x2 $y2]
        }
      }
      incr shape_count
    }
  }
}
puts "spares: $shape_count M1, V1 and M2 wire shapes"

# Held shapes in a row near a span
proc shapes_near {row x1 x2} {
  upvar #0 held_shapes held_shapes core_x core_x bin_width bin_width
  set found {}
  set first [expr {int(floor(($x1 - $core_x) / double($bin_width)))}]
  set last [expr {int(floor(($x2 - $core_x) / double($bin_width)))}]
  for {set bin $first} {$bin <= $last} {incr bin} {
    if {[dict exists $held_shapes "$row $bin"]} {
      lappend found {*}[dict get $held_shapes "$row $bin"]
    }
  }
  return [lsort -unique $found]
}

# Shapes of a master in an orientation, relative to its lower left corner
# The M1, V1 and M2 shapes of its pins and obstructions, and the boxes of each
# pin that a tie net reaches (every input, and the tie cell's output).
proc place_box {box orient width height} {
  lassign $box x1 y1 x2 y2
  switch -- $orient {
    R0 {}
    MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    R180 {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    default { error "spares: fill in orientation $orient" }
  }
  return [list $x1 $y1 $x2 $y2]
}
set master_shapes [dict create]
proc master_shapes {master orient} {
  upvar #0 master_shapes master_shapes
  set key "[$master getName] $orient"
  if {[dict exists $master_shapes $key]} {
    return [dict get $master_shapes $key]
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set drawn {}
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set tied [expr {[$mterm getIoType] eq "INPUT" || [string match TIELO* [$master getName]]}]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set placed [place_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $orient $width $height]
        if {$layer in {M1 V1 M2}} {
          lappend drawn [list $layer {*}$placed]
        }
        if {$tied && $layer eq "M1"} {
          lappend boxes $placed
        }
      }
    }
    if {$tied} {
      lappend pins $boxes
    }
  }
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {M1 V1 M2}} {
      lappend drawn [list $layer {*}[place_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $orient $width $height]]
    }
  }
  dict set master_shapes $key [list $drawn $pins]
  return [list $drawn $pins]
}

# Rate a cell on a run
# Returns the M2 tracks over the tied pins that held wires take, or -1 when
# the run lies in an area left out, a held shape comes within a spacing of
# the cell's own M1, V1 or M2 shapes, or a tied pin has no free track. The
# flop and the XOR gates draw on M2 inside the cell, so a held M2 wire over
# them is a short that no routing can mend. Along an M2 track the clearance
# is one pitch, above the 31 nm end-to-end rule, since a held line end 20 to
# 30 nm from the end of the cell's own M2 line broke the end-of-line rules,
# and rerouting the tie nets could not move either.
set m2_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M2]] getGridY]]
set m2_pitch [expr {[lindex $m2_tracks 1] - [lindex $m2_tracks 0]}]
set spacing [expr {$m2_pitch / 2}]
set line_end $m2_pitch
set row_tracks [dict create]
foreach track $m2_tracks {
  set index [expr {int(floor(($track - $core_y) / double($row_height)))}]
  dict lappend row_tracks [expr {$core_y + $index * $row_height}] $track
}
proc taken_over_pins {master orient row left right} {
  upvar #0 row_areas row_areas row_tracks row_tracks m2_pitch m2_pitch spacing spacing line_end line_end
  if {[dict exists $row_areas $row]} {
    foreach span [dict get $row_areas $row] {
      if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
        return -1
      }
    }
  }
  lassign [master_shapes $master $orient] drawn pins
  set shapes [shapes_near $row [expr {$left - $m2_pitch}] [expr {$right + $m2_pitch}]]
  foreach own $drawn {
    lassign $own layer x1 y1 x2 y2
    set along [expr {$layer eq "M2" ? $line_end : $spacing}]
    set x1 [expr {$left + $x1 - $along}]
    set x2 [expr {$left + $x2 + $along}]
    set y1 [expr {$row + $y1 - $spacing}]
    set y2 [expr {$row + $y2 + $spacing}]
    foreach shape $shapes {
      lassign $shape held_layer sx1 sy1 sx2 sy2
      if {$held_layer eq $layer && $sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} {
        return -1
      }
    }
  }
  set half [expr {$m2_pitch / 2}]
  set taken 0
  foreach pin $pins {
    set all {}
    set free {}
    foreach box $pin {
      lassign $box x1 y1 x2 y2
      set x1 [expr {$left + $x1}]
      set x2 [expr {$left + $x2}]
      set y1 [expr {$row + $y1}]
      set y2 [expr {$row + $y2}]
      foreach track [dict get $row_tracks $row] {
        if {$track < $y1 || $track > $y2} continue
        lappend all $track
        set used 0
        foreach shape $shapes {
          lassign $shape layer sx1 sy1 sx2 sy2
          if {$layer eq "M2" && $sx2 > $x1 - $m2_pitch && $sx1 < $x2 + $m2_pitch && $sy2 > $track - $half && $sy1 < $track + $half} {
            set used 1
            break
          }
        }
        if {!$used} {
          lappend free $track
        }
      }
    }
    set free [llength [lsort -unique $free]]
    if {!$free} {
      return -1
    }
    incr taken [expr {[llength [lsort -unique $all]] - $free}]
  }
  return $taken
}

# Find the best place in fill for a cell in a tile
# Any stretch of abutting fill and decap cells at least as wide as the cell
# can take it, on any site. The flop uses three M2 tracks inside the cell and
# found no run of exactly its width clear of held wires in many tiles. The
# place with the fewest taken tracks over the cell's tied pins wins, and then
# the one nearest the point. A cell may be flipped in x, which moves its pins.
proc best_place {x y master tile_box} {
  upvar #0 fill_rows fill_rows row_height row_height site_width site_width
  lassign $tile_box tile_x1 tile_y1 tile_x2 tile_y2
  set width [$master getWidth]
  set candidates {}
  dict for {row cells} $fill_rows {
    set middle [expr {$row + $row_height / 2}]
    if {$middle < $tile_y1 || $middle >= $tile_y2} continue
    set start {}
    set end {}
    foreach cell [concat $cells {{{} {} {}}}] {
      lassign $cell left right
      if {$start ne "" && $left eq $end} {
        set end $right
        continue
      }
      if {$start ne ""} {
        for {set place $start} {$place + $width <= $end} {incr place $site_width} {
          set centre [expr {$place + $width / 2}]
          if {$centre < $tile_x1 || $centre >= $tile_x2} continue
          lappend candidates [list [expr {abs($centre - $x) + abs($middle - $y)}] $row $place]
        }
      }
      lassign [list $left $right] start end
    }
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row place
    set row_orient [[lindex [dict get $fill_rows $row] 0 2] getOrient]
    foreach orient [list $row_orient [dict get {R0 MY MX R180} $row_orient]] {
      set taken [taken_over_pins $master $orient $row $place [expr {$place + $width}]]
      if {$taken < 0} continue
      if {![llength $best] || $taken < [lindex $best 0]} {
        set best [list $taken $distance $row $place $orient]
      }
    }
    if {[llength $best] && [lindex $best 0] == 0} break
  }
  return $best
}

# Fill a gap in a row, widest decap first
proc fill_gap {row left right orient} {
  upvar #0 fill_rows fill_rows fillers fillers added_fill added_fill
  set block [ord::get_db_block]
  while {$left < $right} {
    foreach filler $fillers {
      if {[$filler getWidth] <= $right - $left} break
    }
    set inst [odb::dbInst_create $block $filler "spares_fill_[llength $added_fill]"]
    $inst setOrient $orient
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    lappend added_fill [$inst getName]
    dict lappend fill_rows $row [list $left [expr {$left + [$filler getWidth]}] $inst]
    incr left [$filler getWidth]
  }
}

# Place the modules
# Each cell takes the place of fill and decap cells, and new ones fill what
# is left of them, so no start cell moves. A cell that finds no place in its tile
# looks beyond it, 2 um at a time.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers {}
foreach name {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} {
  lappend fillers [$db findMaster $name]
}
set added_fill {}
set tile_margin [ord::microns_to_dbu 12.0]
set margin_step [ord::microns_to_dbu 2.0]
set spares {}
set tie_nets {}
set taken_total 0
set removed_fill {}
set spare_list [dict create]
set tile_boxes [dict create]

# Place a spare cell in the best place of its tile, creating it or moving it
# Returns the place's distance from the point.
proc place_spare {name master x y tile} {
  upvar #0 fill_rows fill_rows tile_boxes tile_boxes tile_margin tile_margin margin_step margin_step \
    taken_total taken_total removed_fill removed_fill spare_list spare_list spares spares
  set best {}
  for {set margin 0} {![llength $best] && $margin <= $tile_margin} {incr margin $margin_step} {
    lassign [dict get $tile_boxes $tile] x1 y1 x2 y2
    set best [best_place $x $y $master [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}]]]
  }
  if {![llength $best]} {
    error "spares: no place in fill for $name within [ord::dbu_to_microns $tile_margin] um of its tile"
  }
  if {$margin > $margin_step} {
    puts "spares: $name lies up to [ord::dbu_to_microns [expr {$margin - $margin_step}]] um outside its tile"
  }
  lassign $best taken distance row place orient
  if {$taken} {
    puts "spares: $name has $taken M2 tracks over its tied pins taken by held wires"
    incr taken_total $taken
  }

  # Take out the fill under the cell and fill what is left of it
  set right [expr {$place + [$master getWidth]}]
  set kept {}
  set gaps {}
  foreach fill [dict get $fill_rows $row] {
    lassign $fill fill_left fill_right fill_inst
    if {$fill_right <= $place || $fill_left >= $right} {
      lappend kept $fill
      continue
    }
    set fill_orient [$fill_inst getOrient]
    if {$fill_left < $place} {
      lappend gaps [list $fill_left $place]
    }
    if {$fill_right > $right} {
      lappend gaps [list $right $fill_right]
    }
    lappend removed_fill [$fill_inst getName]
    odb::dbInst_destroy $fill_inst
  }
  dict set fill_rows $row $kept
  foreach gap $gaps {
    fill_gap $row {*}$gap $fill_orient
  }
  dict set fill_rows $row [lsort -integer -index 0 [dict get $fill_rows $row]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend spares $inst
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $place $row
  $inst setPlacementStatus FIRM
  dict set spare_list $name [format "%s %s %.3f %.3f %s %s" $name [$master getName] \
    [ord::dbu_to_microns $place] [ord::dbu_to_microns $row] $orient $tile]
  return $distance
}

for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column_index 0} {$column_index < $columns} {incr column_index} {
    set tile "${row_index}_$column_index"
    dict set tile_boxes $tile [list [expr {round([$core xMin] + $column_index * $tile_width)}] \
      [expr {round([$core yMin] + $row_index * $tile_height)}] \
      [expr {round([$core xMin] + ($column_index + 1) * $tile_width)}] \
      [expr {round([$core yMin] + ($row_index + 1) * $tile_height)}]]
    set x [expr {round([$core xMin] + ($column_index + 0.5) * $tile_width)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $tile_height)}]
    set anchor {}
    set spread 0
    set tie_net [odb::dbNet_create $block "spare_${tile}_tie"]
    $tie_net setSigType SIGNAL
    lappend tie_nets $tie_net
    foreach entry $module {
      lassign $entry master count
      regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} type
      for {set index 0} {$index < $count} {incr index} {
        set name "spare_${tile}_${type}_$index"
        set distance [place_spare $name $master $x $y $tile]
        set inst [$block findInst $name]
        if {$type eq "TIELOx1"} {
          [$inst findITerm L] connect $tie_net
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
              $iterm connect $tie_net
            }
          }
        }

        # Gather the rest of the module round the first cell
        if {![llength $anchor]} {
          lassign [$inst getLocation] place row
          set anchor [list $distance [ord::dbu_to_microns $place] [ord::dbu_to_microns $row]]
          set x [expr {$place + [$master getWidth] / 2}]
          set y [expr {$row + $row_height / 2}]
        } else {
          set spread [expr {max($spread, $distance)}]
        }
      }
    }
    lassign $anchor distance anchor_x anchor_y
    puts [format "spares: tile %s, first cell at %.2f %.2f um, %.2f um from the centre, the rest within %.2f um of it, tie net with %d pins" \
      $tile $anchor_x $anchor_y [ord::dbu_to_microns $distance] [ord::dbu_to_microns $spread] [llength [$tie_net getITerms]]]
  }
}
check_placement -verbose
puts "spares: [llength $spares] spares in [llength $tie_nets] modules, in place of [llength $removed_fill] fill and decap cells, with [llength $added_fill] fill and decap cells beside them"
puts "spares: $taken_total M2 tracks over tied pins taken by held wires"

# Write the spare list
proc write_spare_list {} {
  upvar #0 spare_list spare_list
  set file $::env(RESULTS_DIR)/spares.txt
  set channel [open $file w]
  puts $channel "# Spare cells: name, master, origin x and y (um), orientation, tile (row_column)"
  puts $channel [join [dict values $spare_list] "\n"]
  close $channel
  return $file
}
set list_file [write_spare_list]
if {[info exists ::env(SPARES_PLACE_ONLY)]} {
  puts "spares: placed only, list in $list_file"
  exit 0
}

# Give the tie nets their guides
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
foreach net $tie_nets {
  if {![llength [$net getGuides]]} {
    error "spares: global routing gave tie net [$net getName] no guides"
  }
}

# Route the tie nets with every other wire held
# ECO 1's round session (flow/eco1.tcl) routes the nets of a plan with every
# other net held as special wires, around the plan's obstructions, and gives
# the held nets their wires back unchanged (flow/eco1_route.tcl). Each route
# runs in a session of its own, so this one never holds the router's 16 GB.
source [file join [file dirname [info script]] eco1_route.tcl]
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
lappend drt_args -droute_end_iter 8
set guides_file $::env(RESULTS_DIR)/spares_tie_guides.tcl

proc route_round {round plan input threads} {
  upvar #0 guides_file guides_file drt_args drt_args
  set plan_file $::env(RESULTS_DIR)/spares_round_$round.plan
  set channel [open $plan_file w]
  puts $channel [join $plan "\n"]
  close $channel
  set output $::env(RESULTS_DIR)/spares_round_$round.odb
  set log $::env(REPORTS_DIR)/spares_round_$round.log
  set ::env(ECO1_ROUND_ODB) $input
  set ::env(ECO1_ROUND_OUT) $output
  set ::env(ECO1_ROUND_PLAN) $plan_file
  set ::env(ECO1_GUIDES) $guides_file
  set ::env(ECO1_DRT_ARGS) $drt_args
  set ::env(ECO1_ROUND_REPORT) $::env(REPORTS_DIR)/spares_round_${round}_drc.rpt
  set script [file join [file dirname [info script]] eco1.tcl]
  if {[catch {exec openroad -exit -no_init -threads $threads $script > $log 2>@1}] \
      || [catch {exec grep -c "eco1: round routed" $log}]} {
    error "spares: round $round did not route (log $log)"
  }
  unset ::env(ECO1_ROUND_ODB)
  puts [exec grep "^eco1:" $log]
  return $output
}

# Write the unrouted design with the tie nets' guides, and the areas to check
# The area of a module is the box of its tie net's guides, 0.5 um larger.
set check_margin [ord::microns_to_dbu 0.5]
set boxes_file $::env(RESULTS_DIR)/spares_check_boxes.txt
proc write_round_start {} {
  upvar #0 tie_nets tie_nets saved_guides saved_guides guides_file guides_file check_margin margin boxes_file boxes_file
  set boxes {}
  foreach net $tie_nets {
    dict unset saved_guides [$net getName]
    set x1 {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  write_saved_guides $tie_nets $guides_file
  set channel [open $boxes_file w]
  puts $channel [join $boxes "\n"]
  close $channel
  set start $::env(RESULTS_DIR)/spares_unrouted.odb
  write_db $start
  return $start
}
set start_odb [write_round_start]
set all_ties {}
foreach net $tie_nets {
  lappend all_ties [list net [$net getName]]
}
set round_odb [route_round 0 $all_ties $start_odb $::env(NUM_CORES)]
set tie_names [dict create]
foreach net $tie_nets {
  dict set tie_names [$net getName] 1
}

# Check each module's area with every wire in place, and route again
# The router left corner spacing markers between new wires and held ones that
# only a check with every wire in place finds. Each tie net in a marker is
# routed again around an obstruction 20 nm larger than each marker that it
# shares with a held net, of this round and every earlier one. A marker that
# a round leaves in the same place lies at a spare's pin access, which no
# reroute changes, so that spare moves to its next best place, away from
# where it was, and every tie net is routed again. At most ten rounds. With
# obstructions, the round's pin access peaked at 40 GB at eight threads, so
# later rounds run at four.
set keep_out [ord::microns_to_dbu 0.02]
set away [ord::microns_to_dbu 0.5]
set check_report $::env(REPORTS_DIR)/spares_check_drc.rpt
set obstruction_plan {}
set previous {}
set moved 0
for {set round 1} {1} {incr round} {
  file delete -force $check_report
  set ::env(SPARES_CHECK_ODB) $round_odb
  set ::env(SPARES_CHECK_BOXES) $boxes_file
  set ::env(SPARES_CHECK_REPORT) $check_report
  if {[catch {exec openroad -exit -no_init -threads 4 [info script] 2>@1} text] || ![string match "*spares: checked*" $text]} {
    puts $text
    error "spares: the area check did not run"
  }
  unset ::env(SPARES_CHECK_ODB)
  file copy -force $check_report $::env(REPORTS_DIR)/spares_check_[expr {$round - 1}]_drc.rpt
  set found {}
  foreach violation [report_violations $check_report] {
    foreach name [lindex $violation 1] {
      if {[dict exists $tie_names $name]} {
        lappend found $violation
        break
      }
    }
  }
  puts "spares: check of the modules' areas after round [expr {$round - 1}]: [llength $found] violations on the tie nets"
  foreach violation $found {
    puts "spares:   $violation"
  }
  if {![llength $found]} break
  if {$round > 10} {
    error "spares: [llength $found] violations on the tie nets left after ten rounds (report $check_report)"
  }

  # Find the spares at markers that the last round left in place
  set to_move [dict create]
  foreach violation $found {
    if {[lsearch -exact $previous $violation] < 0} continue
    lassign $violation type nets x1 y1 x2 y2
    set x [expr {([ord::microns_to_dbu $x1] + [ord::microns_to_dbu $x2]) / 2}]
    set y [expr {([ord::microns_to_dbu $y1] + [ord::microns_to_dbu $y2]) / 2}]
    foreach name $nets {
      if {![dict exists $tie_names $name]} continue
      set nearest {}
      foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]
        if {![llength $nearest] || $gap < [lindex $nearest 0]} {
          set nearest [list $gap [$iterm getInst]]
        }
      }
      dict set to_move [[lindex $nearest 1] getName] [lindex $nearest 1]
    }
  }
  set previous $found

  # Move those spares and route every tie net again
  if {[dict size $to_move]} {
    global_route -start_incremental
    dict for {name inst} $to_move {
      set box [$inst getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax]] left row right
      set row_orient [expr {[$inst getOrient] in {R0 MY} ? "R0" : "MX"}]
      fill_gap $row $left $right $row_orient
      dict set fill_rows $row [lsort -integer -index 0 [dict get $fill_rows $row]]
      dict lappend row_areas $row [list [expr {$left - $away}] [expr {$right + $away}]]
      regexp {^spare_(\d+_\d+)_} $name -> tile
      place_spare $name [$inst getMaster] [expr {($left + $right) / 2}] [expr {$row + $row_height / 2}] $tile
      lassign [$inst getLocation] x y
      puts [format "spares: moved %s from %.3f %.3f to %.3f %.3f" $name \
        [ord::dbu_to_microns $left] [ord::dbu_to_microns $row] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr moved
    }
    global_route -end_incremental
    check_placement -verbose
    write_spare_list
    set start_odb [write_round_start]
    file delete $round_odb
    puts "spares: round $round: every tie net, [llength $obstruction_plan] obstructions, after [dict size $to_move] spares moved"
    set round_odb [route_round $round [concat $obstruction_plan $all_ties] $start_odb 4]
    file delete $start_odb
    set previous {}
    continue
  }

  # Plan the round
  set reroute {}
  foreach violation $found {
    lassign $violation type nets x1 y1 x2 y2 layer_name
    set held 0
    foreach name $nets {
      if {[dict exists $tie_names $name]} {
        lappend reroute $name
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
  set reroute [lsort -unique $reroute]
  set plan $obstruction_plan
  foreach name $reroute {
    lappend plan [list net $name]
  }
  puts "spares: round $round: [llength $reroute] tie nets, [llength $obstruction_plan] obstructions"
  set next_odb [route_round $round $plan $round_odb 4]
  file delete $round_odb
  set round_odb $next_odb
}
puts "spares: $moved spares moved from markers that rerouting left in place"

# Take the tie nets' wires from the last round's database
# Cells, pins and nets keep their ids and names from one round to the next.
set round_db [odb::dbDatabase_create]
odb::read_db $round_db $round_odb
set round_block [[$round_db getChip] getBlock]
foreach net $tie_nets {
  set source [[$round_block findNet [$net getName]] getWire]
  set wire [odb::dbWire_create $net]
  $wire append $source
  if {[$wire length] != [$source length]} {
    error "spares: tie net [$net getName] did not take its whole wire from $round_odb"
  }
}
odb::dbDatabase_destroy $round_db
file delete $round_odb
puts "spares: [llength $tie_nets] tie nets take their wires from the last round"

check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log
if {![design_is_routed]} {
  error "spares: the design has unrouted nets"
}

# Restore the start statuses
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose

set channel [open $::env(REPORTS_DIR)/spares_removed.txt w]
puts $channel [join $removed_fill "\n"]
close $channel
puts "spares: [llength $removed_fill] fill and decap cells removed, [llength $spares] spares and [llength $added_fill] fill and decap cells added"

# Keep every later repair off the spares
# Set last, since odb refuses to connect a pin of a dont_touch cell.
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "spares: done"
