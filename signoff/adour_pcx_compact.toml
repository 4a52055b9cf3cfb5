# Compact outline: the same netlist and limits as release 1.0 in a smaller die
include = ["signoff/adour_pcx.limits.toml", "signoff/adour_pcx.common.toml", "signoff/adour_pcx.modes.toml", "signoff/adour_pcx_compact.power.toml"]
name = "adour_pcx-$variant"
design = "design.json"

[vars]
variant = "compact"

[files]
synth = "build/flow/results/asap7/adour_pcx/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/adour_pcx/$variant/6_final.odb"
gds = "build/flow/results/asap7/adour_pcx/$variant/6_final.gds"

# Outline of the compact variant: die 188.190 x 119.340 um, 1.6:1, from the
# same netlist at 65% starting utilization
[[goal]]
figure = "die_area_um2"
max = 22459.3
