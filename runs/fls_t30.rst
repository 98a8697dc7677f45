Top: the clock controller's ring kept open, routed in detail (P13, T30)
=======================================================================

The build folder did not carry over to this machine, so both levels were
rebuilt by make from an empty build folder. Run T29's map had put 962 of the
1,225 violations left after its fifth detailed-route iteration within 5 um of
the clock controller's fence (run record: a placement density of 0.45
through the global route). Run T30 tests the fix that the map pointed to:
the global placer keeps its cells out of the controller's box and a 2 um
ring round it, and the controller's cells are spread over their box.

The partition (P13)
===================

P13 ran ``make LEVEL=fls_part NUM_CORES=12 final abstract`` at 87634f1,
whose partition stages equal those of P12 (the placement script's new code
runs only at a level that names a clock controller box). Its global route
equals P12's byte for byte (MD5 ``0ce75b12...``), and its detailed route
left 9,999, 1,962, 1,724, 103, 7 and 0 violations after iterations 0 to 5,
P12's counts. The build took 23 minutes on twelve threads, the detailed
route 13.9 of them. ``signoff run signoff/fls_part.toml -j 3`` ended::

   SIGNOFF PASS fls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 21 minutes, with setup +2.2 ps and hold +2.8 ps, and ``bash
scripts/checks.sh fls_part`` passed with P12's figures (utilization 52.8%,
SLVT 18.0%, hold buffers 7.1%, insertion 193.6 to 229.0 ps, skew 35.3 ps,
shift IR 0.078% and 0.085% at 1.25x), each bad case failing as it must.

Placement (T30)
===============

The change is in ``flow/clock_fence.tcl`` (8c3456e): a soft blockage over
the controller's box and a ring of ``CLOCK_CONTROL_RING_UM = 2`` round it
before global placement, and after it each controller cell placed at its
rank, in x and in y, among the cells' global positions, spread over the box.
T30's first placement had the ring alone, with the 48 cells moved to the
box's centre as before; they then stood in two 2 um tiles at 80 and 93% cell
area, so the spreading was added and the placement run again.

