# Quthing-FLS

Quthing-FLS is the cell forwarding lookup and link selection block of a 64-link
fabric element. It takes one 24-bit cell header from each of 64 links, looks up
where the cell may go, and picks the least-loaded eligible output link, or
returns the group bitmap of a multicast cell. Four hardened lookup partitions
(`fls_part`) sit in a 2x2 arrangement under a top level (`fls`) that owns the
load counters, the multicast table, configuration and link status. The block
runs at 900 MHz in the ASAP7 kit with 36 SRAM macros and shifts its scan chains
in four staggered slots of the test clock.

![Final top layout of run T43, cells coloured by unit, partitions and multicast macros as outlines, the clock controller in blue at the centre](doc/images/fls_t43_units.png)

The partition is signed off: `signoff run signoff/fls_part.toml -j 3` ends
SIGNOFF PASS with 29 checks passed on run P17, built by make from synthesis
(P16 at a98bcad) and taken through the ECO stage again at 975ab80, and
`make LEVEL=fls_part checks` passes on it.

The top is **not signed off**. Run T43 is T42's routed layout (the current
RTL on P17's views, built by make from synthesis) through the ECO stage,
which kept the routed layout, and the threshold swap pass at b965e4f. Its
full sign-off (`signoff run signoff/fls.toml -j 10 --record --out
build/signoff_t43`) passes DRC, levels, the port registers' clocks and 20
other checks, and setup and hold in every mode at every corner (+6.5 ps and
+2.4 ps), confirmed with `--only slack,record` once the stale pending rows
were removed. It leaves open 36 pins over the slew limit on the southern
partitions' header wires, 15 router violations at the partitions' inner pin
edges with one short in LVS, a gate-level bench run (`mc_split` at seed 3,
one header short, see Weaknesses) and the 'tool:' IR row. Every open item
stands in `signoff/pending` with its figure.

Every figure in this README comes from the run and commit that its row or
sentence names; the repository is described at its latest commit.

## Targets and results

