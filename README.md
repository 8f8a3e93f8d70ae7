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

The routed top of release 1.5: eight partitions in two rows, the spine
between them with the top's own logic and spare clusters, PCS delay cells
along the south and north edges. The picture is written by
`make doc/images/steatite_gap.png DESIGN=steatite_gap`.

Release 1.5 is release 1.4 with one fault of the register port mended. In
release 1.4 a core reset that fell while the core's acknowledge of an access
was on its way to `reg_clk` let `reg_ack` rise before the core had left
reset, so that a write could be acknowledged and then lost, or the next
access could take the acknowledge of a repeated one. The register side now
takes no acknowledge from the fall of `rst_n` until the core has left reset,
and executes the access that the reset cut once it has (interface
specification, section 8). The partitions are those of release 1.4, and both
tops were laid out again. Release 1.4's power recovery stands: each
partition draws 9.86 mW with the sustained workload against 15.52 mW in
release 1.3, and the block 80.68 mW against 126.07 mW. Every level of the
five revisions (`base`, `eco_a`, `eco_b`, `eco_c` and `split`) was signed
off again on the rebuilt layouts in run r41 (`runs/r41_register_crossing.rst`):
the sign-off command gave SIGNOFF PASS with the release bars at the five
tops, and SIGNOFF PASS at the five partitions, whose layouts and figures are
those of release 1.4. The project's own checks passed for each revision
apart from the two listed misses, one in each product option: the base
revisions' partition outline is 1.29:1 against near 2:1, and the derivative
holds 24 memory macros against 16 (section "Status"). The hand-off views of
every revision passed, and each own check and view check failed on its bad
input. Release 1.5 was then judged by one
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
110c630 (run r42, `runs/r42_release.rst`): SIGNOFF PASS at all ten levels,
with every final layout byte for byte that of run r41, and the project
verdict OPEN on the two pending rows alone.

## Targets and results

Every figure below comes from run r41 (`runs/r41_register_crossing.rst`)
unless its source names another run: "sign-off" from the `signoff` command,
"own check" from `make checks`, "hand-off" from `make handoff-all`, "bench"
from the testbench inside sign-off, and "layout" from the flow's own logs.
Slack is at SS (setup) and FF (hold), with 5% OCV and extracted parasitics.
The ECO revisions' tops are the base top's layout with their own
partitions.

