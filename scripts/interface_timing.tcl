# Interface timing with the tiles' registers
#
# The integration notes require the tiles' interface registers to be balanced
# to the mean clock arrival at this block's registers, at each corner, within
# a tolerance. This script clocks them at that mean plus TILE_OFFSET (ps,
# default 0): their tree after clk_core_out is the mean arrival at clk_core's
# registers less the latency of clk_core_out, both measured in this session,
# plus the offset. The Makefile runs it at both ends of the tolerance.

set tile_offset 0.0
if {[info exists ::env(TILE_OFFSET)] && $::env(TILE_OFFSET) ne ""} {
  set tile_offset $::env(TILE_OFFSET)
}
# The tiles' tree may take at most 200 ps of the 350 ps insertion limit.
set tile_tree_max 200.0
set limits [file normalize [file dirname [info script]]/../signoff/adour_pcx.limits.toml]
if {[info exists ::env(LIMITS)] && $::env(LIMITS) ne ""} {
  set limits $::env(LIMITS)
}

proc fail {message} {
  puts "interface_timing: FAIL $message"
  exit 1
}

# Check the session's inputs
if {![info exists ::env(MODE)] || $::env(MODE) ni {fast slow}} {
  fail "MODE must be fast or slow"
}
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  fail "SPEF is not set, and the tiles' registers are timed with extracted parasitics only"
}
if {![string is double -strict $tile_offset]} {
  fail "TILE_OFFSET is not a delay in ps: $tile_offset"
}
if {![file readable $limits]} {
  fail "cannot read the limits $limits"
}

# Port budget of one interface from the limits
# Returns {input_min input_max output_min output_max} in ps, from the first
# [[timing.port]] entry that names the pattern and covers the mode.
proc port_budget {file pattern mode} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  # End the last table with a header of its own
  lappend lines {[end]}

  set table ""
  set entry {}
  set entries {}
  foreach line $lines {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\[\[?([^]]+)\]\]?$} $line -> header]} {
      if {$table eq "timing.port"} { lappend entries $entry }
      set table $header
      set entry {}
      continue
    }
    if {$table ne "timing.port"} continue
    if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      error "cannot parse the limits line: $line"
    }
    if {[regexp {^\[(.*)\]$} $value -> items]} {
      set value [lmap item [split $items ,] { string trim [string trim $item] \" }]
    } else {
      set value [string trim $value \"]
    }
    dict set entry $key $value
  }

  foreach entry $entries {
    if {![dict exists $entry name] || $pattern ni [dict get $entry name]} continue
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
    set budget {}
    foreach key {input_ns output_ns} {
      if {![dict exists $entry $key] || [llength [dict get $entry $key]] != 2} {
        error "the $pattern entry has no two-value $key"
      }
      foreach value [dict get $entry $key] {
        if {![string is double -strict $value]} {
          error "the $pattern entry has $key = [dict get $entry $key]"
        }
        lappend budget [expr {$value * 1000.0}]
      }
    }
    return $budget
  }
  error "no \[\[timing.port\]\] entry names $pattern in mode $mode"
}

# Read the budgets
foreach interface {host phy} {
  if {[catch {port_budget $limits "$interface*" $::env(MODE)} budget]} {
    fail "$limits: $budget"
  }
  set budgets($interface) $budget
  lassign $budget input_min input_max output_min output_max
  puts [format "interface_timing: %s budget from the limits: input %.0f to %.0f ps, output %.0f to %.0f ps" \
    $interface $input_min $input_max $output_min $output_max]
}

# Open the timing session
# The constraints are read as before the clock tree. After it they give every
# port delay a reference pin, and OpenSTA can neither replace nor unset such
# a delay, so the host and PHY delays could not be replaced below.
unset -nocomplain ::env(CLOCK_TREE_BUILT)
set_thread_count 1
if {[catch {source [file dirname [info script]]/open_timing.tcl} message]} {
  fail $message
}
set_propagated_clock [all_clocks]
set mode $::env(MODE)
set corner [lindex $corners 0]
set source_port [expr {$mode eq "fast" ? "clk_a" : "clk_b"}]
set forward [get_ports clk_core_out]
if {[llength [get_clocks -quiet clk_core_out]] != 1} {
  fail "the constraints define no clock clk_core_out"
}

# Group the interface ports
set groups {
  host_inputs  {host input  {host*_valid host*_data*}}
  host_outputs {host output {host*_ready}}
  phy_inputs   {phy  input  {phy*_ready}}
  phy_outputs  {phy  output {phy*_cmd*}}
}
set all_host_phy 0
foreach direction {input output} {
  incr all_host_phy [llength [get_ports -quiet -filter "direction == $direction" {host* phy*}]]
}
set grouped 0
dict for {group spec} $groups {
  lassign $spec interface direction patterns
  set ports($group) [get_ports -quiet $patterns]
  if {![llength $ports($group)]} {
    fail "no ports match $patterns"
  }
  incr grouped [llength $ports($group)]
}
if {$grouped != $all_host_phy} {
  fail "$all_host_phy host and PHY ports, of which the groups hold $grouped"
}
puts "interface_timing: $grouped host and PHY ports in mode $mode at the $corner corner"

# Measure the forwarded clock and the mean arrival
# The port delays below depend on both, and OpenSTA cannot replace a port
# delay once it has timed the design (such a session lost its arrivals and
# crashed). A first session of this script measures them, and this one reads
# its result before it sets any delay.
proc rise_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
          $paths finish
          error "cannot parse the tag [$path tag]"
        }
        dict lappend found "$clock $mark $side" [expr {[$path arrival] * 1e12}]
      }
      $paths finish
    }
  }
  return $found
}
proc forward_latency {forward} {
  if {[catch {rise_arrivals [sta::get_port_pin $forward]} arrivals]} {
    fail $arrivals
  }
  foreach side {min max} {
    if {![dict exists $arrivals "clk_core_out ^ $side"]} {
      fail "clk_core_out has no rising $side arrival at its port"
    }
    lappend result [tcl::mathfunc::${side} {*}[dict get $arrivals "clk_core_out ^ $side"]]
  }
  return $result
}
if {[info exists ::env(INTERFACE_MEASURE)]} {
  sta::worst_slack_cmd max
  lassign [forward_latency $forward] low high
  if {[catch {mean_clock_arrival clk_core} mean]} {
    fail "cannot measure the mean arrival of clk_core: $mean"
  }
  puts "interface_timing: measured $low $high $mean"
  exit 0
}
set ::env(INTERFACE_MEASURE) 1
set status [catch {exec openroad -exit -no_init [info script] 2>@1} text]
unset ::env(INTERFACE_MEASURE)
if {![regexp {interface_timing: measured (\S+) (\S+) (\S+)} $text -> measured_min measured_max mean]} {
  puts $text
  fail "the measuring session gave no latency and mean (status $status)"
}
foreach value [list $measured_min $measured_max $mean] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "the measuring session gave $measured_min, $measured_max and $mean, not latencies"
  }
}

