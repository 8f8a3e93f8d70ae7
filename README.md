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
macros instead of 16. Every level holds clusters of spare cells for changes
after the masks.

![steatite_gap after routing](doc/images/steatite_gap.png)

The routed top of release 1.3: eight partitions in two rows, the spine
between them with the top's own logic and spare clusters, PCS delay cells
along the south and north edges. The picture is written by
`make doc/images/steatite_gap.png DESIGN=steatite_gap`.

Release 1.3 adds spare cells at every level and a third revision `eco_c`,
made on the routed base partition in metal and vias alone. It was judged by
one `make signoff` in release mode from a clean checkout of commit 9738f67
with an empty build folder (run r34, `runs/r34_release.rst`). In that run
the sign-off command gave SIGNOFF PASS with the release bars at all ten
levels: the partitions and tops of `base`, `eco_a`, `eco_b`, `eco_c` and
`split`. The project's own checks passed for each revision apart from the
two listed misses, one in each product option: the base revisions'
partition outline is 1.29:1 against near 2:1, and the derivative holds 24
memory macros against 16 (section "Status"); for these two the run's
last line reads PROJECT SIGNOFF OPEN, as the release bars count listed
items as open. The hand-off views of every
revision passed, and each own check and view check failed on its bad
input. The layouts are byte for byte those of the earlier release attempt,
run r33 (`runs/r33_release.rst`), whose sign-off of two tops failed on the
table of recorded figures.

## Targets and results

Every figure below comes from run r34 (`runs/r34_release.rst`) unless its
source names another run: "sign-off" from the `signoff` command, "own check"
from `make checks`, "hand-off" from `make handoff-all`, "bench" from the
testbench inside sign-off, and "layout" from the flow's own logs. Slack is
at SS (setup) and FF (hold), with 5% OCV and extracted parasitics. The ECO
revisions' tops are the base top's layout with their own partitions.

