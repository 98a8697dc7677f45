# Top level settings

DESIGN_TOP := fls
SDC_FILE ?= sdc/fls_func.sdc
MACROS := fakeram7_256x256 fakeram_256x64

# Threads
# The top's recorded runs (T44 to T50) ran on twelve threads. Placement and routes come out alike
# only at one thread count.
FLOW_THREADS := 12

# Hardened partition
BLOCK_LEFS := build/fls_part/fls_part.lef
BLOCK_LIBS := build/fls_part/fls_part_slow.lib
FAST_BLOCK_LIBS := build/fls_part/fls_part_fast.lib
BLOCK_GDS := build/fls_part/final.gds
BLOCK_CLOCK := build/fls_part/block_clock.txt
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

# Channel mouths
# The global placer keeps its cells 3 um either side of the line where the channel between the
# macro columns meets the horizontal arm (floorplan.tcl).
CHANNEL_MOUTH_UM := 3

# Bound on the detailed router
# Run T30's route fell to 166 violations after iteration 4 and stalled at 118 from iteration 7 to 9,
# each iteration after the fourth taking about 3 minutes on fourteen threads, so the top stops after
# iteration 12 (about 95 minutes) whatever is left.
DETAILED_ROUTE_END_ITER := 12

# Partition edges in the global router's grid
# Run T30's detailed route left 46 shorts between top wires and the obstructions of the west
# partitions, all within the 0.57 um GCell column that holds their east edge, of which 0.114 um lay
# outside the partition; the east partitions, with 0.204 um outside, had none. The floorplan steps
# a partition until at least 0.2 um of its edge's GCell lies outside it.
ROUTE_EDGE_FREE_UM := 0.2

# Routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# Limits of global routing
# Detailed routing starts only from a global route without overflow. A setup miss of up to 60 ps
# on global routes may go on, since extracted routes read 20 to 45 ps better at this kit and the
# ECO stage repairs the rest.
ROUTE_MAX_OVERFLOW := 0
ROUTE_MAX_SETUP_MISS_PS := 60

# Global route in rounds of five
# Each of the global router's extra iterations took one to two minutes at the top, and after each
# round with overflow left it takes the non-default rule off a clock net and starts the round
# again. Rounds of 20 had not ended after 50 minutes. Rounds of 5 ended after four such restarts
# with 999 overflows in 11 minutes (run T6).
# Without repair on global routes run T8 read -148.9 ps of setup and -41.4 ps of hold there, and
# its routed layout failed the slew limit at 487 pins, since nothing after the tree repaired slew.
# Repair on global routes took run T7 from -231.7 to -48.6 ps, in over an hour with its second
# global route (hold repair alone about half an hour, single-threaded).
# With the cross opened up, run T13's first global route ended with 20 overflows after rounds of
# five, in 18 minutes. Rounds of 20 had not ended T14's first global route after 48 minutes, so the
# rounds stay at five.
GLOBAL_ROUTE_ITERATIONS := 5
ROUTE_REPAIR := 1

# Clearing the last overflow
# Run T19's route after repair left 7 overflows at the inner corners of the multicast macros'
# channel, where the macros' pins meet the arm's nets. A route of 20 iterations on the repaired
# netlist left none; one of 10 left 20.
GLOBAL_ROUTE_CLEAR_ITERATIONS := 20

# A second repair round on global routes
# With the clock controller's ring open, run T30's repair route left no overflow and so no clearing
# route, and its one repair round ended at -55.8 ps of setup; the round after T26's clearing route
# had taken -99.8 ps to -2.2 ps. The top repairs again wherever setup still misses.
ROUTE_REPAIR_ROUNDS := 2

# M7 over the partitions
# The global router reserves most of M7 over a partition, where the headers of the southern
# partitions run (global_route.tcl), so the top gives M7 its full capacity.
ROUTE_LAYER_ADJUSTMENTS := M7 0

# Side columns beside the partitions
# They hold no cell (floorplan.tcl), and a wire there only runs round a partition, as the header
# wires of run T35's second global route did on M3 and M5 (flow/fls/global_route.tcl). Closed, and
# with the repair's routes incremental so that no second route of every net follows the first
# (global_route.tcl), T35's tree ended its global route stage with 17 long M3 and M5 guides of the
# southern partitions' header nets (T35: 117), none in the side columns, no overflow, setup -0.0 ps
# and hold +17.0 / +12.0 ps (run T38).
ROUTE_SIDE_CLOSED_LAYERS := M2 M3 M4 M5 M6

