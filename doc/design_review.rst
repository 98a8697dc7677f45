=========================
Quthing-FLS design review
=========================

The Quthing-FLS architecture, with four lookup partitions (``fls_part``)
under a top level (``fls``), was reviewed against the block's targets before
any design work. Concrete cases were worked through it and its budgets were
recomputed. Each fault that a failing case could show is listed below with its
fix. The covering runs are testbench runs (``+test=NAME``), sign-off runs and
the project's check scripts.

The Status column gives what has run. Each testbench run named below passes on
the frozen RTL (commit 10b38b1) in the top's sign-off testbench, which reports
8 headers a cycle, an uncontended latency of 8 cycles and a level loop of 5
cycles. The partition is routed and signed off by a full sign-off run (run
P10). The top reached GDS with timing missed (run T8), and its full
sign-off run and its flat timing on that layout failed. The top has been
rebuilt since then with a designed clock distribution and a new floorplan, and
the figures of its later runs are given in each row.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 28 8 28 21 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - D1
     - All 16 links of one partition send multicast, spread over the
       macros. With one multicast request a cycle per partition, its intake
       FIFOs fill within about 48 cycles and the block falls to 7 headers a
       cycle.
     - serious
     - Two multicast grants a cycle per partition, on two request lanes
       with separate credits. The top queues each lane and serves up to
       four requests a cycle, one read per macro.
     - ``d1_mc_partition``, ``headers_per_cycle`` 8.0
     - pass
   * - D2
     - The slot clock mux was selected by ``scan_en``. Lowering
       ``scan_en`` with ``clk`` high made the slot roots switch at a time
       set by the ``scan_en`` tree, so some flops captured while others
       still shifted, and the pulse count followed the window. No mode
       timed it.
     - serious
     - The mux is selected by ``test_mode`` alone. In test mode each slot
       root is the OR of ``test_clk`` gated by the slot ring and
       ``scan_en``, and ``clk`` or ``ls_clk`` gated by a capture controller
       that gives a set number of pulses after ``scan_en`` has settled.
     - Shift simulation with a capture (exact pulse count, no short pulse),
       sign-off timing in ``capture``
     - pass, with shift simulation on the partition (P10) and the top's
       tree netlist (T6) giving exact pulse counts for capture counts 0
       to 3
   * - D3
     - Every header of a multicast burst names one broadcast group. All
       requests land on one macro, which is read once a cycle, and the block
       falls to 5 headers a cycle.
     - serious
     - Each macro keeps the row of its last new request open, and requests
       for that row ride on its read. Each output port can take its bitmap
       from any macro and lane.
     - ``d3_group_burst``, four outputs a cycle
     - pass
   * - D4
     - Counting the registers from intake FIFO to output port put the pick
       at the port in cycle 9, and a separate SRAM address flop would have
       made it 10.
     - serious
     - The SRAM's input latch is the cycle 2 stage, driven from the bypass
       mux, and the pick register is the partition's port register. The
       pick is at the port in cycle 8 and the loop closes at d+5.
     - ``latency`` (``uncontended_latency_cycles`` at most 9), ``loop``
     - pass
   * - D5
     - All 16 links of a partition send to one destination. Its bank gets
       two requests a cycle but is read once, so the partition runs at one
       header a cycle and the block at 7, or at 4 if every partition does
       so.
     - serious
     - When the two oldest requests of a bank are for one row, one read
       serves both lanes, with the older header on lane 0.
     - ``d5_hot_dest``, ``headers_per_cycle`` 8.0 and order per link
     - pass
   * - D6
     - Two heads for one bank are granted in successive cycles, each sees a
       free entry, and a fifth request is written into a 4-entry queue. A
       table write also took a bank in the cycle a header bypassed into it,
       and the header was lost.
     - serious
     - Free-slot counts per bank are reserved at grant and returned at read.
       A table write reaches the partition a cycle early, and a blocked
       bypass uses its reserved slot.
     - ``d6_conflicts_cfg``, queue overflow assertion
     - pass
   * - D7
     - The partition pins sit at the middle of the inner edge, where an
       84 um macro stands in any placement. Only 3.75 um remained beside it
       for 320 level registers and the last clock buffers.
     - minor
     - A gap of about 10 um between each macro column and its partition,
       which made the vertical arm 96 um wide. The top's global route
       then overflowed along the columns, so the arm is now 119.016 um as
       placed (119.88 um before run T19's GCell alignment, 119.448 um
       before run T32's), with gaps of 16.254 um (west) and 16.268 um
       (east) and a 20.0 um channel between the columns.
     - Floorplan check script, top placement picture
     - placement only
   * - D8
     - The insertion budgets of 300 and 270 ps meet the 595 ps cap only
       without derate. With the 5% derate the far corner of partition 1
       reads 598.5 ps.
     - serious
     - 280 ps to the partition clock pin and 255 ps inside, 562 ps after
       derate.
     - Flat timing script, insertion delay and skew at the slow corner
     - fail, with 171.5 to 834.5 ps at the top's flops on the extracted
       final layout (T8). The partition alone reads 193.6 to 229.0 ps
       (P10).
   * - D9
     - From the centre register to the counter in one cycle, the decode,
       12-input count, 10-bit add, saturation, shift and clamp take about
       1,235 ps against 1,076 ps.
     - serious
     - Each link's unicast increment is decoded and counted on the way into
       the centre register, so the counter stage only adds it, four
       multicast bits and the strobe.
     - Placed timing of the top at the slow corner
     - placement only
   * - D10
     - A core reset hits an opcode 2 packet after its third data word. The
       sender goes on with word 4, which the decoder takes as a header, and
       a reachability entry is overwritten in all four copies.
     - serious
     - Bit 31 marks header words. After a reset, on an unknown opcode, or
       on a header inside a packet, the decoder drops the partial packet
       and skips to the next header.
     - ``d10_cfg_framing``, with table contents checked by lookups
     - pass
   * - D11
     - When ``rst_n`` falls, ``hdr_ready`` keeps the value it loaded at the
       reset edge, so a header is taken in the first reset cycle and then
       discarded.
     - serious
     - Each domain's logic is reset from a third register after its
       synchronizer, and ready is cleared while the last synchronizer stage
       or that register is asserted.
     - ``resets``, core reset in mid-traffic and an access in the first
       cycle after it
     - pass
   * - D12
     - All eight selectors start at link 0 and advance together at full
       load, so eight headers for one destination pick the same link and 48
       cells land on it before the levels catch up.
     - minor
     - Selector 2p+l starts at 8(2p+l) after reset.
     - ``ties``, spread of picks over tied links
     - pass
   * - D13
     - With ``ls_clk`` stopped, the link status flops never see their
       reset, and links read as up with stale status for the whole reset.
     - minor
     - ``ls_rst_n`` is also synchronized into the core domain and clears
       link-up there. After the reset, links stay down until a fresh sample
       arrives.
     - ``resets``, link status reset with ``ls_clk`` running and stopped
     - pass
   * - D14
     - The central cross must hold four multicast macros of 33.25 x 84 um,
       and no legal orientation fits a 12 um channel.
     - serious
     - None for the vertical arm, because the macros are 33.25 um wide in
       every legal orientation. The horizontal arm is a 12 um routing
       channel, and the vertical arm is the top's placement region,
       119.016 um wide as placed.
     - Floorplan check script (channel widths), pending row with the
       measured width
     - open at 119.016 um, widened from 96.12 um after the top's global
       route overflowed along the macro columns (T5). T8 left 1,212
       overflows, and T19's global route left none.
   * - D15
     - The first budgets called 48,000 cells the ceiling, but the size
       check allows 1.5 times ``cells``. A trial at 1.7 times the estimate
       would pass and still overfill the outline.
     - minor
     - ``cells`` is twice the estimate, and the outline is set from the
       trial's routed area at RTL freeze.
     - First synthesis cell count, trial utilization
     - synthesis only

The architecture was reviewed again after these fixes.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 28 8 28 21 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - Counted from the clock port, 562 ps of insertion delay leaves too
       little of the cycle for ``hdr_ready`` and the picks to meet their
       output budgets, and the southern partitions' ready also crosses
       about 150 um of M7.
     - serious
     - None. The case is wrong as stated, because port budgets count from
       the mean clock arrival at the port registers. The M7 crossing is
       estimated under 60 ps and is part of the partition budgets.
     - Placed port timing of the partition and the top
     - placement only
   * - S2
     - Case analysis held ``scan_en`` constant in every timing mode, so no
       mode timed its edges, and a shift edge or capture pulse could come
       before it had settled at every scan-enable pin.
     - serious
     - Fixed in the RTL, where ``scan_en`` is synchronized to ``test_clk``
       before the slot gates, and in the ``capture`` constraints, which
       leave ``scan_en`` free and bound it to one ``test_clk`` period.
       Shifting resumes on the first edge after a capture, so the tester
       waits at least 5 ns after raising ``scan_en``.
     - Sign-off timing in ``capture``, shift simulation
     - On the partition, sign-off timing passes in ``capture`` (P10) and
       shift simulation passes (P10, T6). The top is routed (T8), and its
       sign-off timing has not run yet.
   * - S3
     - Four multicast headers a cycle with uniformly random groups. Random
       requests often meet on one macro, and a single-port macro sustains
       only about 0.75 reads a cycle with finite queues.
     - serious
     - Fixed in the specification, which states the per-macro load limit,
       about three random multicast headers a cycle, and four a cycle only
       when the groups share rows.
     - ``mc_load``, three multicast headers a cycle with random groups
     - pass
   * - S4
     - The bump plan assumed separate VDD and VSS arrays of 50 um pitch,
       twice the bumps per rail that the single array over the block
       gives, so the IR drop would have been understated.
     - serious
     - Fixed in the power grid and the bump file. One 50 um array with VDD
       and VSS alternating in a checkerboard, each rail's bumps 70.7 um
       apart diagonally.
     - Power grid and static IR drop of the functional and shift workloads
     - On the partition, functional and shift IR pass (P10). On the top,
       shift IR passes on the routed layout of run T8 (0.380% VDD and
       0.630% VSS at 1.25x), and the functional drop is open.
   * - S5
     - An input port is budgeted from the mean clock arrival at its port
       registers with a minimum delay of 0 ps. A port register whose clock
       comes later than that mean sees the input change before its
       edge, so hold fails by the register's lateness less the wire from
       the port. The scan inputs meet their chains' first flops this way
       in ``shift``.
     - serious
     - Fixed at the cause in the clock distribution, which brings every
       tap of the top's registers to the latest partition's flops and pads
       every leaf that comes more than 20 ps early. No port register then
       stands far from its interface's mean. The derate still separates
       the early reference from a flop's late clock by about 50 ps. The
       tree stage therefore repairs hold once more with the ``shift``
       constraints, and the buffers count against the 10% limit. Since run
       T32 that pass asks the scan inputs for 30 ps more hold than the
       constraints, since T30's routed layout missed by 27.5 ps where the
       pass had met it on the tree.
     - Sign-off timing in ``shift``, flat timing in every mode
     - On the top, -192.5 ps in ``shift`` at the scan inputs (T8). The
       balanced tree of T14 reads -84.3 ps before the shift hold repair
       and +18.7 ps after it, on estimated wires. Open until a routed
       layout of the new distribution is signed off.

The first review did not put numbers on hold between slots at the fast
corner, on whether the timer drops the scan flop's conditional data checks
with ``scan_en`` at 1, on the top's IR drop against its 1.6% share, or on
real cell areas. The synthesis of both levels now gives the cell areas.
Sign-off timing in ``shift`` and the IR analysis of both workloads have run
on the partition (P10) and on the top (T8), and their figures stand in the
rows above.

Arbiter review
==============

The arbiter's second search by the first grant's kind (14a6f31, with the
grant register rewritten at e843272) was reviewed at ddc61b8 against Bank
scheduling in the Quthing-FLS specification. The RTL was read line by line,
its own bench ran on six seeds of up to 1,000,000 cycles, the partition runs
``arb_load`` and ``arb_wrap`` ran, a short Icarus run started every register
unknown, and 13 one-line mutants of the arbiter ran through all three. No
functional fault was found. The top bench, gate-level simulation and timing
were not part of the review.

.. list-table:: Arbiter review
   :header-rows: 1
   :widths: 5 40 10 45

   * - ID
     - Finding
     - Severity
     - Outcome
   * - A1
     - The interface guide said that every partition output comes straight
       from a register. The four ``mcr_*`` outputs pass through the lane
       crossing mux after the grant register.
     - document
     - Interface guide corrected. P18's sign-off timed these outputs.
   * - A2
     - The specification said that the arbiter keeps a free-slot count and
       that slots return when the read issues. The arbiter derives the free
       slots from the queue count, so a freed slot is granted from the next
       cycle.
     - document
     - Specification corrected, with the second search's wrap, the credit's
       reuse two cycles after its pulse and the unicast scope of the lost
       grants.
   * - A3
     - ``lanes_crossed`` has no reset and selects between two values that
       reset clears. The credit counters have no upper-bound assertion.
     - low
     - Listed under the README's weaknesses. The RTL was not changed, since
       a change needs the partition rebuilt and signed off again.
   * - A4
     - ``arb_load`` and ``arb_wrap`` do not check pairing, the round-robin
       order or the return of credits. Four mutants passed both and were
       caught by the arbiter's own bench alone.
     - test gap
     - ``arb_load`` now counts each lane's credits after the load, and
       ``arb_wrap`` offers a multicast header beside each kind of first
       grant and links 0, 1 and 2 after a grant to link 15 alone. Each of
       the four mutants fails them, and P18's sign-off passes with them.
