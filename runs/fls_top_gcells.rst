=================================================================
The partitions' pin edges on the routing grid (T17 to T20, P11)
=================================================================

Every top global route from T13 on kept about 20 overflows, each one track in
a GCell: 6 to 8 at the west partitions' pin edges and 12 to 14 at the
multicast macros' channel. This record finds the cause of the first group,
fixes both groups in the floorplan, and rebuilds both levels from a clean
build folder on the fix.

The tool's lines
================

The global router's GCells are 0.57 um squares counted from the die's corner
at (0, 0), 698 by 508 of them on the 398 x 289.84 um die. T13's floorplan put
the west partitions at x = 5.184 um, so their east edge, where 533 pins on M4
stand 0.192 um apart, lay at 139.104 um, 0.024 um past the GCell boundary at
139.08 um. The column of GCells from 138.51 to 139.08 um then lay wholly over
the partition. The router takes a GCell that an obstruction covers as full
on the obstruction's layers and counts a pin's access wire there against
that full capacity. T17c's congestion report at those GCells, per layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity
     - Usage
   * - M4
     - 12
     - 12 to 13
   * - M6
     - 9
     - 10 to 11

The east partitions stand in MY at the die's east margin, their pin edge
falls inside a GCell that also holds channel, and they show no overflow.

T15's grid offset, which was meant to test this, did not: the router logged
the new origin, but T15's first global route equals T17c's (the same tree
without the offset) in every figure, 6,412,643 tracks of resource, 1,485,243
of demand, 20 overflows and -156.7 ps of setup.

Trials on T15's tree (T17)
==========================

Each ran its first global route from T15's tree database (7951470) on eight
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, first route
   * - T17a
     - M4 layer adjustment 0 (full capacity)
     - 40
   * - T17b
     - M4 and M6 layer adjustments 0
     - 27
   * - T17c
     - none (as T15)
     - 20
   * - T17d
     - region adjustments over the partitions' and macros' interiors
     - 20, the same GCells

Giving the pins' layers more capacity only moved the overflow to the
neighbouring GCells, and blocking the interiors changed nothing, since the
router already took the covered GCells as full. The remaining 12 to 14
overflows sat where the channel between the macro columns (x from 189.0 to
209.0 um) meets the horizontal arm, at y from 107 to 127 um and 159 to
163 um, where the macro pins' wires turn into the arm.

Fix
===

* The floorplan steps each block's origin by a site in x or a row in y until
  the GCell column or row of its pin edge also holds some of the channel
  (``edge_gcell_misses`` and ``place_block`` in the top's floorplan script).
  The west partitions step east, so they keep the 5 um edge margin: they now
  stand at x = 5.616 um, the vertical arm is 119.448 um, and the macros'
  columns stand at 156.006 and 209.25 um (3af0c2b).
* The global route stage fails when the router's GCell differs from the
  settings' ``ROUTE_GCELL_UM`` (0.57 um), which the floorplan's alignment
  assumes.
* Soft placement blockages 3 um either side of the lines where the macros'
  channel meets the horizontal arm keep the global placer's cells out of the
  channel mouths (``CHANNEL_MOUTH_UM``, 1ca2167).

T18: cut off
============

T18 ran the fixes from T15's synthesis: T18x the first alone (3af0c2b) on
eight threads, T18y both (1ca2167) on four. T18x's tree stage ended with 531
clock buffers and 2,341 hold buffers (2.7% of cell area), setup -1.2 ps and
hold +13.1 ps slow and +9.0 ps fast on estimated wires, and shift hold
+16.8 ps slow and +11.3 ps fast after 216 shift hold buffers. The machine
stopped during both global routes, and their results were lost with the
build folder.

P11, T19 and T20: a clean rebuild
=================================

P11 rebuilt the partition at 1ca2167 from synthesis in an empty build folder
on eight threads, in 62 minutes (detailed routing 45). Its figures equal
P10's: 3,343 hold buffers, setup +9.2 ps and hold +18.6 ps slow and +0.7 ps
fast before the ECO stage, which found nothing to repair, and no routing
violation. The top's synthesis gave 40,674 cells again.

T19 took the top from synthesis to global route at 1ca2167 on five threads.
T20 ran beside it at 549a89f on eight, with pairs of M7 straps every 5.4 um
over the partitions in place of the core grid's 10.8 um (the grid that read
1.285% VDD and 0.854% VSS in sign-off's ir check on T8's layout). The first
global route of each, from the router's report:

