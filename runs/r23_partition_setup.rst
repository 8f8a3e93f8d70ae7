.. ------------------------------------------------------------------
.. r23_partition_setup.rst
.. Partition setup slack after the design rule limits
.. ------------------------------------------------------------------

#######################################################
r23: Partition setup slack after the design rule limits
#######################################################

Release 1.1 (run r21) signed off the partition at +29.8 ps of setup slack at
SS, against +40.9 ps in release 1.0 (run r18), and ECO B at +14.5 ps against
+31.6 ps. Its worst path runs from the nominal-gap register through the third
bin decoder. Between the releases the partition's constraints gained the data
transition limit of 160 ps, the clock path limit of 90 ps and the fanout limit
of 32, and its flow changed only in the ring's memory clock gate. Both
releases were built again from their commits (902b9e5 and c081251) to the
final stage, with four threads instead of the eight that the releases used.
Each final DEF came out byte for byte the release's, so the figures below are
those of the release layouts. Paths were read with sign-off's parasitics and
Liberty at SS.

1. The path
===========

The following table compares the worst path from ``hist_nominal[0]`` into the
third decoder's ``bin_index`` registers in the two releases. Times are in ps,
with the derates of the constraints.

==============================================  ===================  ===================
Figure                                          r18                  r21
==============================================  ===================  ===================
slack into the third decoder                    +69.6                +29.8
worst slack of the three decoders               +48.7 (second)       +29.8 (third)
launch clock at the register (late)             187.2                179.2
capture clock at ``bin_index`` (early)          155.0                147.5
clock reconvergence pessimism                   18.3                 16.4
register clock to QN                            65.3                 76.5
loads on QN                                     2 (1.3 fF)           4 (2.9 fF)
register clock pin to D                         825.5                863.9
full adders on the path                         6 and one MAJ        9
net length on the path (sum of bounding boxes)  23.1 um              18.3 um
register group centre                           (30.1, 52.2) um      (30.8, 54.3) um
third decoder's register centre                 (33.7, 60.2) um      (38.5, 59.5) um
==============================================  ===================  ===================

The nominal register is clocked behind its clock gate (``u_nominal_gate``, an
ICGx1 and a BUFx12 for its 16 registers). With the derates it launches 32 ps
after the decoder registers capture in both releases, 14 to 15 ps net of
reconvergence pessimism, so the clock adds only 1.4 ps to the loss. The other
38.4 ps lie in the data path. The register's output carries four loads instead
of two (11.2 ps), and the subtractor's chain has nine full adders on the path
instead of six. The path's cells lie within 6 um of the register and its
nets add up to less than 25 um in both releases, so neither placement nor wire
explains the loss.

Release 1.1 lines of the sign-off report:

