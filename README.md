# Quthing-FLS

Quthing-FLS is the cell forwarding lookup and link selection block of a 64-link
fabric element. It takes one 24-bit cell header from each of 64 links, looks up
where the cell may go, and picks the least-loaded eligible output link, or
returns the group bitmap of a multicast cell. Four hardened lookup partitions
(`fls_part`) sit in a 2x2 arrangement under a top level (`fls`) that owns the
load counters, the multicast table, configuration and link status. The block
runs at 900 MHz in the ASAP7 kit with 36 SRAM macros and shifts its scan chains
in four staggered slots of the test clock.

![Top after the global route of run T35, cells coloured by unit, partitions and multicast macros as outlines, the clock controller in blue at the centre](doc/images/fls_t35_units.png)

The block is **not signed off**. The partition is: `signoff run
signoff/fls_part.toml` ends SIGNOFF PASS with 29 checks passed on run P13,
a clean rebuild by make from synthesis at 87634f1, again on the same layout
at 9e16f85 (P14), and `make LEVEL=fls_part checks` passes on it.

The top's best signed layout is still run T35 (the level shift stored
decoded at 7f005a9, rebuilt by make from synthesis at 8333147 on P13's views,
routed and taken through the ECO stage): its full sign-off (`signoff run
signoff/fls.toml -j 12`) ends SIGNOFF FAIL with 24 checks passed, DRC and
LVS clean, and levels passes once P14 stands. Open on T35: slack (setup
-7.1 ps in `func` and -15.1 ps in `capture`, the multicast scheduler's
loop; hold -0.35 ps in `capture` at FF and -0.23 ps in `shift` at SS, at
ports), electrical (42 header pins of the southern partitions over the slew
limit, worst 409.9 ps), routing (2 M6 violations at `u_part2`'s east edge),
ir (the 'tool:' row) and record. `make checks` on T35 fails flat timing
(setup -23.5 ps in `func`, -29.5 ps in `capture`, on the same header
wires) and the vertical arm's channel (review D14); the rest passes.

Run T38 took T35's tree through the new global route stage (a9fd878: the
first repair's routes incremental, the side columns beside the partitions
closed): 17 long M3 and M5 guides of those header wires against T35's 117,
no overflow, setup -0.0 ps on global routes; its detailed route ended with 2
violations (T35: 14), setup -12.4 ps on the multicast scheduler's loop. The
ECO stage, in three attempts, fixed hold and slew on estimates but each time
its route left more M6 violations at a partition's east edge than the routed
layout's 2, so it kept the routed layout, and T38's final layout has no ECO
changes. Its full sign-off (`signoff run signoff/fls.toml -j 12`, at
5dba2fc) ends SIGNOFF OPEN with 25 checks passed, DRC, LVS and levels clean:
setup -12.4 ps (`func`) and -18.4 ps (`capture`), hold up to -23.1 ps at
the `bp_stop` and `ls_up` inputs (no ECO), 48 pins over the slew limit
(worst 405.1 ps), the same 2 router violations, ir and record open. Its
`make checks` fails flat timing (setup as at the top, hold as sign-off) and
the vertical arm; the rest passes. `build/fls` links to T38's build.

