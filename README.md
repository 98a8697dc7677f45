# Quthing-FLS

Quthing-FLS is the cell forwarding lookup and link selection block of a 64-link
fabric element. It takes one 24-bit cell header from each of 64 links, looks up
where the cell may go, and picks the least-loaded eligible output link, or
returns the group bitmap of a multicast cell. Four hardened lookup partitions
(`fls_part`) sit in a 2x2 arrangement under a top level (`fls`) that owns the
load counters, the multicast table, configuration and link status. The block
runs at 900 MHz in the ASAP7 kit with 36 SRAM macros and shifts its scan chains
in four staggered slots of the test clock.

![Final top layout of run T50, cells coloured by unit, partitions and multicast macros as outlines, the clock controller in blue at the centre](doc/images/fls_t50_units.png)

The partition is signed off: `signoff run signoff/fls_part.toml` ends
SIGNOFF PASS with 28 checks passed on run P19, built by make from an empty
build folder at the latest RTL, and `make LEVEL=fls_part checks` passes on
it.

The top is **not signed off**. Run T50, built by make from an empty build
folder on P19's views, with the ECO stage's hold repair and a threshold swap
pass and without slew repair, ends SIGNOFF OPEN with 27 checks passed
(`signoff run signoff/fls.toml -j 10 --record`). It passes setup and hold in
every mode and corner, routing (no violation), LVS (no short), DRC, the
gate-level bench, levels and every other check but two, which stay open: 76
pins over the slew limit at SS, and the 'tool:' IR row. Every open item
stands in `signoff/pending` with its figure.

Every figure in this README comes from the run and commit that its row or
sentence names; the repository is described at its latest commit.

## Targets and results

Runs P19 (partition) and T50 (top) were built by make from an empty build
folder with the build steps of `make signoff`: `make LEVEL=fls_part
NUM_CORES=10 final abstract handoff` at e622129 on ten threads, then `make
LEVEL=fls NUM_CORES=8 final abstract handoff` at 958df0f on the twelve
threads that the top's settings pin; the stages' inputs and settings are the
same at both commits. Their sign-offs ran as `make signoff` runs them, with
`--record` added (`signoff run signoff/fls_part.toml -j 3 --record` and
`signoff run signoff/fls.toml -j 10 --record`), and their checks as
`scripts/checks.sh LEVEL`. `make signoff NUM_CORES=10` then ran end to end
on that build in 79 minutes: its build steps found every stage current, the
partition's sign-off passed (29 checks, the record among them), the top's
ended SIGNOFF OPEN (28 passed; open: slew and the 'tool:' IR row), and the
own checks failed only on the vertical arm, so it exits with status 2 (run
record `runs/fls_p19_t50.rst`). The
bench figures come from `signoff run --only design,bench` at 14a6f31, and
the rate at full load from `make rate` at c5e55ff. "Bench" is `signoff run
--only design,bench,mutants,coverage`; "signoff" is the full `signoff run` of
the level on the named run's layout; "checks" is `make checks`, the project's
own scripts. The `runs/` folder holds a record for each run.

