# Modes of releases 1.0 to 1.3, main mode first
[[mode]]
name = "fast"
sdc = ["constraints/adour_pcx.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/adour_pcx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adour_pcx.sdc"]
