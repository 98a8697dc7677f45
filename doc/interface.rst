=====================
Quthing-FLS interface
=====================

Quthing-FLS takes headers from 64 links on the top level ``fls`` and returns
a pick for each unicast or dropped header and a multicast output for each
multicast header. Four partitions ``fls_part`` do the lookups, and their
ports are specified here as well, because each is hardened and signed off
separately.

A transfer on a valid/ready port happens in every cycle in which valid and
ready are both high. Ready does not depend on valid in the same cycle,
because it comes from a register, and you may withdraw a header that has not
been taken. ``hdr_ready[i]`` is high in a cycle exactly when the logic is out
of reset and link i's intake FIFO held fewer than 3 headers (its depth) at
the end of the cycle before. Each output comes straight from a register. A
pick or multicast output is valid for one cycle, and its other fields
have no meaning while its valid bit is low.


Top ports
=========

Budgets are in ps against the port's clock and count from the mean clock
arrival at the port registers. Each port has the listed budget in ``func``
and ``capture``, and 1,000 ps against ``test_clk`` in ``shift``. Link i uses
bit i of a 64-bit port.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 14 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 900 MHz
   * - ``ls_clk``
     - in
     - 1
     -
     -
     - Link status clock, 250 MHz, asynchronous to ``clk``
   * - ``test_clk``
     - in
     - 1
     -
     -
     - Shift clock, 400 MHz, used in ``shift`` only
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - Core reset, active low
   * - ``ls_rst_n``
     - in
     - 1
     - asynchronous
     -
     - Link status reset, active low
   * - ``hdr_valid``
     - in
     - 64
     - ``clk``
     - 500
     - Link i offers a header
   * - ``hdr_data``
     - in
     - 1,536
     - ``clk``
     - 500
     - Header of link i in bits 24i+23 to 24i
   * - ``hdr_ready``
     - out
     - 64
     - ``clk``
     - 500
     - Link i's intake FIFO takes a header in this cycle
   * - ``pick_valid``
     - out
     - 8
     - ``clk``
     - 445
     - Lane j carries a pick
   * - ``pick_drop``
     - out
     - 8
     - ``clk``
     - 445
     - The pick on lane j is a drop
   * - ``pick_src``
     - out
     - 48
     - ``clk``
     - 445
     - Source link of lane j's pick
   * - ``pick_link``
     - out
     - 48
     - ``clk``
     - 445
     - Chosen output link, 0 for a drop
   * - ``pick_type``
     - out
     - 32
     - ``clk``
     - 445
     - Header type of lane j's pick
   * - ``pick_tag``
     - out
     - 64
     - ``clk``
     - 445
     - Header tag of lane j's pick
   * - ``mc_valid``
     - out
     - 4
     - ``clk``
     - 445
     - Port m carries a multicast output
   * - ``mc_src``
     - out
     - 24
     - ``clk``
     - 445
     - Source link of port m's output
   * - ``mc_tag``
     - out
     - 32
     - ``clk``
     - 445
     - Header tag of port m's output
   * - ``mc_bitmap``
     - out
     - 256
     - ``clk``
     - 445
     - Group bitmap ANDed with eligibility, all zero for a drop
   * - ``deq_strobe``
     - in
     - 64
     - ``clk``
     - 555
     - One dequeue for link i in this cycle
   * - ``bp_stop``
     - in
     - 64
     - ``clk``
     - 555
     - Link i is backpressured, a level
   * - ``cfg_valid``
     - in
     - 1
     - ``clk``
     - 390
     - A configuration word is offered
   * - ``cfg_data``
     - in
     - 32
     - ``clk``
     - 390
     - Configuration word
   * - ``cfg_ready``
     - out
     - 1
     - ``clk``
     - 390
     - High whenever the core logic is out of reset
   * - ``ls_up``
     - in
     - 64
     - ``ls_clk``
     - 1,600
     - Link i is up, a level
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``, ``clk`` in ``capture``
     - 1,000
     - Scan enable, held low in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - 1,000
     - Test mode, changed only with all clocks stopped
   * - ``scan_in``
     - in
     - 84
     - ``test_clk``
     - 1,000
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 84
     - ``test_clk``
     - 1,000
     - Scan chain outputs