.. list-table::
   :header-rows: 1

   * - Layer
     - T19 overflow
     - T20 overflow
   * - M2
     - 0
     - 2
   * - M3
     - 0
     - 1
   * - M4
     - 1
     - 7
   * - M5
     - 0
     - 232
   * - M6
     - 2
     - 36
   * - M7 (resource)
     - 1 (1,789,825)
     - 9 (1,651,684)
   * - Total
     - 4
     - 287

M7 is the top's only vertical layer over a partition. T20's straps took
138,141 of its tracks, and the nets that crossed the partitions there turned
into the arms on M5, which overflowed. T20 was stopped, and the grid went
back to the core grid's pairs (49bc592): sign-off's IR figure at the top
stays open. T19's first route, at 4 overflows against 20 in T13 to T17,
shows both fixes at work.

T19: tree and global route
==========================

T19 ran from floorplan to the tree stage on five threads. The floorplan put
the west partitions at x = 5.616 um and the east ones at 258.984 um, the
macro columns at 156.006 and 209.25 um, and the two soft blockages across
the channel's mouths. After the tree, on estimated wires at the slow corner
with derates (the stage's own report):

* 533 clock buffers, 2,799 hold buffers (3.2% of cell area);
* setup -1.2 ps, hold +17.0 ps slow and +9.7 ps fast;
* in shift, hold -66.7 ps slow and -50.5 ps fast before the shift hold
  repair and +20.4 ps and +11.1 ps after it, with 193 buffers.

``make LEVEL=fls stage-checks`` on the tree (the layout check and flat timing
across both levels on estimated wires):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion (ps)
     - Skew (ps)
   * - ``func``, slow
     - -5.8
     - +18.4
     - 513.3 to 553.8
     - 40.5
   * - ``func``, fast
     - +230.8
     - +2.8
     - 325.3 to 370.3
     - 44.9
   * - ``capture``, slow
     - -11.3
     - +11.6
     - 553.6 to 595.5
     - 41.8
   * - ``capture``, fast
     - +228.6
     - +2.8
     - 345.8 to 391.4
     - 45.6
   * - ``shift``, slow
     - +336.2
     - +9.2
     - 546.2 to 594.9
     - 48.7
   * - ``shift``, fast
     - +649.5
     - +2.6
     - 339.9 to 389.6
     - 49.7

The latest flop in ``capture`` comes 0.5 ps past the 595 ps limit on
estimated wires, and setup misses by 5.8 and 11.3 ps before the repair on
global routes; the layout check passes every limit but the vertical arm's
width (pending, review D14), with an SLVT share of 11.0% and hold buffers at
3.4% of cell area.

The global route stage read 4 overflows on its first route and -117.3 ps of
setup and -32.3 ps of fast hold before repair. After repair its second route
left 7 overflows, and the stage stopped (39 minutes on five threads)::

    bbox = (208.62, 127.11) - (209.19, 127.68)   capacity 25, usage 27
    bbox = (209.76, 107.73) - (210.33, 108.30)   capacity 6, usage 7
    bbox = (209.19, 107.73) - (209.76, 108.30)   capacity 6, usage 7
    bbox = (208.05, 126.54) - (208.62, 127.11)   capacity 20, usage 21
    bbox = (208.62, 126.54) - (209.19, 127.11)   capacity 29, usage 31

All lie at macro 3's north-west corner, where its pin edge (x = 209.25 um)
meets the arm's nets, and on its pin edge. The nets there are macro 1's read
data on their way south and the configuration buffers' words.

Clearing the last overflow
==========================

Each trial read the stage's saved database (the netlist after repair) on
five threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - a route of 10 iterations
     - 20, at all four inner corners of the channel
     - -30.6
     - -
   * - a route of 20 iterations
     - 0
     - -114.3
     - -2.1
   * - the route of 20, then repair with the router rerouting the 1,350
       nets that it changed
     - 0
     - -25.9 (one endpoint)
     - +11.8

The route of 20 detoured a register's output to 30.7 fF and an XOR's to
36.3 fF; the repair on those routes buffered 242 nets against slew and took
setup back. The global route stage now does this whenever the route after
repair leaves overflow (``GLOBAL_ROUTE_CLEAR_ITERATIONS``, b875d83). T19's
stage database is the third trial's result, made by these steps on the
stage's saved database rather than by make from the tree, since a rerun of
the stage would have taken another 40 minutes; its stamp is that of b875d83.
It holds 3,352 hold buffers (3.7% of cell area), with hold +17.5 ps slow and
+11.8 ps fast.

The worst setup path left runs from the port ``hdr_valid[55]`` through its
input buffer to ``u_part3/hdr_valid[7]``, over 46.4 fF of wire, with a slew
of 615.6 ps at the partition's pin. The partition's Liberty view sets no
slew limit on its pins, so the repair does not see that wire as a miss.

T21: a slew limit on the design
===============================

The partition's Liberty view sets no slew limit on its pins. With a limit of
320 ps set on the whole design, T19's global route database reads 382 pins
over it, 374 of them partition input pins: 230 headers of the southern
partitions (up to 759.1 ps at ``u_part2/hdr_data[230]``), whose wires cross
the northern partitions on M7, and 144 pins of the table write buses at all
four partitions. T21 ran the global route stage of b875d83 on T19's tree,
with that limit added after the constraints, on three threads:

.. list-table::
   :header-rows: 1

   * - Step
     - T19
     - T21
   * - First route: overflow, setup slow
     - 4, -117.3 ps
     - 4, -117.3 ps
   * - Slew repair: buffers after the first route, in the clearing pass
     - 99, 254
     - 331, 675
   * - Route after repair: overflow
     - 7
     - 2
   * - Clearing route: overflow, setup slow
     - 0, -114.3 ps
     - 0, -153.8 ps
   * - After the incremental repair: setup slow
     - -25.9 ps
     - -5.2 ps
   * - Hold, slow and fast
     - +17.5 and +11.8 ps
     - +18.1 and +8.4 ps
   * - Hold buffers
     - 3,352 (3.7%)
     - 3,338 (3.6%)
   * - Pins over 320 ps with the limit
     - 382
     - 1 (1.4 ps over)

T21 ran the stage as committed from the tree to its end, the clearing pass
included. The limit is now in the top's constraints (f3bc615), so the next
top run rebuilds from the floorplan with it.

T19: detailed routing
=====================

T19's detailed route started from the cleared global route on twelve
threads. Its iteration 0 took 64.5 minutes and ended with 37,055 violations,
mostly on M2 and M3, where the cells' pins are reached::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl        0      0      0      0    585      0    963      0     78      0    133      0
    EOL              0   1961      0    685      0    370      0     99      0      8      0      2
    Metal Spacing  136    790      0   2003      0    868      0   1068      0    146      0      5
    Recheck          4   2467      0   1806      0    876      0    392      0    104      0     13
    Rect Only        0      0      0      0      0      0      0    472      0      0      0      0
    Short            0   3114    152   1559     27    794    122    663     22    173     12    177
    eolKeepOut       0   9489      0   2213      0   1869      0    588      0     41      0      6

Iteration 1 took 99.9 minutes and ended with 11,197 violations (2,994
end-of-line keep-outs, 782 shorts and 696 end-of-line rules on M2; 1,240
spacings on M3). The router had not ended when this record was written, so T19 has no routed layout and
no sign-off run yet. At this pace the top's detailed route takes longer than
the rest of its flow together. The global router kept 25% of every layer's
tracks in reserve and read 25.1% of M2's tracks in use after repair. Where
the M2 violations lie, and whether they follow the cells' density or the
global route, was not read in this run.

The global route of T19 after the incremental repair, per layer (grey: share
of tracks taken or blocked; red: overflow), the cells by unit, and the clock
nets:

.. image:: ../doc/images/fls_t19_congestion.png
   :width: 100%

.. image:: ../doc/images/fls_t19_units.png
   :width: 100%

.. image:: ../doc/images/fls_t19_clock.png
   :width: 100%
