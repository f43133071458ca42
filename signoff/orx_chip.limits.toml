# ----------------------------------------------------------------------
# orx_chip.limits.toml  Sign-off limits of the receiver chip
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                  # twice the planned 33,000 instances

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------
# Power grid, routing and decks
# ----------------------------------------------------------------------
[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the workload power; static drop scales with current

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------
[timing]
max_delay_ns = 8.0             # crossings and asynchronous ports, below one core period

# ----------------------------------------------------------------------
# Clocks, functional mode
# ----------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.474         # 118 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "out_clk"
modes          = ["func"]
period_ns      = 33.896        # core clock divided by four
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "smp_clk"
modes          = ["func"]
period_ns      = 40.0          # 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 100.0         # 10 MHz
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------
# Clocks, scan modes
# ----------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["shift", "capture"]
period_ns      = 40.0          # 25 MHz on the core clock pad
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "out_clk"
modes          = ["shift", "capture"]
period_ns      = 160.0
uncertainty_ns = [0.05, 0.25]
optional       = true

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [2.0, 18.0]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 15.0]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 45.0]
output_ns = [0.0, 50.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 10000.0           # 10 pF board load on every output pad

# ----------------------------------------------------------------------
# Throughput at two FFT lanes, from the sustained workload run
# ----------------------------------------------------------------------
[[goal]]
figure = "bench_block_cycles"
max    = 24000

[[goal]]
figure = "bench_candidate_cycles"
max    = 21000

# ----------------------------------------------------------------------
# Outline at RTL freeze: 53% core utilization
# ----------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 10202000              # 3,194 um square die around a 2,480 um core
