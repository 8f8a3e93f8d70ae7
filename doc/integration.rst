.. ------------------------------------------------------------------
.. integration.rst
.. Views, pins, clock, supply and test of Steatite-GAP
.. ------------------------------------------------------------------

##############################
Steatite-GAP integration notes
##############################

=========
1. Design
=========

Steatite-GAP is delivered as one hard block, ``steatite_gap``, built in ASAP7
for a core clock of 1.05 GHz (0.952 ns). The die measures 479.52 x 237.60 um
and holds eight copies of the hardened partition ``gap_port``
(114.264 x 88.290 um each) in two rows of four, the north row mirrored, with
the spine between the rows (specification, sections 3.4 and 9). The top routes
signals on M1 to M7 and carries its supply mesh on M8 and M9. The partition
routes on M1 to M6.

Both levels of the three revisions ``base``, ``eco_a`` and ``eco_b`` gave
SIGNOFF PASS in the release run r18, and the project's own checks passed on
each; the README keeps the figures and what stays open. The views of section 2
carry no verdict of their own. Memory timing views are typical only, so every figure
that rests on a memory path is an estimate.

=============================
2. Views and how to make them
=============================

2.1 Commands
------------

The hand-off views are collected from the layout folders of a revision and
completed by the router's timing, extraction and power-grid commands. The
following table gives the commands.

===================================  ===============================================
Command                              Result
===================================  ===============================================
``make handoff``                     revision ``base`` in ``build/handoff/base/``
``make handoff REVISION=eco_a``      revision ``eco_a``, and likewise ``eco_b``
``make handoff-all``                 all three revisions, failing if one fails
===================================  ===============================================

Each level is written to ``build/handoff/<revision>/<level>/``, where
``<level>`` is ``gap_port`` or ``steatite_gap``. The partition is made first,
because the top is timed with its views. A revision whose layout lacks a view
stops with a line that names every missing file, and nothing of that level is
written. The file ``sources.stamp`` of each level holds the checksum of every
layout file that was read, and the views are made again only when one of
those files or the hand-off scripts change. Each layout session runs on
``THREADS`` threads. With ``-j3`` and one thread each the base revision took
25 s (run r15).

2.2 Views
---------

The following table gives the views of each level. A view marked as a copy is
the flow's own file, taken unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - File
     - Partition
     - Top
     - Origin
   * - ``<level>.gds``
     - yes
     - yes
     - copy of ``final.gds``, which at the top holds the partitions' layout
   * - ``gap_port.lef``
     - yes
     -
     - copy of the partition's abstract
   * - ``gap_port_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - yes
     -
     - copies of the partition's timing views, each written in a session of
       its own corner
   * - ``<level>.v``
     - yes
     - yes
     - copy of the routed netlist ``final.v``
   * - ``<level>_pg.v``
     - yes
     - yes
     - routed netlist with VDD and VSS pins, taps and fill
   * - ``<level>_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - yes
     - yes
     - parasitics extracted with the platform's rules
   * - ``<level>_func.sdc``, ``_shift.sdc``
     - yes
     - yes
     - each mode's constraints as read on the routed netlist
   * - ``reports/``
     - yes
     - yes
     - section 2.3

The platform's extraction rules hold one model, so the three SPEF files of a
level carry the same extraction under the name of each corner. The SDC files
are written by the timer once the mode's file in ``constraints/`` has been
read on the routed netlist at SS. Every port budget in them is resolved
against the built clock tree, as a ``-reference_pin`` at the register nearest
the mean arrival, so they need no procedure of the sign-off tools. Times are
in ps and capacitances in fF, as in the libraries.

2.3 Reports
-----------

