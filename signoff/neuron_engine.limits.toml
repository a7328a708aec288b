# Orchha-NE neuron engine: the specification's limits
kind = "block"
kit = "asap7"

# planned size: the estimate of about 50,000 placed cells
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# each SRAM macro draws 2.5 mW in the drop analysis
[power]
macro_mw = { fakeram7_256x32 = 2.5, fakeram_256x64 = 2.5 }

# core clock, 900 MHz; the router's flit clock is the same clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# synapse stream, north edge
[[timing.port]]
name = ["syn_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# router ports, west edge
[[timing.port]]
name = ["rt_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# timestep controls and reset from the core controller
[[timing.port]]
name = ["ts_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# scan ports in functional mode, held to the router's budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# neighbouring tile's port buffer and an abutment wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# a 20-microword model on every lane: 256 x 20 cycles plus fill
[[goal]]
figure = "bench_timestep_cycles"
max = 5200

# outline fixed at RTL freeze: a 2:1 die of 203.472 x 103.680 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 21096
