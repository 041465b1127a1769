# nulling_engine: the specification's limits

kind = "block"
kit  = "asap7"

# Planned size, about 52,000 cells; synthesis may hold 1.5 times that
cells = 52000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256    = 2.5
macro_mw.fakeregfile_128x64 = 1.2

# Clock: 1.1 GHz functional, 100 MHz scan shift
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode
[[timing.port]]
name     = ["pilot_*"]
modes    = ["func"]
input_ns = [0.0, 0.364]

[[timing.port]]
name      = ["weight_*"]
modes     = ["func"]
output_ns = [0.0, 0.455]
load_ff   = 10

[[timing.port]]
name      = ["cfg_*", "beam_*"]
modes     = ["func"]
input_ns  = [0.0, 0.409]
output_ns = [0.0, 0.409]

# Port budgets, scan shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Targets measured by the testbench
[[goal]]
figure = "bench_max_reestimate_cycles"
max    = 24000

[[goal]]
figure = "bench_max_rmw_cycles"
max    = 10

[[goal]]
figure = "bench_max_restore_cycles"
max    = 5

# Outline fixed at RTL freeze: 3:1, from 50% starting utilization
# (die 423.954 um x 144.180 um)
[[goal]]
figure = "die_area_um2"
max    = 61126
