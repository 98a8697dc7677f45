# Quthing-FLS

Quthing-FLS is the cell forwarding lookup and link selection block of a 64-link
fabric element. It takes one 24-bit cell header from each of 64 links, looks up
where the cell may go, and picks the least-loaded eligible output link, or
returns the group bitmap of a multicast cell. Four hardened lookup partitions
(`fls_part`) sit in a 2x2 arrangement under a top level (`fls`) that owns the
load counters, the multicast table, configuration and link status. The block
runs at 900 MHz in the ASAP7 kit with 36 SRAM macros and shifts its scan chains
in four staggered slots of the test clock.

![Routed lookup partition, run P10](doc/images/fls_part_routed.png)

![Routed top, run T8, without its power grid; the partitions are drawn as their abstracts](doc/images/fls_routed.png)

The partition is signed off: `signoff run signoff/fls_part.toml` on the
layout of run P10 ends SIGNOFF PASS with 28 checks passed. The block as a
whole is **not signed off**. The top reached GDS in run T8, on P10's views.
Its full sign-off run passed 22 checks and failed eight (slack, electrical,
clocks, IR drop, routing, DRC, LVS and record), each now in
`signoff/pending` with its figure. Run T9 rebuilt the top's tree and
repaired timing on global routes, and was not routed in detail.

## Targets and results

Every row names the run that gave its figure. Run P10 (partition) ran from
the scan database of run P9 (2eedd62) at 8b3575d through routing and at
f8338e7 from the ECO stage on, with the RTL frozen at 10b38b1. Run T7 (top)
ran at 6a53b21 from synthesis to the tree, on P10's views; run T8 took T7's
placement through the tree stage and routing at b174e8c, with
`ROUTE_REPAIR=0 DETAILED_ROUTE_END_ITER=5`, the settings that 137d6c8
commits. T8's full sign-off run read its GDS as streamed again at 2c094be,
with the sign-off configuration of 73ccc04; its slack figures in shift mode
come from `--only slack` with the shift constraints of dcf5694. Run T9 took
T7's placement through scan, the tree and global routing at 20ba85a, and run
T11 took T9's scan database through the tree and global routing at dcf5694
with `CLOCK_REPEATER_UM=100`, the setting that b50e2d5 commits. Run T6
ran at b3573fe and 0cecdbb on P8's views. The bench figures come from CI at 55f7bde.
"Bench" is `signoff run --only lock,design,bench,mutants,coverage`;
"signoff" is the full `signoff run` of the level on the named run's layout;
"checks" is `make checks`, the project's own scripts. The `runs/` folder
holds a record for each run.

