.. ------------------------------------------------------------------
.. r35_power_breakdown.rst
.. Power of release 1.3 by group and by unit
.. ------------------------------------------------------------------

###################################
r35: power breakdown of release 1.3
###################################

Release 1.3 draws 15.52 mW in each partition and 126.07 mW in the block with
the locked workload, and its derivative 16.70 mW and 135.60 mW. The power
goals of release 1.4 are about a quarter lower, to be reached by gating the
histogram memory's two clocks. This run splits the power of release 1.3 by
group and by unit, so that the estimate behind those goals can be checked and
the release 1.4 figures can be compared line by line.

``flow/power_breakdown.py`` was run on the sign-off folders of run r34
(``make signoff SIGNOFF_ARGS=--release`` of commit 9738f67), one for each
of ``gap_port``, ``steatite_gap``, ``gap_port_split`` and
``steatite_gap_split``. Nothing was built or signed off again.
``make power-breakdown`` runs the same script on ``build/signoff/$(DESIGN)``
and writes ``build/power/$(DESIGN).rst``.

1. Method
=========

The script reads what sign-off kept of its power run: the power of every
instance of the final netlist with the workload's activity at TT
(``power/instances.tsv``), sign-off's own lists of clock and register cells,
the activity of every pin, the memories' Liberty views, the routed netlist
and ``report.json``. The locked memory power (3 mW a 256x128 ring, 2 mW a
256x64 half, 1 mW a 64x64 histogram memory) comes from the level's sign-off
configuration.

Sign-off computes a memory's internal power from its Liberty view, 1.345 pJ
on each edge of each clock pin, and adds the locked power on top. The
activity gives every memory pin its own toggle rate, so each clock pin's power
is its rate times that energy. The rest of the memory's internal power (its
enable pins) stays on a row of its own with its leakage and locked power. The
script would take the rate of the net's driver for a clock pin that the
activity leaves out, and say so in its output. That was not needed here.

Cells that carry a unit in their name (registers, clock gates, memories,
ties) take it from the name. Gates named by synthesis (``_12345_``) and the
buffers added by layout carry none, so they take the unit of the named cells
that they feed, or else of those that feed them. The few that feed several
units stay on a row of their own. At the tops, buffers between the ports and
the partitions have a row too, and each partition counts with the figure of
its own run, as sign-off counts it.

Every table below adds up to sign-off's ``power_mw`` to 0.0001 mW, and the
script stops with an error when a file is missing, a line cannot be read or
the sum is off by more than 0.001 mW. On a copy of the base partition's folder
it stopped as follows, with ``instances.tsv`` cut in the middle of a line, cut
at a line end, and with ``report.json`` giving 15.53 mW:

.. code-block:: text

   power_breakdown: <copy>/power/instances.tsv:99194: cannot read 'FILLER_303_1452\tFILLER_'
   power_breakdown: clkbuf_leaf_50_clk of the clock listing has no power row
   power_breakdown: gap_port: the group rows add up to 15.5207 mW, sign-off gives 15.5300 mW

2. Base partition
=================

The following table gives ``gap_port`` by group, in mW. Spare flops are
counted with the spare cells, and the 158,235 fill, tap and end cap cells
draw no power.

================================  =======  ========  =========  =======  ======  =======  ======
Group                             Cells    Internal  Switching  Leakage  Locked  Total    Share
================================  =======  ========  =========  =======  ======  =======  ======
gap histogram u_counts, pin rclk             2.8256                               2.8256   18.2%
gap histogram u_counts, pin wclk             2.8256                               2.8256   18.2%
gap histogram u_counts, rest            1    0.0000     0.0002   0.1289  1.0000   1.1291    7.3%
record ring u_ring, pin clk                  0.0228                               0.0228    0.1%
record ring u_ring, rest                1    0.0002     0.0000   0.1289  3.0000   3.1291   20.2%
clock tree                            227    0.4539     1.0996   0.0007           1.5542   10.0%
clock gates                            27    0.0128     0.0010   0.0001           0.0138    0.1%
registers                           4,325    3.8248     0.0203   0.0115           3.8566   24.8%
combinational logic                16,683    0.0411     0.0683   0.0221           0.1316    0.8%
spare cells                           432    0.0319     0.0000   0.0004           0.0323    0.2%
total                             179,931   10.0386     1.1895   0.2926  4.0000  15.5207  100.0%
sign-off power_mw                                                                15.5207
difference                                                                       +0.0000
================================  =======  ========  =========  =======  ======  =======  ======

