# Retry combiner top: register port, weight unit, pass sequencer, bus stations
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["out_*", "fb_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_replay_cycles"
max = 256

# outline at RTL freeze: eight slices at 54% start utilization, channels of
# at most 12 um, and the strips and margins of the floorplan, about 2:1
[[goal]]
figure = "die_area_um2"
max = 172000
