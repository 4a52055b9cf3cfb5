# Spare-list check

proc stop {reason} {
  puts "check_spares: $reason"
  puts "check_spares: FAIL $reason"
  exit 1
}

# Record a fault, printing the first few of each kind
set faults [dict create]
proc fault {kind message} {
  global faults
  dict lappend faults $kind $message
  set seen [llength [dict get $faults $kind]]
  if {$seen <= 10} {
    puts "check_spares: $message"
  } elseif {$seen == 11} {
    puts "check_spares: further faults of kind '$kind' counted but not printed"
  }
}

# Split a spare name into tile and number
# R, C and N are written without leading zeros.
proc parse_name {name} {
  set number {(0|[1-9][0-9]*)}
  if {[regexp "^spare_${number}_${number}_(.+)_${number}\$" $name -> row column type index]} {
    return [list $row $column $type $index]
  }
  return {}
}

proc signal_pins {inst io_type} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $io_type} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Check the inputs
foreach name {ODB SPARES MODULE GRID} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {ODB SPARES MODULE} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    stop "cannot read $name $::env($name)"
  }
}

# Take the grid as columns and rows
if {![regexp {^\s*([1-9][0-9]*)\s+([1-9][0-9]*)\s*$} $::env(GRID) -> columns rows]} {
  stop "GRID '$::env(GRID)' is not two positive counts (columns rows)"
}
puts "check_spares: grid of $columns columns and $rows rows"

# Read the module
# Blank lines are skipped. Every other line is a comment or exactly a master
# and its count, and each type is given once.
puts "check_spares: reading module $::env(MODULE)"
set channel [open $::env(MODULE)]
set lines [split [read $channel] "\n"]
close $channel
set module_master [dict create]
set module_count [dict create]
set module_errors {}
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(\S+)\s+([1-9][0-9]*)$} $line -> master count] \
        || ![regexp {^(.+)_ASAP7_75t_[A-Z]+$} $master -> type]} {
    lappend module_errors "$::env(MODULE) line $line_number cannot be parsed: '$line'"
    continue
  }
  if {[dict exists $module_master $type]} {
    lappend module_errors "$::env(MODULE) line $line_number gives type $type a second time"
    continue
  }
  dict set module_master $type $master
  dict set module_count $type $count
}
if {![dict size $module_master]} {
  lappend module_errors "$::env(MODULE) gives no cell"
}
if {![dict exists $module_count TIELOx1] || [dict get $module_count TIELOx1] != 1} {
  lappend module_errors "$::env(MODULE) does not give exactly one TIELOx1 to drive the tie net"
}
if {[llength $module_errors]} {
  foreach message $module_errors {
    puts "check_spares: $message"
  }
  puts "check_spares: FAIL module file $::env(MODULE) cannot be used"
  exit 1
}
set module_cells 0
dict for {type count} $module_count {
  incr module_cells $count
}
puts "check_spares: module of $module_cells cells in [dict size $module_master] types"

# Read the spare list
puts "check_spares: reading list $::env(SPARES)"
set channel [open $::env(SPARES)]
set lines [split [read $channel] "\n"]
close $channel
set listed [dict create]
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  set where "$::env(SPARES) line $line_number"
  if {[llength $fields] != 6} {
    fault list "$where has [llength $fields] fields, not 6: '$line'"
    continue
  }
  lassign $fields name master x y orient tile
  set parts [parse_name $name]
  if {![llength $parts]} {
    fault list "$where names no spare: '$line'"
    continue
  }
  if {![regexp {^-?[0-9]+\.[0-9]{3}$} $x] || ![regexp {^-?[0-9]+\.[0-9]{3}$} $y]} {
    fault list "$where gives no place in um with three decimals: '$line'"
    continue
  }
  if {$orient ni {R0 R90 R180 R270 MY MX MXR90 MYR90}} {
    fault list "$where gives no orientation: '$line'"
    continue
  }
  if {$tile ne "[lindex $parts 0]_[lindex $parts 1]"} {
    fault list "$where gives tile $tile to $name"
    continue
  }
  if {[dict exists $listed $name]} {
    fault list "$where lists $name a second time"
    continue
  }
  dict set listed $name [list $master $x $y $orient]
}
puts "check_spares: list has [dict size $listed] spares"

# Read the database
puts "check_spares: reading database $::env(ODB)"
if {[catch {read_db $::env(ODB)} message]} {
  stop "cannot read database $::env(ODB) ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "database $::env(ODB) holds no block"
}
set units [$block getDbUnitsPerMicron]
dict for {type master} $module_master {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    stop "the database has no master $master"
  }
}

