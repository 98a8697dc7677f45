===============================
Quthing-FLS in chip integration
===============================

Quthing-FLS comes to you as one hard block, ``fls``, with an outline of
398 x 289.84 um. It contains four hardened lookup partitions, ``fls_part``,
runs at 900 MHz in the ASAP7 kit, has one supply pair and sits under a bump
array of its own. The Quthing-FLS interface specification gives the ports,
formats and port timing, and the Quthing-FLS specification gives the design
behind them.

The block is not signed off. The partition is signed off on its own, on the
layout of run P13 (and P10 before it). The top's latest routed layout, run
T32, built on P13's views, fails sign-off on slack, electrical, routing, ir
and record, which are listed under Open items with their figures; its DRC
and LVS are clean. Top-level figures in this guide come from T8 unless
another run is named, and none of them is signed off. The hand-off views
described below were written from the final databases of P10 and T8, and
``make handoff`` writes them again from the final databases that a build
holds.


Outline and pins
================

The block's origin is its south-west corner. Partition 0 is placed
north-west, 1 north-east, 2 south-west and 3 south-east, and the top's logic
and its four multicast SRAMs fill the cross between them. Every signal pin
lies on the block's edge.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 14 50 10 26

   * - Edge
     - Ports
     - Pins
     - Layers
   * - North
     - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 1,664
     - M5 (1,002), M7 (662)
   * - South
     - ``pick_*``, ``mc_*``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 686
     - M5 (440), M7 (246)
   * - South, west end
     - ``clk`` at x = 1.26 um, ``rst_n`` at 2.556 um, ``test_clk`` at
       3.852 um
     - 3
     - M5
   * - East
     - ``deq_strobe``, ``bp_stop``, ``cfg_valid``, ``cfg_data``,
       ``cfg_ready``
     - 162
     - M6
   * - West
     - ``ls_up``, ``ls_clk`` at y = 149.136 um, ``ls_rst_n`` at 144.912 um
     - 66
     - M6

The supply pins ``VDD`` and ``VSS`` are straps on M9 across the whole block
(see Power and bumps).


Clocks
======

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 14 14 22 50

   * - Pin
     - Frequency
     - Position
     - Use
   * - ``clk``
     - 900 MHz
     - south edge, west end
     - Core clock, and capture in test. Place the chip's clock root near
       this corner.
   * - ``ls_clk``
     - 250 MHz
     - west edge
     - Link status, asynchronous to ``clk``, and capture of the link status
       flops in test
   * - ``test_clk``
     - 400 MHz
     - south edge, west end
     - Shift only. Keep it stopped in functional operation.

The block builds its own trees from these pins. Every crossing between
``clk`` and ``ls_clk`` is synchronized inside the block, so the two need no
phase relation. The specification allows at most 595 ps of insertion delay
from ``clk`` to any flop and 100 ps of skew across the hierarchy
(Quthing-FLS specification, section Clocks). The layout misses both. The
table gives the flops' clock arrival and skew in each mode, as the project's
flat timing of both levels measured them on T8's extracted final layout.

.. list-table:: Insertion delay and skew at the flops, run T8 (ps, not signed off)
   :header-rows: 1
   :widths: 14 14 22 12 22 16

   * - Mode
     - Clock
     - Slow corner
     - Skew
     - Fast corner
     - Skew
   * - ``func``
     - ``clk``
     - 411.1 to 834.5
     - 423.4
     - 248.5 to 520.7
     - 272.2
   * - ``capture``
     - ``clk``
     - 411.1 to 1,075.5
     - 664.4
     - 248.5 to 663.6
     - 415.0
   * - ``shift``
     - ``test_clk``
     - 171.5 to 978.1
     - 806.6
     - 104.8 to 598.6
     - 493.8

