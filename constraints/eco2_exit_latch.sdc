# ECO 2 exit latch cuts

# Cut each exit latch at its set gate
# Each reset synchronizer holds the reset across the exit from scan mode in a
# latch of two gates, exit_set (OAI21) and exit_clear (NAND2). The arc from
# exit_clear's output into exit_set is disabled. Outside scan mode exit_set
# only inverts exit_hold_n, and exit_hold_n can rise only when held_n falls,
# which forces the merged output low by itself, so no edge through the cut arc
# reaches the reset. In scan mode the synchronizer's bypass drives the reset.
set exit_sets [get_cells -quiet {u_core_reset_sync.u_exit_set u_config.u_ring_reset_sync.u_exit_set}]
if {[llength $exit_sets] != 2} {
  error "eco2_exit_latch.sdc: expected two exit_set cells, found [llength $exit_sets]"
}
set_disable_timing -from B -to Y $exit_sets
