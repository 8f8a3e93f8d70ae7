.. ------------------------------------------------------------------
.. r24_split.rst
.. First build and sign-off of the split-ring derivative
.. ------------------------------------------------------------------

############################################
r24: The split-ring derivative, first build
############################################

The derivative ``split`` builds the record ring from two ``fakeram_256x64``
halves (specification, section 10). Both of its levels were built from
synthesis to GDS with eight threads on the first floorplan of the plan, the
partition in 1.5 minutes and the top in 5, and the partition's netlist, DEF
and views were judged at placement before the top was started. The base
partition was rebuilt with the extended macro, pin and grid scripts and gave
the same final DEF byte for byte as release run r21.

1. Placement
============

Synthesis derived a core of 258 rows by 2,577 sites from the derivative's
own cell area at 46%, and the flow keeps the 258 by 2,580 of the plan. Both
halves went to the north edge in R0 with the 8 um channel between them, the
histogram memory to the north-west in MY, the 397 PCS pins over the whole
south edge and the 173 others between the memories' halos on the north edge
(11.44 to 96.96 um). The placed netlist filled 46.8% of the core, and global
placement ended at an overflow of 0.10.

The floorplan check passed every target, and the three loops that the wider
core could stretch were read at placement with estimated wires against the
base partition's placement. The following lines come from an OpenROAD
session on each ``3_4_detail_place.odb`` with the func constraints.

.. code-block:: text

   base   encoder: slack 32.5 ps, 54 pins, 20 um between cells
   split  encoder: slack 31.7 ps, 51 pins, 24 um between cells
   base   open:    slack 474.3 ps (train-state loop into u_train_tracker.open)
   split  open:    slack 493.1 ps
   base   record:  slack 20.9 ps, record former to u_record_ring.stage_record
   split  record:  slack 9.4 ps, 54 pins, 24 um between cells

The boundary-encoder chain and the train-state loop kept their margins in
the wider, shallower band. The tightest path was the record former's octet
sum into the ring's staging register, with 11.5 ps less slack than in the
base. Its cells lie 24 um apart in all against 23 um in the base, so the
loss is not in the distance between them, and the path was not analysed
further. The layout picture shows the record logic in the channel and west of
the lower half. Global routing of the partition first overflowed 108 tracks
on 105 gcell edges and cleared them, but left 0.3% of the die above 100% of
what detailed routing can fill, the tightest gcell at 111% at (107.2, 67.3)
um, over the north end of the lower half, whose obstructions leave only M5
and M6 to the wires that cross it. The base partition's
tightest gcell was at 72%. Detailed routing cleared the spot with no
violation, and no path through it is among the worst, so the memories were
left where the plan put them. Lowering both halves a few rows would open that
crossing, which was not tried.
After the tree and repair the flow's own final report read +37.7 ps of setup
and +7.1 ps of hold, against +25.3 and +9.6 ps for the base partition in
its own final report.

2. Top
======

The top floorplan gave a die of 588.384 x 204.66 um with the base's
channels and spine. The trunk script placed 12 cells from the west pin to
the spine centre at 294.1 um and on to the four column taps at 75.1, 221.1,
367.1 and 513.1 um. Global routing first overflowed 415 tracks on 286 gcell
edges, cleared them in one extra iteration, and left its tightest gcell at
112% at (540.4, 83.2) um, the collector's end of the spine, as in the base.
Detailed routing ended with no violation, and the flow's final report read
+65.9 ps of setup, +16.0 ps of hold and 1.09% of static drop at typical.

3. Sign-off and checks
======================

The partition's first whole sign-off passed every check but ``record``,
which failed because ``runs/signoff.csv`` had no row for the new
configuration. The run with ``--record`` then wrote its figures. The own
checks ran with ``make checks REVISION=split DESIGN=gap_port_split`` on
parasitics of their own extraction.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed   (93.3% all, 85% control)
   PASS  drc          3 of 3 items passed   (36 of 120 windows)
   pass  clock slew/func/slow: 4913 pins, worst 79.3 ps at u_record_ring.u_sram.u_lower_gate.u_icg/GCLK, 0 over 90 ps
   pass  insertion/slow: 38013 registers, 405.8 to 469.4 ps from clk (limit 590)
   pass  skew/slow: 63.6 ps (limit 100)
   pass  window/fast: pcs* may launch from 29.2 ps before to 388.8 ps after the reference at 288.5 ps
   pass  gap_port_split/outline/aspect: 1.97:1, long edge south (target 1.8 to 2.2)
   open  steatite_gap_split/macros: 24 memory macros in 8 gap_port_split and the top (target 16)
   CHECKS OPEN: split_macro_count

The following table compares the derivative with the base of run r21.

=====================================  ==================  ==================
Figure                                 base (r21)          split (r24)
=====================================  ==================  ==================
partition outline                      114.26 x 88.29 um   141.48 x 71.82 um
partition ratio                        1.29:1              1.97:1
partition setup / hold (sign-off)      +29.8 / +9.4 ps     +42.4 / +5.8 ps
partition static drop                  0.36%               0.36%
partition power (workload)             15.4 mW             16.6 mW
die                                    479.52 x 237.60 um  588.38 x 204.66 um
flat setup / hold, top reference       +29.77 / +9.44 ps   +36.35 / +8.71 ps
insertion, skew at SS                  412.6, 51.5 ps      469.4, 63.6 ps
clock slew at SS, every clock pin      70.3 ps             79.3 ps
memory macros                          16                  24
=====================================  ==================  ==================

The worst clock pin is now the lower half's memory gate, an ICGx5 beside its
pin. Each half's gate drives one 25 fF pin, so the shared gate of case D1
of the design review was avoided.

The top was then judged with ``--record`` and every check but ``levels``,
which needs the partition's recorded whole run and was left to the release
run r25. Every other check passed:

.. code-block:: text

   SIGNOFF PARTIAL steatite_gap_split (not signed off): 29 passed; not applicable: frozen, antenna, faults, record; not run: levels
   figures: setup_slack_ns=0.056875 hold_slack_ns=0.016433 ir_drop_pct=1.87 clock_latency_ns=0.423 clock_skew_ns=0.062
   mutants: 90% all, 100% control; drc: 0 violations

The top's static drop of 1.87% is the closest figure to its limit (2.0%),
against 1.58% for the base top. Its grid keeps the base's straps and bump
pitch over a die 23% wider and 14% lower. Where the drop peaks was not
analysed.