Each level's ``reports/`` folder holds the files that the following table
gives. ``summary.rpt`` joins the three summaries and lists the layouts read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``timing_summary.rpt``
     - worst slack, total negative slack and failing endpoints of setup and
       hold, for each mode at SS and FF, with clock insertion and skew
   * - ``setup_<mode>_slow.rpt``
     - the 20 worst setup paths of each path group at SS
   * - ``hold_<mode>_fast.rpt``
     - the 20 worst hold paths of each path group at FF
   * - ``ir_summary.rpt``
     - worst and mean static drop of each rail at TT, against its limit
   * - ``ir_VDD.rpt``, ``ir_VSS.rpt`` and their ``.csv``
     - the analysis of each rail, and the voltage at every supply pin
   * - ``bumps_VDD.vsrc``, ``bumps_VSS.vsrc``
     - the feed points of each rail (top only)
   * - ``power_typical.rpt``
     - power at TT by group
   * - ``vt.rpt``
     - cells and area by threshold flavour, and the SLVT share of cells

Timing uses 5% OCV, 30 ps of setup and 8 ps of hold uncertainty, and the
level's extracted parasitics. The top is timed with the partition's timing
view of the same corner. The static drop is computed at TT with the functional
clock and the timer's default activity. Each memory adds its locked power
(3 mW for the ring, 1 mW for the histogram memory) and, at the top, each
partition adds 34 mW. Sign-off computes the drop from the activity of the
testbench's workload, so its figures differ.

===================
3. Pins and budgets
===================

3.1 Top level
-------------

The ports of ``steatite_gap`` are listed in the interface specification,
section 1. The PCS ports lie on M5, 0.240 or 0.192 um apart, straight across
from the pins of their partition, on the south die edge for ports 0 to 3 and
on the north edge for ports 4 to 7. Each PCS port drives one
``HB3xp67_ASAP7_75t_R`` delay cell in the edge channel in front of the
partition (section 4). All other
ports lie on M4 at the ends of the spine: ``clk`` at the centre of the west
end, the reset, test and scan ports beside it, and the record stream and
register port at the east end.

The following table gives the budgets with which the top is signed off. They
come from ``signoff/steatite_gap.limits.toml``, ``signoff/steatite_gap.toml``
and ``constraints/steatite_gap/``.

.. list-table::
   :header-rows: 1
   :widths: 32 8 22 18 20

   * - Ports
     - Mode
     - Budget
     - Clock
     - Driver, load
   * - ``pcs<p>_data``, ``pcs<p>_valid``
     - func
     - 0.38 ns input
     - ``clk``
     - BUFx2, 4 fF
   * - ``rec_ready``
     - func
     - 0.5 ns input
     - ``clk``
     - BUFx4, 4 fF
   * - ``rec_valid``, ``rec_data``
     - func
     - 0.5 ns output
     - ``clk``
     - BUFx4, 8 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - func
     - 2.0 ns each way
     - ``reg_clk``
     - BUFx2, 4 fF
   * - ``scan_in``, ``scan_out``
     - func
     - 0.2 ns each way
     - ``clk``, chain 33 on ``reg_clk``
     - BUFx2, 4 fF
   * - ``rst_n``, ``reg_rst_n``
     - func
     - 0.95 ns to the first flop
     - none, asynchronous
     - BUFx2
   * - ``reg_rst_n``
     - shift
     - 0.95 ns to the first flop
     - none, asynchronous
     - BUFx2
   * - all other ports
     - shift
     - 3.0 ns each way
     - ``clk`` or ``reg_clk``
     - BUFx2, 4 fF

Every input and output delay counts from the mean clock arrival at the top's
own registers, not from the clock pin. The logic outside must therefore
launch and capture on a clock of the same insertion delay, or within the
window of section 4. Both levels' constraints hold data pins to a
transition of 160 ps, clock pins to 90 ps and nets to a fanout of 32 in
every mode (specification, section 4.4), and an input's driver outside
should keep its edge within the same data limit.
``scan_en`` and ``test_mode`` are held by case analysis, at 0 in ``func`` and
at 1 in ``shift``, and must be static in each mode.

3.2 Partition
-------------