Pick lane j = 2p+l carries lane l of partition p. Chains 16p to 16p+15 run
through partition p and chains 64 to 83 through the top.


Partition ports
===============

A partition is instantiated four times without parameter overrides, as
``u_part0`` to ``u_part3``. Its ``clk`` is slot clock p from the top, which
has a period of 1,111 ps in ``func`` and ``capture`` and 2,500 ps in
``shift``. Budgets are in ps against that ``clk`` and count from the mean
clock arrival at the partition's port registers. They hold in all modes,
except that in ``shift`` the header ports have 1,200 ps and the scan ports
1,300 ps. Minimum delays are 0 ps. The Quthing-FLS specification derives
these budgets.

Every partition output comes straight from a register, except that
``mcr_valid``, ``mcr_group``, ``mcr_src`` and ``mcr_tag`` pass through a 2:1
lane-crossing mux after the arbiter's grant register, selected by a register.
Every input except
``hdr_valid`` and ``hdr_data`` is registered on entry, and those two go
straight into the intake FIFOs.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 8 65

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Slot clock p
   * - ``rst_sync_n``
     - in
     - 1
     - 450
     - Last stage of the top's core reset synchronizer, active low
   * - ``part_index``
     - in
     - 2
     - 450
     - Partition number p, tied at the top
   * - ``hdr_valid``
     - in
     - 16
     - 700
     - Local link i offers a header
   * - ``hdr_data``
     - in
     - 384
     - 700
     - Header of local link i in bits 24i+23 to 24i
   * - ``hdr_ready``
     - out
     - 16
     - 700
     - Local link i's intake FIFO takes a header in this cycle
   * - ``level``
     - in
     - 256
     - 300
     - Level of link j (0 to 63) in bits 4j+3 to 4j
   * - ``eligible``
     - in
     - 64
     - 300
     - Link j is up and not backpressured
   * - ``tbl_valid``
     - in
     - 1
     - 450
     - Reachability write
   * - ``tbl_dest``
     - in
     - 11
     - 450
     - Destination written
   * - ``tbl_bitmap``
     - in
     - 64
     - 450
     - Bitmap written
   * - ``pick_valid``
     - out
     - 2
     - 750
     - Lane l carries a pick
   * - ``pick_drop``
     - out
     - 2
     - 750
     - The pick on lane l is a drop
   * - ``pick_src``
     - out
     - 8
     - 750
     - Local source link (0 to 15) of lane l
   * - ``pick_link``
     - out
     - 12
     - 750
     - Chosen output link of lane l, 0 for a drop
   * - ``pick_type``
     - out
     - 8
     - 750
     - Header type of lane l
   * - ``pick_tag``
     - out
     - 16
     - 750
     - Header tag of lane l
   * - ``mcr_valid``
     - out
     - 2
     - 750
     - Multicast request on lane l
   * - ``mcr_group``
     - out
     - 24
     - 750
     - Group of lane l's request
   * - ``mcr_src``
     - out
     - 8
     - 750
     - Local source link of lane l's request
   * - ``mcr_tag``
     - out
     - 16
     - 750
     - Header tag of lane l's request
   * - ``mcr_credit``
     - in
     - 2
     - 450
     - One pulse returns one slot of lane l at the top
   * - ``scan_en``
     - in
     - 1
     - 450
     - Scan enable, held low in ``func`` and high in ``shift``
   * - ``scan_in``
     - in
     - 16
     - 450
     - Scan chain inputs, carrying data in ``shift`` only
   * - ``scan_out``
     - out
     - 16
     - 750
     - Scan chain outputs, carrying data in ``shift`` only

A header accepted in cycle c-1 or later sees a write on ``tbl_valid`` in
cycle c, and one accepted earlier sees the old or the new entry.
``tbl_valid`` is high at most once in four cycles. With ``rst_sync_n`` low
in cycles Y to Z-1, ``hdr_ready`` is low in cycles Y+1 to Z+1.

In the fields of width 2, 8, 12, 16 and 24, lane l uses bit l, bits 4l+3 to
4l, 6l+5 to 6l, 8l+7 to 8l and 12l+11 to 12l. The top's
``hdr_valid[16p+i]``, ``hdr_data[24(16p+i)+23:24(16p+i)]`` and
``hdr_ready[16p+i]`` connect to local link i of partition p. The top turns a
local source link s into 16p+s.


