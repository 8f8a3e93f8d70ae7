.. ------------------------------------------------------------------
.. r18_release.rst
.. Release run: every level of every revision from a clean checkout
.. ------------------------------------------------------------------

######################
r18: release 1.0 run
######################

The release run was ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
fresh clone of commit 902b9e5 with an empty build folder. It built the
base partition to GDS and its views, the base top, and the partitions of
ECO A and ECO B from the routed base database; then ran the sign-off command
on the three partitions side by side (five cores each), on the three tops
two at a time (seven cores each), the project's own checks of each revision,
and the hand-off views of each revision. It took 87.7 minutes of wall time
(01:24:30 to 02:52:14 UTC), and wrote the figures of all six configurations to
runs/signoff.csv.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS gap_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gap_port_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gap_port_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS steatite_gap: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS steatite_gap_eco_a: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS steatite_gap_eco_b: 30 passed; not applicable: frozen, antenna, faults, record
   base own checks: CHECKS PASS
   eco_a own checks: CHECKS PASS
   eco_b own checks: CHECKS PASS
   hand-off: HANDOFF PASS: base eco_a eco_b

The ``lock`` check compared the locked limits of each configuration and
passed. ``record`` had nothing to compare, since the run wrote the figures.
``frozen`` has nothing to judge in the base configurations and the top
revisions, which keep the base top layout.

2. Figures
==========

The following table gives the main figures of each configuration from its
report. Slack is in ps, setup at SS and hold at FF, with 5% OCV.

===================================  ==============  ==============  ==============
Figure                               base            ``eco_a``       ``eco_b``
===================================  ==============  ==============  ==============
partition setup / hold slack         +40.9 / +9.1    +40.0 / +9.1    +31.6 / +9.1
top setup / hold slack               +65.5 / +11.3   +65.6 / +11.3   +65.5 / +11.3
partition cells (placed, no taps)    19,818          19,856          19,896
ECO cells added + moved (limit 297)  n/a             42 + 0          80 + 0
ECO cells removed, resized           n/a             4, 0            2, 0
partition static drop VDD / VSS      0.36 / 0.36%    0.36 / 0.36%    0.36 / 0.36%
top static drop VDD / VSS            1.20 / 1.57%    1.20 / 1.57%    1.20 / 1.57%
partition mutants, all / control     93 / 85%        87 / 80%        97 / 85%
top mutants, all / control           90 / 95%        90 / 90%        87 / 95%
partition line / branch coverage     99.7 / 98.5%    98.9 / 97.5%    100 / 99.0%
top clock latency, skew (SS)         401.4, 61.5 ps  401.4, 61.5 ps  401.4, 61.5 ps
top clock slew (TT)                  49.4 ps         49.4 ps         49.4 ps
partition clock slew (TT)            39.7 ps         39.7 ps         39.7 ps
line rate, record latency            403.36 Gb/s, 8  same            same
power with the workload (top)        125.0 mW        124.9 mW        125.0 mW
===================================  ==============  ==============  ==============

The static drop of the two levels adds on each rail. The following table
gives the sum against the 3% limit per rail.

=====  =========  =====  ===========  =====
Rail   Partition  Top    Sum          Limit
=====  =========  =====  ===========  =====
VDD    0.36%      1.20%  1.56%        3%
VSS    0.36%      1.57%  1.93%        3%
=====  =========  =====  ===========  =====

The three revisions read the same drops to the second decimal. Each level is
also held to its own share (1.0% and 2.0%).

3. Own checks
=============

``make checks REVISION=<revision>`` ran on each revision's final databases
and on the sign-off command's parasitics. Lines of the base revision:

