# Static drop estimate before routing
#
# Usage: ODB=4_cts.odb SOURCES=signoff/adour_pcx_base.power.toml OUT=DIR \
#          openroad -exit -no_init scripts/ir_estimate.tcl
# Solves each supply net of a placed database with OpenROAD's grid analysis,
# fed at the feed points of SOURCES, at TT with the timer's default switching
# activity, and writes each net's node voltages to OUT. The figures compare
# outlines and grids under the same assumptions; the sign-off drop comes from
# the routed database and the workload's activity.
# With GRID=FILE the power grid is built again from that grid script first,
# as the sign-off ECO does, so that a grid can be judged before it is placed.
# NETS names the nets to solve (VDD and VSS unless set).

set platform $::env(FLOW_HOME)/platforms/asap7
set supply 0.7
set source_size 1.0

foreach name {ODB SOURCES OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ir_estimate: FAIL $name is not set"
    exit 1
  }
}
foreach name {ODB SOURCES} {
  if {![file readable $::env($name)]} {
    puts "ir_estimate: FAIL cannot read $::env($name)"
    exit 1
  }
}
file mkdir $::env(OUT)

# Read the typical corner
foreach flavor {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_*.lib*]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_TT_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) fast
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/adour_pcx.sdc
source $platform/setRC.tcl
source [file dirname [info script]]/../flow/wire_rc.tcl
estimate_parasitics -placement

# Build the grid again from another grid script
if {[info exists ::env(GRID)] && $::env(GRID) ne ""} {
  set block [ord::get_db_block]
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
  source $::env(GRID)
  pdngen
  global_connect
  puts "ir_estimate: grid built from $::env(GRID)"
}

# Give M8 and M9 the sheet resistance of M7, as the kit's extraction does
set tech [ord::get_db_tech]
set sheet [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $sheet
}

# Read the feed points of each net
set sources [dict create]
set file [open $::env(SOURCES)]
set net_name ""
while {[gets $file line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> net_name]} continue
  if {[regexp {\["M9",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> x y]} {
    if {$net_name eq ""} {
      puts "ir_estimate: FAIL feed point outside a sources list: $line"
      exit 1
    }
    dict lappend sources $net_name [list $x $y]
  }
}
close $file

# Solve each net at its feed points
set failed 0
set nets {VDD VSS}
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  set nets $::env(NETS)
}
foreach {net_name level} [list VDD $supply VSS 0.0] {
  if {$net_name ni $nets} continue
  if {![dict exists $sources $net_name]} {
    puts "ir_estimate: FAIL no feed points for $net_name in $::env(SOURCES)"
    exit 1
  }
  set vsrc $::env(OUT)/$net_name.vsrc
  set out [open $vsrc w]
  foreach point [dict get $sources $net_name] {
    puts $out [format "%.3f,%.3f,%.3f,%.3f" {*}$point $source_size $level]
  }
  close $out
  set_pdnsim_net_voltage -net $net_name -voltage $level
  sta::redirect_string_begin
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $::env(OUT)/$net_name.voltage.csv
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {Worstcase IR drop:\s*([-\d.e+]+)} $report -> drop]
      || ![regexp {Total power\s*:\s*([-\d.e+]+)} $report -> power]} {
    puts "ir_estimate: FAIL no drop reported for $net_name"
    incr failed
    continue
  }
  puts [format "ir_estimate: %s %d feed points, %.1f mW, worst drop %.2f mV (%.2f%%)" \
    $net_name [llength [dict get $sources $net_name]] [expr {$power * 1e3}] [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]
}
if {$failed} { exit 1 }
