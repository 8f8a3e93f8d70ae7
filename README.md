# Steatite-GAP

Steatite-GAP is the interframe-gap and train analyzer of a network test
analyzer chip. It measures every interframe gap on eight 400GBASE-R receive
ports at line rate, groups back-to-back frames into trains, writes one
128-bit record per train to a shared record stream, and keeps a 64-bin gap
histogram and twelve counters per port. It is built in ASAP7 at 1.05 GHz as
eight hardened `gap_port` partitions, each with a 256x128 record ring and a
64x64 histogram memory, in a top level `steatite_gap` of 479.52 x 237.60 um.

![steatite_gap after routing](doc/images/steatite_gap.png)

The routed top of run r21: eight partitions in two rows, the spine between
them with the top's own logic, PCS delay cells along the south and north
edges. The picture is written by `make doc/images/steatite_gap.png DESIGN=steatite_gap`.

Release 1.1 was built and judged by one `make signoff` in release mode from
a clean checkout of commit c081251 (run r21, `runs/r21_release.rst`).
It gave SIGNOFF PASS for `gap_port` and `steatite_gap` in each of the three
revisions `base`, `eco_a` and `eco_b`, with the release bars applied. The
project's own checks and the hand-off views passed for each revision. One
target of the specification is missed and stays open, so not every target
is met: the partition outline is 1.29:1 against near 2:1, which `make
checks` and the verdict of `make signoff` show as open (section "Status").

## Targets and results

Every figure below comes from run r21 (`runs/r21_release.rst`): "sign-off"
from the `signoff` command, "own check" from `make checks`, "hand-off" from
`make handoff-all`, and "bench" from the testbench inside sign-off. Slack is
at SS (setup) and FF (hold), with 5% OCV and extracted parasitics.

| Target | Limit | base | eco_a | eco_b | Source |
|---|---|---|---|---|---|
| Partition setup / hold slack at 0.952 ns | >= 0 | +29.8 / +9.4 ps | +19.1 / +9.4 ps | +14.5 / +9.4 ps | sign-off |
| Top setup / hold slack | >= 0 | +91.8 / +15.0 ps | +91.8 / +15.0 ps | +91.8 / +15.0 ps | sign-off |
| Flat setup / hold, top reference | >= 0 | +29.77 / +9.44 ps | +17.94 / +9.41 ps | +14.25 / +9.44 ps | own check |
| Flat setup / hold, PCS from its capturing registers | >= 0 | +29.77 / +9.44 ps | +17.94 / +9.41 ps | +14.25 / +9.44 ps | own check |
| PCS launch window at FF, around the reference | opens >= 15 ps early | -35.9 to +388.2 ps | -35.9 to +388.3 ps | -35.9 to +388.3 ps | own check |
| Insertion from the top clock pin | <= 590 ps | 412.6 ps (SS) | 412.6 ps (SS) | 412.6 ps (SS) | own check |
| Skew across the hierarchy | <= 100 ps | 51.5 ps (SS) | 51.5 ps (SS) | 51.5 ps (SS) | own check |
| Insertion, skew within a partition | <= 350, <= 80 ps | 172.7, 18.7 ps (SS) | 172.7, 18.7 ps (SS) | 172.8, 18.7 ps (SS) | own check |
| Clock slew, every clock pin, SS (whole block) | <= 90 ps | 70.3 ps | 70.3 ps | 70.3 ps | own check |
| Clock slew at register pins (TT) | <= 60 ps | 36.6 ps partition, 46.5 ps top | 36.7 ps partition, 46.5 ps top | 36.6 ps partition, 46.5 ps top | sign-off |
| Data transition at SS, partition / top | <= 160 ps | 131.2 / 129.5 ps | 131.2 / 129.5 ps | 131.2 / 129.5 ps | sign-off |
| Fanout, partition / top | <= 32 | 32 / 32 | 32 / 32 | 32 / 32 | sign-off |
| Views of `steatite_gap` against the GDS and the top's timing | within 5 ps (30 ps bounded) | pass, 3.2 ps / 23.8 ps at most | pass | pass | hand-off |
| Hand-off IR drop with the workload, both levels (VDD / VSS) | <= 3% per rail | 1.12 / 1.21% | 1.12 / 1.21% | 1.12 / 1.21% | hand-off |
| Line rate, three boundaries a cycle | >= 400.04 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | bench |
| PCS pins to ring write | <= 10 cycles | 8 | 8 | 8 | bench |
| Partition utilization | 46% | 49.7% | 49.7% | 49.7% | own check |
| Partition outline | near 2:1 | 1.29:1 | 1.29:1 | 1.29:1 | own check (open) |
| Top channels | <= 12 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | own check |
| SLVT share of cells, whole block | <= 35% | 4.3% | 4.4% | 4.3% | own check |
| Static IR drop, partition (VDD / VSS) | <= 1.0% | 0.36 / 0.36% | 0.36 / 0.36% | 0.36 / 0.36% | sign-off |
| Static IR drop, top (VDD / VSS) | <= 2.0% | 1.20 / 1.58% | 1.20 / 1.58% | 1.20 / 1.58% | sign-off |
| Static IR drop, both levels added | <= 3% per rail | 1.56 / 1.94% | 1.56 / 1.93% | 1.56 / 1.94% | sum of the two |
| Routing overflow, router violations, DRC | 0 | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | sign-off |
| Scan chains shifted through | all 34 | 34 (38,152 flops) | 34 | 34 | own check |
| Mutants caught, all / control | >= 85% / 70% | 93 / 85% partition, 90 / 100% top | 93 / 85% partition, 90 / 100% top | 97 / 85% partition, 87 / 100% top | sign-off (release bench) |
| ECO cells added plus moved | <= 315 (1.5% of 21,016) | | 51 + 0 | 71 + 0 | sign-off |

