===============================
Quthing-FLS in chip integration
===============================

Quthing-FLS is delivered as one hard block, ``fls``, of 398 x 289.84 um with
four hardened partitions ``fls_part`` inside it. It routes signals on M1 to
M7 and uses M8 and M9 for power, so chip routing must not cross it. Headers
enter on the north edge and link status on the west edge. Dequeue strobes,
backpressure and configuration enter on the east edge. Picks, multicast
outputs and the test ports are on the south edge, and ``clk``, ``test_clk``
and ``rst_n`` sit at the south-west corner. Ports, formats and timing at the
ports are given in the Quthing-FLS interface specification.

The design is not signed off yet. The lookup partition is signed off on its
own (run P10), and its hand-off views are built from that layout. The top's
layout is not finished, so every physical figure of the whole block in this
document is planned or estimated.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Port
     - Frequency
     - Entry
     - Use
   * - ``clk``
     - 900 MHz
     - south-west corner
     - Core clock. Place the chip's clock root near this corner.
   * - ``test_clk``
     - 400 MHz
     - south-west corner
     - Shift only, stopped in functional operation
   * - ``ls_clk``
     - 250 MHz
     - west edge
     - Link status, asynchronous to ``clk``

The block builds its own tree from ``clk`` to every flop, with an insertion
delay of at most 595 ps (planned 562 ps with derate) and a skew of at most
100 ps. Port budgets count from the mean clock arrival at the port registers,
and the Liberty views carry that delay, so you balance the chip's tree to the
``clk`` port and let the views account for the inside. ``ls_clk`` and
``clk`` need no phase relation, and every crossing between them is
synchronized inside the block. Keep ``clk`` and ``ls_clk`` running during
test, because capture runs on them.


Resets
======

``rst_n`` and ``ls_rst_n`` are active low and may be asserted at any time,
in any order, and each alone. Each is synchronized inside the block, and the
logic uses synchronous resets, so its clock must run during the reset. Hold
``rst_n`` low for at least 4 ``clk`` cycles and ``ls_rst_n`` for at least 4
``ls_clk`` cycles. After power-up, assert both with the clocks running.

While the core logic is in reset, ``hdr_ready`` and ``cfg_ready`` are low and
the block takes nothing. Both rise at most 4 ``clk`` cycles after ``rst_n``
rises. A link status reset alone leaves the ports open, but every pick drops
and every multicast bitmap is empty until the link status domain has taken a
fresh sample after the reset, which needs ``ls_clk`` running. Table contents
survive both resets, so you reload the tables only after power-up. After test,
reset both domains before functional use.


Test
====

The block is fully scanned and shifts in four staggered slots of
``test_clk``, so that no shift edge clocks more than about a quarter of its
flops. Your tester or test controller must keep to these rules:

* Change ``test_mode`` only with all clocks stopped.
* After power-up, give at least one ``test_clk`` edge with ``scan_en`` low
  before the first shift.
* Raise ``scan_en`` at least 5 ns before the first ``test_clk`` edge of a
  load. Shifting starts on the third edge after the rise on the first load
  and on the first edge after a capture.
* Each slot shifts on every fourth ``test_clk`` edge, so a load of chains of
  L flops takes 4L edges.
* After the last shift edge, stop ``test_clk`` and then lower ``scan_en``.
  Keep ``test_clk`` stopped while ``scan_en`` is low.
* The capture pulses come on ``clk`` and ``ls_clk`` by themselves, at least
  four cycles after each capture controller sees ``scan_en`` fall. Their
  number is 1 to 4, loaded by each pattern into the 2-bit ``capture_count``
  register of the top. Keep ``scan_en`` low for at least 64 ns before you
  raise it for the next load.

The Quthing-FLS specification, section Tester sequence, gives the reasons.


Port timing and constraints
===========================

Every top port has its interface's budget against its clock in ``func`` and
``capture``, and 1,000 ps against ``test_clk`` in ``shift``. The budgets
assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every output
sees 5 fF. If your drivers or loads differ, time the block with your own.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Setting
   * - ``func``
     - ``test_mode`` and ``scan_en`` at 0, ``clk`` and ``ls_clk``
   * - ``capture``
     - ``test_mode`` at 1, capture on ``clk`` and ``ls_clk``, ``scan_en``
       free and bounded to one ``test_clk`` period from its port
   * - ``shift``
     - ``test_mode`` and ``scan_en`` at 1, ``test_clk`` at 400 MHz