To compare like with like, T26's placement was rebuilt at 5d7cd69 from the
same grid database on three threads (its wire length after detailed
placement, 699,696.3 um, equals T26's). ``scripts/tile_density.tcl`` counts
the cell area of each 2 um tile over the window from (182, 126) to (216,
162) um round the fence:

.. list-table::
   :header-rows: 1

   * - Figure
     - T26's placement
     - T30
   * - Tiles at 85% cell area or more
     - 6
     - 0
   * - Worst tile
     - 93%
     - 70%
   * - Rows just south and north of the fence (y 138 to 141 and 146 um)
     - 65 to 91%
     - 0 to 42% in the ring, 45 to 65% beyond it
   * - Wire length after detailed placement (um)
     - 699,696
     - 703,842

The centre of T26's map, south at the bottom; the fence spans x 193.5 to
204.3 and y 141.5 to 145.8 um::

      y\x 188 190 192 194 196 198 200 202 204 206 208
      146  53  50  52  80  90  91  87  76  65  57  60
      144  54  54  67  10  17  86  36  10  74  53  57
      142  55  58  70   0  18  93  43   0  79  56  50
      140  55  54  65  68  70  84  68  71  59  58  50
      138  52  49  53  68  84  87  79  65  52  52  56

and of T30's::

      y\x 188 190 192 194 196 198 200 202 204 206 208
      146  53  37   6   8   8   4   4   7   7  37  52
      144  55  43   0  23  20  21  30  31   4  39  56
      142  55  35   6  42  32   7  31  17   6  48  49
      140  44  42   0   7   9  10   3  18  10  38  52
      138  56  52  27  41  37  32  31  26  28  48  61

Tree (T30)
==========

``make LEVEL=fls STAGE=6_cts stage-checks`` on T30's tree, flat timing of
both levels on estimated wires at the slow corner for setup and the fast one
for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - T26
     - T30
   * - ``func`` insertion at the flops (ps)
     - 513.3 to 553.5, skew 40.2
     - 508.7 to 549.0, skew 40.2
   * - ``capture`` insertion at the flops (ps)
     - 553.7 to 595.0, skew 41.3
     - 544.7 to 587.9, skew 43.2
   * - ``shift`` insertion at the flops (ps)
     - 547.4 to 594.9, skew 47.4
     - 537.5 to 586.6, skew 49.1
   * - Setup, ``func`` / ``capture`` (ps)
     - -10.1 / -16.4
     - -0.4 / -8.4
   * - Hold, fast corner, every mode (ps)
     - +2.8
     - +2.8
   * - Hold buffers after the tree (share of cell area)
     - 2,855 (3.2%)
     - 2,992 (3.3%)
   * - Hold buffers of the shift repair
     - 196
     - 151

The flat timing still fails on setup in ``func`` and ``capture``, by less,
and ``capture`` now ends 7.1 ps inside its 595 ps limit, short of the 30 ps
margin that the tree aims for.

Global route (T30)
==================

The stage's own lines, first with one repair round (T30a, at 8c3456e)
and then with the second round (a513b27, ``ROUTE_REPAIR_ROUNDS = 2``)::

   route: overflow 3, slow worst setup -92.7 ps, hold 3.0 ps before repair
   route: overflow 3, fast worst setup 226.2 ps, hold -2.5 ps before repair
   route: overflow 0, slow worst setup -55.8 ps before the incremental repair
   route: overflow 0

.. list-table::
   :header-rows: 1

   * - Figure
     - T26
     - T30
   * - First route: overflow
     - 237 (233 on M3)
     - 3 (on M6)
   * - First route: wire length (um)
     - 962,468
     - 958,472
   * - Route after repair: overflow
     - 2, cleared by a 20-iteration route
     - 0
   * - Final: setup, slow corner (ps)
     - -2.2 (TNS -3.9)
     - +1.3 (T30a, one round: -55.8, TNS -98.5)
   * - Final: hold, slow / fast (ps)
     - +18.9 / +11.3
     - +28.6 / +12.0
   * - Hold buffers (share of cell area)
     - 3,250 (3.5%)
     - 3,231 (3.6%)
   * - Stage time, twelve threads (minutes)
     - 46.5
     - 11.6

With the ring open the first route overflows three times, against 237 on
T26's, so the repair's route ends without overflow and no clearing route
follows. The incremental repair ran only after a clearing route, so T30a,
with one bounded repair round (a tenth of the failing endpoints, at most 300
moves), ended at -55.8 ps. The second round (``flow/global_route.tcl``, the
top's ``ROUTE_REPAIR_ROUNDS = 2``) took it to +1.3 ps. The partition keeps
one round, and its global route is unchanged.

.. image:: ../doc/images/fls_t30_units.png

.. image:: ../doc/images/fls_t30_congestion.png

.. image:: ../doc/images/fls_t30_clock.png

Detailed route (T30)
====================

The detailed route first ran unbounded by make on fourteen threads from the
global route above. Its count stalled at 118 after iteration 7 with about
three minutes an iteration, and the router's remaining iterations (up to 64)
would have run past this session, so that run was stopped in iteration 9 and
the route was run again with ``DETAILED_ROUTE_END_ITER=7`` on make's command
line. The router repeats on the same global route, and the bounded run ended
with the same counts, 118 violations after its last iteration, in 78.7
minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations
     - T26 (fourteen threads, slower machine)
   * - 0
     - 16.8
     - 27,366
     - 33,104 in 39.6 minutes
   * - 1
     - 21.0
     - 5,850
     - 9,346 in 58.2 minutes
   * - 2
     - 14.2
     - 5,145
     - 7,775 in 50.3 minutes
   * - 3
     - 9.8
     - 449
     - 1,865 in 46.7 minutes
   * - 4
     - 5.4
     - 166
     - (T29: 1,225)
   * - 5
     - 3.2
     - 133
     - (T29: 994)
   * - 6
     - 2.7
     - 120
     - (T29: 722)
   * - 7
     - 3.1
     - 118
     - (T29: 664)
   * - 8
     - 3.5
     - 118
     - (T29: 624)

The centre of the cross no longer holds the violations: 11 of the 166 left
after iteration 4 lie within 5 um of the fence (T29: 962 of 1,225), and 3 of
the 118 after iteration 7, all on one clock line. The count stalls at 118,
in two classes that the placement does not cause:

.. list-table:: Violations after iteration 7 (``make violation-picture``)
   :header-rows: 1

   * - Class
     - Count
     - Where
   * - Rect Only on M5
     - 66
     - clock repeater lines (``clock_line_*``) along the channels
   * - Shorts with a partition's obstruction, M4 to M6
     - 46
     - the pin edges of ``u_part0`` and ``u_part2`` (x 139.06 to 139.45 um), none at the mirrored ``u_part1`` and ``u_part3``
   * - End-of-line keep-out on M4, metal spacing on M5
     - 3 and 2
     - one partition pin and ``clock_line_2``

.. image:: ../doc/images/fls_t30_violations_iter7.png

Causes, as read:

- The clock lines' non-default rule (``flow/cts.tcl``) doubles the width on
  M5 to M7. The kit's width tables allow 0.024, 0.12, 0.216 um and so on for
  M5 and 0.032, 0.16, 0.288 um for M6 and M7, so the doubled widths (0.048
  and 0.064 um) are not legal widths, and every violation of this class is
  on M5 at a clock line. The next run gives the rule double spacing at
  minimum width, or a width from the tables; the specification's derivation
  of the repeater spacing must then be redone with that width.
- The partitions' abstract covers each of M4 to M6 up to the block's edge,
  over the pins, which stand 0.24 um long on M4 at the edge. The router's
  shorts lie inside that edge only where the partition stands unmirrored;
  at ``u_part1`` and ``u_part3`` (orientation MY) the same pins sit half an
  M5 pitch off that layer's tracks (258.984 um is 5,395.5 pitches) and show
  none. This reading is not yet tested; the next run tries the west
  partitions half a pitch over, or an abstract whose obstructions on M5 and
  M6 stop short of the pin edge.

Final layout and sign-off (T30)
===============================

``make LEVEL=fls NUM_CORES=14 DETAILED_ROUTE_END_ITER=7 final abstract
handoff`` wrote the final layout, the views and the hand-off files in 8.9
minutes; the ECO stage passed the routed layout through (``ECO_REPAIR = 0``
at the top). ``signoff run signoff/fls.toml -j 10`` then judged the first
routed top since T8, and ``bash scripts/checks.sh fls`` ran beside it. Sign-off
took 31 minutes and ended::

   SIGNOFF FAIL fls (not signed off): 22 passed; failed: clocks; open: routing, ir, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Its clocks check failed only on its pending row: the port registers' clock
skew, open since T8, passes, so the row is removed. The drc check found 47
markers in judged rules, 22 of M5.AUX.3 (M5 may not bend), 21 of M5.W.3 and 4
of M6.W.3 (a width that is an even multiple of the minimum), along the clock
repeater lines: the doubled width of their non-default rule, the same cause
as the router's Rect Only violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T30
   * - Setup, ``func`` / ``capture``, SS (ps)
     - -200.5 (517 endpoints) / -219.9
     - -71.4 (84 endpoints, TNS -1,889) / -76.1 (108)
   * - Hold, ``func`` at FF (ps)
     - -46.3 (377 endpoints)
     - met
   * - Hold, ``capture`` (ps)
     - -97.1 at FF (1,199)
     - -1.4 at SS (2), -1.1 at FF (4)
   * - Hold, ``shift``, scan inputs to their chains' first flops (ps)
     - -192.5 at SS (175)
     - -27.5 at SS (4), -17.9 at TT, -13.6 at FF
   * - Pins over the 320 ps slew limit, SS
     - 487
     - 14, worst 432.3 ps at ``u_part2/hdr_data[12]``
   * - Insertion at the flops across both levels, ``func`` (ps)
     - 411.1 to 834.5, skew 423.4
     - 461.1 to 515.4, skew 54.3
   * - Insertion, ``capture`` (ps)
     - -
     - 499.6 to 555.6, skew 56.0
   * - Insertion, ``shift`` (ps)
     - -
     - 508.1 to 562.4, skew 54.3
   * - Sign-off IR drop, functional (VDD / VSS)
     - 2.10% / 2.17%
     - 2.115% / 2.165%
   * - LVS
     - 3 shorted groups
     - 2 shorts (``net15109`` to ``part_pick_link[33]``, ``net15118`` to ``net16868``)

The insertion figures come from the flat timing of ``make checks``
(``scripts/flat_timing.sh``), on the routed and extracted top with the routed
partition: every mode now ends at least 39 ps inside 595 ps with under 57 ps
of skew, the tree's target. The flat timing fails on the setup and hold
misses above (hold -26.7 ps in ``shift`` at SS there). Its other checks
passed: scan shift and capture simulation (every chain traced, 2 capture
patterns, capture pulses exact, worst shift edge 25.17% of the scan flops),
utilization, SLVT 11.1%, hold buffers 3.6% (3,231), the top's flops 461.1 to
509.6 ps with 48.6 ps of skew.

Read from the reports:

- Setup: the worst paths start at the link load's ``shift`` registers and
  fan out over buffer trees to ``u_link_load.gen_part[0].level_inverted_q``,
  the registers that feed partition 0's level inputs. Their launch clock
  arrives at 493.1 ps and their capture clock at 405.3 ps, so 88 ps of the
  miss is skew: those port registers hang on a branch balanced to the
  partitions' interface, earlier than the top's own logic. On global
  routes the worst setup read +1.3 ps; why the extracted layout reads 73 ps
  worse on these paths was not traced in this run.
- Hold: four scan inputs to their chains' first flops in ``shift`` and six
  configuration and dequeue inputs in ``capture`` miss by 1 to 28 ps. The
  ECO stage, off at the top, is the stage for these.
- Slew: the partitions' header inputs (``hdr_data``) at ``u_part2``, driven
  over the long arm.
- IR: the same figure as T8's, at a partition's centre node; the 'tool:'
  reading in the pending list stands.
- LVS: both shorts lie in the router's partition-edge class above.

The clock lines at minimum width (T31)
======================================

Run T31 took T30's scan database at 6efaa2e, whose clock line rule keeps
double spacing on M4 to M7 and drops the doubled width, and ran the tree and
global route stages by make on fourteen threads in a build folder of its
own. The tree stage's figures equal T30's (the tree is estimated with M5's
values either way). The global route's own lines::

   route: overflow 0, slow worst setup -76.7 ps, hold 5.4 ps before repair
   route: 5 overflow after repair, routing again with 20 iterations
   route: overflow 0, slow worst setup -44.4 ps before the incremental repair
   route: overflow 0

It ended with no overflow at +1.7 ps of setup, +19.6 ps (slow) and +11.5 ps
(fast) of hold, with 3,375 hold buffers (3.7% of cell area), in 17 minutes.
T31 was not routed in detail: the session ended first, so whether the Rect
Only violations and DRC markers go, and what the routed clock lines'
minimum width does to insertion, is for the next routed run. The
partition-edge shorts are not addressed by this change.
