# Sign-off ECO of the release 1.4 layout (LAYOUT=r14)
#
# The stage eco of LAYOUT=r14 runs this in place of flow/eco_signoff.tcl, with
# the same environment. It runs flow/eco_signoff.tcl unchanged, with one
# difference: during each of its detailed routes the wires of the clock
# tree's double-spaced nets (those with a non-default rule: clk_core,
# clk_ring and their tree's first nets) are held, by the routing of ECO 1
# (flow/eco1_route.tcl), unless such a net has no wire and is to be routed.
#
# Why: with the installed OpenROAD, the sign-off ECO's detailed route on a
# routed database also rips up and reroutes wires near the nets that it
# routes, the clock trunks among them. On the base outline's rebuild it left
# 13 violations, 12 of them spacing between the supply rails and clk_core,
# clknet_0_clk_core, clk_ring, clknet_0_clk_ring and clk_a (which the ECO
# routes), and three more routes of those nets did not clear them. The routed
# database was clean at those places before the ECO, and so was it after the
# ECO's power grid was built again (runs/r14.rst).
#
# Only those nets are held. With every other wire held, the first route on
# the base outline left three shorts on M2, each between a new cell's net and
# a held wire over that cell. With every clock net held, the router found no
# access point at a scan enable pin beside a held leaf clock wire (DRT-1231).
# Both runs are in runs/r14.rst.

source $::env(PCX_FLOW_DIR)/eco1_route.tcl

# The router of flow/eco_signoff.tcl
# Its calls of detailed_route come here. route_with_others_held holds every
# net that is not listed as routable, so the list is every net but the
# double-spaced ones that have a wire and guides: a net without guides has
# nothing for the router to check, and is held too. It calls the router
# itself, with drt_args and drc_report as flow/eco_signoff.tcl sets them.
rename detailed_route r14_router
proc detailed_route {args} {
  upvar #0 clock_nets clock_nets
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
  puts "r14_eco_signoff: $to_route nets without a wire to route, [llength $clock_nets] double-spaced nets held"
  rename detailed_route r14_held_router
  rename r14_router detailed_route
  set failed [catch {route_with_others_held $routable} message options]
  rename detailed_route r14_router
  rename r14_held_router detailed_route
  if {$failed} {
    r14_release_held
    return -options $options $message
  }
}

# Give the held nets their wires back after a router error
# route_with_others_held returns them only when the router ends. When the
# router stops with an error (DRT-1231, which flow/eco_signoff.tcl answers by
# freeing the pin and routing again), each held net is still special with a
# copy of its wire. It takes its wire back from the copy of the database that
# route_with_others_held wrote before the router ran.
proc r14_release_held {} {
  set block [ord::get_db_block]
  set copy $::env(RESULTS_DIR)/eco1_before_route.odb
  if {![file readable $copy]} {
    error "r14_eco_signoff: no copy $copy to take the held wires from"
  }
  set before_db [odb::dbDatabase_create]
  odb::read_db $before_db $copy
  set before_block [[$before_db getChip] getBlock]
  set released 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set before_wire [[$before_block findNet [$net getName]] getWire]
    if {$before_wire ne "NULL"} {
      set wire [odb::dbWire_create $net]
      $wire append $before_wire
    }
    incr released
  }
  odb::dbDatabase_destroy $before_db
  file delete $copy
  puts "r14_eco_signoff: the router stopped; $released held nets have their wires back"
}

source $::env(PCX_FLOW_DIR)/eco_signoff.tcl