The histogram memory's clock pins toggle on both edges of every cycle of the
workload clock (0.952 ns), and the ring's clock pin, behind its clock gate,
on 0.8% of them.

==========================================  ====  ==========  =====  ======  ============
Memory                                      Pin   Toggles/s   pJ     mW      Rate from
==========================================  ====  ==========  =====  ======  ============
gap histogram u_counts (fakeregfile_64x64)  rclk  2.1008e+09  1.345  2.8256  pin activity
gap histogram u_counts (fakeregfile_64x64)  wclk  2.1008e+09  1.345  2.8256  pin activity
record ring u_ring (fakeram_256x128)        clk   1.6921e+07  1.345  0.0228  pin activity
==========================================  ====  ==========  =====  ======  ============

The following table gives ``gap_port`` by unit. The gap histogram holds
8.01 mW, of which 6.78 mW is its memory and 1.23 mW its 865 registers
(pre-counters and drain) and their logic.

=======================  =======  ========  =========  =======  ======  =======  ======
Unit                     Cells    Internal  Switching  Leakage  Locked  Total    Share
=======================  =======  ========  =========  =======  ======  =======  ======
input registers              282    0.0844     0.0006   0.0003           0.0853    0.5%
lane classifier              366    0.0908     0.0005   0.0002           0.0915    0.6%
frame tracker              2,868    1.1317     0.0127   0.0044           1.1489    7.4%
boundary encoder           2,089    0.5258     0.0064   0.0014           0.5336    3.4%
gap measure                1,968    0.2912     0.0048   0.0047           0.3007    1.9%
train tracker                642    0.2561     0.0012   0.0005           0.2578    1.7%
record former                434    0.0040     0.0005   0.0006           0.0050    0.0%
record ring                3,172    0.0799     0.0021   0.1335  3.0000   3.2155   20.7%
gap histogram              4,501    6.8222     0.0503   0.1335  1.0000   8.0060   51.6%
port counters              3,347    0.2035     0.0063   0.0053           0.2151    1.4%
port registers               598    0.0624     0.0002   0.0006           0.0632    0.4%
spares                       438    0.0319     0.0000   0.0004           0.0323    0.2%
clock tree                   227    0.4539     1.0996   0.0007           1.5542   10.0%
shared by several units      764    0.0009     0.0042   0.0064           0.0115    0.1%
total                    179,931   10.0386     1.1895   0.2926  4.0000  15.5207  100.0%
sign-off power_mw                                                       15.5207
difference                                                              +0.0000
=======================  =======  ========  =========  =======  ======  =======  ======

3. Base top
===========

The following table gives ``steatite_gap`` by group. The top's own cells
draw 1.90 mW, and the eight partitions 124.17 mW.

========================  =======  ========  =========  =======  =======  ========  ======
Group                     Cells    Internal  Switching  Leakage  Locked   Total     Share
========================  =======  ========  =========  =======  =======  ========  ======
clock tree                    368    0.5545     0.4453   0.0191             1.0189    0.8%
clock gates                    43    0.0169     0.0005   0.0002             0.0176    0.0%
registers                   3,556    0.6600     0.0106   0.0101             0.6806    0.5%
combinational logic        17,062    0.0492     0.1055   0.0196             0.1743    0.1%
spare cells                   126    0.0092     0.0000   0.0001             0.0093    0.0%
partitions (8 x 15.5207)        8   80.3091     9.5157   2.3407  32.0000  124.1655   98.5%
total                     819,294   81.5989    10.0776   2.3897  32.0000  126.0662  100.0%
sign-off power_mw                                                         126.0662
difference                                                                 +0.0000
========================  =======  ========  =========  =======  =======  ========  ======

The memory clock pins within the eight partitions are those of the base
partition's run:

==========================================  ====  =========  ============  =====
Memory                                      Pin   Partition  8 partitions  Share
==========================================  ====  =========  ============  =====
gap histogram u_counts (fakeregfile_64x64)  rclk     2.8256       22.6050  17.9%
gap histogram u_counts (fakeregfile_64x64)  wclk     2.8256       22.6050  17.9%
record ring u_ring (fakeram_256x128)        clk      0.0228        0.1821   0.1%
==========================================  ====  =========  ============  =====

