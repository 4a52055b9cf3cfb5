# Read-back of the hand-off views

foreach name {CHECK VIEWS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "read_views: FAIL $name is not set"
    exit 1
  }
}
if {$::env(CHECK) ni {block flat}} {
  puts "read_views: FAIL CHECK is $::env(CHECK), not block or flat"
  exit 1
}
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
proc fail {message} {
  puts "read_views: FAIL $message"
  incr ::failures
}

# Time the netlist flat with its parasitics and constraints
if {$::env(CHECK) eq "flat"} {
  if {![info exists ::env(MODE)] || ![info exists ::env(CORNER)]} {
    puts "read_views: FAIL a flat check needs MODE and CORNER"
    exit 1
  }
  set mode $::env(MODE)
  set corner $::env(CORNER)
  puts "read_views: netlist, $corner parasitics and $mode constraints in $views"
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_32x46.lef
  set nldm $platform/lib/NLDM
  foreach flavor {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  read_liberty $nldm/fakeregfile_32x46.lib
  read_verilog $views/adour_pcx.v
  link_design adour_pcx
  puts "read_views: [llength [get_cells *]] cells and [llength [get_ports *]] ports linked"

  # Read the parasitics and count the drivers they miss
  read_spef $views/adour_pcx_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no annotation report for adour_pcx_$corner.spef"
  } else {
    puts "read_views: $unannotated drivers without parasitics"
  }

  # Read the constraints and time the worst paths
  read_sdc $views/adour_pcx_$mode.sdc
  puts "read_views: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      fail "no $delay path in mode $mode"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "read_views: worst %s path %s to %s, slack %.1f ps" $delay $start $end [get_property $path slack]]
    if {$delay eq "max"} {
      report_checks -path_delay max -to [get_property $path endpoint]
    }
  }
  if {$failures} {
    puts "read_views: FAIL flat timing in mode $mode at $corner with $failures faults"
    exit 1
  }
  puts "read_views: PASS flat timing in mode $mode at $corner"
  exit 0
}

# Name the Liberty view's mode and corner
if {![info exists ::env(LIBERTY)]} {
  puts "read_views: FAIL LIBERTY is not set"
  exit 1
}
set liberty $::env(LIBERTY)
if {![regexp {adour_pcx_(fast|slow)_(SS|TT|FF)\.lib$} $liberty -> mode corner]} {
  puts "read_views: FAIL $liberty is not named adour_pcx_MODE_CORNER.lib"
  exit 1
}
set source [dict get {fast clk_a slow clk_b} $mode]
puts "read_views: [file tail $liberty] beside the abstract in $views"

# Read the kit's technology and flops, then the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/adour_pcx.lef
set master [[ord::get_db] findMaster adour_pcx]
if {$master eq "NULL"} {
  puts "read_views: FAIL the abstract has no macro adour_pcx"
  exit 1
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "read_views: macro adour_pcx [$master getType] $width x $height um"
if {[$master getType] ne "BLOCK"} {
  fail "the macro is of class [$master getType], not BLOCK"
}

# Check every abstract pin for a shape on the outline
set abstract_pins {}
set supplies {}
set sides {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$term getMPins] {$mpin getGeometry}]] {[$box getTechLayer] getName}]]
    lappend supplies "$name ([$term getSigType] on $layers)"
    continue
  }
  dict set abstract_pins $name [string tolower [$term getIoType]]
  set placed ""
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        set placed "west $layer"
      } elseif {[$box xMax] == [$master getWidth]} {
        set placed "east $layer"
      } elseif {[$box yMin] == 0} {
        set placed "south $layer"
      } elseif {[$box yMax] == [$master getHeight]} {
        set placed "north $layer"
      }
    }
  }
  if {$placed eq ""} {
    fail "pin $name has no shape on the outline"
  } else {
    dict incr sides $placed
  }
}
dict for {place count} $sides {
  puts "read_views: $count pins on the [lindex $place 0] edge on [lindex $place 1]"
}
puts "read_views: supplies [join $supplies {, }]"
if {[llength $supplies] != 2} {
  fail "the abstract has [llength $supplies] supply pins, not VDD and VSS"
}

# Check the obstructions over the signal layers
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "read_views: obstructions on $blocked"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    fail "no obstruction on $layer"
  }
}

# Read the Liberty view and the kit's flops of its corner
read_liberty $liberty
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
set cell [get_lib_cells -quiet */adour_pcx]
if {[llength $cell] != 1} {
  puts "read_views: FAIL [file tail $liberty] has no single cell adour_pcx"
  exit 1
}

# Compare the Liberty pins with the abstract
set liberty_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
  dict set liberty_pins [$pin name] [get_property $pin direction]
}
puts "read_views: [dict size $liberty_pins] Liberty pins, [dict size $abstract_pins] abstract signal pins"
dict for {name direction} $abstract_pins {
  if {![dict exists $liberty_pins $name]} {
    fail "abstract pin $name is missing from the Liberty view"
  } elseif {[dict get $liberty_pins $name] ne $direction} {
    fail "pin $name is [dict get $liberty_pins $name] in Liberty and $direction in the abstract"
  }
}
dict for {name direction} $liberty_pins {
  if {![dict exists $abstract_pins $name]} {
    fail "Liberty pin $name is missing from the abstract"
  }
}

