# Quthing-FLS

Quthing-FLS is the cell forwarding lookup and link selection block of a 64-link
fabric element. It takes one 24-bit cell header from each of 64 links, looks up
where the cell may go, and picks the least-loaded eligible output link, or
returns the group bitmap of a multicast cell. Four hardened lookup partitions
(`fls_part`) sit in a 2x2 arrangement under a top level (`fls`) that owns the
load counters, the multicast table, configuration and link status. The block
runs at 900 MHz in the ASAP7 kit with 36 SRAM macros and shifts its scan chains
in four staggered slots of the test clock.

![Routed lookup partition, run P8](doc/images/fls_part_routed.png)

The design is **not signed off**. The partition is routed to GDS (run P8,
pictured) and its full sign-off run ends SIGNOFF OPEN, with one slew miss
listed. The top has its scan chains and clock tree on the routed
partition's views (run T5), but its global route does not converge, so the
top has no GDS and no full sign-off run yet.

## Targets and results

Every row names the run that gave its figure. Run P8 (partition) ran with the
flow of fcfeb19 and the RTL before 10b38b1, which changes only
simulation-only assertion code; run T5 (top) ran at 1981cf4. The bench
figures come from CI at 1981cf4. "Bench" is
`signoff run --only lock,design,bench,mutants,coverage`; "signoff" is the
full `signoff run` of the level on the named run's layout; "checks" is
`make checks`, the project's own scripts. The `runs/` folder holds a record
for each run.

| target | specification | measured | source |
|---|---|---|---|
| headers accepted per cycle | 8.0 | 8.000 | bench, workload run |
| header to pick, no conflict | at most 9 cycles | 8 | bench, latency run |
| pick to every selector's levels | at most 7 cycles | 5 | bench, loop run |
| coverage, both levels | 90% of lines and branches | 100% and 100% | bench |
| mutants caught, partition | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | bench |
| mutants caught, top | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | bench |
| partition cells (synthesized) | about 24,000 (size check 72,000) | 24,105 (22,371 logic), 3,101 flops | signoff, P8 |
| top's own logic cells | about 16,000 (size check 48,000) | 40,666 (37,801 without buffers and ties), 5,969 flops | `make LEVEL=fls synth`, T5 |
| partition setup and hold, every mode, both corners | met | setup +12.0 ps, hold +3.9 ps | signoff, P8 |
| partition slew | 320 ps at the slow corner | 1 pin at 326 ps (open) | signoff, P8 |
| partition DRC, LVS, IR (functional) | clean, within 0.8% | pass | signoff, P8 |
| partition utilization | 53% | 52.6% | checks, P8 |
| SLVT share | at most 32% | 16.9% partition, 9.2% top | checks, P8; placement, T5 |
| hold buffers | under 10% of cell area | 6.7% partition (3,151); top 3.9% after the tree, with hold not yet met | checks, P8; tree stage, T5 |
| partition insertion delay | 255 ps budget | 191 to 230 ps, skew 38.8 ps | checks, P8 |
| insertion delay across the hierarchy | at most 595 ps, skew 100 ps | 77 to 672 ps at the top's flops after the tree, estimated wires (open) | tree stage, T5 |
| scan chains | at most 400 flops | 16 of 193 or 194 in a partition; top 361 to 380 | scan stage, P8 and T5 |
| slot share of scan flops | at most 35% a test_clk edge | 25.2% (4,619 of 18,349 scan flops), every edge one slot | `scripts/scan_shift_sim.sh` on the tree's netlist, T5 |
| capture pulses (review D2) | capture_count + 1 | exact for counts 0 to 3 on every scan flop | checks, P8 |
| shift IR drop, partition | within its 0.8% share (1.0% at 1.25x) | 0.112% VDD, 0.123% VSS at 1.25x | checks, P8 |
| shift IR drop, top | within its 1.6% share (2.0% at 1.25x) | 0.486% VDD, 0.680% VSS at 1.25x on the tree's database with estimated wires | `scripts/shift_ir.sh`, T5 |
| top setup and hold, routed | met | setup -28.7 ps, hold -110.4 ps after the tree, estimated wires; not routed (open) | tree stage, T5 |
| channel width between partitions | at most 12 um | 10.80 um horizontal arm; vertical arm 96.12 um (open) | checks |
| router violations | none | 0 partition, not routed top | P8, T5 |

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
| `synth` `floorplan` `pdn` `place` `scan` `cts` `route` `final` | one flow stage, saved as a database under `build/LEVEL/` |
| `abstract` | LEF and slow, typical and fast Liberty views of the routed level, one corner a session |
| `handoff` | GDS, LEF, Liberty, netlist, SPEF, an SDC per mode and the scan chain description in `build/LEVEL/handoff/` |
| `checks` | the project's own checks on the final layout (below) |
| `signoff` | rebuilds both levels from a clean checkout, runs `signoff` at each level and the own checks |

Every stage reruns only when the content of its inputs changes. The top
needs the partition's final layout and views, so build the partition first
(`make final abstract`, then `make LEVEL=fls final`).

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

RTL freeze: the RTL is frozen at commit 10b38b1. From there on the RTL
changes only for a reason from a report, a review or a failing test, named
in the commit.

Closed: the specification, interface and design review; the reference model
and a bench of twelve runs that meets the throughput, latency and level-loop
targets with 100% line and branch coverage at both levels; the RTL of both
levels at full size, frozen; constraints for three modes at both levels; the
partition from synthesis to GDS with a full sign-off run that ends SIGNOFF
OPEN (run P8); the top through scan and its clock tree (run T5); the scan
chain description; the project's own checks, each shown failing on a bad
input; `make handoff`, `make checks` and `make signoff`.

Open, each with its figure in `signoff/pending`: the partition's one slew
miss (326 ps at a scan output buffer against 320 ps), the vertical arm's
width, the top's size against the plan's estimate, and the surviving
mutants of both levels.

The top's own open items stand in `signoff/pending` too, with figures from the
tree stage of run T5: its global route overflows (149,811 resources, mostly
over the partitions and in the arms), so it has no detailed route, GDS or
full sign-off run in any mode; insertion delay reaches 672 ps against 595 ps,
because the trunk from the south-west corner and the lines to the partition
pins cost about 1 ps a micron; and setup (-28.7 ps) and hold (-110.4 ps) are
not met after the tree. Flat timing across the hierarchy and the top's shift
IR drop on extracted wires wait for the routed top.

The partition's layout (P8) was built before the last RTL commit, which
changes only assertion code that synthesis leaves out, and before the flow
edits of 1981cf4, so `make` rebuilds it from synthesis on. Yosys gave
the top between 40,644 and 40,804 cells in repeated runs of the same RTL
and synthesis script, so a rebuild of the top does not repeat T5 exactly.

Where `signoff` itself could not serve the design, a row would start with
`tool:`; there is none.
