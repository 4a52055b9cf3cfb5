# Crossings and scan shared by every variant and ECO of the block

# Each tool's time-out times three: the flat design has about 93,000 cells
# after repair, twice the planned size.
patience = 3

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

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
reason = "asynchronously asserted reset ports; each enters two-flop synchronizers only (core_rst_n also the switch's select synchronizers through the forced select, and the switch's reset synchronizers on clk_a and clk_b, all gated off by scan_mode)"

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
from = ["u_clock_switch.token_a*", "u_clock_switch.token_b*"]
reason = "each source's one-bit token enters a two-flop synchronizer in the other source's domain; a token changes only while its side's gate is closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.u_reset_sync_b.q*"]
reason = "the clk_b side's synchronized core reset, which holds the clk_b gate closed, enters a two-flop synchronizer on clk_a, which lets clk_a clear its token in a core reset only once clk_b has taken the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.clock_select*"]
reason = "the core's clock select enters a two-flop synchronizer in each source's domain, forced to clk_a by the core reset port and away from clk_b by scan_mode ahead of the first stage"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test strap, changed only while the tester clock is held low and held for the whole session; inside the clock switch it passes a two-flop synchronizer on clk_a, so that the clk_a gate closes and reopens on clk_a edges"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains during placement, after synthesis"
