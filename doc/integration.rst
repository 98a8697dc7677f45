===============================
Quthing-FLS in chip integration
===============================

Quthing-FLS comes to you as one hard block, ``fls``, with an outline of
398 x 289.84 um. It contains four hardened lookup partitions, ``fls_part``,
runs at 900 MHz in the ASAP7 kit, has one supply pair and sits under a bump
array of its own. The Quthing-FLS interface specification gives the ports,
formats and port timing, and the Quthing-FLS specification gives the design
behind them.

The block is not signed off. Every figure in this guide comes from the
layout that is handed off, run P19 for the partition and run T50 for the
top, both built by make from an empty build folder, T50 on P19's views with
the ECO stage's hold repair and the threshold swap pass, unless a sentence
names another run. The items that keep
the top from signing off are listed under Open items with their figures; the
partition's sign-off passes. ``make handoff`` writes the
hand-off views again from the final databases that a build holds.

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
     - 694
     - M5 (448), M7 (246)
   * - South, west end
     - ``clk`` at x = 1.5 um, ``rst_n`` at 2.988 um, ``test_clk`` at
       4.524 um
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

The block builds its own trees from these pins. The top's clock is a
designed distribution (Quthing-FLS specification, section Clock
distribution): the clock controller stands at the centre of the cross, and
repeated lines run from the clock ports to it and from its slot roots to the
partitions' clock pins and to taps of the top's registers. Every crossing
between ``clk`` and ``ls_clk`` is synchronized inside the block, so the two
need no phase relation. The specification allows at most 595 ps of
insertion delay from ``clk`` to any flop and 100 ps of skew across the
hierarchy (Quthing-FLS specification, section Clocks). The table gives the
flops' clock arrival and skew in each mode, as the project's flat timing of
both levels measured them on T50's extracted final layout.

.. list-table:: Insertion delay and skew at the flops, T50 (ps)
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
     - 454.5 to 511.1
     - 56.5
     - 287.2 to 336.4
     - 49.2
   * - ``capture``
     - ``clk``
     - 489.6 to 550.0
     - 60.4
     - 305.2 to 357.4
     - 52.2
   * - ``shift``
     - ``test_clk``
     - 491.5 to 546.9
     - 55.4
     - 305.6 to 355.1
     - 49.5

The clock controller's own flops (the slot ring, the ``scan_en``
synchronizers and the capture controllers) are clocked from the clock trunks
ahead of the distribution and are left out of the skew. Inside a partition
the flops arrive 185.8 to 220.6 ps after its clock port with the
constraints' driving cell, with 34.8 ps of skew, against a budget of 255 ps
(P19).

The Liberty views carry the insertion delay as clock tree path arcs of the
clock pins, so chip timing with the views counts the block's trees and you
balance your tree to the ``clk`` pin.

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
nearest the mean on the final layout, so the budget counts from that
register's clock arrival. Each mode's file names its reference registers.
The files name cells inside the block, so read them with the block's
netlist and parasitics.

The Liberty views hold for input slews from 10 to 320 ps. Each data input's
setup and hold are tables on the input's own slew, characterized at 10, 40,
80, 160 and 320 ps, and each data input carries a ``max_transition`` of
320 ps, the kit cells' limit, so your timing flags a slower edge. A slow
edge costs setup inside the block: on P19's slow view a header input
(``hdr_data[17]``) needs -19.1 ps of setup at 10 ps and 37.3 ps at 320 ps
(rising data).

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

Neither reset touches the reachability and multicast tables, and a
configuration packet whose last word was taken before a core reset is
written. After power-up, reset both domains with the clocks running and
write the tables.


Test
====

The block is fully scanned and shifts in four staggered slots of
``test_clk``, so that no shift edge clocks more than about a quarter of its
flops (25.22% on the busiest edge, 5,008 of 19,859, in the shift
simulation of T50 with P19). Capture runs on ``clk``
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
   slot shifts on every fourth edge, so a load of the longest chain
   (382 flops) takes 1,528 edges.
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

