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

Both levels of the revisions ``base``, ``eco_a``, ``eco_b``, ``eco_c`` and
``split`` are signed off by one release run of ``make signoff``, and the
README gives that run, its figures and what stays open. The views of section 2
carry no verdict of their own. Memory timing views are typical only, so every figure
that rests on a memory path is an estimate.

=============================
2. Views and how to make them
=============================

2.1 Commands
------------

The hand-off views are collected from the layout folders of a revision and
completed by the router's timing, extraction and power-grid commands. The
top's abstract and timing views are written from its routed database and
checked by use before the revision is handed over. The following table gives
the commands.

===================================  ===============================================
Command                              Result
===================================  ===============================================
``make handoff``                     revision ``base`` in ``build/handoff/base/``
``make handoff REVISION=eco_a``      revision ``eco_a``, and likewise ``eco_b``, ``eco_c``
``make handoff REVISION=split``      the split-ring derivative (section 9)
``make handoff-all``                 all five revisions, failing if one fails
``make handoff-bad``                 each check of section 2.5 run on its bad
                                     input, failing unless every one fails
``make handoff-bad-all``             the same for ``base`` and ``split``, which
                                     have top views of their own
===================================  ===============================================

Each level is written to ``build/handoff/<revision>/<level>/``, where
``<level>`` is ``gap_port`` or ``steatite_gap``, and ``gap_port_split`` or
``steatite_gap_split`` for the derivative. The workload's activity
(section 2.6) is simulated first, then the partition is made, because the top
is timed with its views and draws its power. A revision whose layout lacks a
view stops with a line that names every missing file, and nothing of that
level is written. The file ``sources.stamp`` of each level holds the checksum
of every layout file that was read, and the views are made again only when one
of those files or the hand-off scripts change. A failed check of section 2.5
fails the revision.

The layouts and sources of each revision are found through the make variables
of the following table, so that a hand-off can be made from another build.

=============================  ==========================  ===============================
Variable                       Default for ``base``        Content
=============================  ==========================  ===============================
``HANDOFF_PARTITION_<rev>``    ``build/gap_port``          routed partition, its LEF and
                                                           Liberty views
``HANDOFF_TOP_<rev>``          ``build/steatite_gap``      routed top, ``bumps.csv``,
                                                           ``power_sources.toml``
``HANDOFF_TOP_GDS_<rev>``      ``build/steatite_gap``      merged GDS of the revision
``HANDOFF_SOURCE_<rev>``       ``.``                       ``design.json``, testbench and
                                                           cases (``build/<rev>/src`` for
                                                           an ECO revision)
=============================  ==========================  ===============================

Layout sessions run on ``THREADS`` threads, and the simulation and the checks
on four. With ``THREADS=4``, from an empty hand-off folder and on a machine
shared with other runs, the hand-off of the run r18 layouts took 240 s for
``base``, 330 s for ``eco_a`` and 267 s for ``eco_b``. The workload simulation
took 180 s, 266 s and 185 s of these, and everything else about one minute.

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
   * - ``steatite_gap.lef``
     -
     - yes
     - abstract of the routed top with its supply pins and bumps (section 2.3)
   * - ``steatite_gap_<mode>_<corner>.lib``
     -
     - yes
     - timing view of the top for ``func`` and ``shift`` at ``slow``,
       ``fast`` and ``typical``, each written in a session of its own
       (section 2.4)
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
     - section 2.7

The platform's extraction rules hold one model, so the three SPEF files of a
level carry the same extraction under the name of each corner. The SDC files
are written by the timer once the mode's file in ``constraints/`` has been
read on the routed netlist at SS. Every port budget in them is resolved
against the built clock tree, as a ``-reference_pin`` at the register nearest
the mean arrival, so they need no procedure of the sign-off tools. Times are
in ps and capacitances in fF, as in the libraries.

2.3 Top abstract
----------------

``steatite_gap.lef`` is written by the router from the routed top
(``flow/handoff_lef.tcl``). It holds the die (479.52 x 237.60 um), every
signal pin as placed on the die edges, and obstructions over the whole die on
M1 to M7, the top's routing layers. M8 and M9 carry no obstruction. Their
straps form the pins ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``), and
each bump of the plan in the top's ``bumps.csv`` is a further port of its rail
with ``CLASS BUMP``. A bump port covers the part of the M9 strap under the
bump's 16 um pad, where the IR analysis feeds the grid. The following table gives the pins of the release
run r21 layout.