| Target | Limit | base | eco_a | eco_b | eco_c | split | Source |
|---|---|---|---|---|---|---|---|
| Partition setup / hold slack at 0.952 ns | >= 0 | +86.8 / +9.3 ps | +40.2 / +9.3 ps | +61.2 / +9.3 ps | +82.8 / +9.3 ps | +94.8 / +9.3 ps | sign-off |
| Top setup / hold slack | >= 0 | +97.2 / +10.4 ps | +97.7 / +10.4 ps | +97.2 / +10.4 ps | +97.2 / +10.4 ps | +111.6 / +10.6 ps | sign-off |
| Flat setup / hold, top reference | >= 0 | +86.42 / +9.32 ps | +29.68 / +9.32 ps | +60.46 / +9.32 ps | +82.78 / +9.32 ps | +89.43 / +9.26 ps | own check |
| Flat setup / hold, PCS from its capturing registers | >= 0 | +86.42 / +9.32 ps | +29.68 / +9.32 ps | +60.46 / +9.32 ps | +82.78 / +9.32 ps | +89.43 / +9.26 ps | own check |
| PCS launch window at FF, around the reference | opens >= 15 ps early | -30.9 to +390.8 ps | -30.8 to +390.9 ps | -30.9 to +390.8 ps | -30.9 to +390.8 ps | -34.5 to +381.7 ps | own check |
| Insertion from the top clock pin | <= 590 ps | 398.1 ps (SS) | 398.1 ps (SS) | 398.1 ps (SS) | 398.1 ps (SS) | 436.2 ps (SS) | own check |
| Skew across the hierarchy | <= 100 ps | 36.6 ps (SS) | 36.5 ps (SS) | 36.6 ps (SS) | 36.6 ps (SS) | 55.8 ps (SS) | own check |
| Insertion, skew within a partition | <= 350, <= 80 ps | 180.3, 21.3 ps (SS) | 180.2, 21.2 ps (SS) | 180.3, 21.3 ps (SS) | 180.3, 21.3 ps (SS) | 176.4, 21.4 ps (SS) | own check |
| Clock slew, every clock pin, SS (whole block) | <= 90 ps | 68.8 ps | 68.8 ps | 68.8 ps | 68.8 ps | 81.1 ps | own check |
| Clock slew at register pins (TT) | <= 60 ps | 32.0 ps partition, 44.2 ps top | 32.0 ps partition, 44.2 ps top | 32.0 ps partition, 44.2 ps top | 32.0 ps partition, 44.2 ps top | 34.0 ps partition, 41.9 ps top | sign-off |
| Data transition at SS, partition / top | <= 160 ps | 95.2 / 128.7 ps | 97.2 / 128.7 ps | 100.2 / 128.7 ps | 109.9 / 128.7 ps | 121.4 / 112.3 ps | sign-off |
| Fanout, partition / top | <= 32 | 32 / 32 | 32 / 32 | 32 / 32 | 32 / 32 | 32 / 32 | sign-off |
| Views of the top against its GDS and its own timing | within 5 ps (30 ps bounded) | pass | pass | pass | pass | pass | hand-off |
| Hand-off IR drop with the workload, both levels (VDD / VSS) | <= 3% per rail | 1.12 / 1.14% | 1.12 / 1.14% | 1.12 / 1.14% | 1.12 / 1.14% | 1.17 / 1.02% | hand-off |
| Line rate, three boundaries a cycle | >= 400.04 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | bench |
| PCS pins to ring write | <= 10 cycles | 8 | 8 | 8 | 8 | 8 | bench |
| Partition utilization | 46% | 50.2% | 50.2% | 50.3% | 50.2% | 49.9% | own check |
| Partition outline | near 2:1 | 1.29:1 | 1.29:1 | 1.29:1 | 1.29:1 | 1.97:1 | own check (base open) |
| Memory macros in the block | 16 | 16 | 16 | 16 | 16 | 24 | own check (split open) |
| Top channels | <= 12 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | own check |
| SLVT share of cells, whole block | <= 35% | 5.9% | 5.9% | 5.9% | 5.9% | 6.1% | own check |
| Static IR drop, partition (VDD / VSS) | <= 1.0% | 0.36 / 0.36% | 0.36 / 0.36% | 0.36 / 0.36% | 0.36 / 0.36% | 0.36 / 0.36% | sign-off |
| Static IR drop, top (VDD / VSS) | <= 2.0% | 1.21 / 1.59% | 1.21 / 1.59% | 1.21 / 1.59% | 1.21 / 1.59% | 1.79 / 1.88% | sign-off |
| Static IR drop, both levels added | <= 3% per rail | 1.57 / 1.95% | 1.57 / 1.94% | 1.57 / 1.95% | 1.57 / 1.95% | 2.15 / 2.25% | sum of the two |
| Routing overflow, router violations, DRC | 0 | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | sign-off |
| Scan chains shifted through | all 34 | 34 | 34 | 34 | 34 | 34 | own check |
| Mutants caught, all / control | >= 85% / 70% | 93 / 85% partition, 90 / 100% top | 93 / 85% partition, 90 / 100% top | 97 / 85% partition, 90 / 100% top | 93 / 85% partition, 90 / 100% top | 93 / 85% partition, 90 / 100% top | sign-off |
| Tightest gcell at global route, partition / top (before, after repair) | <= 100% | 74, 70% / 96, 95% | 74, 70% / 96, 95% | 74, 70% / 96, 95% | 74, 70% / 96, 95% | 99, 95% / 93, 95% | layout (runs r28, r30) |
| ECO cells added plus moved | <= 315 | | 48 + 0 | 72 + 1 | 0 + 0 | | sign-off |
| Spare cells, clusters and cells | every level | 24, 432 partition; 7, 126 top | 24, 432 partition; 7, 126 top | 24, 432 partition; 7, 126 top | 7 taken: 4 OAI21, 1 OAI22, 1 AOI22, 1 NOR2 | 24, 432 partition; 8, 144 top | layout (runs r28, r31) |

ECO A added 48 cells and removed 7, ECO B added 72, moved 1 and removed 1,
against 315 (1.5% of the 21,016 cells before the spare cells); neither
resized a base cell. ECO C changed no cell at all: it took seven spare gates
and changed 35 pin connections and the wires of 32 nets. Memory timing views
are typical only, so every figure that rests on a memory path is an
estimate.

## Changes from release 1.2

