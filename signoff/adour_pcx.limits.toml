# Adour-PCX sign-off limits, from the statement of work

kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells as placed; synthesis settings alone move
# the count by half, so the ceiling is twice the estimate.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_32x46 = 1.2 }

# Clock periods by mode
[[timing.clock]]
name = ["clk_a"]
modes = ["fast", "slow"]
period_ns = 1.25

[[timing.clock]]
name = ["clk_b"]
modes = ["fast", "slow"]
period_ns = 1.876

[[timing.clock]]
name = ["clk_core"]
modes = ["fast"]
period_ns = 1.25

[[timing.clock]]
name = ["clk_core"]
modes = ["slow"]
period_ns = 1.876

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
optional = true

[[timing.clock]]
name = ["clk_ring"]
modes = ["fast", "slow", "shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0

# Uncertainty by mode: hold, setup
[[timing.clock]]
name = "*"
modes = ["fast"]
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["slow", "shift"]
uncertainty_ns = [0.008, 0.056]

# Port budgets by interface
[[timing.port]]
name = ["host*"]
modes = ["fast", "slow"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["phy*"]
modes = ["fast", "slow"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring*"]
modes = ["fast", "slow", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Functional ports while the chains shift, against the tester's clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets, mode straps and the forwarded core clock
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput in FAST with each cycle's requests on distinct channels
[[goal]]
figure = "bench_accepted_grequests_per_s"
min = 6.4

# Host port to PHY command port, empty queue and free bank
[[goal]]
figure = "bench_idle_latency_cycles"
max = 8

# Outline fixed at RTL freeze: die 208.116 x 131.760 um, 1.6:1, from the
# frozen netlist at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 27421.4
