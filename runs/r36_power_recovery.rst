.. ------------------------------------------------------------------
.. r36_power_recovery.rst
.. Gated histogram memory clocks, layouts and recorded figures
.. ------------------------------------------------------------------

######################################################
r36: power recovery of the histogram memory's clocks
######################################################

Run r35 showed that 5.65 mW of each partition's 15.52 mW, and 36% of the
block, was the internal power of the histogram memory's two clock pins,
which toggled in every cycle because the drain read and wrote one bin a
cycle. This run takes the RTL change of release 1.4 through every level of
every revision and records the figures that its release run is judged
against.

1. Change
=========

The drain skips a slot whose bin holds a pre-count of 36 or less when the
slot is chosen, outside clear rounds and register reads, and the memory
wrapper gates ``rclk`` and ``wclk`` on the registered read and write enables
of the slot (specification, section 5.6). The threshold comes from the
partition's own register bus, which allows a histogram read every 9 cycles
(design review, F1). The testbench and its cases are locked for this
release and passed unchanged at both levels on the new RTL.

The clock tree builder would have clocked the two new gates as leaves, one
gate delay behind the memory's registers (design review, F4). The flow now
takes both gates off the tree before it is built and hangs them on the
buffer that used to feed the memory's pins, two levels above the nearest
register leaf (``MEMORY_CLOCK_TAP_MASTERS`` in ``flow/gap_port.mk``).

2. Runs
=======

Every level was built at ``THREADS=8`` from commit 2d03afa and its
predecessors: the base partition in 66 s, the base top in 198 s, the
derivative's partition and top in 245 s, and each ECO revision by its
script on the new routed base. The sign-off command then ran in full on the
base partition and top, and on the four other partitions, and with
``--only size,frozen,placement,routing,power,slack,constrained,exceptions,
goals,record`` on the other tops, all with ``--record``. The benches are
locked and their figures (403.36 Gb/s, 8 cycles) did not change.

3. Power
========

The following table gives the power with the locked workload by level, from
sign-off, against release 1.3 (run r34) and the goals of release 1.4.

========================  ===========  ===========  ======
Level                     r34 (mW)     r36 (mW)     Goal
========================  ===========  ===========  ======
gap_port                  15.52        9.86         11.6
gap_port_eco_a            15.52        9.85         11.6
gap_port_eco_b            15.52        9.86         11.6
gap_port_eco_c            15.52        9.86         11.6
gap_port_split            16.70        11.06        12.4
steatite_gap              126.07       80.76        95.0
steatite_gap_eco_a        126.00       80.63        95.0
steatite_gap_eco_b        126.07       80.76        95.0
steatite_gap_eco_c        126.07       80.76        95.0
steatite_gap_split        135.60       90.35        101.7
========================  ===========  ===========  ======

A top counts each partition with its own run's figure, so the tops of the
ECO revisions and of the derivative took their power in a run of ``power``
and ``levels`` alone, once their partitions had passed in full.

The following table gives the base partition by group (``make
power-breakdown DESIGN=gap_port``), against run r35.

================================  ==========  ==========
Group                             r35 (mW)    r36 (mW)
================================  ==========  ==========
histogram memory, ``rclk``        2.8256      0.0125
histogram memory, ``wclk``        2.8256      0.0125
histogram memory, rest            1.1291      1.1290
ring, ``clk`` and rest            3.1519      3.1519
clock tree                        1.5542      1.4822
clock gates                       0.0138      0.0144
registers                         3.8566      3.8756
combinational logic               0.1316      0.1509
spare cells                       0.0323      0.0323
total                             15.5207     9.8613
================================  ==========  ==========

Each memory clock pin now toggles 9.26e6 times a second against 2.10e9, so
the memory is read in 0.44% of cycles. That is far below the bound of 8.1%,
because the workload spreads its gaps over the bins so that most slots hold
a pre-count of 36 or less. The skip logic (64 compares and a 64:1
selection) adds 0.02 mW to the combinational logic. Registers (3.88 mW) and
the locked memory power (4.0 mW) now lead the partition, and nothing else
in the breakdown offers a saving of a similar size, so no other change was
made.

4. Clock and hold
=================

The following table gives the partition's clock at SS from the project's
clock checks (``make checks REVISION=base``), against release 1.3.

=========================================  ================  ================
Figure                                     r34               r36
=========================================  ================  ================
register insertion                         158.9 to 180.3    157.9 to 175.8
register skew                              21.3 ps           17.9 ps
histogram memory ``rclk``                  144.8 ps          167.2 ps
worst clock slew, every clock pin          68.7 ps (ring)    68.7 ps (ring)
histogram gates' output slew               none              51.7 ps
hold at the memory's inputs, FF            +10.3 ps          +13.0 ps
hold buffers on the memory's inputs        28                39
hold buffers inserted with the tree        1,859             1,690
=========================================  ================  ================

Behind its gates the memory is clocked 22 ps later at SS (10 ps at FF) than
from the buffer alone, and now falls inside its registers' window instead
of ahead of it. Hold repair placed 11 more buffers on its inputs, which the
early tap keeps few. The partition's worst hold is elsewhere (+9.0 ps,
``frame_length`` to ``frame_span``).

