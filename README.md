# Steatite-GAP

Steatite-GAP is the interframe-gap and train analyzer of a network test
analyzer chip. It measures every interframe gap on eight 400GBASE-R receive
ports at line rate, groups back-to-back frames into trains, writes one
128-bit record per train to a shared record stream, and keeps a 64-bin gap
histogram and twelve counters per port. It is built in ASAP7 at 1.05 GHz as
eight hardened `gap_port` partitions, each with a 256x128 record ring and a
64x64 histogram memory, in a top level `steatite_gap` of 479.52 x 237.60 um.

![steatite_gap after routing](doc/images/steatite_gap.png)

The routed top of run r18: eight partitions in two rows, the spine between
them with the top's own logic, PCS buffers along the south and north edges.
The picture is written by `make doc/images/steatite_gap.png DESIGN=steatite_gap`.

Release 1.0 was built and judged by one `make signoff` from a clean
checkout of commit 902b9e5 (run r18, `runs/r18_release.rst`). It gave
SIGNOFF PASS for `gap_port` and `steatite_gap` in each of the three
revisions `base`, `eco_a` and `eco_b`, and the project's own checks and the
hand-off views passed for each. One target of the specification is missed
and stays open, so not every target is met: the partition outline is 1.29:1
against near 2:1 (section "Status").

## Targets and results

Every figure below comes from run r18 (`runs/r18_release.rst`): "sign-off"
from the `signoff` command, "own check" from `make checks`, "bench" from
the testbench inside sign-off. Slack is at SS (setup) and FF (hold), with
5% OCV and extracted parasitics.

| Target | Limit | base | eco_a | eco_b | Source |
|---|---|---|---|---|---|
| Partition setup / hold slack at 0.952 ns | >= 0 | +40.9 / +9.1 ps | +40.0 / +9.1 ps | +31.6 / +9.1 ps | sign-off |
| Top setup / hold slack | >= 0 | +65.5 / +11.3 ps | +65.6 / +11.3 ps | +65.5 / +11.3 ps | sign-off |
| Flat setup / hold across the hierarchy | >= 0 | +40.6 / +9.1 ps | +39.6 / +9.1 ps | +31.4 / +9.1 ps | own check |
| Insertion from the top clock pin | <= 590 ps | 428.0 ps (SS) | 428.0 ps | 428.0 ps | own check |
| Skew across the hierarchy | <= 100 ps | 66.2 ps (SS) | 66.2 ps | 66.2 ps | own check |
| Insertion, skew within a partition | <= 350, <= 80 ps | 181.6, 22.4 ps (SS) | 181.7, 22.4 ps | 181.6, 22.4 ps | own check |
| Clock slew at register pins (TT) | <= 60 ps | 39.7 ps partition, 49.4 ps top | same | same | sign-off |
| Line rate, three boundaries a cycle | >= 400.04 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | bench |
| PCS pins to ring write | <= 10 cycles | 8 | 8 | 8 | bench |
| Partition utilization | 46% | 48.6% routed | 48.6% | 48.7% | own check |
| Partition outline | near 2:1 | 1.29:1 | 1.29:1 | 1.29:1 | own check (open) |
| Top channels | <= 12 um | 4.32 to 5.40 um | same | same | own check |
| SLVT share of cells, whole block | <= 35% | 6.2% | 6.2% | 6.2% | own check |
| Static IR drop, partition (VDD / VSS) | <= 1.0% | 0.36 / 0.36% | 0.36 / 0.36% | 0.36 / 0.36% | sign-off |
| Static IR drop, top (VDD / VSS) | <= 2.0% | 1.20 / 1.57% | 1.20 / 1.57% | 1.20 / 1.57% | sign-off |
| Static IR drop, both levels added | <= 3% per rail | 1.56 / 1.93% | 1.56 / 1.93% | 1.56 / 1.93% | sum of the two |
| Routing overflow, router violations, DRC | 0 | 0, 0, 0 at both levels | same | same | sign-off |
| Scan chains shifted through | all 34 | 34 (38,152 flops) | 34 | 34 | own check |
| Mutants caught, all / control | >= 85% / 70% | 93 / 85% partition, 90 / 95% top | 87 / 80%, 90 / 90% top | 97 / 85%, 87 / 95% top | sign-off |
| ECO cells added plus moved | <= 297 (1.5% of 19,818) | | 42 + 0 | 80 + 0 | sign-off |

The ECOs also removed cells (4 in `eco_a`, 2 in `eco_b`) and resized none.
ECO A left the train-state loop at +209.1 ps of slack at SS (the
specification reserves 95 ps); ECO B took the deviation path from +40.5 ps
to +25.5 ps (runs r13, r14). Memory timing views are typical only, so every
figure that rests on a memory path is an estimate.

## Status

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  reference models (`model/`), full-size RTL of both levels (`rtl/`), and
  the self-checking testbench (`tb/`).
- Layout of both levels to GDS, signed off in three revisions; ECO A and
  ECO B as scripted stages on the routed base partition; hand-off views of
  every level and revision (`make handoff-all`).

Open and weaknesses:

- Partition outline 1.29:1 against near 2:1: an upright 84 um ring sets
  the least core height at 46% utilization (specification, section 3.1;
  `signoff/pending`).
- DRC ran on a drawn sample of windows, as the sign-off command does: 231
  of the top's 1,152 and 36 of the partition's 108 in run r18. The other
  windows were not checked.
- The project's own clock slew check finds no clock-path slew limit in the
  SDCs and skips at every corner; clock slew is judged by sign-off alone.
- Flat hold inside the block has 9.1 ps of margin with the budgets counted
  from the top's own registers. The PCS blocks must launch within that of
  the insertion in the integration notes, section 4; counted from the mean
  over all registers, partitions 2 and 6 miss hold by 1.1 ps on six PCS
  inputs (run r18).
- The ECO A bench cannot reach record-field saturation, and its mutant
  score (87% / 80%) stands closest to the bars; the ECO A testbench patch
  leaves one unused expected-record computation.
- The cycle-level model's 17-bit wrap for ECO B is fixed only in
  `eco/eco_b/model.patch`.
- Hand-off: one extraction rules set serves all corners, the top has no
  LEF or Liberty of its own, and IR reports use default activity.
- Results repeat exactly only at the pinned thread count (`THREADS=8`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test; the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks at both levels; the benches of
both ECO revisions on their patched sources; a check that the committed
cases equal a new draw of their generators; the partition's flow through
detailed placement with its constraint, memory and supply checks; the
floorplan check (and its failing case); equivalence of the placed netlist
with the RTL; and the early sign-off of both levels. It passed in 20
minutes on a clean clone of commit 779af98.

Other targets:

| Command | Result |
|---|---|
| `make final abstract DESIGN=gap_port` | partition to GDS, LEF and per-corner Liberty |
| `make final DESIGN=steatite_gap` | top level to GDS, from the partition's views |
| `make eco REVISION=eco_a` | ECO A on the routed partition, and likewise `eco_b` |
| `make checks REVISION=base` | the project's own checks on a revision's final databases |
| `make checks-bad` | each own check on its failing input |
| `make handoff-all` | GDS, LEF, Liberty, netlists, SPEF, SDC and reports of every revision |
| `make signoff` | every level of every revision from a clean checkout, sign-off, own checks, hand-off |

`make signoff` took 88 minutes at `THREADS=8` (run r18). Runs use eight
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