# Split the core into tiles
# Centres and tile bounds are compared in integers, scaled so that half
# units and uneven splits stay exact.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [expr {[$core xMax] - $core_x}]
set core_height [expr {[$core yMax] - $core_y}]
puts [format "check_spares: core (%.3f %.3f) to (%.3f %.3f) um, tiles %.3f x %.3f um" \
  [expr {double($core_x) / $units}] [expr {double($core_y) / $units}] \
  [expr {double([$core xMax]) / $units}] [expr {double([$core yMax]) / $units}] \
  [expr {double($core_width) / $units / $columns}] [expr {double($core_height) / $units / $rows}]]

proc tile_index {doubled low size count} {
  set scaled [expr {$count * $doubled - 2 * $count * $low}]
  set index [expr {$scaled / (2 * $size)}]
  if {$index == $count && $scaled == 2 * $size * $count} {
    set index [expr {$count - 1}]
  }
  if {$index < 0 || $index >= $count} {
    return -1
  }
  return $index
}

# Take the margin round a tile that a spare may use
# The stage looks beyond a tile only where the tile has no run for a cell.
set margin 0
if {[info exists ::env(TILE_MARGIN)] && $::env(TILE_MARGIN) ne ""} {
  if {![string is double -strict $::env(TILE_MARGIN)] || $::env(TILE_MARGIN) < 0} {
    stop "TILE_MARGIN '$::env(TILE_MARGIN)' is not a distance in um"
  }
  set margin [expr {$::env(TILE_MARGIN) * $units}]
}
set outside 0

# Collect the spares
set spares {}
set modules [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  lappend spares $inst
  set parts [parse_name $name]
  if {![llength $parts]} {
    fault name "$name is not named spare_R_C_TYPE_N"
    continue
  }
  lassign $parts row column type index
  dict lappend modules "${row}_$column" $inst
}
puts "check_spares: database has [llength $spares] spares in [dict size $modules] tiles"

