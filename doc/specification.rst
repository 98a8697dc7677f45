=========================
Quthing-FLS specification
=========================

Quthing-FLS is the forwarding lookup and link selection block of a 64-link
fabric element. Each link's receive logic hands it cell headers. For each
header the block looks up where the cell may go and picks the least-loaded
eligible output link, or it returns the group bitmap of a multicast cell. The
block runs at 900 MHz in the ASAP7 kit and has about 112,000 placed instances
and 36 SRAM macros.

The block is made of four identical lookup partitions (module ``fls_part``,
instances ``u_part0`` to ``u_part3``) inside a top level (module ``fls``).
Partition p serves links 16p to 16p+15 and holds a full copy of the
reachability table. The top keeps the output-queue depth counters, the
multicast table, the configuration decoder and the link status capture, and
it carries headers, levels and picks between the ports and the partitions.
Partition 0 is placed north-west, 1 north-east, 2 south-west and 3 south-east.

The ports, packet formats and ordering rules are specified in the
Quthing-FLS interface specification.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Clocks
     - ``clk`` (core, 900 MHz), ``ls_clk`` (link status, 250 MHz),
       ``test_clk`` (shift, 400 MHz)
   * - Resets
     - ``rst_n`` (core), ``ls_rst_n`` (link status), both active low
   * - Timing modes
     - ``func``, ``capture``, ``shift``
   * - Reachability bank
     - ``fakeram_256x64`` behind the wrapper ``fls_ram_256x64``
   * - Multicast table macro
     - ``fakeram7_256x256`` behind the wrapper ``fls_ram_256x256``
   * - Sign-off configurations
     - ``signoff/fls.toml`` and ``signoff/fls_part.toml``


Headers and outputs
===================

You send a header as 24 bits with a 12-bit destination, a 4-bit type and an
8-bit tag. Type 0 is unicast and uses the low 11 bits of the destination.
Type 1 is multicast and uses all 12 bits as a group number. Every other type,
and a unicast header with bit 11 of the destination set, comes back as a pick
with the drop flag and raises no counter.

A unicast header gives one pick. The partition reads the 64-bit
bitmap of the destination from its reachability table and ANDs it with the
eligibility vector, which marks every link that is up and not backpressured.
A min-tree over the 4-bit load levels of the remaining links then picks the
one with the lowest level. When several links share the lowest level, the
first of them at or after the selector's start position, counting upward
modulo 64, wins. The start position advances by one after each pick of that
selector, drops included. Each partition has two selectors, one for each
lane, and selector 2p+l (lane l of partition p) starts at 8(2p+l) after
reset, so the eight selectors do not move in step (D12). An empty eligible
set gives a pick with the drop flag and link 0.

A multicast header gives one multicast output that carries the group's bitmap
ANDed with the eligibility vector. An all-zero result is a dropped multicast.
Each link in a delivered bitmap counts as one pick for its depth counter.

Picks leave on eight lanes, where lane 2p+l carries lane l of partition p.
Multicast outputs leave on four ports. Each output comes straight from a
register and is valid for one cycle.


Pipeline
========

Cycle 0 is the cycle in which a header's handshake completes at the top port.
The table lists the register that loads at the end of each cycle for a
unicast header that meets no bank conflict and no queue.

.. list-table:: Unicast pipeline
   :header-rows: 1
   :widths: 10 15 75

   * - Cycle
     - Level
     - Register loaded at the end of the cycle
   * - 0
     - partition
     - Intake FIFO of the link. Headers for the southern partitions pass
       through the top without a register.
   * - 1
     - partition
     - Grant register, up to two FIFO heads of any type.
   * - 2
     - partition
     - The bank's address latch, driven straight from the queue or
       bypass mux. There is no separate address flop.
   * - 3
     - partition
     - Lane register after the 8:1 bank read mux.
   * - 4
     - partition
     - Eligibility mask and the first half of the min-tree.
   * - 5
     - partition
     - Pick register, which is also the partition's output port register.
   * - 6
     - top
     - Centre pick register, which also holds each link's unicast
       increment.
   * - 7
     - top
     - Pick output register at the south edge.

The pick is valid at the top port in cycle 8, one cycle inside the limit of 9
(D4). No register may be added on this path. The 9-cycle bound applies to
unicast and dropped headers that meet no bank conflict and wait in no queue.
Under load a header can wait in its intake FIFO for a grant and in its bank
queue for a read, and each wait adds cycles without a fixed bound. Multicast
headers have no latency bound.

The SRAM timing behind cycles 2 and 3 comes from a typical-corner model only.
The figures below are therefore estimates, as is the claim that both cycles
close at the slow corner. The address, write enable and data must arrive 50 ps
before the edge (55 ps with the 10% derate), and read data comes 218 ps after
the edge (240 ps with the derate). That leaves about 800 ps of the 1,111 ps
cycle for the 8:1 read mux and its wiring in cycle 3. The tight path is in
cycle 2, where the scheduler picks two banks and drives their address latches
from the queue heads and the bypass.

The count loop closes in 5 cycles against the limit of 7. If the selector
decides in cycle d, the pick is in the levels that the first half of every
min-tree uses in cycle d+5.

.. list-table:: Count loop
   :header-rows: 1
   :widths: 20 80

   * - End of cycle
     - Register
   * - d
     - Partition pick register
   * - d+1
     - Top centre pick register with the per-link unicast increment
   * - d+2
     - Depth counter
   * - d+3
     - Level output register beside each partition's pins
   * - d+4
     - Partition level input register, used by the min-tree in cycle d+5

The centre register holds a 4-bit unicast increment for each link, decoded
and counted on the way in, so the counter stage only adds that increment,
four multicast bits and the dequeue strobe (D9). One register may be added in
the loop if timing needs it, which gives 6 cycles.


Bank scheduling
===============

A partition's arbiter grants up to two intake FIFO heads a cycle, round robin
over its 16 links, and a head that cannot be granted does not block the
others. The reachability table is split into eight 256 x 64 single-port
banks, with the bank chosen by ``dest[2:0]`` and the row by ``dest[10:3]``.
Each bank has a request queue of 4 entries. The arbiter reserves slots at grant,
two for a pair granted to the same bank, and finds each bank's free slots as
4 less the queue's count and the slots reserved in the cycle before. A slot
freed by a read in one cycle can be granted from the next (D6). A unicast or
dropped head is granted only when its bank has a free slot. A multicast head
needs a credit on one of the partition's two multicast request lanes instead,
and two multicast heads in one cycle go one on each lane (D1).

