# Timing session on a flow database
#
# Sourced with ODB, SDC and MODE (flow, fast, slow or shift) in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7
set flavors {L R SL}
foreach name {ODB SDC MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "open_timing: $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SDC)] {
  if {![file readable $path]} {
    error "open_timing: cannot read $path"
  }
}

# Read the corners, both unless CORNERS names one
# A session with one corner keeps the slow corner's latencies out of the
# fast one's, as the sign-off sessions do.
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach {corner tag date} {slow SS 220123 typical TT 220123 fast FF 220123} {
  if {$corner ni $corners} continue
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]
      if {![llength $found]} {
        error "open_timing: no $group $flavor library at $tag"
      }
      read_liberty -corner $corner [lindex [lsort $found] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_$date.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
}

# Read the database and the constraints
# The flow mode is the constraints' reading without SIGNOFF_MODE.
puts "open_timing: $::env(ODB) in mode $::env(MODE)"
if {$::env(MODE) eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $::env(MODE)
}
read_db $::env(ODB)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC)
source $platform/setRC.tcl
source [file dirname [info script]]/../flow/wire_rc.tcl

# Read extracted parasitics where SPEF names a file, else estimate them
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[llength $corners] != 1} {
    error "open_timing: SPEF needs exactly one corner in CORNERS"
  }
  if {![file readable $::env(SPEF)]} {
    error "open_timing: cannot read $::env(SPEF)"
  }
  read_spef $::env(SPEF)

  # Refuse a SPEF that leaves any loaded driver without parasitics
  # A SPEF of another netlist is read with warnings only, and the nets it
  # misses would be timed with pin loads alone. A driver with no load, such
  # as the tree builder's dummy loads (clkload*), has no wire to extract and
  # is left out of the count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> listed partial]} {
    error "open_timing: no annotation report for $::env(SPEF)"
  }
  set missing 0
  set unloaded 0
  set in_list 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} { set in_list 1; continue }
    if {[regexp {^Found \d+ partially} $line]} { set in_list 0; continue }
    if {!$in_list || [string trim $line] eq ""} continue
    set pin [get_pins -quiet [string trim $line]]
    set loads {}
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
      }
    }
    if {$pin ne "" && [llength $loads] == 0} {
      incr unloaded
    } else {
      incr missing
    }
  }
  if {$missing + $unloaded != $listed} {
    error "open_timing: read $missing + $unloaded of $listed unannotated drivers"
  }
  if {$missing || $partial} {
    error "open_timing: $::env(SPEF) leaves $missing loaded drivers without parasitics and $partial in part"
  }
  puts "open_timing: parasitics from $::env(SPEF) ($unloaded drivers without a load have none)"
} else {
  estimate_parasitics -placement
}
