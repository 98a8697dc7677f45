===========================================================
Partition P19 and top T50: both levels rebuilt by make
===========================================================

P19 and T50 are both levels built by make from an empty build folder on a
new machine, with the commands that ``make signoff`` runs for its build
steps, from the latest RTL text (the arbiter's text of e843272) and the flow
of 958df0f. They replace P18, T44 and T49, whose layouts came from 98cba42's
arbiter text, as the runs that ``runs/signoff.csv`` records.

- P19: ``make LEVEL=fls_part NUM_CORES=10 final abstract handoff`` at
  e622129, on ten threads. The stages' inputs and settings are those of
  958df0f, which only pins the ten threads in the level's settings.
- T50: ``make LEVEL=fls NUM_CORES=8 final abstract handoff`` at 958df0f, on
  the twelve threads that the top's settings pin. Its synthesis ran first at
  e622129 with the same inputs (``make LEVEL=fls NUM_CORES=4 synth``).

``make signoff`` itself was not run end to end: its sign-off and check steps
were run by hand, the partition's beside the top's flow, with the commands
that it runs (``signoff run signoff/LEVEL.toml -j N`` into sign-off's own
folder, and ``scripts/checks.sh LEVEL``), adding ``--record``.

Partition P19
=============

The arbiter's new text changed the partition's synthesis although not its
logic: 24,951 cells by the size check against P18's 24,574, and 8,423.8 um2
of cell and macro area. The layout therefore differs from P18's.

.. list-table::
   :header-rows: 1

   * - Figure
     - P18
     - P19
   * - Setup after placement (ps)
     - -12.6
     - -19.0
   * - Setup after the tree's repair, slow (ps)
     - -7.2
     - -1.6
   * - Setup on global routes, slow (ps)
     - -2.3
     - -8.9
   * - Hold on global routes, fast (ps)
     - not recorded
     - +11.4
   * - Hold buffers
     - 3,265
     - 3,126
   * - Router violations
     - 0
     - 0
   * - Routed and extracted, slow setup and fast hold (ps)
     - not recorded
     - +4.6, +1.8
   * - Sign-off setup, slow (ps)
     - +1.83
     - +4.59
   * - Sign-off hold, fast (ps)
     - +4.2
     - +1.81
   * - Synthesized cells (size check)
     - 24,574
     - 24,951
   * - Power (mW)
     - 41.92
     - 41.86

The flow took 32.1 minutes from synthesis to the views. The ECO stage
repaired hold with one new cell and rerouted three nets with no router
violation; its fast hold stayed at +1.8 ps. The routed hold at FF is the
thinnest at either level, on ``g_bank[0].u_bank.u_ram.wd_in[59]`` into bank
6's macro.

``signoff run signoff/fls_part.toml -j 3 --record`` (sign-off's own folder,
``build/signoff/fls_part``) ended SIGNOFF PASS with 28 checks passed in 23
minutes beside the top's flow: setup +4.593 ps (SS), hold +1.806 ps (FF),
no slew or capacitance miss (worst slew 274.1 ps), clock slew 47.0 ps
(limit 60), IR drop 0.500% VDD and 0.514% VSS (limit 0.8%), 41.86 mW,
routing, LVS and DRC clean, gate-level bench 24 of 24, coverage 100% of
lines and branches, mutants 30 of 30 with one more proved equivalent in the
``all`` draw and 19 of 20 in the ``control`` draw (the survivor is the
intake FIFO's ``!pop`` stuck at 1 that ``make formal`` proves equivalent).
The ``all`` draw reads 29 of 30 by the design's own bench alone, as on P18.

``NUM_CORES=3 bash scripts/checks.sh fls_part`` passed: utilization 54.0%
(target 53% within 2 points), SLVT 16.5%, hold buffers 6.3% of cell area
(3,126), insertion 185.8 to 220.6 ps at the flops, skew 34.8 ps, shift IR
drop 0.078% VDD and 0.074% VSS (0.097% and 0.093% at 1.25 times), and the
scan shift simulation with its four capture patterns.

Top T50
=======

The top's own synthesis gave 44,280 cells and 16,710.1 um2, as T44's did.
Its layout differs from T44's, since it stands on P19's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - T44
     - T50
   * - Setup after the tree, slow (ps)
     - +1.6
     - +2.8
   * - Hold after the tree, slow and fast (ps)
     - +16.6, +9.2
     - +23.7, +10.0
   * - Global route overflow, first route and after repair
     - 1, 0
     - 1, 0
   * - Setup on global routes after repair, slow (ps)
     - +3.8
     - +0.9
   * - Hold on global routes, fast (ps)
     - +10.2
     - +8.3
   * - Hold buffers after global routing
     - 4,288
     - 4,493 (4.5% of cell area)
   * - Router violations per iteration
     - 29,431 / 6,819 / 6,072 / 310 / 81 / 47 / 46 / 46 / 26 / 26 / 26 / 25 / 25
     - 28,812 / 6,684 / 5,878 / 402 / 77 / 6 / 6 / 0
   * - Setup, routed and extracted, slow (ps)
     - -35.1
     - -28.9
   * - Hold, routed and extracted, fast (ps)
     - -3.3
     - -4.2
   * - Final stage: setup slow, hold fast (ps)
     - not recorded
     - +7.2, +6.6
   * - Hold buffers, final
     - not recorded
     - 4,745 (4.7% of cell area)

The detailed route ended with no violation after its seventh iteration, in
100 minutes on twelve threads, so the ECO stage had no router violation to
reroute; it rerouted ``tbl_bitmap[19]``, which the settings name, with the
nets that its repair changed. The ECO stage's sessions added 166 hold
buffers in ``capture``, one in ``shift`` and the rest in ``func``, 252 new
cells in all, and rerouted 474 nets with no violation in 7 minutes. Its
setup repair is off at the top, and slow setup stayed at -29.3 ps until the
threshold swap pass, which swapped 261 cells to SL in ``func`` and 9 in
``capture``. The final stage then read +7.2 ps of setup at SS and +6.6 ps
of hold at FF. The flow took 155 minutes from synthesis to the views.
``make handoff`` read its SDCs back at +7.2 ps of setup in ``func``, +5.5
ps in ``capture`` and +375.9 ps in ``shift``, with hold at +18.0 to +25.4
ps at SS.

``signoff run signoff/fls.toml -j 10 --record`` (sign-off's own folder,
``build/signoff/fls``) ended SIGNOFF OPEN (not signed off) with 27 checks
passed in 39 minutes; ``electrical`` and ``ir`` stay open on their pending
rows.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T49
     - T50
   * - Setup, SS (ps)
     - +12.4 (``func``), +6.1 (``capture``)
     - +7.2 (``func``), +5.5 (``capture``), +375.9 (``shift``)
   * - Hold, FF (ps)
     - +6.0 in every mode
     - +6.6 in every mode
   * - Pins over the slew limit, SS / TT / FF
     - 86 / 44 / 49
     - 76 / 33 / 30
   * - Worst slew, SS (ps)
     - 438.0 at ``u_part3/hdr_data[3]``
     - 426.9 at ``place15494/A``
   * - Routing, LVS, DRC
     - clean
     - clean
   * - IR drop at a partition's node, VDD / VSS
     - 2.1334% / 2.1579%
     - 2.1304% / 2.1549%
   * - Power (mW)
     - 216.1
     - 215.7
   * - Mutants, ``all`` / ``control``
     - not recorded
     - 29 of 30 / 20 of 20

Of T50's 76 slew misses at SS, 39 lie on the nets of three BUFx5
placement buffers (``place13443``, ``place13348``, ``place13242``) with
32 to 42 loads each, spread over 40 um of the channel between the southern
multicast macros (x 191 to 207 um, y 43 to 88 um); 10 on the nets of two
multicast flops to output buffers 80 to 90 um away; 12 at the inputs of
placement buffers; five at partition pins (``hdr_data[0]``, ``hdr_data[8]``
and ``hdr_valid[1]`` of ``u_part3``, ``tbl_bitmap[59]`` of ``u_part0`` and
``u_part1``); and ten at input buffers, wire repeaters, flops and one
output buffer. The pins were sorted by net from sign-off's SS slew report
and the final netlist; their wires were not traced further.

The top's mutant draw left one survivor in ``all``: the partition arbiter's
second-search wrap (``rtl/fls_rotate_pick.sv``, line 26, ``~|(request >>
(i + 1))`` stuck at 1, in ``u_part0``'s bank 4), the mutant that the
partition's draw also meets and that only the partition's ``arb_wrap`` run
catches. The draw passes at 29 of 30 against 85%.

Checks
======

``NUM_CORES=5 SIGNOFF_OUT=build/signoff_t50/fls bash scripts/checks.sh
fls``, on a copy of the sign-off's IR result, failed only on the vertical
arm's width, which ``signoff/pending`` lists:

- Flat timing of both levels, routed and extracted: setup +3.0 ps in
  ``func`` and ``capture`` (SS), hold +1.8 ps in every mode (FF, inside the
  partitions, P19's own figure). Insertion at SS: ``func`` 454.5 to 511.1 ps
  (skew 56.5 ps), ``capture`` 489.6 to 550.0 ps (60.4 ps), ``shift`` 491.5
  to 546.9 ps (55.4 ps).
- Layout: SLVT 11.2%, hold buffers 4.7% of cell area (4,745), insertion
  454.5 to 504.7 ps at the top's flops with 50.2 ps of skew, horizontal arm
  10.80 um, vertical arm 119.016 um.
- Scan shift simulation: every chain traced and flushed, both capture
  patterns compared, 4 and 1 capture pulses at every scan flop, at most
  25.22% of the scan flops (5,008 of 19,859) on one ``test_clk`` edge.
- Shift IR drop 0.306% VDD and 0.309% VSS (0.382% and 0.386% at 1.25
  times); the IR drop with the partitions' drop taken at their pin landings
  1.190% VDD and 1.209% VSS; the four-state reset check passed.

``make LEVEL=fls stage-checks STAGE=6_cts`` judged T50's tree on estimated
wires: flat timing setup +0.5 ps in ``func`` and -3.6 ps in ``capture`` at
SS (TNS -9.1 ps), hold +1.8 ps at FF in every mode, insertion 484.8 to
541.9 ps in ``func`` and 520.1 to 579.6 ps in ``capture``, skew 57.1 and
59.5 ps. The routed layout meets setup in every mode.

The layout picture of T50's final stage is ``doc/images/fls_t50_units.png``
and its congestion map ``doc/images/fls_t50_congestion.png``
(``make LEVEL=fls pictures PICTURE_STAGE=final``); the congestion map reads
no overflow on M2 to M7.

make signoff
============

``make signoff NUM_CORES=10`` then ran end to end on this build, at
958df0f's code with the pending rows above, in 79 minutes:

- ``build_fls_part`` and ``build_fls`` found every stage current (3 and 4
  seconds), since the settings that each level's build read under
  ``make signoff`` are those that built P19 and T50.
- ``signoff_fls_part``: SIGNOFF PASS, 29 passed, the record check among them
  (every figure equal to P19's record).
- ``signoff_fls``: SIGNOFF OPEN, 28 passed, the record check among them;
  open: ``electrical`` and ``ir``, with T50's figures.
- ``checks_fls_part`` passed; ``checks_fls`` failed on the vertical arm's
  width alone, with the other figures as above.

It exits with make's status 2, since ``checks_fls`` fails on the vertical
arm. That miss stands in ``signoff/pending``.