The arbiter gives two grants in every cycle in which two waiting heads can be
granted together. Two unicast or dropped heads for one bank need two free
slots, and two multicast heads need a credit on each lane. The first grant
goes to the first request at or after the round-robin start. The second goes
to the last request, other than the first grant, that can go with it,
counting down from the link before the start and wrapping past link 15. The
start then moves past the first grant, so the round robin orders the first
grant only. A multicast header takes a lane that has a credit, and which lane
it takes when both have one is free. A credit returned on ``mcr_credit`` can
be spent two cycles after its pulse.

In cycle 2 the scheduler reads at most two banks and serves the oldest
request of each, which is the queue head or, for an empty queue, a request
granted in the cycle before. Bank choice rotates for fairness, and each bank
queue is strictly first in, first out. When the two oldest requests of one
bank are for the same row, one read serves both lanes and the older header
leaves on lane 0 (D5). Reserved types and unicast headers with ``dest[11]``
set go through the queue of bank ``dest[2:0]`` like any unicast header and
take a read slot, although the read itself may be suppressed.

Because a table write reaches the partition one cycle before it takes its
bank, the scheduler sees it coming. The write has priority on its bank in its
cycle, and a header whose bypass it blocks goes into the slot reserved for
it. Queue overflow is therefore impossible, and the RTL asserts it.

Round robin gives no bound on a link's wait. In a testbench
probe with all links offering in every cycle, 13 links of each partition
sending to one row and table writes going to that bank, the arbiter's
rotation fell into a 9-cycle pattern with the bank's free-slot count, and
links 6 to 11 of each partition went 260 to 290 cycles without a pick. Waits
under load have no specified bound, and the testbench does not check for one.
You should not rely on a per-link wait bound.

Unicast and dropped headers of one link to one bank (``dest[2:0]``) leave in
order. Two in one cycle leave with the older on the lower lane. All other
orders are free.

The block is guaranteed to sustain 8 headers a cycle for traffic that meets
all of these conditions:

* Every link offers at most one header every 8 cycles.
* Multicast headers are at most four a cycle when their groups share rows of
  the multicast macros, and at most about three a cycle with uniformly random
  groups. Random groups seldom share a row, and each macro takes only one new
  request a cycle from the lanes' oldest requests for it, so a macro
  sustains about 0.75 requests a cycle (the per-macro load limit). This
  holds for any split of those headers over the partitions, up to all 16
  links of one partition.
* The headers of one partition rarely meet on different rows of one bank.

Uniformly random destinations meet the last condition, and so does one hot
destination, because requests for one row share a read. Traffic that sends
many headers of a partition to different rows of one bank, such as
destinations that differ only above bit 2, is served at one read a cycle for
that bank and lowers the rate. The workload run of the testbench measures the
rate under these conditions, and the ``mc_load`` run holds three multicast
headers a cycle with random groups.

At this load the 16 links of a partition need both of its grants in every
cycle, so a grant that is not given is never made up, and the link behind it
falls back for good once its intake FIFO is full. The arbiter gives two
grants whenever two waiting heads can go together, so under unicast load a grant is lost only in
a cycle in which the waiting heads' banks are full, or two heads wait on one
bank with one free slot. The loss depends on how the links' offers are phased.
The testbench's ``full_rate`` run (every reachability entry written, every
link up, no backpressure, each link dequeued about one cycle in eight, and
every link offering a uniformly random unicast header whenever its last
handshake was 8 or more cycles earlier) counts the headers accepted from the
cycle after every link's first handshake. With the first offers of all 64
links in one cycle, the one of three arrangements measured that lost the most,
24 random starts of 480,000 cycles lost 372 of 92,160,000 headers (4.0 in a
million), from 1.8 in a million in their first 40,000 cycles to 4 to 6 in a
million after 280,000, and 8 starts of 1,920,000 cycles lost 411 of
122,880,000 (3.3 in a million), at most 5.6 in a million in any block of
160,000 cycles. With the first offers spread over 8 cycles (link i first in
cycle i mod 8), 24 runs of 480,000 cycles on the same seeds lost 80 headers (0.9 in a
million), and with a random first cycle for each link 26 (0.3 in a million),
all by ``make rate`` with ``RATE_PHASE`` and ``RATE_BLOCK`` at c5e55ff. The
rate under the conditions above is therefore 8 headers a cycle less about 4 in
a million, and less at most about 6 in a million over any stretch of 40,000
cycles or more that was measured. No header is lost: ``hdr_ready`` holds the
link back.


Top logic
=========

Depth counters and levels
-------------------------

The top keeps 64 depth counters of 10 bits, one per output link. In each
cycle a counter rises by the number of picks and delivered multicast bits for
its link, up to 8 from the centre register and 4 from the multicast output
registers, and falls by one for its dequeue strobe. The net change is applied
once and the result saturates at 0 and 1,023. The level of a link is
``min(15, depth >> shift)``, where ``shift`` is a 4-bit value set by
configuration. A shift of 10 or more gives level 0 everywhere.

The configuration decoder stores the shift decoded: a one-hot position of 10
bits (bit k set for a shift of k) and a thermometer of 10 clamp bits (bit d
set where depth bit d lies at or above ``shift + 4``), 20 flops loaded from
the port in the handshake's cycle, so a new shift applies from the cycle after
its handshake. Each link's level logic then starts at a register. With the
4-bit register and the decode behind it, run T32's sign-off read -84.0 ps of
setup in ``func`` from that register to the level registers, 95 of its 177
failing endpoints.

A level output register beside each partition's pins holds the 64 levels and
the 64-bit eligibility vector, 320 bits for each partition. The long wire from
the counters in the centre then ends at that register, and the partition sees
a short input path.

Multicast
---------

Each partition sends multicast requests on two lanes, which gives the top
eight lanes, where lane 2p+l is lane l of partition p. Each lane holds up to
12 requests (``MC_LANE_SLOTS``) and has 12 credits, one for each. A credit
comes back to the partition within six cycles of its grant when the request
is served at once, and the six further credits cover requests that wait for
a busy macro. One lane can therefore keep up one request a cycle.