# Header wires to the southern partitions
# They run straight on M7 over the northern partitions from their port buffers, unbuffered
# (specification, Pin sides), with a x4 port buffer for the 150 um (specification, Partition port
# budgets). Repair had buffered them through the vertical arm (run T33).
DIRECT_NET_PINS := u_part2/hdr_* u_part3/hdr_*
DIRECT_NET_DRIVER := BUFx4f_ASAP7_75t_L

# Timing ECO at the top
# The ECO stage reroutes only the nets that it changes and holds every other net (flow/eco.tcl). On
# run T30's routed top it repaired slew at 43 nets and setup from -67.6 to +0.2 ps on extracted
# wires with 71 new, resized or moved cells, and routed their 170 nets and 123 free ones over them
# to no violation in 10 iterations, 28 minutes on four threads.
ECO_REPAIR := 1
# Its repair times the func constraints only. Run T30's sign-off read port input hold up to 7.8 ps
# lower in capture than in func on the same ports (deq_strobe[3] at SS: +7.8 ps in func, 0.0 ps in
# capture; cfg_data[3]: +4.9 and -1.4 ps), so the top repairs func hold to 10 ps.
# Run T35's sign-off then missed hold by 0.35 ps in capture at FF (hdr_data[851] to
# u_part2/hdr_data[83]) where the flow read +8.0 ps: its reference register for the port budgets
# arrived 8.3 ps later at FF than sign-off's, which times one corner a session. The stage moves
# the ports' minimum input delays by that (flow/port_hold.tcl). A margin of 20 ps instead had the
# capture pass on T35's routed layout add 4,361 hold buffers, so the margin stayed at 10 ps.
# Each new buffer's nets are rerouted beside held ones, and on run T43 (T42's routed layout) the
# route of the stage's 190 capture hold buffers and its slew buffers left 12 more violations than
# the routed layout, among the multicast macros. Run T44's sign-off missed hold only at one port in
# capture (-1.97 ps at FF), with +0.5 ps in func and +6.0 ps in shift, so the margin is 5 ps, that
# of the threshold swap pass.
ECO_HOLD_MARGIN_PS := 5
# Run T35's ECO read -7.1 ps of setup once routed and extracted, where its repair, run again on
# T35's routed layout, reads +1.1 ps on estimates (run T37). The top therefore repairs setup to
# 5 ps, which read +5.5 ps there. With every failing endpoint a call (-repair_tns 100) rather than
# a tenth, as in the earlier stages, that repair stopped on the global router's GRT-0703.
ECO_SETUP_MARGIN_PS := 5
# On run T38's routed layout that repair read +9.8 ps on estimates and -15.4 ps once its 1,098 nets
# were routed and extracted (-12.4 ps before), on the multicast scheduler's loop from the lanes'
# served_q to gen_choose's payload and row registers, so the stage kept the routed layout and
# repaired nothing. The new buffers' nets were timed on placement estimates, so the top's ECO
# repairs setup by resizing and Vt swaps alone. On run T42's routed layout that repair read +5.3
# ps on estimates and -25.2 ps once its nets were routed and extracted (-38.4 ps before). Repaired
# to 25 ps at every missing endpoint (-repair_tns 100), its route stopped twice in the router's
# guide processing (an access pattern index out of range), so the margin stays at 5 ps with the
# stock share of endpoints, and the Vt swap pass below takes setup further.
# On run T44 the swap pass alone took the routed layout's setup from -35.1 ps to +5.7 ps in its
# func session (sign-off +11.6 ps in func and +6.1 ps in capture) and moved no wire, where a resize
# moves pins and reroutes the cell's nets. The stage therefore leaves setup to that pass.
ECO_SETUP_REPAIR := 0
# On run T45 (T44's routed layout) the stage's slew repair put 80 buffers on 69 nets, among them a
# BUFx12f (wire20448) at the start of _10111_, a 52 um net from the link load's picks. Rerouted
# among the held nets, the wire after it took 400 ps and the stage read -94.3 ps of setup, so it
# kept the routed layout. 30 of T44's 87 slew misses (sign-off, SS) lie on four placement buffers'
# nets of 34 to 53 loads in the multicast macros' channel, whose slews (up to 358 ps) come from
# their wires: a swap of the drivers to SL took them down by 12 ps only. The top's slew misses are
# left open, and the stage repairs hold and the router's violations.
ECO_SLEW_REPAIR := 0
ECO_SETUP_REPAIR_ARGS := -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
# Sign-off also times capture and shift. Run T32's sign-off missed hold by 2.9 ps in capture at FF
# and by 6.6 ps in shift at FF (scan_in[64]), which func does not time, so the stage repairs hold
# in both to the same margin.
ECO_MODE_SDC_FILES := sdc/fls_capture.sdc sdc/fls_shift.sdc
# The top's routed layout needed eleven iterations to end at one violation (run T32), and the ECO's
# route of T32's 1,022 changed and free nets read 7,596 violations after its first iteration.
# On run T47 the route of 501 nets read 221 violations after its first pass, 35 to 32 up to its 16th
# iteration, then 40, 19, 13 and 5 in its 17th to 20th, all at the western partitions' east pin
# edges, so the bound is 40.
ECO_ROUTE_END_ITER := 40
# Run T47's sign-off found three shorts of tbl_bitmap[19] with u_part0's obstruction at its pins on
# M5 and M6 (x 139.8 um, y 180.0 and 154.7 um), as on T44, where the router reported none of them.
ECO_REROUTE_NETS := tbl_bitmap[19]
# The ECO stage's route of T42's repair left 27 router violations against the routed layout's 15,
# so the stage kept the routed layout. A pass of threshold swaps moves no wire, so it follows the
# stage in each sign-off mode (flow/vt_eco.tcl): setup misses take SL, and hold misses at ports a
# slower flavour, each within a guard band of the other check.
VT_ECO_SDC_FILES := sdc/fls_func.sdc sdc/fls_capture.sdc sdc/fls_shift.sdc
VT_ECO_SETUP_MARGIN_PS := 5
VT_ECO_HOLD_MARGIN_PS := 5
VT_ECO_GUARD_PS := 10

