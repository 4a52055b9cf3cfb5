# Release 1.4 exit latch cuts, read by the sign-off modes after adour_pcx.sdc

# Each reset synchronizer (u_core_reset_sync, u_config.u_ring_reset_sync)
# holds its reset across the exit from scan mode in a set-reset latch of two
# kit cells:
#   u_exit_set   OAI21  exit_hold   = !((!scan_mode | port) & exit_hold_n)
#   u_exit_clear NAND2  exit_hold_n = !(!held & exit_hold)
# Outside scan mode the reset is held | exit_hold, in scan mode the port.

# Cut each latch at its clear gate
# Every arc of u_exit_clear is disabled, which cuts the loop and the path from
# the held flop through the latch. Outside scan mode exit_hold_n changes only
# while held is high (it rises as held rises, and exit_hold then falls), and
# held high alone holds the reset, so no edge through the cut arcs reaches
# the reset. In scan mode the reset follows the port and not the latch. An
# assertion in pcx_reset_sync checks at every clock edge outside scan mode
# that exit_hold changes only while held is high.
set exit_clears [get_cells -quiet {u_core_reset_sync.u_exit_clear u_config.u_ring_reset_sync.u_exit_clear}]
if {[llength $exit_clears] != 2} {
  error "r14_exit_latch.sdc: expected two exit_clear cells, found [llength $exit_clears]"
}
set_disable_timing $exit_clears

# Name the timer's own cut of each loop
# In the sign-off sessions the timer broke each latch's loop at the arc from
# B to Y of u_exit_set, with the clear gate's arcs already disabled (seen by
# the sign-off command's check of loop cuts). B's only driver is the clear gate's output, whose arcs are all disabled
# above, so no timed path passes that arc; disabled here, the loop's cut is
# one of the constraints.
foreach sync {u_core_reset_sync u_config.u_ring_reset_sync} {
  set set_cell [get_cells -quiet $sync.u_exit_set]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $sync.u_exit_set/B]] -filter "direction == output"]
  if {[llength $set_cell] != 1 || [llength $drivers] != 1 || [get_full_name $drivers] ne "$sync.u_exit_clear/Y"} {
    error "r14_exit_latch.sdc: $sync.u_exit_set/B is not driven by $sync.u_exit_clear/Y alone"
  }
  set_disable_timing -from B -to Y $set_cell
}
