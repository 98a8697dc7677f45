Top: a placement density of 0.45 through the global route (T28)
================================================================

Run T28 is run T26 with one setting changed, ``PLACE_DENSITY = 0.45`` for the
top in place of 0.60, the next trial that run T27's placement pointed to
(run record: both levels rebuilt on a new machine). It ran by make at efed671
with that change, on twelve threads, in a build folder of its own that held
a copy of T26's stages up to the power grid, so make redid placement, scan,
the tree and the global route. The change is not committed, since the run
failed at the global route. T26's global route routed again at the same
time (run T29, below).

Placement and tree
==================

.. list-table::
   :header-rows: 1

   * - Figure
     - T26 (0.60)
     - T28 (0.45)
   * - Wire length after detailed placement (um)
     - 699,696
     - 739,538
   * - Hold buffers of the shift repair
     - 196
     - 701
   * - Hold buffers after the tree, all (share of cell area)
     - 2,855 (3.2%)
     - 3,584 (3.9%)
   * - ``func`` insertion at the flops, both levels (ps)
     - 513.3 to 553.5, skew 40.2
     - 506.5 to 551.3, skew 44.9
   * - ``capture`` insertion at the flops, both levels (ps)
     - 553.7 to 595.0, skew 41.3
     - 549.5 to 591.2, skew 41.7
   * - Setup, flat, slow corner, ``func`` / ``capture`` (ps)
     - -10.1 / -16.4
     - -8.4 / -13.4
   * - Hold, flat, fast corner, every mode (ps)
     - +2.8
     - +2.8

The figures come from ``make LEVEL=fls STAGE=6_cts stage-checks``, whose flat
timing fails on setup in both runs. At the tree the lower density costs 5.7%
of wire and 505 more shift hold buffers, and gains a few picoseconds.

Global route
============

The global route stage's own lines (``7_global_route.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - T26 (0.60)
     - T28 (0.45)
   * - First route: wire length (um)
     - 962,468
     - 1,010,466
   * - First route: M2 demand (GCell tracks)
     - 227,545
     - 269,321
   * - First route: overflow
     - 237 (233 on M3)
     - 268 (236 on M2, 28 on M6)
   * - Route after repair: overflow
     - 2
     - 487 (237 on M2, 233 on M3, 15 on M6)
   * - Route of 20 iterations: overflow
     - 0
     - 899 (679 on M6, 91 on M4, 53 on M2)
   * - Setup before the incremental repair (ps)
     - -99.8
     - -184.1

T28 was stopped in the incremental repair after its 20-iteration route, 1.8
hours in, since the stage stops before detailed routing on any overflow
(``ROUTE_MAX_OVERFLOW = 0``), so no database of its global route was written
and its congestion map was not drawn. The lower density spreads the logic of
the centre of the cross: the added 5% of wire lands mostly on M2 (18% more
demand), the first route overflows there, and the repair's buffers take the
route past what the router clears; its 20-iteration route moves the overflow
onto M6 without reducing it.

Result: rejected. A lower density over the whole top relieves the tiles
where the detailed router fails, but the global route does not close, so
the density stays at 0.60. A cure must act where the through-wires meet at
the centre of the cross and leave the rest of the top's logic packed, for
instance a partial placement blockage over the cross centre only; that is
not yet tried.

T26's global route routed again (T29)
=====================================

Run T29 routes T26's global route (unchanged at efed671, its stamps valid)
in detail by make on twelve threads, since T26's route on fourteen was
stopped by the machine. Its first two iterations left exactly T26's counts,
33,104 and 9,346 violations, so the detailed router repeats at twelve and
fourteen threads on the same global route. T23's different count after its
first iteration (33,398, also on twelve threads) therefore does not come from
the thread count; T23's global route database, whose stage figures equal
T26's, was not kept, so what differs in it was not checked.

Its later iterations left 7,775, 1,865, 1,225, 994, 722, 664, 624, 596, 493,
439 and 388 violations (iterations 2 to 12, 38 to 53 minutes each for
iterations 0 to 4, 19 to 40 minutes from there), and it was stopped in
iteration 13, 7.6 hours in, when the session ended, so no routed top again.
The map of iteration 4 (``doc/images/fls_t29_violations_iter4.png``) puts
962 of its 1,225 violations within 5 um of the clock controller's fence at
the centre of the cross, on M2 to M5, among ordinary signal nets, the
multicast macros' read data and the clock lines that start there. Counted in
2 um tiles on the global route database, the rows just north and south of
the fence hold 90 to 108% cell area (by cell centre), since the exclusive
fence pushes the top's other logic against its edges. The next trial keeps
those rows open (a soft blockage or a wider fence around the controller),
judged at placement by the same tile count.
