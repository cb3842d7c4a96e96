# Colugo-RSU top level: the specification's limits.
kind = "block"
kit = "asap7"

# Ceiling: twice the top's own planned 14,000 cells (tiles and SRAMs are macros here)
cells = 28000

[limits]
# Static drop at the top; the tile keeps 1.0% of the 3% per rail
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 0.889

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

# Control ring clock, functional, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.120]

# Operand port from the operand collector, neighbor adjacent
[[timing.port]]
name = ["operand_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Result port to the writeback crossbar, farther away
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# Control ring, on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every other port in functional mode (clocks, resets, scan)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained throughput: cycles between accepted warps, INT32 chained scans included
[[goal]]
figure = "bench_warp_interval"
max = 2.0

# Chained FP32 scan: cycles between accepted warps of one chain
[[goal]]
figure = "bench_fp_chain_interval"
max = 4.0

# Accept to result valid without stalls, in cycles
[[goal]]
figure = "bench_latency_cycles"
max = 28

# Outline fixed at RTL freeze: 367.740 x 277.020 um, about 4:3, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 101872