A lane keeps a view of two entries for each macro, and shows the scheduler
the oldest request of each macro, its head for that macro. Requests that
find their macro's view full wait in a spill queue of 10 entries in arrival
order, and a request whose macro already waits there joins it. The oldest
spill entry moves to its view when that has room, so the requests of one
macro keep their order, while those of different macros pass each other.
Each macro can serve any lane's head for it, so up to four requests of one
lane can go in one cycle.

The macro is ``group[1:0]``, the row is ``group[11:4]``, and ``group[3:2]``
selects the 64-bit part of the 256-bit row. Each macro keeps one open row,
which is the row of the last new request it took, and a macro with an open
row is read in every cycle. A head whose row is open on its macro is a hit
and rides on that read. Among the other heads for it, each macro picks one
new request a cycle, the lanes in rotation. The new request opens its row
and is read in the next cycle, on the output port of that macro.

Hits take the output ports that no new request holds, at most one hit per
lane in a cycle. While all hits fit the free ports, they go to the idle ports
in lane order, and a lane's macros take turns from cycle to cycle. Otherwise
one half of the lanes is served, lanes 0 to 3 or 4 to 7 in turn, and each of
those lanes uses the port numbered by its lane modulo 4, so a lane's macros
do not then take strict turns. A burst of
requests for one group therefore gives four outputs a cycle (D3). Each output
port can take its bitmap from any macro and any part of its row, and masks it
with the eligibility vector.

A multicast row write takes its macro for one cycle. The macro is not
read in that cycle, and its new request and the hits on its open row wait
one cycle.

Configuration
-------------

Configuration arrives as 32-bit words on a valid/ready channel on ``clk``.
Bit 31 marks a header word and the opcode sits in bits 30:27. Data words carry
31 bits each. Opcode 1 writes one reachability entry from 3 data words and
sends the write to all four partitions in the same cycle. Opcode 2 writes one
whole multicast row of four groups from 9 data words, so no read-modify-write
is needed on a macro without a bit mask. Opcode 3 sets the level shift. After
a reset, on an unknown opcode, or when a header word arrives inside a packet,
the decoder drops the partial packet and discards words until the next header
(D10). A table write takes its bank or macro for one cycle ahead of any read.
The tables are not reset, and nothing in the block can be read back.

Link status
-----------

``ls_up`` is captured on each ``ls_clk`` edge. Each bit is then synchronized
into the core domain separately by two flops, because each bit is an
independent level and no two bits need to change together. The link status
domain also toggles a sample bit in each ``ls_clk`` cycle, and that bit is
synchronized the same way so that the core can tell when a fresh sample has
arrived. The eligibility vector is the link-up vector ANDed with the inverse
of the registered ``bp_stop``.


Memories
========

.. list-table:: Memories
   :header-rows: 1
   :widths: 30 22 8 18 22

   * - Use
     - Macro
     - Count
     - Size (um)
     - Placement
   * - Reachability banks
     - ``fakeram_256x64``
     - 32
     - 16.72 x 42.0
     - 8 in each partition
   * - Multicast table
     - ``fakeram7_256x256``
     - 4
     - 33.25 x 84.0
     - 4 in the top

Both macros latch address, write enable and data at the clock edge. Both have
a typical-corner Liberty only. They therefore carry a 10% derate, and any
timing or power figure that rests on them is an estimate. All pins lie on the
left edge on M4, so you may place a macro R0, MY, MX or R180. A 90-degree
rotation is not legal.


Resets
======

Every register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each domain's reset port goes through a two-flop
synchronizer and then a third register that drives the domain's logic. The
partitions receive the last synchronizer stage as ``rst_sync_n`` and hold
the third register locally. Every ready register is cleared while the last
synchronizer stage or the third register is asserted, so no port accepts a
transfer in a cycle in which the logic behind it is in reset (D11).

A reset of the core domain alone clears all core registers except the table
contents and drops all headers and multicast requests in flight. It leaves
the link status domain running. Because the core's link-up vector is
cleared too, links read as down after the reset until the next fresh sample
arrives, and picks made before then are drops.

A reset of the link status domain alone only clears the link-up vector.
``ls_rst_n`` is also synchronized into the core domain, so the vector clears
whether ``ls_clk`` runs or not (D13). While it is clear, all picks are drops
and all multicast bitmaps are empty, but headers are still accepted. After
the reset ends, links stay down until the link status domain has taken a
fresh sample. With ``ls_clk`` stopped they stay down.

The interface specification gives the cycle numbers of both resets at the
ports.


Clocks and test
===============

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Frequency
     - Entry
     - Use
   * - ``clk``
     - 900 MHz
     - south-west corner
     - All core logic, and capture in ``capture`` mode
   * - ``ls_clk``
     - 250 MHz
     - west edge
     - Link status capture, asynchronous to ``clk``
   * - ``test_clk``
     - 400 MHz
     - south-west corner
     - Shift only

Setup uncertainty is 35 ps in ``func`` and ``capture`` and 75 ps in
``shift``. Hold uncertainty is 10 ps in all modes. Timing is signed off at
the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C),
with 5% derates.

The core clock enters at the south-west corner, where the chip's clock root
sits, far from most of the flops. The budget assumes one trunk of about 330 um
from there to the centre of the cross, where the four slot roots sit, and
branches from them to the four partition clock pins, each about 120 um away,
and to the top's registers. Insertion delay must be at most 595 ps to every
flop, with skew at most 100 ps across the hierarchy. The budget is 280 ps
from the port to a partition clock pin and 255 ps inside a partition. The sum
of 535 ps becomes 562 ps under the 5% derate, which leaves 33 ps of margin.
The earlier split of 300 and 270 ps read 598.5 ps after derate at the far
corner of partition 1 (D8). The top's registers are delayed to match the
partitions' registers.

Clock distribution
------------------

The clock controller, with the four slot roots and the link status root, is
fenced in a 10.8 x 4.32 um box at the centre of the cross, in the horizontal
arm between the macro columns. Each partition clock pin then lies about
130 um from the slot roots. The clocks reach the controller on trunks from
their ports. The ``clk`` and ``test_clk`` trunks run about 340 um along the
south margin and up the channel between the macro columns, and the ``ls_clk``
trunk runs about 205 um along the horizontal arm.

