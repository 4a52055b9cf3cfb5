# Release 1.4 in the compact outline: die 188.190 x 119.340 um, as release 1.1
include = ["signoff/adour_pcx_r14.common.toml"]
name = "adour_pcx-r14-$variant"

[vars]
variant = "compact"

[[goal]]
figure = "die_area_um2"
max = 22459.3