# The tiles' tree: this block's mean register arrival less clk_core_out's
# The mean is the sign-off command's own measure (mean_clock_arrival, from
# the constraints' helper): midway between early and late arrival at each
# register of clk_core, averaged. The tiles' tree is then taken 5% late and
# 5% early around its nominal value, as the constraints derate this block's
# cells and nets, so that its mid arrival is the mean plus the offset.
set failed 0
set forward_mid [expr {($measured_min + $measured_max) / 2.0}]
set tile_nominal [expr {$mean - $forward_mid + $tile_offset}]

# Take the published target where one is given
# An ECO is judged against the tiles built for its release, so TILE_TARGET
# (ps) replaces the tree measured here.
if {[info exists ::env(TILE_TARGET)] && $::env(TILE_TARGET) ne ""} {
  if {![string is double -strict $::env(TILE_TARGET)] || $::env(TILE_TARGET) <= 0} {
    fail "TILE_TARGET is not a delay in ps: $::env(TILE_TARGET)"
  }
  puts [format "interface_timing: published tiles' tree %.1f ps, %.1f ps measured here" \
    $::env(TILE_TARGET) [expr {$mean - $forward_mid}]]
  set tile_nominal [expr {$::env(TILE_TARGET) + $tile_offset}]
}
set late_tree [expr {$tile_nominal * 1.05}]
set early_tree [expr {$tile_nominal * 0.95}]
puts [format "interface_timing: mean arrival of clk_core %.1f ps, clk_core_out %.1f ps (mid), tile tree %.1f ps nominal with offset %+.1f ps, %.1f late, %.1f early" \
  $mean $forward_mid $tile_nominal $tile_offset $late_tree $early_tree]
if {$early_tree < 0} {
  puts "interface_timing: FAIL the tiles' tree would be negative: clk_core_out arrives after the mean"
  set failed 1
  set early_tree 0.0
  set late_tree 0.0
}
if {$late_tree > $tile_tree_max} {
  puts [format "interface_timing: FAIL the tiles' tree would be %.1f ps late, over its %.0f ps share of the insertion limit" \
    $late_tree $tile_tree_max]
  set failed 1
}

# Replace the port delays with the tiles' registers on clk_core_out
set reference [list -clock clk_core_out -reference_pin $forward]
dict for {group spec} $groups {
  lassign $spec interface direction
  lassign $budgets($interface) input_min input_max output_min output_max
  if {$direction eq "input"} {
    unset_input_delay $ports($group)
    set_input_delay {*}$reference -max [expr {$input_max + $late_tree}] $ports($group)
    set_input_delay {*}$reference -min [expr {$input_min + $early_tree}] $ports($group)
  } else {
    unset_output_delay $ports($group)
    set_output_delay {*}$reference -max [expr {$output_max - $early_tree}] $ports($group)
    set_output_delay {*}$reference -min [expr {$output_min - $late_tree}] $ports($group)
  }
}

