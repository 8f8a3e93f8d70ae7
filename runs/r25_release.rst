.. ------------------------------------------------------------------
.. r25_release.rst
.. Release 1.2 run: four revisions in release mode
.. ------------------------------------------------------------------

######################
r25: release 1.2 run
######################

The release run was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a
fresh clone of commit 75fb207 with an empty build folder. It built the base
partition to GDS and its views, the base top, the partitions of ECO A and
ECO B from the routed base database, and both levels of the split-ring
derivative. It then ran the sign-off command in release mode on the four
partitions side by side (three cores each) and on the four tops two at a
time (seven cores each), the project's own checks of each revision and on
their bad inputs, the hand-off views of each revision, and the view checks
of the base and the derivative on their bad inputs. It took 150.9
minutes of wall time (13:13:27 to 15:44:21 UTC). Draws of sign-off with
other seeds shared the machine meanwhile.

The final DEFs of the base partition, the base top and both ECO partitions
are byte for byte those of release 1.1 (run r21), and those of the
derivative are those of run r24, whose figures ``runs/signoff.csv`` holds.
Later commits change documents, tests outside the bench and a comment of the
derivative's top settings.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS gap_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gap_port_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gap_port_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gap_port_split: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS steatite_gap: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS steatite_gap_eco_a: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS steatite_gap_eco_b: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS steatite_gap_split: 31 passed; not applicable: frozen, antenna, faults
   base own checks: CHECKS OPEN: partition_outline_ratio
   eco_a own checks: CHECKS OPEN: partition_outline_ratio
   eco_b own checks: CHECKS OPEN: partition_outline_ratio
   split own checks: CHECKS OPEN: split_macro_count
   own checks on bad inputs: CHECKS BAD PASS: every own check fails on its bad input
   hand-off: HANDOFF PASS: base eco_a eco_b split
   hand-off view checks on bad inputs: HANDOFF BAD PASS: base split
   PROJECT SIGNOFF OPEN: partition_outline_ratio split_macro_count (signoff/pending)

The ``record`` check of each configuration compared the run's figures with
``runs/signoff.csv`` and passed, and ``levels`` found each top's partition
run passed on the same GDS and RTL. The project's verdict is open, not
passed, because of one own target in each product option: the base
revisions' outline (``partition_outline_ratio``) and the derivative's macro
count (``split_macro_count``), both in ``signoff/pending``. With
``--release`` those open items make ``make signoff`` return 1, as they must.

2. Figures of the derivative
============================

The base revisions' figures equal those of run r21, apart from the ECO B
top's mutant score, which rose from 87% to 90% with its overflow run (run
r22). The following table gives the derivative's figures beside the base's.
Slack is in ps, setup at SS and hold at FF, with 5% OCV.

=====================================================  =======================  =======================
Figure                                                 base                     split
=====================================================  =======================  =======================
partition setup / hold slack (sign-off)                +29.8 / +9.4             +42.4 / +5.8
top setup / hold slack (sign-off)                      +91.8 / +15.0            +56.9 / +16.4
flat setup / hold, top and capture reference           +29.77 / +9.44           +42.42 / +9.11
PCS window at FF, around the reference                 -35.9 to +388.2          -23.4 to +385.6
PCS hold at FF, balanced case                          +25.1                    +13.7
insertion, skew at SS, whole block                     412.6, 51.5              459.2, 66.6
insertion, skew at SS, partition alone                 172.7, 18.7              182.4, 21.5
clock slew at SS, every clock pin                      70.3                     78.7
data transition at SS, partition / top                 131.2 / 129.5            123.8 / 77.5
static drop, partition (VDD / VSS)                     0.36 / 0.36%             0.36 / 0.36%
static drop, top (VDD / VSS)                           1.20 / 1.58%             1.78 / 1.87%
hand-off drop with the workload, both levels           1.12 / 1.21%             1.15 / 1.07%
partition outline, ratio                               114.26 x 88.29, 1.29     141.48 x 71.82, 1.97
die                                                    479.52 x 237.60          588.38 x 204.66
memory macros                                          16                       24 (open)
mutants, partition / top (all, control)                93/85%, 90/100%          93/85%, 90/100%
=====================================================  =======================  =======================

The worst clock pin of the derivative at SS is the lower ring half's memory
gate in each partition, and at TT and FF the east tap of the top's tree.

3. Draws with seeds 5 and 6
===========================

Each derivative level was checked again with ``signoff run --only drc`` and
``--seed 5`` and ``--seed 6``, each with its own output folder, on the
layouts of run r24, which are those of this run. Every draw passed:

========================  ===========  ======================  ======================
Level                     Windows      Seed 5                  Seed 6
========================  ===========  ======================  ======================
``gap_port_split``        120          36 windows, no marker   36 windows, no marker
``steatite_gap_split``    1,239        248 windows, no marker  248 windows, no marker
========================  ===========  ======================  ======================

The mutant draws of seeds 5 and 6 of both derivative levels and the fate of
their survivors are in run r27. Windows outside the release draw and these
two were not checked.