ECO A added 51 cells and removed 7, and ECO B added 71 and removed 1,
against 315 (1.5% of the base's 21,016); neither moved or resized a base
cell. Memory timing views are typical only, so every figure that rests on a
memory path is an estimate.

## Changes from release 1.0

- Every mode's constraints of both levels set a data transition limit of
  160 ps, a clock path limit of 90 ps and a fanout limit of 32, derived in
  the specification, section 4.4. The top's clock gates are sized to ICGx3,
  the trunk's repeaters stand 100 um apart, and the ring's memory gate is an
  ICGx5, so that the clock path limit holds at SS. The project's clock slew
  check now measures at every pin of the clock network, at each corner and
  mode, and fails where a constraint sets no limit.
- Each PCS port meets a delay cell in the top's edge channel, and the flat
  timing check counts the PCS budgets both from the top's own registers and
  from the partition registers that capture the PCS (the balanced crossing).
  The PCS may launch from 35.9 ps before to 388.2 ps after the top's
  reference at FF (integration notes, section 4).
- `make handoff` builds a LEF abstract and Liberty views (three corners, two
  modes) of `steatite_gap`, checks them by use against the top's GDS and its
  own timing, and computes the hand-off IR drop from the workload's activity.
- Tests reach the mutants that no run reached: the bench clears every pair
  of port and bin, saturates a train of 64-octet frames and holds the
  snapshot through writes, and `make check-mutant-tests` runs unit tests at
  the counting limits, each against its mutant (design review, section 4).
- The ECO stage repairs the nets that a patch changes, since ECO B gave one
  register 40 loads.
- The outline check reports the missed aspect ratio as open under its
  pending row, and `make signoff` also runs the own checks and the view
  checks on their bad inputs.

Commits after the release add bench tests only (`tb/`, the unit tests at
the counting limits and their cases) and documents. The layouts, constraints
and scripts are those of the release. Their benches, coverage and mutants
are judged by CI, and their scores are in run r19. The gate-level runs of
sign-off have not been repeated with them.

## Status

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  reference models (`model/`), full-size RTL of both levels (`rtl/`), and
  the self-checking testbench (`tb/`).
- Layout of both levels to GDS, signed off in three revisions with the
  release bars; ECO A and ECO B as scripted stages on the routed base
  partition; hand-off views of every level and revision, the whole block
  included (`make handoff-all`).

Open and weaknesses:

- Partition outline 1.29:1 against near 2:1: an upright 84 um ring sets
  the least core height at 46% utilization (specification, section 3.1;
  `signoff/pending`). `make checks` prints `CHECKS OPEN` for it.
- DRC ran on drawn samples of windows, as the sign-off command does: the
  release draw and the draws of seeds 3 and 4 each covered 231 of the top's
  1,152 windows and 36 of the partition's 108, all clean. Windows outside
  the three draws were not checked.
- The views of `steatite_gap` cannot claim the top's clock reconvergence
  credit, so the record stream's output hold reads lower from them than in
  the top's own timing (integration notes, section 2).
- The cycle-level model's 17-bit wrap for ECO B is fixed only in
  `eco/eco_b/model.patch`.
- Hand-off: one extraction rules set serves all corners. Memory views are
  typical only.
- Results repeat exactly only at the pinned thread count (`THREADS=8`).
- Mutants: HIST_NOMINAL bits reach only the first bin decoder in the
  bench. Five survivors need more events than a run holds and are caught
  only by `make check-mutant-tests`, which sign-off does not count (run r19,
  design review section 4). Since run r22 the ECO B bench keeps `overflow`,
  which catches `record_collector.sv:111` at the ECO B top (27 of 30 and
  20 of 20 there, against 26 and 20 in r21). The split-ring derivative's
  draws of seeds 5 and 6 (run r27) left 20 survivors. Thirteen are caught
  only by `make check-mutant-tests`, and seven are equivalent or not
  distinguishable within the specification.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test; the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks at both levels, side by side; the
benches of both ECO revisions on their patched sources; a check that the
committed cases equal a new draw of their generators; the unit tests at the
counting limits against their mutants; the partition's flow through
detailed placement with its constraint, memory and supply checks; the
floorplan check (and its failing case); equivalence of the placed netlist
with the RTL; and the early sign-off of both levels. It passed in 14.9
minutes on a clean clone of commit 5a66762.

Other targets:

| Command | Result |
|---|---|
| `make final abstract DESIGN=gap_port` | partition to GDS, LEF and per-corner Liberty |
| `make final DESIGN=steatite_gap` | top level to GDS, from the partition's views |
| `make eco REVISION=eco_a` | ECO A on the routed partition, and likewise `eco_b` |
| `make checks REVISION=base` | the project's own checks on a revision's final databases |
| `make checks-bad` | each own check on its failing input |
| `make check-mutant-tests` | unit tests at the counting limits, each against its mutant |
| `make handoff-all` | GDS, LEF, Liberty, netlists, SPEF, SDC and reports of every revision, the whole block included |
| `make handoff-bad` | each view check on its failing input |
| `make signoff` | every level of every revision from a clean checkout, sign-off, own checks, hand-off |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars, where an open item fails |

`make signoff` took 109 minutes at `THREADS=8` (run r21), while other runs
shared the machine. Runs use eight
threads; results repeat exactly only at the same thread count. Build output
goes to `build/`, which may be a link to a scratch folder.

## Tools

The sign-off command `signoff` (1.6d) judges the design and is needed for
`make ci` and `make signoff`. Synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are given in
`tools/README.rst`. Yosys, OpenROAD, OpenSTA, Verilator, KLayout and
Python 3.11 are used as installed, with the ASAP7 platform of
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
| `eco/` | the patches and cases of ECO A and ECO B |
| `checks/` | the project's own checks beside sign-off |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and recorded sign-off figures |
