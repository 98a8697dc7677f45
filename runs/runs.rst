====
Runs
====

Every run that decided something, newest last. Timing is the slow corner
(SS, 0.63 V, 100 C) at 1,111 ps with the sign-off derates (5% on cells and
nets, 10% on the SRAMs) and 35 ps of setup uncertainty. Figures before clock
tree synthesis use ideal clocks and estimated wires. A dash means the stage
did not produce the figure. The area is the synthesized cell area including
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - fls_part
     - RTL before 5ce7d8d
     - placement
     - -188.8
     - -20,845
     - -
     - -
     - -
     - -
   * - P2
     - fls_part
     - RTL before 5ce7d8d, densities 0.4 to 0.7
     - placement
     - -235 to -142
     - -
     - -
     - -
     - -
     - -
   * - P3
     - fls_part
     - RTL before 5ce7d8d, LVT and RVT
     - placement
     - -85.2
     - -
     - -
     - -
     - -
     - -
   * - P4
     - fls_part
     - 5ce7d8d, SLVT added
     - placement
     - +40.8
     - 0
     - -
     - -
     - -
     - 8,347
   * - P5
     - fls_part
     - df44677, 133.92 um die
     - placement
     - +5.2
     - 0
     - -
     - -
     - -
     - 8,347
   * - P6
     - fls_part
     - df44677 placement, trial scan, tree and route scripts
     - GDS
     - +3.9
     - 0
     - +10.5 slow, -22.3 fast
     - 0
     - 0
     - -
   * - P7
     - fls_part
     - a01644b, make final with both corners in the repairs
     - GDS
     - -6.6
     - -17.2
     - +19.0 slow, +10.1 fast
     - 0
     - 0
     - -
   * - P8
     - fls_part
     - fcfeb19 flow, banks on register leaves, 12 ps hold margin
     - GDS
     - +4.6
     - 0
     - +18.2 slow, +7.1 fast
     - 0
     - 0
     - 8,347
   * - P9
     - fls_part
     - 2eedd62 flow, c7141d9 routing, 10% slew margin
     - GDS
     - +2.4
     - 0
     - +19.4 slow, +0.4 fast
     - 0
     - 0
     - 8,350
   * - P10
     - fls_part
     - 8b3575d and f8338e7, macro clock branches buffered
     - GDS, SIGNOFF PASS
     - +9.2
     - 0
     - +18.6 slow, +0.7 fast
     - 0
     - 0
     - 8,350
   * - T1
     - fls
     - RTL during the size cut, after 1fa04eb
     - placement
     - -708.1
     - -1,359,095
     - -
     - -
     - -
     - -
   * - T2
     - fls
     - a534e6c
     - placement
     - -224.4
     - -28,816
     - -
     - -
     - -
     - 16,082
   * - T3
     - fls
     - a534e6c with the capture count bound
     - placement
     - -194.4
     - -38,204
     - -
     - -
     - -
     - 16,082
   * - T4
     - fls
     - df44677, SLVT added
     - placement
     - -15.8
     - -15.8
     - -
     - -
     - -
     - 16,136
   * - T5
     - fls
     - 1981cf4, P8's views
     - global route (stopped)
     - -28.7
     - -346.7
     - -110.4 slow, -112.9 fast
     - 149,811
     - -
     - -
   * - T6
     - fls
     - b3573fe, 0cecdbb routing, P8's views
     - detailed route (iteration 0 done)
     - -195.1
     - -
     - -89.4 fast
     - 766
     - 29,016 after iteration 0
     - 16,141
   * - T7
     - fls
     - 6a53b21, P10's views
     - global route (stopped, STA-0341)
     - -48.6
     - -
     - +12.0 fast
     - 778
     - -
     - 16,141
   * - T8
     - fls
     - T7's placement, b174e8c tree and routing, no repair on global routes
     - GDS
     - -200.5
     - -37,732
     - -46.3 fast
     - 1,212
     - 98 after iteration 5
     - 16,141
   * - T9
     - fls
     - T7's placement, 20ba85a scan, tree and global routing with repair
     - global route (not routed in detail)
     - -61.3
     - -3,836
     - -6.1 fast
     - 920
     - -
     - 16,141
   * - T12
     - fls
     - T11's grid, fb20703 placement with the controller fenced, designed tree
     - tree (global route stopped for T13)
     - +1.3
     - 0
     - +9.1 fast
     - -
     - -
     - 16,141
   * - T13
     - fls
     - 39ceee5 floorplan to scan (macro rows apart from the arm), 25a3d72 tree and global route
     - global route (stopped at 22 overflows)
     - -30.5
     - -154.7
     - -11.9 fast
     - 22
     - -
     - 16,141
   * - T14
     - fls
     - T13's scan database, 33be703 tree, d5c65f4 global route (rounds of 20)
     - global route (stopped on -413.9 ps of setup, 0 overflows by detours)
     - -413.9
     - -13,572.6
     - +0.4 fast
     - 0
     - -
     - 16,141
   * - T15
     - fls
     - T13's scan database, 7951470 tree with shift hold repair, 68a9b70 global route
     - global route (stopped at 37 overflows)
     - -54.6
     - -757.0
     - -0.4 fast
     - 37
     - -
     - 16,141
   * - T16
     - fls
     - e9e478d with a macro halo of 2.16 um (not committed), floorplan to global route
     - global route (stopped at 71 overflows)
     - -
     - -
     - -14.4 fast before repair
     - 71 (26 before repair)
     - -
     - 16,141
   * - P11
     - fls_part
     - 1ca2167, clean rebuild from synthesis
     - GDS, SIGNOFF PASS
     - +9.2
     - 0
     - +18.6 slow, +0.7 fast
     - 0
     - 0
     - 8,350
   * - T17
     - fls
     - T15's tree, four router trials (layer and region adjustments)
     - first global route
     - -156.7
     - -
     - -
     - 20 to 40
     - -
     - 16,141
   * - T18
     - fls
     - T15's synthesis, 3af0c2b and 1ca2167
     - global route (cut off when the machine stopped)
     - -1.2 after the tree
     - -
     - +9.0 fast after the tree
     - -
     - -
     - 16,141
   * - T19
     - fls
     - P11's views, 1ca2167 from synthesis to the tree, b875d83 global route (the clearing pass on the stage's saved database)
     - detailed route (not ended when recorded)
     - -25.9
     - -25.9
     - +11.8 fast
     - 0 (7 after repair)
     - 37,055 after iteration 0, 11,197 after iteration 1
     - 16,141
   * - T20
     - fls
     - P11's views, 549a89f (M7 every 5.4 um over the partitions)
     - first global route (stopped)
     - -
     - -
     - -
     - 287
     - -
     - 16,141
   * - T21
     - fls
     - T19's tree, b875d83 global route with the slew limit of f3bc615
     - global route
     - -5.2
     - -5.5
     - +8.4 fast
     - 0 (2 after repair)
     - -
     - 16,141
   * - T22
     - fls
     - T21's global route, detailed route on twelve threads
     - detailed route (stopped in iteration 1)
     - -
     - -
     - -
     - 0
     - 32,054 after iteration 0
     - 16,141
   * - T23
     - fls
     - 1d4afdc from synthesis by make, three threads to the global route, twelve for the detailed route
     - detailed route (stopped in iteration 3 when the machine stopped)
     - -2.2
     - -3.9
     - +11.3 fast
     - 0 (237 first route, 2 after repair)
     - 33,398 after iteration 0, 8,846 after iteration 1, 8,113 after iteration 2
     - 16,141
   * - T24
     - fls
     - T23's grid, placement density 0.40
     - first global route (stopped)
     - -130.9 before repair
     - -
     - -17.3 fast before repair
     - 1,284
     - -
     - 16,141
   * - T25
     - fls
     - T23's tree, M2 layer adjustment 0.5
     - global route (stopped in the clearing pass)
     - -110.8 before repair
     - -
     - -24.5 fast before repair
     - 263 (260 after repair)
     - -
     - 16,141
   * - P12
     - fls_part
     - 033f20d, clean rebuild from synthesis on a new machine
     - GDS, SIGNOFF PASS
     - +9.2
     - 0
     - +18.6 slow, +0.7 fast
     - 0
     - 0
     - 8,350
   * - T26
     - fls
     - 36a4aa6 from synthesis by make on a new machine, twelve threads to the global route, fourteen for the detailed route
     - detailed route (stopped in iteration 4 when the machine stopped)
     - -2.2
     - -3.9
     - +11.3 fast
     - 0 (237 first route, 2 after repair)
     - 33,104 after iteration 0, 9,346 after iteration 1, 7,775 after iteration 2, 1,865 after iteration 3
     - 16,141
   * - T27
     - fls
     - T26's grid, placement only, routability-driven at 0.60 and density 0.45
     - placement
     - +25.9 and +11.3
     - 0 and 0
     - -
     - -
     - -
     - 16,141
   * - T28
     - fls
     - efed671 with placement density 0.45, from T26's power grid by make on twelve threads
     - global route (stopped: overflow after the 20-iteration route)
     - -184.1 before the incremental repair
     - -
     - +2.8 fast (tree, flat)
     - 899 (268 first route, 487 after repair)
     - -
     - 16,141
   * - T29
     - fls
     - T26's global route at efed671, detailed route by make on twelve threads
     - detailed route (stopped)
     - -
     - -
     - -
     - 0
     - 33,104 after iteration 0, 9,346 after 1, 1,225 after 4, 388 after 12; stopped in 13 when the session ended
     - 16,141
   * - P13
     - fls_part
     - 87634f1, clean rebuild from synthesis on a new machine, twelve threads
     - GDS, SIGNOFF PASS
     - +2.2
     - 0
     - +2.8
     - 0
     - 0
     - 8,350
   * - T30
     - fls
     - 8c3456e placement and tree (controller's box and 2 um ring kept open, its cells spread), a513b27 global route (second repair round), from synthesis by make, twelve threads; detailed route on fourteen
     - GDS, full sign-off: SIGNOFF FAIL (routing, drc, lvs, slack, electrical, ir and record open)
     - -71.4 func, -76.1 capture (+1.3 on global routes)
     - -1,889 func
     - -27.5 shift at SS, -1.4 capture at SS (+12.0 fast on global routes)
     - 0 (3 first route, 0 after repair)
     - 118 router violations after iteration 7 (27,366 after 0, 5,850 after 1, 449 after 3); 47 DRC markers, 2 LVS shorts
     - 16,141
   * - T31
     - fls
     - T30's scan database, 6efaa2e (clock lines at minimum width, double spacing), tree and global route by make on fourteen threads
     - global route
     - +1.7
     - 0.0
     - +11.5 fast
     - 0 (0 first route, 5 after repair, cleared by the 20-iteration route)
     - -
     - 16,141
   * - T32
     - fls
     - T30's synthesis netlist; c4b2ecc floorplan to global route (partition edges 0.2 um clear in their edge GCell, scan inputs' shift hold margin), ten threads; dec7414 detailed route on fourteen, bounded after iteration 12; final without the ECO
     - GDS, full sign-off: SIGNOFF FAIL (routing, slack, electrical, ir and record open; drc and lvs clean, failing only on their removed rows)
     - -84.0 func, -90.2 capture (-29.6 on global routes)
     - -3,765 func
     - -6.6 shift at FF, -2.9 capture at FF (+11.6 fast on global routes)
     - 0 (234 first route, all one net, cleared by the 20-iteration route)
     - 1 router violation after iteration 12 (29,933 after 0, 403 after 3, 31 after 10); DRC and LVS clean
     - 16,141
   * - T33
     - fls
     - T32's routed layout; ECO stage at 3353743 to 4be4617 (hold in capture and shift in sessions of their own, router violations rerouted, held nets without their rule, no pin access), fourteen threads, five attempts
     - ECO route: 5 router violations, so the stage put T32's routed layout back; final layout as T32's, sign-off not run again
     - -63.6 func after the ECO's route (-14.2 on the repair's estimates; -84.0 before)
     - -2,104.6 func after the ECO's route
     - -9.7 fast, func, after the ECO's route
     - -
     - ECO route: 2,227 after iteration 0, 19 after 3, 5 after 12 to 17 (pin access on the routed layout: 204 after 4, stalled)
     - 16,141
   * - T34
     - fls
     - T32's synthesis netlist; 7c3d744 floorplan to global route with the header wires to the southern partitions kept out of repair and x4 port buffers, fourteen threads
     - global route; rejected (550 ps of slew at those header pins), reverted
     - -16.8 on global routes (T32: -29.6)
     - -56.2 on global routes
     - +7.2 fast on global routes
     - 0 (233 first route)
     - -
     - 16,141
   * - T35
     - fls
     - 7f005a9 RTL (decoded level shift); 8333147 synthesis to global route (no rows in the side margins beside the partitions, header wires kept out of repair until the global route), twelve threads
     - GDS, full sign-off (ECO kept)
     - -15.1 (capture; func -7.1)
     - -
     - -0.35 (capture, FF)
     - 0 (11 first route)
     - 2 router violations; DRC and LVS clean
     - 16,150
   * - T36
     - fls
     - T35's tree; ec84925 global route with the side columns beside the partitions closed on M2 to M6, two threads
     - global route; rejected (detours moved into the arm), reverted
     - -14.3 on global routes
     - -157.6 on global routes
     - +3.8 fast on global routes
     - 0
     - -
     - 16,150
   * - T37
     - fls
     - T35's routed layout; ECO stage trials at e6d2fd6, 98ddd2f and 5e3f91f, eight threads
     - ECO trials, stopped (4,361 hold buffers at a 20 ps margin; GRT-0703 in the setup repair)
     - +5.5 on estimates (setup repair to 5 ps)
     - -
     - +10.0 on estimates (capture, shift)
     - -
     - -
     - 16,150
   * - T38
     - fls
     - T35's tree; a9fd878 global route (side columns closed, repair routed incrementally), four threads; 900db34 detailed route, fourteen threads; ECO at 900db34, 2228288 and 5dba2fc
     - GDS, full sign-off (each ECO attempt kept the routed layout)
     - -18.4 (capture; func -12.4; -0.0 on global routes)
     - -118.7 (func)
     - -23.1 (shift, SS)
     - 0 (11 first route)
     - 2 router violations; DRC and LVS clean
     - 16,150
   * - P15
     - fls_part
     - configuration strobes without reset (79fab31) and the input slew sweep (99f4bfd), by make from synthesis, eight threads
     - views (sign-off stopped)
     - +6.0
     - 0
     - +6.1 (FF)
     - -
     - -
     - -
   * - T39
     - fls
     - 806567a (M7 obstruction beside the partitions' side edges) on P15's views, twelve threads
     - global route repair (stopped)
     - -66.2 (first global route)
     - -
     - -
     - 1 (first route)
     - -
     - -
   * - P16
     - fls_part
     - a98bcad (12 lane credits), by make from synthesis, ten threads
     - GDS, full sign-off (SIGNOFF FAIL, 27 passed)
     - +0.3
     - 0
     - -2.5 (FF)
     - 0
     - 0; ECO put back on 12 violations
     - 8,381
   * - T40
     - fls
     - a98bcad, by make from synthesis, twelve threads
     - scan (chain 64 holds 455 flops)
     - -
     - -
     - -
     - -
     - -
     - 16,710
   * - T41
     - fls
     - 265e105 (20 top chains), by make from synthesis, twelve threads
     - global route repair (GRT-0232)
     - -57.6 (first global route)
     - -
     - +21.9
     - 47 (first route)
     - -
     - 16,710
   * - P17
     - fls_part
     - P16's routed layout, ECO stage at 975ab80, ten threads
     - GDS, full sign-off (SIGNOFF PASS, 29 passed)
     - +0.28
     - 0
     - +1.4 (FF)
     - 0
     - 0; DRC and LVS clean
     - 8,381
   * - T42
     - fls
     - 82d8af8 (soft blockage in the horizontal arm) on P17's views, twelve threads to the global route, fourteen from there, ECO_REPAIR=0
     - GDS, full sign-off without the ECO stage (SIGNOFF FAIL)
     - -41.4 (capture; func -38.4; +4.7 on global routes)
     - -340.6 (func, flow)
     - -4.1 (shift, SS)
     - 0 (first route and after repair)
     - 15 router violations; LVS 1 short
     - 16,710

   * - T43
     - fls
     - T42's routes through the ECO stage (kept the routed layout) and the threshold swap pass at b965e4f, twelve threads
     - GDS, full sign-off (SIGNOFF FAIL on two stale pending rows; slack and record pass once removed)
     - +6.5 (func and capture; flat +0.3)
     - 0.0
     - +2.4 (capture, FF)
     - 0 (T42's routes)
     - 15 router violations; LVS 1 short
     - 16,710
   * - P18
     - fls_part
     - 14a6f31 (second grant by the first grant's kind), by make from synthesis, ten threads
     - GDS, full sign-off (SIGNOFF PASS, 28 passed)
     - +1.83
     - 0
     - +4.2 (FF)
     - 0
     - 0; DRC and LVS clean
     - 8,400
   * - T44
     - fls
     - 98cba42 on P18's views, by make from synthesis, twelve threads, ECO_REPAIR=0 with the threshold swap pass
     - GDS, full sign-off (SIGNOFF FAIL, 22 passed)
     - +6.1 (capture; +3.8 on global routes)
     - 0.0
     - -1.97 (capture, FF)
     - 0 (1 on the first route)
     - 25 router violations; LVS 1 short
     - 16,710
   * - T45
     - fls
     - T44's routes through the ECO stage with slew and hold repair, hold margin 5 ps, no setup repair (98cba42's arbiter text), twelve threads
     - ECO route (kept the routed layout)
     - -94.3 (flow, a slew buffer's rerouted wire)
     - -742.0
     - -10.4 (flow, with the ports' shift)
     - 0 (T44's routes)
     - 16 in the ECO's route
     - 16,710
   * - T46
     - fls
     - as T45 without the slew repair
     - ECO route (kept the routed layout)
     - -35.2 (flow, before the swap pass)
     - -550.8
     - -26.8 (flow, with the ports' shift; +3.9 without)
     - 0 (T44's routes)
     - 5 in the ECO's route
     - 16,710
   * - T47
     - fls
     - as T46 with hold judged at sign-off's reference (c4f6ff7), then the swap pass
     - GDS, full sign-off (SIGNOFF FAIL, 24 passed)
     - +6.1 (capture)
     - 0.0
     - +6.0 (FF, every mode)
     - 0 (T44's routes)
     - 8 routing faults at sign-off; LVS 3 shorts
     - 16,710
   * - T48
     - fls
     - as T47 with the ECO's route bounded at 40 iterations, in a copy of the build folder
     - GDS, sign-off without DRC
     - +6.1 (capture)
     - 0.0
     - +6.0 (FF)
     - 0 (T44's routes)
     - 0 in the ECO's route; 3 routing faults at sign-off (``tbl_bitmap[19]``); LVS clean
     - 16,710
   * - T49
     - fls
     - as T48 with ``tbl_bitmap[19]`` rerouted too (5927039)
     - GDS, full sign-off (SIGNOFF FAIL, 24 passed; open: slew, the 'tool:' IR row)
     - +6.1 (capture; +12.4 in func)
     - 0.0
     - +6.0 (FF, every mode)
     - 0 (T44's routes)
     - 0; DRC and LVS clean
     - 16,710
   * - P19
     - fls_part
     - e622129 (958df0f's stage inputs), by make from an empty build folder, ten threads
     - GDS, full sign-off (SIGNOFF PASS, 28 passed)
     - +4.59
     - 0
     - +1.81 (FF)
     - 0
     - 0; DRC and LVS clean
     - 8,424
   * - T50
     - fls
     - 958df0f on P19's views, by make from an empty build folder, twelve threads
     - GDS, full sign-off (SIGNOFF OPEN, 27 passed; open: slew, the 'tool:' IR row)
     - +5.5 (capture; +7.2 in func)
     - 0.0
     - +6.6 (FF, every mode)
     - 0 (1 on the first route)
     - 0 after iteration 7; DRC and LVS clean
     - 16,710

The records in this folder are titled by their runs: partition placement
(P1 to P5), partition trial route (P6), partition route with both corners
(P7), partition route with the banks on register leaves (P8), the slew margin
and ECO trial (P9), the buffered macro clock branches (P10), top placement
(T1 to T4), the top's clock tree and global route (T5), the top's global
route over the partitions (T6), the top on P10's views with repair on global
routes and repeated clock wires (T7 and T8), T8's full sign-off with the
tree timed to the latest partition (T9, with the tree trials T10 and T11),
the designed clock distribution with the opened cross (T12 to T15), and
the partitions' pin edges on the routing grid with the clean rebuild of both
levels (T17 to T20, P11), and the top rebuilt at its latest constraints with
the detailed router's time, a lower placement density and less of M2 in the
global route (T22 to T25), and both levels rebuilt on a new machine with
the detailed router's violation map and two placement trials (P12, T26,
T27), and a placement density of 0.45 through the global route with T26's
global route routed again (T28, T29), and both levels rebuilt again with
the clock controller's ring kept open and the top routed in detail, with
the clock lines at minimum width through the global route (P13, T30,
T31), and the partition edges clear of the router's edge cells with the
ECO stage on at the top (T32), and the ECO stage on T32's routed layout
(T33), and the header wires to the southern partitions kept out of repair
(T34), and the decoded level shift with side margins without rows (T35), and the side columns closed in the global route (T36), and the checks on T35 with the ECO's port hold and the incremental global route (T37, T38), and both levels rebuilt with the configuration writes across a reset, the input slew views and the multicast lane views (P15 to P17, T39 to T42), and the ECO stage and threshold swap pass on T42's routes (T43), and the partition with the arbiter's second search by the first grant's kind (P18), and the top on P18's views (T44), and the ECO stage with repair on T44's routes (T45 to T49), and both levels rebuilt by make from an empty build folder (P19, T50).
T5's timing is after the tree with estimated wires, and its overflow is that
of a separate global route of the tree's database. T6's timing is on its
global routes, T7's after repair on its first global route (its hold at the
fast corner), T8's on its extracted final layout, T9's and T13's on their
global routes after repair, and T12's after the tree's repair on estimated
wires. ``signoff.csv`` holds the figures of the partition's
full sign-off run on P10.
