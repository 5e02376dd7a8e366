# Cleome-MVR sign-off limits, from the block specification

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 instances; the ceiling is twice that
cells = 100000

[limits]
# 3% of the supply at 1.25 times the workload's power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 1.2
fakeram_256x64     = 0.9

# Clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "shift_clk*"
modes          = ["shift", "capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift", "capture"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.030]

# West ports

[[timing.port]]
name      = "source_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "window_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "fetch_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.50]

# North ports

[[timing.port]]
name      = "band_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "decided_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# East ports

[[timing.port]]
name      = "result_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# South ports

[[timing.port]]
name      = "apb_p*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "test_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Throughput and latency, from the sustained workload's FIGURE lines

[[goal]]
figure = "search_cycles_times_positions"
value  = "bench_region_field_cycles * bench_positions_per_cycle"
max    = 2048

[[goal]]
figure = "bench_result_latency"
max    = 12

# Outline fixed at RTL freeze: 179.82 x 139.32 um die, 1.3:1 at 53% utilization

[[goal]]
figure = "die_area_um2"
min    = 25052
max    = 25053