| target | specification | measured | source |
|---|---|---|---|
| headers accepted per cycle | 8.0 | 8.000 | bench, workload run |
| header to pick, no conflict | at most 9 cycles | 8 | bench, latency run |
| pick to every selector's levels | at most 7 cycles | 5 | bench, loop run |
| coverage, both levels | 90% of lines and branches | 100% and 100% | bench |
| mutants caught, partition | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | bench |
| mutants caught, top | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | bench |
| partition cells (synthesized) | about 24,000 (size check 72,000) | 23,876 (22,253 counted by the size check), 3,101 flops | signoff, P10 |
| top's own logic cells | about 16,000 (size check 48,000) | 40,674, 5,969 flops | `make LEVEL=fls synth`, T7 |
| partition setup and hold, every mode, both corners | met | setup +2.2 ps, hold +2.8 ps | signoff, P10 |
| partition slew, capacitance, clock slew | Liberty and SDC limits | pass, clock slew 45.6 ps (limit 60) | signoff, P10 |
| partition DRC, LVS, IR (functional) | clean, within 0.8% | pass, 0.434% VDD, 0.495% VSS | signoff, P10 |
| partition power | | 41.69 mW | signoff, P10 |
| partition utilization | 53% | 52.8% | checks, P10 |
| SLVT share | at most 32% | 18.0% partition, 9.2% top | checks, P10; placement, T7 |
| hold buffers | under 10% of cell area | 7.1% partition (3,343); top 6.0% (5,461) on T8's final layout, 7.3% (6,808) after T9's global routing | checks, P10 and T8; global routing stage, T9 |
| partition insertion delay | 255 ps budget | 193.6 to 229.0 ps, skew 35.3 ps | checks, P10 |
| insertion delay across the hierarchy | at most 595 ps, skew 100 ps | 411.1 to 834.5 ps at the top's clk flops, skew 423.4 ps, extracted (open); latest flop 752.0 ps after T11's tree on estimated wires | checks, T8; tree stage, T11 |
| scan chains | at most 400 flops | 16 of 193 or 194 in a partition; top 361 to 380 | scan stage, P10 and T8 |
| slot share of scan flops | at most 35% a test_clk edge | 25.17% (4,619 of 18,349 scan flops), every edge one slot | checks on the routed netlists, T8 with P10 |
| capture pulses (review D2) | capture_count + 1 | exact for counts 0 to 3 on every scan flop | checks, P10 |
| shift IR drop, partition | within its 0.8% share (1.0% at 1.25x) | 0.078% VDD, 0.085% VSS at 1.25x | checks, P10 |
| shift IR drop, top | within its 1.6% share (2.0% at 1.25x) | 0.380% VDD, 0.630% VSS at 1.25x, extracted | checks, T8 |
| top setup and hold | met | setup -200.5 ps (func), hold -46.3 ps (func, fast), -97.1 ps (capture, fast), -192.5 ps (shift, scan inputs) on the extracted layout (open); -61.3 ps and -6.1 ps on global routes after repair | signoff, T8; global routing stage, T9 |
| top flat timing across both levels | met | fails setup and hold in every mode, worst -219.9 ps setup (capture) | checks, T8 |
| top port registers' clock skew | within 55.6 ps of the mean (125 ps in shift) | 155.0 ps (func), 189.6 ps (shift) (open) | signoff, T8 |
| channel width between partitions | at most 12 um | 10.80 um horizontal arm; vertical arm 119.88 um (open) | floorplan, T8 |
| top global route overflow | none | 920 after repair (open); 1,212 in T8 | global routing stage, T9 and T8 |
| top GDS | | 193 MB with the four partitions' layouts, SRAMs as black boxes | final stage, T8 |
| router violations | none | 0 partition; top 98 after the router's iteration 5, read by sign-off as 129 rule violations and 3 shorted groups (open) | P10; signoff, T8 |
| top IR drop (functional) | within 1.6% | 2.10% VDD, 2.82% VSS (open) | signoff, T8 |
| top pins over the slew limit | none | 487 at SS on T8's extracted layout, which nothing repaired after the tree (open); T9's repair on global routes mended 122 | signoff, T8; global routing stage, T9 |

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, mutants and coverage of both levels, takes the partition
through global placement with the flow's own checks as errors, holds the
placed partition to the floorplan and scan targets, runs the four-state reset
check of the top RTL in Icarus (each of these two checks is also shown failing
on a bad input), and runs `signoff run --early` on both levels.

Other targets, each for `LEVEL=fls_part` (the default) or `LEVEL=fls`:

| target | does |
|---|---|
| `synth` `floorplan` `pdn` `place` `scan` `cts` `groute` `route` `eco` `final` | one flow stage, saved as a database under `build/LEVEL/` (`groute` is global routing with repair, `route` detailed routing) |
| `abstract` | LEF and slow, typical and fast Liberty views of the routed level, one corner a session |
| `handoff` | GDS, LEF, Liberty, netlist, SPEF, an SDC per mode and the scan chain description in `build/LEVEL/handoff/` |
| `checks` | the project's own checks on the final layout (below) |
| `signoff` | rebuilds both levels from a clean checkout, runs `signoff` at each level and the own checks |

Every stage reruns only when the content of its inputs or of the settings it
reads changes. A stage's scripts must not be edited while it runs: OpenSTA
reads a script one command at a time, so an edit stops the stage (run T7). The top
needs the partition's final layout and views, so build the partition first
(`make final abstract`, then `make LEVEL=fls final`). The `eco` stage
repairs slew, setup and hold on the extracted routed layout when run with
`ECO_REPAIR=1`, and otherwise passes the routed database through. Its
detailed route reroutes the whole layout (25 minutes for the partition's
first iteration on run P9), so both levels leave it off for now.