Since T8 the top's clock is a designed distribution (Quthing-FLS
specification, section Clock distribution): the clock controller stands at
the centre of the cross, and repeated lines run from the clock ports to it
and from its slot roots to the partitions' clock pins and to taps of the
top's registers. Run T23's tree, a clean rebuild by make not yet routed in
detail when this was written, gives on estimated wires:

.. list-table:: Insertion delay and skew at the flops, run T23's tree (ps, estimated wires)
   :header-rows: 1
   :widths: 14 14 22 12 22 16

   * - Mode
     - Clock
     - Slow corner
     - Skew
     - Fast corner
     - Skew
   * - ``func``
     - ``clk``
     - 513.3 to 553.5
     - 40.2
     - 325.7 to 369.9
     - 44.2
   * - ``capture``
     - ``clk``
     - 553.7 to 595.0
     - 41.3
     - 346.6 to 391.1
     - 44.4
   * - ``shift``
     - ``test_clk``
     - 547.4 to 594.9
     - 47.4
     - 343.0 to 389.6
     - 46.5

The latest flop in ``capture`` comes at 595.0 ps, on the limit, on these
estimated wires (Open items).

The clock controller's own flops (the slot ring, the ``scan_en``
synchronizers and the capture controllers) are clocked from the clock trunks
ahead of the distribution, at up to 208 ps, and are left out of the skew.
Inside a partition the flops arrive 163.1 to 198.6 ps after its clock pin
when the pin is driven by a buffer, with 35.5 ps of skew, against a budget of
255 ps (run P10).

The Liberty views carry the insertion delay as clock tree path arcs of the
clock pins, so chip timing with the views counts the block's trees and you
balance your tree to the ``clk`` pin. On T8 the ``clk`` arcs read 352.1 to
768.6 ps at the slow corner, 266.9 to 586.6 ps at the typical corner and
219.2 to 485.4 ps at the fast corner.


Port budgets
============

Each top port has a budget in ps against its clock. A budget counts from the
mean clock arrival at the block's port registers, so the block's insertion
delay is not part of it and only the skew inside the block is. The budgets
assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every output
sees 5 fF. Minimum delays are 0 ps. If your drivers or loads differ, time the
block with your own.

.. list-table:: Top port budgets (ps)
   :header-rows: 1
   :widths: 30 8 14 24 24

   * - Ports
     - Dir
     - Clock
     - ``func``, ``capture``
     - ``shift``, against ``test_clk``
   * - ``hdr_valid``, ``hdr_data``
     - in
     - ``clk``
     - 500
     - 1,000
   * - ``hdr_ready``
     - out
     - ``clk``
     - 500
     - 1,000
   * - ``pick_*``, ``mc_*``
     - out
     - ``clk``
     - 445
     - 1,000
   * - ``deq_strobe``, ``bp_stop``
     - in
     - ``clk``
     - 555
     - 1,000
   * - ``cfg_valid``, ``cfg_data``
     - in
     - ``clk``
     - 390
     - 1,000
   * - ``cfg_ready``
     - out
     - ``clk``
     - 390
     - 1,000
   * - ``ls_up``
     - in
     - ``ls_clk``
     - 1,600
     - 1,000
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``test_clk``
     - one ``test_clk`` period (2,500) from the port, without a hold check
     - 1,000
   * - ``scan_en``
     - in
     - ``test_clk``
     - held at 0 in ``func``, and 2,500 from the port without a hold check
       in ``capture``
     - held at 1
   * - ``test_mode``
     - in
     - static
     - held at 0 in ``func``, 1 in ``capture``
     - held at 1
   * - ``rst_n``, ``ls_rst_n``
     - in
     - ``clk``, ``ls_clk``
     - launched at 0, at most 1,111 from the port without a hold check
     - as in ``func``

The hand-off constraints give each budget as an input or output delay with
``-reference_pin`` on the clock pin of the register whose clock arrival lies
nearest the mean on the final layout. The budget therefore counts from that
register's clock arrival. The files name cells inside the block, so read
them with the block's netlist and parasitics. On T8 the reference registers
are these:

