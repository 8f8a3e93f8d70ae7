.. ------------------------------------------------------------------
.. r33_release.rst
.. Release 1.3 run: five revisions in release mode
.. ------------------------------------------------------------------

####################
r33: release 1.3 run
####################

The release run was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a
fresh clone of commit b74bb7b with an empty build folder. It built the base
partition with its spare cells, the base top, the partitions of ECO A, ECO B
and ECO C from the routed base database, and both levels of the split-ring
derivative. It then ran the sign-off command in release mode on the five
partitions, four side by side (three cores each), on the five tops two at a
time (seven cores each), the project's own checks of each revision and on
their bad inputs, the hand-off views of each revision, and the view checks
of the base and the derivative on their bad inputs. It took 230.3
minutes of wall time (19:40:57 to 23:31:14 UTC).

Every final DEF is byte for byte that of the builds whose figures
``runs/signoff.csv`` holds (runs r28, r30 and r31).

1. Verdicts
===========

.. code-block:: text

   base gap_port: SIGNOFF PASS gap_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   base steatite_gap: SIGNOFF FAIL steatite_gap (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
   base own checks: CHECKS OPEN: partition_outline_ratio
   eco_a gap_port: SIGNOFF PASS gap_port_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_a steatite_gap: SIGNOFF FAIL steatite_gap_eco_a (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, faults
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
   hand-off: HANDOFF FAIL: eco_c split
   hand-off view checks on bad inputs: HANDOFF BAD FAIL: base split
   PROJECT SIGNOFF FAIL

The lines of the ECO partitions are those of their second runs (section 2).
The hand-off of ``eco_c`` and ``split`` and the view checks on bad inputs
stopped when the disk filled (``OSError: [Errno 28] No space left on
device``, and extraction and IR errors after it): the build folders of this
and earlier runs filled 252 GB. Scratch folders were removed and
the two steps run again in the same build folder: ``make handoff
REVISION=eco_c`` and ``REVISION=split`` both passed (every view check
``pass``), and ``make handoff-bad-all`` ended ``HANDOFF BAD PASS: base
split``. The project verdict of the run itself therefore reads FAIL. With
the second runs, what stays open is the ``record`` and ``levels`` checks of
the base and ECO A tops (section 3) and the two listed misses.

2. The record of the ECO goal
=============================

The first sign-off of each ECO partition failed one check, ``record``, and
passed the other 29. The figures of ``runs/signoff.csv`` had been renewed
with ``--only`` runs of the groups that give the main figures, which left
out the goal ``eco_cells_added_moved``. The table still held release 1.2's
counts for ECO A and ECO B and none for ECO C:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail eco_cells_added_moved: 48, recorded as 51 (within 1.02)
   FAIL  record       16 of 17 items passed, 0 s
           fail eco_cells_added_moved: 73, recorded as 71 (within 1.42)
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells_added_moved

The goal was recorded with ``--only frozen,goals --record`` (commit
0ad8eaa), that table was copied into the clone, and the three ECO partitions were
signed off again in release mode in the same build folder while the tops
ran, each in full: ``SIGNOFF PASS``, 30 passed. Their reports replaced the
first ones before the ECO tops read them for their ``levels`` check. The
first logs are kept beside them (``build/signoff_logs/*_first.log``). So the
release is one ``make signoff`` with these three partition runs repeated,
not one run alone.

3. The record of the tops' power
================================

The tops of the base and of ECO A, which ran first, failed ``record`` on
``power_mw``. Their figures had been recorded by ``--only`` runs whose power
check found no run of the partition on the same layout under
``build/signoff`` and counted the top's own cells alone (1.90 mW), while the whole run counts each
partition copy with its own run's power (126.07 mW). ECO A's top also failed
``levels``, since it read its partition's first report before the second
run replaced it:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 126.07, recorded as 1.9008 (within 0.038)
   FAIL  levels       0 of 1 items passed, 0 s
           fail gap_port: build/signoff/gap_port_eco_a/report.json says FAIL

The tops' power was recorded again with ``--only power --record`` on the
release's partition runs, for all five tops, and the table copied into the
clone before the tops of ECO B, ECO C and the derivative reached their
``record`` check. For the base and ECO A tops the failed checks were run
again on the same layouts with the renewed table:

.. code-block:: text

   signoff run signoff/steatite_gap.toml --only power,levels,record
   PASS  power        4 of 4 items passed, 208 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s
   signoff run signoff/steatite_gap_eco_a.toml --only power,levels,record
   PASS  power        4 of 4 items passed, 206 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s

Every other check of these two tops passed in the release run itself (30
and 29 of 31). A whole run of both tops with the renewed table was not made
for lack of time, so neither has a ``SIGNOFF PASS`` line of its own.

4. Figures
==========

The README's table of targets and results gives the figures of this run. The
following lines are the own checks' results nearest their limits.

.. code-block:: text

   base:  pass  window/fast: pcs* may launch from 30.9 ps before to 390.8 ps after the reference at 255.4 ps (at least 15 ps before)
   split: pass  window/fast: pcs* may launch from 34.5 ps before to 381.7 ps after the reference at 277.7 ps (at least 15 ps before)
   base:  pass  hold/func/fast/top: worst slack 9.32 ps, total negative 0.00 ps, 8 partition copies
   split: pass  hold/func/fast/top: worst slack 9.26 ps, total negative 0.00 ps, 8 partition copies
   split: pass  clock slew/func/slow: 4865 pins, worst 81.1 ps at u_record_ring.u_sram.u_lower_gate.u_icg/GCLK, 0 over 90 ps
   split top, sign-off ir: drop/VSS 1.8813 % (at most 2), 13.2 mV at u_port0 (75.06, 39.393)

5. What was not run
===================

DRC ran on the sign-off command's drawn sample of windows. Sign-off draws of
other seeds were not run for this release. The ECO C top's layout is the
base top's, merged with the ECO C partition's GDS.
