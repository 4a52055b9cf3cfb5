# Outline from the synthesized netlist
#
# Usage: NETLIST=1_2_yosys.v UTILIZATION=53 openroad -exit -no_init scripts/outline.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(UTILIZATION)] || ![string is double -strict $::env(UTILIZATION)]
    || $::env(UTILIZATION) <= 0 || $::env(UTILIZATION) >= 100} {
  puts "outline: FAIL give the starting utilization in percent as UTILIZATION"
  exit 1
}
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set aspect 1.6
# Repair adds no net area up to detailed placement: in the WINDOW 8 trial the
# placed cells came to 99.5% of the scan netlist, because timing-driven
# placement removes the netlist's own buffers first.
set repair_allowance 0.0
set hold_buffers_per_macro_input 5
set flops_per_hold_buffer 4
set tap_distance 25.0
set row_height 0.27
set site_width 0.054
set margin 2.16

# Read the netlist
puts "outline: reading $::env(NETLIST)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_verilog $::env(NETLIST)
link_design adour_pcx
set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Sum cell areas with every flop counted as a scan flop
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} { incr macro_inputs }
    }
    continue
  }
  incr cells
  if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
    set master [$db findMaster SDFHx1_ASAP7_75t_$flavor]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
if {$cells == 0 || $macro_area == 0.0} {
  error "outline: the netlist has no cells or no macros"
}

# Add what placement and hold repair will add
set buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_R]]
set hold_buffers [expr {$hold_buffers_per_macro_input * $macro_inputs + $flops / $flops_per_hold_buffer}]
set hold_area [expr {$hold_buffers * $buffer_area}]
set repair_area [expr {$repair_allowance * $cell_area}]

# Size the core, then count taps on it and size again
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_R]]
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set area [expr {($cell_area + $repair_area + $hold_area + $taps * $tap_area + $macro_area) / $utilization}]
  set height [expr {sqrt($area / $aspect)}]
  set rows [expr {int(ceil($height / $row_height))}]
  set sites [expr {int(ceil($height * $aspect / $site_width))}]
  set height [expr {$rows * $row_height}]
  set width [expr {$sites * $site_width}]
  set taps [expr {$rows * (int($width / (2 * $tap_distance)) + 3)}]
}

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set placed [expr {$cell_area + $repair_area + $hold_area + $taps * $tap_area + $macro_area}]

puts [format "outline: cells %d, flops %d, macro inputs %d" $cells $flops $macro_inputs]
puts [format "outline: cells with scan flops %.0f um2" $cell_area]
puts [format "outline: repair %.0f%% %.0f um2, hold buffers %d %.0f um2" [expr {100 * $repair_allowance}] $repair_area $hold_buffers $hold_area]
puts [format "outline: taps %d %.0f um2, macros %.0f um2" $taps [expr {$taps * $tap_area}] $macro_area]
puts [format "outline: core %.3f x %.3f um (%.0f um2), utilization as placed %.1f%%" $width $height [expr {$width * $height}] [expr {100 * $placed / ($width * $height)}]]
puts [format "outline: hold allowance %.1f%% of the core, die %.0f um2" [expr {100 * $hold_area / ($width * $height)}] [expr {$die_width * $die_height}]]
puts [format "export DIE_AREA   = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA  = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