.. list-table:: Reference registers of the top's constraints, run T8
   :header-rows: 1
   :widths: 14 30 28 28

   * - Mode
     - ``clk``
     - ``ls_clk``
     - ``test_clk``
   * - ``func``
     - ``u_link_load.gen_link[57].u_counter.depth[2]``
     - ``u_link_status.ls_up_q[55]``
     - ``u_clocks.scan_en_test``
   * - ``capture``
     - ``u_link_load.gen_link[19].u_counter.depth[0]``
     - ``u_link_status.ls_up_q[55]``
     - ``u_clocks.scan_en_test``
   * - ``shift``
     -
     -
     - ``u_multicast.gen_lane[4].u_lane.entry[11]``, for every port


Resets
======

``rst_n`` and ``ls_rst_n`` are active low and may be asserted at any time,
in any order and each alone. Every register has a synchronous reset, so each
reset port goes through a two-flop synchronizer and a third register on its
domain's clock. The core reset takes effect only with ``clk`` running. The
link status reset also goes through a synchronizer into the core, so the
core's link-up vector clears even with ``ls_clk`` stopped. Hold a reset low
across at least one edge of its clock (the testbench drives core resets of
one and two cycles). The Quthing-FLS interface specification, section
Resets, gives the cycle numbers at the ports.

.. list-table:: Reset of each domain
   :header-rows: 1
   :widths: 16 42 42

   * - Domain
     - While in reset
     - After release
   * - Core, ``rst_n`` on ``clk``
     - ``hdr_ready`` and ``cfg_ready`` are low from 3 cycles after the first
       low edge and every output valid from 4 cycles after. Headers and
       multicast requests in flight are dropped. Counters, levels, the level
       shift, credits and start positions return to their reset values. The
       link status domain keeps running.
     - Ready rises at most 4 cycles after ``rst_n`` rises. Links read as
       down until the core sees a fresh link status sample, so the first
       picks may be drops.
   * - Link status, ``ls_rst_n`` on ``ls_clk``
     - The core's link-up vector clears within 3 ``clk`` cycles, whether
       ``ls_clk`` runs or not. Headers are still taken, every pick is a
       drop and every multicast bitmap is empty.
     - Links stay down until the link status domain has taken a fresh sample
       after the release. With ``ls_clk`` stopped they stay down.

Neither reset touches the reachability and multicast tables. After power-up,
reset both domains with the clocks running and write the tables.


Test
====

The block is fully scanned and shifts in four staggered slots of
``test_clk``, so that no shift edge clocks more than about a quarter of its
flops (25.17% on the busiest edge, T8 with P10). Capture runs on ``clk``
and ``ls_clk``, with pulses that the block's two capture controllers make.

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 14 14 22 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the flops
   * - ``func``
     - 0
     - 0
     - ``clk``, and ``ls_clk`` at the link status flops
   * - ``capture``
     - 1
     - free, bounded to 2.5 ns from its port
     - ``clk`` and ``ls_clk`` through the capture gates
   * - ``shift``
     - 1
     - 1
     - ``test_clk`` through the slot gates

Your tester or test controller must keep to this sequence (Quthing-FLS
specification, section Tester sequence):

#. Stop every clock and set ``test_mode`` high. It changes only with every
   clock stopped.
#. Start ``clk`` and ``ls_clk``. After power-up, give at least one
   ``test_clk`` edge with ``scan_en`` low, so that the slot ring is one-hot
   by the first shift edge.
#. Raise ``scan_en`` and wait at least 5 ns before the next ``test_clk``
   edge.
#. Shift. The first edge that shifts is the third after the rise of
   ``scan_en`` on the first load, and the first edge after a capture. Each
   slot shifts on every fourth edge, so a load of the longest chain (380
   flops on T8) takes 1,520 edges.
#. Stop ``test_clk`` after the last shift edge, then lower ``scan_en``. Keep
   ``test_clk`` stopped while ``scan_en`` is low.
