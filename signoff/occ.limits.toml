# Yoakum-OCC sign-off limits, from the specification

kind  = "block"
kit   = "asap7"
cells = 100000          # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3         # static drop on each supply net, at the stated macro powers

[routing]
top_layer        = "M7" # signals on M1 to M7
top_supply_layer = "M9" # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 1.2   # each data bank at full rate (estimate)
macro_mw.fakeram7_64x28 = 0.3   # each tag memory at full rate (estimate)

[timing]
max_delay_ns = 0.889    # any crossing or asynchronous input: one core period

# Clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk", "reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets, both directions of each interface

[[timing.port]]
name      = ["cin_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name      = ["vout_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports, and every port in shift mode

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# Throughput and latency from the testbench

[[goal]]
figure = "bench_clusters_per_cycle"
min    = 1.6

[[goal]]
figure = "bench_max_latency_cycles"
max    = 10

# Outline fixed at RTL freeze: 246.402 x 176.040 um (1.4:1, 46% starting utilization)

[[goal]]
figure = "die_area_um2"
min    = 43376
max    = 43377
