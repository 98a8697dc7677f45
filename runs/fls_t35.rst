Top: decoded level shift, side margins without rows, header wires on M7 (T35)
==============================================================================

Run T32's routed top failed setup by 84.0 ps and 84 pins missed the slew
limit, and T33's ECO on it ended at -63.6 ps (run records: partition edges
clear of the router's edge cells; the ECO stage on T32's routed layout).
Run T34 showed that the header wires to the southern partitions leave their
straight M7 run when the global route stage routes a second time. Run T35
takes every fix that those reports justify into one rebuild of the top by
make from synthesis, on P13's partition views:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause read
     - Fix in T35
   * - setup -84.0 ps in ``func`` at SS, 95 of 177 failing endpoints, all
       from ``shift`` to ``u_link_load.gen_part[p].level_inverted_q``
       (T32 sign-off)
     - the 4-bit shift register was decoded (178 ps) before its 50 decoded
       bits spread to all 64 links, whose levels then cross the die to the
       four partitions' level registers: 1,031 ps of data path in a 1,111 ps
       cycle
     - the configuration decoder stores the shift decoded, 20 flops loaded
       from the port in the handshake's cycle, so the shift still applies
       from the cycle after its handshake (7f005a9); the bench passes, 17 of
       17, and mutants as before (survivors 26 and 109)
   * - 234 overflows of the first global route, all of one net; the stage's
       second route of 20 iterations then moved header wires off M7
     - a placement buffer in the east margin beside ``u_part3``
       (``place16963``, x 395.8 um, y 94.6 um) on a net to link 24's dequeue
       register in the vertical arm, routed straight across the partition on
       M6; T32's placement had 39 cells in the side margins beside the
       partitions, among them the drivers of 16 of 26 header detours read on
       a first route of T32's tree
     - the rows beside the partitions, outside the side pins' band, span
       only the partitions' columns (08e9a87 tried a hard blockage, which
       left the margins' 3,648 endcaps off the legal sites; 8333147)
   * - 550 ps of slew at header pins of the southern partitions (T34), the
       slew misses and the last setup endpoint on the same wires (T32, T33)
     - repair buffered those wires through the arm or a margin, or (T34,
       kept out of repair) the second route took them round on M2 and M3
     - the wires are kept out of repair from placement to the global route,
       with x4 port buffers, and given back to repair before the global
       route stage's first repair (005be0e)
   * - 4 ECO shorts at ``u_part0``'s east pin edge with a held net (T33)
     - the router cannot move a held wire beside a new net's partition pin
     - nets within 1 um of a rerouted net's partition pin are left free to
       move (bdc745d)

Synthesis to global route
=========================

``make LEVEL=fls NUM_CORES=12 BUILD=/var/cache/quthing-fls/t35/fls groute``
at 005be0e, stopped at its placement by the blockage, then again at 8333147
from the floorplan; synthesis was not repeated. Synthesis: 40,496 cells,
5,985 flops, 16,150.5 um² (T32: 40,674, 5,969, 16,140.8). The floorplan::

   floorplan: 912 rows beside the partitions cut back to the partitions' columns

.. list-table::
   :header-rows: 1

   * - Figure
     - T32
     - T35
   * - Placement: cells, worst setup (ps)
     - 44,933, -20.2
     - 44,147, +10.9
   * - Cells in the side margins beside the partitions
     - 39
     - 0
   * - Tree stage, setup before repair / after (ps)
     - -101.6 / -4.0
     - -84.9 / -1.1
   * - Shift pass, hold buffers
     - 454
     - 315
   * - First global route: overflow, setup before repair (ps)
     - 234, -107.9
     - 11, -94.9
   * - Overflow after the first repair
     - 234
     - 2
   * - 20-iteration route: overflow, setup before repair (ps)
     - 0, -152.0
     - 0, -84.0
   * - Slew misses found by the repair rounds
     - 361 in the second
     - 67 and 211
   * - Setup after repair, slow (ps)
     - -29.6
     - -0.1
   * - TNS after repair, slow (ps)
     - -104.6
     - -0.1
   * - Hold after repair, slow / fast (ps)
     - +12.6 / +11.6
     - +20.5 / +11.9
   * - Hold buffers (share of cell area)
     - 3,534 (3.8%)
     - 3,746 (4.1%)