.. code-block:: text

   179.2 ^ u_port_registers.hist_nominal[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   255.8 ^ u_port_registers.hist_nominal[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   fanout 4, 2.9 fF
   764.3 v _30010_/SN (FAx1_ASAP7_75t_L)
  1043.1 v u_gap_histogram.bin_index[2][4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1072.9   data required time
    29.8   slack (MET)

2. Synthesis and the tree
=========================

Synthesis reads the constraints with the new limits. Nets with more than 32
loads fell from 114 in the release 1.0 netlist to 30 (the clocks, a tie net
and nine logic nets, which layout buffers). The three ``hist_shift`` registers
that select the decoders' shifts are among the drivers that synthesis split
or sized up. The netlist grew from 16,836 to 17,068 cells, and the decoders'
subtractors came out in another form. The tree builder now ends its leaves at 32 pins instead
of 64, with 226 leaf buffers instead of 148 and 268 clock buffers in all
instead of 167. Skew within the tree stayed at 19 ps.

The following table gives each decoder's worst slack from the nominal
register, in the synthesized netlist timed alone (ideal clocks, no wires) and
in the routed layout at sign-off.

===========================  ===================  ===================  ===================
Decoder                      r18 netlist          r21 netlist          r18 / r21 routed
===========================  ===================  ===================  ===================
first                        +133.7               +138.4               +59.9 / +33.3
second                       +132.2               +111.0               +48.7 / +53.2
third                        +141.3               +126.5               +69.6 / +29.8
===========================  ===================  ===================  ===================

To part synthesis from layout, each release's netlist was also taken through
the other release's layout flow. The following table gives the sign-off setup
slack at SS of the four layouts.

==========================  ==================  ==================
Netlist                     layout of 1.0       layout of 1.1
==========================  ==================  ==================
release 1.0 (902b9e5)       +40.9 (r18)         +34.7
release 1.1 (c081251)       +32.3               +29.8 (r21)
==========================  ==================  ==================

A build with the transition limits alone, without the fanout limit in
synthesis or layout, gave +32.5 ps (and failed fanout on 64-pin clock leaves).

The cause is therefore not one limit or one step. Every netlist gives the
decoder chains +111 to +141 ps with ideal clocks, so synthesis does not work
on them and their adders come out in whatever form the rest of the netlist
leaves them. In layout each chain loses 58 to 105 ps to the gated launch, the
derates and its real loads, which brings it to the level of the gap-measure
paths. The flow repaired setup to zero slack only (``SETUP_SLACK_MARGIN = 0``).
From the clock tree on, its own estimates put the decoders of release 1.1 at
+23.5 to +25.3 ps, so no repair reached them, and the repair after global
route changed no cell. In the layouts above the worst decoder lies between
+29.8 and +48.7 ps, and the limits of run r20 happened to put it at the low
end.

3. Fix
======

Setup repair now keeps 60 ps in hand at SS, the margin that the top already
uses (``SETUP_SLACK_MARGIN = 60`` in ``flow/gap_port.mk``). The repairs after
the clock tree and after global route then work on every path within 60 ps of
the clock. Margins of 20, 40 and 60 ps were tried on the netlist of release
1.1 and gave +44.8, +59.6 and +81.2 ps in sign-off. The branch was then built
from synthesis with eight threads, and its final DEF is byte for byte that of
the 60 ps trial.

The fix moves the base layout. Synthesis is unchanged (the netlist is that of
release 1.1), but every stage from the clock tree on gives a new database. At
the clock tree, repair resized 4,963 cells (3,301 of them to another Vt),
removed 395 buffers and inserted 516. The clock tree is built before repair
and comes out as in release 1.1 (268 buffers, 19.3 ps of skew at the
builder).

The following table gives the figures of the two releases and of the fix.
Sign-off figures of the base are from ``signoff run signoff/gap_port.toml``
with ``-j 4``, and those of the ECOs from ``--only timing``, each with its own
output folder. Slack is in ps, setup at SS and hold at FF.

=====================================  ==================  ==================  ==================
Figure                                 r18                 r21                 fix
=====================================  ==================  ==================  ==================
partition setup slack                  +40.9               +29.8               +81.2
worst setup path                       gap measure         third decoder       first decoder
partition hold slack                   +9.1                +9.4                +9.6
ECO A setup / hold slack               +40.0 / +9.1        +19.1 / +9.4        +55.1 / +9.6
ECO B setup / hold slack               +31.6 / +9.1        +14.5 / +9.4        +12.1 / +9.6
ECO A, ECO B cells added + moved       42 + 0, 80 + 0      51 + 0, 71 + 0      49 + 0, 83 + 2
placed cells (no taps)                 19,818              21,016              21,077
cell area                              3,055 um2           3,157 um2           3,144 um2
SLVT share of cells                    5.7%                3.2%                7.3%
leakage, all power with the workload   0.287, 15.38 mW     0.282, 15.43 mW     0.293, 15.46 mW
static IR drop (VDD)                   0.36%               0.36%               0.36%
insertion, skew at SS (sign-off)       168.4, 22.5         163.3, 18.7         163.9, 19.2
clock slew at SS (flow, every pin)     82.5                70.3                68.9
PCS input hold at FF (partition)       n/a                 +13.7               +11.7
=====================================  ==================  ==================  ==================

The full sign-off of the base passed every check but ``record``, which
compares the figures with ``runs/signoff.csv``. That file still holds the
layout of release 1.1, and was not renewed here:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.081204, recorded as 0.02981 (within 0.019)
   SIGNOFF FAIL gap_port (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

ECO B comes out 2.4 ps lower on the new base. Its worst path now starts at
``u_boundary_encoder.gap_value[32]`` and ends in the third decoder, through
the rounding cells that the patch adds after the shift. The ECO stage sizes
no cell for timing, so the patch's cells keep the sizes that synthesis gave
them, while the base cells that they replace had been repaired. A timing
repair of the added cells alone was tried in the ECO stage. It removed one
of the patch's buffers, which the stage's own report then failed on, and it
is not part of this fix.

4. The top and what was not checked
===================================

The top was built again on the new partition views with eight threads. Its
repair after global route took another course, exchanging 1,371 buffers for
1,333 new ones where release 1.1 inserted none, and detailed routing left 46
violations after 19 rounds (release 1.1 closed in 6). They lie in one place,
near x = 430 um and y = 96 to 102 um, where more nets than tracks meet: 34
end-of-line faults and 12 shorts on M2, M4 and M6.

Extraction refused that layout for its shorts, so the flat timing across the
hierarchy and the PCS window were not read, and the top was not signed off.
Taking the fix therefore means closing the top's route first. The PCS inputs
lose 2.0 ps of hold at FF inside the partition (+13.7 to +11.7 ps at their
worst), which the flat check must confirm then.

ECO A and ECO B were laid out on the new base and timed, but their
equivalence, their full sign-off and their tops were not run. The project's
own checks (``make checks``) and the hand-off views were not run. The README,
the specification and ``runs/signoff.csv`` still give the figures of release
1.1.

5. Decision for release 1.2
===========================

The top was built once more on the new partition views, from synthesis with
eight threads in a clean build folder. Detailed routing behaved as before: it
reached 24 violations (18 spacing faults on M2) in its 18th round, rose to
121 in the 19th and stood at 60 two rounds later, when the run was stopped.
Global routing of this top and of the release 1.1 top both end with their
tightest gcell at 135 to 137% at (429, 100) um, at the east end of the spine
under the register fabric and the collector. The gcells around that point
hold about 600 slew repair buffers (``load_slew``), 130 timing repair buffers
and 76 registers of the fabric and the collector. The release 1.1 top cleared
that spot in six rounds, and the top on the new views does not, so the
spot is a weakness of the top's east spine that the partition's margin only
exposes. The grid trials of run r08 stalled at the same x = 430 um, 2.6 um
west of the east spine region.

Release 1.2 therefore keeps ``SETUP_SLACK_MARGIN = 0`` in the partition, and
the finding stays open at +29.8 ps (ECO B +14.5 ps), with its cause found
and its fix known. Taking the fix needs the repair buffers of the east spine
spread first (a lower placement density there, or padding for the repair
buffers), and then the top, the ECOs and their records built again.