| Target | Limit | base | eco_a | eco_b | eco_c | split | Source |
|---|---|---|---|---|---|---|---|
| Power with the workload, partition / top | <= 11.6 / 95.0 mW (split 12.4 / 101.7) | 9.86 / 80.68 mW | 9.84 / 80.55 mW | 9.86 / 80.68 mW | 9.86 / 80.68 mW | 11.13 / 90.93 mW | sign-off |
| Power with the workload, partition / top, release 1.3 | none then | 15.52 / 126.07 mW | 15.52 / 126.00 mW | 15.52 / 126.07 mW | 15.52 / 126.07 mW | 16.70 / 135.60 mW | sign-off (run r34) |
| Partition setup / hold slack at 0.952 ns | >= 0 | +82.3 / +8.7 ps | +82.3 / +8.7 ps | +68.0 / +8.7 ps | +72.3 / +8.7 ps | +81.5 / +9.0 ps | sign-off |
| Top setup / hold slack | >= 0 | +117.4 / +8.1 ps | +117.4 / +8.1 ps | +117.4 / +8.1 ps | +117.4 / +8.1 ps | +95.2 / +15.5 ps | sign-off |
| Flat setup / hold, top reference | >= 0 | +80.15 / +7.78 ps | +79.97 / +7.78 ps | +67.83 / +7.78 ps | +72.30 / +7.78 ps | +81.42 / +8.99 ps | own check |
| Flat setup / hold, PCS from its capturing registers | >= 0 | +80.15 / +7.78 ps | +79.97 / +7.78 ps | +67.83 / +7.78 ps | +72.30 / +7.78 ps | +81.42 / +8.99 ps | own check |
| PCS launch window at FF, around the reference | opens >= 15 ps early | -31.1 to +392.9 ps | -31.0 to +393.0 ps | -31.0 to +393.0 ps | -31.1 to +392.9 ps | -36.7 to +378.7 ps | own check |
| Insertion from the top clock pin | <= 590 ps | 398.8 ps (SS) | 398.8 ps (SS) | 398.8 ps (SS) | 398.8 ps (SS) | 447.4 ps (SS) | own check |
| Skew across the hierarchy | <= 100 ps | 40.4 ps (SS) | 40.3 ps (SS) | 40.3 ps (SS) | 40.4 ps (SS) | 61.9 ps (SS) | own check |
| Insertion, skew within a partition | <= 350, <= 80 ps | 172.8, 19.2 ps (SS) | 172.8, 19.2 ps (SS) | 172.8, 19.2 ps (SS) | 172.8, 19.2 ps (SS) | 171.1, 18.5 ps (SS) | own check |
| Clock slew, every clock pin, SS (whole block) | <= 90 ps | 68.8 ps | 68.8 ps | 68.8 ps | 68.8 ps | 80.6 ps | own check |
| Clock slew at register pins (TT) | <= 60 ps | 37.7 ps partition, 38.9 ps top | 37.7 ps partition, 38.9 ps top | 37.7 ps partition, 38.9 ps top | 37.7 ps partition, 38.9 ps top | 34.4 ps partition, 44.2 ps top | sign-off |
| Data transition at SS, partition / top | <= 160 ps | 95.2 / 134.4 ps | 96.3 / 134.4 ps | 106.2 / 134.4 ps | 95.2 / 134.4 ps | 117.1 / 149.0 ps | sign-off |
| Fanout, partition / top | <= 32 | 32 / 32 | 32 / 32 | 32 / 32 | 32 / 32 | 32 / 32 | sign-off |
| Views of the top against its GDS and its own timing | within 5 ps (30 ps bounded) | pass | pass | pass | pass | pass | hand-off |
| Hand-off IR drop with the workload, both levels (VDD / VSS) | <= 3% per rail | 0.98 / 0.96% | 0.98 / 0.96% | 0.98 / 0.96% | 0.98 / 0.96% | 1.07 / 0.77% | hand-off |
| Line rate, three boundaries a cycle | >= 400.04 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | 403.36 Gb/s | bench |
| PCS pins to ring write | <= 10 cycles | 8 | 8 | 8 | 8 | 8 | bench |
| Partition utilization | 46% | 50.5% | 50.5% | 50.6% | 50.5% | 50.4% | own check |
| Partition outline | near 2:1 | 1.29:1 | 1.29:1 | 1.29:1 | 1.29:1 | 1.97:1 | own check (base open) |
| Memory macros in the block | 16 | 16 | 16 | 16 | 16 | 24 | own check (split open) |
| Top channels | <= 12 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | 4.32 to 5.40 um | own check |
| SLVT share of cells, whole block | <= 35% | 3.3% | 3.4% | 3.3% | 3.3% | 6.4% | own check |
| Static IR drop, partition (VDD / VSS) | <= 1.0% | 0.11 / 0.12% | 0.11 / 0.12% | 0.11 / 0.12% | 0.11 / 0.12% | 0.12 / 0.11% | sign-off |
| Static IR drop, top (VDD / VSS) | <= 2.0% | 0.77 / 1.01% | 0.77 / 1.01% | 0.77 / 1.01% | 0.77 / 1.01% | 1.19 / 1.25% | sign-off |
| Static IR drop, both levels added | <= 3% per rail | 0.88 / 1.13% | 0.88 / 1.13% | 0.88 / 1.13% | 0.88 / 1.13% | 1.31 / 1.36% | sum of the two |
| Routing overflow, router violations, DRC | 0 | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | 0, 0, 0 at both levels | sign-off |
| Scan chains shifted through | all 34 | 34 | 34 | 34 | 34 | 34 | own check |
| Mutants caught, all / control | >= 85% / 70% | 93 / 90% partition, 90 / 90% top | 93 / 90% partition, 90 / 90% top (run r42; 85% in run r41) | 97 / 90% partition, 90 / 90% top | 93 / 90% partition, 90 / 90% top | 93 / 90% partition, 90 / 90% top | sign-off |
| Tightest gcell at global route, partition / top | <= 100% | 74% / 87% | 74% / 87% | 74% / 87% | 74% / 87% | 99% / 89% | layout |
| ECO cells added plus moved | <= 315 | | 51 + 0 | 76 + 3 | 0 + 0 | | sign-off |
| Spare cells, clusters and cells | every level | 24, 432 partition; 7, 126 top | 24, 432 partition; 7, 126 top | 24, 432 partition; 7, 126 top | 7 taken: 2 OAI21, 1 OAI22, 2 AOI21, 1 AOI22, 1 INV | 24, 432 partition; 8, 144 top | layout (runs r28, r39, r41) |

ECO A added 51 cells and removed 22, ECO B added 76, removed one and moved
three by one site in legalization, against 315 (1.5% of the 21,016 cells
before the spare cells); neither resized a base cell. ECO C changed no cell
at all: it took seven spare gates and changed 34 pin connections and the
wires of 29 nets. Memory timing views are typical
only, so every figure that rests on a memory path, and the memory power, is
an estimate.

## Changes from release 1.4

- The register side of the register port takes `rst_n` through a reset
  synchronizer of its own in `reg_clk` (`u_core_ready_sync`), which `rst_n`
  clears at once and which releases at the second `reg_clk` edge after its
  rise. While it is low no acknowledge is taken and the internal request
  stays high, so the core executes the access that the reset cut after E4
  and that execution acknowledges it. A `reg_ack` already high holds until
  `reg_req` falls, and a write acknowledged before the fall is not executed
  again (specification, sections 7.1 and 7.3).