Where the partition is placed by another top, its pins and budgets are those
of the following table (interface specification, section 2, and
``signoff/gap_port.toml``). They are derived from the top's budgets and the
top's buffers and wires in front of each pin (specification, section 4.2).
The PCS pins lie on the south edge on M5, and all others on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 56 10 34

   * - Ports
     - Mode
     - Budget
   * - ``pcs_data``, ``pcs_valid``
     - func
     - 0.42 ns input
   * - ``rst_n``
     - func
     - 0.35 ns input
   * - ``timebase``, ``csr_valid``, ``csr_write``, ``csr_addr``,
       ``csr_wdata``, ``rec_ready``
     - func
     - 0.25 ns input
   * - ``csr_rvalid``, ``csr_rdata``
     - func
     - 0.35 ns output
   * - ``rec_valid``, ``rec_last``, ``rec_data``
     - func
     - 0.25 ns output
   * - ``scan_in``, ``scan_out``
     - func
     - 0.5 ns each way
   * - ``pcs_data``, ``pcs_valid``
     - shift
     - 3.04 ns input
   * - ``scan_in``, ``scan_out``
     - shift
     - 3.3 ns each way
   * - all other data ports
     - shift
     - 0.35 ns each way

Inputs are driven by ``BUFx2_ASAP7_75t_L`` and ``clk`` by
``BUFx4_ASAP7_75t_L``, and each output carries 4 fF.

========================
4. Clock insertion delay
========================

The clock enters at ``clk`` on the west end of the spine. A trunk and an
H-tree, routed first on M6 and M7, carry it to the clock pin of each
partition, and the top's own registers hang on branches delayed to the
partitions' mean internal insertion (specification, section 4.1). The
following table gives the insertion from ``clk`` of the base revision at each
corner, as the project's clock tree and flat timing checks read it with the
sign-off command's parasitics (run r20). A mean is that of the early and late
arrival, as the port budgets take it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock pins reached from ``clk`` (ps)
     - SS
     - TT
     - FF
   * - partition clock pins, eight
     - 226.5 to 229.2
     - 179.5 to 182.4
     - 155.2 to 158.2
   * - registers inside a partition, from its clock pin
     - 150.0 to 169.6
     - 111.0 to 125.6
     - 87.9 to 101.1
   * - every register of both levels
     - 369.3 to 420.2
     - 279.5 to 327.0
     - 228.4 to 275.9
   * - top's own registers (3,413), mean
     - 401.7
     - 310.8
     - 261.0
   * - partition registers that capture the PCS, mean per partition
     - 383.5 to 386.5
     - 296.3 to 299.3
     - 248.9 to 252.1

The port budgets of section 3.1 count from the mean arrival at the top's own
registers, the reference in the table. The receive PCS blocks are built to
the same insertion, so the registers that launch ``pcs<p>_data`` and
``pcs<p>_valid`` should be clocked at the reference, measured on the same
clock net. The crossing holds over a window around it. The following table
gives, for each corner, how far before and after the reference the PCS may
launch while every PCS input meets setup and hold, with the PCS taking at
most the 380 ps budget from its clock edge to the port and holding its data
for no less than 0 ps (run r20).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Reference (ps)
     - Earliest launch
     - Latest launch
   * - SS
     - 401.7
     - 93.5 ps before
     - 237.2 ps after
   * - TT
     - 310.8
     - 59.4 ps before
     - 337.0 ps after
   * - FF
     - 261.0
     - 35.7 ps before
     - 390.2 ps after

In the balanced case, a PCS launching at the mean arrival of the partition
registers that capture it (9 to 12 ps before the reference at FF, 15 to 18 ps
at SS), the worst PCS input keeps 26.6 ps of hold at FF and 253.5 ps of setup
at SS. Each PCS port meets an ``HB3xp67`` delay cell in the edge channel in
front of its partition. With a plain buffer there (release 1.0), the shortest
PCS paths kept only 13 ps of hold at FF, and a PCS launching 15 ps early would
have missed hold on six inputs of partitions 2 and 6.

The logic on the record stream works to the same reference. The register
port's budgets count from the mean arrival at its 143 registers on
``reg_clk``, 172.3 ps at SS and 100.4 ps at FF. The limits are 590 ps of
insertion and 100 ps of skew across the hierarchy (specification, section
4.1), against 420.2 ps and 50.8 ps at SS.

