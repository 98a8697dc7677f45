Both levels rebuilt: configuration writes across a reset, input slew views and the multicast lane views (P15 to P17, T39 to T42)
==================================================================================================================================

Three faults changed the RTL, the views and the flow together, so both
levels were built again by make from synthesis on a new machine (15 cores,
48 GiB). A configuration packet whose last word was taken in cycle t+1 or
t+2 of a core reset was lost, because the write strobes behind the decoder
and the partition's bank strobe had a reset (79fab31). The partition's
timing views gave every input constraint as one value at a BUFx4's slew, so
no stage of the top saw what a slow edge costs at a partition's input
buffers (99f4bfd). The multicast lanes served only their two oldest
entries, and random-group multicast from one whole partition and part of
another fell to 7.93 to 7.999 headers a cycle (2c957ab). The top's floorplan
also gained an M7 obstruction one track pitch wide beside each partition's
side edges, against run T38's last router violations (806567a).

Partition P15 and top T39
=========================

P15 (working tree of 99f4bfd, eight threads) took the partition from
synthesis to its views with the configuration fix and the slew sweep: slow
setup +6.0 ps, hold +13.3 ps slow and +6.1 ps fast, 3,120 hold buffers. On
its slow view ``hdr_data[17]`` needs 22.2 ps of setup at 10 ps of input
slew and 79.5 ps at 320 ps::

   setup_rising rise_constraint(input_slew_constraint)
     index_1("10.00000, 40.00000, 80.00000, 160.00000, 320.00000");
     values("22.15526, 32.83773, 43.66486, 58.89245, 79.47763");

T39 (806567a, twelve threads) took the top on P15's views to its global
route: the tree read -88.1 ps of setup before its repair, and the first
global route 1 overflow and -66.2 ps. It was stopped during the repair when
the lane fix came in, and P15's sign-off was stopped with it.

Partition P16 and top T40
=========================

The lane fix raises the lanes' credits to 12, which the partition's arbiter
counts, so P16 (a98bcad, ten threads) rebuilt the partition. Its ECO stage
repaired four slew misses and a fast hold miss of 2.5 ps, then put the routed
layout back::

   eco: 1 changed cells have no cell of their master and orientation wire6984, so pin access covers every cell
   eco: 29531 other nets held (6 with a non-default rule left for the route)
   eco: reverted to the routed layout, worse than before: router violations 12 against 0

