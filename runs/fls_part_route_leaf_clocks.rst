=================================================
Partition route with the banks on register leaves
=================================================

P8 took the partition from placement to GDS with ``make final`` after two
changes suggested by P7. Each bank SRAM's clock pin now hangs on the nearest
free register leaf of the tree, instead of on a leaf buffer of its own, and
the hold margin of the repairs after the tree and after global routing is
12 ps instead of 20 ps, which is what the routed wires moved hold by in P6.
``repair_design`` also runs after global routing, for the slew at the scan
output buffers.

The flow of fcfeb19 ran, except that two edits made during the run changed
no result at this level: a log message in ``scan.tcl`` and the move of two
procedures to ``flow/clock.tcl``. A rerun therefore starts again at the scan
stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - P7
     - P8
   * - Setup WNS, slow, extracted (ps)
     - -6.6
     - +4.6
   * - Hold WNS, slow (ps)
     - +19.0
     - +18.2
   * - Hold WNS, fast (ps)
     - +10.1
     - +7.1
   * - Hold buffers
     - 5,557
     - 3,151
   * - Hold buffer share of cell area
     - 11.3%
     - 6.7%
   * - Clock arrival at the flops (ps)
     - 198 to 240
     - 191 to 230, mean 204
   * - Clock arrival at the bank SRAMs (ps)
     - about 263
     - about 254
   * - Router violations
     - 0
     - 0

The banks are still clocked about 50 ps after the mean flop, because a leaf
driver stands up to 64 um from the bank's clock pin on the macro's edge
(``cts: g_bank\[1\].u_bank.u_ram.u_macro on leaf clknet_leaf_174_clk,
64.0 um from its driver``). The gain in hold buffers comes mostly from the
smaller margin. Detailed routing took 73 minutes on eight threads and ended
with no violation.

The full ``signoff run`` of this layout (``signoff/fls_part.toml``, every check)
passed slack in every mode at both corners, so its pending row was removed.
One slew miss is left: ``scan_out_buffer_9/A`` at 326 ps against 320 ps in
every mode, down from 5 pins and 354 ps. The scan output buffers stand at the
east edge, and repair after global routing does not see the routed wire's
slew.
