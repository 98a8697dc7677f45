=============================
Top global route and GDS, T6
=============================

Run T5's global route at the top overflowed 149,811 times and did not
converge. T6 found the cause, changed the floorplan and the routing stage,
and took the top through detailed routing to GDS on the views of the routed
partition of run P8.

Global route over the partitions
================================

Global routes of T5's tree database without extra iterations, each a probe
outside the flow on six or two threads, gave these totals::

    Layers and setting                            M7 resources  Overflow
    M2 to M7, as in the flow                       898,192       213,269
    M2 to M7, placement blockages removed          898,192       213,269
    M2 to M7, M7 supply straps removed             979,340       210,850
    M2 to M8, M8 at 25% adjustment                 1,623,754      21,578
    M2 to M8, M8 at no capacity                    1,623,754      35,915

With M7 as the top of its range, the router gave M7 no capacity over any
partition: 9,520 gcells there had a vertical capacity of 0. The partition's
abstract obstructs M1 to M6, and the router takes a layer that is the top of
its range and lies over an obstructed layer of a block as unusable, since a
wire there could not change direction. The plan runs the southern
partitions' headers over the northern ones on M7, so those nets and every
other crossing had to squeeze through the arms. The supply straps and the
placement blockages made no difference.

The routing stage now puts the layer above the top one into the global
router's range at no capacity. M8 then carries no guide, M7 keeps its tracks
over the partitions, and the range goes back to M2 to M7 for the detailed
router. The top's signal routing still ends at M7, as the specification
requires.

Floorplan
=========

The remaining overflow on T5's database lay along the macro columns and in
the 10 um channel between them, where the partitions' 533 inner pins each
and the macros' pins meet. Standard cells cover only about a quarter of the
free area of the arms, so the cause is the routing demand there and not the
cell count. The vertical arm grew from 96 to 120 um (die 398 x 289.84 um)
and the channel between the macro columns from 10 to 20 um, which leaves
16.7 um between each column and its partitions. The horizontal arm stays at
10.8 um, under the 12 um limit.

Run
===

T6 ran at b3573fe from synthesis to the tree, and its routing stage at
0cecdbb with the top's settings of b3573fe and
``GLOBAL_ROUTE_ITERATIONS=5 ROUTE_REPAIR=0`` given to make, which are the
values that the top's settings hold now. Synthesis gave
40,674 cells and 5,969 flops; placement reached +1.9 ps at the slow corner
with 9.2% SLVT cells. Scan gave 16 chains of 361 to 380 flops.

The tree put the partitions' clock pins at 438.6 to 469.3 ps and their flops
near 643 to 673 ps, and two or three delay stages a slot took the top's flops
from about 590 ps to 641 to 675 ps. Every flop was reached between 149.5 and
728.5 ps, against the specification's 595 ps. Setup repair after the tree
went from -163.9 ps to +3.3 ps and hold repair, now in a call of its own,
from -109.4 ps to +8.3 ps at the fast corner with 5,054 hold buffers (5.6% of
the cell area). The tree stage took 34 minutes.

On the tree's database the global router's first pass left 22,403
overflows, against 213,269 for T5 with the old layer range. Its extra
iterations are slow at the top, one to two minutes each, and after each
round that leaves overflow it takes the non-default rule off a clock net and
starts the round again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_u_clocks.gen_slot\[0\].u_root_mux.y

Rounds of 20 had not ended after 50 minutes. A probe with rounds of 5 ended
after four restarts in 11 minutes with 999 overflows, most of them along the
macro columns' inner edges and on six header nets over the northern
partitions.

The flow's own global route with rounds of 5 ended with 766 overflows, 490
of them on M3, and went on to detailed routing under the top's first-pass
allowance of 2,000::

    Layer   Resource  Demand  Usage   Max H / Max V / Total Overflow
    M3      1148412   353488  30.78%  0 / 3 / 490
    M6      726897    163010  22.43%  3 / 0 / 138
    Total   5885790   1514003 25.72%  7 / 6 / 766

Timing on the global routes was far from the tree stage's figures, because
the top has no repair between the tree and detailed routing::

    route: overflow 766, slow worst setup -195.1 ps, hold -51.2 ps before repair
    route: overflow 766, fast worst setup 206.4 ps, hold -89.4 ps before repair

The worst setup paths run from the multicast ports' ``bitmap_inverted_q`` to
the link load counters, and from ``cfg_data`` and the partitions' pick
outputs to the centre registers, about -50 ps each.

.. image:: ../doc/images/fls_tree.png
   :width: 600

The picture shows T6's tree database without its power grid
(``scripts/layout_picture.tcl``): the four partitions in the corners, the
macro columns in the vertical arm, and the top's cells in the arms, densest
at the south end of the vertical arm and in the channel between the columns.

Detailed routing
================

The detailed router's first iteration took 68 minutes on six threads beside
the partition's runs and ended with 29,016 violations, growing from 4,804 at
20% to 22,251 at 90% as it reached the centre of the cross::

    [INFO DRT-0199]   Number of violations = 29016.

Its later iterations were still running at the end of the session, so T6 has
no routed database, GDS, extracted timing or sign-off run. The top needs its
routing demand in the centre cut before the next pass, by repair after
global routing (which T6 skipped to save a second global route), by spreading
the scheduler and counter logic along the arm, or by moving the level and
pick registers nearer their partitions' pins.

On the tree's database, with the partitions' P8 netlists, the scan shift
simulation flushed and captured all 80 chains exactly, with 4 and 1 capture
pulses for capture counts 3 and 0, and its worst ``test_clk`` edge clocked
4,619 of 18,349 scan flops (25.17%). An early sign-off run on the tree's
database (``signoff run signoff/fls.toml --early build/fls/6_cts.odb``)
passed lock, placement, exceptions, constrained and sdc. The shift IR
script on the same database, with wires estimated from placement, the
shift simulation's activity and P8's own partition figures, gave 0.380% on
VDD and 0.566% on VSS at 1.25 times the shift workload, against 2.0%.
