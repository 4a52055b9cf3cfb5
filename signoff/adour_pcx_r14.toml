# Release 1.4 in the base outline
include = ["signoff/adour_pcx_r14.common.toml"]
name = "adour_pcx-r14-$variant"

[vars]
variant = "base"
