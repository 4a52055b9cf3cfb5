# Modes of ECO 2, main mode first
# The second file cuts the reset synchronizers' exit latches.
[[mode]]
name = "fast"
sdc = ["constraints/adour_pcx.sdc", "constraints/eco2_exit_latch.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/adour_pcx.sdc", "constraints/eco2_exit_latch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adour_pcx.sdc", "constraints/eco2_exit_latch.sdc"]