#. Keep ``scan_en`` low for at least 64 ns. Each capture controller waits 4
   cycles of its clock after it sees the fall and then gives
   ``capture_count`` + 1 pulses, 1 to 4.
#. Raise ``scan_en`` and continue at step 3, unloading the captured values
   while the next pattern goes in.
#. To leave test, stop every clock, clear ``test_mode`` and reset both
   domains. The tables then hold undefined contents and must be written
   again.

The slot ring has no reset, so which slot takes the first edge of each group
of four shifting edges is not known to you. Change every ``scan_in`` and
strobe every ``scan_out`` once a group, before its first edge, and every
chain then shifts exactly once between your changes. The project's shift
simulation drives each chain at its own slot's edges and has not run this
tester timing.

.. list-table:: Scan chains, run T8 with P10
   :header-rows: 1
   :widths: 16 40 10 34

   * - Chains
     - Flops
     - Slot
     - Length
   * - 16p to 16p+15
     - partition p
     - p
     - 193 or 194
   * - 64 to 67
     - top, with the 68 link status flops at the end of chain 67
     - 0
     - 361 or 362
   * - 68 to 71
     - top
     - 1
     - 379 or 380
   * - 72 to 75
     - top
     - 2
     - 372 or 373
   * - 76 to 79
     - top
     - 3
     - 372 or 373

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The only lockup latch,
``scan_lockup_67``, stands before the link status flops in chain 67. The slot
ring, the ``scan_en`` synchronizer and the two capture controllers are not
scanned. ASAP7's scan flop has only an inverted output, so a chain with an
odd number of flops gives out the complement of what went in, and after a
load a flop holds its bit inverted once for each flop ahead of it. The 2-bit
``capture_count`` register is flop 361 of chain 64 (bit 1) and flop 3 of
chain 65 (bit 0) on T8. Both have an even number of flops ahead, so you shift
in the count as it is.


Power and bumps
===============

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps, which run north to south from y = 1.071 to 288.639 um, 1.6 um
wide, with ``VDD`` and ``VSS`` alternating and each rail repeating every
6.25 um (63 straps of each rail). M8 also carries only power.

The block is fed from one bump array of 50 um pitch over it, in which
``VDD`` and ``VSS`` alternate in a checkerboard, so each rail's bumps are
70.7 um apart along the diagonal. The outline holds 8 columns by 6 rows, 24
bumps of each rail, centred on the block at x = 24 + 50i and
y = 19.92 + 50j um from its origin, with ``VDD`` where i + j is even. The IR
analysis takes a 16 um square pad on each bump, which lands on the two M9
straps of its own rail beneath it, so your bump array and pads must match
these.

Static IR drop must stay within 3% per rail at 1.25 times the larger of two
workloads, full-load functional and 400 MHz shift, which is 2.4% at the
workload's own power. It is shared as 1.6% for the top and 0.8% for a
partition. The analysis takes 1.5 mW for each of the 32 reachability banks
and 4 mW for each of the 4 multicast macros in the functional workload, and
0.1 mW for each idle macro in shift. These macro figures and the SRAM timing
come from typical-only models, so the IR and timing results that rest on
them are estimates. T8's sign-off run read 213.4 mW for the whole block, of
which 193.6 mW was in the partitions and SRAMs.


Layers
======

The partitions route signals on M1 to M6. The top routes signals on M1 to
M7, crosses the partitions on M7 and uses M8 and M9 for power only. The
block's layout view blocks every layer from M1 to M9 over the whole outline,
so it leaves no routing layer free above it. Only V9 and the pad layer
remain, where your bumps land on the M9 straps. Route the chip's signals and
supplies around the block.


Hand-off views
==============

