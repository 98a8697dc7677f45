# Quthing-FLS lookup partition sign-off
include = "signoff/fls_part.limits.toml"
design = "designs/fls_part.json"

[files]
synth = "build/fls_part/1_synth.v"
odb = "build/fls_part/final.odb"
gds = "build/fls_part/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["sdc/fls_part_func.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/fls_part_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/fls_part_shift.sdc"]

# bank SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# multicast table SRAMs of the surrounding top, needed by the bench only
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Port budgets, as the partition's constraints give them. Each is the top's
# share of the cycle outside the partition, from the top registers and the
# floorplan's wire lengths.
[[timing.port]]
name = ["hdr_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["hdr_*"]
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["level", "eligible"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["rst_sync_n", "part_index", "tbl_*", "mcr_credit"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pick_*", "mcr_valid", "mcr_group", "mcr_src", "mcr_tag"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# Runs at the partition's own ports
[[extra_bench]]
top = "fls_part_tb"
files = ["tb/fls_part_tb.sv"]
plusargs = ["+test=tbl_reset", "+test=arb_load", "+test=arb_wrap"]
