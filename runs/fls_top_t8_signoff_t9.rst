==============================================
Full sign-off of T8, and the top's tree in T9
==============================================

T8's GDS got the top's first full sign-off run and the top's own checks. The
run found two faults of the flow, which are mended, and measured how far the
top is from its limits. T9 then rebuilt the top's tree with every slot timed
to the latest partition and repaired timing on global routes.

The first full run
==================

``signoff run signoff/fls.toml`` ran on T8's layout at 5b64059's sign-off
files, eight checks at a time. Twenty checks had ended after 58 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, coverage, bench, equiv, gatesim, rtl, mutants
     - pass
   * - placement, grid, macros, power, parasitics, corners, sdc, constrained, exceptions
     - pass
   * - crossings
     - 142 unlisted crossings in ``func`` and 78 in ``capture``, and chain 67
       ending on a link status flop
   * - lvs
     - partitions 1 and 3 not at their places in the GDS
   * - slack, electrical, clocks, ir
     - fail (below)

All of the unlisted crossings were scan paths. Each scan output carries the
last flop of its chain and is timed against ``test_clk`` in every mode, and
the top's scan inputs feed the partitions' scan inputs, which the partition's
Liberty view times against ``clk`` and whose scan mux it hides. Two
``[[crossing]]`` entries of scheme ``other`` now list them, ahead of the link
status synchronizer's entry, so the flop that ends chain 67 is taken as a
scan path. With them, ``--only crossings`` on T8 passed 11 of 11 items.

The lvs fault was in the GDS stream. The final stage passed the partition's
LEF by a relative path, which KLayout's DEF reader looks for in the DEF's
folder. It did not find it, warned, and made an empty dummy macro, so the two
mirrored partitions were placed by a width of zero, one partition width to
the west::

    fls_part m90 1035936,17280 (125.064,4.32;258.984,138.24)     T8's GDS
    fls_part m90 1571616,17280 (258.984,4.32;392.904,138.24)     restreamed

The final stage now passes every LEF and GDS path in full, and the stream
script stops on a relative or missing path (seen failing on T8's relative
path). T8's DEF was streamed again with the mended scripts, and the first
run was stopped while drc was working through the bad GDS (77 of 232
windows).

The second full run
===================

The second run read the restreamed GDS with the two crossing entries, at
73ccc04's sign-off files, eight checks at a time, in 78 minutes. It ended
SIGNOFF FAIL with 22 checks passed, since the pending list then named the
top's misses under the project's own keys, and every check that failed now
has a row of its own in ``signoff/pending``::

    pass    lock size design structure coverage bench crossings equiv rtl
            gatesim mutants placement grid macros power parasitics corners
            sdc constrained exceptions levels goals
    fail    slack electrical clocks ir routing drc lvs record
    n/a     frozen antenna rebuilt faults

    lvs      3 shorted groups, all at the router's violations
    routing  129 rule violations: 87 shorts on M6, 24 V6 cut spacings, 3 M7 spacings, 15 shorts on M2 to M5
    drc      2 V6 spacing markers at (63.12, 54.45) and (68.37, 54.45) um, on 232 of 1,160 windows
    record   runs/signoff.csv has no row for fls
    power    213.4 mW, 193.6 mW of it in the partitions and SRAMs

Most of the router's violations lie on one net, the repeater line that ran
across partition 2 on M6 (``clock_repeater_net_10``), which the tree stage
now routes along the channels. The top's figures are not recorded in
``runs/signoff.csv`` until a top run passes timing, routing and IR drop,
since T8's would not repeat within 2%.

Timing, slew, clocks and IR drop
================================

These failed in the first run, and none of them depends on the GDS::

    slack   setup/func/SS     -200.5 ps, lane entry to the scheduler's row choice, 517 endpoints
            setup/capture/SS  -219.9 ps
            setup/shift/SS    -702.9 ps, capture_count to u_clocks.u_capture.pulses, 6 endpoints
            hold/func/FF       -46.3 ps, configuration buffer to multicast macro 0's wd_in, 377 endpoints
            hold/capture/FF    -97.1 ps, 1,199 endpoints
            hold/shift/SS     -281.0 ps, ls_up_q to the link status synchronizers, 240 endpoints
    electrical  487 pins over 320 ps at SS, worst 555.7 ps at scan_en_leaf_buffer_67_7/A
    clocks  port_skew/func/SS 155.0 ps (at most 55.6), stopped_q of link 16 at 774.8 ps, mean 619.7
            port_skew/shift/SS 189.6 ps (at most 125), ls_up_q[55] at 558.0 ps, mean 747.6
    ir      VDD 2.10% at u_part2 (72.1, 71.1), VSS 2.82% at clock_repeater_78 (168.7, 148.0), at most 1.6%