======  ===================================  ================================
Pin     Ports                                Layer
======  ===================================  ================================
signal  3,463, one for each port bit         M4 (east and west), M5 (north and
                                             south)
VDD     38 straps, 2.0 um                    M9
VDD     19 straps, 2.0 um                    M8
VDD     50 bumps, 2.0 x 16.0 um              M9, ``CLASS BUMP``
VSS     the same straps, and 40 bumps        M8, M9
======  ===================================  ================================

2.4 Top timing views
--------------------

The top has one timing view for each mode and corner, written by the timer in
a session of that corner alone (``flow/top_abstract.tcl``). Each session reads
the routed top, the hand-off's parasitics of the corner and the partition
views of the same revision and corner, propagates the built clock tree and
reads the mode's SDC without its ``set_driving_cell`` lines, which would
count the slow library's driver into every arc. The library of each view is
named ``steatite_gap_<mode>_<corner>`` and holds the cell ``steatite_gap``.

The partition's views leave ``scan_en`` free, because its shift paths are the
scan chains alone. At the top the two modes have different paths. ``test_mode``
bypasses the reset synchronizers, so that ``rst_n`` and ``reg_rst_n`` reach
the registers directly in ``shift``, and ``scan_en`` selects the chains. A
view with both pins free would carry the shift mode's reset arcs into
functional timing. Each view is therefore written with the case analysis of
its mode and must be used with that mode's constraints.

The views' setup and hold values carry the 5% OCV of the top's SDC. Their
delays (clock to output) do not, and take the integrator's derates. Each view
counts its inputs and outputs from its ``clk`` and ``reg_clk`` pins, so the
integrator cannot claim the clock reconvergence credit that the top's own
timing takes between the register that stands for the logic outside and the
launching register. That credit is 8.4 ps on the record stream outputs at FF
(run r21), where the hold slack of the view is 18.7 ps in ``func`` and
14.8 ps in ``shift`` against the top's 27.1 ps and 25.2 ps.

2.5 Checks by use
-----------------

The views of the top are checked by use, as make targets of the hand-off. The
abstract is read back by the router and listed (``checks/view_lef.tcl``), and
its pins are compared with the delivered GDS in KLayout
(``checks/view_lef_gds.py``). Every signal pin must have the same name, layer
and box as a labelled pin shape of the top cell, and every such pin shape must
be in the abstract. Every supply port must lie on metal of its own rail, which
the check joins through the vias and names by the GDS's supply labels, and
every M8 and M9 strap of the top cell must be covered by ports of the
abstract. The die must equal the GDS's die area, and no obstruction may lie
above M7.

Each timing view is timed as one instance (``checks/view_timing.tcl``) with
the top's SDC of its mode, and the worst setup and hold slack of each port
group is compared with the routed top's own at the same corner
(``flow/handoff_ports.tcl``, run in the hand-off's timing sessions). The groups
are the PCS inputs of each partition (``pcs0`` to ``pcs7``), the record
stream (``rec_*``), the register port (``reg_*``), scan (``scan_in``,
``scan_out``) and the resets (``rst_n``, ``reg_rst_n``). A port that no group
takes fails the check.

The top's SDC counts every port budget from the register nearest the mean
clock arrival at the top's registers (``at_mean_arrival``), which an instance
of a view has no register to name. The check therefore moves each budget by
that register's arrival, as the timer of the routed top counts it. The late
arrival is added to an input's maximum delay and the early arrival to its
minimum, and the early arrival is taken off an output's maximum delay and the
late arrival off its minimum. The arrivals are read on
the routed top at each corner and listed in ``ports_<mode>_<corner>.rpt``.
The following table gives them for run r21 in ``func``.

============  ==================  ==================  ==================
Clock         SS (ps)             TT (ps)             FF (ps)
============  ==================  ==================  ==================
``clk``       357.5 to 412.2      273.8 to 314.1      227.9 to 259.9
``reg_clk``   158.4 to 181.8      115.8 to 132.5      91.1 to 104.8
============  ==================  ==================  ==================

The top's figure is taken without its clock reconvergence credit (section
2.4). The resets are bounded by maximum delays that ignore clock latency. A
view holds such a pin as one setup value against its clock pin, with the
clock arrival of each register inside taken off, so the top's figure of these
groups is counted from the capture clock's arrival at each register as well.
Bounded paths that end at a gate input cut off by case analysis have no
register and no counterpart in the view, and are left out.

