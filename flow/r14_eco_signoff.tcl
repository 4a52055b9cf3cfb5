# Sign-off ECO of the release 1.4 layout (LAYOUT=r14)
#
# The stage eco of LAYOUT=r14 runs this in place of flow/eco_signoff.tcl, with
# the same environment. It runs flow/eco_signoff.tcl unchanged, with one
# difference: each of its detailed routes runs in a session of its own
# (flow/r14_route_session.tcl), which holds the wires of the clock tree's
# double-spaced nets (those with a non-default rule: clk_core, clk_ring and
# their tree's first nets) by the routing of ECO 1 (flow/eco1_route.tcl),
# unless such a net has no wire and is to be routed. This session then takes
# every signal net's wire from the routed database.
#
# Why the nets are held: with the installed OpenROAD, the sign-off ECO's
# detailed route on a routed database also rips up and reroutes wires near
# the nets that it routes, the clock trunks among them. On the base outline's
# rebuild it left 13 violations, 12 of them spacing between the supply rails
# and clk_core, clknet_0_clk_core, clk_ring, clknet_0_clk_ring and clk_a
# (which the ECO routes), and three more routes of those nets did not clear
# them. The routed database was clean at those places before the ECO, and so
# was it after the ECO's power grid was built again (runs/r14.rst). Only those
# nets are held: with every other wire held, the first route on the base
# outline left three shorts on M2, each between a new cell's net and a held
# wire over that cell; with every clock net held, the router found no access
# point at a scan enable pin beside a held leaf clock wire (DRT-1231).
#
# Why each route has a session of its own: a detailed route in a session
# that has already run the router works on the design that the router last
# read. On the compact outline, after three routes stopped with DRT-1231 and
# flow/eco_signoff.tcl had freed the pins, the fourth route left 3,182
# violations on 818 nets, and routing those nets again, twice, left the same
# 3,182 (runs/r14.rst).

# The router of flow/eco_signoff.tcl
# Its calls of detailed_route come here, with drt_args and drc_report as
# flow/eco_signoff.tcl sets them. A router error in the routing session comes
# back as this command's error, with the router's message, and the routing
# session's log lines go to this session's log, where flow/eco_signoff.tcl
# reads the pin of a DRT-1231.
proc detailed_route {args} {
  upvar #0 drt_args drt_args drc_report drc_report
  set block [ord::get_db_block]
  set results $::env(RESULTS_DIR)
  set route_in $results/r14_route_in.odb
  set route_out $results/r14_route_out.odb
  set route_error $results/r14_route_error.txt
  file delete -force $route_out $route_error
  write_db $route_in
  set ::env(R14_ROUTE_IN) $route_in
  set ::env(R14_ROUTE_OUT) $route_out
  set ::env(R14_ROUTE_ERROR) $route_error
  set ::env(R14_DRT_ARGS) $drt_args
  set ::env(R14_DRC_REPORT) $drc_report
  if {![info exists ::env(OPENROAD_EXE)] || ![file executable $::env(OPENROAD_EXE)]} {
    error "r14_eco_signoff: OPENROAD_EXE does not name the OpenROAD program"
  }
  flush stdout
  set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PCX_FLOW_DIR)/r14_route_session.tcl >@ stdout 2>@ stderr} status]
  file delete -force $route_in
  if {[file readable $route_error]} {
    set channel [open $route_error]
    set message [string trim [read $channel]]
    close $channel
    error $message
  }
  if {$failed || ![file readable $route_out]} {
    error "r14_eco_signoff: the routing session failed: $status"
  }

  # Take every signal net's wire from the routed database
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $route_out
  set routed_block [[$routed_db getChip] getBlock]
  if {[llength [$routed_block getNets]] != [llength [$block getNets]]
      || [llength [$routed_block getInsts]] != [llength [$block getInsts]]} {
    error "r14_eco_signoff: the routed database has other nets or cells than this session"
  }
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set routed_net [$routed_block findNet [$net getName]]
    if {$routed_net eq "NULL"} {
      error "r14_eco_signoff: net [$net getName] is not in the routed database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set routed_wire [$routed_net getWire]
    if {$routed_wire ne "NULL"} {
      set wire [odb::dbWire_create $net]
      $wire append $routed_wire
      if {[$wire length] != [$routed_wire length] || [$wire count] != [$routed_wire count]} {
        error "r14_eco_signoff: net [$net getName] took a different wire from the routed database"
      }
      incr taken
    }
  }
  odb::dbDatabase_destroy $routed_db
  file delete $route_out
  puts "r14_eco_signoff: $taken wires taken from the routing session"
}

source $::env(PCX_FLOW_DIR)/eco_signoff.tcl
