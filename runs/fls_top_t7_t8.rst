=====================================================
Top on the signed-off partition's views, T7 and T8
=====================================================

Runs T7 and T8 rebuilt the top on the views of partition run P10, with repair
on global routes (run T6 had none) and, in T8, a clock tree whose long wires
are repeated.

Detailed routing of T6's global routes
======================================

Before T7, T6's tree database was routed in detail from the guides of a
global-route probe with rounds of 5 iterations (999 overflows), on seven
threads with nothing else running, for one iteration. Its first iteration
took 53.5 minutes and left 29,536 violations, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    390      0    463      0    123      0    152      0
    EOL                  0   1690      0    459      0    243      0     32      0      9      0     53
    Metal Spacing      120    671      0   1617      0    386      0    142      0     20      0    106
    Recheck              3   2634      0   2134      0    979      0    326      0     63      0      7
    Short                0   2186     96    885     18    610     40    470     11    356     12     86
    eolKeepOut           0   8748      0   1537      0   1138      0    261      0     41      0    219

The partition's first iteration (run P10) left 9,999 violations on 190,368 um
of wire in 16 minutes on eight threads; the top's carried 873,512 um. The
top's violations per length of wire are fewer than the partition's, which
converged in five iterations, and its detailed route is slow because it has
4.6 times the wire, not because it is more crowded. The router's progress
lines give no place, since each batch of its workers spans the whole die.

T7: rebuild on P10's views
==========================

T7 ran from synthesis to the tree at 6a53b21 and its routing stage at
6a53b21 on eight threads to the tree and fourteen for routing. Synthesis gave
40,674 cells and 5,969 flops, as in T6; placement reached +23.1 ps with 9.2%
SLVT cells. The tree stage put the partitions' clock pins at 404.2 to 451.1
ps, repaired setup to -1.2 ps (bounded) and hold to +1.9 ps at the fast
corner with 7,525 hold buffers (8.2% of the cell area); flops were reached
between 148.2 and 753.0 ps.

On global routes, 1,007 overflows, -231.7 ps of setup and -86.7 ps of hold
at the fast corner before repair. Bounded setup repair reached -48.6 ps, and
hold repair added 1,823 hold buffers to reach +12.0 ps. The second global
route ended with 778 overflows (496 on M3). The stage then stopped with
STA-0341 ("incomplete command at end of file"): the routing script had been
edited while it ran, and OpenSTA's ``source`` reads a script one command at
a time, so the stage read the new file from the old offset. A stage's
scripts must not change while it runs; T7 has no routed database.

The tree
========

T7's tree had 59 pins over the 320 ps slew limit on estimated wires, up to
718 ps, of three kinds:

- 38 leaf buffers fed from a branch buffer up to 160 um away. The tree
  builder branches at the centres of a slot's bounding box, which lie in the
  middle of the cross; slot 0's third-level buffer stood at (198.1, 149.0)
  and drove 18 leaf buffers in the gap beside partition 0, 55 um to the west
  and 60 to 110 um to the north (72.9 fF, 405 ps at the far leaf).
- The root muxes' test clock and select inputs, driven from the south-west
  corner over up to 180 um of wire by small cells.
- The clock input itself: 361 ps at the first tree buffer, 257 um from the
  port.

Macro 0 hung on one of those far leaves, so its clock arrived at 811.9 ps at
the slow corner, against 666 ps for the flops of its slot, and its write
inputs needed up to 204.6 ps of hold at the fast corner. That is where most
of the hold buffers went: 3,848 of the 7,525 stood in the 20 um channel
between the macro columns.

T8: repeated clock wires
========================