- Every level holds spare cells: 24 clusters of 16 cells and two ties in
  each partition (432 cells, 46.54 um2, 1.5% of its cell area), 16 on a
  4 x 4 grid and two at each of four cones found by name, and clusters
  60 um apart along each top's spine (7 in the base top, 8 in the
  derivative's). Their flops are on ungated clock leaves and on the scan
  chains (specification, section 8.3; run r28).
- A third revision `eco_c` counts LONG_FRAMES above 1522 octets instead of
  1518. It is made on the routed base partition in metal and vias alone,
  on seven spare gates of two clusters: no cell is added, moved, removed or
  resized, 35 pins are connected again and 32 nets are routed again, and
  sign-off's frozen check keeps the base layers (specification, section
  8.4; runs r31 and r32).
- The base top's east end of the spine no longer crowds. The layout tool's
  crosstalk buffers, which no limit asks for, had put about 600 buffers
  there, and the top's placement density is now 0.30. Its tightest gcell
  at global route went from 137% to 95%, the derivative's top from 112% to
  95% and the derivative's partition, whose ring halves now stand 3 um
  below the north edge, from 111% to 95% (run r30).
- With the top clean, both partitions repair setup to a margin of 60 ps:
  the base partition's slack went from +29.8 to +86.8 ps, ECO A's from
  +19.1 to +40.2 ps and ECO B's from +14.5 to +61.2 ps (run r28). ECO A
  and ECO B were made again on the new base, with the patch's guard on new
  loads raised to 140 ps of slack.
- Every survivor that the design review gave as equivalent had a run of
  the equivalence tool against the clean RTL: 13 of 21 are proved, and the
  design review calls the reasons of the other 8 arguments (run r29).

## Status

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  reference models (`model/`), full-size RTL of both levels (`rtl/`), and
  the self-checking testbench (`tb/`).
- Layout of both levels to GDS in five revisions; ECO A and ECO B as
  scripted stages on the routed base partition, ECO C as a metal-only stage
  on its spare cells; the split-ring derivative at both levels; spare cells
  at every level; hand-off views of every level and revision, the whole
  block included (`make handoff-all`).
- No gcell above 100% at global route at any level (run r30).
- Release 1.3: SIGNOFF PASS at both levels of all five revisions in one
  `make signoff SIGNOFF_ARGS=--release` from a clean checkout (run r34).

Open and weaknesses:

- Base partition outline 1.29:1 against near 2:1: an upright 84 um ring
  sets the least core height at 46% utilization (specification, section
  3.1; `signoff/pending`). The derivative meets 2:1 (1.97:1) but holds 24
  memory macros against 16 (specification, section 10.5; `signoff/pending`).
  `make checks` prints `CHECKS OPEN` for each.
- Crosstalk is neither repaired at the tops nor analysed by sign-off. The
  layout tool's crosstalk buffers are off at the tops, since no limit of
  the specification asks for them and they filled the east end of the
  spine (run r30). The partitions keep them, and none were needed there.
- The top's hold slack fell from +15.0 to +10.4 ps at FF. Its worst paths
  run from the relay stations of the east column into the collector, which
  the crosstalk buffers had delayed (run r30).
- The derivative's partition reads 99% at its tightest gcell before the
  repair that follows global route, and 95% after it.
- ECO A's worst path is stage 6 of the gap measure (+40.2 ps at sign-off
  against +86.8 ps in the base). Neither ECO A nor ECO B takes a spare cell,
  since the patch script copies cones with new cells. ECO B moved one base
  adder by one site, which its frozen configuration lists.
- DRC ran on drawn samples of windows, as the sign-off command does. Windows
  outside the draws were not checked.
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
  does not count (run r19, design review section 4). Of the 21 survivors of
  all draws given as equivalent, the equivalence tool proved 13 against the
  clean RTL (run r29). The other 8, and the 2 not distinguishable within
  the specification, rest on argument. The seed 5 draw of the derivative's
  partition caught 25 of 30 (83.3%).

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
in 19.2 minutes on a clean clone of commit 9738f67 with an empty home
folder, while the derivative top's sign-off of run r34 shared the machine
(21.0 minutes on commit cc17513 beside four sign-off runs). The equivalence of ECO C's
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

`make signoff` took 212 minutes at `THREADS=8` (run r34); CI shared the
machine for the last 20 minutes of the derivative top's sign-off. Runs use eight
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