Formats
=======

Header
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 23:12
     - ``dest``
     - Unicast destination in bits 10:0, where bit 11 set makes a drop, or
       multicast group in bits 11:0
   * - 11:8
     - ``type``
     - 0 unicast, 1 multicast, 2 to 15 reserved and dropped
   * - 7:0
     - ``tag``
     - Returned unchanged with the pick or multicast output

Pick
----

Lane j of the top carries these fields. A drop has ``pick_drop`` set and
``pick_link`` 0, and its ``pick_type`` is the header's type.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Bits
     - Field
   * - ``pick_valid``
     - j
     - Pick present
   * - ``pick_drop``
     - j
     - Drop flag
   * - ``pick_src``
     - 6j+5:6j
     - Source link 0 to 63
   * - ``pick_link``
     - 6j+5:6j
     - Chosen output link
   * - ``pick_type``
     - 4j+3:4j
     - Header type
   * - ``pick_tag``
     - 8j+7:8j
     - Header tag

Multicast output
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Bits
     - Field
   * - ``mc_valid``
     - m
     - Output present
   * - ``mc_src``
     - 6m+5:6m
     - Source link 0 to 63
   * - ``mc_tag``
     - 8m+7:8m
     - Header tag
   * - ``mc_bitmap``
     - 64m+63:64m
     - Bit i set when the cell goes to link i

Multicast request
-----------------

A partition sends a granted multicast header to the top on request lane l
with ``mcr_valid[l]``, ``mcr_group[12l+11:12l]``, ``mcr_src[4l+3:4l]`` and
``mcr_tag[8l+7:8l]``. Each lane starts with 12 credits after reset, one for
each of its slots at the top, spends one for each request, and gets one back
for each pulse on ``mcr_credit[l]``. The top pulses ``mcr_credit[l]`` once
for each slot of lane l that it frees, at most once a cycle, and returns the
rest in later cycles.

Configuration packets
---------------------

You write the tables and the level shift with packets on ``cfg_data``. A
packet is a header word followed by its data words.

.. list-table:: Words
   :header-rows: 1
   :widths: 20 15 65

   * - Word
     - Bits
     - Field
   * - Header
     - 31
     - 1
   * -
     - 30:27
     - Opcode
   * -
     - 26:0
     - Payload of the opcode, unused bits ignored
   * - Data
     - 31
     - 0
   * -
     - 30:0
     - Payload

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 12 30 12 46

   * - Opcode
     - Header payload
     - Data words
     - Action
   * - 1
     - 10:0 destination
     - 3
     - Writes one reachability entry in all four partitions
   * - 2
     - 11:4 row, 1:0 macro, 3:2 ignored
     - 9
     - Writes one multicast row of four groups
   * - 3
     - 3:0 level shift
     - 0
     - Sets the level shift
   * - 0, 4 to 15
     -
     -
     - Unknown. The header and its data words are discarded.

.. list-table:: Data words of opcodes 1 and 2
   :header-rows: 1
   :widths: 15 15 25 45

   * - Opcode
     - Word
     - Bits
     - Content
   * - 1
     - 0
     - 30:0
     - Bitmap bits 30:0
   * - 1
     - 1
     - 30:0
     - Bitmap bits 61:31
   * - 1
     - 2
     - 1:0
     - Bitmap bits 63:62, bits 30:2 ignored
   * - 2
     - k = 0 to 7
     - 30:0
     - Row bits 31k+30 to 31k
   * - 2
     - 8
     - 7:0
     - Row bits 255:248, bits 30:8 ignored

Bit i of a reachability bitmap stands for link i. The 256-bit row of
opcode 2 holds four group bitmaps, with bits 64L+63 to 64L for the group
whose bits 11:4 are the row, bits 3:2 are L and bits 1:0 are the macro.


Software-visible state
======================

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - State
     - Size
     - Reset
     - Written by
   * - Level shift
     - 4 bits
     - 0
     - Opcode 3
   * - Reachability table
     - 2,048 entries of 64 bits, one identical copy in each partition
     - not reset
     - Opcode 1
   * - Multicast table
     - 4,096 groups of 64 bits in 1,024 rows of four groups
     - not reset
     - Opcode 2

