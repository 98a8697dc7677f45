# Lookup partition settings

DESIGN_TOP := fls_part
RTL_EXCLUDE := rtl/fls.sv
SDC_FILE ?= sdc/fls_part_func.sdc
MACROS := fakeram_256x64

# Threads
# The partition's recorded runs (P18, P19) ran on ten threads. Placement and routes come out alike
# only at one thread count.
FLOW_THREADS := 10

# Synthesis
# LVT comes first, so flops and clock buffers take it. SLVT is added because the placed partition
# missed 1111 ps by 85 ps with LVT and RVT alone. It then took 14% of the cells, against the limit
# of 32%.
VT_FLAVOURS ?= LVT RVT SLVT
SYNTH_BLACKBOXES :=
CLOCK_PERIOD_PS := 1111

# Floorplan
# The side is a multiple of 0.432 um, the common pitch of the sites and the M5 tracks, so a
# mirrored copy at the top keeps its north pins on track. It is also a whole number of rows.
DIE_WIDTH ?= 133.92
DIE_HEIGHT ?= 133.92
CORE_MARGIN := 1.08
MACRO_HALO := 1.08
TAP_DISTANCE := 25

# Routing
MAX_ROUTING_LAYER := M6

# Scan
# All sixteen chains shift on the partition's clock pin.
SCAN_EXCLUDE :=
SCAN_FIRST_CHAIN := 0
SCAN_CHAIN_GROUPS := $(foreach chain,$(shell seq 16),own)

# Placement
# The die sets utilization, so the density only decides how closely the logic gathers by its pins
# and banks. Densities of 0.4 to 0.6 spread the arbiter's cones and lost 45 to 95 ps at placement.
PLACE_DENSITY ?= 0.70

# Hold margin
# The partition keeps the flow's 12 ps. Sign-off read +3.9 ps of hold on run P8; 18 ps took the
# hold buffers after the tree from 3,060 (6.6% of cell area) to 5,242 (10.7%, over the 10% limit).
HOLD_MARGIN_PS := 12