# Clock distribution
# The clock controller stands at the centre of the cross, in the horizontal arm between the macro
# columns, so the slot roots lie about 130 um from every partition's clock pin. The trunks from the
# clock ports and every line from a slot root to a partition pin or a register tap take a BUFx12f
# about every 120 um, and taps stand at the centres of 60 um tiles (specification, Clock
# distribution).
CLOCK_CONTROL_BOX := 193.536 141.48 204.336 145.8
CLOCK_CONTROL_CELLS := u_clocks.*
# The global placer keeps its cells out of the box and a ring of this width round it (clock_fence.tcl).
CLOCK_CONTROL_RING_UM := 2
CLOCK_ROOT_CELLS := u_clocks.*root_mux.u_mux
CLOCK_TAP_UM := 60
CLOCK_LINE_UM := 120
CLOCK_REPEATER_UM := 120
CLOCK_REPEATER_PATTERN := u_clocks.*

# Hold in shift
# The scan inputs have a hold check only in shift, which the flow's func constraints don't time, so
# the tree stage repairs hold once more with the shift constraints (flow/shift_hold.tcl).
SHIFT_SDC_FILE := sdc/fls_shift.sdc
# Run T30's routed layout missed shift hold by 27.5 ps at scan_in[72], which the pass had met on the
# tree with its 12 ps margin, so the scan inputs get 30 ps more there.
SHIFT_INPUT_HOLD_MARGIN_PS := 30

# Scan
# The clock controller's flops build the slot clocks and stay out of the chains. Chains 64 to 83
# shift five to a slot, since a slot holds up to 1,906 flops and a chain at most 400. The link
# status flops shift in slot 0 on a branch of their own, so they ride behind a lockup latch at the
# end of chain 67.
SCAN_EXCLUDE := u_clocks.*
SCAN_FIRST_CHAIN := 64
SCAN_CHAIN_GROUPS := slot0 slot0 slot0 slot0:ls slot0 $(foreach slot,1 2 3,$(foreach chain,1 2 3 4 5,slot$(slot)))

# Placement
PLACE_DENSITY ?= 0.60
