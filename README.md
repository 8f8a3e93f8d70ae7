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

The routed top of release 1.4: eight partitions in two rows, the spine
between them with the top's own logic and spare clusters, PCS delay cells
along the south and north edges. The picture is written by
`make doc/images/steatite_gap.png DESIGN=steatite_gap`.

Release 1.4 is the next stepping of the base. The histogram drain skips a
slot whose bin holds a pre-count of 36 or less, and the histogram memory's
read and write clocks are gated, so that each partition draws 9.86 mW
with the sustained workload against 15.52 mW in release 1.3, and the block
80.78 mW against 126.07 mW. Nothing changes at a port or register. A first
build signed off in run r37 (commit f82c189), but a later unit test found
that in it a read of a bin whose slot had just been skipped ended up to
three cycles sooner than in release 1.3 (design review, F5). Release 1.4 is
the build with that fixed. It was judged by one `make signoff` in release
mode from a clean checkout of commit 2ea3cb5 with an empty build folder
(run r40, `runs/r40_release.rst`), over the partitions and tops of `base`,
`eco_a`, `eco_b`, `eco_c` and `split`. In that run the sign-off command gave
SIGNOFF PASS with the release bars at all ten levels, power goals
included. The project's own checks passed for each revision apart from the
two listed misses, one in each product option: the base revisions'
partition outline is 1.29:1 against near 2:1, and the derivative holds 24
memory macros against 16 (section "Status"); for these two the run's last
line reads PROJECT SIGNOFF OPEN, as the release bars count listed items as
open. The hand-off views of every revision passed, and each own check and
view check failed on its bad input.

## Targets and results

Every figure below comes from the release run r40 (`runs/r40_release.rst`)
unless its source names another run: "sign-off" from the `signoff` command,
"own check" from `make checks`, "hand-off" from `make handoff-all`, "bench"
from the testbench inside sign-off, and "layout" from the flow's own logs.
Slack is at SS (setup) and FF (hold), with 5% OCV and extracted parasitics.
The ECO revisions' tops are the base top's layout with their own
partitions.

