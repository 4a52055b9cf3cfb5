# Queue macros onto the M4 tracks after placement

source $::env(PCX_FLOW_DIR)/macro_tracks.tcl
set block [ord::get_db_block]

# Move each macro by at most 24 nm
# The rows, taps and keep-outs stay, since every keep-out is 0.54 um or more.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  set shift [align_macro_pins $inst]
  $inst setPlacementStatus $status
  puts "eco_macro_tracks.tcl: [$inst getName] moved [ord::dbu_to_microns $shift] um"
}

# Rebuild the power grid, whose vias meet the macros' M4 supply pins
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
source $::env(PCX_FLOW_DIR)/pdn.tcl
pdngen
global_connect
