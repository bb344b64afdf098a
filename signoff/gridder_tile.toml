# Accumulator tile: implementation side of the sign-off configuration
include = "signoff/gridder_tile.limits.toml"
design = "designs/gridder_tile.json"

[files]
synth = "build/gridder_tile/1_synth.v"
odb = "build/gridder_tile/6_final.odb"
gds = "build/gridder_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gridder_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gridder_tile.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/macros/fakeregfile_128x64.sv"]

# memories elsewhere in the top, for the testbench
[[macro]]
name = "fakeram7_256x32"
model = ["views/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["views/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/macros/fakeregfile_64x64.sv"]

# Port budget: every port is a flop inside and a flop in the top's branch stage, 40% of the period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

[power]
workload = "test=workload,seed=1"

[[allow]]
what = "unread_input"
names = ["bcast_first"]
reason = "bcast_first marks the first tap of a visibility for the tile's latency assertion only; synthesis removes that pipeline, so the netlist never reads the port"
