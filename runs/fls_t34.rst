Top: header wires to the southern partitions kept out of repair (T34)
=====================================================================

Run T33's ECO left its last setup endpoint on a header wire to partition 3
that repair had buffered through the vertical arm, and the top's slew misses
lie on the same wires (run record: the ECO stage on T32's routed layout).
The specification plans these wires as straight unbuffered M7 runs over the
northern partitions, with a x4 port buffer (Pin sides; Partition port
budgets). Run T34 tries that plan from placement to the global route.

The change (7c3d744)
====================

At placement, after the ports are buffered, each net at a header pin of
``u_part2`` or ``u_part3`` is left out of repair (``set_dont_touch``) and a
port buffer that drives one becomes ``BUFx4f_ASAP7_75t_L``
(``DIRECT_NET_PINS``, ``DIRECT_NET_DRIVER``)::

   place: 832 direct nets left out of repair, 800 port buffers made BUFx4f_ASAP7_75t_L

The other 32 nets are the partitions' ``hdr_ready`` outputs, which the
partition drives.

Run
===

``make LEVEL=fls NUM_CORES=14 BUILD=/var/cache/quthing-fls/t34/fls groute``
at 7c3d744, from T32's synthesis netlist (its synthesis stage's inputs were
unchanged), 41 minutes from the floorplan to the end of the global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - T32
     - T34
   * - Placement, worst setup (ps)
     - -20.2
     - -25.0
   * - Tree stage, setup before repair (ps)
     - -101.6
     - -108.7
   * - Shift pass, hold buffers
     - 454
     - 614
   * - First global route: overflow, setup before repair (ps)
     - 234, -107.9
     - 233, -81.4
   * - Global route after repair: overflow
     - 0
     - 0
   * - Setup after repair, slow (ps)
     - -29.6
     - -16.8 (``hdr_valid[38]`` into ``u_part2``)
   * - TNS after repair, slow (ps)
     - -104.6
     - -56.2
   * - Hold after repair, slow / fast (ps)
     - +12.6 / +11.6
     - +15.8 / +7.2
   * - Hold buffers (share of cell area)
     - 3,534 (3.8%)
     - 4,152 (4.6%)
   * - Slew misses found by the second repair round
     - 361
     - 107 (the kept-out nets are not counted)

The worst path on global routes is now such a wire::

     24.8 1081.4 ^ input1729/Y (BUFx10_ASAP7_75t_SL)    44.0 fF
    183.3 1264.7 ^ u_part2/hdr_valid[6] (fls_part)       550.1 ps slew
          -16.8   slack (VIOLATED)

Repair sized the port buffer up to a x10, which it may still do, but the
wire itself reads 44 fF and 183 ps, and 550 ps of slew at the pin at both
corners (539.5 ps at the fast one), against the 320 ps limit; the
specification's straight 150 um of M7 would be about 22 fF and 2 kohm.
With the nets kept out of repair nothing mends that slew, so the change
trades the T32 layout's slew misses on these pins for larger ones.

Decision
========

Rejected as it stands, and reverted (10e15ec): the wires are repaired as
before. The global router's guides of the worst net, ``net1729`` from the
port buffer ``input1729`` (x 57.6 um, y 288.1 um) to ``u_part2/hdr_valid[6]``,
span x 5.13 to 58.71 um and y 137.94 to 288.42 um on M2 (115.7 um) and M3
(153.3 um), with nothing on M7: the net leaves the straight run over
partition 0 and runs down the 0.9 um strip of the west margin on M3. So the
wire is long and on the thin layers because of the global router's layer
choice, not the port buffer. The next step is to give these nets M7 over
the northern partitions in the global route before they are kept out of
repair.
Pictures of T34's global route, made by ``make pictures`` on its
database: cells by unit, the clock tree, and the congestion map by layer
(no overflow on any layer; M7 54.0% of its tracks taken or blocked).

.. image:: ../doc/images/fls_t34_units.png

.. image:: ../doc/images/fls_t34_clock.png

.. image:: ../doc/images/fls_t34_congestion.png