The following table gives ``steatite_gap`` by unit.

============================  =======  ========  =========  =======  =======  ========  ======
Unit                          Cells    Internal  Switching  Leakage  Locked   Total     Share
============================  =======  ========  =========  =======  =======  ========  ======
timebase                          975    0.2949     0.0637   0.0009             0.3595    0.3%
collector                       8,387    0.0455     0.0151   0.0130             0.0736    0.1%
relay stations                  3,912    0.0361     0.0032   0.0051             0.0444    0.0%
register port                     669    0.0266     0.0040   0.0005             0.0310    0.0%
fabric                          2,719    0.3024     0.0254   0.0031             0.3309    0.3%
reset synchronizers                41    0.0057     0.0000   0.0001             0.0059    0.0%
PCS port buffers                3,176    0.0145     0.0033   0.0001             0.0179    0.0%
spares                            136    0.0092     0.0000   0.0001             0.0093    0.0%
clock tree                        368    0.5545     0.4453   0.0191             1.0189    0.8%
shared by several units           407    0.0004     0.0019   0.0053             0.0075    0.0%
between partitions and ports      365    0.0000     0.0000   0.0018             0.0018    0.0%
partitions (8 x 15.5207)            8   80.3091     9.5157   2.3407  32.0000  124.1655   98.5%
total                         819,294   81.5989    10.0776   2.3897  32.0000  126.0662  100.0%
sign-off power_mw                                                             126.0662
difference                                                                     +0.0000
============================  =======  ========  =========  =======  =======  ========  ======

4. Derivative partition
=======================

The following table gives ``gap_port_split`` by group. Each ring half has
its own clock gate, and both halves are clocked in the same cycles.

=================================  =======  ========  =========  =======  ======  =======  ======
Group                              Cells    Internal  Switching  Leakage  Locked  Total    Share
=================================  =======  ========  =========  =======  ======  =======  ======
gap histogram u_counts, pin rclk              2.8256                               2.8256   16.9%
gap histogram u_counts, pin wclk              2.8256                               2.8256   16.9%
gap histogram u_counts, rest             1    0.0000     0.0002   0.1289  1.0000   1.1291    6.8%
record ring u_ring_lower, pin clk             0.0228                               0.0228    0.1%
record ring u_ring_lower, rest           1    0.0002     0.0000   0.1289  2.0000   2.1291   12.7%
record ring u_ring_upper, pin clk             0.0228                               0.0228    0.1%
record ring u_ring_upper, rest           1    0.0002     0.0000   0.1289  2.0000   2.1291   12.7%
clock tree                             227    0.4703     1.1106   0.0007           1.5816    9.5%
clock gates                             29    0.0141     0.0011   0.0001           0.0152    0.1%
registers                            4,325    3.8224     0.0197   0.0115           3.8536   23.1%
combinational logic                 16,594    0.0423     0.0723   0.0212           0.1357    0.8%
spare cells                            432    0.0319     0.0000   0.0004           0.0322    0.2%
total                              172,732   10.0781     1.2038   0.4206  5.0000  16.7025  100.0%
sign-off power_mw                                                                 16.7025
difference                                                                        +0.0000
=================================  =======  ========  =========  =======  ======  =======  ======

The following table gives the derivative's memory clock pins.

==========================================  ====  ==========  =====  ======  ============
Memory                                      Pin   Toggles/s   pJ     mW      Rate from
==========================================  ====  ==========  =====  ======  ============
gap histogram u_counts (fakeregfile_64x64)  rclk  2.1008e+09  1.345  2.8256  pin activity
gap histogram u_counts (fakeregfile_64x64)  wclk  2.1008e+09  1.345  2.8256  pin activity
record ring u_ring_lower (fakeram_256x64)   clk   1.6921e+07  1.345  0.0228  pin activity
record ring u_ring_upper (fakeram_256x64)   clk   1.6921e+07  1.345  0.0228  pin activity
==========================================  ====  ==========  =====  ======  ============

The following table gives ``gap_port_split`` by unit.

