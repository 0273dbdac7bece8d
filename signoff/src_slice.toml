include = "signoff/src_slice.limits.toml"
design = "designs/src_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/src_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/src_slice.shift.sdc"]

[files]
synth = "build/src_slice/synth.v"
odb = "build/src_slice/final.odb"
gds = "build/src_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macro/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode bypasses reset synchronizers and clock muxes, and the slice has neither; the port stays so that every slice takes the top's scan interface"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops at the floorplan and two chains are stitched by location after placement, each through a buffer at its scan pins; the RTL leaves scan_in unread and ties scan_out low"

# The clock pin is driven by a leaf buffer of the top's tree.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Port budgets, derived from the top's floorplan in the slice floorplan
# document. Every path across the slice's edge runs from a register to a
# register through the top's wiring.
[[timing.port]]
name = "det_*"
input_ns = [0.020, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ctl_*"
input_ns = [0.020, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
input_ns = [0.020, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wt_*"
input_ns = [0.020, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "st_sel*"
input_ns = [0.020, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "st_data*"
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "st_full"
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "st_busy"
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "st_short*"
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "nb_*"
input_ns = [0.020, 0.480]
output_ns = [-0.020, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In functional mode the scan ports are held to budgets of their own, and
# in shift mode to the 6 ns left after the top's half shift period and its
# wires.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.020, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
