# Clock insertion delay and skew
#
# Usage: CORNERS=slow ODB=4_1_tree.odb SDC=adour_pcx.sdc MODE=fast [SPEF=SS.spef] \
#   openroad -exit -no_init scripts/clock_insertion.tcl

set insertion_limit 350.0
set skew_limit 80.0
set forward_limit 150.0
set ::env(CLOCK_TREE_BUILT) 1
source [file dirname [info script]]/open_timing.tcl

# Rising-edge arrivals at a pin, by clock and corner, split by analysis side
# Only propagated clocks count at a sink. At the forwarded clock's own port
# the arrival is its source latency, ideal or propagated.
proc rise_arrivals {pin {kinds {{clock prop}}}} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(([^)]*)\)} [$path tag] -> corner clock mark kind]} continue
        if {$mark ne "^" || $kind ni $kinds} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        dict lappend found "$clock $corner $side" $time
      }
      $paths finish
    }
  }
  return $found
}

# Arrival of clk_core at the switch output, early and late
# The timer's clock arrivals count from the source port, through the port
# buffer and the switch, so they are the insertion delay as they stand. Its
# latency report gives this part as source latency and counts it a second
# time in the total, so that total is not used.
proc switch_arrival {corner} {
  sta::redirect_string_begin
  report_clock_latency -clocks clk_core -scenes $corner -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {rise -> rise\s+min\s+max\s+(\S+)\s+(\S+)\s+source latency} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Collect the latest and earliest arrival of every clock at its sinks
# Each key holds the early side's minimum and the late side's maximum, with
# their pins, and the late side's minimum for the spread of late arrivals.
proc gather_arrivals {sinks} {
  set extremes {}
  set unclocked 0
  foreach pin $sinks {
    set arrivals [rise_arrivals $pin]
    if {![dict size $arrivals]} {
      incr unclocked
      continue
    }
    set name [sta::get_full_name $pin]
    dict for {key values} $arrivals {
      lassign $key clock corner side
      set clock_key "$clock $corner"
      if {![dict exists $extremes $clock_key]} {
        dict set extremes $clock_key {late_max {} late_min {} early_min {}}
      }
      set entry [dict get $extremes $clock_key]
      if {$side eq "max"} {
        set late [tcl::mathfunc::max {*}$values]
        set first [tcl::mathfunc::min {*}$values]
        if {[dict get $entry late_max] eq "" || $late > [lindex [dict get $entry late_max] 0]} {
          dict set entry late_max [list $late $name]
        }
        if {[dict get $entry late_min] eq "" || $first < [lindex [dict get $entry late_min] 0]} {
          dict set entry late_min [list $first $name]
        }
      } else {
        set early [tcl::mathfunc::min {*}$values]
        if {[dict get $entry early_min] eq "" || $early < [lindex [dict get $entry early_min] 0]} {
          dict set entry early_min [list $early $name]
        }
      }
      dict set extremes $clock_key $entry
    }
  }
  return [list $extremes $unclocked]
}

# Latency of the forwarded clock at its port, early and late
# clk_core_out is generated on its own port, so the timer holds its source
# latency (source port, switch and forward buffer) as the arrival there.
proc forward_latency {corner} {
  set pin [sta::find_pin clk_core_out]
  if {$pin eq "" || [sta::find_clock clk_core_out] eq "NULL"} {
    return {}
  }
  set arrivals [rise_arrivals $pin {{clock ideal} {clock prop}}]
  if {![dict exists $arrivals "clk_core_out $corner max"] || ![dict exists $arrivals "clk_core_out $corner min"]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[dict get $arrivals "clk_core_out $corner min"]] \
    [tcl::mathfunc::max {*}[dict get $arrivals "clk_core_out $corner max"]]]
}

# Collect flop and macro clock pins
# Arrivals exist only once the timer has run, so ask it for a slack first.
sta::worst_slack_cmd max
set sinks [sta::all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    lappend sinks [sta::find_pin "[$inst getName]/$name"]
  }
}

# Leave out the spare flops' clock pins
# A spare flop's clock pin is on its module's tie net and sees no clock.
# Only a net named spare_R_C_tie and driven by TIELO cells alone excuses a
# pin, and only on a spare of that tile (spare_R_C_*), so that a functional
# flop whose clock is cut or tied by mistake still fails.
set tied_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^spare_(\d+)_(\d+)_tie$} [$net getName] -> row column]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength [$net getBTerms]] || ![llength $drivers] || [lsearch -not -regexp $drivers {^TIELOx\d+_}] >= 0} continue
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match "spare_${row}_${column}_*" $name]} {
      dict set tied_pins "$name/[[$iterm getMTerm] getName]" 1
    }
  }
}
set clocked_sinks {}
foreach pin $sinks {
  if {![dict exists $tied_pins [sta::get_full_name $pin]]} {
    lappend clocked_sinks $pin
  }
}
puts "clock_insertion: [expr {[llength $sinks] - [llength $clocked_sinks]}] clock pins on spare tie nets left out"
set sinks $clocked_sinks
puts "clock_insertion: [llength $sinks] clock pins"

