=====================================
Partition slew margin and ECO trial, P9
=====================================

P9 rebuilt the partition from synthesis with the flow of 2eedd62 and its
routing stage of c7141d9, the frozen RTL of 10b38b1 and the bench of that
time. It was meant to close the one miss of run P8's sign-off, a scan output
buffer's input slew of 326 ps against 320 ps, which the repair after global
routing had not seen.

Changes
=======

The repair after global routing now keeps a 10% slew margin
(``repair_design -slew_margin 10``), and setup and hold repair have a call
each, so that a bound on setup repair cannot cut hold repair short. The
detailed router takes its layers from ``set_routing_layers`` and is held to
M2 to M6, since ``detailed_route -top_routing_layer`` stops with::

    [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

A first attempt raised the hold margin from 12 to 18 ps, to leave room for
the few ps by which flat timing reads a block's hold worse than the block
alone. After the tree it took 5,242 hold buffers, 10.7% of the cell area,
against 3,060 (6.6%) at 12 ps and the limit of 10%. The margin went back to
12 ps and the partition was rebuilt from synthesis.

Results
=======

Sign-off figures are from ``signoff run signoff/fls_part.toml`` on each run's
final layout; the flow's figures are the final stage's, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P9
   * - Flow setup, slow (ps)
     - +4.6
     - +2.4
   * - Flow hold, fast (ps)
     - +7.1
     - +0.4
   * - Hold buffers
     - 3,151 (6.7%)
     - 3,343 (7.1%)
   * - Router violations
     - 0
     - 0
   * - Sign-off setup / hold (ps)
     - +12.0 / +3.9
     - +2.4 / +0.4
   * - Sign-off electrical
     - 1 pin at 326 ps
     - pass
   * - Sign-off clocks
     - pass
     - 61.5 ps of clock slew at TT (limit 60)
   * - Sign-off IR, VSS
     - 0.789%
     - 0.853% (limit 0.8%)
   * - Sign-off verdict
     - OPEN, 27 passed
     - FAIL, 25 passed

The slew miss is gone. Two new misses lie on the same structure. Each bank
macro's clock pin hangs on the nearest register leaf, and the macros' pins
stand between the mirrored macro pairs, where no flops are placed. The leaf
buffers of banks 0 and 1 stood 61 and 63 um from their macros. Sign-off's
worst VSS drop was 5.97 mV at ``clkbuf_leaf_177_clk``, bank 0's leaf buffer,
and its worst clock slew was on ``g_bank[5].u_bank.entry[92]``, a flop on the
leaf that also drives bank 4's macro 31 um away::

    fail drop/VSS: 0.85343 % (at most 0.8), 5.97 mV at clkbuf_leaf_177_clk (70.686, 35.64)
    fail slew/func/TT: 61.455 ps (at most 60), g_bank[5].u_bank.entry[92]$_DFFE_PP_/CLK; 1 of 3101 pins over

P8 had the same structure and passed both by small margins (VSS drop 5.52 mV,
0.789%). The tree stage now puts a buffer halfway along every macro branch of
25 um or more (run P10).

ECO trial
=========

The new ECO stage was tried on P9's routed database. On extracted wires it
found 32 hold endpoints under its 8 ps margin and changed 35 cells, which
left 70 nets to reroute. The detailed router then rerouted the whole layout:
its first iteration took 25 minutes on four threads and ended with 10,221
violations, and the trial was stopped there. The ECO stage therefore repairs
only when asked (``ECO_REPAIR=1``) and otherwise passes the routed database
through.

The partition's own checks passed on P9: utilization 52.7%, SLVT 18.0%,
hold buffers 7.1%, insertion 191.2 to 235.8 ps with 44.6 ps of skew, and the
scan shift simulation and its bad case.
Its shift IR drop at 1.25 times the shift workload was 0.112% on VDD and
0.122% on VSS against the share of 1.0%.