Nothing repaired slew after the tree in T8, so the slew misses were expected.
The shift-mode misses came from two kinds of path that the shift constraints
timed as single-cycle ones. The capture count shifts on ``test_clk`` and each
capture controller, on ``clk`` or ``ls_clk``, loads it only while its
synchronized scan enable is high, at least two of its cycles after the last
shift edge. The shift constraints now bound those paths as the other modes
do, with no hold check. The link status flops shift on a branch of their own
that reaches them up to about 300 ps before the slot flops, and their data
goes to the functional input of the synchronizers' first stages, which scan
enable deselects while shifting. The shift simulation's flush shows every
flop of those chains taking its scan input, and the shift constraints now
leave those paths untimed. With the first two of these exceptions, ``--only
slack`` on T8 read -462.3 ps of shift setup (now on the ``ls_clk`` controller,
which the third covers) and -192.5 ps of shift hold, from ``scan_in[65]`` to
its chain's first flop (175 endpoints).

The port registers are what the clock check holds to 5% of the period around
the mean arrival. The latest are the backpressure flops at the die's edges,
at the ends of the longest repeated branches. The IR drop's VSS peak is a
stretch of one cell row, at y 147.96 um just below multicast macro 0, where
every cell from x 165 to 170 um, fillers included, reads about 19.6 mV. The
power grid of the floorplan shows why: that VSS rail lies on the edge of the
macro's halo (the macro starts at y 149.04 um), and it has no via stack to
the M5 straps that cross it, where the rails below it have one at every
strap::

    VSS M3 168.735 146.863 168.825 146.897     rail at 146.88, via stack
    VSS M3 168.735 147.403 168.825 147.437     rail at 147.42, via stack
    VSS M2   1.080 147.951 396.900 147.969     rail at 147.96, no stack

So the row below each macro is fed along its rail from beyond the macro's
ends. The VDD peak is partition 2's supply, which the analysis reports at
one node at the partition's centre (``u_part2,VDD,M1,72.1440,71.0970,0.685319``
in its voltage file), and was not looked into further.

The top's own checks
====================

``make LEVEL=fls checks`` on T8, four threads:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation, routed netlists of the top and partitions
     - pass in 1,379 s: flush and capture of all 80 chains, 25.17% of the
       scan flops on the busiest ``test_clk`` edge
   * - layout
     - horizontal arm 10.80 um, vertical arm 119.88 um (fail, pending), SLVT
       10.5%, hold buffers 6.0%, insertion 411.1 to 834.5 ps (fail), skew
       423.4 ps (fail)
   * - flat timing, both levels' netlists and parasitics
     - fail in every mode (table below)
   * - shift IR drop, extracted wires
     - pass: 0.380% VDD and 0.630% VSS at 1.25 times the activity, share 2.0%
   * - four-state reset check
     - pass

::

    mode     corner  setup WNS    hold WNS    insertion     skew
    func     slow      -200.5      -36.8      411.1-834.5    423.4
    func     fast       107.9      -46.3      248.5-520.7    272.2
    capture  slow      -219.9      -87.3      411.1-1075.5   664.4
    capture  fast       88.2       -97.1      248.5-663.6    415.0
    shift    slow      -702.9     -281.0      171.5-978.1    806.6
    shift    fast      -348.4     -173.5      104.8-598.6    493.8

The partitions' flops arrived at 555.8 to 675.9 ps in ``func`` at the slow
corner, and the top's earliest flops are those of the clock controller, which
sit ahead of the slot roots.

T9: one target for every slot, and repair on global routes
===========================================================

T9 took T7's placement through scan, the tree and global routing at 20ba85a,
the tree on four threads and global routing on eight. Its tree differs from
T8's in three ways:

- Every partition's flops and every slot's top flops go to the latest
  partition's flops (724.0 ps), where T8 matched each slot to its own
  partition (626.0 to 705.9 ps). Partitions 0, 2 and 3 got 3, 4 and 2 delay
  buffers in front of their lines.
- A leaf more than 20 ps ahead of that target gets a buffer per round: 167
  buffers on 146 of 422 leaves, in three rounds. The first try counted only
  44 leaves, because most leaves also drive one of the tree builder's dummy
  loads, which now count as leaves.
- Repeater lines follow the channels. 17 lines still run over a partition's
  halo or edge, 157 um in all, most of it on the link status clock's two lines
  from the west edge (64 and 71 um).

Global routing then repaired slew, setup (bounded) and hold, and routed
again, in 52 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - T8
     - T9
   * - flop clock arrival after the tree, slow corner
     - 180.1 to 813.7 ps
     - 180.2 to 880.7 ps
   * - setup and hold after the tree, before repair
     - 
     - -148.1 ps, -189.3 ps (slow)
   * - setup and fast hold after the tree's repair
     - -29.0 ps, +10.1 ps
     - -16.4 ps, +8.6 ps
   * - hold buffers after the tree
     - 5,461 (6.0%)
     - 6,048 (6.6%)
   * - global overflow
     - 1,212
     - 868, then 920 after repair
   * - setup and fast hold on global routes
     - -148.9 ps, -41.4 ps (no repair)
     - -165.4 ps, -24.1 ps before repair; -61.3 ps, -6.1 ps after
   * - pins over the slew limit on global routes
     - not repaired
     - 122, repaired with 143 buffers
   * - hold buffers after global routing
     - 5,461
     - 6,808 (7.3%)

