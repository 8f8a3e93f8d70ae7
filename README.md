# Steatite-GAP

Steatite-GAP is the interframe-gap and train analyzer of a network test
analyzer chip. It measures every interframe gap on eight 400GBASE-R receive
ports at line rate, groups back-to-back frames into trains, writes one
128-bit record per train to a shared record stream, and keeps a 64-bin gap
histogram and twelve counters per port. It is built in ASAP7 at 1.05 GHz as
eight hardened `gap_port` partitions, each with a 256x128 record ring and a
64x64 histogram memory, in a top level `steatite_gap`.

![steatite_gap after routing](doc/images/steatite_gap.png)

The design is **not signed off yet**. The open items are listed in
`signoff/pending` and below.

## Targets and results

The following table gives each target of the specification against the
figure measured, with the run that gave it. Sign-off runs are those of the
`signoff` command; flow runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.05 GHz (0.952 ns) | met at SS, both levels | sign-off, `gap_port`; flow, `steatite_gap` |
| Partition setup slack, SS, 5% OCV | >= 0 | +18.2 ps | sign-off `gap_port` (r05) |
| Partition hold slack, FF | >= 0 | +8.1 ps | sign-off `gap_port` (r05) |
| Top setup / hold slack (own paths) | >= 0 | +80.0 / +11.0 ps | flow final report (r06) |
| Flat setup / hold across the hierarchy | >= 0 | +15.1 / +1.8 ps | own check, flat timing (r06) |
| Insertion delay, top pin to registers | <= 590 ps | 357 ps (SS) | own check, clock tree (r06) |
| Skew across the hierarchy | <= 100 ps | 44 ps (SS) | own check, clock tree (r06) |
| Insertion, skew within a partition | <= 350 ps, <= 80 ps | 168 ps, 19 ps (SS) | own check, clock tree (r05) |
| Line rate, three boundaries a cycle | >= 400.04 Gb/s | 403.36 Gb/s | testbench, workload |
| PCS pins to ring write | <= 10 cycles | 8 cycles | testbench, workload |
| Partition utilization | 46% | 45.9% floorplan, 48.6% routed | r02, own layout check |
| Partition outline | near 2:1 | 1.30:1 (nearest with an upright ring) | r03 |
| Top channels | <= 12 um | 4.32 to 5.40 um | own layout check (r06) |
| SLVT share of cells | <= 35% | 5.7% partition, 7.9% top | own layout check |
| Partition static IR drop | <= 1.0% | 0.62% | flow report (r05); sign-off `ir` passed |
| Top static IR drop | <= 2.0% | not measured by sign-off yet | open |
| Routing overflow, router violations | 0 | 0, 0 at both levels | r05, r06 |
| ECO A and ECO B added or moved cells | <= 1.5% | not started | open |

Memory timing views are typical only, so every figure that rests on a
memory path is an estimate.

## Status

Closed:

- Specification, interface and review table (`doc/`), reference models
  (`model/`), full-size RTL of both levels (`rtl/`), and the self-checking
  testbench (`tb/`), whose twelve runs pass at both levels.
- Synthesis, floorplan, placement, clock tree, routing, GDS and timing
  views of `gap_port`, and the same through GDS for `steatite_gap`.
- A full sign-off run of `gap_port` passed every check but `structure`
  (since mended), `mutants` (since raised to 27 of 30) and `record`.

Open:

- Full sign-off of `steatite_gap`, and a clean full run of `gap_port` after
  the last changes.
- RTL freeze, ECO A and ECO B.
- The partition outline misses the 2:1 target (see the specification,
  section 3.1).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the sign-off command's `lock`, `design`,
`bench` and `mutants` checks at both levels, the partition's flow through
detailed placement with its constraint, memory and supply checks, the
floorplan and scan target check (and its failing case), equivalence of the
placed netlist with the RTL, and the early sign-off of both levels.

Other targets:

| Command | Result |
|---|---|
| `make place DESIGN=gap_port` | partition from RTL to detailed placement |
| `make final abstract DESIGN=gap_port` | partition to GDS, LEF and per-corner Liberty |
| `make final DESIGN=steatite_gap` | top level to GDS, from the partition's views |
| `make checks` | the project's own checks on both levels' final databases |
| `make checks-bad` | each own check on its failing input |

Build output goes to `build/`, which may be a link to a scratch folder.

## Tools

The sign-off command `signoff` (1.6d) judges the design and is needed for
`make ci`. Synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are given in `tools/README.rst`. Yosys,
OpenROAD, OpenSTA, Verilator, KLayout and Python 3.11 are used as installed
with the ASAP7 platform of OpenROAD-flow-scripts.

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
| `runs/` | run table and run records |