There are no other software-visible registers and nothing can be read back.
The depth counters and levels show only through the picks that they steer.
The level of link i is ``min(15, depth >> shift)``, so a shift of 10 or more
makes every level 0.


Timing at the ports
===================

The cycle in which a header's handshake completes is its cycle h. A header
that meets no bank conflict and waits in no queue has its mask and first
min-tree half in cycle h+4. A header that waits does these w cycles later and
sees the state of w cycles later.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event at a port
     - Effect
   * - Unicast or dropped header accepted in cycle h, no conflict, no queue
     - Pick valid at the port in cycle h+8 (limit h+9)
   * - Pick valid at the port in cycle T
     - Its link's depth rises at the end of cycle T-1. A drop raises no
       counter.
   * - Multicast output valid at the port in cycle P
     - Its bitmap is masked with ``bp_stop`` of cycle P-2. The depth of
       every link in its bitmap rises at the end of cycle P.
   * - ``deq_strobe[i]`` high in cycle t
     - Depth of link i falls at the end of cycle t+1
   * - Header accepted in cycle h, no conflict, no queue
     - Its levels are the depths after the update at the end of cycle h+1.
       It sees every pick at the port up to cycle h+2, every multicast
       output up to cycle h+1 and every strobe up to cycle h.
   * - ``bp_stop[i]`` in cycle t
     - Used in cycle t+3, by the mask of a header accepted in cycle t-1
       that waits in no queue
   * - ``ls_up[i]``
     - Captured on ``ls_clk`` and synchronized into ``clk`` by two flops
       for each bit, so it has no fixed cycle. Two bits that change
       together may reach the selectors in different cycles.
   * - Last data word of a table write taken in cycle c
     - Seen by all headers accepted in cycle c+1 or later
   * - Opcode 3 header taken in cycle c
     - The new shift is used by all headers accepted in cycle c+1 or later.
       A header accepted in cycle c or earlier may use either shift.

The count loop follows from these rows. A pick made by a selector in cycle d
is at the port in cycle d+3 and is in the levels that every selector uses from
cycle d+5 on.


Collisions and order
====================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two requests for one row of one bank are the bank's two oldest
     - One read serves both. Both picks leave in the same cycle, the older
       header on the lower lane.
   * - Two requests for different rows of one bank
     - The bank is read once a cycle, oldest first. The younger pick leaves
       at least one cycle after the older one.
   * - A bank queue holds several requests
     - They are read first in, first out.
   * - A table write and a read on one bank in one cycle
     - The write goes first. The header waits in its reserved slot and is
       read at least one cycle later.
   * - A table write and a lookup of the same entry
     - A header accepted in cycle c+1 or later sees the new entry, where c
       is the cycle of the packet's last data word. A header accepted in
       cycle c or earlier sees the old or the new entry, and the choice is
       free.
   * - Two table writes to the same entry
     - The later packet's content remains.
   * - A multicast row write and a read of that row
     - A multicast header accepted in cycle c+1 or later reads the new row,
       where c is the cycle of the packet's last data word. One accepted in
       cycle c or earlier reads the old or the new row.
   * - A multicast row write and a read on one macro in one cycle
     - The write goes first. The macro is not read in that cycle, and its
       requests wait at least one cycle.
   * - Multicast requests queued on one lane
     - Those for one macro leave in arrival order. Those for different
       macros may pass each other, and up to four can go in one cycle.
   * - Two multicast requests for different rows of one macro
     - The macro takes one new request a cycle, rotating across lanes, so
       one of them waits at least one cycle. Which one goes first is free.
   * - Several multicast requests for one row of one macro
     - The first opens the row. Every later one that is its lane's oldest
       for the macro rides on the read of the open row, at most one per lane in a
       cycle, on an output port that no new request holds. A burst to one
       group gives four outputs a cycle.
   * - More than four multicast outputs due in a cycle
     - At most four leave, one on each output port. The others wait, and the
       order of multicast outputs is free, also for one source link.
   * - Picks, multicast bits and a strobe for one counter in one cycle
     - The net change is applied once: ``depth + picks + bits - strobe``,
       saturated to 0 to 1,023.
   * - Counter at 1,023 with further picks
     - The counter stays at 1,023 and the extra picks are lost.
   * - Counter at 0 with a strobe
     - The counter stays at 0 and the strobe is lost.
   * - Several eligible links share the lowest level
     - The first at or after the selector's start position, counting upward
       modulo 64, wins. The start advances by one after every pick of the
       selector, drops included, and starts at 8(2p+l) after reset.
   * - Two selectors pick in one cycle
     - They do not coordinate, and both may name the same link.
   * - Eligible set empty
     - The pick is a drop with link 0. A multicast with an empty masked
       bitmap is a drop.
   * - Header offered while ``hdr_ready`` is low
     - It is not taken.
   * - Header word inside a configuration packet
     - The partial packet is dropped and the new header starts a packet.
   * - Unknown opcode, or data word outside a packet
     - The words are discarded up to the next header word.
   * - Unicast and dropped headers of one link to one bank (``dest[2:0]``)
     - They leave in order. Two in one cycle leave with the older on the
       lower lane. All other orders are free.

