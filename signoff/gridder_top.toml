# Gridder top level: implementation side of the sign-off configuration
include = ["signoff/gridder_top.limits.toml", "signoff/gridder_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/gridder_top/1_synth.v"
odb = "build/gridder_top/6_final.odb"
gds = "build/gridder_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gridder_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gridder_top.shift.sdc"]

# hardened partitions
[[macro]]
name = "gridder_frontend"
lef = "build/gridder_frontend/gridder_frontend.lef"
gds = "build/gridder_frontend/6_final.gds"
lib = { slow = "build/gridder_frontend/gridder_frontend_slow.lib", typical = "build/gridder_frontend/gridder_frontend_typical.lib", fast = "build/gridder_frontend/gridder_frontend_fast.lib" }

[[macro]]
name = "gridder_tile"
lef = "build/gridder_tile/gridder_tile.lef"
gds = "build/gridder_tile/6_final.gds"
lib = { slow = "build/gridder_tile/gridder_tile_slow.lib", typical = "build/gridder_tile/gridder_tile_typical.lib", fast = "build/gridder_tile/gridder_tile_fast.lib" }

# PLL black box
[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { slow = "views/core_pll/core_pll_ss.lib", typical = "views/core_pll/core_pll_tt.lib", fast = "views/core_pll/core_pll_ff.lib" }
model = ["tb/gridder_pll_stimulus_pkg.sv", "views/core_pll/core_pll.sv"]

# memories, here and inside the partitions
[[macro]]
name = "fakeregfile_64x64"
model = ["views/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["views/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

[power]
workload = "test=workload,seed=1"

# The bump feed points are written by the power-grid stage; the committed
# copy must equal the one just built.
[[rebuilt]]
committed = "signoff/gridder_top.sources.toml"
built = "build/gridder_top/3_pdn.sources.toml"