| target | specification | measured | source |
|---|---|---|---|
| headers accepted per cycle | 8.0 | 8.000 (workload); 8.000 with random-group multicast from 16 links of one partition and 4 (2.5 a cycle) or 6 (2.75) of another; 7.999968 at full unicast load with every link's first offer in one cycle, 372 of 92,160,000 headers missing over 24 starts of 480,000 cycles (4.0 in a million, at most 5.9 in a million in a block of 40,000 cycles), and 411 of 122,880,000 over eight starts of 1,920,000 cycles (3.3 in a million); 0.9 in a million with first offers spread over 8 cycles, 0.3 with random first cycles (see Weaknesses) | bench, workload and `mc_split` runs (14a6f31); `make rate` with `RATE_PHASE` and `RATE_BLOCK` (c5e55ff) |
| header to pick, no conflict | at most 9 cycles | 8 | bench, latency run (265e105) |
| pick to every selector's levels | at most 7 cycles | 5 | bench, loop run (265e105) |
| coverage, both levels | 90% of lines and branches | 100% and 100% | signoff, P19 and T50 |
| mutants caught, partition | 85% of 30, 70% of 20 | 30 of 30, 19 of 20; the survivor proved equivalent | signoff, P19; `make formal` |
| mutants caught, top | 85% of 30, 70% of 20 | 29 of 30, 20 of 20; the survivor is the partition arbiter's second-search wrap, which only the partition's `arb_wrap` run catches (see Weaknesses) | signoff, T50 |
| partition cells (synthesized) | about 24,000 (size check 72,000) | 24,951 counted by the size check | signoff, P19 |
| top's own logic cells | size check 48,000 | 44,272, 7,475 flops (41,269 without buffers and ties); split by unit in the specification | signoff, T50; `make LEVEL=fls unit-cells` (a98bcad) |
| die area | 17,950 um2 partition, 115,400 um2 top | 17,934.6 um2 (133.92 um square), 115,356.3 um2 (398 x 289.84 um) | floorplan, P19 and T50 |
| partition setup and hold, every mode, both corners | met | setup +4.59 ps, hold +1.81 ps (FF) | signoff, P19 |
| partition slew, capacitance, clock slew | Liberty and SDC limits | pass, worst slew 274.1 ps, clock slew 47.0 ps (limit 60) | signoff, P19 |
| partition DRC, LVS, IR (functional) | clean, within 0.8% | pass, 0.500% VDD, 0.514% VSS | signoff, P19 |
| partition power | | 41.86 mW | signoff, P19 |
| partition utilization | 53% | 54.0% | checks, P19 |
| SLVT share | at most 32% | 16.5% partition; 11.2% top | checks, P19 and T50 |
| hold buffers | under 10% of cell area | 6.3% partition (3,126); 4.7% top (4,745) | checks, P19 and T50 |
| partition insertion delay | 255 ps budget | 185.8 to 220.6 ps at the flops with the constraints' driving cell, skew 34.8 ps | checks, P19 |
| shift IR drop, partition | within its 0.8% share (1.0% at 1.25x) | 0.078% VDD, 0.074% VSS; 0.097% and 0.093% at 1.25x | checks, P19 |
| partition input slew in the views | | setup and hold tabled at 10 to 320 ps, `max_transition` 320 ps on every data input (the integration notes give one input's setup) | abstract stage, P19 |
| scan chains | at most 400 flops | 16 of 193 or 194 in a partition; top 20 chains of 364 to 382 | scan stage, P19 and T50 |
| top timing after the tree | met | setup +2.8 ps, hold +23.7 ps (slow) and +10.0 ps (fast) on estimated wires | tree stage, T50 |
| top timing on global routes after repair | within 60 ps to start detailed routing | setup +0.9 ps, hold +25.8 ps (slow) and +8.3 ps (fast), 4,493 hold buffers (4.5% of cell area) | global routing stage, T50 |
| top global route overflow | none | 1 on the first route, 0 after each repair round | global routing stage, T50 |
| top setup and hold, routed | met | setup +7.2 ps (`func`), +5.5 ps (`capture`), +375.9 ps (`shift`) at SS; hold +6.6 ps in every mode at FF | signoff, T50 |
| top pins over the slew limit | none | 76 at SS (33 at TT, 30 at FF), worst 426.9 ps at the input of placement buffer `place15494` (open; the ECO stage's slew repair is off, see Weaknesses) | signoff, T50 |
| router violations, LVS | none, clean | none, clean (the detailed route reached 0 after its seventh iteration, the ECO's route 0) | route and ECO stages and signoff, T50 |
| gate-level bench | every run passes | 24 of 24, `mc_load,mc_split` included, on both netlists from every start | signoff, T50 |
| insertion delay across the hierarchy | at most 595 ps, skew 100 ps | `func` 454.5 to 511.1 ps, skew 56.5 ps; `capture` 489.6 to 550.0 ps, skew 60.4 ps; `shift` 491.5 to 546.9 ps, skew 55.4 ps, routed and extracted, slow corner (T50's tree on estimated wires: `func` 484.8 to 541.9 ps, skew 57.1 ps) | checks (flat timing), T50; stage checks, T50's tree |
| flat timing across the hierarchy, routed | met | setup +3.0 ps (`func` and `capture`, slow); hold +1.8 ps in every mode (fast) | checks (flat timing), T50 |
| slot share of scan flops | at most 35% a test_clk edge | 25.22% (5,008 of 19,859 scan flops), every edge one slot | checks (scan shift simulation), T50 with P19 |
| capture pulses (review D2) | capture_count + 1 | exact on every scan flop in both patterns (4 and 1 pulses) | checks (scan shift simulation), T50 with P19 |
| top IR drop (functional) | within 1.6% | sign-off 2.130% VDD at `u_part2`, 2.155% VSS at `u_part0`, at a partition's centre node (open, the 'tool:' row); 1.190% and 1.209% with the partitions' drop taken at their pin landings | signoff, T50; `scripts/ir_landing.py` in checks, T50 |
| shift IR drop, top | within its 1.6% share (2.0% at 1.25x) | 0.306% VDD, 0.309% VSS; 0.382% and 0.386% at 1.25x | checks, T50 |
| channel width between partitions | at most 12 um | 10.80 um horizontal arm; vertical arm 119.016 um (open, review D14) | checks (layout), T50 |

The IR drop of both workloads at both levels, at 1x and 1.25x, is tabled in
the specification (Layers and power), from earlier runs named there.

## Release

No release has been made. Release 1.0 waits for a top that signs off, or for
the closure work to end with its misses listed; it will come from a clean
checkout with `make signoff` run once end to end, and `signoff run --record`
and `signoff run --release` at each level.
Plan its time: from an empty build folder the partition took 32 minutes to
its views on ten threads (P19), and the top 155 minutes from synthesis to
its views on twelve threads, 100 of them in detailed routing and 7 in the
ECO stage's route, beside the partition's sign-off (T50). Sign-off of the
partition took 23 minutes at `-j 3` beside the top's flow (P19), and of the
top 39 minutes at `-j 10` (T50).

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, SymbiYosys with yosys-smtbmc and Yices, and
KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, mutants and coverage of both levels, takes the partition
through global placement with the flow's own checks as errors, holds the
placed partition to the floorplan and scan targets, runs the arbiter's own
bench, the four-state reset check of the top RTL in Icarus and the
equivalence proof of the partition's control survivor (each of these four
checks is also shown failing on a bad input), checks that each level's
build under `make signoff` reads that level's own settings and not those of
the level that `make` exports (`scripts/settings_test.sh`, which also runs
the comparison without the clearing and requires it to fail), measures the header rate at
full unicast load (`make rate`), and runs `signoff run --early` on both
levels.

Other targets, each for `LEVEL=fls_part` (the default) or `LEVEL=fls`:

| target | does |
|---|---|
| `synth` `floorplan` `pdn` `place` `scan` `cts` `groute` `route` `eco` `final` | one flow stage, saved as a database under `build/LEVEL/` (`groute` is global routing with repair, `route` detailed routing) |
| `abstract` | LEF and slow, typical and fast Liberty views of the routed level, one corner a session |
| `handoff` | GDS, LEF, Liberty, netlist, SPEF, an SDC per mode and the scan chain description in `build/LEVEL/handoff/` |
| `checks` | the project's own checks on the final layout (below) |
| `stage-checks` | the layout check and flat timing on a stage's estimated wires, `STAGE=6_cts` by default, to judge a tree before routing |
| `pictures` | cells coloured by unit, the clock tree and, from global routing on, the congestion map of `PICTURE_STAGE` in `build/LEVEL/pictures/` |
| `violation-picture` | the detailed router's violations from `VIOLATIONS` (a report of the route stage) by layer over the outlines, and a table of them by region |
| `ir-picture` | the drop map of a static IR result folder (`IR_DIR`) |
| `formal` | the equivalence proofs of the surviving mutants |
| `arbiter-test` | the arbiter's own bench: directed pairing cases and 200,000 random cycles checked against the most grants that the free slots and credits allow |
| `rate` | the top bench's `full_rate` run on `RATE_SEEDS` (8) random starts of `RATE_CYCLES` (120,000) cycles, with every link's first offer in one cycle (`RATE_PHASE=aligned`; `staggered` spreads them over 8 cycles, `random` draws each), with the headers missing against 8 a cycle, also in blocks of `RATE_BLOCK` cycles where that is set |
| `unit-cells` | the top's synthesized cells by unit (`LEVEL=fls`) |
| `signoff` | rebuilds both levels from a clean checkout, runs `signoff` at each level and the own checks; the flow's stages on each level's pinned `FLOW_THREADS` (10 at the partition, 12 at the top), `NUM_CORES` threads for synthesis and the own checks, and `SIGNOFF_JOBS` (default `NUM_CORES`) jobs for sign-off; with `SIGNOFF_SETTINGS_ONLY=1` it prints the settings that each level's build would read |
| `print-settings` | the settings that the level's stages read from their environment, one a line |

Every stage reruns only when the content of its inputs or of the settings it
reads changes. A stage's scripts must not be edited while it runs: OpenSTA
reads a script one command at a time, so an edit stops the stage (run T7). The top
needs the partition's final layout and views, so build the partition first
(`make final abstract`, then `make LEVEL=fls final`). The top's tree stage
ends with a hold repair in shift mode (`flow/shift_hold.tcl`), and the top's
global route must end without overflow and within 60 ps of setup, or the
stage stops before detailed routing. The `eco` stage repairs slew, setup and
hold misses on the extracted routed layout and reroutes only the nets that
the repair changes, holding every other net's wires. A level may name the
constraints of its other sign-off modes (`ECO_MODE_SDC_FILES`; the top
names `capture` and `shift`): each gets a session of its own
(`flow/eco_mode.tcl`) that repairs hold against them before the func
repair, since clearing the timer's constraints within one session ended two
trials on the partition. Nets that the route stage left in a violation are
rerouted with the changed ones. Held nets leave their non-default rule for
the route and get it back after. A changed cell takes the access points of
an unchanged cell of its master and orientation, and a resized cell whose
new master no unchanged cell shares goes back to its old master, since pin
access run on the routed layout moved the points of connected pins and left
about 200 violations at the clock nets' pins (run T33). A new cell without
such a twin turns to the other orientation of its row where its master has
one, or else takes the buffer master nearest in width, no wider, that has one
(run P16: one slew buffer in MX sent pin access over every cell, and the
route left 12 spacing violations at the clock nets' pins). With
nothing to repair the stage passes the routed database through, and it puts
the routed layout back when a figure reads worse or the router leaves more
violations than the route stage did. It is on at the partition
(`ECO_REPAIR=1`, no margins) and at the top (`ECO_REPAIR=1`, hold repaired
to 10 ps in every mode, the route bounded at 20 iterations). On a copy of
P10 with an 8 ps hold margin it added 108 hold buffers and rerouted 216 nets
with no violation in 7.9 minutes on four threads, but fast hold read -2.6 ps
after extraction against the repair's estimate of +8.0 ps, so the layout
was put back. At the top, see the run records (partition edges clear of
the router's edge cells, ECO stage on; the ECO stage on T32's routed
layout).

The project's own checks cover what `signoff` does not measure. Each is shown
failing on a bad input kept in `tests/cases/`.

| script | checks |
|---|---|
| `scripts/scan_shift_sim.sh` | flushes every chain, captures with the capture controller and compares with a reference, counts capture pulses at every scan flop and the scan flops that each `test_clk` edge clocks, writes the shift activity |
| `scripts/check_layout.tcl` | utilization, channel widths, SLVT share, hold-buffer area, insertion delay and skew at the flops |
| `scripts/flat_timing.sh` | flat timing of both levels' netlists and parasitics in sta, every mode at both corners, with insertion delay and skew |
| `scripts/shift_ir.sh` | static IR drop of the shift workload from the simulated activity, against each level's share |
| `scripts/reset_xcheck.sh` | no control output unknown after reset, in Icarus |
| `scripts/ir_landing.py` | the top's supply drop where its vias land on the partitions' pins, from sign-off's IR result; it stands in for sign-off's figure at the partitions (see Status) |
| `formal/prove.sh` | the partition's surviving mutant changes no output (k-induction on the mutated module, equivalence of the module that reads it) |
| `scripts/arbiter_test.sh` | the arbiter gives the most grants that its free slots and credits allow, in directed and random cycles (the bad case is a one-line change of the arbiter, made in CI) |
| `scripts/rate.sh` | headers accepted a cycle at full unicast load over several random starts; fails on a run that does not pass, and reports the headers missing |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking bench, reference model, SRAM models and the scan shift bench |
| `sdc/` | constraints per level and mode (`func`, `capture`, `shift`) |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, final and view scripts |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, records of runs that decided something, and sign-off figures |
| `scripts/` | the project's own checks, the CI driver and the full rebuild |
| `tests/cases/` | bad inputs that the project's own checks must fail on |
| `formal/` | equivalence proofs of the surviving mutants |

## Status

CI (`.ci/run`) passed in a fresh clone with an empty HOME at 958df0f (21
steps in 8.7 minutes on four cores), the last commit that changes how
anything runs; the commits after it change documents, comments, run records
and sign-off lists. The figures above come from the runs and commits named
in each row, P19 and T50 for the layouts; the documents describe the
repository at its latest commit.

RTL freeze: the RTL was frozen at commit 10b38b1. Since then it has changed
only for a reason from a report, a review or a failing test, named in the
commit: the decoded level shift (7f005a9), the configuration write strobes
without reset (79fab31), the multicast lanes' views and spill queues with 12
credits (2c957ab), the top's 20 scan chains (265e105), and the arbiter's
second grant whenever two waiting heads can go together, found by a bench
count at full load (c8ce38e, restructured for timing in 14a6f31).

Closed: the specification, interface and design review; the reference model
and a bench of twelve runs that meets the throughput, latency and level-loop
targets with 100% line and branch coverage at both levels, including
configuration writes across a core reset (`cfg_reset`, and `tbl_reset` at
the partition) and random-group multicast split over two partitions
(`mc_split`); the RTL of both levels at full size; constraints for three
modes at both levels; the partition from synthesis to GDS and its hand-off
views with a full sign-off run that ends SIGNOFF PASS (P19); timing views of
both levels whose input constraints are tabled on the input's slew, with a
320 ps `max_transition` on every data input; the scan chain description with
the tester sequence; the integration guide; the project's own checks, each
shown failing on a bad input; the arbiter's own bench and the full-load rate
run; a proof that the partition's surviving control mutant is equivalent;
the top's routed setup and hold in every mode and corner, its routing, LVS
and DRC (T50), and flat timing across both levels; the top's cell count by
unit; `make handoff`, `make checks` and `make signoff`, whose builds read
each level's own settings (checked in CI by `scripts/settings_test.sh`).

Open, each with its figure in `signoff/pending` (run T50 unless named): 76
pins over the slew limit at SS, 39 of them on three placement buffers' nets
of many loads in the channel between the southern multicast macros; the tree's timing on
estimated wires (T50's tree, `make stage-checks`: setup +0.5 ps in `func`
and -3.6 ps in `capture`, met once routed); the vertical arm's width (119.016
um against 12 um, review D14); the functional IR drop, where sign-off ties
each partition's current to one node at its pin middles (a 'tool:' row, tried
again on T50; `scripts/ir_landing.py` stands in).

Weaknesses found on the way and not covered by a check:
- The intake arbiter gives no per-link wait bound, and a bench probe saw
  links wait 260 to 290 cycles under a hot row with table writes
  (specification, Bank scheduling).
- A lane's hit turn and the scheduler's half turn both step every cycle, so
  when more lanes have hits than ports are free, lanes 0 to 3 see only hit
  turns 0 and 2 and lanes 4 to 7 only 1 and 3. A bench probe with every link
  multicasting to one row on all four macros measured mean waits of 53, 82,
  57 and 82 cycles on macros 0 to 3 of lanes 0 to 3 (specification,
  Multicast). `mc_hit_turns` checks the turns while the hits fit.
- Only the oldest entry of a lane's spill queue moves on, so a spilled
  request for a busy macro holds back the spilled requests behind it for the
  other macros. `mc_split` and the splits of 16+8, 14+8, 12-4-4-4 and
  12-4-4-2 links (8.000 over 20,000 cycles in a scratch bench at 2c957ab)
  did not show it.
- A partition whose 16 links all offer at the full rate needs both of its
  grants in every cycle and cannot make up one that it misses. The arbiter
  misses none that two waiting heads allow, but a cycle in which the waiting
  heads' banks are full, or two heads wait on one bank with one free slot,
  gives one grant. The loss depends on how the links' offers are phased and
  moves over a run: with every link's first offer in one cycle, `make rate`
  at c5e55ff counted 372 of 92,160,000 headers missing over 24 starts of
  480,000 cycles (1.8 in a million in the first 40,000 cycles, 4 to 6 after
  280,000) and 411 of 122,880,000 over eight starts of 1,920,000 cycles (5.6
  in a million in the worst block of 160,000 cycles, 1.5 in the last); with
  first offers spread over 8 cycles 80 of 92,160,000, with random first
  cycles 26 (specification, Bank scheduling). The earlier figure, 2 of
  7,680,000 over eight starts of 120,000 cycles with spread first offers,
  came from runs too short for the loss to settle and is withdrawn. Other
  arrangements of offers that meet the stated conditions were not measured
  and may lose more. The count depends on Verilator's release, whose random
  streams differ: 5.046 was used.
- A review of the arbiter at ddc61b8, with 13 one-line mutants of it run
  through its own bench and the partition's `arb_load` and `arb_wrap` runs,
  found no functional fault. Its own bench caught all 13. The partition runs,
  which alone count at a release, passed four of them: no multicast second
  grant after a unicast first grant, no multicast pair, a start that skips
  link 0 after a grant to link 15, and a credit return lost in a cycle with a
  request (after `arb_load` that one leaves one credit a lane for twelve).
  `arb_load` now counts each lane's credits after the load, and `arb_wrap`
  offers a multicast header beside each kind of first grant and links 0, 1
  and 2 after a grant to link 15 alone; in a scratch copy each of the four
  mutants fails them and the arbiter passes. The partition runs still check
  the pairing only in these directed cases.
- The arbiter's lane-crossing register (`lanes_crossed`) has no reset. It
  selects between two values that reset clears, so the four-state reset check
  sees no unknown, but a gate model whose mux passes an unknown select with
  equal inputs would put one into the credit counters (not simulated). The
  credit counters have no assertion of their upper bound.
- The arbiter's own bench models each bank queue as a count with random
  reads, without the scheduler's bypass or shared reads, and does not check
  which position or lane a grant takes beyond the slot and credit rules.
  `arb_wrap` at the partition's ports covers the second search's wrap from a
  start of link 0 only; other starts are reached at random by `arb_load`.
  Sign-off's mutant of that wrap (link 3 never wins bank 5's second search)
  is caught only by `arb_wrap`, an extra bench of the partition, which does
  not count at a release, where the draw reads 29 of 30.
  The top's draw on T50 met the same kind of mutant (the wrap of bank 4 in
  `u_part0`), which the top's bench does not catch either: it reads 29 of 30.