The trunks and all lines from a slot root are chains of BUFx12f repeaters
on a non-default rule of double spacing on M4 to M7 at the minimum width. Each line takes the path that runs least over a partition, chosen
among the L-shaped paths and the Z-shaped paths whose middle leg follows a
partition edge. A partition takes M1 to M6 and the top's M7 runs vertically,
which leaves a horizontal wire no layer over a partition. The first
repeater stands beside the driver, and the root mux therefore drives only
buffer inputs.

The repeater spacing comes from the BUFx12f's Liberty at the slow corner
(LVT, SS) and the platform's M7 wire (12.5 ohm and 0.147 fF per um). The
buffer adds 0.445 ps per fF of load, has 2.26 fF of input capacitance and
about 20 ps of delay at no load with a 30 ps input slew. A stage of length L
then takes about 20 + 0.445 (0.147 L + 2.26) + 0.38 rc L\ :sup:`2` + 0.69 r L
2.26 ps, with r and c the wire's resistance and capacitance per um.

.. list-table:: Repeater stage on M7 at the slow corner
   :header-rows: 1
   :widths: 25 25 25

   * - Spacing (um)
     - Stage delay (ps)
     - Per um (ps)
   * - 50
     - 27
     - 0.54
   * - 100
     - 37
     - 0.37
   * - 120
     - 42
     - 0.35
   * - 150
     - 49
     - 0.33
   * - 200
     - 66
     - 0.33

The rate flattens above about 120 um, while the slew at the far end keeps
growing, to about 60 ps at 150 um. The lines therefore take a repeater about
every 120 um. The corner-to-centre trunk then costs about 3 x 42 ps plus the
stage at the port, about 160 ps, and a line to a partition pin about 3 x 30 ps.
The double spacing keeps these figures on M6 and M7 whatever the neighbours
do. The flow estimates clock wires with M5's
values (19.3 ohm and 0.172 fF per um) until global routing, which reads about
0.5 ps per um on the trunk.

Up to run T30 the rule also doubled the width on M5 to M7. Those widths,
0.048 um on M5 and 0.064 um on M6 and M7, are not widths
of the kit's width tables (0.024, 0.12, 0.216 um and up on M5; 0.032, 0.16,
0.288 um and up on M6 and M7). Run T30's detailed router left 66 Rect Only
violations on M5 at the clock lines, and none elsewhere of that kind. The
rule therefore keeps double spacing with the minimum width, which the stage
delays above already assume (12.5 ohm per um is M7's minimum-width
resistance). Run T31 took that rule through the global route without
overflow; no routed layout with it exists yet.

Each slot root drives its partition's line and a BUFx16f beside it. The
top's registers of the slot are split into 60 um tiles, and the registers of
each tile hang on a tap buffer at their centre, which a line from the BUFx16f
feeds. The tree builder builds only the small trees under the taps. Each
multicast macro is clocked from the nearest tap of its slot, through a
buffer halfway along where it stands more than 25 um away. The latest
partition's flops (its pin arrival plus the mean insertion delay inside the
routed partition from its clock pin, 178.1 ps in run P10) set the target.
Buffers are added in front of the other partitions' lines until each
partition's flops arrive at the target, and in front of every tap until the
mean of its registers arrives 10 ps ahead of it, because a tap's registers
spread further above their mean than a partition's flops do. Last, a leaf of
a tap's tree that arrives more than 20 ps before the taps' aim gets a buffer
at its driver, one per round, until none does.

Long data wires of the clock controller, such as the synchronized test mode
and scan enable, take the same repeaters to avoid slow edges at its gates.

The flops of the clock controller (the slot ring, the ``scan_en``
synchronizers and both capture controllers) are clocked from the trunks,
ahead of the slot roots, and are timed against the clock gates that they
drive. They count for insertion delay but not for skew.

.. list-table:: Clock arrival after the tree, estimated wires, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - Run T13, ``func``
     - Run T13, ``capture``
     - Budget
   * - End of the ``clk`` trunk
     - 206.4
     -
     -
   * - Partition clock pins
     - 352.0 to 355.1
     -
     - 280
   * - Partitions' flops
     - 513.8 to 552.9
     - 552.8 to 592.5
     - 595 at most
   * - Top's flops
     - 510.9 to 544.0
     - 550.0 to 584.6
     - 595 at most
   * - Skew across the hierarchy
     - 42.0
     - 42.6
     - 100 at most

The figures are in ps from the flat timing of both levels on the tree's
estimated wires (``make stage-checks``). In ``capture`` the clock passes the
capture gate and the test OR ahead of the root mux, about 40 ps more than in
``func``, which leaves 2.5 ps of the 30 ps margin that the tree aims for. In
``shift`` the link status taps are aimed by a separate root, and run T14's
tree read 543.4 to 594.1 ps with 50.7 ps of skew.

Staggered slots
---------------

Shift is split into four slots so that no ``test_clk`` edge clocks more than
a quarter of the design, as in the segmented scan with staggered clocks of
"Developments in scan shift power reduction: a survey", section 4.2. Slot k
clocks partition k and the quarter of the top's scan flops that belongs to
link group k: the counters and the dequeue, backpressure and link status
registers of links 16k to 16k+15, the level output register of partition k,
the centre and output pick registers of lanes 2k and 2k+1, and the multicast
slots of partition k's lanes and macro k. Global units such as the
configuration decoder and the reset synchronizers go where they balance the
count. Each slot holds about 25% of all scan flops against the limit of 35%.
With an estimated 21,000 scan flops in all, one slot can exceed the average
by about 10% of the total, roughly 2,000 flops, before the limit is
reached.

Each slot root is a clock mux selected by ``test_mode`` alone. With
``test_mode`` low the mux passes ``clk``. With ``test_mode`` high it passes
the OR of two clock gates:

* ``test_clk`` gated by the slot ring and the synchronized ``scan_en``.
* ``clk`` gated by the capture controller.

The link status flops have a separate root built the same way, with
``ls_clk`` in place of ``clk`` and the ``test_clk`` gate enabled in slot 0.
Section 4.2 of the survey points out that such a mux and gate lengthen the
functional clock path, and the 280 ps top budget includes them. No clock gate
has its enable or test pin held at 1 in any mode.