The new buffer ``wire6984`` stood as ``BUFx4f_ASAP7_75t_L`` in MX, which no
unchanged cell has, so pin access ran over every cell, moved the access
points of the clock pins and rerouted six clock nets, which left 12 M1 and
M2 spacing violations. P16's sign-off (``signoff run
signoff/fls_part.toml -j 3 --out build/signoff_p16``) ended SIGNOFF FAIL
with 27 checks passed: hold -2.5 ps at FF (``g_bank[0].u_bank.write_row[1]``
to its macro's ``addr_in[1]``, 4 endpoints) and 4 pins over the slew limit
(``scan_out_buffer_9/A`` 374.1 ps).

T40 (a98bcad, twelve threads) synthesized the top to 44,276 cells and 7,475
flops (40,343 and 5,985 before the lane fix) and stopped in the scan stage::

   scan: 1753 flops clocked by slot0
   scan: 1906 flops clocked by slot1
   [ERROR FLW-0001] chain 64 holds 455 flops, more than 400

Sixteen top chains cannot hold 7,451 scan flops at 400 each, so the top
now has 20 chains, five to a slot (265e105, ``scan_in`` and ``scan_out``
84 bits).

Top T41
=======

T41 (265e105, twelve threads) traced 20 chains of 364 to 382 flops. Its tree
met setup on estimated wires (+1.9 ps, hold +15.3 ps slow and +8.5 ps fast,
3,043 hold buffers), but its first global route overflowed 47 times (36 on
M6, 9 on M4), and the incremental route after the repair stopped::

   route: overflow 47, slow worst setup -57.6 ps, hold 21.9 ps before repair
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Every overflow lay at the mouth of the horizontal arm's eastern reach,
beside partitions 1 and 3 (x 258.8 to 266.2 um). A count on the placed
database found 1,225 cells in that reach and 1,199 in the western one, 700
and 794 of them the top's flattened logic and 190 and 143 of the multicast
unit; ``u_multicast``'s lane 7 logic, for one, stood at x = 275 um with its
input from partition 3's pin at x = 259.1 um, y = 55.9 um. The fix
(82d8af8) is a soft blockage over the arm beyond 10 um from the vertical
arm, so the global placer keeps its cells in the vertical arm.

Partition P17
=============

The ECO stage now turns a new cell without a twin of its master and
orientation to the row's other orientation of a twin, or gives a buffer the
nearest master that has a twin, before pin access (975ab80). On P16's
routed layout::

   eco: 1 new cells turned to a twin's orientation wire6984, 0 swapped to a twin's master
   eco: detailed route in 45 s, 0 violations, 0 rerouted nets without wire, 0 of 11 free nets moved

P17 is P16 with that ECO, its final layout and views (``make LEVEL=fls_part
NUM_CORES=10 eco final abstract``; synthesis reran on the changed package
and gave the same netlist).

.. list-table::
   :header-rows: 1

   * - Figure
     - P16
     - P17
   * - ECO
     - put back, 12 router violations
     - kept, 0 violations
   * - fast hold (flow, extracted)
     - -2.5 ps
     - +1.4 ps
   * - slew misses
     - 4
     - 0
   * - sign-off slack and electrical
     - fail
     - pass

Top T42
=======

T42 (82d8af8, twelve threads, on P17's views) placed the top with the arm's
outer reaches closed to the global placer. Its tree met setup on estimated
wires (+2.4 ps, hold +18.8 ps slow and +10.4 ps fast, 3,432 hold buffers),
and its first global route read no overflow::

   route: overflow 0, slow worst setup -65.2 ps, hold 13.2 ps before repair

The repair took setup from -65.2 ps to -6.6 ps, and the second round on
routes without overflow to +4.7 ps (hold +28.0 ps slow and +12.0 ps fast,
4,569 hold buffers), so the stage passed on to detailed routing. The detailed
route ran on fourteen threads in 104 minutes, bounded after iteration 12
(29,203 / 6,863 / 6,312 / ... / 109 / 53 / 26 / 26 / 25 / 25 / 17 / 15 /
15), and left 15 violations: 12 M4 to M6 shorts and end-of-line keep-outs at
partition 0's east pin edge (x 139.7 to 140.1 um) and 2 M6 at partition 1's
west edge, where the pins' M4 wires now climb beside the M7 obstruction. The
M6 class of T38 is gone. The ECO stage was left out (``ECO_REPAIR=0``) to
leave time for the sign-off.

T42's full sign-off (``signoff run signoff/fls.toml -j 12 --out
build/signoff_t42``) on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - T42
     - T38 (RTL before the fixes)
   * - setup, ``func`` / ``capture`` at SS
     - -38.4 / -41.4 ps
     - -12.4 / -18.4 ps
   * - hold at ports
     - -0.9 ps (``func``, FF), -2.8 ps (``capture``, FF), -4.1 ps (``shift``, SS)
     - up to -23.1 ps
   * - pins over the slew limit (SS)
     - 38, worst 476.0 ps
     - 48, worst 405.1 ps
   * - router violations
     - 15
     - 2
   * - LVS
     - 1 short (``part_pick_tag[14]`` to ``tbl_bitmap[9]``)
     - clean
   * - gate-level bench
     - 23 of 24 runs; ``mc_load,mc_split`` fails at seed 3
     - pass

The worst setup path runs from partition 0's ``pick_link[4]`` through three
placement buffers with 63 to 162 ps of slew and a 205 ps slew at the last
gate into ``u_link_load.gen_link[16].u_counter.unicast_increment[2]``, about
1,100 ps of data path: the larger lanes took the centre of the cross in the
placement (picture), and the link load's counters moved south of it, away
from the northern partitions. The gate-level failure is the 16-and-4 split
at seed 3, 31,999 headers in 4,000 cycles, one short of 8 a cycle; the RTL
bench passes at its default seed and was not run at seed 3.

The sign-off ended SIGNOFF FAIL with 23 checks passed (DRC, levels, clocks
and the rest); gatesim and LVS failed before their pending rows were written,
and slack, electrical, routing, IR (the 'tool:' row, 2.127% and 2.152%) and
record are open. ``make LEVEL=fls NUM_CORES=2 checks
SIGNOFF_OUT=build/signoff_t42`` passed the scan shift simulation (slot share
25.22%, capture pulses exact), shift IR (0.309% and 0.311%), the pin-landing
IR (1.177% and 1.206%) and the reset check, and failed flat timing (setup
-38.0 and -41.1 ps, within 0.4 ps of sign-off through the partition's views,
so the tabled views carry the input slew) and the layout check on the
vertical arm only.

Not run on T42 in this stop: the ECO stage and the top's hand-off
constraints (``make LEVEL=fls handoff``). Next: the ECO
stage on T42's routed layout (hold at ports, slew), the pin-edge violations
(the M7 obstruction against the partitions' M4 pin access), the link load's
placement against the northern partitions' picks, and the ``mc_split``
miss at seed 3.