- The top's slew misses need nets rerouted: on T44's routes the ECO stage's
  slew repair put a buffer at the start of a 52 um net, whose wire after it
  rerouted among the held nets took 400 ps (run T45), so that repair is off
  at the top. A swap of every missing net's driver to SL took the misses
  from 87 to 57 only. T50, rebuilt with the repair off, has 76. The ECO also reroutes a held net beside its changes on
  other layers: on T46 the port `ls_up[22]`'s 101 um wire got 43 ps faster,
  and its hold at FF fell from +45.1 to +3.9 ps.
- The ECO stage reroutes only the nets in the router's violations and those
  named in `ECO_REROUTE_NETS`. Sign-off's routing check found three shorts of
  `tbl_bitmap[19]` that the router had not reported (T47, T48), so that net
  is named for the top.
- The ECO stage's route on T42's layout stopped twice in the router's guide
  processing (an access pattern index out of range) when its setup repair
  resized 65 cells; the cause was not found (run T43's record).
- The port hold shift moves every `ls_clk` port's minimum input delay by
  36.5 ps, so the ECO stage's capture pass reads about 35 ps more hold miss
  at those ports than sign-off and over-repairs them.
- The threshold swap pass's own session misread `shift` setup after its
  swaps (-1,656 ps where sign-off read +371.1 ps), so its figures after a
  swap are checked by sign-off and not by the pass.
- The bench prints rates rounded down to three places, so a rate just
  under 8 never reads 8.000.
- The ECO stage's swap of a new buffer without a twin to a twin's master has
  run only in a trial session; P17's ECO turned its one such cell instead.
- P19's fast-corner hold stands at +1.8 ps, with no ECO margin at the
  partition.
- Yosys gave the top a slightly different cell count in repeated runs of the
  same RTL and script (40,644 to 40,804 before the lane views), so a rebuild
  of the top may not repeat a run exactly, and two rebuilds with equal stage
  figures may still route differently in detail.
- The tree is judged on estimated wires with M5's values, while its lines
  route on M5 to M7.

`runs/signoff.csv` holds P19's and T50's sign-off figures, written by
`signoff run --record`. `make checks` at the top reads sign-off's IR result
from `build/signoff/fls/ir`, where `make signoff` writes it; for a sign-off
run with its own `--out`, give that folder as `SIGNOFF_OUT`: after
`signoff run signoff/fls.toml --out build/signoff_try`, run `make LEVEL=fls
checks SIGNOFF_OUT=build/signoff_try`.