# Check each spare's dont_touch, loads and place
puts "check_spares: checking dont_touch, output loads and places"
foreach inst $spares {
  set name [$inst getName]
  if {![$inst isDoNotTouch]} {
    fault dont_touch "$name is not dont_touch"
  }

  # Check the outputs, leaving the tie cell's to the tie check
  set parts [parse_name $name]
  set is_tie [expr {[llength $parts] && [lindex $parts 2] eq "TIELOx1" \
                      && [[$inst getMaster] getName] eq [dict get $module_master TIELOx1]}]
  foreach iterm [signal_pins $inst OUTPUT] {
    if {$is_tie} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads [pin_name $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port [$bterm getName]"
    }
    if {[llength $loads]} {
      set more [expr {[llength $loads] > 1 ? " and [expr {[llength $loads] - 1}] more" : ""}]
      fault load "[pin_name $iterm] drives [lindex $loads 0]$more on net [$net getName]"
    }
  }

  # Find the tile that holds the centre
  if {![llength $parts]} continue
  lassign $parts row column
  if {![$inst isPlaced]} {
    fault place "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  set x_tile [tile_index [expr {[$box xMin] + [$box xMax]}] $core_x $core_width $columns]
  set y_tile [tile_index [expr {[$box yMin] + [$box yMax]}] $core_y $core_height $rows]
  if {($x_tile != $column || $y_tile != $row) && $margin > 0} {
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set tile_x1 [expr {$core_x + $column * double($core_width) / $columns - $margin}]
    set tile_x2 [expr {$core_x + ($column + 1) * double($core_width) / $columns + $margin}]
    set tile_y1 [expr {$core_y + $row * double($core_height) / $rows - $margin}]
    set tile_y2 [expr {$core_y + ($row + 1) * double($core_height) / $rows + $margin}]
    if {$centre_x >= $tile_x1 && $centre_x <= $tile_x2 && $centre_y >= $tile_y1 && $centre_y <= $tile_y2} {
      puts [format "check_spares: %s lies outside its tile, within the margin" $name]
      incr outside
      continue
    }
  }
  if {$x_tile != $column || $y_tile != $row} {
    set found [expr {$x_tile < 0 || $y_tile < 0 ? "outside the core" : "in tile ${y_tile}_$x_tile"}]
    fault place [format "%s has its centre (%.3f %.3f) um %s" $name \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $found]
  }
}

# Check that every tile holds one whole module
puts "check_spares: checking modules and tie nets"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $modules "${row}_$column"]} {
      fault tile "tile ${row}_$column has no module"
    }
  }
}
set tie_pins 0
dict for {tile cells} $modules {
  lassign [split $tile _] row column
  if {$row >= $rows || $column >= $columns} {
    fault tile "module $tile lies outside the $columns x $rows grid"
  }

  # Count the types and masters
  set found [dict create]
  foreach inst $cells {
    lassign [parse_name [$inst getName]] - - type index
    dict lappend found $type [list $index $inst]
  }
  dict for {type count} $module_count {
    if {![dict exists $found $type]} {
      fault type "module $tile lacks $type"
      continue
    }
    set entries [dict get $found $type]
    if {[llength $entries] != $count} {
      fault count "module $tile has [llength $entries] $type, the module gives $count"
    }
    set numbers [lsort -integer [lmap entry $entries {lindex $entry 0}]]
    set expected {}
    for {set index 0} {$index < [llength $entries]} {incr index} {
      lappend expected $index
    }
    if {$numbers ne $expected} {
      fault name "module $tile numbers its $type [join $numbers {, }], not 0 to [expr {[llength $entries] - 1}]"
    }
    foreach entry $entries {
      set inst [lindex $entry 1]
      set master [[$inst getMaster] getName]
      if {$master ne [dict get $module_master $type]} {
        fault master "[$inst getName] is $master, the module gives [dict get $module_master $type]"
      }
    }
  }
  dict for {type entries} $found {
    if {![dict exists $module_count $type]} {
      fault type "module $tile has [llength $entries] cells of type $type, which the module does not give"
    }
  }

  # Check the tie net's driver
  set tie_net [$block findNet "spare_${tile}_tie"]
  if {$tie_net eq "NULL"} {
    fault tie "module $tile has no net spare_${tile}_tie"
  } else {
    set drivers {}
    set expected_driver ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[dict exists $found TIELOx1]} {
      set tie_cell [lindex [dict get $found TIELOx1] 0 1]
      if {[[$tie_cell getMaster] getName] eq [dict get $module_master TIELOx1]} {
        set expected_driver [lindex [signal_pins $tie_cell OUTPUT] 0]
      }
    }
    if {$expected_driver eq "" || $drivers ne [list $expected_driver]} {
      set names [lmap iterm $drivers {pin_name $iterm}]
      fault tie "net spare_${tile}_tie is driven by [expr {[llength $names] ? [join $names {, }] : {nothing}}], not by the module's TIELOx1"
    }
    foreach bterm [$tie_net getBTerms] {
      fault tie "net spare_${tile}_tie reaches port [$bterm getName]"
    }
  }

  # Check that every input is tied and nothing else is
  set module_inputs {}
  foreach inst $cells {
    foreach iterm [signal_pins $inst INPUT] {
      set net [$iterm getNet]
      if {$tie_net ne "NULL" && $net eq $tie_net} {
        lappend module_inputs $iterm
        incr tie_pins
      } else {
        set on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
        fault tie "[pin_name $iterm] is on $on, not on spare_${tile}_tie"
      }
    }
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal] && $iterm ni $module_inputs} {
        fault tie "net spare_${tile}_tie also reaches [pin_name $iterm], which is not an input of module $tile"
      }
    }
  }
}

# Compare the list with the database
puts "check_spares: checking the list against the database"
if {[llength $spares] != [dict size $listed]} {
  fault list "the database has [llength $spares] spares, the list [dict size $listed]"
}
dict for {name entry} $listed {
  lassign $entry master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault list "$name is listed but not in the database"
    continue
  }
  set actual_master [[$inst getMaster] getName]
  if {$actual_master ne $master} {
    fault list "$name is $actual_master, the list says $master"
  }
  # Take the place as DEF gives it, the lower left corner of the placed cell
  lassign [$inst getLocation] place_x place_y
  set place [format "%.3f %.3f %s" [expr {double($place_x) / $units}] [expr {double($place_y) / $units}] [$inst getOrient]]
  if {$place ne "$x $y $orient"} {
    fault list "$name is at $place, the list says $x $y $orient"
  }
}
foreach inst $spares {
  if {![dict exists $listed [$inst getName]]} {
    fault list "[$inst getName] is in the database but not in the list"
  }
}

# Give the verdict
puts "check_spares: [dict size $modules] modules, [llength $spares] cells, $tie_pins tie pins,\
  [dict size $listed] listed, $outside outside their tiles within [expr {$margin / $units}] um"
if {[dict size $faults]} {
  set total 0
  set kinds {}
  dict for {kind messages} $faults {
    incr total [llength $messages]
    lappend kinds "[llength $messages] $kind"
  }
  puts "check_spares: FAIL $total [expr {$total == 1 ? "fault" : "faults"}] ([join $kinds {, }])"
  exit 1
}
puts "check_spares: PASS"
