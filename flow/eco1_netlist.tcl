# ECO 1's netlist: release 1.0's synthesized netlist with the patch's gates
#
# Run by the flow's "run" target with ECO1_SYNTH (the release's synthesized
# netlist), ECO1_GATES (the gate description) and ECO1_NETLIST (the netlist
# to write). The gates are applied by flow/eco1_gates.tcl, the code that the
# layout patch (flow/eco1.tcl) applies them with, so the ECO netlist is the
# netlist that the patched layout implements. It is the reference of the
# sign-off command's equivalence check of the patched layout.

foreach name {ECO1_SYNTH ECO1_GATES ECO1_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco1_netlist: $name is not set"
  }
}
if {![file readable $::env(ECO1_SYNTH)]} {
  error "eco1_netlist: cannot read $::env(ECO1_SYNTH)"
}

# Read the libraries' views and the synthesized netlist
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO1_SYNTH)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]
puts "eco1_netlist: $start_cells cells and $start_nets nets in $::env(ECO1_SYNTH)"

# Apply the gates
source [file join [file dirname [info script]] eco1_gates.tcl]
eco1_apply_gates $::env(ECO1_GATES)

# Only the patch's cells and nets may have been added
set cells [llength [$block getInsts]]
set nets [llength [$block getNets]]
if {$cells != $start_cells + [llength $new_cells] || $nets != $start_nets + [llength $new_nets]} {
  error "eco1_netlist: $cells cells and $nets nets after the patch, expected [expr {$start_cells + [llength $new_cells]}] and [expr {$start_nets + [llength $new_nets]}]"
}

file mkdir [file dirname $::env(ECO1_NETLIST)]
write_verilog $::env(ECO1_NETLIST)
puts "eco1_netlist: wrote $::env(ECO1_NETLIST) with $cells cells ([llength $new_cells] added) and [llength $patched_registers] registers patched"
