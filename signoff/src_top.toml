include = "signoff/src_top.limits.toml"
design = "designs/src_top.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/src_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/src_top.shift.sdc"]

[files]
synth = "build/src_top/synth.v"
odb = "build/src_top/final.odb"
gds = "build/src_top/final.gds"

[[macro]]
name = "src_slice"
lef = "build/src_slice/abstract/src_slice.lef"
gds = "build/src_slice/final.gds"
lib = { slow = "build/src_slice/abstract/src_slice_SS.lib", typical = "build/src_slice/abstract/src_slice_TT.lib", fast = "build/src_slice/abstract/src_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macro/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["fb_data[0]", "fb_data[1]"]
reason = "the weight unit classes a track's flipped-bit count at 4, 16 and 64, so the count's two low bits never change the class, and synthesis drops them"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register port's four-phase request, an outside pin in the reg_clk domain, taken into clk by u_register_access.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
reason = "launched no later than reg_req and held by the master until reg_ack rises; the core takes them at the eighth core edge after the request synchronizer's first stage took reg_req, and the SDC bounds them from their launching reg_clk edge to that edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_access.ack_level"]
reason = "the core's acknowledge level, taken into reg_clk by u_register_port.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_ack_sync.q"]
reason = "the port's synchronized acknowledge, taken back into clk by u_register_access.u_seen_sync so that the core knows whether a write in flight at a core reset was acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_register_access.ack_rdata"]
reason = "read data held while the acknowledge is up; reg_rdata loads it on the edge that the synchronized acknowledge selects"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, each taken through its own reset synchronizer"
