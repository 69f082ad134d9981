# Shoreline-MVU tile: limits from the specification
kind = "block"
kit = "asap7"

# planned 25,000 cells at four lanes; ceiling at twice that
cells = 50000

[limits]
# static drop shared out: 0.5% inside the tile, 1.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# frozen outline: 59.616 x 84.240 um
[[goal]]
figure = "die_area_um2"
max = 5022.1