| Target | Limit | base | eco_a | eco_b | eco_c | split | Source |
|---|---|---|---|---|---|---|---|
| Power with the workload, partition / top, release 1.4 | <= 11.6 / 95.0 mW (split 12.4 / 101.7) | 9.86 / 80.78 mW | 9.84 / 80.65 mW | 9.86 / 80.78 mW | 9.86 / 80.78 mW | 11.13 / 90.91 mW | sign-off |
| Power with the workload, partition / top, release 1.3 | none then | 15.52 / 126.07 mW | 15.52 / 126.00 mW | 15.52 / 126.07 mW | 15.52 / 126.07 mW | 16.70 / 135.60 mW | sign-off (run r34) |
| Partition setup / hold slack at 0.952 ns | >= 0 | +82.3 / +8.7 ps | +82.3 / +8.7 ps | +68.0 / +8.7 ps | +72.3 / +8.7 ps | +81.5 / +9.0 ps | sign-off |
| Top setup / hold slack | >= 0 | +86.4 / +16.7 ps | +86.4 / +16.7 ps | +86.4 / +16.7 ps | +86.4 / +16.7 ps | +71.0 / +14.5 ps | sign-off |
| Flat setup / hold, top reference | >= 0 | +80.15 / +8.71 ps | +79.96 / +8.71 ps | +67.83 / +8.71 ps | +72.30 / +8.71 ps | +71.27 / +8.99 ps | own check |
| Flat setup / hold, PCS from its capturing registers | >= 0 | +80.15 / +8.71 ps | +79.96 / +8.71 ps | +67.83 / +8.71 ps | +72.30 / +8.71 ps | +71.27 / +8.99 ps | own check |
| PCS launch window at FF, around the reference | opens >= 15 ps early | -40.0 to +387.0 ps | -40.0 to +387.1 ps | -40.0 to +387.0 ps | -40.0 to +387.0 ps | -37.2 to +378.3 ps | own check |
| Insertion from the top clock pin | <= 590 ps | 423.4 ps (SS) | 423.4 ps (SS) | 423.4 ps (SS) | 423.4 ps (SS) | 441.1 ps (SS) | own check |
| Skew across the hierarchy | <= 100 ps | 63.6 ps (SS) | 63.5 ps (SS) | 63.5 ps (SS) | 63.6 ps (SS) | 58.8 ps (SS) | own check |
| Insertion, skew within a partition | <= 350, <= 80 ps | 172.8, 19.2 ps (SS) | 172.8, 19.2 ps (SS) | 172.8, 19.2 ps (SS) | 172.8, 19.2 ps (SS) | 171.1, 18.5 ps (SS) | own check |
| Clock slew, every clock pin, SS (whole block) | <= 90 ps | 68.8 ps | 68.8 ps | 68.8 ps | 68.8 ps | 80.6 ps | own check |
| Clock slew at register pins (TT) | <= 60 ps | 37.7 ps partition, 39.2 ps top | 37.7 ps partition, 39.2 ps top | 37.7 ps partition, 39.2 ps top | 37.7 ps partition, 39.2 ps top | 34.4 ps partition, 48.7 ps top | sign-off |
| Data transition at SS, partition / top | <= 160 ps | 95.2 / 128.4 ps | 96.3 / 128.4 ps | 106.2 / 128.4 ps | 95.2 / 128.4 ps | 117.1 / 115.5 ps | sign-off |
| Fanout, partition / top | <= 32 | 32 / 32 | 32 / 32 | 32 / 32 | 32 / 32 | 32 / 32 | sign-off |
| Views of the top against its GDS and its own timing | within 5 ps (30 ps bounded) | pass | pass | pass | pass | pass | hand-off |
| Hand-off IR drop with the workload, both levels (VDD / VSS) | <= 3% per rail | 0.99 / 0.88% | 0.99 / 0.88% | 0.99 / 0.88% | 0.99 / 0.88% | 1.08 / 1.03% | hand-off |
| Line rate, three boundaries a cycle | >= 400.04 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | bench |
| PCS pins to ring write | <= 10 cycles | 8 | 8 | 8 | 8 | 8 | bench |
| Partition utilization | 46% | 50.5% | 50.5% | 50.6% | 50.5% | 50.4% | own check |
| Partition outline | near 2:1 | 1.29:1 | 1.29:1 | 1.29:1 | 1.29:1 | 1.97:1 | own check (base open) |
| Memory macros in the block | 16 | 16 | 16 | 16 | 16 | 24 | own check (split open) |
| Top channels | <= 12 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | own check |
| SLVT share of cells, whole block | <= 35% | 3.3% | 3.3% | 3.3% | 3.3% | 6.4% | own check |
| Static IR drop, partition (VDD / VSS) | <= 1.0% | 0.11 / 0.12% | 0.11 / 0.12% | 0.11 / 0.12% | 0.11 / 0.12% | 0.12 / 0.11% | sign-off |
| Static IR drop, top (VDD / VSS) | <= 2.0% | 0.77 / 1.01% | 0.77 / 1.01% | 0.77 / 1.01% | 0.77 / 1.01% | 1.19 / 1.25% | sign-off |
| Static IR drop, both levels added | <= 3% per rail | 0.88 / 1.13% | 0.88 / 1.13% | 0.88 / 1.13% | 0.88 / 1.13% | 1.31 / 1.36% | sum of the two |
| Routing overflow, router violations, DRC | 0 | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | sign-off |
| Scan chains shifted through | all 34 | 34 | 34 | 34 | 34 | 34 | own check |
| Mutants caught, all / control | >= 85% / 70% | 93 / 90% partition, 90 / 90% top | 93 / 90% partition, 90 / 90% top | 97 / 90% partition, 90 / 95% top | 93 / 90% partition, 90 / 95% top | 93 / 90% partition, 90 / 90% top | sign-off |
| Tightest gcell at global route, partition / top (before, after repair) | <= 100% | 74, 74% / 93, 93% | 74, 74% / 93, 93% | 74, 74% / 93, 93% | 74, 74% / 93, 93% | 99, 99% / 94, 94% | layout (run r39) |
| ECO cells added plus moved | <= 315 | | 51 + 0 | 76 + 3 | 0 + 0 | | sign-off |
| Spare cells, clusters and cells | every level | 24, 432 partition; 7, 126 top | 24, 432 partition; 7, 126 top | 24, 432 partition; 7, 126 top | 7 taken: 2 OAI21, 1 OAI22, 2 AOI21, 1 AOI22, 1 INV | 24, 432 partition; 8, 144 top | layout (runs r28, r39) |