# Count the arcs by role and collect them by pin
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  set to [[$arc_set to] name]
  set from [$arc_set from]
  if {$from ne "NULL"} {
    dict lappend arcs $to "$role from [$from name]"
  } else {
    dict lappend arcs $to $role
  }
}
dict for {role count} $roles {
  puts "read_views: arcs of role $role: $count"
}

# Check the arcs that the parent times against
# Host and PHY ports are timed against the mode's source clock, whose
# latency through the switch is inside every arc, and the ring against
# clk_ring.
set expected [list \
  $source "max clock tree path" \
  $source "min clock tree path" \
  clk_ring "max clock tree path" \
  clk_core_out "combinational from $source"]
foreach name [dict keys $liberty_pins] {
  if {[regexp {^(host\d+_valid|host\d+_data\[\d+\]|phy\d+_ready)$} $name]} {
    lappend expected $name "setup from $source" $name "hold from $source"
  } elseif {[regexp {^(host\d+_ready|phy\d+_cmd\[\d+\])$} $name]} {
    lappend expected $name "Reg Clk to Q from $source"
  }
}
foreach port {ring_in ring_shift ring_update} {
  lappend expected $port "setup from clk_ring" $port "hold from clk_ring"
}
lappend expected ring_out "Reg Clk to Q from clk_ring"
foreach {pin arc} $expected {
  if {![dict exists $arcs $pin] || $arc ni [dict get $arcs $pin]} {
    fail "pin $pin has no arc \"$arc\""
  }
}
puts "read_views: checked [expr {[llength $expected] / 2}] expected arcs"

# Write the stand-in top
# It instantiates the block as the parent would and puts a kit flop on four
# port bits: host0_data[0] and phy0_cmd[0] on the forwarded clock, as the
# adapter and PHY tiles clock them, and ring_in and ring_out on clk_ring.
set widths {}
foreach name [lsort -dictionary [dict keys $liberty_pins]] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  } else {
    dict set widths $name 0
  }
}
set tied [dict create \
  host0_data "\{host0_data\[63:1\], host_bit\}" \
  phy0_cmd "\{phy0_cmd\[47:1\], phy_bit\}" \
  ring_in ring_bit_in \
  ring_out ring_bit_out]
set declarations {}
set connections {}
dict for {name width} $widths {
  if {$width > 0} {
    set base [dict get $liberty_pins "$name\[0\]"]
    lappend declarations "  $base \[[expr {$width - 1}]:0\] $name;"
  } else {
    lappend declarations "  [dict get $liberty_pins $name] $name;"
  }
  if {[dict exists $tied $name]} {
    lappend connections "    .$name\([dict get $tied $name]\)"
  } else {
    lappend connections "    .$name\($name\)"
  }
}
set top $::env(OUT)/standin_${mode}_$corner.v
set channel [open $top w]
puts $channel "module adour_pcx_standin ([join [dict keys $widths] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  wire host_bit, phy_bit, ring_bit_in, ring_bit_out;"
puts $channel "  DFFHQNx1_ASAP7_75t_R u_host_launch (.CLK(clk_core_out), .D(host0_data\[0\]), .QN(host_bit));"
puts $channel "  DFFHQNx1_ASAP7_75t_R u_phy_capture (.CLK(clk_core_out), .D(phy_bit), .QN(phy0_cmd\[0\]));"
puts $channel "  DFFHQNx1_ASAP7_75t_R u_ring_launch (.CLK(clk_ring), .D(ring_in), .QN(ring_bit_in));"
puts $channel "  DFFHQNx1_ASAP7_75t_R u_ring_capture (.CLK(clk_ring), .D(ring_bit_out), .QN(ring_out));"
puts $channel "  adour_pcx u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
puts "read_views: stand-in top $top"

# Link the stand-in top and clock it
read_verilog $top
link_design adour_pcx_standin
create_clock -name $source -period [dict get {clk_a 1250 clk_b 1876} $source] [get_ports $source]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_propagated_clock [all_clocks]

# Time one path into and one out of the block in each domain
foreach {label endpoint} {
  "host input" u_block/host0_data[0]
  "PHY output" u_phy_capture/D
  "ring input" u_block/ring_in
  "ring output" u_ring_capture/D
} {
  foreach delay {max min} {
    set path [find_timing_paths -to [get_pins $endpoint] -path_delay $delay]
    if {[llength $path] != 1} {
      fail "no $delay path to $endpoint ($label)"
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "read_views: %s %s path from %s to %s, slack %.1f ps" $label $delay $start $endpoint $slack]
  }
}
report_checks -to [get_pins u_block/host0_data[0]] -path_delay max -format full_clock_expanded

if {$failures} {
  puts "read_views: FAIL [file tail $liberty] with $failures faults"
  exit 1
}
puts "read_views: PASS [file tail $liberty]"
