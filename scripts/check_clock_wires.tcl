# Clock wires against the start database
#
# Usage: START=6_final.odb ODB=eco.odb openroad -exit -no_init scripts/check_clock_wires.tcl
# With OUT=<dir> the shapes that differ are written to <dir>/clock_wires.diff.

foreach name {START ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "check_clock_wires: FAIL cannot read the database named by $name"
    exit 1
  }
}

# Read a database into a session database of its own
proc read_database {name} {
  set path $::env($name)
  puts "check_clock_wires: reading $name $path"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "check_clock_wires: FAIL cannot read $path ($message)"
    exit 1
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    puts "check_clock_wires: FAIL $path holds no block"
    exit 1
  }
  return $db
}

# List the shapes of one wire, one line each
# The path iterator leaves out the router's patches (RECT), so they are taken
# from the decoder. Their offsets are read from the encoded wire (opcode 14
# in the low five bits with the first offset, then three operands of opcode
# 11) because the Tcl binding of getRect cannot return them.
proc wire_shapes {net wire} {
  global counts
  set shapes {}

  # Take segments and vias from the paths
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes "via [$via getName] [$point getX] [$point getY]"
        dict incr counts vias
      } else {
        set box [$shape getBox]
        lappend shapes "rect [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        dict incr counts segments
      }
    }
  }
  rename $iterator ""
  rename $path ""
  rename $path_shape ""

  # Take patches from the decoder
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      set opcodes [lmap offset {0 1 2 3} {expr {[$wire getOpcode [expr {$index + $offset}]] & 31}}]
      if {![llength $point] || ($opcodes ne {14 11 11 11})} {
        puts "check_clock_wires: FAIL cannot decode the patch at opcode $index of net [$net getName]"
        exit 1
      }
      lassign $point x y
      set delta [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      lassign $delta x1 y1 x2 y2
      lappend shapes "rect [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
      dict incr counts patches
    }
  }
  rename $decoder ""

  return [lsort -unique $shapes]
}

# Collect the start database's clock wires
set counts [dict create segments 0 vias 0 patches 0]
set start_db [read_database START]
set start_shapes [dict create]
set unwired {}
foreach net [[[$start_db getChip] getBlock] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unwired "[$net getName] (START)"
    dict set start_shapes [$net getName] {}
    continue
  }
  set shapes [wire_shapes $net $wire]
  if {![llength $shapes]} {
    lappend unwired "[$net getName] (START)"
  }
  dict set start_shapes [$net getName] $shapes
}
set net_count [dict size $start_shapes]
if {$net_count == 0} {
  puts "check_clock_wires: FAIL no clock net in $::env(START)"
  exit 1
}
set shape_count 0
dict for {name shapes} $start_shapes {
  incr shape_count [llength $shapes]
}
puts "check_clock_wires: START has $net_count clock nets, $shape_count shapes\
  ([dict get $counts segments] segments, [dict get $counts vias] vias, [dict get $counts patches] patches)"

# Free the start database, so that one database is held at a time
odb::dbDatabase_destroy $start_db

# Compare each clock net with the patched database
set counts [dict create segments 0 vias 0 patches 0]
set patched_db [read_database ODB]
set patched_block [[$patched_db getChip] getBlock]
set missing {}
set retyped {}
set changed {}
set differences {}
set compared 0
dict for {name shapes} $start_shapes {
  set net [$patched_block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[$net getSigType] ne "CLOCK"} {
    lappend retyped "$name ([$net getSigType])"
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unwired "$name (ODB)"
    continue
  }
  if {![llength $shapes]} continue
  set patched [wire_shapes $net $wire]
  incr compared
  if {$patched eq $shapes} continue

  set only_patched {}
  foreach shape $shapes {
    set seen($shape) 1
  }
  foreach shape $patched {
    if {[info exists seen($shape)]} {
      unset seen($shape)
    } else {
      lappend only_patched $shape
    }
  }
  set only_start [lsort [array names seen]]
  array unset seen
  lappend changed $name
  foreach shape $only_start {
    lappend differences "$name START $shape"
  }
  foreach shape $only_patched {
    lappend differences "$name ODB $shape"
  }
  if {[llength $changed] <= 10} {
    puts "check_clock_wires: net $name has [llength $only_start] shapes only in START and [llength $only_patched] only in ODB"
    foreach shape [lrange $only_start 0 1] {
      puts "check_clock_wires:   START $shape"
    }
    foreach shape [lrange $only_patched 0 1] {
      puts "check_clock_wires:   ODB   $shape"
    }
  }
}
puts "check_clock_wires: ODB compared on $compared clock nets,\
  [dict get $counts segments] segments, [dict get $counts vias] vias, [dict get $counts patches] patches"

# Look for clock nets that the start does not have
set added {}
foreach net [$patched_block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $start_shapes [$net getName]]} {
    lappend added [$net getName]
  }
}
puts "check_clock_wires: [llength $added] clock nets in ODB that START does not have"

# Report each kind of fault
foreach {label names} [list "missing in ODB" $missing "of another signal type" $retyped \
                         "without wire" $unwired "added in ODB" $added "changed" $changed] {
  if {[llength $names]} {
    puts "check_clock_wires: [llength $names] clock nets $label: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? " ..." : ""}]"
  }
}

# Write the differing shapes
if {[info exists ::env(OUT)] && [llength $differences]} {
  file mkdir $::env(OUT)
  set path [file join $::env(OUT) clock_wires.diff]
  set file [open $path w]
  puts $file "# net, database, shape (rect layer x1 y1 x2 y2 or via name x y, in database units)"
  puts $file [join $differences "\n"]
  close $file
  puts "check_clock_wires: wrote [llength $differences] shapes to $path"
}

# Give the verdict
set faults [expr {[llength $missing] + [llength $retyped] + [llength $unwired] + [llength $added] + [llength $changed]}]
if {$faults} {
  puts "check_clock_wires: FAIL [llength $changed] of $net_count clock nets changed, [llength $missing] missing,\
    [llength $retyped] of another type, [llength $unwired] without wire, [llength $added] clock nets added"
  exit 1
}
puts "check_clock_wires: PASS $net_count clock nets, $shape_count shapes unchanged"