Resets
------

Let ``rst_n`` be low at the ``clk`` edge that ends cycle t and high at the
edge before, and let it first be high again at the edge that ends cycle r.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Core reset, ready
     - ``hdr_ready`` and ``cfg_ready`` are low from cycle t+3 until they rise
       again in cycle r+4. No header or configuration word is
       taken while the logic behind the port is in reset.
   * - Core reset, traffic in flight
     - Headers and multicast requests in flight are dropped without any
       output. The valid bit of each output is low from cycle t+4 until
       the reset ends.
   * - Core reset, state
     - Counters, levels, shift, credits and start positions return to their
       reset values. Table contents remain, and every packet whose last
       word was taken is written. The link status domain keeps
       running.
   * - First cycle after a core reset
     - A header or configuration word offered in the first cycle with ready
       high is taken. The configuration decoder discards words up to the
       first header word. Links read as down until the core sees a fresh
       link status sample, taken on an ``ls_clk`` edge after ``rst_n`` rose,
       so the first picks may be drops.
   * - Link status reset alone
     - The core's link-up vector is clear at most three ``clk`` cycles after
       ``ls_rst_n`` is sampled low, whether ``ls_clk`` runs or not. Headers
       are still taken. A unicast header accepted after that gives a drop,
       and a multicast output has an empty bitmap. A low pulse that no
       ``clk`` edge samples may leave the vector as it is.
   * - First cycles after a link status reset
     - Links stay down until the core sees a fresh sample taken after
       ``ls_rst_n`` rose. With ``ls_clk`` stopped they stay down.


Figures
=======

The testbench prints each figure on a line ``FIGURE name value``, and each
figure comes from the ports alone.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Figure
     - Run
     - Limit
     - Definition
   * - ``headers_per_cycle``
     - workload
     - at least 8.0
     - Every link offers a header whenever its last handshake was at least 8
       cycles earlier, with destinations and groups that meet the throughput
       conditions of the specification. The figure is the number of header
       handshakes over all 64 links in a window of at least 1,000 cycles,
       divided by the window's length. The window starts once every link has
       completed its first handshake.
   * - ``uncontended_latency_cycles``
     - latency
     - at most 9
     - Headers are sent into an otherwise idle block, alone from every
       link, and in pairs for different banks of one partition so that both
       lanes of each partition are used. The figure is
       the largest number of cycles from a header's handshake to the cycle
       in which its pick is valid at the port. The pipeline gives 8.
   * - ``level_loop_cycles``
     - loop
     - at most 7
     - Measured as described below. The count loop gives 5.

The level loop is measured from a state with every counter at 0, shift 0,
every link up and no backpressure or dequeue. Two destinations hold the same
bitmap of two links, A and B. Header H1 is sent so that its selector
picks A, and its pick leaves the port in cycle T1. Header H2 is sent through
another selector whose start position prefers A, and its pick leaves in cycle
T2 = T1 + k. H2 avoids A only when it sees the rise of A's level. For one
selector the result is the smallest T2 - T1 - 1 for which H2 picks B. The
figure is the largest result over all eight selectors in the role of H2's
selector. Between trials the counters are brought back to 0 by dequeue
strobes or a reset.
