.. ------------------------------------------------------------------
.. r40_release.rst
.. Release 1.4 run on the fixed read wait: five revisions
.. ------------------------------------------------------------------

#####################
r40: release 1.4 run
#####################

The release run was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a
fresh clone of commit 2ea3cb5 with an empty build folder. That commit holds
the read wait fix of run r39 and the figures that run recorded. The run
built every level, ran the sign-off command in release mode on the five
partitions side by side (three cores each) and on the five tops two at a
time (seven cores each), then the project's own checks of each revision and
on their bad inputs, the hand-off views of each revision, and the view
checks of the base and the derivative on their bad inputs. It took
162.7 minutes of wall time (13:32:05 to 16:14:46 UTC). CI ran on a clean clone of
the same commit during the first 20 minutes.

Every final DEF of the five partitions and the two tops is byte for byte
that of the builds whose figures ``runs/signoff.csv`` holds (run r39).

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

Every level has SIGNOFF PASS, the goals on ``power_mw`` and the record
check included. The project verdict reads OPEN, not PASS, because of the
two items listed in ``signoff/pending`` (the base partition's outline and
the derivative's macro count), and ``make`` exits 2 at its verdict step in
release mode for that reason alone. Every step ran, and no other check
failed.

2. Figures
==========

The following table gives the main figures of each level from sign-off.

=====================  ======  =====================  ========  ==========
Level                  Power   Setup / hold (ps)      ECO       Mutants
=====================  ======  =====================  ========  ==========
gap_port               9.86    +82.3 / +8.7                     28 of 30
gap_port_eco_a         9.84    +82.3 / +8.7           51 + 0    28 of 30
gap_port_eco_b         9.86    +68.0 / +8.7           76 + 3    29 of 30
gap_port_eco_c         9.86    +72.3 / +8.7           0 + 0     28 of 30
gap_port_split         11.13   +81.5 / +9.0                     28 of 30
steatite_gap           80.78   +86.4 / +16.7                    27 of 30
steatite_gap_eco_a     80.65   +86.4 / +16.7                    27 of 30
steatite_gap_eco_b     80.78   +86.4 / +16.7                    27 of 30
steatite_gap_eco_c     80.78   +86.4 / +16.7                    27 of 30
steatite_gap_split     90.91   +71.0 / +14.5                    27 of 30
=====================  ======  =====================  ========  ==========

Power is in mW with the locked workload, against goals of 11.6 and 95.0 mW
(12.4 and 101.7 mW for the derivative). The project's own checks read skew
across the hierarchy of 63.6 ps at SS (58.8 ps in the derivative), insertion
of 423.4 ps (441.1 ps), flat setup and hold of +80.15 and +8.71 ps (+71.27
and +8.99 ps) and a clock slew of 68.8 ps (80.6 ps) at the worst clock pin,
each equal to the same checks run on the layouts of run r39. The hand-off
drop with the workload, both levels added, is 0.99% on VDD and 0.88% on VSS
(1.08% and 1.03% in the derivative). The
survivors of the mutant draws are those of run r36, at the line numbers of
the fixed RTL, and each is listed in the design review, section 4.

3. Not checked
==============

DRC ran on the sign-off command's drawn samples of windows. Memory views are
typical only, so memory paths and memory power are estimates.
