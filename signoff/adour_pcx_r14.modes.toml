# Modes of release 1.4, main mode first
# The second file cuts the reset synchronizers' exit latches.
[[mode]]
name = "fast"
sdc = ["constraints/adour_pcx.sdc", "constraints/r14_exit_latch.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/adour_pcx.sdc", "constraints/r14_exit_latch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adour_pcx.sdc", "constraints/r14_exit_latch.sdc"]
