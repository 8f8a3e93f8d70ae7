# Steatite-GAP

Steatite-GAP is the interframe-gap and train analyzer of a network test
analyzer chip. It measures every interframe gap on eight 400GBASE-R receive
ports at line rate, groups back-to-back frames into trains, writes one
128-bit record per train to a shared record stream, and keeps a 64-bin gap
histogram and twelve counters per port. It is built in ASAP7 at 1.05 GHz as
eight hardened `gap_port` partitions, each with a 256x128 record ring and a
64x64 histogram memory, in a top level `steatite_gap` of 479.52 x 237.60 um.
A derivative `split` builds each ring from two 256x64 halves, which gives
its partition `gap_port_split` the 2:1 outline at the price of 24 memory
macros instead of 16.

![steatite_gap after routing](doc/images/steatite_gap.png)

The routed top of run r25: eight partitions in two rows, the spine between
them with the top's own logic, PCS delay cells along the south and north
edges. The picture is written by `make doc/images/steatite_gap.png DESIGN=steatite_gap`.

Release 1.2 was built and judged by one `make signoff` in release mode from
a clean checkout of commit 75fb207 (run r25, `runs/r25_release.rst`). It
gave SIGNOFF PASS for both levels of each of the four revisions `base`,
`eco_a`, `eco_b` and `split`, with the release bars applied. The project's
own checks and the hand-off views passed for each revision. One target of
the specification is missed in each product option and stays open, so not
every target is met: the base revisions' partition outline is 1.29:1
against near 2:1, and the derivative holds 24 memory macros against 16.
`make checks` and the verdict of `make signoff` show both as open (section
"Status").

## Targets and results

Every figure below comes from run r25 (`runs/r25_release.rst`): "sign-off"
from the `signoff` command, "own check" from `make checks`, "hand-off" from
`make handoff-all`, and "bench" from the testbench inside sign-off. Slack is
at SS (setup) and FF (hold), with 5% OCV and extracted parasitics.

| Target | Limit | base | eco_a | eco_b | split | Source |
|---|---|---|---|---|---|---|
| Partition setup / hold slack at 0.952 ns | >= 0 | +29.8 / +9.4 ps | +19.1 / +9.4 ps | +14.5 / +9.4 ps | +42.4 / +5.8 ps | sign-off |
| Top setup / hold slack | >= 0 | +91.8 / +15.0 ps | +91.8 / +15.0 ps | +91.8 / +15.0 ps | +56.9 / +16.4 ps | sign-off |
| Flat setup / hold, top reference | >= 0 | +29.77 / +9.44 ps | +17.94 / +9.41 ps | +14.25 / +9.44 ps | +42.42 / +9.11 ps | own check |
| Flat setup / hold, PCS from its capturing registers | >= 0 | +29.77 / +9.44 ps | +17.94 / +9.41 ps | +14.25 / +9.44 ps | +42.42 / +9.11 ps | own check |
| PCS launch window at FF, around the reference | opens >= 15 ps early | -35.9 to +388.2 ps | -35.9 to +388.3 ps | -35.9 to +388.3 ps | -23.4 to +385.6 ps | own check |
| Insertion from the top clock pin | <= 590 ps | 412.6 ps (SS) | 412.6 ps (SS) | 412.6 ps (SS) | 459.2 ps (SS) | own check |
| Skew across the hierarchy | <= 100 ps | 51.5 ps (SS) | 51.5 ps (SS) | 51.5 ps (SS) | 66.6 ps (SS) | own check |
| Insertion, skew within a partition | <= 350, <= 80 ps | 172.7, 18.7 ps (SS) | 172.7, 18.7 ps (SS) | 172.8, 18.7 ps (SS) | 182.4, 21.5 ps (SS) | own check |
| Clock slew, every clock pin, SS (whole block) | <= 90 ps | 70.3 ps | 70.3 ps | 70.3 ps | 78.7 ps | own check |
| Clock slew at register pins (TT) | <= 60 ps | 36.6 ps partition, 46.5 ps top | 36.7 ps partition, 46.5 ps top | 36.6 ps partition, 46.5 ps top | 37.2 ps partition, 43.9 ps top | sign-off |
| Data transition at SS, partition / top | <= 160 ps | 131.2 / 129.5 ps | 131.2 / 129.5 ps | 131.2 / 129.5 ps | 123.8 / 77.5 ps | sign-off |
| Fanout, partition / top | <= 32 | 32 / 32 | 32 / 32 | 32 / 32 | 32 / 32 | sign-off |
| Views of the top against its GDS and its own timing | within 5 ps (30 ps bounded) | pass | pass | pass | pass | hand-off |
| Hand-off IR drop with the workload, both levels (VDD / VSS) | <= 3% per rail | 1.12 / 1.21% | 1.12 / 1.21% | 1.12 / 1.21% | 1.15 / 1.07% | hand-off |
| Line rate, three boundaries a cycle | >= 400.04 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | bench |
| PCS pins to ring write | <= 10 cycles | 8 | 8 | 8 | 8 | bench |
| Partition utilization | 46% | 49.7% | 49.7% | 49.7% | 49.1% | own check |
| Partition outline | near 2:1 | 1.29:1 | 1.29:1 | 1.29:1 | 1.97:1 | own check (base open) |
| Memory macros in the block | 16 | 16 | 16 | 16 | 24 | own check (split open) |
| Top channels | <= 12 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | own check |
| SLVT share of cells, whole block | <= 35% | 4.3% | 4.4% | 4.3% | 7.2% | own check |
| Static IR drop, partition (VDD / VSS) | <= 1.0% | 0.36 / 0.36% | 0.36 / 0.36% | 0.36 / 0.36% | 0.36 / 0.36% | sign-off |
| Static IR drop, top (VDD / VSS) | <= 2.0% | 1.20 / 1.58% | 1.20 / 1.58% | 1.20 / 1.58% | 1.78 / 1.87% | sign-off |
| Static IR drop, both levels added | <= 3% per rail | 1.56 / 1.94% | 1.56 / 1.93% | 1.56 / 1.94% | 2.14 / 2.24% | sum of the two |
| Routing overflow, router violations, DRC | 0 | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | sign-off |
| Scan chains shifted through | all 34 | 34 (38,152 flops) | 34 | 34 | 34 (38,152 flops) | own check |
| Mutants caught, all / control | >= 85% / 70% | 93 / 85% partition, 90 / 100% top | 93 / 85% partition, 90 / 100% top | 97 / 85% partition, 90 / 100% top | 93 / 85% partition, 90 / 100% top | sign-off |
| ECO cells added plus moved | <= 315 (1.5% of 21,016) | | 51 + 0 | 71 + 0 | | sign-off |

