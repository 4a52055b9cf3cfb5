# ECO 2 exit latch cuts

# Cut each exit latch at its clear gate
# Each reset synchronizer holds the reset across the exit from scan mode in a
# latch of two gates, u_exit_set (OAI21) and u_exit_clear (NAND2), whose
# output exit_hold_n reaches the reset through u_exit_merge, beside the
# scan_mode_n input of the output gate. Every arc of u_exit_clear is disabled,
# which cuts the loop and the path from the held flop through the latch.
# Outside scan mode exit_hold_n changes only while held is high (it rises as
# held rises, and exit_hold then falls), and held alone then forces the
# output gate, so no edge through the cut arcs reaches the reset. In scan mode
# scan_mode_n is low and forces the output gate instead.
set exit_clears [get_cells -quiet {u_core_reset_sync.u_exit_clear u_config.u_ring_reset_sync.u_exit_clear}]
if {[llength $exit_clears] != 2} {
  error "eco2_exit_latch.sdc: expected two exit_clear cells, found [llength $exit_clears]"
}
set_disable_timing $exit_clears
