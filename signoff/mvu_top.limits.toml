# Shoreline-MVU engine: limits from the specification
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; ceiling at twice that
cells = 28000

[limits]
# static drop shared out: 0.5% inside the tile, 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken at 3 mW: its Liberty gives about 2.4 mW with the clock
# running (1.345 pJ a clock edge, 0.13 mW leakage), so 0.6 mW is added
[power.macro_mw]
fakeram_256x64 = 0.6

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# configuration ring, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# activation and bias stream, whose router is far away
[[timing.port]]
name = ["act_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# weight stream
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# result stream
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# configuration ring
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports, 40% of the clock in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# functional ports during scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port and clock
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained throughput: 16 tiles x 4 lanes, one 128-row block for four tokens in 512 cycles
[[goal]]
figure = "bench_fma_per_cycle"
min = 63.9

[[goal]]
figure = "bench_block_cycles"
max = 512

# frozen outline: 576.288 x 231.660 um
[[goal]]
figure = "die_area_um2"
max = 133503