``make handoff`` writes the views of a level from its final databases
(``make LEVEL=fls handoff`` for the top, ``make LEVEL=fls_part handoff`` for
the partition). None of them is kept in the repository. The top's netlist
instantiates ``fls_part``, so to time the block with its netlist you read the
partition's Liberty view with it, as the flow does, or both netlists and both
levels' parasitics for flat timing. The Liberty views model the ``func`` mode
only, so time ``capture`` and ``shift`` with the netlists, parasitics and
those modes' constraints.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 22 42 36

   * - File
     - Contents
     - How it was checked
   * - ``LEVEL.gds``
     - The final layout. The top's holds the partition's layout four times,
       R0 for partitions 0 and 2 and MY for 1 and 3, at x = 6.048 and
       258.984 um and y = 4.32 and 149.04 um. The SRAMs stay empty black
       boxes, because the kit gives them no layout.
     - The stream stops on any cell without layout other than the SRAMs and
       on any cell not placed in the block. KLayout read T8's GDS back with
       the four partitions at their places. Sign-off DRC and LVS pass on
       P10 and fail on T8 (Open items).
   * - ``LEVEL.lef``
     - Abstract with the pins above, the supply pins (M6 straps in the
       partition, M9 straps in the top) and an obstruction on every layer up
       to M9 over the whole outline at the top. The partition's obstructions
       reach M6 and leave a 1.08 um strip along its west and south edges
       open.
     - Pins counted by edge and layer against the pin table. T8 was placed
       and routed on P10's abstract.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing models of the ``func`` mode at SS 0.63 V 100 C, TT 0.70 V
       25 C and FF 0.77 V 0 C, from the extracted final layout with
       propagated clocks. Each was written in a session with that corner's
       libraries alone, from constraints that give the clock pins no
       driving cell. The SRAMs have a typical view only, which every corner
       takes under the constraints' 10% derate.
     - Read by OpenSTA without error. T8's flow and sign-off read P10's
       three views. The top's views are not yet read by any chip-level run.
   * - ``LEVEL.v``
     - Gate-level netlist without fill and tap cells
     - Read by the scan shift simulation (P10, T8) and by the flat timing
       of both levels (T8)
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Parasitics of the final layout. The kit's extraction rules hold one
       process corner, so the three files are the same extraction, which
       the flow's own slow and fast timing also read.
     - Read with the netlist in every constraint read-back below, and by
       T8's flat timing and shift IR analysis
   * - ``LEVEL_func.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_shift.sdc``
     - Each mode's constraints with every budget resolved to a number
       against a reference register, in standard SDC commands only
     - Read back in OpenSTA with the hand-off netlist and slow parasitics,
       without a warning, giving exactly the slack of the session that wrote
       them (table below)
   * - ``LEVEL_scan_chains.txt``
     - Every chain with its slot, length, scan ports, inversion, lockup
       latch and flops in shift order. The top's lists all 80 chains, the
       partitions' under their instance names, and adds the position of
       ``capture_count`` and the tester sequence.
     - The scan shift simulation's chain tracer found every chain of the
       hand-off netlists as described, and failed on a copy with two flops
       swapped. The full shift simulation ran on P10 and T8 with the same
       chains.

.. list-table:: Worst slack of the hand-off constraints at the slow corner (ps)
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Level, run
     - Mode
     - Setup, writing session
     - Hold, writing session
     - Setup, read back
     - Hold, read back
   * - ``fls_part``, P10
     - ``func``
     - 2.2
     - 22.8
     - 2.2
     - 22.8
   * - ``fls_part``, P10
     - ``capture``
     - 2.2
     - 22.8
     - 2.2
     - 22.8
   * - ``fls_part``, P10
     - ``shift``
     - 851.2
     - 22.8
     - 851.2
     - 22.8
   * - ``fls``, T8
     - ``func``
     - -200.5
     - -7.0
     - -200.5
     - -7.0
   * - ``fls``, T8
     - ``capture``
     - -219.9
     - -56.4
     - -219.9
     - -56.4
   * - ``fls``, T8
     - ``shift``
     - 172.0
     - -192.5
     - 172.0
     - -192.5

