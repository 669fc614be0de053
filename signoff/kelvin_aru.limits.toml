# Kelvin-ARU limits

kind = "block"
kit = "asap7"
# ceiling: twice the first estimate of 50,000 cells; synthesis gives about 59,400
cells = 100000

[limits]
# 3% at 1.25 times the peak workload; static drop is linear in current
ir_drop_pct = 2.4

[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# functional interfaces
[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "dn_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_128x64 = 2.0

# throughput, from the workload run
[[goal]]
figure = "bench_beats_per_kilocycle"
min = 1000

# latency bounds, from the workload run
[[goal]]
figure = "bench_port_latency_cycles"
max = 8

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 24

# fourteen macros: 10 x 361.15 um2 and 4 x 702.24 um2
[[goal]]
figure = "macro_area_um2"
min = 6420

# outline frozen at RTL freeze: die 219.51 x 146.34 um (3:2), core 215.19 x 142.02 um at 52%
[[goal]]
figure = "die_area_um2"
max = 32124