With 920 overflows and -61.3 ps of setup T9 was within the first pass's
bounds (2,000 and 200 ps), and its detailed route ran on ten threads from
04:11, beside T11. The repeater line over partition 2 was gone, and the
router converged further than T8's:

::

    iteration   violations   minutes
    0           28,869       48.9
    1            7,213       64.1
    2            6,162       24.3
    3              224
    4               51
    5               46
    6               44
    7               44

The stage had not ended when this record was written (iterations 8 to 10
were still running), so T9 has no routed database, final layout or
sign-off run yet. Two things came out of the tree.

The latest flops got later. Delaying every slot's roots to the latest
partition moved the late leaves with them, to 880.7 ps for the backpressure
flops of link 27. Those are port registers, so their inputs needed about 190
ps of hold at the slow corner before repair (``bp_stop[27]`` with a
``hold24228`` chain of 13 buffers after it) and the clock check's port skew
will stay over its 55.6 ps. The clock path to them shows where the time goes::

    clk (in) and seven repeaters to the controller           250 ps
    slot 1 root mux driving a long wire (146.9 ps of slew)   100 ps
    tree: four buffer levels, a dummy-load delay buffer      250 ps
    nine repeaters on the tree's long wires                  200 ps
    leaf                                                      50 ps

A repeater every 40 um costs about 20 ps a stage, where the wire it replaces
costs a few. T11 (below) repeats every 100 um.

Repair on global routes works at the top in under an hour on eight threads:
setup repair took -165.4 to -34.1 ps (bounded at 300 iterations, 763 cells
resized, 137 buffers) and hold repair needed 219 buffers, and the second
global route left -61.3 ps.

A tree-builder trial, T10, ran T9's tree stage on T9's scan database with
``-distance_between_buffers 40 -obstruction_aware -balance_levels`` added to
the tree builder's call by hand, a change that is not committed. It repeated 115 wires with 325 buffers (T9: 119 and 341) and
put the partitions' pins at 469.3 to 532.4 ps (T9: 436.4 to 515.5 ps), no
better, and was stopped before repair.

T11: a repeater every 100 um
============================

T11 ran T9's tree stage on T9's scan database with ``CLOCK_REPEATER_UM=100``
on make's command line, and went on to global routing with repair, on four
and eight threads. Fewer repeaters made the whole tree earlier, so the target
of the latest partition fell by about 96 ps:

.. list-table::
   :header-rows: 1

   * - figure after the tree
     - T9 (40 um)
     - T11 (100 um)
   * - repeated wires, repeaters
     - 119, 341
     - 35, 78
   * - partitions' clock pins before delaying
     - 436.4 to 515.5 ps
     - 373.5 to 419.7 ps
   * - target (latest partition's flops)
     - 724.0 ps
     - 628.2 ps
   * - leaves delayed, buffers
     - 146, 167
     - 139, 144
   * - setup and hold before repair, slow corner
     - -148.1 ps, -189.3 ps
     - -90.9 ps, -140.4 ps
   * - setup and fast hold after the tree's repair
     - -16.4 ps, +8.6 ps
     - -1.9 ps, +6.2 ps
   * - hold buffers
     - 6,048 (6.6%)
     - 5,712 (6.3%)
   * - flop clock arrival, slow corner
     - 180.2 to 880.7 ps, mean 744.0
     - 160.5 to 752.0 ps, mean 638.1
   * - pins over the slew limit
     - 2 (data nets of the clock controller, 340 ps)
     - the same 2

On global routes T11 started with 796 overflows, -175.0 ps of setup and
-73.1 ps of hold at the fast corner, and setup repair reached -33.0 ps with
59 endpoints left (T9: -34.1 ps, 186 endpoints). Hold repair then stopped
with RSZ-0064 after 7 buffers, at -49.1 ps, and after the second global
route T11 read worse timing than T9:

.. list-table::
   :header-rows: 1

   * - on global routes after repair
     - T9
     - T11
   * - overflow
     - 920
     - 872
   * - setup, slow corner
     - -61.3 ps
     - -93.0 ps
   * - hold, fast corner
     - -6.1 ps
     - -33.0 ps
   * - hold buffers
     - 6,808 (7.3%)
     - 7,415 (8.0%)

The worst hold path shows the cause, which is in both trees: the leaves that
stay late. At the fast corner a multicast lane entry is clocked at 323.5 ps
and the scheduler's row choice it feeds at 492.2 ps::

    u_multicast.gen_lane[6].u_lane.entry[65]$_DFFE_PP_/CLK        323.5
    u_multicast.u_scheduler.gen_choose[0].row_q[1]$_DFFE_PP_/D    458.1
    u_multicast.u_scheduler.gen_choose[0].row_q[1]$_DFFE_PP_/CLK  492.2
    slack                                                          -33.0

Delaying early leaves brings them to the target, but nothing brings the late
ones back, and those paths then need both hold buffers and fast logic. The
top now repeats every 100 um for the lower insertion delay, fewer buffers and
less clock power; the late leaves are the next thing to mend in the tree.
