======================================================
Top T44: the top rebuilt on P18's views
======================================================

T44 is the top built by make from synthesis on P18's views (the partition
with the arbiter's second search by the first grant's kind), twelve threads
throughout, with the ECO stage's repair off and the threshold swap pass on
(``make LEVEL=fls NUM_CORES=12 ECO_REPAIR=0 final abstract`` after
``groute`` and ``route``). The top's own RTL and settings are those of T42
and T43. The repair was left off because on T42's layout its route added
router violations and the stage kept the routed layout (run T43), and a
second detailed route did not fit the time left.

Flow
====

.. list-table::
   :header-rows: 1

   * - Figure
     - T42
     - T44
   * - Setup after the tree, slow (ps)
     - +2.4
     - +1.6
   * - Setup on global routes after repair, slow (ps)
     - +4.7
     - +3.8
   * - Hold on global routes, fast (ps)
     - +12.0
     - +10.2
   * - Hold buffers
     - 4,569
     - 4,288
   * - Global route overflow
     - 0
     - 0
   * - Router violations per iteration
     - 29,203 / 6,863 / ... / 15
     - 29,431 / 6,819 / 6,072 / 310 / 81 / 47 / 46 / 46 / 26 / 26 / 26 / 25 / 25
   * - Setup, routed and extracted, slow (ps)
     - -38.4
     - -35.1
   * - Hold, routed and extracted, fast (ps)
     - -4.1
     - -3.3

The detailed route took about 145 minutes on twelve threads, beside the partition's
sign-off and benches. All 25 violations left lie on the east pin edges of
the western partitions at x 139.7 to 140.1 um, 22 shorts and 3 end-of-line
keep-outs on M4 to M6: 11 at ``u_part0`` (y 155 to 180 um) and the rest at
``u_part2`` (y 25 to 37 um), the class that T42 left at ``u_part0``.

The threshold swap pass swapped 323 cells to SL in ``func`` and 23 in
``capture``, and 6 to slower flavours for hold. Its own session read +5.7 ps
of setup and +1.6 ps of fast hold in ``func``, and misread ``capture`` setup
(-2,165.6 ps) after its swaps, as it did ``shift`` on T43.

Sign-off
========

``signoff run signoff/fls.toml -j 10 --record --out build/signoff_t44`` ended
SIGNOFF FAIL with 22 checks passed, DRC among them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T43
     - T44
   * - Setup, SS (ps)
     - +6.5 (``func`` and ``capture``)
     - +11.6 (``func``), +6.1 (``capture``)
   * - Hold, FF (ps)
     - +4.0, +2.4, +4.0
     - +0.5, -1.97, +6.0 (``func``, ``capture``, ``shift``)
   * - Pins over the slew limit, SS
     - 36
     - 87
   * - Router violations, LVS shorts
     - 15, 1
     - 25, 1
   * - Gate-level bench
     - 23 of 24 runs
     - 24 of 24 runs
   * - IR drop, sign-off (VDD, VSS)
     - 2.127%, 2.152%
     - 2.133%, 2.158%

The hold miss is the port ``ls_up[19]`` to ``u_link_status.ls_up_q[19]``
(two endpoints, 2.9 ps in all); the ECO stage, whose hold repair covers
such ports, was not run. The slew misses are the header wires to the southern
partitions, as on T42 before its ECO stage. The gate-level bench passed every
run, ``mc_load,mc_split`` included, so its pending row was removed. The
``levels`` check failed because the arbiter's text changed (e843272) after
P18's sign-off; P18's sign-off was run again at e843272 for that reason.
``signoff run signoff/fls.toml -j 12 --only levels,gatesim,slack --out
build/signoff_t44_rerun`` then passed levels and gatesim (24 of 24) and left
slack open under the new ``fls:slack`` row.
``make LEVEL=fls checks SIGNOFF_OUT=build/signoff_t44`` passed every check
but the vertical arm and flat timing, whose hold in ``capture`` at the fast
corner reads -2.0 ps at the same port.