The slot ring is four non-scan flops on the raw ``test_clk`` that hold a
one-hot value and rotate it on every edge. The ring corrects itself, because
the first flop loads 1 only when the first three hold 0 and the others pass
the value along. It is one-hot after at most three edges from any state.
``scan_en`` is synchronized to ``test_clk`` by two non-scan flops, and the
gate of slot k is enabled by ring bit k and the synchronized ``scan_en``. Each
``test_clk`` edge therefore clocks exactly one slot, and each slot shifts on
every fourth edge, at 100 MHz.

Capture controller
------------------

There is one capture controller on ``clk`` and one on ``ls_clk``, both built
from non-scan flops. Each synchronizes ``scan_en`` and is armed while it
reads 1. When it reads the fall, it waits 4 cycles of its clock and then
opens its capture gates for N = ``capture_count`` + 1 pulses, 1 to 4, and
stays closed until ``scan_en`` rises again. ``capture_count`` is a 2-bit scan
flop register in the top that each pattern loads and that holds its value in
functional operation. Capture therefore runs on ``clk``, and on ``ls_clk``
for the link status flops, with all slots capturing on the same pulses.

"High-Speed Functional Clocks Impact on Vmin (Minimum Operating Voltage)
During Scan Testing and Methods to Reduce Vmin", section 3.2, drives capture
clock gates from scan-loaded flops. This block uses that idea only for the
pulse count and does not switch off regions during capture.

Timing modes
------------

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 14 14 22 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the slot roots
   * - ``func``
     - 0
     - 0 by case analysis
     - ``clk``, and ``ls_clk`` at the link status root
   * - ``capture``
     - 1
     - free, bounded to 2.5 ns
     - ``clk`` and ``ls_clk`` through the capture gates
   * - ``shift``
     - 1
     - 1 by case analysis
     - ``test_clk`` through the slot gates

In ``capture``, ``scan_en`` is left free of case analysis, and both of its
edges are timed. Because it changes only while the slot clocks are stopped, the
constraints bound it to one ``test_clk`` period (2.5 ns) from its launch at
the port, into every scan-enable pin, its three synchronizers and the
partitions, instead of timing it to the next ``clk`` edge. After a fall, the
first capture pulse comes no earlier than the sixth ``clk`` edge after the
controller first samples it (two synchronizer edges and four waiting cycles),
which is later than that bound. After a rise, shifting can resume on the
first ``test_clk`` edge, so the tester waits at least 5 ns, twice the bound,
as in the sequence below.

``capture_count`` is loaded by the chains in ``shift`` and holds still in the
other modes. Its path into the link status capture controller crosses from
``clk`` to ``ls_clk``, and the constraints bound it to one ``ls_clk`` period
(4 ns) without a hold check. In ``func`` and ``capture`` the top's
``scan_in`` and ``scan_out`` paths are bounded to one ``test_clk`` period in
the same way, because scan data moves only in ``shift``.

Tester sequence
---------------

#. Stop all clocks and set ``test_mode``. It changes only with the clocks
   stopped.
#. Start ``clk`` and ``ls_clk``. After power-up, give at least one
   ``test_clk`` edge with ``scan_en`` low, so that the slot ring is one-hot by
   the first shift edge.
#. Raise ``scan_en`` and wait at least 5 ns, two ``test_clk`` periods,
   before the next ``test_clk`` edge, which may already shift. That is twice
   the bound on ``scan_en`` in the ``capture`` constraints.
#. Shift. For a chain of L flops you need 4L edges of ``test_clk``, because
   each slot shifts on every fourth edge. The slot gates open on the third
   edge after ``scan_en`` rises when the synchronizer last saw ``scan_en``
   low. After a capture they open on the first edge, because the ``scan_en``
   synchronizer was not cleared while ``test_clk`` was stopped and still
   holds 1.
#. After the last shift edge, stop ``test_clk`` and then lower ``scan_en``.
   Keep ``test_clk`` stopped while ``scan_en`` is low, because any
   ``test_clk`` edge then would clock a slot with its scan-enable pins low.
#. Keep ``scan_en`` low for at least 64 ns, 16 cycles of ``ls_clk``, while
   both capture controllers give their pulses.
#. Raise ``scan_en`` and continue at step 3 with the next pattern.
#. To leave test, stop all clocks, clear ``test_mode`` and reset both domains
   before functional use. Capture pulses clock the reachability and multicast
   macros with whatever the chains held, so the table contents are undefined
   after test mode, and the tables must be written again.

