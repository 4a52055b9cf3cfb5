# Timing by mode, with the named paths
#
# Usage: ODB=3_place.odb SDC=adour_pcx.sdc MODE=fast openroad -exit -no_init scripts/report_timing.tcl

source [file dirname [info script]]/open_timing.tcl
set block [ord::get_db_block]

# Pins of flops whose instance name matches a pattern
proc flop_pins {pattern pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFFHQN* [[$inst getMaster] getName]]} continue
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [sta::find_pin "[$inst getName]/$pin"]
    }
  }
  return $found
}

proc worst {label args} {
  puts "\n==== $label"
  if {[catch {report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout} {*}$args} message]} {
    puts "report_timing: FAIL $label: $message"
    return
  }
}

# Slack summary by corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "report_timing: mode %s corner %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps" \
    $::env(MODE) $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# Worst endpoints
puts "\n==== worst setup endpoints"
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -scenes slow

# Pick loop: bank-free flags through eligibility and oldest select to the bank timers and pick register
set timers [flop_pins {*u_scheduler.g_bank*timer_q*} D]
set picks [flop_pins {*u_scheduler.pick_*} D]
set free_flags [flop_pins {*u_scheduler.bank_free_q*} CLK]
worst "pick loop, bank-free flag to bank timer" -scenes slow -from $free_flags -to $timers
worst "pick loop, to pick register" -scenes slow -to $picks

# Host ports
worst "host input to register" -scenes slow -from [get_ports {host*_valid host*_data*}]
worst "register to host ready" -scenes slow -to [get_ports host*_ready]

# PHY ports
worst "PHY ready to register" -scenes slow -from [get_ports phy*_ready]
worst "register to PHY command" -scenes slow -to [get_ports phy*_cmd*]

# Hold
puts "\n==== worst hold endpoints"
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end -scenes fast