The first route's 11 overflows still led to the stage's second route of 20
iterations (2 were left after the first repair), and that route again took
header wires off M7: the 800 header nets of ``u_part2`` and ``u_part3``
have 117 vertical guides longer than 50 um on M3 or M5 (T34: 216; a first
route of 5 iterations on T32's tree: 77), 76 of them down the side margins
and 37 in the vertical arm. The repair then had those wires back and
buffered them where they missed the slew limit, so they no longer read as
setup or slew misses on global routes.

Pictures of T35's global route, made by ``make pictures`` on its database:
cells by unit, the clock tree, and the congestion map by layer (no overflow
on any layer; M7 54.7% of its tracks taken or blocked).

.. image:: ../doc/images/fls_t35_units.png

.. image:: ../doc/images/fls_t35_clock.png

.. image:: ../doc/images/fls_t35_congestion.png

Detailed route, ECO and final layout
====================================

``make LEVEL=fls NUM_CORES=14 BUILD=/var/cache/quthing-fls/t35/fls final
abstract`` at 8333147 (worktree), after the global route above. The
detailed route, bounded after iteration 12, took 118 minutes and left 14
violations (T32: 1)::

   25,928 / 5,490 / 4,935 / 324 / 85 / 56 / 56 / 54 / 51 / 51 / 34 / 28 / 14

The ECO stage on that routed layout (``build/fls/reports/eco_stat.txt``,
figures on extracted wires)::

   eco_mode: capture slow worst hold -10.2 ps before its repair
   eco_mode: shift slow worst hold -26.0 ps before its repair
   eco: 14 router violations on the routed layout, on nets net15639 net14647 net196 net14643 net19928
   eco: slow worst setup -27.9 ps, hold -15.8 ps before the ECO
   eco: 92 slew and load misses before the ECO
   eco: 593 nets beside rerouted block pins left free
   eco: 253 cells new, resized or moved (227 new), 517 nets to reroute, 1050 free nets over them, after 111 s
   eco: detailed route in 1118 s, 2 violations, 0 rerouted nets without wire, 52 of 1050 free nets moved, 51562 of 51562 held nets with their own wires

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup, slow (ps)
     - -27.9
     - -7.1 (TNS -26.1)
   * - Hold, slow / fast (ps)
     - -15.8 / -11.4
     - +18.2 / +8.4
   * - Slew and load misses
     - 92
     - 42
   * - Router violations
     - 14
     - 2
   * - Hold buffers (share of cell area)
     - 3,746 (4.1%)
     - 3,823 (4.1%)

The stage kept its layout (2 violations against 14). Both violations lie on
M6 at ``u_part2``'s east pin edge (x 139.968 um): a spacing of ``net14643``
at y 32.45 um and a short of ``net14647`` at y 67.52 um, both nets that the
route stage had left in a violation there. The final stage and the views
(three corners, a session each) followed.

Sign-off
========

``signoff run signoff/fls.toml -j 12 --out build/signoff_t35`` on T35's
final layout ends SIGNOFF FAIL with 24 checks passed, DRC and LVS clean.
Its lines on the open checks, shortened::

   OPEN  slack   setup/func/SS: -0.007141 ns, served_q[0] to u_multicast.u_scheduler.gen_choose[1].payload_q[11]; 4 of 16277 endpoints miss
                 setup/capture/SS: -0.015098 ns, the same path; 13 of 22245 endpoints miss
                 hold/capture/FF: -0.000347 ns, hdr_data[851] to u_part2/hdr_data[83]; 3 miss
                 hold/shift/SS: -0.000227 ns, bp_stop[5] to u_link_load.gen_link[5].stopped_q; 1 misses
   OPEN  electrical  slew/func/SS: 42 pins over; worst u_part3/hdr_data[89] 0.4099 ns (at most 0.32)
   OPEN  routing rules/Metal_Spacing/M6: u_part2 and net14643 at 139.994 32.464 um
                 rules/Short/M6: u_part2 and net14647 at 139.962 67.536 um
   OPEN  ir      the 'tool:' row
   FAIL  levels  fls_part: signoff_p13/report.json says PASS, but changed since: rtl/fls_config.sv, rtl/fls_link_load.sv, rtl/fls.sv
   OPEN  record

Against T32 (setup -84.0 ps on 177 endpoints, 84 slew misses), the shift
register's paths are gone; what is left is the multicast scheduler's loop
(served_q to payload, -7.1 ps), sub-picosecond hold misses that the ECO's
10 ps margin on estimates did not keep once extracted, and the header
wires' slew. The levels check fails on the partition's report date, not on
the partition: the three files named are top units. The project's own
checks (``make checks``) were not run on T35.

Next: avoid the global route stage's second route of 20 iterations, which
moves the header wires off M7 (the side columns' closure only moved them
into the arm, run T36); run the partition's sign-off again so that levels
reads it; repair the last setup and hold with margin in the ECO.
