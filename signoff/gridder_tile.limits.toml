# Accumulator tile, placed four times: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# outline at 52% utilization (cells, taps and banks over the core), on the 2.16 um die grid
[[goal]]
figure = "die_area_um2"
max = 8951