Hold at the fast corner is not in this table, since these sessions load the
slow corner only. T8's sign-off read -46.3 ps in ``func`` and -97.1 ps in
``capture`` there.

.. list-table:: Sizes of the views (bytes)
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - ``fls_part``, P10
     - ``fls``, T8
   * - GDS
     - 54,522,062
     - 193,106,758
   * - LEF
     - 149,582
     - 411,065
   * - Liberty, each corner
     - 605,933 to 606,343
     - 1,778,600 to 1,781,297
   * - Netlist
     - 3,115,882
     - 6,231,123
   * - SPEF, each corner
     - 50,246,823
     - 129,662,335
   * - SDC, each mode
     - 428,315 to 428,806
     - 1,226,977 to 1,240,724
   * - Scan chain description
     - 130,279
     - 942,755


Open items
==========

Each item below is open in the project's sign-off list, with the figure that
keeps it open.

.. list-table:: Open items
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure
   * - Top timing
     - T32 full sign-off, without the ECO stage: setup -84.0 ps in
       ``func`` at SS (177 endpoints, the link load's shift registers to
       partition 0's level registers) and -90.2 ps in ``capture``; hold
       -1.8 ps in ``func`` at FF (``deq_strobe[25]``), -2.9 ps in
       ``capture`` at FF and -6.6 ps in ``shift`` at FF (``scan_in[64]``).
       The ECO stage on T32's layout (run T33) read -63.6 ps of setup and
       -9.7 ps of fast hold after its route, with 5 router shorts, and put
       the routed layout back. T8 read -200.5, -97.1 and -192.5 ps.
   * - Slew
     - T32: 84 pins over the 320 ps limit at SS (44 at TT, 35 at FF), worst
       433.7 ps at ``u_part2/hdr_data[123]``, on the header wires to the
       southern partitions; 56 after T33's ECO route, put back. T8: 487.
   * - Insertion delay and skew
     - Closed on T32's extracted layout: 478.2 to 535.1 ps in ``func``,
       515.4 to 572.5 ps in ``capture`` and 512.5 to 569.4 ps in ``shift``,
       skew at most 57.2 ps (limits 595 ps and 100 ps). T8: 834.5 ps and
       423.4 ps.
   * - Port register skew
     - Closed: sign-off's clocks check passes on T30 and T32 (T8: 155.0 ps
       in ``func``, 189.6 ps in ``shift``).
   * - IR drop
     - T32: sign-off reads 2.126% ``VDD`` at partition 2's centre node and
       2.150% ``VSS`` at partition 0's, against 1.6%. Sign-off ties each
       partition's current to one node at its pins' middles; at the pins'
       landings (``scripts/ir_landing.py``) the drop is 1.247% and 1.205%.
       M7 pairs every 5.4 um over the partitions read 1.285% and 0.854% in
       sign-off, but took the M7 tracks that the top routes on over the
       partitions (287 global overflows in run T20), so the grid stays.
   * - Routing
     - T32: 1 router violation after iteration 12, a top M6 wire short with
       ``u_part1``'s obstruction at its pin edge (x 258.984 um, y
       167.49 um). T8: 129.
   * - LVS and DRC
     - Closed on T32: LVS clean and no marker in the deck's judged rules
       (T8: 3 shorted groups and 2 V6 spacing markers).
   * - Recorded sign-off figures
     - None of the top yet. They are recorded from the first top run whose
       timing, routing and IR drop pass.
   * - Vertical arm
     - 119.016 um between the partitions against the specification's 12 um
       channel (Quthing-FLS design review, D14). The arm holds the multicast
       macros, 33.25 um wide in any orientation. The horizontal arm is
       10.80 um.
   * - Top cell count
     - 40,674 synthesized cells against the plan's 16,000 (T6). The size
       check passes at 48,000. The multicast lane queues and read scheduler
       take about 18,000 of them for the throughput of reviews D1 and D3.