IR drop in shift is signed off separately, because shifting toggles far more
flops at once than functional operation does ("High-Speed Functional Clocks
Impact on Vmin (Minimum Operating Voltage) During Scan Testing and Methods to
Reduce Vmin", section 2.3), and an IR drop during shift can corrupt the
shifted data ("Developments in scan shift power reduction: a survey",
section 4.4.1).

Scan chains
-----------

The design is fully scanned. No chain holds more than 400 flops, each chain
lies in one slot, and a lockup latch stands wherever a chain changes clock
branch. A partition has 16 chains and the top has 20, 84 in all. The 16
chains of a partition carry up to 6,400 flops, which leaves room above the
roughly 4,000 flops estimated for its FIFOs, queues, lane and level
registers. The top's chains 64+5k to 68+5k shift in slot k, since the
multicast lanes' views and spill queues bring a slot's flops to up to 1,906.
The link status
flops shift on a separate root in slot 0, and a lockup latch joins them to the
rest of their chain. The shift simulation counts the flops that each
``test_clk`` edge clocks.

Chains are stitched after placement by location. Each chain runs away from its
scan ports along one half of a band of flops and back along the other half, so
both ends lie near the ports. The flops of the clock controller (the slot
ring, the ``scan_en`` synchronizer and both capture controllers) stay plain
flops, because they make the slot clocks. The top's 68 link status flops
follow the slot 0 flops of chain 67 behind the lockup latch
``scan_lockup_67``, a latch that is open while the slot 0 clock is low. No
other chain changes clock branch. No chain ends on the first stage of a
synchronizer. ASAP7's scan flop has only an inverted output, so a chain with
an odd number of flops gives out the complement of what was shifted in. The
scan chain description, which ``make handoff`` writes for each level, lists
every chain with its slot, length, ports, inversion and cells in shift order.


Floorplan
=========

The partitions stand in a 2 x 2 arrangement with the top's logic and its
multicast macros in a central cross.

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 18 60

   * - Region
     - Size (um)
     - Contents
   * - Partition
     - 133.92 x 133.92
     - 8 banks and about 24,000 cells at 53% utilization
   * - Vertical arm
     - 119.016 wide
     - 4 multicast macros in two columns, counters, multicast scheduler,
       level output registers, pick output registers
   * - Horizontal arm
     - 10.8 high
     - Routing channel between the partitions, link status synchronizers,
       configuration decoder
   * - Edge margins
     - 4.32 to 6.88
     - Port buffers and the clock entry
   * - Die
     - 398 x 289.84
     -

The die is set to two partitions, a 120 um vertical arm and two 5 um margins
wide (398 um), and two partitions, a 12 um horizontal arm and two margins high
(289.84 um). The floorplan script then moves each partition to the nearest
origin on the row grid that keeps its pins on their tracks, and it moves the
northern pair down rather than widen the horizontal arm. It then steps each
partition and macro by a site or a row until the column or row of the global
router's 0.57 um cells (counted from the die's corner) that holds its pin edge
also holds some of the channel. A pin edge whose cells lie wholly over the
block is taken as full on the pins' layers, and the west partitions' pins
overflowed there in every top route until run T19. The step goes on until
at least 0.2 um of that column or row lies outside the block
(``ROUTE_EDGE_FREE_UM``): the detailed router keeps a pin's wires and vias
inside the pin's cell, and run T30's west partitions, with 0.114 um of it
outside, left 46 shorts with their obstructions there, where the east ones,
with 0.204 um, left none. The west partitions step east, away from the die's
edge. The partitions end up at x = 6.048 and 258.984 um and y = 4.32 and
149.04 um (run T32). The vertical arm is then 119.016 um wide and the
horizontal arm 10.8 um high, and the margins are 6.048 um west, 5.096 um
east, 4.32 um south and 6.88 um north. The macro columns stand 20.0 um
apart, at x = 156.222 and 209.466 um, and 16.254 um (west) and 16.268 um
(east) from their partitions.
Soft placement blockages 3 um either side of each line where the channel
between the columns meets the horizontal arm keep the global placer's cells
out of the channel's mouths.

The first estimate of the vertical arm was 96 um with a 10 um channel
between the macro columns. With that arm the top's global route overflowed
most along the macro columns and in the channel, where the partitions' inner
pins and the macros' pins meet, although standard cells covered only about a
quarter of the arms' free area (run T5). The arm was widened for that
routing demand, and the horizontal arm stays under the 12 um limit.

Partitions
----------

Partitions 0 and 2 are placed R0, and partitions 1 and 3 are placed MY, so
each partition has its inner vertical edge towards the vertical arm. Header
pins lie on the partition's north edge. Every other signal pin lies on the
inner vertical edge, east in R0, centred on the midpoint of the edge, with the
clock pin in the middle.

Inside a partition the intake FIFOs sit along the north edge. The banks stand
as four mirrored pairs in the south-west. Banks 2k and 2k+1 form column k
from the west edge, the even bank at the south edge in MY and the odd one
above it in R180, so both face their pins east towards the read muxes and
mirror each other's pin order. A 7 um channel east of each column holds the
pin buffers, and the four columns take about 95 x 84 um. The read muxes, the
mask and the min-trees sit between the banks and the inner edge, where the
levels enter and the picks leave.

The side comes from the cell estimate and the utilization target. A square
of about 134 um has about 17,900 um², and 53% of it is about 9,500 um². The
eight banks take 5,618 um², which leaves about 3,900 um² for standard cells
and taps, about 0.16 um² a cell for 24,000 cells. The side is set to
133.92 um, a multiple of 0.432 um, which is the common pitch of the
placement sites and the M5 tracks. A mirrored copy at the top then keeps its
north pins on the M5 tracks, and the side is also a whole number of rows.
Utilization counts placed standard cells, taps and macros over the partition
core, without fill or decap, and is measured on the routed partition.

Vertical arm
------------

The vertical arm holds the multicast macros, which are 33.25 um wide in every
legal orientation. They stand in two columns, with one macro of each column
north and one south of the horizontal arm, each 10.8 um clear of it, so that
macro k stands next to partition k. The west column is placed MY and the east
column R0, which puts the pins of both columns on the 20 um channel between
them. Each column keeps a gap of about 16.5 um to its partition for the level output
registers and the last clock buffers beside the partition's pins (D7). The
partition pins sit at the middle of a 133.92 um edge, which an 84 um macro
covers in any placement, so without the gap only 3.75 um would remain.

The 10.8 um between each macro row and the horizontal arm give the lanes and
the multicast scheduler an open area of about 2,800 um² at the centre of the
cross. With the macros flush with the arm, the lanes' and the scheduler's
horizontal nets had only an 11 um band between the macro rows and spilled
over the macros on M4 and M6 (run T11). The 43.2 um at the south end of the
arm, below the southern macros, hold the pick and multicast output registers
and their port buffers.

The channel limit of 12 um holds for the horizontal arm, which is 10.8 um
high. The vertical arm is the top's placement region and cannot meet it with
33.25 um macros (D14). That conflict stays open with the arm's width of
119.016 um.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 18 52 30

   * - Edge
     - Top ports
     - Count
   * - North
     - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 1,664
   * - South
     - ``pick_*``, ``mc_*``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 686
   * - South-west corner
     - ``clk``, ``test_clk``, ``rst_n``
     - 3
   * - East
     - ``deq_strobe``, ``bp_stop``, ``cfg_valid``, ``cfg_data``,
       ``cfg_ready``
     - 162
   * - West
     - ``ls_up``, ``ls_clk``, ``ls_rst_n``
     - 66

A partition has 416 header pins on its north edge and 533 pins on its inner
edge. Headers for partitions 0 and 1 come straight from the north edge.
Headers for partitions 2 and 3 run on M7 over the northern partitions, about
150 um, and drop into the horizontal arm in front of the southern partitions'
north edges. The wire cannot be buffered on the way, because the partition
below owns every placement site.


Partition port budgets
======================

