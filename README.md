# Steatite-GAP

Steatite-GAP is the interframe-gap and train analyzer of a network test
analyzer chip. It measures every interframe gap on eight 400GBASE-R receive
ports at line rate, groups back-to-back frames into trains, writes one
128-bit record per train to a shared record stream, and keeps a 64-bin gap
histogram and twelve counters per port. It is built in ASAP7 at 1.05 GHz as
eight hardened `gap_port` partitions, each with a 256x128 record ring and a
64x64 histogram memory, in a top level `steatite_gap`.

![steatite_gap after routing](doc/images/steatite_gap.png)

The partition `gap_port` is signed off (SIGNOFF PASS, run r09). The top
level `steatite_gap` is **not signed off**: the V6 spacing of the via
stacks in its own grid is open, as listed in `signoff/pending` and below,
and every other check of its last sign-off run passed (run r11). The RTL is frozen (specification, section 9).

## Targets and results

The following table gives each target of the specification against the
figure measured and the run that gave it. Runs are recorded in `runs/`.
"Sign-off" figures come from the `signoff` command, "own check" figures from
`make checks`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition setup slack (SS, 5% OCV) | >= 0 at 0.952 ns | +40.9 ps | sign-off, r09 |
| Partition hold slack (FF) | >= 0 | +9.1 ps | sign-off, r09 |
| Top setup / hold slack (own paths) | >= 0 | +62.5 / +7.9 ps | sign-off, r11 |
| Flat setup / hold across the hierarchy | >= 0 | +38.9 / +7.1 ps | own check, r11 |
| Insertion delay, top clock pin to registers | <= 590 ps | 369 ps (SS) | own check, r11 |
| Skew across the hierarchy | <= 100 ps | 37 ps (SS) | own check, r11 |
| Insertion, skew within a partition | <= 350 ps, <= 80 ps | 178 ps, 21 ps (SS) | own check, r11 |
| Line rate, three boundaries a cycle | >= 400.04 Gb/s | 403.36 Gb/s | testbench, workload |
| PCS pins to ring write | <= 10 cycles | 8 cycles | testbench, workload |
| Partition utilization | 46% | 45.9% floorplan, 48.6% routed | r02, own check |
| Partition outline | near 2:1 | 1.29:1, the nearest that the upright ring allows | r03, specification 3.1 |
| Top channels | <= 12 um | 4.32 to 5.40 um | own check, r11 |
| SLVT share of cells | <= 35% | 5.7% partition, 12.2% top, 6.7% in all | own check, r11 |
| Partition static IR drop | <= 1.0% | 0.36% | sign-off, r09 |
| Top static IR drop | <= 2.0% | 1.57% | sign-off, r11 |
| Routing overflow, router violations | 0 | 0 and 0 at both levels | r09, r11 |
| DRC | no marker beyond a stock block's | partition 0; top 29,929 V6 spacing markers (open) | sign-off, r09, r11 |
| ECO A and ECO B added or moved cells | <= 1.5% | not started | open |

Memory timing views are typical only, so every figure that rests on a
memory path is an estimate. The partitions hold about 21,000 placed
instances each (19,818 cells and 1,120 taps) against an estimate of 26,000,
because the bin count stays at 64 to keep 16 memories (run r01). The top
holds 26,376 cells of its own against an estimate of 12,000, most of them
buffers (runs r06, r11).

## Status

Closed:

- Specification, interface and review table (`doc/`), reference models
  (`model/`), full-size RTL of both levels (`rtl/`), and the self-checking
  testbench (`tb/`), whose twelve runs pass at both levels.
- Synthesis, floorplan, placement, clock tree, routing, GDS and timing views
  of `gap_port`, signed off; the same through GDS for `steatite_gap`.
- RTL freeze, with the partition outline fixed at 114.264 x 88.290 um and the
  top die at 479.52 x 237.60 um.

Open (also in `signoff/pending`):

- The V6 spacing of the default via arrays in the top's M2 to M7 stacks
  (runs r07, r08, r11).
- ECO A and ECO B.
- The partition outline misses 2:1 (specification, section 3.1).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks at both levels, the partition's
flow through detailed placement with its constraint, memory and supply
checks, the floorplan and scan target check (and its failing case),
equivalence of the placed netlist with the RTL, and the early sign-off of
both levels. It takes about 25 minutes.

Other targets:

| Command | Result |
|---|---|
| `make place DESIGN=gap_port` | partition from RTL to detailed placement |
| `make final abstract DESIGN=gap_port` | partition to GDS, LEF and per-corner Liberty |
| `make final DESIGN=steatite_gap` | top level to GDS, from the partition's views |
| `make checks` | the project's own checks on both levels' final databases |
| `make checks-bad` | each own check on its failing input |
| `make signoff` | both levels from a clean checkout, the sign-off command on each, and the own checks |

Runs use eight threads (`THREADS`); results repeat exactly only at the same
thread count. Build output goes to `build/`, which may be a link to a
scratch folder.

## Tools

The sign-off command `signoff` (1.6d) judges the design and is needed for
`make ci` and `make signoff`. Synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are given in
`tools/README.rst`. Yosys, OpenROAD, OpenSTA, Verilator, KLayout and
Python 3.11 are used as installed, with the ASAP7 platform of
OpenROAD-flow-scripts.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and memory simulation models |
| `model/` | Python reference models and the case generator |
| `tests/cases/` | generated test cases and the checks' failing inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts and settings per level |
| `checks/` | the project's own checks beside sign-off |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and recorded sign-off figures |