ECO A added 51 cells and removed 22, ECO B added 76, removed one and moved
three by one site in legalization, against 315 (1.5% of the 21,016 cells
before the spare cells); neither resized a base cell. ECO C changed no cell
at all: it took seven spare gates and changed 34 pin connections and the
wires of 29 nets. Memory timing views are typical
only, so every figure that rests on a memory path, and the memory power, is
an estimate.

## Changes from release 1.3

- The drain offers its slots as before, and skips the memory in a slot
  whose bin holds a pre-count of 36 or less when the slot is chosen,
  outside clear rounds and register reads. The threshold follows from the
  partition's own register bus, which allows a histogram read every 9
  cycles, so a round lasts at most 72 cycles and a skipped pre-count can
  gain at most 219 before it is taken (specification, section 5.6).
- The memory wrapper gates `rclk` and `wclk` on the slot's registered
  read and write enables, with `scan_en` as test enable. Both gates hang on
  the memory's early clock tap, not on the register leaves, so the memory
  stays clocked with its registers (run r36).
- A read of a bin waits for a skipped slot of that bin as for a drained
  one, so every read takes the slot that it took in release 1.3 (design
  review, F5; run r39).
- Power with the workload, from sign-off (runs r34 and r40):

  | Level | Release 1.3 | Release 1.4 | Goal |
  |---|---|---|---|
  | `gap_port` (and each ECO revision) | 15.52 mW | 9.84 to 9.86 mW | 11.6 mW |
  | `steatite_gap` (and each ECO revision) | 126.07 mW | 80.65 to 80.78 mW | 95.0 mW |
  | `gap_port_split` | 16.70 mW | 11.13 mW | 12.4 mW |
  | `steatite_gap_split` | 135.60 mW | 90.91 mW | 101.7 mW |

  In the base partition of run r36 the histogram memory's two clock pins
  fell from 5.65 to 0.025 mW, since the memory is now read in 0.44% of
  cycles. The
  largest groups are now the locked memory power (4.0 mW), the registers
  (3.88 mW) and the clock tree (1.48 mW); leakage is 0.29 mW, almost all of
  it in the memories' timing views. `make power-breakdown DESIGN=gap_port`
  gives the breakdown by group and by unit from a level's sign-off folder.
- A unit test drives the drain at the partition's fastest read rate, with a
  bin at the threshold and one above it, and checks every rising edge of
  both gated clocks against a model of the drain. Since run r38, 121 of
  its 297 register reads meet a bin that the drain has in flight or is
  about to choose. Sixteen mutants of the threshold, skip rule, gates
  and the read's wait are caught by it (`make check-mutant-tests`).
- The derivative's global route derates M6 by its supply straps' share
  (15%), which took its tightest gcell over the lower ring half from 113%
  to 99% (run r36).
- The top's placement density is 0.25, which took the east region's west
  edge from 102% to 93% at global route on the rebuilt partitions (run
  r39).
- ECO A, ECO B and ECO C were made again by their scripts on the new base:
  51 cells added, 76 added and 3 moved, and seven spare gates with no cell
  changed.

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
- No gcell above 100% at global route at any level (run r39).
- Power goals of release 1.4 met at both levels of every revision (run r40).
- Release 1.4: SIGNOFF PASS at both levels of all five revisions, power
  goals included, in one `make signoff SIGNOFF_ARGS=--release` from a clean
  checkout of commit 2ea3cb5 (run r40). The first build, commit f82c189,
  signed off in the same way in run r37.

Open and weaknesses:

