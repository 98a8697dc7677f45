Top: partition edges clear of the router's edge cells, ECO stage on (T32)
=========================================================================

Run T30 left 118 detailed-router violations that stalled from iteration 7
on, and its sign-off failed slack, electrical, routing, drc and lvs (run
record: the clock controller's ring kept open, routed in detail). Its map
named two causes of the violations, and its timing reports two more of the
misses. Run T32 takes every fix that those reports justify into one rebuild
of the top by make from the floorplan, on P13's partition views:

.. list-table::
   :header-rows: 1

   * - T30's miss
     - Cause read from T30
     - Fix in T32
   * - 66 Rect Only on M5, 47 DRC markers (M5.AUX.3, M5.W.3, M6.W.3)
     - the clock lines' rule doubles the wire width to 0.048 um on M5, not
       a width of the kit's width table
     - rule at the minimum width with double spacing (6efaa2e; T31 took it
       through the global route only)
   * - 46 shorts with the partitions' obstructions, 2 LVS shorts
     - all within the 0.57 um GCell column that holds the pin edge of the
       west partitions, of which 0.114 um lay outside the partition (east
       partitions: 0.204 um, no short)
     - the floorplan steps a partition until at least 0.2 um of its edge's
       GCell lies outside it (``ROUTE_EDGE_FREE_UM``, 4858c4c): the west
       partitions move from x 5.616 to 6.048 um, 0.252 um outside
   * - shift hold -27.5 ps at ``scan_in[72]``
     - the scan inputs' minimum delay of 0 against the mean arrival of
       ``test_clk``; the tree stage's shift pass had met it with 12 ps
     - the shift pass asks the scan inputs for 30 ps more
       (``SHIFT_INPUT_HOLD_MARGIN_PS``, c4b2ecc); sign-off's constraints
       are unchanged
   * - setup -71.4 ps, slew at 14 pins, capture hold -1.4 ps
     - no repair on the routed layout (``ECO_REPAIR = 0`` at the top)
     - the ECO stage on at the top with func hold repaired to 10 ps
       (8e263fd, dec7414)

Floorplan, tree and global route
================================

``make LEVEL=fls NUM_CORES=10 groute`` at c4b2ecc, from T30's synthesis
netlist (the synthesis stage's inputs were unchanged). The floorplan's lines::

   floorplan: u_part2 at 6.048 4.32 R0
   floorplan: u_part3 at 258.984 4.32 MY
   floorplan: u_part0 at 6.048 149.04 R0
   floorplan: u_part1 at 258.984 149.04 MY

The shift pass at the tree stage::

   shift_hold: scan inputs' minimum delay -30 ps against -clock test_clk -reference_pin ...
   shift_hold: slow hold -111.9 ps before repair
   shift_hold: fast hold -92.5 ps before repair
   shift_hold: slow hold 12.8 ps, setup 326.5 ps after repair
   shift_hold: fast hold 11.6 ps, setup 651.9 ps after repair
   shift_hold: 454 hold buffers added

T30's pass added 151; the 303 more lie on the scan inputs' paths. The
global route stage::

   route: overflow 234, slow worst setup -107.9 ps, hold -4.7 ps before repair
   route: overflow 234, fast worst setup 237.2 ps, hold -9.4 ps before repair
   route: 234 overflow after repair, routing again with 20 iterations
   route: overflow 0, slow worst setup -152.0 ps before the incremental repair
   route: overflow 0

All 234 overflows of the first route belong to one net, ``net16963``, from
a placement buffer in the east margin (x 395.8 um) to link 24's dequeue
register in the vertical arm (x 254.4 um), routed straight across partition
3 on M6 at y 108 um, where the partition leaves no capacity; the route of 20
iterations took it round. T30's first route had 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - T30
     - T32
   * - Setup after repair, slow (ps)
     - +1.3
     - -29.6 (``hdr_valid[56]`` into ``u_part3``)
   * - Hold after repair, slow / fast (ps)
     - +28.6 / +12.0
     - +12.6 / +11.6
   * - Hold buffers (share of cell area)
     - 3,231 (3.6%)
     - 3,534 (3.8%)
   * - Overflow, first route / final
     - 3 / 0
     - 234 / 0

The stage's limit lets detailed routing start with up to 60 ps of setup
miss, which the ECO stage then repairs on extracted wires.

ECO trials on T30's routed layout
=================================

The ECO stage had run only on the partition. On a copy of T30's routed
database (the worktree of 518e113, T30's flow) ``make LEVEL=fls NUM_CORES=4
ECO_REPAIR=1 eco`` read::

   eco: slow worst setup -71.4 ps, hold 12.3 ps before the ECO
   eco: fast worst setup 247.1 ps, hold 1.9 ps before the ECO
   eco: 14 slew and load misses before the ECO
   eco: repairing slew, setup
   eco: 71 cells new, resized or moved (43 new), 170 nets to reroute, 123 free nets over them, after 96 s

Its repair took setup from -67.6 to +0.2 ps on extracted wires (40 buffers
for 43 slew misses, 28 resized cells, 3 buffers for setup). Eight changed
cells had no unchanged twin, so the router ran its own pin access; its route
of the changed nets ended with no violation after 10 iterations (1,097,
206, 113, 17, 13, 12, 12, 3, 3, 0), 28 minutes on four threads, and then
crashed writing the access points back (``dbITerm::setAccessPoint`` in
``io::Writer::updateDbAccessPoints``). A second trial without the twins'
points copied crashed in the same place, so the crash comes from the
router's pin access with the other nets held as special nets. Pin access as
a command of its own on T30's routed database ran clean in 4 minutes on four
threads, and the stage now runs it before holding the nets and routes with
``-no_pin_access`` (dec7414). A third trial of that was stopped before its
route ended (below).

The capture hold misses of T30 sit on port inputs that read more hold in
func than in capture on the same layout:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - func SS
     - capture SS
     - func FF
     - capture FF
   * - ``u_config.word[3]`` from ``cfg_data[3]`` (ps)
     - +4.9
     - -1.4
     - +0.9
     - -0.7
   * - ``gen_link[3].dequeue_q`` from ``deq_strobe[3]`` (ps)
     - +7.8
     - 0.0
     - +0.6
     - -1.1

So the top's ECO repairs func hold to 10 ps (``ECO_HOLD_MARGIN_PS``); the
second trial with that margin changed 104 cells (76 new).

Lost route
==========

T32's first detailed route (fourteen threads) was stopped by the kernel's
out-of-memory killer in iteration 3 (29,933 and 6,935 violations after
iterations 0 and 1), when the third ECO trial, at 22 GB, ran beside the
router at 24.5 GB on the 47 GB machine. The trial was stopped and the route
started again alone. Run no trial beside a top's detailed route.

Detailed route
==============

``make LEVEL=fls NUM_CORES=14 route`` at dec7414, bounded after iteration
12 (``DETAILED_ROUTE_END_ITER = 12``), 108 minutes. Violations after each
iteration, against T30's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - T30
     - 27,366
     - 5,850
     - 5,145
     - 449
     - 166
     - 133
     - 120
     - 118
     - 
     - 
     - 
     - 
     - 
   * - T32
     - 29,933
     - 6,935
     - 5,741
     - 403
     - 82
     - 55
     - 55
     - 50
     - 50
     - 50
     - 31
     - 1
     - 1

No Rect Only marker is left: the clock lines' rule at minimum width cured
all 66. The shorts at the west partitions' pin edges did not go away with
the wider free part of the edge cell: after iteration 5, 41 of the 55 were
shorts of top wires with ``u_part0`` and ``u_part2`` within 0.33 um inside
their pin edge (x 139.64 to 139.97 um), on M2 to M6, and one with
``u_part1``. Each is a via stack from an M4 pin up to M6 or M7 that stands
at the pin's inner end, on the partition's obstruction. The router cleared
them in its iterations 10 and 11, and one short is left, a top wire on M6
with ``u_part1``'s obstruction at its pin edge (x 258.984 to 259.051 um, y
167.49 um, ``net21464``).

ECO stage on T32's routed layout
================================

``make LEVEL=fls NUM_CORES=14 eco``. The first attempt (dec7414) stopped
after pin access, where it held the other nets: two nets that its repair
had not changed had lost their wires in the incremental global route. The
stage now reroutes such nets with the changed ones (ff6c891), and the
second attempt read::

   eco: slow worst setup -84.0 ps, hold 2.1 ps before the ECO
   eco: fast worst setup 213.0 ps, hold -1.9 ps before the ECO
   eco: 84 slew and load misses before the ECO
   eco: repairing slew, setup, hold
   eco: 250 cells new, resized or moved (154 new), 558 nets to reroute, 462 free nets over them, after 84 s
   eco: 2 more nets to reroute, whose wires the global route removed _00640_ net2439
   eco: 7 changed cells have no twin ..., so pin access covers every cell
   eco: 52976 other nets held, 1196505 of their shapes as special wires, after 12 s

Its repair put 99 buffers on 111 slew misses, resized 95 cells and
inserted 4 buffers for setup, from -84.0 ps to -14.2 ps on extracted wires
(one endpoint left, ``u_part3/hdr_valid[8]``), and 15 hold buffers. Its
route of the 1,022 nets did not converge as on T30's trial: 7,596
violations after iteration 0 (T30's trial, 293 nets: 1,097), 5,823 at 30%
of iteration 1, 27.6 GB, and it was stopped there, 22 minutes into the
route, for lack of time in the session. T32's final layout therefore takes
the routed layout unchanged (``ECO_REPAIR=0`` on make's command line). Not
yet read: the ECO route's violation map, which would show whether the new
violations sit at the held special wires, at the free nets or at the new
cells.

Sign-off and own checks (T32)
=============================

``make LEVEL=fls NUM_CORES=14 ECO_REPAIR=0 final abstract handoff`` at
ff6c891 (the final stage's inputs are those of dec7414), then ``signoff run
signoff/fls.toml -j 10 --out build/signoff_t32`` (28 minutes) and ``bash
scripts/checks.sh fls`` beside it. Sign-off ended::

   SIGNOFF FAIL fls (not signed off): 23 passed; failed: drc, lvs; open: routing, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

drc and lvs fail only on their pending rows: the deck's judged rules found
no marker (T30: 47) and LVS found no short (T30: 2), so both rows are
removed.

.. list-table::
   :header-rows: 1

   * - Check
     - T30
     - T32
   * - routing
     - 118 router violations
     - 1 (short with ``u_part1``'s obstruction)
   * - drc (judged rules)
     - 47 markers
     - 0
   * - lvs
     - 2 shorts
     - clean
   * - setup, func / capture at SS (ps)
     - -71.4 / -76.1
     - -84.0 (177 endpoints) / -90.2 (203)
   * - hold, worst over modes and corners (ps)
     - -27.5 (shift, SS)
     - -6.6 (shift, FF, ``scan_in[64]``); func -1.8 at FF, capture -2.9 at FF
   * - pins over the slew limit at SS
     - 14
     - 84, worst 433.7 ps at ``u_part2/hdr_data[123]``
   * - ir (the 'tool:' row), VDD / VSS
     - 2.115% / 2.165%
     - 2.126% / 2.150%
   * - clocks
     - pass
     - pass

Setup, hold and slew are what the ECO stage was to repair; without it the
routed layout keeps the misses of the global route's estimate and more
(setup -29.6 ps there). The worst setup path is T30's: the link load's
shift registers to partition 0's level registers.

The project's own checks (``scripts/checks.sh fls``) failed on layout (the
vertical arm, listed), flat timing and the two IR landing steps, which read
sign-off's default folder; run by hand on this run's folder,
``scripts/ir_landing.py build/signoff_t32/ir`` read 1.247% VDD and 1.205%
VSS, within 1.6%. Passed: scan shift simulation, shift IR, four-state reset
check, utilization, SLVT share 11.1%, hold buffers 3.8% (3,534). Flat
timing, extracted, both levels:

.. list-table::
   :header-rows: 1

   * - Mode
     - Insertion at the flops, slow (ps)
     - Skew (ps)
     - Setup slow (ps)
     - Hold slow / fast (ps)
   * - func
     - 478.2 to 535.1
     - 56.9
     - -84.0
     - +2.8 / +0.9
   * - capture
     - 515.4 to 572.5
     - 57.2
     - -90.2
     - -2.3 / -1.5
   * - shift
     - 512.5 to 569.4
     - 57.0
     - +308.0
     - -2.8 / +0.3

Every mode's latest flop stays at least 22 ps inside 595 ps, with at most
57.2 ps of skew.

Next
====

The ECO stage's route on the top: read its violation map after the first
iteration, and reroute the last router short with it. Then the top's
sign-off again.
