.. ------------------------------------------------------------------
.. r34_release.rst
.. Release 1.3 run, repeated: five revisions in release mode
.. ------------------------------------------------------------------

####################################
r34: release 1.3 run, second attempt
####################################

The release run was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a
fresh clone of commit 9738f67 with an empty build folder, with no other run
on the machine. Commit 9738f67 differs from commit b74bb7b of run r33 in
``runs/signoff.csv`` (the ECO count goal of ``eco_a``, ``eco_b`` and
``eco_c`` and the tops' power counted with their partitions, as a whole
run counts it), in documents, and in the equivalence runs of the mutant
survivors (run r29), which ``make signoff`` does not run; no design,
constraint or layout file changed. The run built the base partition with its spare cells, the base
top, the partitions of ECO A, ECO B and ECO C from the routed base
database, and both levels of the split-ring derivative. It then ran the
sign-off command in release mode on the five partitions, four side by side
(three cores each), on the five tops two at a time (seven cores each), the
project's own checks of each revision and on their bad inputs, the hand-off
views of each revision, and the view checks of the base and the derivative
on their bad inputs. It took 212.2 minutes of wall time (23:55:38 to
03:27:51 UTC).

Every final DEF is byte for byte that of run r33 and of the builds whose
figures ``runs/signoff.csv`` holds (runs r28, r30 and r31); the files
compared are the seven routed layouts ``final.def`` of the five partitions
and the two tops.

1. Verdicts
===========

The last lines of the run, in its own order:

.. code-block:: text

   base gap_port: SIGNOFF PASS gap_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   base steatite_gap: SIGNOFF PASS steatite_gap: 31 passed; not applicable: frozen, antenna, faults
   base own checks: CHECKS OPEN: partition_outline_ratio
   eco_a gap_port: SIGNOFF PASS gap_port_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_a steatite_gap: SIGNOFF PASS steatite_gap_eco_a: 31 passed; not applicable: frozen, antenna, faults
   eco_a own checks: CHECKS OPEN: partition_outline_ratio
   eco_b gap_port: SIGNOFF PASS gap_port_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_b steatite_gap: SIGNOFF PASS steatite_gap_eco_b: 31 passed; not applicable: frozen, antenna, faults
   eco_b own checks: CHECKS OPEN: partition_outline_ratio
   eco_c gap_port: SIGNOFF PASS gap_port_eco_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_c steatite_gap: SIGNOFF PASS steatite_gap_eco_c: 31 passed; not applicable: frozen, antenna, faults
   eco_c own checks: CHECKS OPEN: partition_outline_ratio
   split gap_port: SIGNOFF PASS gap_port_split: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   split steatite_gap: SIGNOFF PASS steatite_gap_split: 31 passed; not applicable: frozen, antenna, faults
   split own checks: CHECKS OPEN: split_macro_count
   own checks on bad inputs: CHECKS BAD PASS: every own check fails on its bad input
   hand-off: HANDOFF PASS: base eco_a eco_b eco_c split
   hand-off view checks on bad inputs: HANDOFF BAD PASS: base split
   PROJECT SIGNOFF OPEN: partition_outline_ratio split_macro_count (signoff/pending)

Every level has SIGNOFF PASS. The project verdict reads OPEN, not PASS,
because of the two items listed in ``signoff/pending`` (the base
revisions' partition outline and the derivative's macro count), which the
release bars count as open; ``make`` therefore ended with exit status 2 at
its verdict step, after every step had run. No other check of the run
failed.

2. Against run r33
==================

Run r33 failed ``record`` at the three ECO partitions and at the base and
ECO A tops, ``levels`` at the ECO A top, and its hand-off when the disk
filled. In this run each of those checks passed in the run itself: the
table of recorded figures held the ECO goal and the tops' whole-run power,
every partition report was written by this run before any top read it, and
the disk did not fill (76 GB free at the start, after the scratch folders
of earlier runs were removed; 48 GB at the least of seven readings taken
during the run). The sign-off figures below, and the own checks' and hand-off lines of
section 3, are those of run r33 to the last digit printed, as the layouts
are the same:

.. code-block:: text

   gap_port           setup_slack_ns=0.086837 hold_slack_ns=0.009307 power_mw=15.521
   gap_port_eco_a     setup_slack_ns=0.040156 hold_slack_ns=0.009307 eco_cells_added_moved=48
   gap_port_eco_b     setup_slack_ns=0.061152 hold_slack_ns=0.009307 eco_cells_added_moved=73
   gap_port_eco_c     setup_slack_ns=0.082836 hold_slack_ns=0.009307 eco_cells_added_moved=0
   gap_port_split     setup_slack_ns=0.0948   hold_slack_ns=0.009256 power_mw=16.703
   steatite_gap       setup_slack_ns=0.09722  hold_slack_ns=0.010418 power_mw=126.07
   steatite_gap_eco_a setup_slack_ns=0.097738 hold_slack_ns=0.010416 power_mw=126
   steatite_gap_eco_b setup_slack_ns=0.09722  hold_slack_ns=0.010418 power_mw=126.07
   steatite_gap_eco_c setup_slack_ns=0.09722  hold_slack_ns=0.010418 power_mw=126.07
   steatite_gap_split setup_slack_ns=0.11155  hold_slack_ns=0.010558 power_mw=135.6

3. Figures
==========

The README's table of targets and results gives the figures of this run,
which equal those of run r33. The following lines are the own checks'
results nearest their limits.

.. code-block:: text

   base:  pass  window/fast: pcs* may launch from 30.9 ps before to 390.8 ps after the reference at 255.4 ps (at least 15 ps before)
   split: pass  window/fast: pcs* may launch from 34.5 ps before to 381.7 ps after the reference at 277.7 ps (at least 15 ps before)
   base:  pass  hold/func/fast/top: worst slack 9.32 ps, total negative 0.00 ps, 8 partition copies
   split: pass  hold/func/fast/top: worst slack 9.26 ps, total negative 0.00 ps, 8 partition copies
   split: pass  clock slew/func/slow: 4865 pins, worst 81.1 ps at u_record_ring.u_sram.u_lower_gate.u_icg/GCLK, 0 over 90 ps
   base top hand-off IR, workload: VDD 0.83%, VSS 0.74%; base partition VDD 0.29%, VSS 0.40% (both levels 1.12 / 1.14%)
   split top hand-off IR, workload: VDD 0.91%, VSS 0.65%; split partition VDD 0.26%, VSS 0.37% (both levels 1.17 / 1.02%)

4. What was not run
===================

DRC ran on the sign-off command's drawn sample of windows. Sign-off draws of
other seeds were not run for this release. The ECO C top's layout is the
base top's, merged with the ECO C partition's GDS. The equivalence runs of
the mutant survivors (``make check-mutant-equiv``) are not part of
``make signoff`` and were not run again (run r29).