- Base partition outline 1.29:1 against near 2:1: an upright 84 um ring
  sets the least core height at 46% utilization (specification, section
  3.1; `signoff/pending`). The derivative meets 2:1 (1.97:1) but holds 24
  memory macros against 16 (specification, section 10.5; `signoff/pending`).
  `make checks` prints `CHECKS OPEN` for each.
- Setup margin fell from release 1.3 at most levels: the base partition
  from +86.8 to +82.3 ps, ECO C from +82.8 to +72.3 ps and the derivative's
  partition from +94.8 to +81.5 ps, where the worst path is the third bin
  decoder's deviation as mapped on the changed netlist, and setup repair
  stops at its 60 ps margin wherever placement leaves it (run r36). The
  tops fell from +97.2 to +86.4 ps and from +111.6 to +71.0 ps (derivative),
  on scan inputs into the east partitions (`scan_in[30]` into `u_port7`,
  `scan_in[15]` into `u_port3`), strings of repair buffers along the spine
  that sign-off times in the functional mode, and in the derivative also
  on `rec_ready` into the collector (+76.1 ps) (run r39).
- Skew across the hierarchy rose from 36.6 ps in release 1.3 to 63.6 ps
  at SS (limit 100 ps). In run r36 the east column's tap tree came out one
  level deeper, and the tap balancing can only add delay. The top of run
  r40 was not read again for the cause.
- The derivative's partition reads 99% at its tightest gcell at global
  route, with M6 derated by its supply straps (runs r36 and r39).
- Behind its clock gates the histogram memory is clocked 22 ps later at SS
  than in release 1.3, inside its registers' window, and hold repair put
  11 more buffers on its inputs (run r36).
- Crosstalk is neither repaired at the tops nor analysed by sign-off. The
  layout tool's crosstalk buffers are off at the tops, since no limit of
  the specification asks for them and they filled the east end of the
  spine (run r30). The partitions keep them, and none were needed there.
- Neither ECO A nor ECO B takes a spare cell, since the patch script copies
  cones with new cells.
- DRC ran on drawn samples of windows, as the sign-off command does. Windows
  outside the draws were not checked.
- The views of the tops cannot claim the top's clock reconvergence credit,
  so the record stream's output hold reads lower from them than in the
  top's own timing (integration notes, section 2).
- The cycle-level model's 17-bit wrap for ECO B is fixed only in
  `eco/eco_b/model.patch`.
- Hand-off: one extraction rules set serves all corners. Memory views are
  typical only, so every figure on a memory path, and the memory power, is
  an estimate.
- Results repeat exactly only at the pinned thread count (`THREADS=8`).
- Mutants: HIST_NOMINAL bits reach only the first bin decoder in the
  bench. Survivors that need more events than a run holds are caught only
  by `make check-mutant-tests`, which sign-off does not count; two of the
  three new survivors of release 1.4 in the drain are among them (design
  review, section 4). Of the 22 survivors given as equivalent, the
  equivalence tool proved 15 on the release 1.4 RTL and gave no proof for
  7, whose reasons stay arguments (runs r38 and r39).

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
in 18.3 minutes on a clean clone of commit 9d77215 with an empty home
folder and the machine otherwise idle, and in 20.3 minutes on commit
2ea3cb5 while the layouts of release run r40 shared the machine. The equivalence of ECO C's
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
| `make check-mutant-tests` | unit tests at the counting limits and of the drain's skips and gated clocks, each against its mutants |
| `make power-breakdown DESIGN=gap_port` | power of a signed-off level by group and by unit, into `build/power/` |
| `make check-mutant-equiv` | equivalence runs of the survivors given as equivalent against the clean RTL, about 40 minutes |
| `make handoff-all` | GDS, LEF, Liberty, netlists, SPEF, SDC and reports of every revision, the whole block included |
| `make handoff-bad-all` | each view check on its failing input, for the base and the derivative |
| `make signoff` | every level of every revision from a clean checkout, sign-off, own checks, hand-off |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars, where an open item fails |

`make signoff` took 163 minutes at `THREADS=8` (run r40); CI shared the
machine for its first 20 minutes. Runs use eight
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
