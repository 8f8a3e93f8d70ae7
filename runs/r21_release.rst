.. ------------------------------------------------------------------
.. r21_release.rst
.. Release 1.1 run: every level of every revision in release mode
.. ------------------------------------------------------------------

######################
r21: release 1.1 run
######################

The release run was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a
fresh clone of commit c081251 with an empty build folder. It built the base
partition to GDS and its views, the base top, and the partitions of ECO A
and ECO B from the routed base database. It then ran the sign-off command
in release mode on the three partitions side by side (five cores each) and
on the three tops two at a time (seven cores each), the project's own checks
of each revision and on their bad inputs, and the hand-off views of each
revision with their checks on their bad inputs. It took 109.2 minutes of
wall time (08:50:42 to 10:39:55 UTC). Other runs shared the machine
meanwhile, so the time is longer than an idle machine would take. The
hand-off views of the three revisions had been made in the same clone during
the top sign-offs, by ``make handoff-all`` at four threads, and ``make
signoff`` found them up to date. The final DEFs of both levels are
byte for byte those of the layouts signed off with ``--record`` in run r20,
so ``runs/signoff.csv`` describes these layouts.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS gap_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gap_port_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gap_port_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS steatite_gap: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS steatite_gap_eco_a: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS steatite_gap_eco_b: 31 passed; not applicable: frozen, antenna, faults
   base own checks: CHECKS OPEN: partition_outline_ratio
   eco_a own checks: CHECKS OPEN: partition_outline_ratio
   eco_b own checks: CHECKS OPEN: partition_outline_ratio
   own checks on bad inputs: CHECKS BAD PASS: every own check fails on its bad input
   hand-off: HANDOFF PASS: base eco_a eco_b
   hand-off view checks on bad inputs: HANDOFF BAD PASS: every view check fails on its bad input
   PROJECT SIGNOFF OPEN: partition_outline_ratio (signoff/pending)

The ``record`` check of each configuration compared the run's figures with
``runs/signoff.csv`` and passed. In release mode an open item fails, and no
row of ``signoff/pending`` names a check of the sign-off command. The project's verdict is open, not passed, because its own
outline check misses the near 2:1 target, listed as
``partition_outline_ratio`` in ``signoff/pending``. With ``--release``, that
open item makes ``make signoff`` return 1, as it must.

2. Figures
==========

