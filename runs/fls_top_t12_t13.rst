===========================================================
A designed clock distribution (T12) and a clean cross (T13)
===========================================================

T8 to T11 left the top's clock to the stock tree builder, with the slot roots
wherever the placer and the builder put them. The latest flops came at 752 to
835 ps against 595 ps, with 423 ps of skew, and global routing kept 872 to
920 overflows. T12 replaced the tree with a designed distribution, and T13
takes it with a floorplan and router settings aimed at the congestion.

Where the time went
===================

A walk from the ``clk`` port to ``u_part0/clk`` in T11's tree, at the slow
corner with estimated wires and derates::

    clock_repeater_0 BUFx12f ( 86.5,   1.1)   83.7 ps   port drives 86 um
    clock_repeater_2 BUFx12f (189.1,   1.1)  148.2
    clkbuf_1_1__f_clk BUFx12f (190.2, 99.9)  221.2   tree builder's buffers
    gen_slot[0].u_root_mux AO22x2_R (190.2, 133.4)  294.9   slew 69.9 ps
    clkbuf_block_0_3 BUFx12f (140.3, 216.0)  395.6

The placer had left the clock controller in the south-west corner, and the
tree builder had then moved the four root muxes alone to the centre, so the
muxes' test inputs and selects came from the corner. The port drove 86 um
before its first repeater, the RVT mux drove a long wire, and the tree
builder's own H-tree over each slot's registers, with repeaters on its long
branches, put the far registers 124 ps after the target.

Fix
===

* The clock controller is fenced in a 10.8 x 4.32 um box at the centre of the
  cross after global placement (the global placer diverged with the fence in
  place, GPL-0304).
* The trunks from the clock ports and all lines from the slot roots are
  BUFx12f chains on the channels, with the first buffer beside the driver and
  a buffer every 120 um, under a rule of double width on M5 to M7 and double
  spacing on M4 to M7. The specification derives the spacing.
* The root muxes, test clock ORs and gates go to LVT.
* Each slot root drives its partition's line directly, and a BUFx16f that
  feeds one line per 60 um tile of the top's registers. The tree builder
  builds only the trees under the 48 taps (``-clk_nets``).
* The partitions' lines and the taps are delayed to the latest partition's
  flops.

T12: the tree
=============

T12 ran at fb20703 from T11's grid (placement, scan and tree on 8 threads).
After the tree, on estimated wires at the slow corner with derates:

