# ------------------------------------------------------------------
# gap_port_split.limits.toml
# Sign-off limits of the split-ring gap_port partition
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.95

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

[[goal]]
figure = "bench_line_gbps"
min = 400.04

[[goal]]
figure = "bench_record_latency_cycles"
max = 10

# Outline at 2:1 and 46% of the placed area at RTL freeze,
# 141.48 x 71.82 um, with one row and one site of rounding
[[goal]]
figure = "die_area_um2"
max = 10204

# Power with the workload, about a quarter below release 1.3
[[goal]]
figure = "power_mw"
max = 12.4
