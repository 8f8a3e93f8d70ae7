.. ------------------------------------------------------------------
.. r37_release.rst
.. Release 1.4 run: five revisions in release mode
.. ------------------------------------------------------------------

#####################
r37: release 1.4 run
#####################

The release run was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a
fresh clone of commit f82c189 with an empty build folder. It built the base
partition with the gated histogram memory clocks, the base top, the
partitions of ECO A, ECO B and ECO C from the routed base database, and
both levels of the split-ring derivative. It then ran the sign-off command
in release mode on the five partitions side by side (three cores each), on
the five tops two at a time (seven cores each), the project's own checks of
each revision and on their bad inputs, the hand-off views of each revision,
and the view checks of the base and the derivative on their bad inputs. It
took 179.8 minutes of wall time (07:33:29 to 10:33:16 UTC). CI ran on a
clean clone of the same commit during the first 20 minutes.

Every final DEF, the seven routed layouts of the five partitions and the two
tops, is byte for byte that of the builds whose figures ``runs/signoff.csv``
holds (run r36). A first attempt on commit 8ce7191 was stopped after an hour,
before any top was judged, because the derivative's top recorded in r36 had
been placed on older partition views (run r36, section 9).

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
gap_port               9.86    +78.1 / +9.0                     28 of 30
gap_port_eco_a         9.85    +70.6 / +9.0           46 + 0    28 of 30
gap_port_eco_b         9.86    +51.3 / +9.0           68 + 0    29 of 30
gap_port_eco_c         9.86    +68.6 / +9.0           0 + 0     28 of 30
gap_port_split         11.06   +81.9 / +8.4                     28 of 30
steatite_gap           80.76   +118.8 / +7.7                    27 of 30
steatite_gap_eco_a     80.63   +118.8 / +7.7                    27 of 30
steatite_gap_eco_b     80.76   +118.8 / +7.7                    27 of 30
steatite_gap_eco_c     80.76   +118.8 / +7.7                    27 of 30
steatite_gap_split     90.35   +94.2 / +14.8                    27 of 30
=====================  ======  =====================  ========  ==========

Power is in mW with the locked workload, against goals of 11.6 and 95.0 mW
(12.4 and 101.7 mW for the derivative). The project's own checks read skew
across the hierarchy of 60.6 ps at SS (64.5 ps in the derivative), insertion
of 425.9 ps (455.8 ps), flat hold of +7.46 ps (+8.35 ps) and a clock slew of
68.7 ps (81.3 ps) at the worst clock pin. The hand-off drop with the
workload, both levels added, is 0.86% on VDD and 0.75% on VSS (1.09% and
0.78% in the derivative). The survivors of the mutant draws are those of
run r36, each listed in the design review, section 4.

3. Not checked
==============

DRC ran on the sign-off command's drawn samples of windows. The equivalence
runs of the survivors given as equivalent (run r29) were not repeated on the
release 1.4 RTL. Memory views are typical only, so memory paths and memory
power are estimates.
