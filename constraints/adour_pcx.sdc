# Adour-PCX timing constraints

# Pick the mode
# The flow runs without SIGNOFF_MODE. It times FAST with scan_en left free, so
# that the shift paths get hold repair on the tree that they share with FAST.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow fast slow shift}} {
  error "adour_pcx.sdc: unknown mode $mode"
}

# Find the clock switch
set merge [get_cells -hierarchical -filter "ref_name =~ OR3x*" *clock_switch*]
if {[llength $merge] != 1} {
  error "adour_pcx.sdc: expected one OR3 cell in the clock switch, found [llength $merge]"
}
set switch_out [get_pins -of_objects $merge -filter "direction == output"]

# Map each OR input to the source port behind its gate
# Trace through every arc, so that a second reading after the clock tree sees
# past the case analysis of the first.
foreach pin [get_pins -of_objects $merge -filter "direction == input"] {
  set source [get_full_name [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]]
  set merge_input($source) $pin
}

# Source clocks
create_clock -name clk_a -period 1250 [get_ports clk_a]
create_clock -name clk_b -period 1876 [get_ports clk_b]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Core clock
# Exactly one gate of the switch is open in each mode. The OR input of every
# closed gate is held low, and clk_core is generated at the OR output from the
# one source that passes, so that a single clock reaches the tree. The sources
# of the closed gates still run and clock the switch's own handshake flops.
if {$mode eq "shift"} {
  create_clock -name clk_scan -period 10000 [get_ports clk_scan]
  set core_source clk_scan

  # Hold both functional gates' outputs low, because scan_mode closes them
  set_case_analysis 0 $merge_input(clk_a)
  set_case_analysis 0 $merge_input(clk_b)
} else {
  if {$mode eq "slow"} {
    set core_source clk_b
    set idle_source clk_a
  } else {
    set core_source clk_a
    set idle_source clk_b
  }

  # Hold the idle source's gate output low, where the switch keeps it closed
  set_case_analysis 0 $merge_input($idle_source)

  # Hold the tester clock low outside test, where scan_mode closes its gate
  set_case_analysis 0 [get_ports clk_scan]
}
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source \
  -divide_by 1 -combinational $switch_out

# Forwarded clock
# clk_core_out is clk_core forwarded to the adapter and PHY tiles, which
# clock their interface registers from it. It is a generated clock on its
# own output port, in every mode, as the sign-off command's timing help
# (section timing) models a forwarded clock: a clock source, with no port
# budget. Its latency from each source port, against the 150 ps that the
# tiles' budget leaves it, is measured by scripts/clock_insertion.tcl, and
# the tiles' registers at that latency are timed against the host and PHY
# ports by scripts/interface_timing.tcl. It is defined ahead of the
# uncertainty, which [all_clocks] then gives it too.
create_generated_clock -name clk_core_out -source $switch_out -master_clock clk_core \
  -divide_by 1 -combinational [get_ports clk_core_out]

# Test straps
if {$mode eq "shift"} {
  # Hold scan_mode high in shift, so clk_scan drives the tree
  set_case_analysis 1 [get_ports scan_mode]

  # Hold scan_en high, because the chains shift on every tester clock
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "flow"} {
  # Hold scan_mode low, since it is a strap that only the tester raises
  set_case_analysis 0 [get_ports scan_mode]

  # Hold scan_en low in FAST and SLOW
  set_case_analysis 0 [get_ports scan_en]
}
# The flow leaves scan_mode and scan_en free. Held at 0, scan_mode made the
# test-only logic constant (the scan input gates and the reset bypass), so the
# flow neither buffered it nor repaired its hold, and sign-off found both in
# shift mode (run route-window8, p2e). The scan clock's gate still gets its
# enable held at 0 in the flow: clk_scan is held low, so the gate has no clock
# to check the enable against, and FAST holds the same enable at 0 through
# scan_mode.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_pins u_clock_switch.u_gate_scan/ENA]
}
# The clock switch passes scan_mode through a synchronizer on clk_a alone.
# Every sign-off mode holds scan_mode constant, so the flow holds that first
# stage too, which would otherwise be an unconstrained endpoint.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_pins u_clock_switch.u_scan_sync_a.meta*/D]
}