The figures in this README come from the runs that each row names.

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
synthesis to the global route by make at 1d4afdc on three threads. Run P12 (partition) rebuilt from synthesis by make at 033f20d on eight threads, and run T26 (top) from synthesis by make at 36a4aa6 on twelve threads to its global route and fourteen for its detailed route. Run P13 (partition) rebuilt from synthesis by make at 87634f1 on twelve threads, and run T30 (top) by make from synthesis through its tree at 8c3456e and its global route at a513b27 on twelve threads, then its detailed route on fourteen threads bounded at iteration 7 (`DETAILED_ROUTE_END_ITER=7` on make's command line), its final layout and its full sign-off (`signoff run signoff/fls.toml -j 10`) and checks at a513b27. Run T31 took T30's scan database through the tree and global route at 6efaa2e on fourteen threads. Run T32 (top) ran from T30's synthesis netlist by make from the floorplan to the global route at c4b2ecc on ten threads, its detailed route at dec7414 on fourteen bounded after iteration 12, and its final layout and views with `ECO_REPAIR=0` at ff6c891, then its full sign-off (`signoff run signoff/fls.toml -j 10`) and checks. Run T33 ran the ECO stage alone on T32's routed layout by make, on fourteen threads, in five attempts from 3353743 to 4be4617; its figures are the stage's own report (`build/fls/reports/eco_stat.txt`). Run T34 ran from T32's synthesis netlist by make from the floorplan to the global route at 7c3d744 on fourteen threads, in a build folder of its own. Run T35 ran by make from synthesis to the global route at 8333147 on twelve threads and its detailed route, ECO stage, final layout and views at 8333147 on fourteen, in a build folder of its own, then its full sign-off (`signoff run signoff/fls.toml -j 12`); `make checks` was not run on it. Run T36 took T35's tree through the global route stage at ec84925 on two threads (rejected, reverted). Run T35's checks (`make LEVEL=fls NUM_CORES=4 checks SIGNOFF_OUT=build/signoff_t35`) ran at 9e16f85. Run T37 ran ECO trials on T35's routed layout at e6d2fd6 to 5e3f91f on eight threads. Run T38 took T35's tree through the global route stage at a9fd878 on four threads (its tree judged with `make stage-checks STAGE=6_cts`), its detailed route at 900db34 on fourteen bounded after iteration 12, the ECO stage at 900db34, 2228288 and 5dba2fc on fourteen (each attempt kept the routed layout), its final layout and views at 5dba2fc, then its full sign-off (`signoff run signoff/fls.toml -j 12`) and checks. The bench figures come from CI at 55f7bde. "Bench" is `signoff run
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
| mutants caught, partition | 85% of 30, 70% of 20 | 30 of 30, 19 of 20; the survivor proved equivalent | bench (55f7bde); `make formal` (6a66586) |
| mutants caught, top | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | bench, mutants only (fa847a2) |
| partition cells (synthesized) | about 24,000 (size check 72,000) | 23,876 (22,253 counted by the size check), 3,101 flops | signoff, P10 |
| top's own logic cells | 40,674 at RTL freeze (size check 48,000) | 40,674, 5,969 flops; split by unit in the specification | `make LEVEL=fls synth`, T7 (6a53b21); `make LEVEL=fls unit-cells` |
| die area | 17,950 um2 partition, 115,400 um2 top | 17,934.6 um2 (133.92 um square), 115,356.3 um2 (398 x 289.84 um) | floorplan, P10, P11 and T19 |
| partition setup and hold, every mode, both corners | met | setup +2.2 ps, hold +2.8 ps | signoff, P10, P11, P12 and P13 |
| partition slew, capacitance, clock slew | Liberty and SDC limits | pass, clock slew 45.6 ps (limit 60) | signoff, P10, P11, P12 and P13 |
| partition DRC, LVS, IR (functional) | clean, within 0.8% | pass, 0.434% VDD, 0.495% VSS | signoff, P10, P11, P12 and P13 |
| partition power | | 41.69 mW | signoff, P10, P11 and P12 |
| partition utilization | 53% | 52.8% | checks, P10, P12 and P13 |
| SLVT share | at most 32% | 18.0% partition, 9.9% top | checks, P10, P12 and P13; checks, T35 |
| hold buffers | under 10% of cell area | 7.1% partition (3,343); top 4.1% (3,823) | checks, P10 and P13; checks, T35 |
| partition insertion delay | 255 ps budget | 193.6 to 229.0 ps with the constraints' driving cell, 163.1 to 198.6 ps from the clock pin | checks and `flow/block_clock.tcl`, P10 |
| insertion delay across the hierarchy, `func` | at most 595 ps, skew 100 ps | 476.2 to 543.0 ps, skew 66.8 ps, routed and extracted (T32: 478.2 to 535.1 ps, 56.9 ps; T8: 411.1 to 834.5 ps, 423.4 ps) | checks (flat timing), T35 |
| insertion delay across the hierarchy, `capture` | at most 595 ps, skew 100 ps | 512.5 to 579.5 ps, skew 67.0 ps, routed and extracted (T32: 515.4 to 572.5 ps, 57.2 ps) | checks (flat timing), T35 |
| insertion delay across the hierarchy, `shift` | reported | 511.1 to 582.4 ps, skew 71.4 ps, routed and extracted | checks (flat timing), T35 |
| scan chains | at most 400 flops | 16 of 193 or 194 in a partition; top 361 to 380 | scan stage, P10 and T8 |
| slot share of scan flops | at most 35% a test_clk edge | 25.17% (4,619 of 18,349 scan flops), every edge one slot | checks on the routed netlists, T30 with P13 (T8 with P10: the same) |
| capture pulses (review D2) | capture_count + 1 | exact for counts 0 to 3 on every scan flop | checks, P10 |
| shift IR drop, partition | within its 0.8% share (1.0% at 1.25x) | 0.062% VDD, 0.068% VSS; 0.078% and 0.085% at 1.25x | checks, P10 |
| shift IR drop, top | within its 1.6% share (2.0% at 1.25x) | 0.306% VDD, 0.308% VSS; 0.382% and 0.385% at 1.25x | checks, T35 |
| top IR drop (functional) | within 1.6% | sign-off 2.123% VDD, 2.147% VSS (T32: 2.126% and 2.150%); 1.174% and 1.204% at the partitions' pin landings (open, sign-off's partition model) | signoff, T35; `scripts/ir_landing.py` in checks, T35 |
| top setup and hold after the tree | met | flat timing on estimated wires: setup -0.9 ps (`func`), -8.1 ps (`capture`), hold +2.8 ps at the fast corner in every mode (open; T30: -0.4 and -8.4 ps) | stage checks, T35's tree (8333147) in T38's build |
| top setup and hold, routed | met | T35 with its ECO: setup -7.1 ps (`func`, 4 endpoints), -15.1 ps (`capture`, 13); hold -0.35 ps (`capture`, FF), -0.23 ps (`shift`, SS) (open; T38 without ECO changes: -12.4 and -18.4 ps setup, hold -23.1 ps; T32 without the ECO: -84.0 and -90.2 ps setup; T8: -200.5, -97.1 and -192.5 ps) | signoff, T35 and T38 |
| top timing on global routes after repair | within 60 ps to start detailed routing | setup -0.0 ps, hold +17.0 ps (slow) and +12.0 ps (fast) (T35: -0.1 ps; T32: -29.6 ps) | global routing stage, T38 (a9fd878) |
| top global route overflow | none | 0; 11 on the first route, 0 after its incremental repair, no clearing route; 17 long M3 and M5 guides of the southern partitions' header nets (T35: 2 after its repair, cleared by the 20-iteration route, 117 long guides) | global routing stage, T38 (a9fd878) |
| top port registers' clock skew | within 55.6 ps of the mean (125 ps in shift) | pass (T8: 155.0 ps in `func`, 189.6 ps in `shift`) | signoff (clocks), T30 and T32 |
| channel width between partitions | at most 12 um | 10.80 um horizontal arm; vertical arm 119.016 um (open, review D14) | floorplan, T32 |
| router violations, DRC, LVS | none | partition 0; top T35: 14 router violations after iteration 12, 2 after the ECO (M6 at `u_part2`'s east pin edge; open), DRC and LVS clean; T38: 2 after iteration 12 (M6 at `u_part2`'s east edge, the same class), DRC and LVS clean (T32: 1 violation) | P10 to P13; route and ECO stages and signoff, T35 and T38 |
| top pins over the slew limit | none | 42 at SS, worst 409.9 ps at `u_part3/hdr_data[89]` (open; T38 without ECO changes: 48, worst 405.1 ps; T32: 84; T8: 487) | signoff, T35 and T38 |

The IR drop of both workloads at both levels, at 1x and 1.25x, is tabled in
the specification (Layers and power).

## Release

No release has been made. Release 1.0 waits for a top that signs off, or for
the closure work to end with its misses listed; it will come from a clean
checkout with `make signoff` run once end to end, and `signoff run --record`
and `signoff run --release` at each level.
Plan its time: from an empty build folder the partition takes 23 minutes
to its views on twelve threads (P13), and the top 25 minutes to its global
route on twelve threads, 79 minutes of detailed routing on fourteen bounded
at iteration 7, and 9 minutes for its final layout and views (T30); the ECO stage took 22
minutes on T32's routed layout on fourteen threads (T33, attempt e).
Sign-off of the partition took 21 minutes on three threads (P13), and of the
top 31 minutes at `-j 10` (T30).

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

CI (`.ci/run`) passed in a fresh clone with an empty HOME at 1a88c5a (15
steps passed in 8 minutes on two cores) and at 49949b1 (15 steps in 6
minutes on eight cores); the commits after 49949b1 add a picture and change
the README and the run records. The figures above come from the runs and
commits named in each row; the documents describe the repository at its
latest commit.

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
on a bad input; a proof that the partition's surviving mutant is equivalent; the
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
The cure acts at the centre alone: the global placer keeps its cells out of
the clock controller's box and a 2 um ring round it, and the controller's
cells are spread over their box by their global positions
(`flow/clock_fence.tcl`). No 2 um tile round the fence then holds 85% cell
area or more (T26's placement: 6, up to 93%), the first global route
overflows 3 times, and a second repair round on global routes
(`ROUTE_REPAIR_ROUNDS = 2` at the top) ends at +1.3 ps of setup; the detailed
route fell to 118 violations after iteration 7 and stalls there (run record:
the clock controller's ring kept open, routed in detail).

Open, each with its figure in `signoff/pending`: the top's routed setup on
the multicast scheduler's loop, from the lanes' `served_q` through 27 cells
(about 1,005 ps) to `gen_choose`'s payload and row registers, whose clock
comes about 66 ps before the launch clock (T35 -7.1 ps with its ECO, T38
-12.4 ps routed; the ECO's repair of it read +9.8 ps on estimates and -15.4
ps once routed on T38, so the top's ECO now leaves setup as routed); hold
at ports, which the flow timed against a different reference register from
sign-off's (T35 -0.35 ps; the ECO now shifts the ports' minimum input delays
by the difference, `flow/port_hold.tcl`); the slew of the southern
partitions' header wires, which T35's global route took off M7 down the
side margins (42 pins; T38's global route keeps all but 17 on M7); the
router's last violations, M6 against a partition's obstruction at its east
edge from a via on the first M7 track outside it (T35 2, T38 2, and each of
T38's three ECO routes left 4 or more of the same class, so the stage kept
the routed layout); the flat timing of T35 (-23.5 ps, on the same header
wires); the tree stage's flat setup on estimated wires (-0.9 and -8.1 ps on
T35's tree); the vertical arm's width (119.016 um against 12 um, review
D14); the functional IR drop, where sign-off ties each partition's current
to one node at its pin middles (a 'tool:' row, 2.123% and 2.147% on T35;
`scripts/ir_landing.py` stands in and reads 1.174% and 1.204%); recorded
sign-off figures of the top. Closed by run T30: the port registers' clock
skew and insertion delay across the hierarchy on a routed layout. Closed by
run T32: the top's DRC in the judged rules and its LVS. Closed by P14: the
top's levels check.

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
its global route and fourteen from there, and T30 on twelve to its global
route and fourteen from there. `make checks` at the top reads sign-off's IR
result from `build/signoff/fls/ir`, where `make signoff` writes it; for a
sign-off run with its own `--out`, give that folder as `SIGNOFF_OUT`, as in
`make LEVEL=fls checks SIGNOFF_OUT=build/signoff_t33`. The landing figures
of T30 and T32 came from running `scripts/ir_landing.py` on their folders by
hand.