A clocked group must agree with the top within 5 ps. That covers the input
drivers of the SDC, which in the view drive the view's pin capacitance rather
than the port's wire and buffer, and the interpolation of the view's tables.
The largest difference of the base revision was 3.2 ps in run r21. A bounded
group must agree within 30 ps, because the view keeps one setup value for all
the registers behind a pin, and the writing session counts their clock
arrival differently from the top's path ends. In ``shift`` at SS the worst
register of ``reg_rst_n`` in the top is the clock gate of the register port's
read data, and the view's setup value of the pin is larger than that path
less the gate's clock arrival. The difference was 23.8 ps at SS, 16.8 ps at
TT and 12.1 ps at FF in ``shift``, and at most 7.1 ps in ``func`` (run r21).

The following table gives the bad inputs of ``make handoff-bad``, made from
the revision's own views, and the line with which each check must fail.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Bad input
     - Failure
   * - abstract with ``rec_valid`` moved 0.5 um along its edge
       (``tests/cases/views_bad/signal_pin.txt``)
     - ``FAIL  view lef/pin rec_valid``, its box in the LEF and in the GDS
   * - abstract with the first VDD strap moved onto the VSS strap beside it
       (``supply_strap.txt``)
     - ``FAIL  view lef/pin VDD``, the strap lies on net VSS
   * - the ``func`` view of SS timed at FF
     - ``FAIL  view timing/func/fast``, for each port group that differs
   * - an activity file that names two nets of the top
       (``sparse_activity.saif``)
     - ``FAIL  handoff ir/steatite_gap``, the share of annotated pins

2.6 Workload activity
---------------------

The IR analyses of both levels take their activity from the testbench's
sustained workload run (``+test=workload``), the run that sign-off takes for
power. The run is simulated on the routed netlists of the revision, the eight
partitions and the top with about 186,000 cells and 2.1 million tap and fill
instances, in four states with the platform's cell models and without
timing, and the switching of every net of the design under test is written
as SAIF (``build/handoff/<revision>/activity/workload.saif``). The run must
end with ``BENCH PASS``. An ECO revision runs its own patched testbench and
cases. The simulation takes three to four and a half minutes on four threads
and about 2 GB of memory, most of a revision's hand-off (section 2.1).

The timer gives each net's toggle rate and time high to every pin on it. The
partition is annotated from each of its eight copies in turn, and the copy
that draws most feeds its drop. Each copy's power, with the 4 mW locked in its
memories, is what the top draws for it. An analysis in which the workload
leaves more than a tenth of the pins without an activity of their own fails.
In run r21, 99.3% of the partition's pins and 95.4% of the top's were
annotated.

2.7 Reports
-----------

Each level's ``reports/`` folder holds the files that the following table
gives. ``summary.rpt`` joins the three summaries, the verdicts of the checks
of section 2.5 and the layouts read.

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
   * - ``ports_<mode>_<corner>.rpt``
     - the reference registers' arrivals and each port group's worst slack,
       at SS, TT and FF (top only)
   * - ``view_lef.rpt``
     - the comparison of the abstract with the GDS (top only)
   * - ``view_timing_<mode>_<corner>.rpt``
     - each port group's slack in the view and in the top, and their
       difference (top only)
   * - ``ir_summary.rpt``
     - worst and mean static drop of each rail at TT against its limit, with
       the workload's activity and with the default activity
   * - ``ir_VDD.rpt``, ``ir_VSS.rpt`` and their ``.csv``
     - the analysis of each rail with the workload's activity, and the voltage
       at every supply pin, and the same with the suffix ``_default``
   * - ``bumps_VDD.vsrc``, ``bumps_VSS.vsrc``
     - the feed points of each rail (top only)
   * - ``power_typical.rpt``, ``power_typical_default.rpt``
     - power at TT by group, with each activity
   * - ``workload_power.txt``
     - each copy's workload power with its memories' locked power, which the
       top draws (partition only)
   * - ``vt.rpt``
     - cells and area by threshold flavour, and the SLVT share of cells