- In mode `shift` `rst_n` reaches `reg_clk` flops through the test bypass,
  so it is bounded by `set_max_delay` as `reg_rst_n` is. The crossing
  configuration of every top names the new synchronizer.
- The testbench's register port monitor fails every rise of `reg_ack` from
  the fall of `rst_n` until E4, and a write acknowledged after the fall
  must hold after the reset. The `reset_sweep` run adds 8-cycle core
  resets falling in every `clk` cycle of a write of SCRATCH, and of a bin
  read followed at once by a read of ID, with the request in each quarter
  of a `clk` cycle. On the release 1.4 RTL that run fails with 179 errors:
  123 early acknowledges, 52 lost writes and 4 reads of ID that returned 0
  (run r41).
- Both tops were laid out again from the same scripts. The base top's
  setup reads +117.4 ps against +86.4 ps, its hold +8.1 ps against
  +16.7 ps, skew across the hierarchy 40.4 ps against 63.6 ps, and its
  tightest gcell at global route 87% against 93% (run r41).
- Documents: the reset edges of both levels, COUNTER_HI, the range of the
  `reg_clk` period and the case analysis of mode `shift`.

## Changes in release 1.4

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
- Power goals of release 1.4 met at both levels of every revision (runs r40
  and r41).
- Release 1.5: SIGNOFF PASS at both levels of all five revisions, power
  goals included, in one `make signoff SIGNOFF_ARGS=--release` from a clean
  checkout of commit 110c630 (run r42), on the layouts of run r41.
- Release 1.4: SIGNOFF PASS at both levels of all five revisions, power
  goals included, in one `make signoff SIGNOFF_ARGS=--release` from a clean
  checkout of commit 2ea3cb5 (run r40).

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
  derivative's top reads +95.2 ps against +111.6 ps in release 1.3, on
  `rec_ready` into the collector's priority mask, the base top's worst path
  too (+117.4 ps) (run r41).
- Skew across the hierarchy is 40.4 ps at SS (limit 100 ps) on the tops
  laid out again in run r41, against 63.6 ps in release 1.4 and 36.6 ps in
  release 1.3. The tops of run r41 were not read for the cause of the
  change.
- The register crossing's rule acts at the fall of `rst_n`, which is
  asynchronous to `reg_clk`. A fall within the setup and hold window of
  the `reg_clk` edge at which an acknowledge is taken can leave `reg_ack`
  and the internal request resolved apart, and then the access is executed
  again after E4 and the next access can take that acknowledge. No test
  reaches that window (run r41).
- The testbench's sweep of core resets over register accesses raises the
  request in four windows of 250 ps of the phase between the clocks, not
  at every phase. On the release 1.4 RTL it reached the case of an ID read
  taking a repeated read's acknowledge four times, and its bin read
  returns 0 whichever way the crossing behaves (run r41).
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
  7, whose reasons stay arguments (runs r38 and r39). The one of them in
  the register port was proved again on the release 1.5 RTL (run r41).
- The survivor of the ECO A top's draw in run r41, `break_later` stuck at
  0 in port 3 (`gap_measure.sv:236` under ECO A), is equivalent under ECO A
  and no test can catch it: a frame that ends in a later slot of a cycle is
  short, so the cycle that breaks the train there also closes it. The
  equivalence tool gave no answer on it within 900 s at three levels; a
  proof by temporal induction with the open tools shows the record
  former's outputs unchanged in every cycle (`make check-break-later`, and
  `make check-break-later-bad` on the base RTL, where the copies part;
  design review, section 4; run r42). The sign-off command counted it as a
  survivor in run r41 (85% of control mutants at the ECO A top) and set it
  aside by its own rule, without proof, in run r42 (90%).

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
in 30.5 minutes on a clean clone of commit 5c2ad33 with an empty home
folder, while the release run r42 shared the machine (18.3 minutes with the machine idle, on commit 9d77215). The
equivalence of ECO C's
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
| `make check-break-later` | proof by temporal induction that the ECO A survivor `break_later` stuck at 0 changes no record, about 3 minutes; `check-break-later-bad` runs it on the base RTL, where it must fail |
| `make handoff-all` | GDS, LEF, Liberty, netlists, SPEF, SDC and reports of every revision, the whole block included |
| `make handoff-bad-all` | each view check on its failing input, for the base and the derivative |
| `make signoff` | every level of every revision from a clean checkout, sign-off, own checks, hand-off |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars, where an open item fails |

`make signoff` took 163 minutes at `THREADS=8` in run r40, with CI
sharing the machine for its first 20 minutes, and 259 minutes in run r42,
with CI, equivalence runs and proofs sharing it for its first two hours. In run r41
five sign-off runs of tops side by side, with CI, used up the machine's
47 GB of memory and the kernel stopped two of them, which were run again.
`make signoff` runs two tops at a time. Runs use eight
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