=======================  =======  ========  =========  =======  ======  =======  ======
Unit                     Cells    Internal  Switching  Leakage  Locked  Total    Share
=======================  =======  ========  =========  =======  ======  =======  ======
input registers              261    0.0845     0.0006   0.0002           0.0854    0.5%
lane classifier              365    0.0909     0.0005   0.0002           0.0916    0.5%
frame tracker              2,828    1.1302     0.0132   0.0039           1.1473    6.9%
boundary encoder           2,075    0.5255     0.0063   0.0014           0.5331    3.2%
gap measure                2,013    0.2912     0.0048   0.0049           0.3008    1.8%
train tracker                623    0.2558     0.0013   0.0005           0.2576    1.5%
record former                418    0.0039     0.0005   0.0006           0.0050    0.0%
record ring                3,217    0.1037     0.0023   0.2620  4.0000   4.3680   26.2%
gap histogram              4,469    6.8230     0.0551   0.1336  1.0000   8.0116   48.0%
port counters              3,294    0.2042     0.0061   0.0051           0.2154    1.3%
port registers               612    0.0623     0.0005   0.0007           0.0635    0.4%
spares                       438    0.0319     0.0000   0.0004           0.0322    0.2%
clock tree                   227    0.4703     1.1106   0.0007           1.5816    9.5%
shared by several units      770    0.0008     0.0022   0.0063           0.0093    0.1%
total                    172,732   10.0781     1.2038   0.4206  5.0000  16.7025  100.0%
sign-off power_mw                                                       16.7025
difference                                                              +0.0000
=======================  =======  ========  =========  =======  ======  =======  ======

5. Derivative top
=================

The following table gives ``steatite_gap_split`` by group. The top's own
cells draw 1.98 mW.

========================  =========  ========  =========  =======  =======  ========  ======
Group                     Cells      Internal  Switching  Leakage  Locked   Total     Share
========================  =========  ========  =========  =======  =======  ========  ======
clock tree                      377    0.5821     0.4657   0.0197             1.0676    0.8%
clock gates                      43    0.0170     0.0006   0.0002             0.0178    0.0%
registers                     3,556    0.6597     0.0092   0.0101             0.6791    0.5%
combinational logic          19,413    0.0527     0.1248   0.0254             0.2029    0.1%
spare cells                     144    0.0105     0.0000   0.0001             0.0107    0.0%
partitions (8 x 16.7025)          8   80.6251     9.6307   3.3645  40.0000  133.6203   98.5%
total                     1,022,344   81.9472    10.2311   3.4200  40.0000  135.5982  100.0%
sign-off power_mw                                                           135.5982
difference                                                                   +0.0000
========================  =========  ========  =========  =======  =======  ========  ======

The following table gives the memory clock pins within its eight partitions.

==========================================  ====  =========  ============  =====
Memory                                      Pin   Partition  8 partitions  Share
==========================================  ====  =========  ============  =====
gap histogram u_counts (fakeregfile_64x64)  rclk     2.8256       22.6050  16.7%
gap histogram u_counts (fakeregfile_64x64)  wclk     2.8256       22.6050  16.7%
record ring u_ring_lower (fakeram_256x64)   clk      0.0228        0.1821   0.1%
record ring u_ring_upper (fakeram_256x64)   clk      0.0228        0.1821   0.1%
==========================================  ====  =========  ============  =====

The following table gives ``steatite_gap_split`` by unit.

============================  =========  ========  =========  =======  =======  ========  ======
Unit                          Cells      Internal  Switching  Leakage  Locked   Total     Share
============================  =========  ========  =========  =======  =======  ========  ======
timebase                          1,074    0.2974     0.0682   0.0010             0.3665    0.3%
collector                         9,332    0.0457     0.0164   0.0141             0.0763    0.1%
relay stations                    4,570    0.0346     0.0029   0.0051             0.0426    0.0%
register port                       692    0.0259     0.0039   0.0005             0.0304    0.0%
fabric                            3,332    0.3050     0.0358   0.0052             0.3460    0.3%
reset synchronizers                  38    0.0057     0.0000   0.0002             0.0060    0.0%
PCS port buffers                  3,176    0.0146     0.0035   0.0001             0.0182    0.0%
spares                              151    0.0105     0.0000   0.0001             0.0107    0.0%
clock tree                          377    0.5821     0.4657   0.0197             1.0676    0.8%
shared by several units             382    0.0005     0.0039   0.0059             0.0103    0.0%
between partitions and ports        409    0.0000     0.0000   0.0035             0.0035    0.0%
partitions (8 x 16.7025)              8   80.6251     9.6307   3.3645  40.0000  133.6203   98.5%
total                         1,022,344   81.9472    10.2311   3.4200  40.0000  135.5982  100.0%
sign-off power_mw                                                               135.5982
difference                                                                       +0.0000
============================  =========  ========  =========  =======  =======  ========  ======

