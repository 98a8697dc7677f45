=====================================
Partition macro clock branches, P10
=====================================

P10 took run P9's scan database through a new clock tree and routing at
8b3575d, and through the ECO, final and view stages at f8338e7, whose flow
differs only in the ECO stage's default. P9's sign-off had failed on a clock slew of 61.5 ps at TT
(limit 60 ps) and a VSS drop of 0.853% (limit 0.8%), both on register leaves
that also drove a bank macro's clock pin 31 to 63 um away.

Change
======

After each macro clock pin is hung on its register leaf, the tree stage now
puts a BUFx4f halfway between the leaf buffer and the macro pin whenever they
stand 25 um or more apart, and the new branch takes the macro's wire. Six of
the eight banks got one::

    cts: g_bank\[0\].u_bank.u_ram.u_macro clock pin buffered halfway along 60.9 um from its leaf buffer
    cts: g_bank\[4\].u_bank.u_ram.u_macro clock pin buffered halfway along 31.1 um from its leaf buffer

The macros are then clocked one buffer later than the flops on the same
leaf. Hold repair after the tree took 3,201 hold buffers, against 3,060 on P9.
``insert_buffer`` crashed in ``odb::dbBlock::makeNewInstName`` on this
database, so the branch buffers are built directly in odb.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
     - P10
   * - Flow setup, slow, extracted (ps)
     - +2.4
     - +9.2
   * - Flow hold, fast, extracted (ps)
     - +0.4
     - +0.7
   * - Hold buffers
     - 3,343 (7.1%)
     - 3,343 (7.1%)
   * - Router violations
     - 0
     - 0
   * - Insertion and skew at the flops (ps)
     - 191.2 to 235.8, 44.6
     - 193.6 to 229.0, 35.3
   * - Sign-off setup / hold (ps)
     - +2.4 / +0.4
     - +2.2 / +2.8
   * - Sign-off clock slew, TT (ps)
     - 61.5
     - 45.6
   * - Sign-off drop, VDD / VSS
     - 0.853% on VSS
     - 0.434% / 0.495%
   * - Sign-off power (mW)
     - 41.67
     - 41.69
   * - Sign-off verdict
     - FAIL, 25 passed
     - PASS, 28 passed

``signoff run signoff/fls_part.toml`` on P10's layout ended::

    SIGNOFF PASS fls_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The worst drop moved to ``clkbuf_4_12__f_clk``, an upper tree buffer. The
partition's own checks passed too: utilization 52.8%, SLVT 18.0%, hold
buffers 7.1%, exact flush and capture with 4, 1, 2 and 3 pulses for capture
counts 3, 0, 1 and 2, and a shift IR drop of 0.078% on VDD and 0.085% on VSS
at 1.25 times the shift workload.

The route stage took 61 minutes on six threads beside other runs, the rest
about 10 minutes. The ECO stage passed the routed database through
(``ECO_REPAIR`` off). A second sign-off run with ``--record`` wrote P10's
figures into ``signoff.csv`` and ended SIGNOFF PASS with 27 checks passed and
the record check not applicable.
