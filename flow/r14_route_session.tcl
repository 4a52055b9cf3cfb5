# One detailed route of the release 1.4 sign-off ECO, in a session of its own
#
# flow/r14_eco_signoff.tcl runs this as a child process for each detailed
# route, with the environment of the flow's Makefile and:
#   R14_ROUTE_IN    database to route, written by the ECO session
#   R14_ROUTE_OUT   routed database, written here when the router ends
#   R14_ROUTE_ERROR file that gets the router's error message if it stops
#   R14_DRT_ARGS    the ECO's router arguments
#   R14_DRC_REPORT  the router's violation report
# The double-spaced clock nets (those with a non-default rule) that have a
# wire are held, by the routing of ECO 1 (flow/eco1_route.tcl); every other
# net with guides, and every net without a wire, is routed.

foreach name {R14_ROUTE_IN R14_ROUTE_OUT R14_ROUTE_ERROR R14_DRT_ARGS R14_DRC_REPORT RESULTS_DIR PCX_FLOW_DIR} {
  if {![info exists ::env($name)]} {
    puts "r14_route_session: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(R14_ROUTE_IN)
source $::env(PCX_FLOW_DIR)/eco1_route.tcl
set drt_args $::env(R14_DRT_ARGS)
set drc_report $::env(R14_DRC_REPORT)

# The nets to route and the nets to hold
# A net without guides has nothing for the router to check, and is held too.
set block [ord::get_db_block]
set routable {}
set clock_nets {}
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set trunk [expr {[$net getNonDefaultRule] ne "NULL"}]
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend routable $net
    incr to_route
  } elseif {$trunk} {
    lappend clock_nets $net
  } elseif {[llength [$net getGuides]]} {
    lappend routable $net
  }
}
puts "r14_route_session: $to_route nets without a wire to route, [llength $clock_nets] double-spaced nets held"

if {[catch {route_with_others_held $routable} message]} {
  set channel [open $::env(R14_ROUTE_ERROR) w]
  puts $channel $message
  close $channel
  puts "r14_route_session: the router stopped: $message"
  exit 1
}
write_db $::env(R14_ROUTE_OUT)
puts "r14_route_session: wrote $::env(R14_ROUTE_OUT)"