Run P16 (partition) ran by make from synthesis at a98bcad on ten threads, and
run P17 took P16's routed layout through the ECO stage, its final layout and
views at 975ab80 on ten threads (`make LEVEL=fls_part NUM_CORES=10 eco final
abstract`), then its full sign-off (`signoff run signoff/fls_part.toml -j 3
--out build/signoff_p17`) and checks at 82d8af8. Run T42 (top) ran by make
from synthesis at 265e105 and from the floorplan to the global route at
82d8af8 on twelve threads, on P17's views, and its detailed route on fourteen.
Run T43 took T42's routed layout through the ECO stage and the threshold swap
pass, its final layout and views at b965e4f on twelve threads (`make
LEVEL=fls NUM_CORES=12 ECO_REPAIR=0 final abstract`, after the ECO stage's
repair had been tried and not kept), then its full sign-off and checks. The bench
figures come from `signoff run signoff/fls.toml --only design,bench` at
265e105 and from the partition's full sign-off (P17). "Bench" is `signoff run
--only design,bench,mutants,coverage`; "signoff" is the full `signoff run` of
the level on the named run's layout; "checks" is `make checks`, the project's
own scripts. The `runs/` folder holds a record for each run.

| target | specification | measured | source |
|---|---|---|---|
| headers accepted per cycle | 8.0 | 8.000; 8.000 with random-group multicast from 16 links of one partition and 4 (2.5 a cycle) or 6 (2.75) of another; in probes of that load with other stimulus, one header short in 5 of 1,440 windows of 4,000 cycles (open) | bench, workload and `mc_split` runs (265e105); probes (specification, Bank scheduling) |
| header to pick, no conflict | at most 9 cycles | 8 | bench, latency run (265e105) |
| pick to every selector's levels | at most 7 cycles | 5 | bench, loop run (265e105) |
| coverage, both levels | 90% of lines and branches | 100% and 100% | signoff, P17; bench (a98bcad) |
| mutants caught, partition | 85% of 30, 70% of 20 | 30 of 30, 19 of 20; the survivor proved equivalent | signoff, P17; `make formal` (6a66586) |
| mutants caught, top | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | bench, mutants only (fa847a2) |
| partition cells (synthesized) | about 24,000 (size check 72,000) | 24,201 counted by the size check | signoff, P17 |
| top's own logic cells | size check 48,000 | 44,276, 7,475 flops; split by unit in the specification | `make LEVEL=fls synth`, T42 (265e105); `make LEVEL=fls unit-cells` (a98bcad) |
| die area | 17,950 um2 partition, 115,400 um2 top | 17,934.6 um2 (133.92 um square), 115,356.3 um2 (398 x 289.84 um) | floorplan, P16 and T42 |
| partition setup and hold, every mode, both corners | met | setup +0.28 ps, hold +1.4 ps (FF) | signoff, P17 |
| partition slew, capacitance, clock slew | Liberty and SDC limits | pass, worst slew 287.9 ps, clock slew 45.5 ps (limit 60) | signoff, P17 |
| partition DRC, LVS, IR (functional) | clean, within 0.8% | pass, 0.555% VDD, 0.537% VSS | signoff, P17 |
| partition power | | 41.80 mW | signoff, P17 |
| partition utilization | 53% | 52.9% | checks, P17 |
| SLVT share | at most 32% | 18.2% partition; 11.3% top | checks, P17 and T43 |
| hold buffers | under 10% of cell area | 7.3% partition (3,445); 4.6% top (4,569) | checks, P17 and T43 |
| partition insertion delay | 255 ps budget | 182.9 to 243.1 ps at the flops with the constraints' driving cell, skew 60.2 ps | checks, P17 |
| shift IR drop, partition | within its 0.8% share (1.0% at 1.25x) | 0.070% VDD, 0.068% VSS; 0.088% and 0.085% at 1.25x | checks, P17 |
| partition input slew in the views | | setup and hold tabled at 10 to 320 ps, `max_transition` 320 ps on every data input (`hdr_data[17]`: 22.2 ps of setup at 10 ps, 79.5 ps at 320 ps, slow view) | abstract stage, P15 and P17 |
| scan chains | at most 400 flops | 16 of 193 or 194 in a partition; top 20 chains of 364 to 382 | scan stage, P16 and T42 |
| top timing after the tree | met | setup +2.4 ps, hold +18.8 ps (slow) and +10.4 ps (fast) on estimated wires | tree stage, T42 (82d8af8) |
| top timing on global routes after repair | within 60 ps to start detailed routing | setup +4.7 ps, hold +28.0 ps (slow) and +12.0 ps (fast), 4,569 hold buffers (4.6% of cell area) | global routing stage, T42 (82d8af8) |
| top global route overflow | none | 0 on the first route and after both repair rounds | global routing stage, T42 (82d8af8) |
| top setup and hold, routed | met | setup +6.5 ps (`func` and `capture`, SS), hold +4.0 ps (`func`, FF), +2.4 ps (`capture`, FF), +4.0 ps (`shift`, FF); T42 before the threshold swaps: -38.4 ps and -4.1 ps | signoff, T43 (and T42) |
| top pins over the slew limit | none | 36 at SS (14 at TT, 8 at FF), worst 476.0 ps at `place14199/A`, 439.8 ps at `u_part3/hdr_data[3]` (open) | signoff, T43 |
| router violations, LVS | none, clean | 15 after iteration 12, at partition 0's east and partition 1's west pin edges; LVS finds one of them, a short of `part_pick_tag[14]` to `tbl_bitmap[9]` (open) | route stage (T42) and signoff, T43 |
| gate-level bench | every run passes | 23 of 24; `mc_load,mc_split` fails from seed 3 on the final netlist (7.9997 headers a cycle, open) | signoff, T43 |
| insertion delay across the hierarchy | at most 595 ps, skew 100 ps | `func` 453.3 to 521.3 ps, skew 68.0 ps; `capture` 488.6 to 558.9 ps, skew 70.3 ps; `shift` 505.6 to 573.6 ps, skew 68.0 ps, routed and extracted (the tree on estimated wires: `capture` up to 600.2 ps, open) | checks (flat timing), T43; stage checks, T42's tree |
| flat timing across the hierarchy, routed | met | setup +0.3 ps (`func` and `capture`, slow), hold +1.4 ps (every mode, fast), +9.6 ps and more at the slow corner | checks (flat timing), T43 |
| slot share of scan flops | at most 35% a test_clk edge | 25.22% (5,007 of 19,855 scan flops), every edge one slot | checks (scan shift simulation), T43 with P17 |
| capture pulses (review D2) | capture_count + 1 | exact on every scan flop in both patterns (4 and 1 pulses) | checks (scan shift simulation), T43 with P17 |
| top IR drop (functional) | within 1.6% | sign-off 2.127% VDD at `u_part2`, 2.152% VSS at `u_part0`, at a partition's centre node (open, the 'tool:' row); 1.177% and 1.206% at the partitions' pin landings | signoff, T43; `scripts/ir_landing.py` in checks, T43 |
| shift IR drop, top | within its 1.6% share (2.0% at 1.25x) | 0.309% VDD, 0.311% VSS; 0.386% and 0.388% at 1.25x | checks, T43 |
| channel width between partitions | at most 12 um | 10.80 um horizontal arm; vertical arm 119.016 um (open, review D14) | floorplan, T42 |

The IR drop of both workloads at both levels, at 1x and 1.25x, is tabled in
the specification (Layers and power), from earlier runs named there.

## Release

No release has been made. Release 1.0 waits for a top that signs off, or for
the closure work to end with its misses listed; it will come from a clean
checkout with `make signoff` run once end to end, and `signoff run --record`
and `signoff run --release` at each level.
Plan its time: from an empty build folder the partition took 32 minutes to
its views on ten threads with its ECO stage (P16), and the top 29 minutes
from its floorplan to the end of its global route on twelve threads and
104 minutes of detailed routing on fourteen, bounded after iteration
12 (T42). Sign-off of the partition took 22 minutes on three threads (P17),
and of the top 33 minutes at `-j 12` (T38).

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
placed partition to the floorplan and scan targets, runs the four-state reset
check of the top RTL in Icarus and the equivalence proof of the partition's
surviving mutant (each of these three checks is also shown failing on a bad
input), and runs `signoff run --early` on both levels.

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
| `unit-cells` | the top's synthesized cells by unit (`LEVEL=fls`) |
| `signoff` | rebuilds both levels from a clean checkout, runs `signoff` at each level and the own checks; `NUM_CORES` threads for the flow and `SIGNOFF_JOBS` (default `NUM_CORES`) jobs for sign-off |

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

CI (`.ci/run`) passed in a fresh clone with an empty HOME at 3ac0f04 (17
steps in 8 minutes on two cores) and at 79a6ddd (17 steps in 9 minutes on
twelve cores); the commit after it changes this sentence. The figures above come from the runs and commits named in
each row; the documents describe the repository at its latest commit.

RTL freeze: the RTL was frozen at commit 10b38b1. Since then it has changed
only for a reason from a report, a review or a failing test, named in the
commit: the decoded level shift (7f005a9), the configuration write strobes
without reset (79fab31), the multicast lanes' views and spill queues with 12
credits (2c957ab) and the top's 20 scan chains (265e105).

Closed: the specification, interface and design review; the reference model
and a bench of twelve runs that meets the throughput, latency and level-loop
targets with 100% line and branch coverage at both levels, including
configuration writes across a core reset (`cfg_reset`, and `tbl_reset` at
the partition) and random-group multicast split over two partitions
(`mc_split`); the RTL of both levels at full size; constraints for three
modes at both levels; the partition from synthesis to GDS and its hand-off
views with a full sign-off run that ends SIGNOFF PASS (P17); timing views of
both levels whose input constraints are tabled on the input's slew, with a
320 ps `max_transition` on every data input; the scan chain description with
the tester sequence; the integration guide; the project's own checks, each
shown failing on a bad input; a proof that the partition's surviving mutant
is equivalent; the top's routed setup and hold in every mode and corner (T43)
and flat timing across both levels; the top's cell count by unit; `make handoff`, `make checks`
and `make signoff`.

Open, each with its figure in `signoff/pending` (run T43 unless named): 36
header pins over the slew limit, which the ECO stage's repair took to 10 on
T42's layout in a route that was not kept; 15 router violations at the
partitions' inner pin edges (T42's routes), with one short in LVS; the
gate-level `mc_split` run at seed 3 (one header short of 32,000 in 4,000
cycles); the tree's flat timing on estimated wires (T42's tree, -4.0 ps in
`capture`, its latest flop at 600.2 ps); the vertical arm's width (119.016 um
against 12 um, review D14); the functional IR drop, where sign-off ties each
partition's current to one node at its pin middles (a 'tool:' row, tried
again on T43; `scripts/ir_landing.py` stands in).

Weaknesses found on the way and not covered by a check:
- The intake arbiter gives no per-link wait bound, and a bench probe saw
  links wait 260 to 290 cycles under a hot row with table writes
  (specification, Bank scheduling).
- A lane's hit turn and the scheduler's half turn both step every cycle, so
  when more lanes have hits than ports are free, lanes 0 to 3 see only hit
  turns 0 and 2 and lanes 4 to 7 only 1 and 3. A bench probe with every link
  multicasting to one row on all four macros measured mean waits of 53, 82,
  57 and 82 cycles on macros 0 to 3 of lanes 0 to 3. The specification's
  rule that a lane's macros take turns from cycle to cycle holds only while
  the hits fit the free ports, which `mc_hit_turns` checks.
- Only the oldest entry of a lane's spill queue moves on, so a spilled
  request for a busy macro holds back the spilled requests behind it for the
  other macros. `mc_split` and the splits of 16+8, 14+8, 12-4-4-4 and
  12-4-4-2 links (8.000 over 20,000 cycles in a scratch bench at 2c957ab)
  did not show it.
- A partition whose 16 links all offer at the full rate needs both of its
  grants in every cycle and cannot make up one that it misses. Bench probes
  of the `mc_split` load lost one header in 5 of 1,440 windows of 4,000
  cycles (specification, Bank scheduling). Sign-off's gate-level runs of
  `mc_split` draw other stimulus from each netlist's random start, so they
  can fail by one header. Runs T42's and T43's did so at one start.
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
- P17's fast-corner hold stands at +1.4 ps, with no ECO margin at the
  partition.
- Yosys gave the top a slightly different cell count in repeated runs of the
  same RTL and script (40,644 to 40,804 before the lane views), so a rebuild
  of the top may not repeat a run exactly, and two rebuilds with equal stage
  figures may still route differently in detail.
- The tree is judged on estimated wires with M5's values, while its lines
  route on M5 to M7.

`runs/signoff.csv` holds P10's and T43's sign-off figures, written by `signoff run
--record`; P17's sign-off has not been recorded. `make checks` at the top
reads sign-off's IR result from `build/signoff/fls/ir`, where `make signoff`
writes it; for a sign-off run with its own `--out`, give that folder as
`SIGNOFF_OUT`, as in `make LEVEL=fls checks SIGNOFF_OUT=build/signoff_t43`.