.. code-block:: text

   pass  snapshot/counters/proof: low and high word of counters always form one value, from any start state
   pass  snapshot/counters/reach: a carry into the upper word of counters between the two reads is reached in cycle 7
   pass  snapshot/bins/proof: low and high word of bins always form one value, from any start state
   pass  snapshot/bins/reach: a carry into the upper word of bins between the two reads is reached in cycle 12
   pass  chain 0: 1082 flops, pattern out after exactly 1082 shifts
   pass  chain 0: 1082 flops, pattern out after exactly 1082 shifts
   pass  rec_valid, csr_rvalid[7:0], partition rec_valid[7:0]: known in all 548 clk cycles after reset
   pass  reg_ack: known in all 102 reg_clk cycles after reset
   pass  rec_valid, csr_rvalid[7:0], partition rec_valid[7:0]: known in all 548 clk cycles after reset
   pass  reg_ack: known in all 102 reg_clk cycles after reset
   pass  setup/func/slow: worst slack 40.62 ps, total negative 0.00 ps, 8 partition copies
   pass  hold/func/fast: worst slack 9.09 ps, total negative 0.00 ps, 8 partition copies
   pass  insertion/slow: 4325 registers, 159.2 to 181.6 ps from clk (limit 350)
   pass  skew/slow: 22.4 ps (limit 80)
   pass  insertion/fast: 4325 registers, 93.7 to 108.4 ps from clk (limit 350)
   pass  skew/fast: 14.7 ps (limit 80)
   pass  insertion/slow: 38013 registers, 361.7 to 428.0 ps from clk (limit 590)
   pass  skew/slow: 66.2 ps (limit 100)
   pass  insertion/slow/u_port0: 4325 registers, 151.8 to 174.2 ps from its clk pin at 210.3 ps, skew 22.4 ps (limits 350 and 80)
   pass  insertion/fast: 38013 registers, 229.0 to 284.6 ps from clk (limit 590)
   pass  skew/fast: 55.6 ps (limit 100)
   pass  insertion/fast/u_port0: 4325 registers, 90.3 to 105.0 ps from its clk pin at 152.8 ps, skew 14.7 ps (limits 350 and 80)
   pass  gap_port/outline/rectangle: die of 2 points, 114.264 x 88.290 um
   pass  gap_port/outline/aspect: 1.29:1, long edge south (limit 1.8 to 2.2, or the least core height 88.54 um that the tallest memory allows; core height 86.13 um)
   pass  gap_port/utilization: 48.6% of a 112.10 x 86.13 um core (3055 um2 of cells, 1639 um2 of memories; limit 41 to 51%)
   pass  gap_port/slvt: 1137 of 19818 cells SLVT (5.7%, limit 35%), LVT 5632, RVT 13049
   skip  clock slew/func/slow: constraints/gap_port/func.sdc sets no set_max_transition -clock_path, so no clock slew limit applies
   skip  clock slew/shift/slow: constraints/gap_port/shift.sdc sets no set_max_transition -clock_path, so no clock slew limit applies
   skip  clock slew/func/slow: constraints/steatite_gap/func.sdc sets no set_max_transition -clock_path, so no clock slew limit applies
   skip  clock slew/shift/slow: constraints/steatite_gap/shift.sdc sets no set_max_transition -clock_path, so no clock slew limit applies
   pass  steatite_gap/partitions: 8 in rows of [4, 4] (two rows of four)
   pass  steatite_gap/channels: 12 channels of 4.32 to 5.40 um, widest north row, north edge (limit 12 um)
   pass  steatite_gap/slvt: 2450 of 27258 cells SLVT (9.0%, limit 35%), LVT 5381, RVT 19427
   pass  steatite_gap with 8 gap_port/slvt: 11546 of 185802 cells SLVT (6.2%, limit 35%), LVT 50437, RVT 123819

Lines of chains 1 to 33, of partitions 1 to 7, of the typical corner and of
the fast and typical clock slew are left out above; all passed, or skipped
as the slow corner's. The first chain line is the partition's and the second
the top's; the reset lines are the RTL's and then the netlist's. The ECO revisions gave the same lines with their own
partition's counts, and flat setup slack of +39.6 ps (``eco_a``) and
+31.4 ps (``eco_b``), hold +9.1 ps in both. The clock slew check skips,
since no SDC of the project sets a clock-path slew limit; clock slew is
judged by the sign-off command alone.

4. Earlier attempts at the release
==================================

Two earlier attempts from clean clones did not complete as a release.

The first, on commit caed4e4, gave SIGNOFF PASS for all six configurations,
but the project's flat timing check failed hold by 1.1 ps in each revision:

.. code-block:: text

   FAIL  hold/func/fast: worst slack -1.11 ps, total negative -3.89 ps, 8 partition copies

The six failing endpoints were ``input_data`` registers of partitions 2 and 6
behind ``pcs2_data`` and ``pcs6_data`` bits 4, 132, 133 and 203, which the
top's sign-off timed at +13.1 ps. Read flat, the top SDC's
``at_mean_arrival`` took the mean clock arrival over all 38,029 registers of
both levels, 15 ps earlier at FF (24 ps at SS) than the mean over the top's
3,413 registers that the top's sign-off uses and that the integration notes
give the PCS blocks. The flat check moved the budget, not the error of the
views. It now answers the SDC's references over the top's own registers
(commit de0e4d6), and read +40.6 ps of setup and +9.1 ps of hold on that
layout. Counted from the mean over all registers, the miss above stands
and is listed in the README.

The second, on commit aa30312, was stopped when the machine ran out of
memory with three top sign-offs at once and the sign-off of the ECO B top
was killed. The tops now run two at a time (commit 902b9e5).

Not run here: ``signoff run --release``, and a sign-off draw with another
seed.