The base, `eco_a` and `eco_b` layouts are byte for byte those of release
1.1 (run r21), so their figures are unchanged; only the ECO B top's mutant
score rose, from 87% to 90%, with its overflow run. ECO A added 51 cells and
removed 7, and ECO B added 71 and removed 1, against 315 (1.5% of the base's
21,016); neither moved or resized a base cell. Memory timing views are
typical only, so every figure that rests on a memory path is an estimate.

## Changes from release 1.1

- The derivative `split` builds the record ring from two `fakeram_256x64`
  halves, each with its clock gate beside its clock pin, so that its
  partition `gap_port_split` is 141.48 x 71.82 um, 2:1 at 46%, and its top
  `steatite_gap_split` 588.38 x 204.66 um (specification, section 10). It
  is a second product option beside the base, with its own sign-off
  configurations, views and checks, and one listed miss: 24 memory macros
  against 16. The base, `eco_a` and `eco_b` build to the same layouts as in
  release 1.1.
- The macro, pin and grid scripts find each memory master from the flow
  settings and serve both ring organizations, and the floorplan check of CI
  reads the derivative's settings. CI adds the derivative's partition
  through placement, the early sign-off of both of its levels and the
  equivalence of its placed netlist.
- The ECO B bench keeps the overflow run with ECO B's expected results
  (run r22), and both ECO benches run the mixed case after their directed
  case in one run, since the bench may name several cases in a run (runs
  r22 and r26). `record_collector.sv:111` is now caught at the ECO B top.
- The unit tests at the counting limits cover the survivors of the
  derivative's mutant draws with seeds 5 and 6, each seen to fail on its
  mutant, and the design review gives a reason for the others (run r27).
- `make signoff` builds, signs off, checks and hands off the derivative
  beside the three base revisions, and runs the view checks of both tops on
  their bad inputs.
- The interface specification, section 8.1, states the exact cut of a
  histogram clear by drain slot, as the RTL makes it and the bench checks
  it, and the design review's run descriptions follow the bench.
- The partition's setup loss from release 1.0 to 1.1 was traced to the
  decoders' chains, which synthesis leaves alone and which the flow's repair
  never reached without a margin (run r23). The fix is known but not taken,
  because the top built on its views does not route clean (section "Status").

## Status

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  reference models (`model/`), full-size RTL of both levels (`rtl/`), and
  the self-checking testbench (`tb/`).
- Layout of both levels to GDS, signed off in four revisions with the
  release bars; ECO A and ECO B as scripted stages on the routed base
  partition; the split-ring derivative at both levels; hand-off views of
  every level and revision, the whole block included (`make handoff-all`).

Open and weaknesses:

- Base partition outline 1.29:1 against near 2:1: an upright 84 um ring
  sets the least core height at 46% utilization (specification, section
  3.1; `signoff/pending`). The derivative meets 2:1 (1.97:1) but holds 24
  memory macros against 16 (specification, section 10.5; `signoff/pending`).
  `make checks` prints `CHECKS OPEN` for each.
- Partition setup slack is +29.8 ps (ECO B +14.5 ps) against +40.9 ps in
  release 1.0. The cause is known: the bin decoders' adder chains, which
  synthesis leaves alone and which the flow's repair never reached without
  a setup margin (run r23). A margin of 60 ps gives +81.2 ps, but the top
  built on that partition's views did not route clean: its detailed route
  stalled at 24 to 121 spacing faults in a spot of about 600 slew repair
  buffers at the east end of the spine, which is 135 to 137% full at global
  route in both tops. The fix waits for that spot to be spread.