5. Timing against release 1.3
=============================

The following table gives the worst slack at sign-off.

==================  ===============  ===============
Level               r34 setup/hold   r36 setup/hold
==================  ===============  ===============
gap_port            +86.8 / +9.3     +78.1 / +9.0
gap_port_eco_a      +40.2 / +9.3     +70.6 / +9.0
gap_port_eco_b      +61.2 / +9.3     +51.3 / +9.0
gap_port_eco_c      +82.8 / +9.3     +68.6 / +9.0
gap_port_split      +94.8 / +9.3     +81.9 / +8.4
steatite_gap        +97.2 / +10.4    +118.8 / +7.7
steatite_gap_split  +111.6 / +10.6   +94.2 / +14.8
==================  ===============  ===============

The tops of the ECO revisions hold the base top's layout and read as the
base top within 0.1 ps.

The base partition's worst path is the third bin decoder's deviation from
``HIST_NOMINAL``, as in release 1.3, and it lost 8.7 ps. Its cells are the
same logic in a different mapping: synthesis of the changed netlist built
the adder with a different carry chain, whose arrival is 24 ps later, and
the capture clock gained 13 ps of reconvergence credit. Setup repair stops
at its margin of 60 ps, and where it stops above that follows placement.
ECO B rounds the same deviation and loses the same amount. ECO A gained,
since its worst path in stage 6 of the gap measure came out shorter on the
new placement. ECO C lost 9.5 ps on the new loads of its spare gates.

The base top's hold fell to +7.7 ps, on the path from the relay stations
of the east column to the collector, as in release 1.3. The east column's
tap tree came out with seven levels against six (365 sinks, 16 buffers) and
its registers arrive 38 ps later than in release 1.3, while the tap
balancing can only add delay. Skew across the hierarchy read 65.8 ps at SS
(36.6 ps in r34) against the limit of 100 ps, and insertion 447.1 ps against
590 ps. That check ran before the top's sign-off, on the project's own
extraction of the top; on sign-off's parasitics the release run r37 reads
60.6 ps and 425.9 ps. The other taps and the partitions lie within 30 ps of
each other.

6. Congestion
=============

The following table gives the tightest gcell at global route, before and
after the repair that follows it.

====================  ===========  ===========
Level                 r34          r36
====================  ===========  ===========
gap_port              74% / 70%    73% / 74%
steatite_gap          96% / 95%    90% / 89%
gap_port_split        99% / 95%    99% / 99%
steatite_gap_split    93% / 95%    87% / 87%
====================  ===========  ===========

The derivative's partition first read 113% and 105%, over the north end of
the lower ring half at (99.2, 63.8) um. The 35 wires that crossed that
gcell all ran on M6: the shared address and enable nets of the two halves,
the D inputs of the record's upper-half registers in the channel, whose
logic stands west of the half, and a few scan connections. Global route
counted M6 at its full track count, where the partition's supply straps (a
pair of 0.288 um straps every 5.4 um) take 15% of it. With M6 derated by
that share in the derivative's settings, global route spread the crossings
itself and read 99%. The base partition, whose tightest gcell lies far from
any macro at 74%, keeps its settings.

7. ECO revisions
================

ECO A added 46 cells and removed 21 base gates that it leaves without a
load, and ECO B added 68, against 315. The frozen lists of both were
renewed from the changes that the scripts report. ECO C took six spare
gates of three clusters and connected 32 pins again, with no cell changed
(specification, section 8.4). Each revision's netlist is equivalent to its
patched RTL.

8. Mutants
==========

The full runs of the five partitions and the base top passed, with 28 or
29 of 30 mutants caught in each partition's draw and 27 of 30 in the top's.
Three survivors are new, all in the histogram:

* the skip rule of bin 61 inverted (partitions), and bin 43 skipped at every
  pre-count (top). Both change only power until 256 gaps wait in one
  pre-counter. The drain unit test caught the first at once (case
  ``drain_bin61_inverted``) and the second only after it gave every bin 39
  gaps in turn, so that each bin's slot must be drained once (case
  ``drain_bin43_skipped``, check ``drain/every_bin``);
* ``s3_valid`` stuck at 1 in the read result's valid (top), which a read slot
  always sets, so it changes nothing.

The design review, section 4, lists all three. The other survivors are rows
of that table already.

9. A stale top placement
========================

The derivative's top was first built on the partition's views from before
the M6 derating, and after it only from the clock tree on, since no stamp of
the top's placement stages listed the partitions' Liberty views, which
timing-driven placement reads. A release run from a clean checkout then
placed that top differently, and its wire length came out 4.1% above the
recorded figure, against the record check's 2%. That release run was
stopped after an hour, before any top was judged. The placement stages of
a top now list the partitions' views, the incremental build equals the
clean one byte for byte, and the top's figures were recorded again from it
(``--only placement,routing,slack,power,levels``).

10. Not checked
===============

The figures of the ECO tops and the derivative's top at this point come
from runs with ``--only``, and their full runs are those of the release run.
Memory timing views are typical only, so the hold figures at the memory are
estimates. Glitch power is left out, as sign-off's activity has no cell
delays.
