# Four-track slice, hardened and placed eight times in the top
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_64x64 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: 54% start utilization (cells, taps and macros over the core)
[[goal]]
figure = "die_area_um2"
max = 14200