# Uncertainty
if {$mode in {flow fast}} {
  set_clock_uncertainty -setup 38 [all_clocks]
} else {
  set_clock_uncertainty -setup 56 [all_clocks]
}
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the queue macro by 10% because it has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Measure budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Ring ports, and the ring chain where it shifts
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set ring_outputs [get_ports {ring_out}]
if {$mode in {flow shift}} {
  lappend ring_inputs {*}[get_ports {scan_in[16]}]
  lappend ring_outputs {*}[get_ports {scan_out[16]}]
}
if {$mode eq "shift"} {
  lappend ring_inputs {*}[get_ports ring_rst_n]
}
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Core chains
set chain_inputs [get_ports {scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]
set chain_inputs [lsearch -all -inline -not -exact $chain_inputs [get_ports {scan_in[16]}]]
set chain_outputs [lsearch -all -inline -not -exact $chain_outputs [get_ports {scan_out[16]}]]

if {$mode eq "shift"} {
  # Give every other port the tester's budget
  set tester_inputs [concat $chain_inputs [get_ports {host*_valid host*_data* phy*_ready core_rst_n scan_en scan_mode}]]
  set tester_outputs [concat $chain_outputs [get_ports {host*_ready phy*_cmd*}]]
  set_input_delay {*}$core -max 4000 $tester_inputs
  set_input_delay {*}$core -min 0 $tester_inputs
  set_output_delay {*}$core -max 4000 $tester_outputs
  set_output_delay {*}$core -min 0 $tester_outputs
} else {
  # Widen the host and PHY windows in the flow by the tiles' balance
  # tolerance, 25 ps each way. The chip may clock the tiles' registers that
  # far from the mean arrival (integration notes, section Forwarded clock),
  # and the flow's two-corner session cannot time clk_core_out itself, so
  # the layout keeps the tolerance as slack on every port.
  set tolerance [expr {$mode eq "flow" ? 25 : 0}]

  # Host ports
  set host_inputs [get_ports {host*_valid host*_data*}]
  set_input_delay {*}$core -max [expr {560 + $tolerance}] $host_inputs
  set_input_delay {*}$core -min [expr {0 - $tolerance}] $host_inputs
  set_output_delay {*}$core -max [expr {520 + $tolerance}] [get_ports host*_ready]
  set_output_delay {*}$core -min [expr {0 - $tolerance}] [get_ports host*_ready]

  # PHY ports
  set_input_delay {*}$core -max [expr {440 + $tolerance}] [get_ports phy*_ready]
  set_input_delay {*}$core -min [expr {0 - $tolerance}] [get_ports phy*_ready]
  set_output_delay {*}$core -max [expr {440 + $tolerance}] [get_ports phy*_cmd*]
  set_output_delay {*}$core -min [expr {0 - $tolerance}] [get_ports phy*_cmd*]

  # Give the chain ports the whole core cycle in the flow, so that the shift
  # paths get hold repair. In FAST and SLOW scan_en = 0 leaves scan_in
  # unread and scan_mode = 0 holds scan_out low, so they carry no budget.
  if {$mode eq "flow"} {
    lappend chain_inputs {*}[get_ports scan_en]
    set_input_delay {*}$core -max 0 $chain_inputs
    set_input_delay {*}$core -min 0 $chain_inputs
    set_output_delay {*}$core -max 0 $chain_outputs
    set_output_delay {*}$core -min 0 $chain_outputs
  }
}

# Reset ports
# Bound the raw resets at one clk_a period and drop their hold check. Both
# enter only two-flop synchronizers, core_rst_n also the switch's select and
# reset synchronizers. The zero input delay only starts the path.
# In shift the resets bypass the synchronizers and get the tester's budget.
# The flow leaves scan_mode free (see Test straps), which opens the scan-mode
# reset bypass from core_rst_n straight to the host ready and PHY command
# outputs. Those paths exist only with scan_mode = 1: shift mode times them
# against the tester's budget, and in FAST and SLOW the case analysis
# scan_mode = 0 removes them (the sign-off run of route-window8, p2e, reports
# no such path in either). The flow drops them so that repair does not size
# paths of a mode that it does not time; no sign-off mode reads this line.
if {$mode eq "flow"} {
  set_false_path -from [get_ports core_rst_n] -to [all_outputs]
}
# The flow keeps the resets' hold check, because shift times the resets as
# tester inputs into the same synchronizer flops: without it the ECO of
# route-window8 (p2f) left them 10.6 ps short of hold in shift at FF.
if {$mode ne "shift"} {
  set_input_delay {*}$core 0 [get_ports core_rst_n]
  set_input_delay {*}$ring 0 [get_ports ring_rst_n]
  set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
  if {$mode ne "flow"} {
    set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
  }
}

# Clock domain crossings
# Bound each crossing at one clk_a period and drop its hold check. Every one
# ends in a two-flop synchronizer, except the held ring settings, which the
# core loads only after the update request has passed its synchronizer.
proc bound_crossing {from to {bound 1250}} {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Update request, held settings and acknowledge
bound_crossing clk_ring clk_core
bound_crossing clk_core clk_ring

# Switch crossings
# The switch's own crossings are bounded at 250 ps, the delay that its switch
# and settling times in the plan allow for. Its cells sit in one row at the
# clock pins, so the wires are short. Both sources run in shift too, so the
# crossings between them are bounded in every mode. In shift scan_mode holds
# the select and the switch's reset request constant, and neither reaches a
# switch flop.
if {$mode ne "shift"} {
  bound_crossing clk_core $idle_source 250
}
bound_crossing clk_a clk_b 250
bound_crossing clk_b clk_a 250
