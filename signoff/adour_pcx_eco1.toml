# ECO 1: busy times below four act as four, patched into a released database
include = ["signoff/adour_pcx.limits.toml", "signoff/adour_pcx.common.toml", "signoff/adour_pcx.modes.toml", "signoff/adour_pcx_$variant.power.toml"]
name = "adour_pcx-eco1-$variant"
design = "build/eco1/src/design.json"

[vars]
variant = "base"

# The equivalence reference is the ECO netlist: release 1.0's synthesized
# netlist with the patch's gates (make eco1-netlist), the netlist that the
# patched layout implements. The full synthesis of the patched copy is the
# reference of the cone comparison (make eco1-cones) instead.
[files]
synth = "build/flow/results/asap7/adour_pcx/eco1_$variant/eco1_netlist.v"
odb = "build/flow/results/asap7/adour_pcx/eco1_$variant/6_final.odb"
gds = "build/flow/results/asap7/adour_pcx/eco1_$variant/6_final.gds"

# The released final database is the start
[frozen]
start = "build/flow/results/asap7/adour_pcx/$variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the busy-time clamp's gates beside the start cells and changes none of them"

# Start cells stay as they are, and only the patch's 15 gates are added. The
# replaced fill and decap cells are not counted by the frozen check.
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
max = 15

# Recorded only
[[goal]]
figure = "rerouted"
value = "nets_rerouted"
