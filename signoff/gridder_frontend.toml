# Front end: implementation side of the sign-off configuration
include = "signoff/gridder_frontend.limits.toml"
design = "designs/gridder_frontend.json"

[files]
synth = "build/gridder_frontend/1_synth.v"
odb = "build/gridder_frontend/6_final.odb"
gds = "build/gridder_frontend/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gridder_frontend.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gridder_frontend.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["views/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/macros/fakeram7_256x32.sv"]

# memories elsewhere in the top, for the testbench
[[macro]]
name = "fakeregfile_128x64"
model = ["views/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/macros/fakeregfile_64x64.sv"]

# Port budgets: the visibility pins sit right outside, the rest is a flop in the top or a tile
[[timing.port]]
name = "vis_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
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

# clock crossings of the input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_read.read_binary_q[3]_reg", "u_fifo_read.read_pointer[*]_reg"]
to = ["u_fifo_write.g_read_sync[*].u_sync.stage_q[*]_reg"]
gated_by = ["ctl_fabric_hold"]
reason = "Gray read pointer into the fabric side, two stages, cleared by the fabric side's crossing hold"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.write_binary_q[3]_reg", "u_fifo_write.write_pointer[*]_reg"]
to = ["u_fifo_read.g_write_sync[*].u_sync.stage_q[*]_reg"]
gated_by = ["ctl_core_hold"]
reason = "Gray write pointer into the core side, two stages, cleared by the core side's crossing hold"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_write.g_entry[*].entry_q[*]_reg"]
to = ["u_issue.drain_wait_q_reg", "u_issue.record[*]_reg", "u_issue.record_last_reg"]
reason = "FIFO entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["u_fifo_write.*", "ctl_tlast_taken_reg"]
to = ["scan_out"]
reason = "the last flop of a scan chain drives scan_out, which carries data only while shifting on the one scan clock; chains are stitched by placement, and these are the fabric-side flops that end one in this layout"
