# Release 1.3: spare modules added to ECO 1's final database
include = ["signoff/adour_pcx.limits.toml", "signoff/adour_pcx.common.toml", "signoff/adour_pcx.modes.toml", "signoff/adour_pcx_$variant.power.toml",
  "signoff/adour_pcx_spares_$variant.toml"]
name = "adour_pcx-spares-$variant"
design = "build/eco1/src/design.json"

[vars]
variant = "base"

# The function is ECO 1's, so the equivalence reference is its ECO netlist.
# The spares have open outputs and tied inputs and add no function.
[files]
synth = "build/flow/results/asap7/adour_pcx/eco1_$variant/eco1_netlist.v"
odb = "build/flow/results/asap7/adour_pcx/spares_$variant/6_final.odb"
gds = "build/flow/results/asap7/adour_pcx/spares_$variant/6_final.gds"

# ECO 1's final database is the start
[frozen]
start = "build/flow/results/asap7/adour_pcx/eco1_$variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the spare modules go into fill beside the start cells and change none of them"

# Start cells stay as they are. The replaced fill and decap cells are not
# counted by the frozen check. The added cells' bound is the outline's count
# of spares, in its own file.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Recorded only: the tie nets
[[goal]]
figure = "rerouted"
value = "nets_rerouted"