The following table gives the main figures of each configuration from its
report and from the project's checks. Slack is in ps, setup at SS and hold
at FF, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - base
     - ``eco_a``
     - ``eco_b``
   * - Partition setup / hold slack at 0.952 ns (>= 0)
     - +29.8 / +9.4 ps
     - +19.1 / +9.4 ps
     - +14.5 / +9.4 ps
   * - Top setup / hold slack (>= 0)
     - +91.8 / +15.0 ps
     - +91.8 / +15.0 ps
     - +91.8 / +15.0 ps
   * - Flat setup / hold, top reference (>= 0)
     - +29.77 / +9.44 ps
     - +17.94 / +9.41 ps
     - +14.25 / +9.44 ps
   * - Flat setup / hold, PCS from its capturing registers (>= 0)
     - +29.77 / +9.44 ps
     - +17.94 / +9.41 ps
     - +14.25 / +9.44 ps
   * - PCS launch window at FF, around the reference (opens >= 15 ps early)
     - -35.9 to +388.2 ps
     - -35.9 to +388.3 ps
     - -35.9 to +388.3 ps
   * - Insertion from the top clock pin (<= 590 ps)
     - 412.6 ps (SS)
     - 412.6 ps (SS)
     - 412.6 ps (SS)
   * - Skew across the hierarchy (<= 100 ps)
     - 51.5 ps (SS)
     - 51.5 ps (SS)
     - 51.5 ps (SS)
   * - Insertion, skew within a partition (<= 350, <= 80 ps)
     - 172.7, 18.7 ps (SS)
     - 172.7, 18.7 ps (SS)
     - 172.8, 18.7 ps (SS)
   * - Clock slew, every clock pin, SS (whole block) (<= 90 ps)
     - 70.3 ps
     - 70.3 ps
     - 70.3 ps
   * - Clock slew at register pins (TT) (<= 60 ps)
     - 36.6 ps partition, 46.5 ps top
     - 36.7 ps partition, 46.5 ps top
     - 36.6 ps partition, 46.5 ps top
   * - Data transition at SS, partition / top (<= 160 ps)
     - 131.2 / 129.5 ps
     - 131.2 / 129.5 ps
     - 131.2 / 129.5 ps
   * - Fanout, partition / top (<= 32)
     - 32 / 32
     - 32 / 32
     - 32 / 32
   * - Line rate, three boundaries a cycle (>= 400.04 Gb/s)
     - 403.36 Gb/s
     - 403.36 Gb/s
     - 403.36 Gb/s
   * - PCS pins to ring write (<= 10 cycles)
     - 8
     - 8
     - 8
   * - Partition utilization (46%)
     - 49.7%
     - 49.7%
     - 49.7%
   * - Partition outline (near 2:1)
     - 1.29:1
     - 1.29:1
     - 1.29:1
   * - Top channels (<= 12 um)
     - 4.32 to 5.40 um
     - 4.32 to 5.40 um
     - 4.32 to 5.40 um
   * - SLVT share of cells, whole block (<= 35%)
     - 4.3%
     - 4.4%
     - 4.3%
   * - Static IR drop, partition (VDD / VSS) (<= 1.0%)
     - 0.36 / 0.36%
     - 0.36 / 0.36%
     - 0.36 / 0.36%
   * - Static IR drop, top (VDD / VSS) (<= 2.0%)
     - 1.20 / 1.58%
     - 1.20 / 1.58%
     - 1.20 / 1.58%
   * - Static IR drop, both levels added (<= 3% per rail)
     - 1.56 / 1.94%
     - 1.56 / 1.93%
     - 1.56 / 1.94%
   * - Routing overflow, router violations, DRC (0)
     - 0, 0, 0 at both levels
     - 0, 0, 0 at both levels
     - 0, 0, 0 at both levels
   * - Scan chains shifted through (all 34)
     - 34 (38,152 flops)
     - 34
     - 34
   * - Mutants caught, all / control (>= 85% / 70%)
     - 93 / 85% partition, 90 / 100% top
     - 93 / 85% partition, 90 / 100% top
     - 97 / 85% partition, 87 / 100% top
   * - ECO cells added plus moved (<= 315 (1.5% of 21,016))
     - n/a
     - 51 + 0
     - 71 + 0

3. Transitions
==============

The project's clock slew check read the slew at every pin of the clock
network, and the worst data transition beside it, at each corner and mode.
Both modes gave the same figures. The following table gives them for the
base revision, in ps, with the clock path limit of 90 ps and the data limit
of 160 ps.

=========================  =============  =============  =============
Level, pins                SS             TT             FF
=========================  =============  =============  =============
partition, clock           70.3           46.9           34.5
partition, data            131.2          87.4           65.7
whole block, clock         70.3           46.9           47.3
whole block, data          131.2          87.4           65.7
=========================  =============  =============  =============

The worst clock pin at SS and TT is the ring memory's clock gate output in
each partition; at FF it is a register clock pin of the record collector at
the top. The ECO revisions gave the same figures to 0.1 ps. Sign-off read
129.5 ps of data transition at SS at the top, 131.2 ps in the partition, and
a fanout of 32 at most at both levels.

4. Draws with seeds 3 and 4
===========================

Each level's layout was checked again with ``signoff run --only drc --seed
3`` and ``--seed 4``, each with its own output folder. The DEFs are those of
this run, so the draws apply to it. Every draw passed:

=====================  ===========  ======================  ======================
Level                  Windows      Seed 3                  Seed 4
=====================  ===========  ======================  ======================
``gap_port``           36 of 108    pass, 534 s             pass, 548 s
``steatite_gap``       231 of 1152  pass, 2880 s            pass, 2838 s
=====================  ===========  ======================  ======================

The mutants of seeds 3 and 4 are recorded in run r19 and answered in the
design review, section 4. Windows outside the three draws of each level
(the release draw and seeds 3 and 4) were not checked.
