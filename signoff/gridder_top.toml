# Gridder top level: implementation side of the sign-off configuration
include = ["signoff/gridder_top.limits.toml", "signoff/gridder_top.sources.toml"]
design = "$design_file"
patience = 4

# tests/terms/bench_terms.sh names a copy with another TERMS
[vars]
design_file = "design.json"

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

# clock crossings at the top
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bridge_core.acknowledge_q_reg", "u_control.u_bridge_fabric.request_q_reg", "u_control.u_core_reset.acknowledge_q_reg", "u_control.u_reset_ctrl.hold_q_reg", "u_control.u_reset_ctrl.reset_request_q_reg", "u_core_ctrl.core_ready_reg", "u_pll.lock"]
reason = "bridge request and acknowledge, reset handshake levels, core ready and PLL lock, each one bit into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_control.u_core_reset.u_pin_sync.stage_q[*]_reg"]
reason = "the core reset pin, asynchronous to the core clock, into its pin synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_drain_ctrl.write_pointer[6]_reg", "u_drain_ctrl.write_pointer_gray[*]_reg"]
to = ["u_drain_output.g_write_sync[*].u_sync.stage_q[*]_reg"]
gated_by = ["u_control.service_reg"]
reason = "Gray write pointer of the drain FIFOs into the fabric side (its top bit is the binary one), two stages, cleared while the fabric side is out of service"

[[crossing]]
scheme = "synchroniser"
from = ["u_drain_output.read_pointer[6]_reg", "u_drain_output.read_pointer_gray[*]_reg"]
to = ["u_drain_ctrl.g_read_sync[*].u_sync.stage_q[*]_reg"]
gated_by = ["u_control.u_core_reset.down_q_reg", "u_control.u_core_reset.u_hold_sync.stage_q[1]_reg"]
reason = "Gray read pointer of the drain FIFOs into the core side (its top bit is the binary one), two stages, cleared while the core is down or holds its crossings"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge_core.data_q[*]_reg"]
to = ["u_control.u_slave.hrdata_q[*]_reg"]
reason = "read data held by the bridge's core half, taken by the slave only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge_fabric.write_q_reg", "u_control.u_bridge_fabric.sel_q[*]_reg", "u_control.u_bridge_fabric.index_q[*]_reg", "u_control.u_bridge_fabric.wdata_q[*]_reg"]
to = ["u_control.u_bridge_core.write_q_reg", "u_control.u_bridge_core.sel_q[*]_reg", "u_control.u_bridge_core.index_q[*]_reg", "u_control.u_bridge_core.data_q[*]_reg"]
reason = "request fields held by the bridge's fabric half, taken by the core half only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan data into the heads of the top's chains and the partitions' chains: with its setup false in functional mode it counts as asynchronous, and it carries data only while shifting on the one scan clock"

# inputs that the design leaves unread by its specification
[[allow]]
what = "unread_input"
names = ["vis_tdata[72]", "vis_tdata[73]", "vis_tdata[74]", "vis_tdata[75]", "vis_tdata[76]", "vis_tdata[77]", "vis_tdata[78]", "vis_tdata[79]", "vis_tdata[80]", "vis_tdata[81]", "vis_tdata[82]", "vis_tdata[83]", "vis_tdata[84]", "vis_tdata[85]", "vis_tdata[86]", "vis_tdata[87]", "vis_tdata[88]", "vis_tdata[89]", "vis_tdata[90]", "vis_tdata[91]", "vis_tdata[92]", "vis_tdata[93]", "vis_tdata[94]", "vis_tdata[95]", "vis_tdata[96]", "vis_tdata[97]", "vis_tdata[98]", "vis_tdata[99]", "vis_tdata[100]", "vis_tdata[101]", "vis_tdata[102]", "vis_tdata[103]", "vis_tdata[104]", "vis_tdata[105]", "vis_tdata[106]", "vis_tdata[107]", "vis_tdata[108]", "vis_tdata[109]", "vis_tdata[110]", "vis_tdata[111]", "vis_tdata[112]", "vis_tdata[113]", "vis_tdata[114]", "vis_tdata[115]", "vis_tdata[116]", "vis_tdata[117]", "vis_tdata[118]", "vis_tdata[119]", "vis_tdata[120]", "vis_tdata[121]", "vis_tdata[122]", "vis_tdata[123]", "vis_tdata[124]", "vis_tdata[125]", "vis_tdata[126]", "vis_tdata[127]"]
reason = "bits 127 to 72 of the visibility record are reserved (interface document, visibility input) and are not stored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and reads only HTRANS[1], which tells a transfer from IDLE and BUSY"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the top's scan chains, where a chain passes from one clock branch to another; transparent while the launching flop's clock is low, they hold each bit for half a shift cycle"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# faults that only another size of TERMS shows
[[fault]]
name = "taylor_term3_real"
patch = "tests/faults/taylor_term3_real.patch"
command = "bash tests/terms/bench_terms.sh 4"
says = "fail terms 4"

[power]
workload = "test=workload,seed=1"

# The bump feed points are written by the power-grid stage; the committed
# copy must equal the one just built.
[[rebuilt]]
committed = "signoff/gridder_top.sources.toml"
built = "build/gridder_top/3_pdn.sources.toml"