# Read the core clock's uncertainty from a host input path
# The constraints set the uncertainty on every clock before clk_core_out is
# created, so the forwarded clock has none of its own and is given the core
# clock's here, for the output paths that it captures.
foreach side {max min} check {setup hold} {
  sta::redirect_string_begin
  report_checks -from $ports(host_inputs) -path_delay $side -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {Endpoint:.*\(rising edge-triggered flip-flop clocked by clk_core\)} $text] ||
      ![regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty} $text -> value]} {
    fail "no $check uncertainty of clk_core found on a host input path"
  }
  set uncertainty($check) [expr {abs($value)}]
  set_clock_uncertainty -$check $uncertainty($check) [get_clocks clk_core_out]
}
puts [format "interface_timing: uncertainty setup %.1f ps, hold %.1f ps" $uncertainty(setup) $uncertainty(hold)]

# Measure clk_core_out at its port
# Arrivals exist only once the timer has run, so ask it for a slack first.
sta::worst_slack_cmd max
lassign [forward_latency $forward] latency(min) latency(max)
puts [format "interface_timing: mode %s corner %s clk_core_out from %s: rise latency %.1f ps min, %.1f ps max" \
  $mode $corner $source_port $latency(min) $latency(max)]
if {abs($latency(min) - $measured_min) > 0.05 || abs($latency(max) - $measured_max) > 0.05} {
  puts "interface_timing: FAIL clk_core_out's latency differs from the measuring session's"
  set failed 1
}

# Check that every interface input starts from clk_core_out alone
foreach group {host_inputs phy_inputs} {
  set wrong 0
  foreach port $ports($group) {
    if {[catch {rise_arrivals [sta::get_port_pin $port]} arrivals]} {
      fail $arrivals
    }
    set clocks {}
    dict for {key times} $arrivals {
      lassign $key clock mark side
      dict set clocks "$clock $side" 1
    }
    if {[lsort [dict keys $clocks]] ne {{clk_core_out max} {clk_core_out min}}} {
      incr wrong
    }
  }
  if {$wrong} {
    puts "interface_timing: FAIL $wrong ports of $group do not start from clk_core_out alone"
    set failed 1
  }
}

# Judge each group
dict for {group spec} $groups {
  lassign $spec interface direction
  if {$direction eq "input"} {
    set selector [list -from $ports($group)]
    set capture clk_core
  } else {
    set selector [list -to $ports($group)]
    set capture clk_core_out
  }
  foreach side {max min} check {setup hold} {

    # Find the worst slack at each port, and every port without one
    set worst ""
    set unconstrained 0
    foreach port $ports($group) {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr unconstrained
        continue
      }
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$unconstrained} {
      puts "interface_timing: FAIL $unconstrained ports of $group have no $check check"
      set failed 1
    }

    # Find the worst path and its ends
    set ends [find_timing_paths {*}$selector -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "interface_timing: FAIL $group has no $check path"
      set failed 1
      continue
    }
    set worst_end ""
    foreach end $ends {
      set target [sta::get_name [$end target_clk]]
      if {$target ne $capture} {
        puts "interface_timing: FAIL $group has a $check path captured by $target, not $capture"
        set failed 1
      }
      if {$worst_end eq "" || [$end slack] < [$worst_end slack]} { set worst_end $end }
    }
    set slack [expr {[$worst_end slack] * 1e12}]
    set start [sta::get_full_name [[[$worst_end path] start_path] pin]]
    set finish [sta::get_full_name [$worst_end pin]]
    if {$worst eq "" || abs($worst - $slack) > 0.05} {
      puts "interface_timing: FAIL $group $check: worst path $slack ps and worst port $worst ps disagree"
      set failed 1
    }

    # Report the group
    set verdict ok
    if {$slack < 0} {
      set verdict FAIL
      set failed 1
    }
    puts [format "interface_timing: mode %s corner %s %-12s %-5s slack %7.1f ps  %s" \
      $mode $corner $group $check $slack $verdict]
    puts "interface_timing:   from $start to $finish"
    if {$verdict eq "FAIL"} {
      report_checks {*}$selector -path_delay $side -format full_clock_expanded -digits 1
    }
  }
}

if {$failed} {
  puts [format "interface_timing: FAIL (mode %s, corner %s, tiles at the mean %+.1f ps)" $mode $corner $tile_offset]
  exit 1
}
puts [format "interface_timing: PASS (mode %s, corner %s, tiles at the mean %+.1f ps)" $mode $corner $tile_offset]
