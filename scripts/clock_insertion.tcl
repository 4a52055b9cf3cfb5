# Clock insertion delay and skew
#
# Usage: ODB=4_cts.odb SDC=adour_pcx.sdc MODE=fast openroad -exit -no_init scripts/clock_insertion.tcl

set insertion_limit 350.0
set skew_limit 80.0
set ::env(CLOCK_TREE_BUILT) 1
source [file dirname [info script]]/open_timing.tcl

# Latency of the rising edge at a pin, by clock and corner
proc rise_latency {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
        if {$mark ne "^"} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        dict lappend found "$clock $corner" $time
      }
      $paths finish
    }
  }
  return $found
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
puts "clock_insertion: [llength $sinks] clock pins"

# Gather the latest and earliest arrival of each clock
set failed 0
set unclocked 0
set latest {}
set earliest {}
foreach pin $sinks {
  set latencies [rise_latency $pin]
  if {![dict size $latencies]} {
    incr unclocked
    continue
  }
  dict for {key values} $latencies {
    set late [tcl::mathfunc::max {*}$values]
    set early [tcl::mathfunc::min {*}$values]
    if {![dict exists $latest $key] || $late > [lindex [dict get $latest $key] 0]} {
      dict set latest $key [list $late [sta::get_full_name $pin]]
    }
    if {![dict exists $earliest $key] || $early < [lindex [dict get $earliest $key] 0]} {
      dict set earliest $key [list $early [sta::get_full_name $pin]]
    }
  }
}
if {$unclocked} {
  puts "clock_insertion: FAIL $unclocked clock pins see no clock"
  set failed 1
}
foreach corner $corners {
  if {![dict exists $latest "clk_core $corner"]} {
    puts "clock_insertion: FAIL clk_core reaches no pin at $corner"
    set failed 1
  }
}

# Add the source latency of the generated core clock
# Arrivals of clk_core count from the switch output, where it is generated,
# so the timer's source latency (source port through the switch) is added.
foreach key [dict keys $latest] {
  lassign $key clock corner
  if {$clock ne "clk_core"} continue
  sta::redirect_string_begin
  report_clock_latency -clocks clk_core -scenes $corner -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {rise -> rise\s+min\s+max\s+(\S+)\s+(\S+)\s+source latency} $text -> early_source late_source]} {
    puts "clock_insertion: FAIL no source latency of clk_core at $corner"
    exit 1
  }
  lassign [dict get $latest $key] late late_pin
  lassign [dict get $earliest $key] early early_pin
  dict set latest $key [list [expr {$late + $late_source * 1e-12}] $late_pin]
  dict set earliest $key [list [expr {$early + $early_source * 1e-12}] $early_pin]
  puts [format "clock_insertion: source latency of clk_core at %s: %.1f to %.1f ps" $corner $early_source $late_source]
}

# Judge insertion for every clock and skew within clk_core
# Times are in seconds inside the timer.
foreach key [lsort [dict keys $latest]] {
  lassign $key clock corner
  lassign [dict get $latest $key] late late_pin
  lassign [dict get $earliest $key] early early_pin
  set insertion [expr {$late * 1e12}]
  set skew [expr {($late - $early) * 1e12}]
  set verdict ok
  if {$insertion > $insertion_limit} { set verdict FAIL }
  if {$clock eq "clk_core" && $skew > $skew_limit} { set verdict FAIL }
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "clock_insertion: mode %-5s corner %-4s clock %-9s insertion %6.1f ps  skew %6.1f ps  %s" \
    $::env(MODE) $corner $clock $insertion $skew $verdict]
  puts "clock_insertion:   latest at $late_pin, earliest at $early_pin"
}

if {$failed} {
  puts "clock_insertion: FAIL (insertion limit $insertion_limit ps, skew limit $skew_limit ps)"
  exit 1
}
puts "clock_insertion: PASS"