The timing constraints are in ``sdc/``, one file for each level and mode
(``sdc/fls_func.sdc``, ``sdc/fls_part_shift.sdc`` and so on), and each
sources the common file of its level (``sdc/fls.sdc``, ``sdc/fls_part.sdc``).
The sign-off configurations ``signoff/fls.toml`` and ``signoff/fls_part.toml``
list them with the limits they are held to.


Scan chains
===========

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and lies in one slot.
A lockup latch stands wherever a chain changes clock branch.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Chains
     - Level
     - Slot
     - Length
   * - 0 to 15
     - partition 0
     - 0
     - From scan insertion, at most 400 flops
   * - 16 to 31
     - partition 1
     - 1
     - From scan insertion, at most 400 flops
   * - 32 to 47
     - partition 2
     - 2
     - From scan insertion, at most 400 flops
   * - 48 to 63
     - partition 3
     - 3
     - From scan insertion, at most 400 flops
   * - 64 to 67
     - top, with the link status flops
     - 0
     - From scan insertion, at most 400 flops
   * - 68 to 71
     - top
     - 1
     - From scan insertion, at most 400 flops
   * - 72 to 75
     - top
     - 2
     - From scan insertion, at most 400 flops
   * - 76 to 79
     - top
     - 3
     - From scan insertion, at most 400 flops

The slot ring, the ``scan_en`` synchronizer and the two capture controllers
are not scanned. Every other flop is. The 68 link status flops end chain 67,
behind the lockup latch ``scan_lockup_67``.


Power
=====

The block has one supply pair, VDD and VSS. It is fed from a single bump
array of 50 um pitch over the block, with VDD and VSS alternating in a
checkerboard, so each rail's bumps are 70.7 um apart diagonally. At this
pitch the block holds 8 columns by 6 rows, 24 bumps for each rail, centred
on the block at x = 12 + 50i and y = 19.92 + 50j um from its origin, with VDD
where i + j is even. The IR analysis takes a 16 um pad on each bump, which
lands on the two M9 straps of its own rail beneath it, so your bump array
and pads must match these.

Static IR drop is held to 3% per rail at 1.25 times the larger of two
workloads, full-load functional and 400 MHz shift, that is 2.4% at the
workload's own power, shared as 1.6% for the top and 0.8% for a partition.
The analysis takes 1.5 mW for each of the 32 reachability banks and 4 mW for
each of the 4 multicast macros in the functional workload, and 0.1 mW for
each idle macro in shift. These macro figures and the SRAM timing come from
typical-only models, so the IR and timing results that rest on them are
estimates.


Hand-off views
==============

``make handoff`` writes a level's views into ``build/LEVEL/handoff/`` from
its final layout (``make LEVEL=fls_part handoff`` for the partition,
``make LEVEL=fls handoff`` for the top). None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top's GDS holds the partition's layout. The SRAMs stay as
       black boxes, because the kit gives them no layout.
   * - ``LEVEL.lef``
     - Layout abstract, with every layer up to the level's top routing layer
       blocked
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing views at SS 0.63 V 100 C, TT and FF 0.77 V 0 C, each written in
       a session with that corner alone, from constraints that give the clock
       port no driving cell
   * - ``LEVEL.v``
     - Netlist without fill and tap cells
   * - ``LEVEL.spef``
     - Extracted parasitics of the final layout
   * - ``LEVEL_func.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, with every port budget resolved to a number
       against a register near the mean clock arrival of the final layout
   * - ``LEVEL_scan_chains.txt``
     - Scan chain description. At the top it lists all 80 chains, the
       partitions' chains under their instance names.

The scan chain description gives one line for each chain (number, slot,
length, scan input, scan output and whether it inverts) followed by its
cells from ``scan_in`` to ``scan_out``, with the lockup latch marked.
ASAP7's scan flop has only an inverted output, so a chain with an odd count
of flops gives out the complement of what was shifted in. A chain shifts on
every fourth ``test_clk`` edge, in its own slot. The IR results of both
workloads come from ``signoff`` (functional) and ``make checks`` (shift).
