# Quthing-FLS

Quthing-FLS is the cell forwarding lookup and link selection block of a 64-link
fabric element. It takes one 24-bit cell header from each of 64 links, looks up
where the cell may go, and picks the least-loaded eligible output link, or
returns the group bitmap of a multicast cell. Four hardened lookup partitions
(`fls_part`) sit in a 2x2 arrangement under a top level (`fls`) that owns the
load counters, the multicast table, configuration and link status. The block
runs at 900 MHz in the ASAP7 kit with 36 SRAM macros and shifts its scan chains
in four staggered slots of the test clock.

![Top after the global route of run T23, cells coloured by unit, partitions and multicast macros as outlines, the clock controller in blue at the centre](doc/images/fls_t23_units.png)

The block is **not signed off**. The partition is: `signoff run
signoff/fls_part.toml` ends SIGNOFF PASS with 29 checks passed on run P12, a
clean rebuild by make from synthesis at 033f20d whose global route equals
P11's byte for byte, and `make LEVEL=fls_part checks` passes on it. The top's
only routed layout with a sign-off run is still run T8's, which failed slack,
electrical, clocks, IR drop, routing, DRC, LVS and record. Run T26 rebuilt
the top by make from an empty build folder at 36a4aa6 and repeated run T23's
figures: its designed clock distribution meets the insertion and skew limits
across the hierarchy at the tree stage on estimated wires (`capture` on the
limit, at 595.0 ps), and its global route ends without overflow (920 in T9,
22 in T13) at -2.2 ps of setup. Its detailed route on
fourteen threads left 33,104 violations after its first iteration (39.6
minutes), 9,346 after the second (58.2), 7,775 after the third (50.3) and
1,865 after the fourth (46.7), and was stopped in its fifth when the machine
stopped, so no top since T8 has finished detailed routing.

## Targets and results

Every row names the run and the commit that gave its figure. Run P10
(partition) ran from the scan database of run P9 (2eedd62) at 8b3575d
through routing and at f8338e7 from the ECO stage on, with the RTL frozen at
10b38b1. Run T8 (top) took T7's placement (6a53b21) through the tree stage
and routing at b174e8c; its full sign-off run read its GDS as streamed again
at 2c094be, with the sign-off configuration of 73ccc04, and its shift-mode
slack comes from `--only slack` with the shift constraints of dcf5694. Run T12
ran its placement and tree at fb20703. Run T13 ran from floorplan to global
route at 39ceee5 (floorplan to scan) and 25a3d72 (tree and global route). Runs
T14 (33be703 tree, d5c65f4 global route) and T15 (7951470 tree, 68a9b70
global route) took T13's scan database. Run P11 (partition) rebuilt from synthesis at
1ca2167. Run T19 (top) ran from synthesis to the tree stage at 1ca2167 and
its global route with the clearing pass of b875d83. Run T23 (top) ran from
synthesis to the global route by make at 1d4afdc on three threads. Run P12 (partition) rebuilt from synthesis by make at 033f20d on eight threads, and run T26 (top) from synthesis by make at 36a4aa6 on twelve threads to its global route and fourteen for its detailed route. The bench figures come from CI at 55f7bde. "Bench" is `signoff run
--only lock,design,bench,mutants,coverage`; "signoff" is the full `signoff
run` of the level on the named run's layout; "checks" is `make checks`, the
project's own scripts; "stage checks" is `make stage-checks`, the layout check
and flat timing on a stage's estimated wires. The `runs/` folder holds a record
for each run.

