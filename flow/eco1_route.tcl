# ECO 1 routing with every other wire held
# Sourced by flow/eco1.tcl, in the patching session and in each later
# round's session of its own. The caller sets drt_args, drc_report and
# clock_nets.

# Route some nets with every other wire held
# The detailed router rips up and reroutes existing wires, clock trunks
# included, and a FIXED wire type does not stop it. A special net is never
# routed and its special boxes are obstacles, so every other net, each clock
# net among them, gets a copy of its wire as special boxes while the router
# runs. The router clears the wire of every special net when it writes its
# result, so each held net then takes its wire back from a copy of the
# database written just before, whose cells and pins keep their ids.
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

# Guides of the nets as global routing left them
# A held net loses its guides while the router runs, since the router checks
# the guides even of a net that it does not route (DRT-0218). A patch net
# held in one round and routed again in a later one takes back the guides
# that global routing gave it, with every flag. The patching session writes
# the patch nets' guides to a file that each later round's session reads.
if {![info exists saved_guides]} {
  set saved_guides [dict create]
}
proc save_guides {net} {
  upvar #0 saved_guides saved_guides
  set name [$net getName]
  if {[dict exists $saved_guides $name]} return
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] \
      [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set saved_guides $name $guides
}
proc restore_guides {net} {
  upvar #0 saved_guides saved_guides
  set tech [ord::get_db_tech]
  set name [$net getName]
  if {![dict exists $saved_guides $name] || ![llength [dict get $saved_guides $name]]} {
    error "eco1: no saved guides for net $name"
  }
  $net clearGuides
  foreach guide [dict get $saved_guides $name] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set via [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    set box [odb::new_Rect $x1 $y1 $x2 $y2]
    set new [odb::dbGuide_create $net [$tech findLayer $layer] $via $box $congested]
    odb::delete_Rect $box
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $connected
  }
}

proc route_with_others_held {routable} {
  upvar #0 drt_args drt_args drc_report drc_report clock_nets clock_nets
  set block [ord::get_db_block]
  set copy $::env(RESULTS_DIR)/eco1_before_route.odb
  write_db $copy

  set routable_names [dict create]
  foreach net $routable {
    dict set routable_names [$net getName] 1
    if {![llength [$net getGuides]]} {
      restore_guides $net
    }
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
    save_guides $net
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

  # Route once
  # A second detailed_route in the same session works on the design that the
  # first one left, and takes in no new obstruction: three such routes in a
  # row left 1, 2, 3 and then 4 violations on one net. Violations left here
  # are found by the area check, in a session of its own, and routed again
  # in the next round's session.
  file delete -force $drc_report
  detailed_route -output_drc $drc_report {*}$drt_args -verbose 1
  set violations [report_violations $drc_report]
  puts "eco1: the router left [llength $violations] violations"
  foreach violation $violations {
    puts "eco1:   $violation"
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


# Write the saved guides of some nets to a file that a later session sources
proc write_saved_guides {nets file} {
  upvar #0 saved_guides saved_guides
  set channel [open $file w]
  foreach net $nets {
    save_guides $net
    puts $channel [list dict set saved_guides [$net getName] [dict get $saved_guides [$net getName]]]
  }
  close $channel
}
