# ECO 2: the core and ring resets held across the exit from scan mode,
# patched into release 1.2's final databases
include = ["signoff/adour_pcx.limits.toml", "signoff/adour_pcx.common.toml", "signoff/adour_pcx_eco2.modes.toml", "signoff/adour_pcx_$variant.power.toml"]
name = "adour_pcx-eco2-$variant"
design = "build/eco2/src/design.json"

[vars]
variant = "base"

# The equivalence reference is the ECO netlist: ECO 1's netlist with the
# gates of ECO 2 (make eco2-netlist), the netlist that the patched layout
# implements.
[files]
synth = "build/flow/results/asap7/adour_pcx/eco2_$variant/eco2_netlist.v"
odb = "build/flow/results/asap7/adour_pcx/eco2_$variant/6_final.odb"
gds = "build/flow/results/asap7/adour_pcx/eco2_$variant/6_final.gds"

# Each reset synchronizer's exit latch is a loop of two gates. The timing
# constraints cut it at the clear gate.
[[allow]]
what = "loop"
names = ["u_core_reset_sync.u_exit_clear", "u_config.u_ring_reset_sync.u_exit_clear"]
reason = "each reset synchronizer holds the reset across the exit from scan mode in a set-reset latch of two gates, set only while scan_mode is high"

# Release 1.2's final database is the start
[frozen]
start = "build/flow/results/asap7/adour_pcx/eco1_$variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2 adds the exit latches' gates beside the start cells and changes none of them"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 6

# Recorded only
[[goal]]
figure = "rerouted"
value = "nets_rerouted"