Each port budget counts from the mean clock arrival at the port registers.
The insertion delay is therefore not part of a port budget, and only skew is.
The partition's budgets come from the top's port budgets, the wire lengths of
the floorplan and the skew limit of 100 ps, which is added in full to each
budget because the top's registers and the partition's may differ by that
much. Minimum delays are 0 ps at all partition ports. Hold across the
boundary, where the real skew matters, is checked in the flat timing of the
whole block.

The header wire to a southern partition is the longest unbuffered one. With
the kit's M7 values, 150 um has about 1.9 kΩ and 22 fF. Its distributed
delay is about 16 ps, and driving it adds about 30 ps to a x4 buffer at the
slow corner. The estimate is therefore about 45 ps, and under 60 ps with the
derate and the slower edge at the far end. The same holds for
``hdr_ready`` in the other direction.

A top register drives its output pin about 110 ps after its clock at the
slow corner, and a repeated wire on M5 to M7 adds about 1.1 ps per um. The
table gives each budget in ps against the partition's ``clk``. That clock has
a period of 1,111 ps in ``func`` and ``capture`` and is the 2,500 ps slot
clock in ``shift``.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 26 8 13 9 44

   * - Ports
     - Dir
     - ``func``, ``capture``
     - ``shift``
     - Derivation
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 700
     - 1,200
     - Top's 500 ps (1,000 ps in ``shift``), 60 ps of M7 and 40 ps of port
       buffer, 100 ps skew
   * - ``hdr_ready``
     - out
     - 700
     - 1,200
     - As the header inputs, in the other direction
   * - ``level``, ``eligible``
     - in
     - 300
     - 300
     - Level output register in the gap beside the pins, 110 + 35 + 100 ps,
       rounded up
   * - ``tbl_valid``, ``tbl_dest``, ``tbl_bitmap``, ``mcr_credit``,
       ``rst_sync_n``, ``part_index``
     - in
     - 450
     - 450
     - Registers in the centre or the horizontal arm up to about 200 um away,
       110 + 220 + 100 ps, rounded up
   * - ``pick_*``, ``mcr_valid``, ``mcr_group``, ``mcr_src``, ``mcr_tag``
     - out
     - 750
     - 750
     - About 120 um to the centre registers, which decode and count the
       unicast increments on the way in, 135 + 450 + 65 ps setup + 100 ps.
       The partition keeps 326 ps from clock to pin.
   * - ``scan_en``, ``scan_in``
     - in
     - 450
     - 1,300
     - In ``shift`` the top's 1,000 ps and up to 270 um from the south edge.
       Otherwise the centre inputs' budget.
   * - ``scan_out``
     - out
     - 750
     - 1,300
     - In ``shift`` as ``scan_in``. Otherwise the centre outputs' budget.

The ports between the partition and the top's registers keep their budgets
in ``shift``, because both ends shift in the same slot. The header ports come
from top ports, so in ``shift`` they get the top's 1,000 ps plus the same
200 ps. The scan ports move data only in ``shift``, because every capture
pulse comes with ``scan_en`` low. In ``func`` and ``capture`` they take the
centre's budgets, which are stricter than the shift budget. ``scan_en`` is
held at 0 in ``func`` and at 1 in ``shift``. ``part_index`` is tied to p at
the top.


Layers and power
================

Partitions route signals on M1 to M6 and end their grid on M6, where their
power pins are. The top routes on M1 to M7, crosses the partitions on M7, and
owns M8 and M9 for power.

The block sits under one bump array of 50 um pitch over the die, in which VDD
and VSS bumps alternate in a checkerboard. Each rail's bumps are therefore
70.7 um apart along the diagonal, and inside the array no point is more than
50 um from a bump of either rail. The 398 x 289.84 um die holds 8 columns by
6 rows, 48 bumps, 24 for each rail. The array is centred on the die, so the
bumps sit at x = 24 + 50i and y = 19.92 + 50j um, with VDD where i + j is
even. M8 and M9 carry only power, with VDD and VSS straps of 1.6 um
alternating at 6.25 um, an eighth of the bump pitch. Each bump pad is assumed
to be 16 um square and lands on the two M9 straps of its rail that run
under it. The power grid script writes these feed points into
``signoff/fls_bumps.toml``, which the top's sign-off configuration takes as
its power sources.

Static IR drop must stay within 3% per rail at 1.25 times the larger of two
workloads. Because drop is linear in current, sign-off holds it at 2.4% at the
workload's own power. The drops of the levels add, and the 2.4% is shared as
1.6% for the top, which carries the whole block's current from the bumps to the
partitions' M6 pins, and 0.8% for a partition.

.. list-table:: Macro power for IR analysis
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload
     - Per 256 x 64
     - Per 256 x 256
     - All 36 macros
   * - Functional, every macro read each cycle
     - 1.5 mW
     - 4 mW
     - 64 mW
   * - Shift, macros idle
     - 0.1 mW
     - 0.1 mW
     - 3.6 mW

The functional workload reads all banks and all multicast macros in every
cycle. That is more than the traffic can cause for the banks, since a
partition reads at most two banks a cycle. For the multicast macros it is the
normal case, because a macro with an open row is read in every cycle.
The shift workload uses the activity of the shift simulation and is analysed
by ``scripts/shift_ir.sh`` against the same limits. The macro figures are
assumptions for analysis, and the IR results that rest on them are
estimates.

