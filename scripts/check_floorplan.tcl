# Floorplan and scan targets
#
# Usage: ODB=3_place.odb CONFIG=flow/config.mk UTILIZATION=53 HOLD_ALLOWANCE=2.4 \
#          openroad -exit -no_init scripts/check_floorplan.tcl
# With STAGE=global the database is from global placement, before legalization.
# UTILIZATION is the variant's starting utilization and HOLD_ALLOWANCE the
# hold buffers' share of the core that its outline allows for, both in percent.

set utilization_tolerance 3.0
set aspect_target 1.6
set min_row_gap 14.0
set south_band_min 5.0
set middle_window 15.0
set chain_count 17
set core_chains 16

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

foreach name {ODB CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "check_floorplan: FAIL cannot read the file named by $name"
    exit 1
  }
}
foreach name {UTILIZATION HOLD_ALLOWANCE} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "check_floorplan: FAIL give the variant's $name in percent"
    exit 1
  }
}
set utilization_target $::env(UTILIZATION)
set hold_allowance $::env(HOLD_ALLOWANCE)

# Read the flow settings, with the files that they include
# A later setting wins, as in make.
set settings [dict create]
proc read_settings {path} {
  global settings
  set config [open $path]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> name]} {
      read_settings [file join [file dirname $path] $name]
    } elseif {[regexp {^\s*-?include\s} $line]} {
      close $config
      puts "check_floorplan: FAIL cannot follow '$line' in $path"
      exit 1
    } elseif {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
read_settings $::env(CONFIG)
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    fail "$name is not set in $::env(CONFIG)"
  }
}
if {$failures} { exit 1 }

read_db $::env(ODB)
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

# Outline
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set same 1
foreach expected [dict get $settings DIE_AREA] actual [list $die_left $die_bottom $die_right $die_top] {
  if {abs($expected - $actual) > 0.01} { set same 0 }
}
foreach expected [dict get $settings CORE_AREA] actual [list $core_left $core_bottom $core_right $core_top] {
  if {abs($expected - $actual) > 0.3} { set same 0 }
}
if {$same} {
  pass "die and core as in the flow settings"
} else {
  fail "die or core differ from DIE_AREA and CORE_AREA in the flow settings"
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) > 0.02} {
  fail [format "core aspect %.3f, target %.1f" $aspect $aspect_target]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# Routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
} else {
  pass "signal routing up to M7"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]

# Utilization
set used 0.0
set macros {}
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
  if {[string match TAPCELL* $name]} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]

# Judge the placed design without the hold buffers that the outline allows for
# The databases checked here come from before the clock tree.
set utilization_target [expr {$utilization_target - $hold_allowance}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%%, target %.1f%% +- %.0f" $utilization $utilization_target $utilization_tolerance]
} else {
  pass [format "utilization %.1f%% (target %.1f%% before hold repair)" $utilization $utilization_target]
}

# Macros in two rows, in channel order, pins facing west
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set column_pitch [expr {$core_width / 16.0}]
set row_y [dict create]
set by_channel [dict create]
set failures_before $failures
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, expected 16"
}
foreach inst $macros {
  if {![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
    fail "no channel index in [$inst getName]"
    continue
  }
  dict set by_channel $channel $inst
  lassign [box_um [$inst getBBox]] left bottom right top
  if {[$inst getOrient] ne "R0"} {
    fail "channel $channel macro is [$inst getOrient], pins must face west (R0)"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "channel $channel macro is [$inst getPlacementStatus]"
  }
  set column_left [expr {$core_left + $channel * $column_pitch}]
  if {$left < $column_left - 0.01 || $right > $column_left + $column_pitch + 0.01} {
    fail "channel $channel macro lies outside column $channel"
  }
  if {$bottom < $core_bottom + $south_band_min} {
    fail "channel $channel macro leaves no south band"
  }
  dict lappend row_y [expr {$channel % 2}] $bottom
}
foreach parity {0 1} {
  if {![dict exists $row_y $parity]} continue
  if {[llength [lsort -unique -real [dict get $row_y $parity]]] != 1} {
    fail "macros of [expr {$parity ? "odd" : "even"}] channels are not in one row"
  }
}
if {[dict exists $row_y 0] && [dict exists $row_y 1] \
    && [lindex [dict get $row_y 1] 0] <= [lindex [dict get $row_y 0] 0]} {
  fail "odd channels are not in the upper row"
}
for {set channel 0} {$channel + 2 < 16} {incr channel} {
  if {![dict exists $by_channel $channel] || ![dict exists $by_channel [expr {$channel + 2}]]} continue
  set west [box_um [[dict get $by_channel $channel] getBBox]]
  set east [box_um [[dict get $by_channel [expr {$channel + 2}]] getBBox]]
  set gap [expr {[lindex $east 0] - [lindex $west 2] - 2 * $halo_x}]
  if {$gap < $min_row_gap} {
    fail [format "rows between channels %d and %d are %.1f um wide" $channel [expr {$channel + 2}] $gap]
  }
}
if {$failures == $failures_before} {
  pass "16 macros in two rows by channel, R0, row gaps of $min_row_gap um or more"
}

# Keep-outs and taps
# No row may enter a keep-out. Global placement still overlaps them, so
# placed cells are judged only after legalization.
set global_stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) eq "global"}]
set keep_outs {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  lappend keep_outs [list \
    [ord::microns_to_dbu [expr {$left - $halo_x + 0.001}]] [ord::microns_to_dbu [expr {$bottom - $halo_y + 0.001}]] \
    [ord::microns_to_dbu [expr {$right + $halo_x - 0.001}]] [ord::microns_to_dbu [expr {$top + $halo_y - 0.001}]]]
}
proc overlaps_keep_out {box keep_outs} {
  foreach keep $keep_outs {
    lassign $keep left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      return 1
    }
  }
  return 0
}
set rows_inside 0
foreach row [$block getRows] {
  incr rows_inside [overlaps_keep_out [$row getBBox] $keep_outs]
}
set intruders 0
if {!$global_stage} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr intruders [overlaps_keep_out [$inst getBBox] $keep_outs]
  }
}
if {$rows_inside || $intruders} {
  fail "$rows_inside rows and $intruders cells inside the macro keep-outs"
} else {
  pass "macro keep-outs clear of rows[expr {$global_stage ? "" : " and cells"}] ($halo_x um by $halo_y um)"
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
    }
  }
  if {!$covered} { incr bare_rows }
}
if {$bare_rows} {
  fail "$bare_rows rows without a tap"
} else {
  pass "every row has a tap"
}

