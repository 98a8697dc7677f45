Top: the ECO stage on T32's routed layout (T33)
===============================================

Run T32 routed the top to one router violation, and its sign-off left
setup, hold in every mode and slew open; the ECO stage's route on T32's
layout had read 7,596 violations after its first iteration and was stopped
(run record: partition edges clear of the router's edge cells, ECO stage
on). Run T33 is the ECO stage on T32's routed database
(``build/fls/7_route.odb`` and its SPEF), then the final layout, the views,
the full sign-off and the own checks. It took three attempts; each fix came
from the router's violation report of the attempt before.

.. list-table::
   :header-rows: 1

   * - Miss on T32
     - Cause
     - Fix in T33
   * - hold -2.9 ps in capture and -6.6 ps in shift at FF (sign-off)
     - the ECO repaired func constraints only, in which the scan inputs
       have no hold check
     - a session per other mode (``ECO_MODE_SDC_FILES``, top: capture and
       shift) repairs hold to 10 ps against its own constraints before the
       func repair (3353743)
   * - 1 router short (``net21464`` with ``u_part1``'s obstruction)
     - the route stage's last violation, on a net that the ECO did not
       touch
     - nets in the route stage's violations are rerouted with the changed
       ones, and the stage is put back only for more violations than the
       route stage left (3353743)
   * - ECO route not converged
     - not read on T32 (stopped in iteration 1)
     - read on each attempt below; held nets leave their non-default rule
       for the route (a91c26f)

Modes in sessions of their own
==============================

The first design cleared the timer's constraints within one session
(``sta::clear_sta``) to read each mode's in turn. Two trials of it on a copy
of P13's routed partition ended after the route: one with a Tcl error in a
loop that had run before, one with no message after extraction. The same
script without the mode passes ran to its end. So each mode gets a session
(``flow/eco_mode.tcl``): the first notes the routed layout's cells and nets
in a file, each repairs hold against its mode's constraints with the routed
parasitics (the nets an earlier session changed read the placement
estimate) and writes the layout, and the func session reads that layout and
the notes. A trial on the partition with a 3 ps margin added 10 hold
buffers in capture, none in shift, and routed them and a net named in a
violation report to no violation.

On T32's routed top (all three attempts read the same)::

   eco_mode: capture slow worst hold -4.2 ps before its repair
   eco_mode: capture fast worst hold -4.3 ps before its repair
   eco_mode: capture slow worst hold 11.5 ps after its repair on estimates
   eco_mode: capture fast worst hold 10.1 ps after its repair on estimates
   eco_mode: shift slow worst hold -22.2 ps before its repair
   eco_mode: shift fast worst hold -10.1 ps before its repair
   eco_mode: shift slow worst hold 13.2 ps after its repair on estimates
   eco_mode: shift fast worst hold 10.2 ps after its repair on estimates
   eco: 1 router violations on the routed layout, on nets net21464
   eco: slow worst setup -84.0 ps, hold -17.6 ps before the ECO
   eco: fast worst setup 213.0 ps, hold -10.2 ps before the ECO
   eco: 84 slew and load misses before the ECO
   eco: repairing slew, setup, hold, hold in capture, shift, route
   eco: 274 cells new, resized or moved (178 new), 607 nets to reroute, 504 free nets over them, after 127 s

The repair reported 18 hold buffers in capture and 3 in shift (the block
gained 67 and 6 cells in those sessions, which the sessions' first count of
cells named ``hold*`` read as hold buffers; they now count cells added).
The func session then put 99 buffers on 111 slew misses, resized 95 cells
(89 of them to a faster threshold) and inserted 4 buffers for setup, from
-84.0 to -14.2 ps on extracted wires; one endpoint is left,
``u_part3/hdr_valid[8]`` (below).

Attempt a: every other net held
===============================

At 3353743. Violations after each iteration: 7,664, 451, 330, 208, 204.
After iteration 4, 194 of the 204 were spacings of clock nets with a
non-default rule (90 of the top's 211 such nets: the trees' root rules and
the clock lines' rule) to a supply rail or a neighbour on M1 and M2, such
as ``clknet_0_clock_tap_29_net`` 27 nm from a VDD rail on M2, where the
rule asks 36 nm and the kit 18 nm; the other 10 were shorts, 6 of them of
new header nets on M7 over the northern partitions. The route stage had
left such shapes at the pins without a marker, and the router cannot move a
held wire, so the count had stopped falling. Stopped in iteration 5.

Attempt b: nets with a rule left routed
=======================================

At e4e0062, the 201 nets with a rule near the new guides kept their wires
and guides as routed nets. Violations: 7,683 and 468; 202 of the 468 were
the same spacings at the same nets, so the rule, not the holding, sets them
off. Stopped in iteration 2.

Attempt c: held nets route without their rule
=============================================

At a91c26f, every held net with a non-default rule (210) leaves the rule
for the route and gets it back with its wire. A trial on the partition (6
such nets) routed to no violation, and its layout kept all 6 rules. On the
top: 7,664 and 451 violations, 197 of them at the same clock nets, for
instance ``clock_tap_43_net`` 18 nm above a VSS rail on M1 at x 97.63 um,
y 144.73 um, in all three attempts. Stopped in iteration 2.

So neither the holding nor the rule sets them off. What the three attempts
share, and the route stage and the partition's trials do not, is pin access
as a step of its own on the routed layout: 7 changed cells had no unchanged
twin (a cell of their master and orientation at the same offsets to the
tracks), so the stage ran ``pin_access`` for every cell. On a routed layout
a pin's own routed via blocks its best access point, so the points of
connected pins move, and the routed vias of the nets at those pins no
longer stand at an access point. Run T30's first trial, whose router found
the points with the other nets already held and their wires away from the
new guides detached, routed to no violation.

Attempt d: no pin access
========================

At 027c411, a changed cell without a twin takes the points of an unchanged
cell of its master and orientation at other offsets to the tracks, and only
a cell whose master and orientation no unchanged cell has leaves it to pin
access. Two resized cells, the gate ``_48622_`` and the placement buffer
``place14800``, had such a master, so pin access ran again; stopped before
its route.

Attempt e: resized cells back to their master
=============================================

At 4be4617, a resized cell whose master and orientation no unchanged cell
has goes back to its old master where that is no wider, and takes a twin's
points with it.

The stage ran no pin access::

   eco: 2 resized cells put back to their master _48622_ place14800
   eco: 274 changed cells take a twin's access points, 5 of them from a cell at other track offsets _48957_ wire20887 wire21286 wire21748 wire21752
   eco: 52909 other nets held (210 with a non-default rule left for the route), 1198143 of their shapes as special wires, after 14 s
   eco: detailed route in 919 s, 5 violations, 0 rerouted nets without wire, 62 of 504 free nets moved, 52909 of 52909 held nets with their own wires
   eco: reverted to the routed layout, worse than before: router violations 5 against 1

Violations after each iteration, against attempt a's:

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
     - 7 to 11
     - 12 to 17
   * - a (pin access)
     - 7,664
     - 451
     - 330
     - 208
     - 204
     -
     -
     -
     -
   * - e
     - 2,227
     - 337
     - 230
     - 19
     - 10
     - 8
     - 8
     - 6
     - 5

No violation at a clock net's pin is left, and the route took 15 minutes
on fourteen threads. The 5 left are shorts at the partitions' pin edges: 4
of ``net21782``, a net that the repair made, with ``u_part0``'s obstruction
and its pin ``part_level[88]`` at the east pin edge (x 139.81 to 140.03 um,
y 248.2 um, M4 to M6), and ``net21464``, rerouted, again with ``u_part1``'s
obstruction on M6 (x 258.984 to 259.051 um, y 174.46 um; 167.49 um on
T32). These are the via stacks at a pin's inner end that the route stage
cleared only in its iterations 10 and 11.

Extracted after the route, the stage read (``eco_stat.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (T32's layout)
     - After the ECO's route
   * - setup, slow (ps)
     - -84.0
     - -63.6 (TNS -2,104.6)
   * - hold, slow / fast (ps)
     - +2.1 / -1.9 (func, without the mode sessions' buffers)
     - +13.1 / -9.7
   * - slew and load misses
     - 84
     - 56
   * - router violations
     - 1
     - 5
   * - hold buffers (share of cell area)
     - 3,534 (3.8%)
     - 3,609 (3.9%)

The repair had read -14.2 ps of setup on its estimates. The worst path
after the route is T30's and T32's, the link load's shift register
``shift[2]`` to partition 0's level register ``level_inverted_q[79]``::

   520.2  520.2   clock network delay (propagated)     launch
   119.3  979.4 v place14223/Y (BUFx3_ASAP7_75t_L)     12 loads, 34.6 fF
   207.4 1186.7 v _46445_/Y (AO32x1_ASAP7_75t_R)      with the wire to its input
   406.9 1517.9   clock network delay (propagated)     capture
                  -63.6   slack (VIOLATED)

Its capture register is clocked 113 ps before its launch register, and a
buffer spreads the shift register's decode over 12 loads with about 150 ps
of wire. The stage put the routed layout back, as it is written to, so the
final layout of T33 is T32's routed layout; sign-off was not run again on
it.

The header path that the repair leaves
======================================

The last setup endpoint is a header input of partition 3, from
``hdr_valid[56]``::

   500.0 1004.9 v input external delay
    23.1 1029.6 v input1749/Y (BUFx2_ASAP7_75t_L)
    35.1 1064.7 v place16640/Y (BUFx3_ASAP7_75t_L)    28.8 fF, 97.9 ps slew
    54.8 1119.5 v wire21290/A (BUFx16f_ASAP7_75t_SL)  wire
    47.8 1167.4 v wire21290/Y
    43.8 1211.2 v u_part3/hdr_valid[8] (fls_part)      wire
         1192.6   data required time                  -18.6 ps (T32's final layout, flow's timing)

The port stands on the north edge at x 325.9 um and the pin on partition
3's north edge at x 325.8 um, 151.6 um below, as the specification plans
(Pin sides: headers for partitions 2 and 3 run on M7 over the northern
partitions, unbuffered). The flow's repair put a buffer, ``wire21290``, in
the vertical arm at x 255.4 um, since it cannot place one over partition 1,
so the wire runs about 70 um west and back: 206 ps from the port to the pin,
against the 100 ps that the partition's 700 ps budget leaves for the M7 run
and the port buffer. The same detour explains the slew misses at the
partitions' header inputs. The fix is the plan's: keep the header nets to
the southern partitions unbuffered from placement on, with a port buffer
sized for 150 um of M7. It changes the top's placement and needs a full
run of the top.

Time
====

Attempts a to c took 33 to 50 minutes each before they were stopped, of
which about 10 minutes in the mode sessions and the repair, 17 minutes in
the router's iteration 0 and 20 in its iteration 1 on fourteen threads (25
to 30 GB). Attempt e took 22 minutes from start to end.

Next
====

- Header nets to the southern partitions: unbuffered from placement on,
  with a port buffer sized for 150 um of M7 (above); this is the last
  setup endpoint of the repair and the cause of the slew misses. Run T34
  tried it to the global route and read 550 ps of slew at those pins
  (run record: header wires to the southern partitions kept out of
  repair).
- The link load's level registers: their clock comes 113 ps before the
  shift registers that feed them; balance that branch to the launch side or
  give the decode a register stage, with this report as the reason.
- The ECO's last shorts at the partitions' pin edges: keep the ECO's new
  wires out of the edge GCell column, as the floorplan does for the route
  stage.
