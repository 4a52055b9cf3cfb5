# Release 1.4: ECO 2's patched copy (both patches) laid out from synthesis in
# the outline of $variant (make gds LAYOUT=r14). Shared by both outlines.
include = ["signoff/adour_pcx.limits.toml", "signoff/adour_pcx.common.toml", "signoff/adour_pcx_r14.modes.toml", "signoff/adour_pcx_$variant.power.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/flow/results/asap7/adour_pcx/r14_$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/adour_pcx/r14_$variant/6_final.odb"
gds = "build/flow/results/asap7/adour_pcx/r14_$variant/6_final.gds"

# Each reset synchronizer's exit latch is a loop of two gates. The timing
# constraints cut it at the clear gate.
[[allow]]
what = "loop"
names = ["u_core_reset_sync.u_exit_clear", "u_config.u_ring_reset_sync.u_exit_clear"]
reason = "each reset synchronizer holds the reset across the exit from scan mode in a set-reset latch of two gates, set only while scan_mode is high"
