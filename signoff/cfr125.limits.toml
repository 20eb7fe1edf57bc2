# Almada-CFR hard macro, 125 MHz grade, the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

# power of the functional clock at the typical corner, on the whole workload run
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk, functional at 125 MHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.27]

# clk, scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# composite in and out, upconverter and predistorter adjacent
[[timing.port]]
name = ["cin_*", "cout_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

# packet port and burst strobe, controller across the die
[[timing.port]]
name = ["pkt_*", "burst_strobe"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

# status
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 20

# any other port in functional mode takes the tightest budgets above
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latencies of the sustained hopping workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 550

[[goal]]
figure = "bench_peak_to_tap_cycles"
max = 32

[[goal]]
figure = "bench_rebuild_cycles"
max = 1600

# outline of the 112 MHz grade, 3,040 x 1,900 um, kept so that the macro fits the same chip floorplan
[[goal]]
figure = "die_area_um2"
max = 5776000

# power on the workload's activity at the typical corner, no more than the 112 MHz grade drew (78.2 mW)
[[goal]]
figure = "power_mw"
max = 78.0

# the whole workload run of 42,850 cycles at 8.0 ns, so that no window of it stands for the power
[[goal]]
figure = "workload_ns"
min = 340000
