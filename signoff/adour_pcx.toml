include = ["signoff/adour_pcx.limits.toml", "signoff/adour_pcx.power.toml"]
design = "design.json"
# Each tool's time-out times three: the flat design has about 93,000 cells
# after repair, twice the planned size.
patience = 3

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/adour_pcx/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/adour_pcx/$variant/6_final.odb"
gds = "build/flow/results/asap7/adour_pcx/$variant/6_final.gds"

# Modes, main mode first
[[mode]]
name = "fast"
sdc = ["constraints/adour_pcx.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/adour_pcx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adour_pcx.sdc"]

# Crossings and asynchronous inputs
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers pass the reset ports straight to the registers, and the tester drives them on its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["fast", "slow"]
reason = "asynchronously asserted reset ports; each enters two-flop synchronizers only (core_rst_n also the switch's enable synchronizers through the forced select)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.update_request*"]
reason = "ring update request into the core, through the two-flop u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_seen*"]
reason = "core acknowledge back into the ring domain, through the two-flop u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.ring[*"]
reason = "the ring shift register is held while the core loads it; the load enables the applied-settings clock gate only on a rising request out of u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.enable_a*", "u_clock_switch.enable_b*"]
gated_by = ["u_config.clock_select*"]
reason = "each source's enable enters the other source's two-flop enable synchronizer, qualified by the clock select"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.clock_select*"]
gated_by = ["u_clock_switch.enable_a*", "u_clock_switch.enable_b*"]
reason = "the core's clock select enters the idle source's two-flop enable synchronizer, qualified by the other source's enable"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test strap, set before the clocks start and held for the whole session"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains during placement, after synthesis"