.. list-table::
   :header-rows: 1

   * - Point
     - T11
     - T12
   * - End of the ``clk`` trunk
     - 221.2 ps (tree builder's buffer)
     - 206.4 ps
   * - Root mux output
     - 294.9 ps
     - 249.8 ps
   * - Partition clock pins
     - 373.5 to 419.7 ps
     - 353.1 to 356.7 ps
   * - Top's flops, layout check
     - up to 752.0 ps
     - 551.8 to 600.0 ps, skew 48.2 ps
   * - Hold buffers after repair at the tree
     - 5,712
     - 3,095 (3.5% of cell area)
   * - Setup and hold after repair at the tree
     - -1.9 ps, +6.2 ps
     - +1.3 ps, +9.1 ps

``make stage-checks STAGE=6_cts`` on T12 then ran flat timing across both
levels on the tree's estimated wires and the partition's extracted P10
layout. It put the partitions' flops 30 to 35 ps earlier than the tree had
assumed::

    func slow   setup -20.1 ps   hold -13.4 ps
    NOTE clk fls: 551.8 to 600.0 ps at 5877 flops
    NOTE clk u_part0: 517.4 to 552.9 ps at 3101 flops
    FAIL clock_insertion: clk 513.6 to 600.0 ps
    PASS clock_skew: clk 86.3 ps
    capture slow: clk 552.9 to 641.9 ps, skew 88.9 ps

The tree took the partition's insertion as 208.5 ps, from the partition's
own report, which drives the clock port through the constraints' driving
cell. From its clock pin the partition's flops lie 163.1 to 198.6 ps behind
(mean 178.1, ``flow/block_clock.tcl`` on P10). In ``capture`` the clock
passes the capture gate and the test OR ahead of the root mux, about 40 ps
more than in ``func``.

The global route of T12 was stopped for T13, which carries the floorplan
changes below.

T13: the cross and the router
=============================

Reading T9's and T11's global routes by region gave the overflow's causes:

.. list-table:: T11's global overflow by region
   :header-rows: 1

   * - Region
     - M2/M3/M4/M5/M6/M7
   * - Over the partitions
     - 0/466/2/0/40/0
   * - Over the macros
     - 0/1/70/19/130/1
   * - Channel between the macro columns
     - 0/50/9/15/14/2
   * - Centre of the cross
     - 8/7/19/2/9/0

Over the partitions the router held back 6 of M7's 9 tracks a GCell, and
two columns of header nets to the southern partitions fell back to M3, which
has no capacity there. Over the macros, the lanes' and the scheduler's
horizontal nets spilled out of the 11 um band between the macro rows. T13
gives M7 its full capacity at the top and keeps the macro rows 10.8 um clear
of the horizontal arm. Global routes of a new placement without and with
both changes read 657 and 12 overflows (one thread, no tree or repair).

T13 also takes the partition's insertion from its clock pin, aims the taps
10 ps ahead of the target, hangs the multicast macros on taps, and gives the
rail on the macros' halo edge its via stacks. It ran from floorplan to scan at
39ceee5 and through the tree and global route at 25a3d72, on eight threads.

.. list-table:: T13, slow corner with derates
   :header-rows: 1

   * - Figure
     - Value
   * - Placement, ideal clock
     - +20.2 ps, utilization 77.9% of the core area outside the blocks
   * - Tree: partition pins
     - 352.0 to 355.1 ps
   * - Tree, flat timing on estimated wires, ``func``
     - flops 510.9 to 552.9 ps, skew 42.0 ps, setup -5.6 ps, hold +12.3 ps
   * - Tree, flat timing, ``capture``
     - flops 550.0 to 592.5 ps, skew 42.6 ps, setup -9.8 ps, hold +7.9 ps
   * - Tree, flat timing, ``shift``
     - flops 543.4 to 661.2 ps, skew 117.9 ps, hold -83.9 ps
   * - Hold buffers after the tree's repair
     - 2,603 (3.0% of cell area; T11: 5,712)
   * - First global route
     - 20 overflows, setup -152.0 ps, hold -20.2 ps (fast)
   * - After repair on global routes
     - 22 overflows, setup -30.5 ps, hold -1.0 ps (slow), -11.9 ps (fast), 2,846 hold buffers

The stage stopped, as it now must with overflow left. Every overflow is a
single track: eight in the GCell column that holds the west partitions' pins,
which ended 0.024 um short of their edge and so lay wholly over the
partition, and fourteen at the multicast macros' corners, where the channel
meets the band at the cross::

    violation type: Horizontal congestion
        srcs: net:part_level\[244\] net:part_level\[245\] net:part_level\[246\] net:part_level\[250\]
        comment: capacity:3 usage:4 overflow:1
        bbox = (138.5100, 217.7400) - (139.0800, 218.3100) on Layer -

In ``shift`` the link status flops came last, up to 661.2 ps: they were aimed
by their ``func`` arrival on the 205 um ``ls_clk`` trunk, while in ``shift``
their root takes ``test_clk`` on the 340 um trunk like the slot roots. The
scan inputs missed hold by up to 83.9 ps, since the flow's constraints give
them no hold check, and ``ls_up`` into the link status flops by 69 ps.

T14 and T15
===========

T14 (T13's scan database, tree at 33be703, global route at d5c65f4) aims
the link status taps by their own root and gives the global router rounds of
20 iterations. Its tree read 543.4 to 594.1 ps in ``shift`` with 50.7 ps of
skew, and ``ls_up`` into the link status flops is untimed in ``shift``
(scan enable selects their scan inputs). A hold repair in shift mode after
the tree, tried on a copy of T14's tree, took shift hold from -89.7 ps
(slow) and -68.1 ps (fast) to +18.7 and +11.5 ps with 747 buffers, 906 of
whose loads are scan inputs, and moved ``func`` setup from +1.9 to +1.1 ps.

T15 (7951470, global route at 68a9b70 with rounds of five) adds that repair
to the tree stage and starts the global routing grid at x = 0.4 um, so that
the west partitions' pin column would reach past their edge, as the east
partitions' does. The shift hold repair gave the same figures as on the copy
of T14's tree. The global route did not improve:

.. list-table:: Global route after repair
   :header-rows: 1

   * - Run
     - Overflow (first route)
     - Overflow after repair
     - Setup
     - Fast hold
     - Hold buffers
   * - T13
     - 20
     - 22
     - -30.5 ps
     - -11.9 ps
     - 2,846 (3.2%)
   * - T15
     - 20
     - 37 (15 at the west partitions' pin edges)
     - -54.6 ps
     - -0.4 ps
     - 3,548 (4.0%)

The offset was taken out again (e9e478d) on the reading that the west pin
edges' overflow does not come from the grid's alignment. That reading was
wrong: the router logged the origin but did not use it. T15's first global
route equals, in every figure, that of T17c (the same tree without the
offset): 6,412,643 tracks of resource, 1,485,243 of demand, 20 overflows and
-156.7 ps of setup, and its GCells in the database start at 0 as before. T15
therefore tested nothing about the alignment; the record of T17 and T18 has
the cause and the fix. What remained is about 20 single tracks at the west
partitions' pins and at the multicast macros' corners.

With rounds of 20 iterations, T14's first global route ended with 1 overflow
after 65 minutes (rounds of five: 20 in 18 minutes), and its route after
repair with none. It got there by detours: a read data net of multicast
macro 1 came out with 82.5 fF of wire, and its first load took 978 ps::

    u_multicast.gen_macro[1].u_ram.u_macro/rd_out[183]  cap 82.5  239.8 ps
    _64836_/Y (INVx1_ASAP7_75t_R)                        cap 3.8   978.2 ps
    slack -413.9 ps at u_multicast.gen_port[2].bitmap_inverted_q[55]

T14's global route after repair read -413.9 ps of setup at the slow corner
and -258.6 ps at the fast one, so the stage stopped on its setup bound. The
macros' channel corners are short of tracks, not only of iterations.

T16 tried a macro halo of 2.16 um instead of 1.08 (e9e478d with
``MACRO_HALO=2.16``, not committed), from floorplan to global route. Its first
global route read 26 overflows, against 20, and 71 after repair, so the wider
halo does not help either.

Open: the partitions' pin spacing at their inner edge and the tracks at the
macros' channel corners, which both need a change of the layout.

T11's global route, per layer (grey: share of tracks taken; red: overflow):

.. image:: ../doc/images/fls_t11_congestion.png
   :width: 100%

T13's global route after repair:

.. image:: ../doc/images/fls_t13_congestion.png
   :width: 100%

T13 after its global route, cells by unit, and its clock nets by root:

.. image:: ../doc/images/fls_t13_units.png
   :width: 100%

.. image:: ../doc/images/fls_t13_clock.png
   :width: 100%

.. image:: ../doc/images/fls_t12_tree_units.png
   :width: 100%

.. image:: ../doc/images/fls_t12_tree_clock.png
   :width: 100%
