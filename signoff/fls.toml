# Quthing-FLS top level sign-off
include = ["signoff/fls.limits.toml", "signoff/fls_bumps.toml"]
design = "designs/fls.json"
# The top holds about 150,000 instances with its partitions, so every tool gets three times its time.
patience = 3

[files]
synth = "build/fls/1_synth.v"
odb = "build/fls/final.odb"
gds = "build/fls/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["sdc/fls_func.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/fls_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/fls_shift.sdc"]

# multicast table SRAMs
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# reachability bank SRAMs, inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# hardened lookup partition
[[macro]]
name = "fls_part"
lef = "build/fls_part/fls_part.lef"
gds = "build/fls_part/final.gds"
lib = { slow = "build/fls_part/fls_part_slow.lib", typical = "build/fls_part/fls_part_typ.lib", fast = "build/fls_part/fls_part_fast.lib" }

# crossings
# The chains' ends come first, so that the link status flop that ends chain 67 is taken here and
# not as a synchronizer's source.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan path: each scan output carries the last flop of its chain, and the tester reads it only while shifting on test_clk, against which the SDC times it in every mode"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan path: a partition's scan input feeds only the scan input of its chain's first flop, which scan_en holds off outside shift mode (the partition's Liberty view hides that mux)"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_status.ls_up_q", "u_link_status.sample"]
reason = "each link status bit and the sample toggle is an independent level, taken into the core by its own two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ls_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken into its domains by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ls_rst_n"]
modes = ["capture", "shift"]
reason = "the same reset synchronizers run on the test clocks, since test mode bypasses no reset"

[[crossing]]
scheme = "static"
from = ["capture_count"]
reason = "loaded only through the scan chains while shifting, and still while the link status capture controller reads it"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan enable changes only while the slot clocks are stopped, and reaches each clock gate through a two-flop synchronizer"

# structure
[[allow]]
what = "constant_output"
names = ["pick_src[4]", "pick_src[5]", "pick_src[10]", "pick_src[11]", "pick_src[16]", "pick_src[17]", "pick_src[22]", "pick_src[23]", "pick_src[28]", "pick_src[29]", "pick_src[34]", "pick_src[35]", "pick_src[40]", "pick_src[41]", "pick_src[46]", "pick_src[47]"]
reason = "the top two bits of each lane's global source link are the partition index of that lane"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_67"]
reason = "lockup latch of chain 67, where the link status flops follow the slot 0 flops on their own clock branch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# power
# The supply bumps are the [power.sources] table in signoff/fls_bumps.toml,
# which "make LEVEL=fls bumps" generates from the top's power grid.
