===========================================================
Top T45 to T49: the ECO stage with repair on T44's routes
===========================================================

T44's routed top missed hold at one port in ``capture`` (-1.97 ps at FF at
``ls_up[19]``), 87 pins over the slew limit and 25 router violations at the
western partitions' east pin edges. T45 to T49 take T44's routed layout
through the ECO stage with its repair on, twelve threads, then the threshold
swap pass, the final stage and the views. make ran them from a checkout of
main with the arbiter's text of 98cba42, the text that T44 was built from,
so that its content stamps kept T44's stages up to the route. The top's
ECO margins changed for these runs: hold 5 ps instead of 10 and no setup
repair, since T44's swap pass alone took setup from -35.1 to +5.7 ps.

T45: slew repair
================

The stage added 152 hold buffers in ``capture`` at the link status ports on
the west edge, 80 slew buffers on 69 nets and no hold buffer in ``func``, and
rerouted 1,110 nets. Its route ended at 16 violations against the routed
layout's 25, but the stage kept the routed layout::

   eco: detailed route in 2275 s, 16 violations, 0 rerouted nets without wire, ...
   eco: reverted to the routed layout, worse than before: slow_wns_ps -94.3, slow_hold_wns_ps -10.4

The setup miss is a slew buffer at the start of a 52 um net from the link
load's picks (``_10111_``, whose far loads read 417 ps of slew). Rerouted
among the held nets, the wire after the new ``wire20448`` took about 400 ps::

   66.3   21.4   67.6 1038.0 v wire20448/Y (BUFx12f_ASAP7_75t_R)
   29.5   96.4  441.1 1479.2 v place12567/Y (BUFx5_ASAP7_75t_L)

30 of T44's 87 slew misses lie on four placement buffers' nets of 34 to 53
loads in the multicast macros' channel (``place13470``, ``place13492``,
``place13275``, ``place13730``), with slews of up to 358 ps that come from
their wires: a trial swap of every missing net's driver to SL on T44's final
layout took the misses from 87 to 57 and those nets down by 12 ps only. Five
are the inputs ``deq_strobe[31]`` to ``deq_strobe[58]``, whose input buffers
stand 148 um from their ports at the die's south-east corner, and five are
the direct header wires to ``u_part3``. The stage's slew repair is therefore
off at the top (``ECO_SLEW_REPAIR = 0``), and the misses stay open.

T46: hold and the router's violations
=====================================

Without the slew repair the stage added the same 152 buffers in ``capture``
and 18 in ``func`` and rerouted 501 nets with the violations' six. The route
ended at 5 violations, all at the same pin edges, and setup held at -35.2 ps,
yet the stage again kept the routed layout, for hold::

   eco: detailed route in 1025 s, 5 violations, ...
   eco: reverted to the routed layout, worse than before: slow_hold_wns_ps -14.2

The worst hold was the port ``ls_up[22]`` with the ports' shift of 30.7 ps
for ``ls_clk`` (flow/port_hold.tcl), a margin of the repair. The stage had
rerouted the port's 101 um wire (``net1777``) beside the new buffers' nets,
and the wire's delay fell from 71.1 to 27.7 ps at FF. Timed on the stage's
result without the shift, the port read +3.9 ps at the fast corner (+45.1 ps
on the routed layout) and +16.4 ps at the slow one. The stage now judges hold at sign-off's reference
registers (``reference_hold_wns``), and keeps the shift for the repair.

T47: the same repair, judged at the reference
=============================================

T47 is T46's repair and route again (the route repeated T46's to the
iteration), judged at the reference, which read fast hold -2.2 ps before the
stage, so the stage kept its result. The threshold swap pass then swapped 318
cells to SL in ``func`` and 23 in ``capture`` and one cell in each to a slower
flavour. ``signoff run signoff/fls.toml -j 10 --record --out
build/signoff_t47`` ended SIGNOFF FAIL with 24 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T44
     - T47
   * - Setup, SS (ps)
     - +11.6 (``func``), +6.1 (``capture``)
     - +12.3 (``func``), +6.1 (``capture``)
   * - Hold, FF (ps)
     - +0.5, -1.97, +6.0
     - +6.0 in every mode
   * - Pins over the slew limit, SS
     - 87
     - 87
   * - Sign-off's routing rules, LVS shorts
     - 25, 1
     - 8, 3
   * - IR drop, sign-off (VDD, VSS)
     - 2.133%, 2.158%
     - 2.133%, 2.158%

``slack`` failed only because its pending row had nothing left to hold. The
eight routing faults all lie at the western partitions' east pin edges: four
shorts on M3 between top nets just outside ``u_part0`` and ``u_part2`` (x 140.0
to 140.2 um), one cut spacing, and three shorts of ``tbl_bitmap[19]`` with
``u_part0``'s obstruction on M5 and M6, a net that the router had reported in
no violation and so was not rerouted. The slew misses are T44's, since the
repair left slew alone.

T48 and T49: a longer route
===========================

T47's route read 221 violations after its first pass, 35 to 32 up to its 16th
iteration, then 40, 19, 13 and 5 in its 17th to 20th, the stage's bound.
T48 is T47 with a bound of 40 iterations, in a copy of the build folder; its
route went on from T47's to 3 and then 0 violations in its 22nd iteration.
T48's sign-off (``-j 5``, in a checkout whose build folder was T48's copy,
so its lock check had nothing to compare; stopped before DRC) left slack and
LVS with nothing under their rows and three routing faults, all
``tbl_bitmap[19]``'s shorts with ``u_part0``'s obstruction. T49 also reroutes
that net (``ECO_REROUTE_NETS``, 5927039). Its route read 260 violations after
the first pass, 25 from the 12th to the 20th iteration, then 17 and 0 in its
21st and 22nd::

   eco: detailed route in 1737 s, 0 violations, 0 rerouted nets without wire, ...

``signoff run signoff/fls.toml -j 10 --record --out build/signoff_t49`` ended
SIGNOFF FAIL with 24 checks passed; slack, routing and LVS failed only on
their pending rows, which were then removed:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T44
     - T47
     - T49
   * - Setup, SS (ps)
     - +11.6, +6.1
     - +12.3, +6.1
     - +12.4, +6.1 (``func``, ``capture``)
   * - Hold, FF (ps)
     - +0.5, -1.97, +6.0
     - +6.0
     - +6.0 in every mode
   * - Pins over the slew limit, SS
     - 87
     - 87
     - 86
   * - Routing faults, LVS shorts
     - 25, 1
     - 8, 3
     - 0, 0
   * - DRC
     - pass
     - pass
     - pass
   * - Hold buffers
     - 4,288
     - 4,516
     - 4,516

``make LEVEL=fls checks SIGNOFF_OUT=build/signoff_t49`` passed every check
but the vertical arm's width, flat timing included (setup +1.9 ps, hold +4.2
ps at the fast corner in every mode). The top's open items are the slew
misses and the 'tool:' IR row.

Not done: the slew misses were not repaired; the ECO's own figures after the
route are written with the ports' shift only, and the reference figures of
T46's result were read in a session of their own; T48's DRC was not run.