- The split partition's global route leaves 0.3% of the die above 100%,
  over the north end of the lower ring half (111%); detailed routing
  clears it (run r24). Its hold slack is +5.8 ps at FF, and its top's drop
  1.87% against 2.0%, the figures of the derivative nearest their limits.
- DRC ran on drawn samples of windows, as the sign-off command does: three
  draws of each base level (release 1.1, seeds 3 and 4) and of each
  derivative level (release 1.2, seeds 5 and 6), all clean. Windows outside
  the draws were not checked.
- The views of the tops cannot claim the top's clock reconvergence credit,
  so the record stream's output hold reads lower from them than in the
  top's own timing (integration notes, section 2).
- The cycle-level model's 17-bit wrap for ECO B is fixed only in
  `eco/eco_b/model.patch`.
- Hand-off: one extraction rules set serves all corners. Memory views are
  typical only.
- Results repeat exactly only at the pinned thread count (`THREADS=8`).
- Mutants: HIST_NOMINAL bits reach only the first bin decoder in the
  bench. Five survivors of the release draws need more events than a run
  holds and are caught only by `make check-mutant-tests`, which sign-off
  does not count (run r19, design review section 4). The derivative's draws
  of seeds 5 and 6 (run r27) left 20 survivors: 13 are caught only by `make
  check-mutant-tests`, and 7 are given as equivalent or not distinguishable
  within the specification. The seed 5 draw of the derivative's partition
  caught 25 of 30 (83.3%). Of the 21 survivors of all draws given as
  equivalent, the equivalence tool proved 13 against the clean RTL (run
  r29). The other 8, and the 2 not distinguishable within the
  specification, rest on argument.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test; the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks at both levels, side by side; the
benches of the three ECO revisions on their patched sources; a check that the
committed cases equal a new draw of their generators; the unit tests at the
counting limits against their mutants; the partition's flow through
detailed placement with its constraint, memory and supply checks; the
floorplan check (and its failing case); equivalence of the placed netlist
with the RTL; the early sign-off of both levels; and for the derivative,
its partition through placement with the same checks, the early sign-off
of both of its levels and the equivalence of its placed netlist. It passed
in 21.0 minutes on a clean clone of commit cc17513 with an empty home
folder, while sign-off runs shared the machine (12.0 minutes on an idle
machine for commit 272eb0b of release 1.2). The equivalence of ECO C's
mapped netlist needs the routed base partition, which CI does not build,
so it runs in `make eco REVISION=eco_c` and in `make signoff` only.

Other targets:

| Command | Result |
|---|---|
| `make final abstract DESIGN=gap_port` | partition to GDS, LEF and per-corner Liberty |
| `make final DESIGN=steatite_gap` | top level to GDS, from the partition's views |
| `make eco REVISION=eco_a` | ECO A on the routed partition, and likewise `eco_b`; `eco_c` is wired on the spare cells in metal alone |
| `make congestion-map DESIGN=steatite_gap` | the top's global route demand as a picture, from its routing guides |
| `make final abstract DESIGN=gap_port_split` | the derivative's partition, then `make final DESIGN=steatite_gap_split` for its top |
| `make checks REVISION=base` | the project's own checks on a revision's final databases (`REVISION=split DESIGN=gap_port_split` for the derivative) |
| `make checks-bad` | each own check on its failing input |
| `make check-mutant-tests` | unit tests at the counting limits, each against its mutant |
| `make check-mutant-equiv` | equivalence runs of the survivors given as equivalent against the clean RTL, about 50 minutes |
| `make handoff-all` | GDS, LEF, Liberty, netlists, SPEF, SDC and reports of every revision, the whole block included |
| `make handoff-bad-all` | each view check on its failing input, for the base and the derivative |
| `make signoff` | every level of every revision from a clean checkout, sign-off, own checks, hand-off |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars, where an open item fails |

`make signoff` took 151 minutes at `THREADS=8` (run r25), while other runs
shared the machine. Runs use eight
threads; results repeat exactly only at the same thread count. Build output
goes to `build/`, which may be a link to a scratch folder.

## Tools

The sign-off command `signoff` (1.6d) judges the design and is needed for
`make ci` and `make signoff`. Synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are given in
`tools/README.rst`. Yosys, OpenROAD, OpenSTA, Verilator, KLayout and
Python 3.11 are used as installed, and Z3 finds the fewest spare gates of
the ECO C mapping, with the ASAP7 platform of
OpenROAD-flow-scripts; ImageMagick cuts the specification's partition
picture (`doc/images/gap_port.png`).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and memory simulation models |
| `model/` | Python reference models and the case generator |
| `tests/cases/` | generated test cases and the checks' failing inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | layout, ECO and hand-off scripts and settings per level |
| `eco/` | the patches and cases of ECO A, ECO B and ECO C |
| `checks/` | the project's own checks beside sign-off |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and recorded sign-off figures |
