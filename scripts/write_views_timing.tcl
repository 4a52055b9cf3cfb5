# Constraint and timing views

foreach name {VIEW ODB SPEF_DIR MODE CORNERS OUT WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_views_timing: FAIL $name is not set"
    exit 1
  }
}
set view $::env(VIEW)
set mode $::env(MODE)
set corners $::env(CORNERS)
if {$view ni {sdc liberty}} {
  puts "write_views_timing: FAIL unknown view $view"
  exit 1
}
# SDC lists the mode's constraint files, read in order
if {$view eq "sdc"} {
  if {![info exists ::env(SDC)] || [llength $::env(SDC)] == 0} {
    puts "write_views_timing: FAIL an SDC view needs a readable SDC"
    exit 1
  }
  foreach file $::env(SDC) {
    if {![file readable $file]} {
      puts "write_views_timing: FAIL cannot read the SDC $file"
      exit 1
    }
  }
}
if {$view eq "liberty" && [llength $corners] != 1} {
  puts "write_views_timing: FAIL a Liberty view needs exactly one corner, not $corners"
  exit 1
}
puts "write_views_timing: $view view of mode $mode at $corners"

# Read each corner's libraries
# SS, TT and FF are the kit's WC, TC and BC sets. The queue macro has a
# typical view only, which serves every corner.
define_corners {*}$corners
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
  set libraries {}
  foreach flavor {LVT RVT SLVT} {
    lappend libraries $nldm/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    lappend libraries $nldm/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend libraries $nldm/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    lappend libraries $nldm/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    lappend libraries $nldm/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  lappend libraries $nldm/fakeregfile_32x46.lib
  foreach library $libraries {
    if {![file readable $library]} {
      puts "write_views_timing: FAIL cannot read $library"
      exit 1
    }
    read_liberty -corner $corner $library
    puts "write_views_timing: $corner library [file tail $library]"
  }
}

# Read the design and the parasitics of each corner
read_db $::env(ODB)
foreach corner $corners {
  set spef $::env(SPEF_DIR)/$corner.spef
  if {![file readable $spef]} {
    puts "write_views_timing: FAIL cannot read $spef"
    exit 1
  }
  read_spef -corner $corner $spef
  puts "write_views_timing: $corner parasitics $spef"
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Write the mode's constraints
# The port budgets count from the register nearest the mean clock arrival at
# every corner loaded, so this session loads all three and the written file
# names that register as the reference pin.
if {$view eq "sdc"} {
  foreach file $::env(SDC) {
    read_sdc $file
    puts "write_views_timing: constraints $file"
  }
  set sdc $::env(OUT)/adour_pcx_$mode.sdc
  write_sdc -no_timestamp $sdc

  # Name the generator
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set channel [open $sdc w]
  puts $channel "# Adour-PCX constraints, mode $mode, written by scripts/write_views_timing.tcl"
  puts -nonewline $channel $text
  close $channel
  puts "write_views_timing: wrote $sdc"
  exit 0
}

# Rewrite the mode's constraints for the model
# The model times every port against a clock port, so clk_core and the
# forwarded clock lose their generated clocks and the source clock of the
# mode runs through the switch in their place. The port drivers go, because
# write_timing_model adds the clock port's driver to every arc. Port delays
# and clock uncertainty go too, since the parent sets its own.
set source [dict get {fast clk_a slow clk_b} $mode]
set dropped {set_driving_cell create_generated_clock set_input_delay set_output_delay set_clock_uncertainty}
set channel [open $::env(OUT)/adour_pcx_$mode.sdc]
set text [read $channel]
close $channel
set kept {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command] || [string index $line end] eq "\\"} {
    continue
  }
  regexp {^\s*(\S*)} $command -> word
  if {$word ni $dropped} {
    append kept [string map [list "{clk_core}" "{$source}"] $command]
  }
  set command ""
}
set model_sdc $::env(WORK)/model_${mode}_$corners.sdc
set channel [open $model_sdc w]
puts $channel $kept

# Give the forwarded clock a path to time
# Without a port delay the timer sees no path to clk_core_out, and the model
# would leave the pin without an arc.
puts $channel "set_output_delay -clock $source 0 \[get_ports clk_core_out\]"
close $channel
read_sdc $model_sdc
puts "write_views_timing: constraints $model_sdc"

# Write the model
set liberty $::env(OUT)/adour_pcx_${mode}_$corners.lib
write_timing_model -scene $corners -library_name adour_pcx_${mode}_$corners -cell_name adour_pcx $liberty
puts "write_views_timing: wrote $liberty"

# Make the forwarded clock a combinational arc
# write_timing_model gives clk_core_out clock-to-output arcs, so a parent
# would see data there and no clock for the tiles' registers. The rising
# edge's rise and the falling edge's fall become one positive unate arc from
# the source clock, which carries the clock through the block.
set channel [open $liberty]
set text [read $channel]
close $channel
set start [string first {pin("clk_core_out") } $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} {
  puts "write_views_timing: FAIL no pin clk_core_out in $liberty"
  exit 1
}
set pin [string range $text $start $end]
set tables {}
foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} $pin] {
  regexp {timing_type : (\w+);} $group -> type
  foreach {table name} [regexp -all -inline {\n        ((?:cell|rise|fall)_\w+)\([^\n]*\{[^\}]*\}} $group] {
    dict set tables $type $name $table
  }
}
set arc "\n      timing() \{\n        related_pin : \"$source\";\n"
append arc "        timing_sense : positive_unate;\n        timing_type : combinational;"
foreach {type name} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall falling_edge fall_transition} {
  if {![dict exists $tables $type $name]} {
    puts "write_views_timing: FAIL clk_core_out has no $name table of its $type arc"
    exit 1
  }
  append arc [dict get $tables $type $name]
}
append arc "\n      \}"
regexp {capacitance : [0-9.]+;} $pin capacitance
set head "pin(\"clk_core_out\") \{\n      direction : output;\n      $capacitance"
set text [string replace $text $start $end "$head$arc\n"]

# Name the generator
set generator "Adour-PCX, mode $mode, corner $corners, written by scripts/write_views_timing.tcl"
set text [string map [list {comment                        : "";} "comment : \"$generator\";"] $text]
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "write_views_timing: clk_core_out follows $source through a combinational arc"

# Declare the supplies as supply pins
# The model lists VDD and VSS as plain inputs, which a parent would count as
# unconnected signal pins.
set channel [open $liberty]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0] {
  set plain "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set supply "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}\n"
  if {[string first $plain $text] < 0} {
    puts "write_views_timing: FAIL no plain pin $name in $liberty"
    exit 1
  }
  set text [string map [list $plain $supply] $text]
  set text [string map [list "  nom_voltage" "  voltage_map ($name, $level);\n  nom_voltage"] $text]
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "write_views_timing: VDD and VSS are supply pins at $voltage V"
