Top T43: the ECO stage on T42's routed layout and a threshold swap pass
=======================================================================

T42's routed top missed setup by 38.4 ps in ``func`` and 41.4 ps in
``capture``, on partition 0's picks to the link load's counters behind weak
drivers (a BUFx2 taking 139 ps into 8.6 fF, an AND3x1 with a 205 ps output
slew), and hold by up to 4.1 ps at ports. It had not been through its ECO
stage. T43 is T42's routed layout (82d8af8) through the ECO stage and the
threshold swap pass at b965e4f, with final layout and views on twelve
threads.

ECO stage
=========

The stage repaired slew (63 nets, 71 buffers), setup by resizing only, and
hold in all three modes (190 buffers in ``capture``, 4 in ``shift``). Its
first two routes stopped in the first pass::

   [ERROR DRT-1231] Pin u_multicast.gen_lane\[2\].u_lane.view_entry\[26\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_link_load.gen_link\[42\].stopped_q$_DFF_P_/SE does not have access point

The first came after pin access over every cell, run because one resized
cell (``_57188_``) had taken a Vt that no unchanged cell had in its
orientation. The second came with every cell on a twin's access points. Both
pins sat on scan enable leaf nets that the stage had left free, that is
rerouted with their wires kept. A resized cell without a twin now takes a
flavour and row orientation that have one, and a free net's wire is removed,
so that it is routed afresh on its guides. The third route then ran through
(1,360 nets, 34 minutes on eight threads):

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - T42 routed
     - ECO, third route
   * - Setup, slow
     - -38.4 ps
     - -25.2 ps (+5.3 ps on estimates)
   * - Hold, fast (with the port shift)
     - -35.1 ps
     - -4.5 ps
   * - Slew and load misses
     - 38
     - 10
   * - Router violations
     - 15
     - 27

The 12 new violations were M2 and M3 shorts and spacings between new nets and
held ones beside new buffers among the multicast macros, so the stage kept the
routed layout. Two more routes with the setup repair at 25 ps for every
missing endpoint (65 cells resized, one with the free-net footprint widened
to M3 and 0.5 um) stopped in the router's guide processing::

   std::vector<std::unique_ptr<drt::frPinAccess>>::operator[] ... Signal 6 received
   drt::io::GuideProcessor::coverPins(drt::frNet*, ...)

The cause was not found. The committed settings are those of the third
route, which ends by keeping the routed layout.

The ECO's capture pass read -38.3 ps of hold at ``ls_up[34]`` where
sign-off read -2.8 ps on T42, because the port hold shift moves every
``ls_clk`` port's minimum input delay by 36.5 ps (its reference register's
lead at the slow corner). That pass over-repairs these ports; it was not
changed.

Threshold swap pass
===================

Flavours of a cell share its footprint and pins, so a swap moves no wire and
keeps the extracted parasitics. ``flow/vt_eco.tcl`` runs after the ECO stage
once for each mode's constraints. It swaps every cell on a path under 5 ps of
setup to SL while its output keeps 15 ps of hold, and then the first cell of
each path under 5 ps of hold to a slower flavour while its output keeps 15
ps of setup. Flops, latches, clock gates and tree cells keep their flavour.
It swapped 305 cells to SL (253 from RVT, 52 from LVT) and 36 input and port
buffers from LVT to RVT:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow, before
     - After
     - Hold, fast, before
     - After
   * - func
     - -38.4 ps
     - +6.5 ps
     - +0.4 ps
     - +4.0 ps
   * - capture
     - -3.9 ps
     - +6.5 ps
     - +2.9 ps
     - +3.4 ps
   * - shift
     - +371.1 ps
     - see below
     - +2.2 ps
     - +3.1 ps

The figures are the flow's, without the port hold shift. After the shift
pass's five swaps, its session read -1,656 ps of setup in ``shift``. Sign-off
read +371.1 ps from the same database in a fresh session, so the session's
incremental timing went wrong after ``replace_cell`` and the layout did not.

Sign-off
========

``signoff run signoff/fls.toml -j 10 --record --out build/signoff_t43``
(on the final layout at b965e4f):

.. list-table::
   :header-rows: 1

   * - Check
     - T42
     - T43
   * - Setup, SS (``func``, ``capture``)
     - -38.4 ps, -41.4 ps
     - +6.5 ps, +6.5 ps
   * - Hold, FF (``func``, ``capture``, ``shift``)
     - -0.9, -2.8, -3.9 ps (``shift`` SS -4.1)
     - +4.0, +2.4, +4.0 ps
   * - Pins over the slew limit, SS
     - 38
     - 36
   * - LVS
     - 1 short
     - 1 short (the same)
   * - gatesim
     - ``mc_load,mc_split`` fails from seed 3 on the final netlist
     - the same run, link 55 held off in cycles 26,814 and 26,815

The ``slack`` check passed every item and failed only on its pending row,
which the run named as stale. That row is removed.
The full run ended SIGNOFF FAIL with 23 checks passed (DRC among them),
failing ``slack`` and ``record`` only on their stale pending rows, with
gatesim, routing, IR, LVS and electrical open under their rows. With both
rows removed, ``signoff run signoff/fls.toml --only slack,record -j 8 --out
build/signoff_t43_rerun`` passed both (54 of 54 and 4 of 4 items). The top's
figures are now in ``signoff.csv``.

``make LEVEL=fls checks SIGNOFF_OUT=build/signoff_t43`` passed every check
but the vertical arm's width (pending since T32). Flat timing across both
levels now passes in every mode: setup +0.3 ps in ``func`` and ``capture`` at
the slow corner (6.2 ps under sign-off's reading through the partition's
views), hold +1.4 ps at the fast corner. The SLVT share rose from 10.8% to
11.3%. Scan shift, shift IR (0.309% and 0.311%), the pin landings' IR
(1.177% and 1.206%) and the reset check passed as on T42.

Not done: the 36 slew misses and the 15 router violations with their LVS
short stay, since the ECO stage's repair of them was not kept, and the port
hold shift's 36.5 ps on ``ls_clk`` was left as it is.