6. Against the estimate
=======================

The following table compares the estimate behind the release 1.4 goals with
the breakdown of release 1.3.

==========================================  ==============  =====================  ==========
Item                                        Estimate        Release 1.3            Verdict
==========================================  ==============  =====================  ==========
locked memory power, partition              4.0 mW          4.0000 mW              confirmed
histogram memory clock pins, partition      about 5.65 mW   5.6513 mW              confirmed
ring clock, partition                       about 0.25 mW   0.0228 mW              corrected
leakage, partition                          0.28 mW         0.2926 mW              corrected
histogram memory clocks, share of block     36%             45.21 mW, 35.9%        confirmed
top's own cells, base and derivative        1.90, 1.98 mW   1.9007, 1.9779 mW      confirmed
==========================================  ==============  =====================  ==========

The histogram memory's clocks are confirmed as the one large item. They
draw 36.4% of the base partition and 35.9% of the base block, and 33.8% and
33.3% in the derivative. The ring's clock draws 0.023 mW, not 0.25 mW. The
0.25 mW of the estimate is the two memories' leakage in their Liberty views
(128.9 uW each, 0.2578 mW), which with the locked 4.0 mW, the 5.65 mW and the
ring's 0.02 mW makes up the 9.93 mW of memory power that sign-off reports.
Leakage is 0.2926 mW, and all but 0.035 mW of it is that memory leakage, so
a change of threshold voltage can recover even less than the estimate said.

Neither correction moves the expected result of release 1.4. With the
histogram memory clocked in at most 8.1% of cycles (about 0.5 mW), the base
partition comes to about 15.52 - 5.65 + 0.5 = 10.4 mW and the derivative's
to about 16.70 - 5.65 + 0.5 = 11.55 mW. Registers (3.86 mW) and the clock
tree (1.55 mW) then lead the partition.

7. After: release 1.4
=====================

The same script was run on the sign-off folders of run r36, whose layouts
equal those of the release run r37 byte for byte. The following table
gives the main groups of each level, in mW, against release 1.3. Clock
gates and spare cells, 0.05 mW together, are left out of the rows.

=================================  ==============  ==============  ==============  ==============
Group                              gap_port 1.3    gap_port 1.4    split 1.3       split 1.4
=================================  ==============  ==============  ==============  ==============
histogram memory, rclk and wclk    5.6513          0.0250          5.6513          0.0250
memories, rest and ring clocks     4.2810          4.2809          5.4329          5.4328
clock tree                         1.5542          1.4822          1.5816          1.5122
registers                          3.8566          3.8756          3.8536          3.8809
combinational logic                0.1316          0.1509          0.1357          0.1557
partition total                    15.5207         9.8613          16.7025         11.0552
top's own cells                    1.9007          1.8657          1.9779          1.9066
block total                        126.0662        80.7561         135.5982        90.3482
=================================  ==============  ==============  ==============  ==============

By unit, the gap histogram of the base partition fell from 8.01 to
2.41 mW, of which 1.13 mW is now its memory with the locked 1 mW. Every other
unit moved by less than 0.03 mW. The tables of release 1.4 in full are
written by ``make power-breakdown`` into ``build/power/``.

8. Not checked
==============

The breakdown rests on sign-off's own power run. Its activity comes from a
run without cell delays, so glitch power is left out, and the memories' power
is only what their Liberty views and the locked figures state, so every
memory figure is an estimate. Units are found by name and by tracing nets,
which puts a gate shared by several units on a row of its own rather than
splitting it. That row holds 0.012 mW or less at every level. The locked
figures were read from the configuration of the current checkout, whose
memory figures are those of commit 9738f67, and the sums above confirm
them. The ECO levels were not part of this run, though the script reads
their folders (``POWER_SIGNOFF=build/signoff/gap_port_eco_a``).