Chains 16p to 16p+15 run through partition p and shift in slot p. Chains
64 to 83 run through the top, five in each slot k (chains 64+5k to 68+5k),
with the 68 link status flops at the end of chain 67. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The only lockup latch,
``scan_lockup_67``, stands before the link status flops in chain 67. The
slot ring, the ``scan_en`` synchronizer and the two capture controllers are
not scanned. The chains are stitched by location on every build, so take
each chain's length, its flops in shift order, its inversion and the
position of ``capture_count`` from the scan chain description that the
build writes (Hand-off views). ASAP7's scan flop has only an inverted
output, so a chain with an odd number of flops gives out the complement of
what went in, and after a load a flop holds its bit inverted once for each
flop ahead of it, as the description counts for you.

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
them are estimates.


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
       on any cell not placed in the block. Sign-off DRC and LVS pass on
       P19 and on T50.
   * - ``LEVEL.lef``
     - Abstract with the pins above, the supply pins (M6 straps in the
       partition, M9 straps in the top) and an obstruction on every layer up
       to M9 over the whole outline at the top. The partition's obstructions
       reach M6 and leave a 1.08 um strip along its west and south edges
       open.
     - T50 was placed and routed on P19's abstract.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing models of the ``func`` mode at SS 0.63 V 100 C, TT 0.70 V
       25 C and FF 0.77 V 0 C, from the extracted final layout with
       propagated clocks. Each was written in a session with that corner's
       libraries alone, with no driving cell on any input, once at each
       input slew of 10, 40, 80, 160 and 320 ps, and ``flow/slew_views.py``
       merged the five into tables on the input's slew and gave every data
       input a ``max_transition`` of 320 ps. The SRAMs have a typical view
       only, which every corner takes under the constraints' 10% derate.
     - T50's flow and sign-off read P19's three views. The
       merge refuses a sweep whose views differ anywhere but in the input
       constraints. The top's views are not read by any chip-level run.
   * - ``LEVEL.v``
     - Gate-level netlist without fill and tap cells
     - Read by the scan shift simulation and the flat timing of
       ``make checks``
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Parasitics of the final layout. The kit's extraction rules hold one
       process corner, so the three files are the same extraction, which
       the flow's own slow and fast timing also read.
     - Read with the netlist by the flat timing and the shift IR analysis
       of ``make checks``
   * - ``LEVEL_func.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_shift.sdc``
     - Each mode's constraints with every budget resolved to a number
       against a reference register, in standard SDC commands only
     - Read back in OpenSTA with the hand-off netlist and slow parasitics
       by ``flow/handoff_sdc.tcl``, which writes them, at the slow corner.
       P19's read back at +4.6 ps of setup in ``func`` and ``capture``,
       +866.8 ps in ``shift``, and +22.2 ps of hold in every mode; T50's at
       +7.2 ps of setup in ``func``, +5.5 ps in ``capture`` and +375.9 ps in
       ``shift``, and +18.0 to +25.4 ps of hold.
   * - ``LEVEL_scan_chains.txt``
     - Every chain with its slot, length, scan ports, inversion, lockup
       latch and flops in shift order. The top's lists all 84 chains, the
       partitions' under their instance names, and adds the position of
       ``capture_count`` and the tester sequence.
     - The scan shift simulation of ``make checks`` traces every chain of
       the hand-off netlists against it.


Open items
==========

Each item below is open in the project's sign-off list, with the figure that
keeps it open.

.. list-table:: Open items
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure
   * - Tree timing
     - T50's tree on estimated wires (flat timing of both levels): setup
       -3.6 ps in ``capture`` and +0.5 ps in ``func``, and the latest
       ``capture`` flop at 579.6 ps against 595 ps. On the extracted final
       layout setup is met in every mode and the latest ``capture`` flop is
       at 550.0 ps.
   * - Slew
     - T50: 76 pins over the 320 ps limit at SS (33 at TT, 30 at FF), worst
       426.9 ps at a placement buffer's input; 39 of them on three buffered
       nets of 32 to 42 loads in the channel between the southern multicast
       macros.
   * - IR drop
     - Sign-off ties each partition's current to one node at its pins'
       middles and reads 2.130% on ``VDD`` and 2.155% on ``VSS`` against
       1.6% (T50); with the partitions' drop taken at their pins' landings
       (``scripts/ir_landing.py``) the drop is 1.190% and 1.209%.
   * - Vertical arm
     - 119.016 um between the partitions against the specification's 12 um
       channel (Quthing-FLS design review, D14). The arm holds the multicast
       macros, 33.25 um wide in any orientation. The horizontal arm is 10.80
       um.
