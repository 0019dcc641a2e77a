# Chalcedony-TCE texture encoder macro, release 1.5 (power recovery at 1.485 GHz): the specification's limits.
kind = "block"
kit = "asap7"

# Planned size: about 80,000 placed instances; a ceiling of twice that.
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for static IR drop
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.2 }

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6734
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Port budgets by interface
[[timing.port]]
name = ["pix_*", "hist_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["enc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["frame_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Boundary drive and load, every port and mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and reuse latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_reuse_cycles_per_block"
max = 8.0

[[goal]]
figure = "search_lane_cycles_per_block"
value = "bench_search_cycles_per_block * bench_lanes"
max = 128.0

[[goal]]
figure = "bench_reuse_latency_cycles"
max = 22

# Outline of release 1.3, kept so that release 1.5 is a drop-in: die 208.98 x 104.49 um
[[goal]]
figure = "die_area_um2"
min = 21835.0
max = 21837.0

# Workload power at TT: at most 50 mW, against 66.05 mW for release 1.3
[[goal]]
figure = "power_mw"
max = 50.0
