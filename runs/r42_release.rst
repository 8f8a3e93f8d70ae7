.. ------------------------------------------------------------------
.. r42_release.rst
.. Release 1.5 run from a clean checkout, and the ECO A survivor proof
.. ------------------------------------------------------------------

######################################################
r42: release 1.5 run, and the proof of the ECO A break
######################################################

1. Release run
==============

The release run was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a
fresh clone of commit 110c630 with an empty build folder. That commit holds
the RTL, scripts and figures of run r41 and a correction of the
specification, section 7.3, alone. The run built every level, ran the
sign-off command in release mode on the five partitions side by side (three
cores each) and on the five tops two at a time (seven cores each), then the
project's own checks of each revision and on their bad inputs, the hand-off
views of each revision, and the view checks of the base and the derivative
on their bad inputs. It took 259 minutes of wall time (05:56 to 10:15 UTC):
CI, the equivalence runs and the proofs of section 2 shared the machine for
its first two hours, and the derivative's top ran alone for its last hour.

Every final DEF of the five partitions and the two tops is byte for byte
that of the build of run r41, whose figures ``runs/signoff.csv`` holds.

The clone's folder has no locked copy beside it, so the sign-off command's
``lock`` check had nothing to compare there and reads not applicable in
every level. ``signoff lock`` in the working checkout gave ``LOCK PASS``
(0 of 177 locked files missing or changed, 0 pending rows off the locked
list).

The last lines of the run, in its own order:

.. code-block:: text

   base gap_port: SIGNOFF PASS gap_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   base steatite_gap: SIGNOFF PASS steatite_gap: 30 passed; not applicable: lock, frozen, antenna, faults
   base own checks: CHECKS OPEN: partition_outline_ratio
   eco_a gap_port: SIGNOFF PASS gap_port_eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco_a steatite_gap: SIGNOFF PASS steatite_gap_eco_a: 30 passed; not applicable: lock, frozen, antenna, faults
   eco_a own checks: CHECKS OPEN: partition_outline_ratio
   eco_b gap_port: SIGNOFF PASS gap_port_eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco_b steatite_gap: SIGNOFF PASS steatite_gap_eco_b: 30 passed; not applicable: lock, frozen, antenna, faults
   eco_b own checks: CHECKS OPEN: partition_outline_ratio
   eco_c gap_port: SIGNOFF PASS gap_port_eco_c: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco_c steatite_gap: SIGNOFF PASS steatite_gap_eco_c: 30 passed; not applicable: lock, frozen, antenna, faults
   eco_c own checks: CHECKS OPEN: partition_outline_ratio
   split gap_port: SIGNOFF PASS gap_port_split: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   split steatite_gap: SIGNOFF PASS steatite_gap_split: 30 passed; not applicable: lock, frozen, antenna, faults
   split own checks: CHECKS OPEN: split_macro_count
   own checks on bad inputs: CHECKS BAD PASS: every own check fails on its bad input
   hand-off: HANDOFF PASS: base eco_a eco_b eco_c split
   hand-off view checks on bad inputs: HANDOFF BAD PASS: base split
   PROJECT SIGNOFF OPEN: partition_outline_ratio split_macro_count (signoff/pending)

Every level has SIGNOFF PASS in release mode, the goals on ``power_mw`` and
the record check included. The project verdict reads OPEN because of the
two rows of ``signoff/pending`` alone, and ``make`` stops at its verdict
step for that reason, as in run r40. The figures equal those of run r41:

=====================  =======  =====================  ==========
Level                  Power    Setup / hold (ps)      Mutants
=====================  =======  =====================  ==========
gap_port               9.86     +82.3 / +8.7           93 / 90%
gap_port_eco_a         9.84     +82.3 / +8.7           93 / 90%
gap_port_eco_b         9.86     +68.0 / +8.7           97 / 90%
gap_port_eco_c         9.86     +72.3 / +8.7           93 / 90%
gap_port_split         11.13    +81.5 / +9.0           93 / 90%
steatite_gap           80.68    +117.4 / +8.1          90 / 90%
steatite_gap_eco_a     80.55    +117.4 / +8.1          90 / 90%
steatite_gap_eco_b     80.68    +117.4 / +8.1          90 / 90%
steatite_gap_eco_c     80.68    +117.4 / +8.1          90 / 90%
steatite_gap_split     90.93    +95.2 / +15.5          90 / 90%
=====================  =======  =====================  ==========

Power is in mW with the locked workload; mutants are all and control. In
this run the sign-off command set the ECO A top's mutant 111, ``break_later``
stuck at 0 in port 3, aside by its rule for memory idle pins, unused reads and scan mode, without
proof,
where in run r41 it had counted it as a survivor; the ECO A top therefore
reads 90% of control mutants against 85% in run r41. Section 2 proves that
mutant equivalent.

CI (``.ci/run`` on a clean clone of commit 5c2ad33, empty home folder) passed
in 30.5 minutes while the release run shared the machine.

2. The ECO A break survivor
===========================

Run r41's draw of the ECO A top left ``break_later`` stuck at 0 in port 3
(``gap_measure.sv:236`` under ECO A). The register restarts the train when
a frame in the second or third slot of a cycle does not join. A frame that
ends in one of those slots started after the frame end before it, in the
same cycle, so it is shorter than the 48 octets of a cycle, and under ECO A
it is a short frame, which joins no train. The cycle that sets
``break_later`` therefore ends on a short frame and sets ``close_end`` too,
which closes the train whatever the restart does, and the train state that
the restart would load is read only after the next restart loads it again.

The equivalence tool was given the case against the ECO A RTL (a new
``Revision`` header of the equivalence cases applies the revision's RTL
patch to both copies). At the chains that end at the train tracker it found
differences only in the tracker's record fields while no record is valid,
which the record former does not load; through the record former, from the
frame tracker and from the partition's input registers, and at
``gap_front``, it gave no answer within 900 s (``tools/mutant_equiv_r42.txt``).

The open tools stand in (``make check-break-later``,
``checks/break_later_proof.py``). The proof holds the frame tracker, the
boundary encoder and the gap measure once, wired as in the partition, and
behind them the train tracker and the record former twice, one reading
``break_later`` and one reading 0. Every input is free in every cycle, the
reset and the configuration included, apart from a reset at the first
edge; the two copies start alike at zero and the front units from any
state; the clock gate is modelled as its latch and gate. Temporal induction
proves in every cycle that the two record formers' outputs are equal, that
a break in a later slot comes with a close once the reset has acted, that
both trackers agree on an open train and on its state, and that the staging
registers agree. It closed at induction length 9 (4.5 cycles) in 2 minutes
43 seconds:

.. code-block:: text

   pass  break_later/eco_a: the records with break_later stuck at 0 equal the partition's in every cycle (induction length 9)

On the base RTL, where a long gap breaks a train in those slots with no
close, the same pair parts, and ``make check-break-later-bad`` passes on
that failure:

.. code-block:: text

   FAIL  break_later/base: the two copies part in cycle 6 from the start, see .../proof_trace.vcd
   pass  check-break-later-bad: fails on its bad input, as it must

The proof covers the units from the frame tracker to the record former; the
lane classifier and the partition's input registers are left out, so their
outputs are taken as free, which only widens what is proved. The design
review, section 4, gives the row.

3. Not checked
==============

DRC ran on the sign-off command's drawn samples of windows. Memory views are
typical only, so memory paths and memory power are estimates. The crossing
window at the fall of ``rst_n`` that run r41 lists is still not reached by
any test.
