=================================================
Partition P18: second grant by the first's kind
=================================================

P18 is the partition rebuilt by make from synthesis on ten threads, with the
arbiter's second search run once for each kind of first grant (14a6f31).
The arbiter of P17 admitted a unicast head to its second search only on a
bank with two free slots and a multicast head only on lane 1, so when that
search found only the first grant's head, the second grant was lost although
another head could go. The arbiter bench shows it on P17's RTL::

   ERROR cycle 3, case 1: 1 grants (pop 0000000000000001) where 2 were possible; start 0,
     free 4 4 4 4 4 1 4 4, credits 12 12, returns 00, heads 0:U2 14:U5

First layout attempt
====================

The first form of the mend (c8ce38e) selected the second search's result
through a 16-way OR of the first grant over each bank, and put a multicast
grant on its lane before the grant register. Placement read -127.6 ps, on
a path of 36 cells from a slot register to the multicast group register::

   path -127.6 ps g_bank[6].u_bank.hit[0]$_SDFF_PP0_/QN -> mcr_group[17]$_DFF_P_/D depth 36

About 160 ps of it was the first grant's bank, 140 ps the selection and
130 ps the lane swap behind the second grant's header. The run was stopped
in the tree stage. In 14a6f31 the first grant's kind comes from a priority
tree beside the first search, the first grant always takes position 0 and
the second position 1, and a registered crossing puts a multicast grant on
the lane with a credit after the grant register. Placement then read
-12.6 ps.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - P17
     - P18
   * - Setup after placement (ps)
     - +3.2
     - -12.6
   * - Setup after the tree's repair, slow (ps)
     - -2.0
     - -7.2
   * - Setup on global routes, slow (ps)
     - -1.1
     - -2.3
   * - Hold buffers
     - 3,442
     - 3,265
   * - Router violations
     - 0
     - 0
   * - Sign-off setup, slow (ps)
     - +0.28
     - +1.83
   * - Sign-off hold, fast (ps)
     - +1.4
     - +4.2
   * - Synthesized cells (size check)
     - 24,201
     - 24,574
   * - Power (mW)
     - 41.80
     - 41.92

The ECO stage found nothing to repair and passed the routed database
through. ``signoff run signoff/fls_part.toml -j 3 --record --out
build/signoff_p18`` ended SIGNOFF PASS with 28 checks passed. Its mutant
check passed with one new survivor in the ``all`` draw, in the downward
wrap of the second search for bank 5 (``rtl/fls_rotate_pick.sv``, line 26).
In the mutated netlist link 3 never wins that wrap, so its head waits a
cycle and no header is lost. The partition bench's ``arb_wrap`` run offers
link 0 with each other link alone right after a reset and checks that both
picks leave in one cycle. It fails on that mutant (link 3 one cycle after
link 0), and ``signoff run signoff/fls_part.toml --only
lock,design,bench,mutants,coverage`` with it caught 30 of 30 and 19 of 20,
the control survivor being the intake FIFO mutant proved equivalent by
``make formal``.

After the arbiter's text change for Icarus (e843272, no change of logic),
the full sign-off was run again on the same layout with the same command:
SIGNOFF PASS with 28 checks passed, the equivalence check passing against
the new text and the mutant check catching 30 of 30 and 19 of 20.

A review of the arbiter then found four one-line mutants that the partition
runs passed and only the arbiter's own bench caught (a credit return lost in
a cycle with a request, no multicast second grant after a unicast one, no
multicast pair, a start that skips link 0 after a grant to link 15).
``arb_load`` now counts each lane's credits after the load, and ``arb_wrap``
offers a multicast header beside each kind of first grant and links 0, 1
and 2 after a grant to link 15 alone. Each of the four fails them in a
scratch copy. The full sign-off on the same layout at e869505 (``-j 6``)
ended SIGNOFF PASS with 28 checks passed, the mutant check catching 30 of
30 (one more proved equivalent) and 19 of 20.