The project's own checks cover what `signoff` does not measure. Each is shown
failing on a bad input kept in `tests/cases/`.

| script | checks |
|---|---|
| `scripts/scan_shift_sim.sh` | flushes every chain, captures with the capture controller and compares with a reference, counts capture pulses at every scan flop and the scan flops that each `test_clk` edge clocks, writes the shift activity |
| `scripts/check_layout.tcl` | utilization, channel widths, SLVT share, hold-buffer area, insertion delay and skew at the flops |
| `scripts/flat_timing.sh` | flat timing of both levels' netlists and parasitics in sta, every mode at both corners, with insertion delay and skew |
| `scripts/shift_ir.sh` | static IR drop of the shift workload from the simulated activity, against each level's share |
| `scripts/reset_xcheck.sh` | no control output unknown after reset, in Icarus |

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

## Status

CI (`.ci/run`) passed in a fresh clone with an empty HOME at b50e2d5, with
10 steps passed in 13 min 8 s on four cores (and at dcf5694 in 10 min 54
s); the commits after it change documents and comments of the top's
settings only.

RTL freeze: the RTL is frozen at commit 10b38b1. From there on the RTL
changes only for a reason from a report, a review or a failing test, named
in the commit. The figures above come from the runs named in each row; the
documents describe the repository at its latest commit.

Closed: the specification, interface and design review; the reference model
and a bench of twelve runs that meets the throughput, latency and level-loop
targets with 100% line and branch coverage at both levels; the RTL of both
levels at full size, frozen; constraints for three modes at both levels; the
partition from synthesis to GDS and its hand-off views, with a full sign-off
run that ends SIGNOFF PASS (run P10); the scan chain description; the
project's own checks, each shown failing on a bad input; `make handoff`,
`make checks` and `make signoff`; the top to GDS (run T8), with a full
sign-off run and the top's own checks on its final layout.

T8's full sign-off run found two faults of the flow, both mended: the GDS
stream placed the two mirrored partitions one width to the west, because the
partition's LEF was passed by a relative path, and 220 scan-path crossings
had no entry. On T8 the scan shift simulation of the routed netlists, the
shift IR drop on extracted wires and the four-state reset check pass; the
layout check and flat timing fail on insertion, skew and timing. The shift
constraints now bound the capture count into the capture controllers and
leave the link status synchronizers' functional inputs untimed while
shifting (shift setup passes on T8).

Run T9 times every slot of the top to the latest partition, delays early
leaves and repairs on global routes: 920 overflows, -61.3 ps of setup and
-6.1 ps of hold on global routes, and slew repaired. Its detailed route was
down to 44 violations after iteration 7 (T8: 98 after iteration 5) and had
not ended at this commit, so T9 has no final layout. Its tree put the latest
flops at 880.7 ps, because repeaters every 40 um cost about 20 ps a stage.
With a repeater every 100 um, now the top's setting, run T11 reached the
partitions' pins 58 to 99 ps earlier and the latest flop at 752.0 ps, but
read worse timing on global routes after repair (-93.0 ps of setup, -33.0
ps of fast hold), from leaves that stay late in both trees.

Open, each with its figure in `signoff/pending`: the top's timing, slew,
port-register skew, IR drop, router violations (and the DRC and LVS markers
they cause) and global overflow; insertion delay and skew across the
hierarchy; the vertical arm's width (119.88 um against 12 um, review D14);
the top's size against the plan's estimate; recorded sign-off figures of the
top; and three surviving mutants that are judged equivalent without a formal
proof.

Weaknesses found on the way and not covered by a check: the intake arbiter
gives no per-link wait bound, and a bench probe saw links wait 260 to 290
cycles under a hot row with table writes (specification, Bank scheduling).
`runs/signoff.csv` holds P10's sign-off figures, written by `signoff run
--record`. Yosys gave the top between 40,644 and 40,804 cells in repeated
runs of the same RTL and synthesis script (40,674 in T6 and T7), so a
rebuild of the top may not repeat T8 exactly. T8's scan and tree stages ran
on two threads, its routing and final stages on fourteen; T9's tree on four
and its global routing on eight.

Where `signoff` itself could not serve the design, a row would start with
`tool:`; there is none.