Timing uses 5% OCV, 30 ps of setup and 8 ps of hold uncertainty, and the
level's extracted parasitics. The top is timed with the partition's timing
view of the same corner. The static drop is computed at TT with the functional
clock. Each memory adds its locked power (3 mW for the ring, 1 mW for the
histogram memory). With the default activity each partition draws 34 mW at
the top, and with the workload its own copy's power (section 2.6).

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
   * - ``rst_n``, ``reg_rst_n``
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
sign-off command's parasitics (run r21). A mean is that of the early and late
arrival, as the port budgets take it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock pins reached from ``clk`` (ps)
     - SS
     - TT
     - FF
   * - partition clock pins, eight
     - 217.9 to 221.4
     - 176.7 to 180.0
     - 155.6 to 158.9
   * - registers inside a partition, from its clock pin
     - 154.0 to 172.7
     - 113.2 to 127.0
     - 89.5 to 101.4
   * - every register of both levels
     - 361.0 to 412.6
     - 275.3 to 324.5
     - 226.5 to 276.2
   * - top's own registers (3,413), mean
     - 392.6
     - 307.5
     - 260.8
   * - partition registers that capture the PCS, mean per partition
     - 371.8 to 375.4
     - 290.9 to 294.3
     - 247.1 to 250.4

The port budgets of section 3.1 count from the mean arrival at the top's own
registers, the reference in the table. The receive PCS blocks are built to
the same insertion, so the registers that launch ``pcs<p>_data`` and
``pcs<p>_valid`` should be clocked at the reference, measured on the same
clock net. The crossing holds over a window around it. The following table
gives, for each corner, how far before and after the reference the PCS may
launch while every PCS input meets setup and hold, with the PCS taking at
most the 380 ps budget from its clock edge to the port and holding its data
for no less than 0 ps (run r21).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Reference (ps)
     - Earliest launch
     - Latest launch
   * - SS
     - 392.6
     - 95.3 ps before
     - 236.4 ps after
   * - TT
     - 307.5
     - 61.1 ps before
     - 336.3 ps after
   * - FF
     - 260.8
     - 35.9 ps before
     - 388.2 ps after

In the balanced case, a PCS launching at the mean arrival of the partition
registers that capture it (10 to 14 ps before the reference at FF, 17 to 21
ps at SS), the worst PCS input keeps 25.1 ps of hold at FF and 254.0 ps of
setup at SS. Each PCS port meets an ``HB3xp67`` delay cell in the edge channel in
front of its partition. With a plain buffer there (release 1.0), the shortest
PCS paths kept only 13 ps of hold at FF, and a PCS launching 15 ps early would
have missed hold on six inputs of partitions 2 and 6.

The logic on the record stream works to the same reference. The register
port's budgets count from the mean arrival at its 143 registers on
``reg_clk``, 171.2 ps at SS and 98.8 ps at FF. The limits are 590 ps of
insertion and 100 ps of skew across the hierarchy (specification, section
4.1), against 412.6 ps and 51.5 ps at SS.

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
2.0% at the top. The hand-off computes each drop at TT twice, with the
activity of the testbench's workload run (section 2.6) and with the timer's
default activity. The following table gives the drops of the base revision
from the hand-off of the run r21 layouts, beside sign-off's of the same run.
Sign-off takes the kit's layer resistances, where the hand-off sets those of
the extraction rules on M8 and M9, so its figures differ.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 20 20 14

   * - Level
     - Rail
     - Hand-off r21, workload
     - Hand-off r21, default
     - Sign-off r21, workload
     - Limit
   * - partition
     - VDD
     - 0.29%
     - 0.55%
     - 0.36%
     - 1.0%
   * - partition
     - VSS
     - 0.40%
     - 0.54%
     - 0.36%
     - 1.0%
   * - top
     - VDD
     - 0.83%
     - 0.84%
     - 1.20%
     - 2.0%
   * - top
     - VSS
     - 0.81%
     - 1.63%
     - 1.58%
     - 2.0%
   * - both, added
     - VDD
     - 1.12%
     - 1.39%
     - 1.56%
     - 3.0%
   * - both, added
     - VSS
     - 1.21%
     - 2.17%
     - 1.94%
     - 3.0%

