# Top level settings

DESIGN_TOP := fls
SDC_FILE ?= sdc/fls_func.sdc
MACROS := fakeram7_256x256 fakeram_256x64

# Hardened partition
BLOCK_LEFS := build/fls_part/fls_part.lef
BLOCK_LIBS := build/fls_part/fls_part_slow.lib
FAST_BLOCK_LIBS := build/fls_part/fls_part_fast.lib
BLOCK_GDS := build/fls_part/final.gds
BLOCK_CLOCK := build/fls_part/reports/final_stat.txt
BLOCK_CHAINS := build/fls_part/scan_chains.txt

# Synthesis
# LVT comes first, so flops and clock buffers take it. SLVT is added because the multicast
# scheduler's loop across the eight lanes missed 1111 ps by 194 ps with LVT and RVT alone; with
# SLVT it missed by 16 ps, and SLVT took 8% of the top's cells against the limit of 32%.
VT_FLAVOURS ?= LVT RVT SLVT
SYNTH_BLACKBOXES := fls_part
SYNTH_KEEP_REGISTERS := capture_count
CLOCK_PERIOD_PS := 1111

# Floorplan
# The die is two 133.92 um partitions, the vertical arm and two 5 um edge margins wide, and two
# partitions, the 10.8 um horizontal arm and two margins high. The plan's first estimate of the
# vertical arm was 96 um. Its standard cells fill only about a quarter of the arm, but the global
# route of run T5 overflowed most in the arm, along the macro columns and in the channel between
# them, where the partitions' inner pins and the macros' pins meet, so the arm is 120 um. The
# horizontal arm stays under the specification's 12 um: the partitions' pins put its height on a
# 2.16 um grid, and 12.96 um is the next step.
DIE_WIDTH ?= 398
DIE_HEIGHT ?= 289.84
CORE_MARGIN := 1.08
MACRO_HALO := 1.08
TAP_DISTANCE := 25

# Routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# First pass
# The top goes on to detailed routing with up to 2,000 global overflows and up to 60 ps of setup
# miss on global routes, and the detailed router stops after its fifth iteration after the first,
# so that a dirty first pass reaches a layout and a sign-off run within a working day. Bounded
# repair on global routes took run T7 from -231.7 to -48.6 ps. The router's first iteration at
# the top takes about half an hour on 14 threads (run T8).
ROUTE_MAX_OVERFLOW := 2000
ROUTE_MAX_SETUP_MISS_PS := 60
DETAILED_ROUTE_END_ITER := 5

# Global route in rounds of five
# Each of the global router's extra iterations took one to two minutes at the top, and after each
# round with overflow left it takes the non-default rule off a clock net and starts the round
# again. Rounds of 20 had not ended after 50 minutes. Rounds of 5 ended after four such restarts
# with 999 overflows in 11 minutes, which detailed routing can take (run T6).
# Repair on global routes and the second global route took run T7 over an hour (hold repair alone
# about half an hour, single-threaded), so the first pass routes globally once and leaves timing
# open: run T8 read -148.9 ps of setup and -41.4 ps of hold on its global routes. Timing repair on
# the routed top (ECO_REPAIR) has not been run yet.
GLOBAL_ROUTE_ITERATIONS := 5
ROUTE_REPAIR := 0

# No timing ECO at the top yet
ECO_REPAIR := 0

# Clock repeaters
# The tree's long branches across the cross and the clock controller's wires from the south-west
# corner get a buffer about every 40 um (cts.tcl).
CLOCK_REPEATER_UM := 40
CLOCK_REPEATER_PATTERN := u_clocks.*

# Scan
# The clock controller's flops build the slot clocks and stay out of the chains. Chains 64 to 79
# shift four to a slot. The link status flops shift in slot 0 on a branch of their own, so they
# ride behind a lockup latch at the end of chain 67.
SCAN_EXCLUDE := u_clocks.*
SCAN_FIRST_CHAIN := 64
SCAN_CHAIN_GROUPS := slot0 slot0 slot0 slot0:ls $(foreach slot,1 2 3,$(foreach chain,1 2 3 4,slot$(slot)))

# Placement
PLACE_DENSITY ?= 0.60