# Measure with the constraints' derate first
# The derated spread (latest late against earliest early arrival) is what the
# timing checks see. It is reported for reference and not judged.
set failed 0
lassign [gather_arrivals $sinks] derated unclocked
if {$unclocked} {
  puts "clock_insertion: FAIL $unclocked clock pins see no clock"
  set failed 1
}
set derated_switch {}
set derated_forward {}
foreach corner $corners {
  dict set derated_switch $corner [switch_arrival $corner]
  dict set derated_forward $corner [forward_latency $corner]
}

# Measure again without derate
# Insertion delay and skew are properties of the tree at one corner, so the
# checked figures take every arrival from the late analysis with no derate.
unset_timing_derate
sta::worst_slack_cmd max
lassign [gather_arrivals $sinks] plain unclocked
if {$unclocked} {
  puts "clock_insertion: FAIL $unclocked clock pins see no clock without derate"
  set failed 1
}

# Judge insertion for every clock and skew within clk_core
foreach corner $corners {
  if {![dict exists $plain "clk_core $corner"]} {
    puts "clock_insertion: FAIL clk_core reaches no pin at $corner"
    set failed 1
    continue
  }
  set switch [switch_arrival $corner]
  set old_switch [dict get $derated_switch $corner]
  if {![llength $switch] || ![llength $old_switch]} {
    puts "clock_insertion: FAIL no arrival of clk_core at the switch output at $corner"
    set failed 1
    continue
  }
  puts [format "clock_insertion: clk_core leaves the switch at %s after %.1f ps (derated %.1f to %.1f ps), included below" \
    $corner [lindex $switch 1] {*}$old_switch]

  # Refuse arrivals that do not count from the source port
  # Were the clock arrivals at the switch output zero, the figures below
  # would leave out the port and the switch.
  set merge [get_cells -hierarchical -filter "ref_name =~ OR3x*" *clock_switch*]
  set merge_out [sta::find_pin [get_full_name [get_pins -of_objects $merge -filter "direction == output"]]]
  set at_switch [rise_arrivals $merge_out]
  if {![dict exists $at_switch "clk_core $corner max"] || \
      abs([tcl::mathfunc::max {*}[dict get $at_switch "clk_core $corner max"]] - [lindex $switch 1]) > 0.5} {
    puts "clock_insertion: FAIL clock arrivals at $corner do not include the source port and the switch"
    set failed 1
  }
}
foreach key [lsort [dict keys $plain]] {
  lassign $key clock corner
  set entry [dict get $plain $key]
  lassign [dict get $entry late_max] late late_pin
  lassign [dict get $entry late_min] first first_pin
  set insertion $late
  set skew [expr {$late - $first}]
  set verdict ok
  if {$insertion > $insertion_limit} { set verdict FAIL }
  if {$clock eq "clk_core" && $skew > $skew_limit} { set verdict FAIL }
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "clock_insertion: mode %-5s corner %-4s clock %-9s insertion %6.1f ps  skew %6.1f ps  %s" \
    $::env(MODE) $corner $clock $insertion $skew $verdict]
  puts "clock_insertion:   latest at $late_pin, earliest at $first_pin"

  # Report the derated spread beside it
  if {![dict exists $derated $key]} {
    puts "clock_insertion: FAIL no derated arrivals of $clock at $corner"
    set failed 1
    continue
  }
  set old [dict get $derated $key]
  set old_late [lindex [dict get $old late_max] 0]
  set old_early [lindex [dict get $old early_min] 0]
  puts [format "clock_insertion:   with derate, not judged: latest %6.1f ps  spread %6.1f ps" \
    $old_late [expr {$old_late - $old_early}]]
}

# Judge the forwarded clock's latency from the source port
foreach corner $corners {
  set latency [forward_latency $corner]
  set old_latency [dict get $derated_forward $corner]
  if {![llength $latency] || ![llength $old_latency]} {
    puts "clock_insertion: FAIL no latency of clk_core_out at $corner (is it a generated clock on its port?)"
    set failed 1
    continue
  }
  set forward [lindex $latency 1]
  set verdict ok
  if {$forward > $forward_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "clock_insertion: mode %-5s corner %-4s clock %-9s latency %6.1f ps  %s" \
    $::env(MODE) $corner clk_core_out $forward $verdict]
  puts [format "clock_insertion:   with derate, not judged: %.1f to %.1f ps" {*}$old_latency]
}

if {$failed} {
  puts "clock_insertion: FAIL (insertion limit $insertion_limit ps, skew limit $skew_limit ps, clk_core_out limit $forward_limit ps)"
  exit 1
}
puts "clock_insertion: PASS"