# Pins by edge and order
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getRoutingLevel]]
    }
  }
  return [lindex $boxes 0]
}
set host_span {}
set phy_span {}
set middle [expr {($die_bottom + $die_top) / 2.0}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  lassign $box left bottom right top level
  if {$level > $top_level} { lappend misplaced "$name (above M7)" }
  set x [expr {($left + $right) / 2.0}]
  set y [expr {($bottom + $top) / 2.0}]
  if {[regexp {^host(\d+)_} $name -> port]} {
    if {abs($top - $die_top) > 0.01} { lappend misplaced "$name (not north)" }
    dict lappend host_span $port $x
  } elseif {[regexp {^phy(\d+)_} $name -> channel]} {
    if {abs($bottom - $die_bottom) > 0.01} { lappend misplaced "$name (not south)" }
    set column_left [expr {$core_left + $channel * $column_pitch}]
    if {$x < $column_left - 0.5 || $x > $column_left + $column_pitch + 0.5} {
      lappend misplaced "$name (outside column $channel)"
    }
    dict lappend phy_span $channel $x
  } elseif {[regexp {^(clk_|ring_|core_rst_n)} $name]} {
    if {abs($left - $die_left) > 0.01 || abs($y - $middle) > $middle_window} {
      lappend misplaced "$name (not west middle)"
    }
  } elseif {[regexp {^scan_} $name]} {
    if {abs($left - $die_left) > 0.01} { lappend misplaced "$name (not west)" }
  } else {
    lappend misplaced "$name (no rule)"
  }
}
foreach {spans count label} [list $host_span 8 "host port" $phy_span 16 "channel"] {
  if {[dict size $spans] != $count} {
    fail "[dict size $spans] ${label}s found, expected $count"
    continue
  }
  for {set index 0} {$index + 1 < $count} {incr index} {
    set west [tcl::mathfunc::max {*}[dict get $spans $index]]
    set east [tcl::mathfunc::min {*}[dict get $spans [expr {$index + 1}]]]
    if {$west >= $east} {
      lappend misplaced "$label $index not west of $label [expr {$index + 1}]"
    }
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins misplaced: [lrange $misplaced 0 9]"
} else {
  pass "host pins north in port order, command pins south by column, clocks and ring west middle, scan west"
}

# Scan chains
# Walk each chain from its input port through SI and QN to its output port.
# Buffers that repair adds on the way, the port buffers, and the scan_mode
# gates at the ports, are passed through.
proc next_stage {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]
                || ([regexp {^AND2} $master] && [string match scan_*_gate_* [$inst getName]]
                    && [dict exists $::scan_mode_nets [[$inst findITerm B] getNet]])} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

# The scan_mode net and the nets behind its port buffer and repair buffers
set ::scan_mode_nets [dict create]
set pending [list [[$block findBTerm scan_mode] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending current]
  if {$current eq "NULL" || [dict exists $::scan_mode_nets $current]} continue
  dict set ::scan_mode_nets $current 1
  foreach iterm [$current getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set in_chain [dict create]
set lengths {}
set chain_problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend chain_problems "chain $chain has no input"
    lappend lengths 0
    continue
  }
  set net [$in_term getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set stages [next_stage $net]
    set flops [lsearch -all -inline -index 0 $stages flop]
    set ports [lsearch -all -inline -index 0 $stages port]
    if {[llength $flops] == 1 && ![llength $ports]} {
      set inst [lindex $flops 0 1]
      if {[dict exists $in_chain [$inst getName]]} {
        lappend chain_problems "chain $chain loops at [$inst getName]"
        break
      }
      dict set in_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $ports] == 1 && ![llength $flops] && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
      set ended 1
    } else {
      lappend chain_problems "chain $chain breaks after $length flops ([llength $flops] flops, ports [lrange $ports 0 2])"
      break
    }
  }
  lappend lengths $length
}

# Every scan flop in one chain, with SE on scan_en
set scan_flops 0
set outside 0
set enable_net [[$block findBTerm scan_en] getNet]
set bad_enable 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $in_chain [$inst getName]]} { incr outside }
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL" && $net ne $enable_net} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { set net NULL; break }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $enable_net} { incr bad_enable }
}
if {$outside} { lappend chain_problems "$outside scan flops in no chain" }
if {$bad_enable} { lappend chain_problems "$bad_enable scan flops with SE not on scan_en" }
if {$scan_flops == 0} { lappend chain_problems "no scan flops" }
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[llength $core_lengths] == $core_chains && [tcl::mathfunc::min {*}$core_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 0.01 * [tcl::mathfunc::max {*}$core_lengths] + 1} {
    lappend chain_problems "core chains differ by $spread flops"
  }
}
if {[llength $chain_problems]} {
  fail "scan: [join [lrange $chain_problems 0 5] {; }]"
} else {
  pass "scan: $scan_flops flops in $chain_count chains of $lengths"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
