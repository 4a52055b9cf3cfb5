include = ["signoff/adour_pcx.limits.toml", "signoff/adour_pcx.common.toml", "signoff/adour_pcx.modes.toml", "signoff/adour_pcx_base.power.toml"]
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/adour_pcx/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/adour_pcx/$variant/6_final.odb"
gds = "build/flow/results/asap7/adour_pcx/$variant/6_final.gds"