| target | specification | measured | source |
|---|---|---|---|
| headers accepted per cycle | 8.0 | 8.000 | bench, workload run (55f7bde) |
| header to pick, no conflict | at most 9 cycles | 8 | bench, latency run (55f7bde) |
| pick to every selector's levels | at most 7 cycles | 5 | bench, loop run (55f7bde) |
| coverage, both levels | 90% of lines and branches | 100% and 100% | bench (55f7bde) |
| mutants caught, partition | 85% of 30, 70% of 20 | 30 of 30, 19 of 20; the survivor proved equivalent | bench (55f7bde); `make formal` (c366d64) |
| mutants caught, top | 85% of 30, 70% of 20 | 29 of 30, 19 of 20; both survivors proved equivalent | bench (55f7bde); `make formal` (c366d64) |
| partition cells (synthesized) | about 24,000 (size check 72,000) | 23,876 (22,253 counted by the size check), 3,101 flops | signoff, P10 |
| top's own logic cells | 40,674 at RTL freeze (size check 48,000) | 40,674, 5,969 flops; split by unit in the specification | `make LEVEL=fls synth`, T7 (6a53b21); `make LEVEL=fls unit-cells` |
| die area | 17,950 um2 partition, 115,400 um2 top | 17,934.6 um2 (133.92 um square), 115,356.3 um2 (398 x 289.84 um) | floorplan, P10, P11 and T19 |
| partition setup and hold, every mode, both corners | met | setup +2.2 ps, hold +2.8 ps | signoff, P10, P11 and P12 |
| partition slew, capacitance, clock slew | Liberty and SDC limits | pass, clock slew 45.6 ps (limit 60) | signoff, P10, P11 and P12 |
| partition DRC, LVS, IR (functional) | clean, within 0.8% | pass, 0.434% VDD, 0.495% VSS | signoff, P10, P11 and P12 |
| partition power | | 41.69 mW | signoff, P10, P11 and P12 |
| partition utilization | 53% | 52.8% | checks, P10 and P12 |
| SLVT share | at most 32% | 18.0% partition, 10.9% top | checks, P10 and P12; stage checks, T23 and T26 trees |
| hold buffers | under 10% of cell area | 7.1% partition (3,343); top 3.5% (3,250) after T23's global route with repair | checks, P10; global routing stage, T23 (1d4afdc) |
| partition insertion delay | 255 ps budget | 193.6 to 229.0 ps with the constraints' driving cell, 163.1 to 198.6 ps from the clock pin | checks and `flow/block_clock.tcl`, P10 |
| insertion delay across the hierarchy, `func` | at most 595 ps, skew 100 ps | 513.3 to 553.5 ps, skew 40.2 ps, on estimated wires (T8 extracted: 411.1 to 834.5 ps, skew 423.4 ps) | stage checks, T23 tree (1d4afdc); checks, T8 |
| insertion delay across the hierarchy, `capture` | at most 595 ps, skew 100 ps | 553.7 to 595.0 ps, skew 41.3 ps, on estimated wires, on the limit (open until extracted; T19: 595.5 ps) | stage checks, T23 tree (1d4afdc) |
| insertion delay across the hierarchy, `shift` | reported | 547.4 to 594.9 ps, skew 47.4 ps, on estimated wires (T13: 661.2 ps, skew 117.9 ps) | stage checks, T23 tree (1d4afdc) |
| scan chains | at most 400 flops | 16 of 193 or 194 in a partition; top 361 to 380 | scan stage, P10 and T8 |
| slot share of scan flops | at most 35% a test_clk edge | 25.17% (4,619 of 18,349 scan flops), every edge one slot | checks on the routed netlists, T8 with P10 |
| capture pulses (review D2) | capture_count + 1 | exact for counts 0 to 3 on every scan flop | checks, P10 |
| shift IR drop, partition | within its 0.8% share (1.0% at 1.25x) | 0.062% VDD, 0.068% VSS; 0.078% and 0.085% at 1.25x | checks, P10 |
| shift IR drop, top | within its 1.6% share (2.0% at 1.25x) | 0.304% VDD, 0.504% VSS; 0.380% and 0.630% at 1.25x | checks, T8 |
| top IR drop (functional) | within 1.6% | sign-off 2.10% VDD, 2.17% VSS with the grid of 89f3f87 (T8's: 2.82% VSS); 1.222% and 1.182% at the partitions' pin landings (open, sign-off's partition model) | signoff `--only ir` on T8's layout regridded; `scripts/ir_landing.py` |
| top setup and hold after the tree | met | flat timing on estimated wires: setup -10.1 ps (`func`), -16.4 ps (`capture`), hold +2.8 ps or more at the fast corner in every mode, shift included after the tree's shift hold repair (open; the global route's repair follows) | stage checks, T23 tree (1d4afdc) |
| top setup and hold, routed | met | T8 only: setup -200.5 ps (`func`), hold -46.3 ps (`func`, fast), -97.1 ps (`capture`, fast), -192.5 ps (`shift`, scan inputs) (open) | signoff, T8 |
| top timing on global routes after repair | within 60 ps to start detailed routing | setup -2.2 ps (TNS -3.9 ps), hold +18.9 ps (slow) and +11.3 ps (fast) | global routing stage, T23 (1d4afdc) |
| top global route overflow | none | 0 after the clearing pass; 237 on the first route and 2 after repair, on three threads (T23) and on twelve (T26); T19, before the slew limit: 4 and 7; T13: 22, T11: 872, T9: 920 | global routing stage, T23 (1d4afdc) and T26 (36a4aa6) |
| top port registers' clock skew | within 55.6 ps of the mean (125 ps in shift) | T8: 155.0 ps (`func`), 189.6 ps (`shift`) (open); every top register now lies within 33.2 ps of the others after T13's tree | signoff, T8; stage checks, T13 |
| channel width between partitions | at most 12 um | 10.80 um horizontal arm; vertical arm 119.448 um (open, review D14) | floorplan, T19 |
| router violations, DRC, LVS | none | partition 0; top T8: 129 rule violations, 3 shorted groups, 2 DRC markers (open); T26: 33,104 router violations after iteration 0, 9,346 after iteration 1, 7,775 after iteration 2 and 1,865 after iteration 3, stopped (open; T23: 8,113 after iteration 2) | P10, P11 and P12; signoff, T8; route stage, T26 and T23 |
| top pins over the slew limit | none | 487 at SS on T8's extracted layout (open) | signoff, T8 |

The IR drop of both workloads at both levels, at 1x and 1.25x, is tabled in
the specification (Layers and power).

## Release

No release has been made. Release 1.0 waits for a top that signs off, or for
the closure work to end with its misses listed; it will come from a clean
checkout with `make signoff` run once end to end, and `signoff run --record`
and `signoff run --release` at each level.
Plan its time: from an empty build folder the partition takes 50 minutes to
its views on eight threads (P12), the top 1.3 hours to its global route on
twelve threads (T26), and the top's detailed route more than 3.2 hours on
fourteen threads (T26, not ended). Sign-off of the partition took 41
minutes on three threads (P12).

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
check of the top RTL in Icarus and the equivalence proofs of the three
surviving mutants (each of these three checks is also shown failing on a bad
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
| `signoff` | rebuilds both levels from a clean checkout, runs `signoff` at each level and the own checks |

Every stage reruns only when the content of its inputs or of the settings it
reads changes. A stage's scripts must not be edited while it runs: OpenSTA
reads a script one command at a time, so an edit stops the stage (run T7). The top
needs the partition's final layout and views, so build the partition first
(`make final abstract`, then `make LEVEL=fls final`). The top's tree stage
ends with a hold repair in shift mode (`flow/shift_hold.tcl`), and the top's
global route must end without overflow and within 60 ps of setup, or the
stage stops before detailed routing. The `eco` stage repairs slew, setup and
hold misses on the extracted routed layout and reroutes only the nets that
the repair changes, holding every other net's wires. With nothing to repair
it passes the routed database through, and it puts the routed layout back
when the result is worse. On a copy of P10 with an 8 ps hold margin it added
108 hold buffers and rerouted 216 nets with no violation in 7.9 minutes on
four threads, but fast hold read -2.6 ps after extraction against the
repair's estimate of +8.0 ps, so the layout was put back. It is on at the
partition (`ECO_REPAIR=1`, no margins) and off at the top, which has no
routed layout since T8.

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
| `formal/prove.sh` | the three surviving mutants change no output (k-induction on the mutated module, equivalence of the module that reads it) |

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

CI (`.ci/run`) passed in a fresh clone with an empty HOME at cdb45ae, with
15 steps passed in 39 minutes on two cores at low priority beside a detailed
route; the commit after it changes the README, the run records, the pending
list's text and one picture only. The figures above come from the
runs and commits named in each row; the documents describe the repository at
its latest commit.

RTL freeze: the RTL is frozen at commit 10b38b1. From there on the RTL
changes only for a reason from a report, a review or a failing test, named
in the commit.

Closed: the specification, interface and design review; the reference model
and a bench of twelve runs that meets the throughput, latency and level-loop
targets with 100% line and branch coverage at both levels; the RTL of both
levels at full size, frozen; constraints for three modes at both levels; the
partition from synthesis to GDS and its hand-off views, with a full sign-off
run that ends SIGNOFF PASS (run P10); the hand-off views of both levels (SPEF
named per timing corner, all three from the kit's one extraction model) and
the scan chain description with the tester sequence; the integration guide; the project's own checks, each shown failing
on a bad input; proofs that the three surviving mutants are equivalent; the
top's cell count by unit; `make handoff`, `make checks` and `make signoff`.

The top's clock is a designed distribution (specification, Clock
distribution): the clock controller is fenced at the centre of the cross,
repeated lines on a non-default rule run from the clock ports and from the
slot roots to the partition pins and to 48 taps of the top's registers, and
every tap and partition line is delayed to the latest partition's flops. On
estimated wires the latest flop across both levels comes at 553.5 ps in
`func` and 595.0 ps in `capture`, with 40.2 and 41.3 ps of skew (T23),
where T8 had 834.5 ps and 423.4 ps. The macro rows stand 10.8 um clear of
the horizontal arm and M7 keeps its full capacity over the partitions, which
took the global route from 872 overflows (T11) to 22 (T13). Since T19 the
floorplan also puts every block's pin edge in a routing-grid cell that holds
some channel, and soft blockages keep cells out of the macro channel's
mouths: the first global route then read 4 overflows, and the global route
stage clears what is left after repair by a longer route and an incremental
repair (run record: the partitions' pin edges on the routing grid).
The detailed router's violations on T26 lie in the top's logic at the centre
of the cross and in the southern macro channel, where the placer's density
of 0.60 meets the wires that pass between the partitions, and they grow with
the local cell density (run record: both levels rebuilt on a new machine).
A density of 0.45 keeps every placed tile under 50% for 3.7% more wire (T27,
placement only), but its global route did not close (T28: 487 overflows
after repair, 899 after the 20-iteration route, against T26's 2 and 0), so
the density stays at 0.60 (run record: a placement density of 0.45 through
the global route).

Open, each with its figure in `signoff/pending`: the top's routed timing,
slew, port-register skew, router violations, DRC and LVS, still from run T8,
since neither T23's nor T26's detailed route had ended; insertion delay across the hierarchy on a
routed layout, and the `capture` mode's 595.0 ps on T23's estimated wires,
on the limit without the tree's 30 ps of margin; the vertical arm's width (119.448 um against 12 um,
review D14); the functional IR drop, where sign-off ties each partition's
current to one node at its pin middles (a 'tool:' row; `scripts/ir_landing.py`
stands in and reads 1.222% and 1.182%; a denser M7 grid over the partitions
that passes sign-off's figure costs the top the M7 tracks it routes on, run
T20); recorded sign-off figures of the top; the ECO stage at the top, and its
repair's estimate of the nets it changes, which read 10.6 ps better than
their extraction on P10.

Weaknesses found on the way and not covered by a check: the intake arbiter
gives no per-link wait bound, and a bench probe saw links wait 260 to 290
cycles under a hot row with table writes (specification, Bank scheduling).
Yosys gave the top between 40,644 and 40,804 cells in repeated runs of the
same RTL and synthesis script (40,674 in T6 and T7), so a rebuild of the top
may not repeat a run exactly. The global route stage repeats its figures at
any thread count (T23 on three threads and T26 on twelve), and the detailed
router repeated T26's counts on twelve threads as on fourteen (T29), but
T23's detailed route on twelve threads read 33,398 violations after
iteration 0 against T26's 33,104, so two rebuilds with equal stage figures
may still route differently. The tree is judged on
estimated wires with M5's values, while its lines route on M5 to M7.
The headers of the southern partitions cross the northern ones on M7 with no
place for a repeater, and the partition's Liberty view sets no slew limit on
its pins, so T19's repair did not see them: with a limit of 320 ps on the
whole design, T19's global routes leave 230 of their pins over it (up to
759.1 ps at `u_part2/hdr_data[230]`) and 144 pins of the table write buses.
The top's constraints now set that limit (f3bc615); run T21, the global
route stage on T19's tree with it, left one pin 1.4 ps over, and run T23 was
built with it from synthesis.
`runs/signoff.csv` holds P10's sign-off figures, written by `signoff run
--record`; P11's run matched them. The top's runs T13 to T15 ran their stages
on eight threads, T19 on five to its global route and twelve from there, and
T23 on three to its global route and twelve from there, and T26 on twelve to
its global route and fourteen from there.