===================
5. Supply and bumps
===================

The block has one supply, VDD and VSS, at 0.70 V nominal. Timing is signed
off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), and the static drop is
computed at TT (0.70 V, 25 C). The grid is joined only at bumps on M9, on a
pitch of 50 um for each rail. The following table gives the grid as built
(specification, section 4.3).

=========  ======================  ========================================
Level      Layer                   Straps (width, pitch of each rail)
=========  ======================  ========================================
partition  M1, M2                  rails under every row
partition  M5                      0.12 um, 2.7 um (1.08 um over the histogram memory)
partition  M6 (supply pins)        0.288 um, 5.4 um
top        M1, M2                  rails under the top's own rows
top        M7                      0.544 um, 10.8 um
top        M8, M9 (bumps on M9)    2.0 um, 12.5 um
=========  ======================  ========================================

Each bump stands on the centre line of an M9 strap of its own rail. The VDD
bumps form 10 columns of 5 and the VSS bumps 10 columns of 4, each VSS bump
on the next VSS strap east of a VDD bump and half a bump pitch north of it.
The first VDD bump is at (9.671, 13.580) um and the first VSS bump at
(15.921, 38.580) um from the die origin. The bump plan is made by
``flow/top_power.tcl`` and written to ``bumps.csv`` in the top's build
folder. Each bump feeds its strap over a 16 um pad, given to the IR analyses
as nine points 2 um apart along the strap, which are listed in
``signoff/steatite_gap.power.toml``. The following table gives the bumps.

====  =====  ===========================  ====================
Rail  Bumps  Columns (x, um)              Rows (y, um)
====  =====  ===========================  ====================
VDD   50     9.671 + 50 k, k = 0 to 9     13.58 + 50 j, j = 0 to 4
VSS   40     15.921 + 50 k, k = 0 to 9    38.58 + 50 j, j = 0 to 3
====  =====  ===========================  ====================

The static drop limit of 3% per rail is shared as 1.0% inside a partition and
2.0% at the top. The following table gives the drops of the base revision.

.. list-table::
   :header-rows: 1
   :widths: 16 10 28 30 16

   * - Level
     - Rail
     - Run r18, default activity
     - Sign-off r18, workload
     - Limit
   * - partition
     - VDD
     - 0.59%
     - 0.36%
     - 1.0%
   * - partition
     - VSS
     - 0.53%
     - 0.36%
     - 1.0%
   * - top
     - VDD
     - 1.01%
     - 1.20%
     - 2.0%
   * - top
     - VSS
     - 1.63%
     - 1.57%
     - 2.0%
   * - both, added
     - VDD
     - 1.60%
     - 1.56%
     - 3.0%
   * - both, added
     - VSS
     - 2.16%
     - 1.93%
     - 3.0%

The partition draws 33.9 mW at TT by its cell and memory views with the
default activity, and the memories' locked 4 mW come on top. Each copy is
given 34 mW at the top. The whole block drew 282 mW at TT with
the default activity in run r18, and 124.9 mW with the workload's activity
in sign-off (run r18).

=========
6. Resets
=========

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own clock. Both clocks must run during a reset.
The following table gives the minimum low time of each (specification,
section 7.3).

=============  ========================  ==========================================
Reset          Minimum low time          Logic reset
=============  ========================  ==========================================
``rst_n``      8 ``clk`` cycles          all logic on ``clk``
``reg_rst_n``  4 ``reg_clk`` cycles      the register side of the register port
=============  ========================  ==========================================

The resets may be asserted at any time and in any order, alone or together.
The core registers leave reset at the fourth ``clk`` edge after the first
edge at which ``rst_n`` is sampled high (specification, section 2). After
``reg_rst_n`` is released the register port takes no request for 32
``reg_clk`` cycles (specification, section 7.2). No port accepts a transfer
while the logic behind it is in reset. What each port does then is given in
the specification, section 7.4, and what becomes of a register access that
meets a reset in the interface specification, section 8. With ``test_mode``
at 1 both synchronizers are bypassed, and each reset follows its pin.