.. list-table:: Static IR drop of both workloads
   :header-rows: 1
   :widths: 14 10 12 11 11 10 32

   * - Level
     - Rail
     - Workload
     - 1x (%)
     - 1.25x (%)
     - Share (%)
     - Source
   * - Partition
     - VDD
     - functional
     - 0.434
     - 0.543
     - 0.8
     - sign-off ``ir``, run P10
   * - Partition
     - VSS
     - functional
     - 0.495
     - 0.619
     - 0.8
     - sign-off ``ir``, run P10
   * - Partition
     - VDD
     - shift
     - 0.062
     - 0.078
     - 0.8
     - ``scripts/shift_ir.sh``, run P10
   * - Partition
     - VSS
     - shift
     - 0.068
     - 0.085
     - 0.8
     - ``scripts/shift_ir.sh``, run P10
   * - Top
     - VDD
     - functional
     - 2.115 (1.197)
     - 2.64 (1.50)
     - 1.6
     - sign-off ``ir`` on run T30's routed layout, and in brackets at the
       partitions' pin landings (``scripts/ir_landing.py``)
   * - Top
     - VSS
     - functional
     - 2.165 (1.188)
     - 2.71 (1.49)
     - 1.6
     - as above (T8 regridded: 2.17, and 2.82 with T8's grid)
   * - Top
     - VDD
     - shift
     - 0.304
     - 0.380
     - 1.6
     - ``scripts/shift_ir.sh``, run T30
   * - Top
     - VSS
     - shift
     - 0.311
     - 0.388
     - 1.6
     - ``scripts/shift_ir.sh``, run T30

The 1.25x column is 1.25 times the first. Summed over both levels at 1.25x, the
functional drop is 3.19% on VDD and 3.33% on VSS with sign-off's figures at the
top, and 2.04% and 2.10% with the figures at the partitions' pin landings,
against 3%. The shift sums are 0.46% and 0.47%. Each functional figure rests
on the assumed macro power above and is an estimate. Sign-off's IR check ties
each partition's current to one node joined to the middle of each of its M6
pins, so its top figure follows how far a strap happens to stand from a pin's
middle (u_part0 and u_part2 read 15.2 and 13.7 mV on VSS, u_part1 and u_part3
4.6 and 6.1 mV, on one grid). The script ``scripts/ir_landing.py`` adds back
the drop along each pin to the vias that the top lands on it. The top's figures
come from run T30, the first routed top since T8, whose routed layout still
holds the detailed router's 118 violations. The two maps below are of run
T30: the first shows the functional workload from sign-off's result, and the
second the shift workload, both drawn by ``scripts/ir_picture.py``.

.. image:: images/fls_t30_ir_functional.png
   :width: 100%

.. image:: images/fls_t30_ir_shift.png
   :width: 100%

The maps of run T8, before the via stacks on the macros' halo edge, follow
for comparison.

.. image:: images/fls_t8_ir_functional.png
   :width: 100%

.. image:: images/fls_t8_ir_shift.png
   :width: 100%


Budgets
=======

.. list-table:: Budgets
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Limit
   * - Partition cells
     - about 24,000 (sign-off ``cells`` = 48,000, D15)
   * - Top's own cells
     - 40,674 after synthesis, 5,969 of them flops (sign-off size check
       48,000, ``cells`` = 32,000)
   * - Intake FIFO depth
     - 3, set within 2 to 5 after the first synthesis
   * - Header to pick, no bank conflict
     - 9 cycles (planned 8)
   * - Pick to every selector's levels
     - 7 cycles (planned 5)
   * - Throughput
     - 8 headers a cycle under the conditions above
   * - Core clock insertion delay
     - 595 ps (planned 280 + 255 ps, 562 ps after derate)
   * - Core clock skew
     - 100 ps across the hierarchy
   * - Partition utilization
     - 53%
   * - Channel between partitions
     - 12 um (open for the vertical arm, D14)
   * - SLVT cells
     - at most 32% of cells
   * - Hold buffers
     - under 10% of cell area
   * - Scan chain length
     - 400 flops
   * - Slot share
     - at most 35% of scan flops on any ``test_clk`` edge
   * - Static IR drop at the workload's own power
     - 1.6% top, 0.8% partition

The sign-off size check allows 1.5 times ``cells``, which is twice the
estimate, so a netlist far above the estimate would still pass it. The
utilization measured on the trial therefore sets the outline, not the cell
limit.

The first estimate for the top's logic was about 16,000 cells, and the top's
sign-off ``cells`` is twice that. The synthesized top has 44,276 cells (run
T40) and passes the size check. The multicast unit takes about 63% of
them, most in the eight lane queues and the read scheduler, which the
throughput of the multicast design needs (D1, D3). The 64 depth counters and
their levels take most of the rest.

The table below splits the top's synthesized netlist by unit. It was made by
``scripts/unit_cells.tcl`` at commit a98bcad, whose synthesis inputs are
those of run T40. The script tags each cell with its unit in the RTL and then
runs the flow's synthesis script unchanged. Flops, macros and partition
instances keep their tags, so their counts are exact. The combinational cells
are created anew by the flat mapping, so each is counted with the unit whose
flops, macros or output ports it feeds, and a cell that feeds more than one
unit is counted as shared. The rows inside ``u_multicast`` split that unit's
figures and are not added again in the total. The ``u_multicast.u_ram`` row
includes the four multicast macros, which take 11,007.5 um² of Liberty area.

.. Generated by scripts/unit_cells.tcl

.. list-table:: Top cells by unit
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Flops
     - Area (um²)
   * - ``u_multicast``
     - 28,095
     - 4,075
     - 14,396.7
   * - ``u_multicast.u_lane``, 8 instances
     - 16,749
     - 3,544
     - 2,180.9
   * - ``u_multicast.u_scheduler``
     - 3,021
     - 215
     - 340.3
   * - ``u_multicast.u_ram``, 4 instances
     - 121
     - 0
     - 11,015.7
   * - Own logic of ``u_multicast``
     - 4,480
     - 316
     - 521.2
   * - Shared by the parts of ``u_multicast``
     - 3,724
     - 0
     - 338.5
   * - ``u_link_load``
     - 10,630
     - 2,048
     - 1,552.6
   * - ``u_pick_path``
     - 3,242
     - 640
     - 448.4
   * - ``u_config``
     - 1,149
     - 416
     - 183.8
   * - ``u_link_status``
     - 478
     - 267
     - 90.4
   * - ``u_clocks``
     - 114
     - 24
     - 16.2
   * - ``u_core_reset``
     - 4
     - 3
     - 0.9
   * - Shared by units
     - 440
     - 0
     - 24.0
   * - Top's own logic
     - 143
     - 2
     - 8.0
   * - Partition instances
     - 4
     - 0
     - 0.0
   * - Total
     - 44,299
     - 7,475
     - 16,721.1

The script's run at a98bcad gave 44,299 cells and 16,721.1 um², against
44,276 cells and 16,709.8 um² from the flow's synthesis of the same inputs
(run T40), 0.1% apart; the flop count, 7,475, is the same in both.

The testbench's runs on the frozen RTL (CI at 55f7bde) measure 8 headers a cycle,
an uncontended latency of 8 cycles and a level loop of 5 cycles. The other
figures in the budgets, except the top's cells, are planned, and the sign-off
results will replace them.