The tree stage now gives every long wire of the clock network, and every net
of the clock controller, a BUFx12f about every 40 um along an L-shaped path
through the arms (``CLOCK_REPEATER_UM`` and ``CLOCK_REPEATER_PATTERN`` in the
top's settings; the partition sets none). T8 ran the tree stage at b174e8c
(the same scripts, uncommitted, on T7's placement) on two threads: 341
repeaters on 119 wires. After the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - T7
     - T8
   * - pins over the slew limit (estimated wires)
     - 59, up to 718 ps
     - 2, both data nets of the clock controller (340 ps)
   * - hold buffers after the tree
     - 7,525 (8.2%)
     - 5,461 (6.0%)
   * - slow setup after bounded repair
     - -1.2 ps
     - -29.0 ps
   * - fast hold
     - +1.9 ps
     - +10.1 ps
   * - flop clock arrival, slow corner
     - 148.2 to 753.0 ps
     - 180.1 to 813.7 ps
   * - partitions' clock pins
     - 404.2 to 451.1 ps
     - 417.5 to 497.4 ps

The repeaters make the latest flop later, so insertion across the hierarchy
stays over the specification's 595 ps.

On global routes T8 started with 1,212 overflows, -148.9 ps of setup and
-41.4 ps of hold at the fast corner before repair.

T8 had the same time left as T7 and no more, so its global routing stage ran
again without repair and with one global route (``ROUTE_REPAIR=0``), on
fourteen threads in 9.7 minutes: 1,212 overflows, 728 of them on M3 along
the inner edge of the western macro column near the centre, and -148.9 ps of
setup and -41.4 ps of hold at the fast corner.

Detailed routing ran from the saved global routes on fourteen threads, beside
one CI run on one core, and stopped after iteration 5
(``DETAILED_ROUTE_END_ITER=5``). The stage took 100 minutes::

    iteration   violations   minutes
    0           28,963       30.0
    1            6,997       30.4
    2            6,209       18.8
    3              347       10.6
    4              101        3.0
    5               98        1.0

    Viol/Layer          M2     M3     M4     M5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0     24      0
    Metal Spacing        0      0      0      0      0      0      1
    Short                2      3      6      3     59      0      0

The router converged like the partition's: most of its first iteration's
violations went in the next three. 879,177 um of wire.

On the extracted routed layout, timing is far from met::

    slow: setup -200.5 ps (TNS -37,732 ps), hold -10.2 ps
    fast: setup +128.4 ps, hold -46.3 ps (TNS -4,798 ps)

The worst setup path runs from a multicast lane entry to the scheduler's row
choice (``u_multicast.u_scheduler.gen_choose[2].row_q``), 22 cells deep, and
its capture flop's clock arrives 174.8 ps before the launch flop's (518.1
against 692.9 ps), so the tree's spread inside a slot costs the loop most of
its miss. Nothing repaired timing after the tree's bounded setup repair.

The final stage (fillers, GDS with the four partitions' layouts, extraction)
took about 11 minutes and gave a 193 MB GDS, in which the SRAMs stay black
boxes as in the partition's. Its extracted figures equal the routing
stage's; the flops' clock arrivals at the slow corner spread from 171.5 to
834.5 ps (mean 662.5 ps).

.. image:: ../doc/images/fls_routed.png
   :width: 600

The picture shows T8's final layout without its power grid
(``scripts/layout_picture.tcl``); the partitions are drawn as their
abstracts, covered by the top's M7 wires.

Partial sign-off
================

There was no time left for a full sign-off run, so ``signoff run
signoff/fls.toml --only placement,macros,grid,routing,corners,parasitics,slack,clocks,electrical``
ran on T8's GDS on fourteen threads, which makes it no sign-off. These
finished within 13 minutes::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   10 of 19 items passed
    FAIL  slack        38 of 54 items passed
    PASS  corners      14 of 14 items passed

Routing and clocks had not finished after 34 minutes, when the run was
stopped. The misses:

- Setup: -200.5 ps in ``func`` at SS (517 endpoints), -219.9 ps in
  ``capture`` and -702.9 ps in ``shift`` (6 endpoints, ``capture_count`` to
  the capture pulse flops).
- Hold: -46.3 ps in ``func`` at FF (377 endpoints, most at multicast macro
  0's write inputs), -97.1 ps in ``capture`` at FF (1,199), -281.0 ps in
  ``shift`` at SS (240, the link status flops into their synchronizers), and
  -1.4 ps of output hold on ``pick_link[34]``.
- Slew: 487 pins over 320 ps at SS in every mode, the worst (555.7 ps) at the
  scan enable's leaf buffers, whose constant net the flow's repair leaves
  alone.

Each stands in ``signoff/pending``. Drc, lvs, routing, antenna, clocks,
power, ir and the logic and bench checks have not run on the top's layout.

Next
====

The top needs repair after the tree on routed or globally routed wires (T7's
hold repair on global routes took half an hour on one thread), a tree whose
spread inside a slot does not cost the scheduler loop 175 ps, repair of the
scan enable's and the clock controller's constant nets, and the detailed
router run to zero violations; then a full sign-off run and the top's own
checks.