The revisions ``eco_a`` and ``eco_b`` gave the same workload drops to 0.01%.
The partition draws 31.0 mW at TT by its cell and memory views with the
default activity, and the memories' locked 4 mW come on top. Each copy is
given 34 mW at the top. The whole block draws 282 mW at TT with the default
activity (run r21). Since release 1.4 the histogram memory's clocks run
only in the slots that use it, so with the workload's activity each copy
draws 5.9 mW by its views, 9.9 mW with the locked power, and the top's own
cells 1.9 mW. The workload drops of release 1.5 are 0.15% (VDD) and 0.14%
(VSS) in the partition and 0.83% and 0.82% at the top, 0.98% and 0.96%
added (run r41).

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
meets a reset in the interface specification, section 8. ``rst_n`` also
enters ``reg_clk`` through a synchronizer of its own, so that the register
port raises no ``reg_ack`` from the fall of ``rst_n`` until the core has
left reset (specification, section 7.1). With ``test_mode`` at 1 the
synchronizers are bypassed, and each reset follows its pin.

=====================
7. Test mode and scan
=====================

The chains shift with ``scan_en`` and ``test_mode`` at 1 and both clocks at
100 MHz, as the constraints of mode ``shift`` give. ``test_mode`` bypasses
the reset synchronizers, and ``scan_en`` is also the test enable of every
clock gate. Capture cycles are not timed in a mode of their own. Every flop
except the six reset synchronizer stages of the top is a scan flop, and the
memories are on no chain. The chains were stitched by location after the
first global placement. Each scan flop shifts from ``SI`` to ``QN``, so a
chain inverts once for each flop on it.

The following table gives the chains of the base revision, traced from
``scan_in`` to ``scan_out`` through the routed netlists of run r21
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
revisions in run r21.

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

=========================
9. Split-ring derivative
=========================

The derivative ``split`` (specification, section 10) is handed over as its
own block, ``steatite_gap_split`` of 588.384 x 204.66 um with eight
``gap_port_split`` partitions of 141.48 x 71.82 um. Its ports, pins by edge,
clocks, modes, resets, budgets and registers are those of the base, and its
views are made and checked as in section 2 by ``make handoff
REVISION=split``. No view of the derivative shares a cell name with a view
of the base. Its bumps follow the base's 50 um pitch over the wider die, 48
for each rail.

The following table gives the derivative's clock insertion from ``clk`` at
each corner, as the project's clock tree and flat timing checks read it with
the sign-off command's parasitics (run r25).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock pins reached from ``clk`` (ps)
     - SS
     - TT
     - FF
   * - partition clock pins, eight
     - 238.4 to 248.4
     - 195.7 to 204.6
     - 173.6 to 181.9
   * - registers inside a partition, from its clock pin
     - 154.1 to 175.8
     - 112.9 to 130.1
     - 88.9 to 103.8
   * - every register of both levels
     - 392.6 to 459.2
     - 304.1 to 361.3
     - 251.0 to 306.4
   * - top's own registers (3,413), mean
     - 422.8
     - 334.8
     - 286.4
   * - partition registers that capture the PCS, mean per partition
     - 398.7 to 408.7
     - 314.5 to 323.5
     - 268.6 to 276.9

The PCS of the derivative is built to the mean arrival at the top's own
registers, as in the base. The following table gives the window around that
reference in which the PCS may launch while every PCS input meets setup and
hold, with the 380 ps budget (run r25).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Reference (ps)
     - Earliest launch
     - Latest launch
   * - SS
     - 422.8
     - 84.1 ps before
     - 238.3 ps after
   * - TT
     - 334.8
     - 44.1 ps before
     - 335.5 ps after
   * - FF
     - 286.4
     - 23.4 ps before
     - 385.6 ps after

In the balanced case, a PCS launching at the mean arrival of the partition
registers that capture it (9.5 to 17.8 ps before the reference at FF), the
worst PCS input keeps 13.7 ps of hold at FF and 263.2 ps of setup at SS. At
FF the window opens 23.4 ps before the reference, 8.4 ps more than the check
requires and 12.5 ps less than in the base. The derivative's partition clock
pins lie up to 10 ps apart, against 3.5 ps in the base; how much of the
difference that explains was not analysed.
The hand-off's static drop with the workload reads 0.89% (VDD) and 0.70%
(VSS) at the top and 0.26% and 0.37% in a partition, and sign-off's reads
1.78% and 1.87% at the top and 0.36% in a partition (run r25).
