=======================================
Top clock tree and global route, T5
=======================================

T5 took the top from synthesis at 1981cf4 through scan and the clock tree
with the routed partition's views (run P8), and stopped in global routing.
Synthesis gave 40,666 cells (2,863 of them buffers) and 5,969 flops, and
placement reached -22.5 ps at the slow corner with 9.2% SLVT cells.

Scan stitched the top's 5,945 scan flops into 16 chains of 361 to 380 flops,
four to a slot, with the 68 link status flops behind ``scan_lockup_67`` at
the end of chain 67. The scan shift simulation passed on the netlist written
from the tree's database together with the partition's final netlist: all 80
chains flushed exactly, the capture controllers gave 4 and 1 pulses for
capture counts 3 and 0 on every scan flop, and every ``test_clk`` edge
clocked one slot, at most 4,619 of 18,349 scan flops (25.2%).

Clock tree
==========

Three tree layouts were tried in turn. The placements under them differ by
resynthesis of the same logic. The partition's mean insertion delay inside
its routed layout is 204.1 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Partition clock pins (ps)
     - Top flops before delay (ps)
     - Result
   * - Partition pin hung on the slot root wire
     - 920
     - 540
     - unbuffered wire of about 300 um; stopped
   * - Controller moved to the centre, lines of buffers to the pins
     - 438 to 456
     - 573 to 615
     - capture controller paths -520 ps, because synthesis glue stayed in the
       corner; stopped
   * - Controller in the corner, lines from the busiest root
     - 365 to 406
     - 555 to 571
     - kept

With the kept layout, the top's flops were delayed by 0 to 2 buffers a slot
to 571 to 624 ps on average, next to the partitions' flops at 569 to 610 ps.
The tree reached every flop at the slow corner with the derate, estimated
wires, between 77 ps (the clock controller's own flops on the raw clocks) and
672 ps, against the specification's 595 ps. The trunk and the lines to the
partition pins cost about 1 ps a micron, so the plan's 280 ps to a partition
pin is not reached from the corner.

Repair after the tree took setup from -200.2 ps to -28.7 ps, on the
multicast scheduler's loop from ``gen_choose[3].row_q`` to a port's
``payload_q``. A full repair pass had not ended after 25 minutes, so the top's
setup repair is bounded to a tenth of its failing endpoints and 300 moves.
The same bound cut hold repair short at -110 ps on the slot gates' enables,
so hold now gets a call of its own after routing.

Global route
============

Global routing did not converge. After 11 of its 50 extra iterations in
about 20 minutes the flow's run was stopped, and a separate global route of
the tree's database with three extra iterations ended with 149,811 overflowed
resources::

    Layer   Resource  Demand  Usage   Max H / Max V / Total Overflow
    M5      787587    272024  34.54%  1 / 3 / 9565
    M6      612703    205827  33.59%  4 / 0 / 1540
    Total   4324157   1592020 36.82%  15 / 12 / 149811

Most overflowed gcells lie over the partitions, where the router found no
capacity at all (7,176 horizontal and 9,925 vertical gcells with a capacity
of 0 in the congestion report), and the rest in the two arms. A further
global route without extra iterations wrote its guides: of 3,484 guides on
M7, none lies over a partition, while 4,804 guides on the blocked layers M2
to M6 do. So the router did not use M7 over the partitions at all, although
the partition's abstract blocks only M1 to M6. Why it sees no M7 capacity
there has not been found yet, and it is the first thing to settle before the
top is routed again. The
partition's abstract blocks M1 to M6, so the top can cross a partition only
on M7. Every net from the west and east edges to the vertical arm, and every
top cell that placement or repair put beyond an arm, then needs the 10.8 um
horizontal arm or the margins. The arms also hold about 50,000 placed cells
(taps included) against the plan's 16,000 cells for the top. Their standard
cells cover about 6,500 um2, a quarter of the area that the partitions and
macros leave free. The placement report's utilization of 0.83 counts the
partitions and macros too.

The shift IR script on the tree's database, with wires estimated from
placement and each partition's own result, gave 0.486% on VDD and 0.680% on
VSS at 1.25 times the shift workload, against the top's 2.0%.

An early sign-off run on the tree's database
(``signoff run signoff/fls.toml --early build/fls/6_cts.odb``) first failed
``constrained``: the lockup latch's path into the link status flops had no
bound in ``func`` and ``capture``. The constraints now bound it to one
``ls_clk`` period with no hold check, and the rerun passed lock, placement,
constrained, exceptions and sdc.

Not run on T5: detailed routing, the final stage, the top's full
``signoff run``, flat timing, and the shift IR drop on extracted wires, all
of which need the routed top.

.. image:: ../doc/images/fls_placed.png
   :width: 600

The picture shows T5's placement under the top's power grid, with the four
partitions in the corners and the top's cells in the cross between them.
