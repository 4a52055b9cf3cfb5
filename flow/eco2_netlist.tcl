# ECO 2 netlist
#
# Run by the flow's "run" target with ECO2_START (ECO 1's netlist) and
# ECO2_NETLIST (the netlist to write). The gates come from
# flow/eco2_gates.tcl, the code that the layout patch applies them with, so
# this is the netlist that the patched layout implements and the reference
# of the sign-off command's equivalence check.

foreach name {ECO2_START ECO2_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco2_netlist: $name is not set"
  }
}
if {![file readable $::env(ECO2_START)]} {
  error "eco2_netlist: cannot read $::env(ECO2_START)"
}

# Read the libraries' views and ECO 1's netlist
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO2_START)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]
puts "eco2_netlist: $start_cells cells and $start_nets nets in $::env(ECO2_START)"

# Apply the gates
source [file join [file dirname [info script]] eco2_gates.tcl]
eco2_apply_gates

# Check that only the patch's cells and nets were added
set cells [llength [$block getInsts]]
set nets [llength [$block getNets]]
if {$cells != $start_cells + [llength $::new_cells] || $nets != $start_nets + [llength $::new_nets]} {
  error "eco2_netlist: $cells cells and $nets nets after the patch, expected [expr {$start_cells + [llength $::new_cells]}] and [expr {$start_nets + [llength $::new_nets]}]"
}

file mkdir [file dirname $::env(ECO2_NETLIST)]
write_verilog $::env(ECO2_NETLIST)
puts "eco2_netlist: wrote $::env(ECO2_NETLIST) with $cells cells ([llength $::new_cells] added)"