=====================
7. Test mode and scan
=====================

The chains shift with ``scan_en`` and ``test_mode`` at 1 and both clocks at
100 MHz, as the constraints of mode ``shift`` give. ``test_mode`` bypasses
both reset synchronizers, and ``scan_en`` is also the test enable of every
clock gate. Capture cycles are not timed in a mode of their own. Every flop
except the four reset synchronizer stages of the top is a scan flop, and the
memories are on no chain. The chains were stitched by location after the
first global placement. Each scan flop shifts from ``SI`` to ``QN``, so a
chain inverts once for each flop on it.

The following table gives the chains of the base revision, traced from
``scan_in`` to ``scan_out`` through the routed netlists of run r18
(``gap_port.v`` and ``steatite_gap.v``).

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 16 18

   * - Chain
     - Flops on it
     - Clock
     - Length
     - At ``scan_out``
   * - 4p
     - chain 0 of partition p (p = 0 to 7)
     - ``clk``
     - 1,082
     - as shifted in
   * - 4p + 1 to 4p + 3
     - chains 1 to 3 of partition p
     - ``clk``
     - 1,081
     - inverted
   * - 32
     - the top's own flops on ``clk``
     - ``clk``
     - 3,411
     - inverted
   * - 33
     - the register port's flops on ``reg_clk``
     - ``reg_clk``
     - 141
     - inverted

The 34 chains hold 38,152 flops, 4,325 in each partition. Chain 32 is the
longest, so one load takes 3,411 shift cycles (34.1 us at 100 MHz). The
scan ports are at the west end of the spine. Chains 0 to 32 are timed on
``clk`` and chain 33 on ``reg_clk``, with 3.0 ns each way in ``shift``. The
project's shift simulation (``make check-scan``) shifts a random pattern
through every chain of both levels. It passed on the layouts of all three
revisions in run r18.

============
8. Revisions
============

The following table gives the revisions (specification, section 8) and how
each is built. The hand-off of a revision is made after its layout by
``make handoff REVISION=<revision>``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Revision
     - Content
     - Built by
     - Layout folders
   * - ``base``
     - the frozen design
     - ``make final abstract DESIGN=gap_port``, then
       ``make final DESIGN=steatite_gap``; ``make signoff`` from a clean
       checkout
     - ``build/gap_port/``, ``build/steatite_gap/``
   * - ``eco_a``
     - ECO A, a frame shorter than 64 octets ends a train
     - ``make eco REVISION=eco_a``
     - ``build/gap_port_eco_a/``, ``build/steatite_gap_eco_a/`` (top GDS)
   * - ``eco_b``
     - ECO B, the deviation rounds to nearest
     - ``make eco REVISION=eco_b``
     - ``build/gap_port_eco_b/``, ``build/steatite_gap_eco_b/`` (top GDS)

``make eco`` (``flow/eco.mk``) applies the patches in ``eco/<revision>/`` to a
copy of the sources, synthesizes the patched RTL with the base script, and
derives from it a patch of the routed base partition. The patch is applied to
the base partition's final database, which is then routed in detail, filled
and finished in the revision's folder, with its GDS, abstract and timing views
as for the base. The added and moved cells are counted against 1.5% of the
base's cells, and the slack of the changed paths is reported before and after.
The top keeps the base layout. Only its GDS is merged again with the
revision's partition, and its timing uses the revision's partition views.
Floorplan, pins, memories, grid and clock tree are those of the base.

Each revision has a sign-off configuration per level
(``signoff/gap_port_eco_a.toml``, ``signoff/steatite_gap_eco_a.toml`` and the
same for ``eco_b``) with the limits of the base. The partition's configuration
holds its layout frozen against the base database and bounds the added and
moved cells. ``make signoff`` builds and judges every level of every revision,
and ``make handoff REVISION=eco_a`` writes the revision's views to
``build/handoff/eco_a/``. The change counts and sign-off figures of each
revision are given with the results in the README.
