.. ------------------------------------------------------------------
.. specification.rst
.. Specification, floorplan and clocking of Steatite-GAP
.. ------------------------------------------------------------------

##########################
Steatite-GAP specification
##########################

=========
1. Design
=========

Steatite-GAP measures interframe gaps and frame trains on the eight
400GBASE-R receive ports of a network test analyzer chip. It is built in ASAP7
and runs ``clk`` at 1.05 GHz (0.952 ns). Each port is a hardened partition,
``gap_port``, placed eight times (``u_port0`` to ``u_port7``) in the top level,
``steatite_gap``.

A partition takes six 66-bit blocks per cycle from its receive PCS. It
marks starts, terminates and control blocks at all 48 octet positions of the
cycle, finds up to three frame starts and three frame ends per cycle, and
measures each gap in octets across cycle edges. Runs of four or more frames
with short gaps form trains, and each train is written as a 128-bit record into
a ring of 256 records. Each gap is also binned into a histogram, and twelve
48-bit port counters complete the partition. The partition has no back-pressure
toward the PCS, so line rate holds at any bin count.

The top holds the 48-bit timebase, the relay stations and the round-robin
collector that send all records as one 128-bit valid/ready stream, the register
port in a separate clock domain with its crossing into ``clk``, and the register
fabric that reaches the partitions. The ports and registers, with their widths
and reset values, are given in the interface specification.

The partition pipeline is planned as follows. Stage numbers count ``clk`` edges
from the PCS pins. The fixed latencies that result are listed in section 9.

======  ==================  =====================================================
Stage   Unit                Function
======  ==================  =====================================================
1       input register      ``pcs_data`` and ``pcs_valid`` at the south edge
2       lane classifier     start, terminate and control marks per octet position
3, 4    boundary encoders   first three starts and ends of the cycle
5       gap pieces          events in line order, distances, frame lengths
6       train state         gap carry and open train, the loop that cannot be pipelined
7       record formation    128-bit record, at most one per cycle
8       ring write          256 x 128 single-port ring
6, 7    histogram           deviation, three bin decoders, ``BINS`` pre-counters
beside  port counters       twelve 48-bit counters
beside  register block      configuration, status, counter and bin reads
======  ==================  =====================================================

The parameter ``BINS`` sets the histogram size. It is 64 in the shipped design
and may be 32, 96 or 128. One 64 x 64 register file macro serves each group of
up to 64 bins.

At ``BINS`` = 64 each partition holds its ring and one histogram memory, 16
memories in the eight partitions, and about 21,000 placed instances. Synthesis
gives 16,834 cells, and the routed partition holds 19,818 cells, 1,120 taps
and end caps and the two memories. The top's own logic is about 7,600 cells
after synthesis. After routing the top holds about 27,300 cells and 2,400 taps
and end caps of its own, 29,600 placed instances besides the partitions, and
most of them are buffers that layout adds (section 3.5). These sizes replace
the first estimates of 26,000 instances for a partition and 12,000 for the
top. A bin count of 128 would have come nearest to 26,000 (run r01), but it
needs two histogram memories in each partition, 24 memories in all.

=====================================
2. Clocks, resets and cycle numbering
=====================================

The design has two clocks, which are asynchronous to each other. The following
table gives their periods in the two modes.

===========  ============  ============  =============================================
Clock        ``func``      ``shift``     Logic
===========  ============  ============  =============================================
``clk``      0.952 ns      10.0 ns       partitions, timebase, fabric, relays, collector
``reg_clk``  5.0 ns        10.0 ns       register side of the register port
===========  ============  ============  =============================================

``reg_clk`` may run at any period of 5.0 ns or more, and its period may vary.

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 30 ps
of setup uncertainty and 8 ps of hold uncertainty. In ``shift``, ``scan_en``
and ``test_mode`` are held at 1 by case analysis, and ``test_mode`` at 1
bypasses the reset synchronizers, so each reset follows its pin.

The core reset ``rst_n`` passes through a two-flop reset synchronizer, then
through one register to the ``rst_n`` pin of each partition, which registers
it once more at its north edge. The top's logic takes its reset from two
registers of the top, so both levels enter and leave reset at the same edges.
The register side of the register port sees ``rst_n`` through a reset
synchronizer of its own in ``reg_clk`` (section 7.1). Registers have a
synchronous reset or none, because ASAP7 has no scan flop with an
asynchronous reset. The flops of the three reset synchronizers are the
exception.

Cycles are numbered from the release of ``rst_n``. Let E0 be the first rising
edge of ``clk`` at which the pin ``rst_n`` is sampled high. The synchronizer
stages load 1 at E0 and E1, the distribution register at E2 and the partition's
reset flop at E3. All core registers of the top and of the partitions make
their first update out of reset at E4.

TIMEBASE is 0 while the top is in reset and counts up by one at each edge from
E4 on, so its value in the cycle from E(k) to E(k+1) is k - 3 for k of 3 or
more. The partition pin ``timebase[31:0]`` carries TIMEBASE two cycles late,
through two registers of equal depth to all eight ports, and the partition
corrects for that delay. The first PCS cycle that a partition processes is the
one that the input register samples at E4, which is the cycle in which TIMEBASE
is 0. Earlier cycles are ignored.

============
3. Floorplan
============

3.1 Partition outline
---------------------

The partition outline is set by its area at 46% utilization and by the height
of the ring memory. Utilization counts standard cells and macros against the
core area. The following table gives the first estimate at ``BINS`` = 64.

=================================  ============  ======================
Item                               Area (um2)    Size (um)
=================================  ============  ======================
standard cells, estimate           3,500
``fakeram_256x128`` (ring)         1,404.5       16.72 x 84.00
``fakeregfile_64x64`` (histogram)  234.1         8.36 x 28.00
total                              5,138.6
core at 46%                        11,171
=================================  ============  ======================

At 2:1 this core would measure 149.5 x 74.7 um, which is lower than the ring.
ASAP7 macros may be placed only in R0, R180, MX and MY, so the ring must stand
upright, and the core height is the ring's 84.00 um plus its halo, rounded up
to whole 0.270 um rows. At a fixed area any taller core lies further from 2:1,
so the least height that holds the ring gives the outline nearest 2:1, and the
width follows from the area at 46%.

The signed-off layout (run r09) holds 3,055 um2 of standard cells after
placement and repair, less than the first estimate. Its core is 319 rows
(86.13 um) high and 2,076 sites (112.10 um) wide, a ratio of 1.30, and the
outline with its 1.08 um margin measures 114.26 x 88.29 um, a ratio of 1.29.
This is the nearest to 2:1 that the upright ring allows at 46%. The requirement
of a partition near 2:1 is therefore not met, and the miss stays listed with
the open sign-off items at 1.29:1. The partition's M1 rails meet no row of the
top, because the top's rows stop at the channels, so an odd row count does no
harm in the mirrored copies.

At RTL freeze the outline is recomputed from the placed area A of the full RTL
(cells and macros) as follows.

* The core area is A / 0.46.
* If that is at least 2 x 86.13 x 86.13 = 14,837 um2, which is the case for
  5,186 um2 of standard cells or more, the core is 2:1 with a height of
  sqrt(A / 0.92).
* Otherwise the height is 86.13 um (319 rows) and the width is
  A / (0.46 x 86.13).
* Height and width are rounded up to whole rows and sites.

The placed area at RTL freeze was below that bound, so the core kept the least
height. Its 2,076 sites give a core of 9,655.5 um2, the least that holds the
placed cells and macros of that netlist (about 4,440 um2) at 46%. The final
figures are given in section 9. The macros and their 2 um halos on the core
side take 1,923 um2 of the core and leave 7,732 um2 for standard cells, which
the 3,055 um2 of the signed-off layout fill to 39.5%. Cells and macros
together fill 48.6% of the core.

3.2 Macros
----------

Both macros carry all their signal pins on M4 along one vertical edge, which is
the west edge in R0. The following table gives their placement.

===================  ===========  ===========  ====================================
Macro                Corner       Orientation  Pins face
===================  ===========  ===========  ====================================
ring                 north-east   R0           west, toward the train and record logic
histogram memory     north-west   MY           east, toward the pre-counters
===================  ===========  ===========  ====================================

Each macro sits flush with the north edge and with the nearer side edge. Its
outputs are registered in the rows next to its pins. With ``BINS`` of 96 or 128
the second histogram memory stands directly south of the first, also in MY.

3.3 Pins
--------

Pins lie on M5, whose track pitch is 0.048 um. The ring with its halo takes
the east 18.72 um of the core and reaches within 0.09 um of its south edge,
which leaves no room for input registers below it. The 397 PCS pins
(``pcs_data[395:0]`` with bit 0 at the west end, then ``pcs_valid``) are
therefore spread evenly over the south edge from the west end of the core to
the ring's halo (1.08 to 94.46 um). On the M5 tracks they stand 0.240 or
0.192 um apart (five or four tracks, 0.235 um on average), and their span is
93.12 um.

The other 173 partition pins sit on the north edge between the halos of the
two macros (11.44 to 94.46 um), with ``clk`` at the centre of the edge
(57.13 um). They form three groups opposite the logic that uses them, as the
following table gives.

==============  ===========  ====  ====================================================
Group           x (um)       Pins  Ports
==============  ===========  ====  ====================================================
west            11.6 - 28.7    68  ``scan_in``, register bus, ``rst_n``
middle          51.4 - 63.9    38  ``scan_en``, ``timebase``, ``clk``, ``scan_out``
east            88.0 - 94.4    67  record link, beside the ring
==============  ===========  ====  ====================================================

Data flow from the south edge toward the north and the east. Figure 1 shows the
routed partition with its cells coloured by unit. The PCS pins line the south
edge, and the wires of each block's sync header and block type rise to the
input registers (orange) and the lane classifier (dark blue) in the small
clusters above them. The frame tracker (crimson), the boundary encoders (green)
and the gap arithmetic (sky blue) fill the centre, and the train tracker
(salmon) and record former (magenta) lead east to the ring's write and read
logic (blue) and the ring memory on the east edge, whose record link leaves at
the north-east pins. The histogram's decoders and pre-counters (cyan) fill the
north-west beside their memory in the corner, the port counters (yellow-green)
fill the west, and the register block (pink) lies between the histogram memory
and the register bus pins.

.. figure:: images/gap_port.png
   :width: 100%

   Figure 1. Routed partition ``gap_port`` (run r09): memories, pins, cells
   coloured by unit, and signal wires, with the supply grid, fill and taps
   hidden.

3.4 Top
-------

The top places two rows of four partitions, with the north row mirrored (MX),
so that each partition has its PCS pins on a die edge and its other pins on
the spine between the rows. The top adds no register between a PCS pin and the
partition. Each PCS port's top pins lie on M5 directly opposite the partition's
pins, so their wires cross the edge channel straight, through one port buffer
each.

The spine holds the timebase at its centre, the relay stations and the column
stages of the timebase and register fabric under each column, and the
collector, register port and fabric root at its east end. The spine and the
channels are as wide as the wires that cross them need, plus a partition halo
of 1.08 um on each side. The following table counts those wires by kind where
each carries the most, with the routing tracks of the layers that they use.

=================  =====================  ==============  =================
Wires              Spine at x = 430 um    Column channel  Edge channel
=================  =====================  ==============  =================
record links       670                    0               0
register fabric    169                    0               0
timebase           48                     0               0
clock              1                      0               0
reset              1                      0               0
scan and test      3                      0               0
PCS ports          0                      0               397 a partition
sum                892                    0               397 a partition
layers             M4, M6                 none            M5
tracks per um      20.83 + 15.63 = 36.46                  20.83
=================  =====================  ==============  =================

The spine carries the most just west of the east-end units. Every record link
crosses there between its relay station and the collector (8 x 67 wires:
valid, last, 64 data bits and ready), and the links of the east column's two
partitions, whose pins lie east of that line, cross it once more on the way to
their relay stations (2 x 67). The register fabric sends a valid to each
partition (8) and one write, address and data bus to all four columns (29),
and takes back the four column returns (4 x 33). The timebase sends its 48 bits
to the register fabric. The clock trunk, the core reset, ``scan_en``,
``test_mode`` and the register clock's scan input add one wire each. At 60% of
the M4 and M6 tracks the 892 wires take 892 / (0.60 x 36.46) = 40.8 um, or
42.9 um with the two halos. The spine is built at 50.22 um (186 rows), where
they take 51% of the tracks between the halos, and the rest serves the wiring
of the spine's own cells. The routed top has 895 nets across that line,
local nets of the east-end units included.

No wire crosses a column channel or runs along it, because every partition pin
faces either the spine or a die edge, and the routed top has no signal wire
there. A channel between columns therefore needs no more than the two halos
(2.16 um), and a channel at the west or east edge no more than the core margin
and one halo (2.16 um). Each is built at the flow's least channel of 4.32 um,
and the column pitch is rounded up to the 0.432 um placement grid (118.80 um),
so the channels between columns and at the east edge are 4.536 um wide and the
west channel 4.32 um. Rows there would be shorter than the least row of 14 um,
so these channels hold no cells.

Each edge channel carries the PCS wires of four partitions across on M5, 397 a
partition at 4.3 wires per um of edge against 20.83 tracks per um, so the wires
do not set its depth. The port buffers do. A buffer (0.27 um) is wider than
the pin pitch, so the 397 buffers of a partition stand staggered over the
channel's 12 rows (3.24 um), each within 0.2 um of its pin. With the core
margin (1.08 um) and the halo (1.08 um) the edge channel is 5.40 um deep.

The die is therefore 4.32 + 3 x 118.80 + 114.264 + 4.536 = 479.52 um wide and
5.40 + 88.29 + 50.22 + 88.29 + 5.40 = 237.60 um high. Partitions route on M1 to
M6. The top routes signals on M1 to M7 and uses M8 and M9 for power.

3.5 Instances
-------------

The following tables were written by ``flow/count_cells.py build/gap_port
build/steatite_gap --signals steatite_gap`` from the routed DEF and the
synthesized netlist of each level. The partition is the layout of run r09, and
the top is the layout of run r17, rebuilt with a hold margin of 22 ps.
Cells that keep a name of the synthesized netlist count as logic. Layout's own cells are told apart by the names that
their steps give them: ``port_buffer_`` (port buffers), ``clkbuf_`` and
``clock_`` (clock tree), ``hold`` (hold repair), ``rebuffer``, ``load_slew``,
``max_length`` and ``wire`` (repair of slew, length and setup from placement
on) and ``remap`` (logic that setup repair rebuilt). Placed instances leave out
fill.

================================  ========  ============
Kind                              gap_port  steatite_gap
================================  ========  ============
logic from synthesis                16,511         7,557
tie cells added by repair              101            25
port buffers                           130         3,186
clock buffers                          168           348
hold buffers                         1,974         4,809
repair buffers                         608        11,263
scan output buffers                      4             2
logic rebuilt by repair                322            68
cells                               19,818        27,258
taps and end caps                    1,120         2,380
fakeram_256x128                          1             0
fakeregfile_64x64                        1             0
gap_port                                 0             8
placed instances                    20,940        29,646
fill                               162,319       782,997
cells in the synthesized netlist    16,834         7,607
================================  ========  ============

Buffers make up most of the top. Its port buffers are the 3,176 PCS buffers of
the edge channels and ten buffers on switching inputs. The following table
gives the top's repair and hold buffers by the signal that carries them, with
the number of nets that carry them. A signal counts under the partition pins or
ports that it reaches, and otherwise under the unit whose registers it joins.

===============================  ==============  =======  ============  =======
steatite_gap signal              repair buffers  on nets  hold buffers  on nets
===============================  ==============  =======  ============  =======
partition reset                              13        1             0        0
partition PCS inputs                          0        0            11       11
partition record links                    2,491      536             8        8
partition register bus                      933      386             0        0
partition timebase                          242      128             0        0
partition scan enable                       923        1             1        1
partition scan chains                       415       56             0        0
reset ports                                  32        2             0        0
record ports                                143      112             0        0
register port                                27       24           196       55
scan enable and test mode ports              11        1             0        0
scan ports                                   17        2             3        1
within u_record_collector                 2,170      482         2,664    1,695
within gen_link                           1,583      453           929      877
within u_reg_fabric                       1,116      232           458      396
within u_timebase                           577       72           175      169
within u_reg_port                            18        3           196      152
within steatite_gap                           1        1             0        0
within u_reg_reset_sync                       0        0             1        1
between units                               187       48           167      136
unnamed logic                               364      109             0        0
all                                      11,263    2,649         4,809    3,502
===============================  ==============  =======  ============  =======

Every one of the 536 record link nets into the partitions carries repair
buffers, 2,491 in all, and ``scan_en`` carries 923 on its way to the
partitions. The collector and the relay stations (``gen_link``) hold most of
the other repair buffers and most of the hold buffers.

=================
4. Timing budgets
=================

4.1 Clock tree
--------------

The clock insertion and skew limits are shared between the top and the
partitions as the following table gives.

==================================  ===========  ===========
Quantity                            Budget       Limit
==================================  ===========  ===========
partition tree insertion            230 ps       350 ps
partition skew                      60 ps        80 ps
top share, pin to partition pin     330 ps
spread of partition clock pins      15 ps
total insertion                     560 ps       590 ps
skew across the hierarchy           87 ps        100 ps
==================================  ===========  ===========

The clock pin is at the west end of the spine, and each partition's clock pin
is at the centre of its edge on the spine. A trunk runs from the pin to the
spine centre (288.7 um) and an H-tree runs from there to the eight partition
pins. The farthest pin is about 212 um further east and 25 um off the spine
centre, so the path is about 526 um long. The platform's default clock wire
costs 0.75 ps/um at SS, 394 ps on that path, which exceeds the top share. The
trunk and the H-tree are therefore routed before other signals on M6 and M7
with double width and double spacing and SLVT repeaters at about 100 um
spacing. At 120 um the centre node drove three runs of about 110 um and
slewed 87 ps at SS, too near the clock path limit of section 4.4. The top's
registers hang on branches delayed to the partitions' mean internal
insertion, and the top's clock gates are sized to ICGx3 so that each drives
its tree's root buffer within that limit.

Skew across the hierarchy adds the partition skew (60 ps), the spread of the
partition pins (15 ps) and the 5% OCV of the partition trees (12 ps), which
gives 87 ps. A script of the project measures insertion and skew at each corner
over the registers of the top and of all partitions.

4.2 Port and loop budgets
-------------------------

The top's port budgets are locked. The following table gives them.

===============================  ======  ======================================
Ports                            Mode    Budget
===============================  ======  ======================================
``pcs*``                         func    0.38 ns input delay (the PCS abuts)
``rec_valid``, ``rec_data``      func    0.5 ns output delay
``rec_ready``                    func    0.5 ns input delay
``reg_*``                        func    2.0 ns each way on ``reg_clk``
all ports                        shift   3.0 ns each way
===============================  ======  ======================================

Every budget counts from the mean clock arrival at the top's own registers on
the same clock, and the logic outside is built to that arrival (integration
notes, section 4). The project's flat timing check reads the budgets from the
same registers, so that it compares with the top's sign-off path by path. It
then counts the PCS budgets again from the partition registers that capture
them, which lie 10 to 14 ps earlier at FF and 17 to 21 ps at SS (run r21). That is the
balanced crossing that the requirements ask for. It also requires that the PCS
may launch at least 15 ps ahead of the reference at every corner. With a
plain buffer at each PCS port, the shortest PCS paths kept only 13 ps of hold
at FF (run r18), so each PCS port now meets a delay cell in the edge channel
of the top. That cell adds about 17 ps at FF and 30 ps at SS, where those
paths have at least 97 ps of setup slack.

Crossings between the clocks are bounded by a maximum delay of 0.95 ns. The
partition's port budgets are derived by the flow from the top's by adding the
top's buffer and wire in front of each partition pin.

The train-state loop keeps at least 10% of the period (95 ps) as slack at SS,
because ECO A adds a length compare and one term to it. Everything that does
not depend on the loop state is computed a stage earlier.

4.3 Static IR drop
------------------

The IR limit of 3% per rail is shared as 1.0% inside a partition, fed at its
M6 straps, and 2.0% at the top, fed at bumps on a 50 um pitch for each rail.
The two drops add, so each level is checked against its share. Sign-off
adds the locked macro power (3 mW for the ring, 1 mW for the histogram memory)
to the internal power of each macro's timing view, about 2.8 mW for each
free-running clock pin. The grid of a partition was sized for
3 + 1 + 3 x 2.8 = 12.4 mW of macro power, as if every clock ran free. The
ring's clock is gated when the ring is idle, and the histogram memory's two
clocks run only in the slots that use them (section 5.6), so the grid holds
a wide margin. The histogram memory draws about 9 mA in 234 um2, so the
partition has denser straps over it.

The following table gives the grids as built. The partition's M5 straps were
halved in pitch after a first drop of 1.10% (run r03). The top's first grid
read 2.04% and 2.34% at the partitions' supply pins in sign-off (run r07).
Its M8 and M9 straps were then widened to 2.0 um, the widest legal, at half
the pitch, and sign-off read 1.57% (run r11). At the top, each partition draws its
current at one node of the grid, so its drop is read at that node.

=========  ======================  ===================================
Level      Layer                   Straps (width, pitch of each rail)
=========  ======================  ===================================
partition  M1, M2                  rails under every row
partition  M5                      0.12 um, 2.7 um (1.08 um over the histogram memory)
partition  M6 (supply pins)        0.288 um, 5.4 um
top        M1, M2                  rails under the top's own rows
top        M7                      0.544 um, 10.8 um
top        M8, M9 (bumps on M9)    2.0 um, 12.5 um
=========  ======================  ===================================

4.4 Transition and fanout limits
--------------------------------

Every mode's constraints of both levels set a transition limit on data
pins, a tighter one on the clock network, and a fanout limit. All three are
derived at SS, where edges are slowest, and the flow builds the trees and
repairs the nets so that they hold there. The following table gives them.

===================================  ======  ====================================================
Limit                                Value   Derivation
===================================  ======  ====================================================
clock path (``-clock_path``)         90 ps   Sign-off holds register clock pins to 60 ps at TT,
                                             and the trees of run r18 slewed 1.49 to 1.52 times
                                             as long at SS, so 60 ps at TT is 90 ps at SS. It is
                                             also under a tenth of the period (95 ps). The trees
                                             aim at 55 ps (partition) and 40 ps (top) at their
                                             leaves, which leaves room for the gates and wires
                                             ahead of each tree's root.
data transition                      160 ps  About a sixth of the period, and half of the 320 ps
                                             that the libraries tabulate, so that every delay is
                                             read well inside its table. A BUFx2, the smallest
                                             buffer that repair uses, reaches it at about 27 fF.
fanout                               32      Thirty-two inputs of about 0.5 fF and the wire of a
                                             local net come to about 24 fF, which a BUFx2 drives
                                             within the data limit. The tree builder fills its
                                             leaf clusters up to the same count, and a BUFx12
                                             drives 32 register clock pins (15 fF) and their wire
                                             within its 55 ps aim.
===================================  ======  ====================================================

A script of the project reads the slew at every pin of the clock network
(buffers, gates, muxes and register clock pins) in the final layout of each
level, at each corner and in each mode, and fails where one is over the clock
path limit. The worst data and clock transitions are recorded in the run
records.

===============================
5. Function in normal operation
===============================

5.1 Blocks and octet positions
------------------------------

In each cycle with ``pcs_valid`` high, ``pcs_data`` carries six blocks. Block b
(b = 0 to 5) is ``pcs_data[66*b+65:66*b]``, and block 0 is first in time. Bits
[1:0] of a block are its sync header and bits [9:2] the block type of a control
block. Octet k (k = 0 to 7) of block b is octet position p = 8b + k of the
cycle. A cycle with ``pcs_valid`` low carries no blocks, and its ``pcs_data``
is ignored.

Each block falls into one class, as the following table gives.

=====  ==============  ========================================================
Class  Sync header     Block type and meaning
=====  ==============  ========================================================
D      2'b10           data block
S      2'b01           0x78, start character at octet 0
T_k    2'b01           0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF for k = 0 to 7, terminate at octet k
C      2'b01           0x1E (idle or control) or 0x4B (ordered set)
E      2'b00, 2'b11    invalid sync header
E      2'b01           any other block type
=====  ==============  ========================================================

The octet index A of an event is 48 times the number of valid cycles before it
since reset, plus its position p. It only defines distances, and no hardware
holds it.

5.2 Frames and gaps
-------------------

Each partition processes its events in line order. A line is either in a frame
or out of frame, and it is out of frame after reset. A gap reference (the
terminate of the last frame) is either valid or not, and it is not valid after
reset.

An S out of frame starts a frame. If the gap reference is valid, a gap is
measured and attached to the frame, with

    gap = A(S) - A(T_last) + 8

saturating at 65535. The 8 counts the preamble and SFD, so the nominal
minimum gap of 12 octets of IPG (the terminate included) gives 20. A gap runs
across cycle edges and across cycles with ``pcs_valid`` low, which add no
octets. Without a valid reference the frame has no gap.

A T in a frame ends the frame, with

    len = A(T) - A(S) - 8

saturating at 65535. This is the frame from destination address to FCS, and 0
is possible. The terminate becomes the gap reference and the line goes out of
frame. A D in a frame continues it. A cycle holds at most three frame ends and
three measured gaps (S, T, S, T, S, T).

5.3 Trains
----------

The register TRAIN_THRESHOLD sets the largest gap inside a train. A frame joins
the open train at its terminate if the train is not empty, the frame has a gap,
and that gap is at most TRAIN_THRESHOLD. Otherwise the open train is closed and
the frame starts a new open train of one frame.

The open train is also closed, and left empty, by the following events.

* A start whose gap exceeds TRAIN_THRESHOLD closes it in the cycle of that
  start.
* The running gap closes it at the end of a cycle in which the line is out of
  frame, the gap reference is valid and the running gap exceeds
  TRAIN_THRESHOLD. The running gap is the gap that a start at the first octet
  of the next valid cycle would have, so it counts the terminate's octet
  and all later octets of the cycle, plus 8.
* The idle limit closes it in the cycle in which the count of consecutive
  cycles with ``pcs_valid`` low reaches the larger of IDLE_LIMIT and 1. This
  close does not clear the gap reference.
* An abort closes it (section 6.1).

A train that closes with four frames or more forms a record. A shorter train
forms nothing. At most one record can form per cycle, because a record needs
four frame ends and a cycle holds at most three. The close cycle of a train is
the cycle at the PCS pins that holds its closing event. For a running-gap close
it is the cycle at whose end the condition first holds.

5.4 Records
-----------

A record has 128 bits, and all counts in it saturate at the field's maximum.
The following table gives its fields.

============  =============  ===========================================================
Bits          Field          Content
============  =============  ===========================================================
[127:125]     port           port number, written by the collector (0 in the partition)
[124:93]      start_cycle    TIMEBASE[31:0] of the cycle with the first frame's S at the pins
[92:87]       start_pos      octet position 0 to 47 of that S
[86:63]       duration       A(T of the last frame) - A(S of the first frame), saturating at 2^24 - 1
[62:48]       frames         frames in the train, saturating at 32767
[47:24]       octets         sum of len over the train, saturating at 2^24 - 1
[23:12]       min_gap        smallest gap between frames of the train
[11:0]        max_gap        largest gap between frames of the train
============  =============  ===========================================================

Unsaturated, the duration equals the sum of len plus the sum of the train's
gaps plus 8. The gaps inside a train are at most TRAIN_THRESHOLD, so they fit
in 12 bits.

5.5 Record path
---------------

Records are written into the ring in closing order. A write always wins the
ring's single port, and the ring's reader takes the next record when no write
is pending. The partition sends each record over its link as two 64-bit beats,
bits [63:0] first. Relay stations with two entries carry each link along the
spine. The collector assembles the beats, writes the port number into bits
[127:125] and grants one complete record per cycle to the output stream,
round-robin over the ports. Records of one port leave in closing order. The
order of records from different ports is not specified.

With an empty ring, no contention and ``rec_ready`` high, the latency is fixed.
If the close cycle is cycle n at the PCS pins, the ring is written at the edge
that ends cycle n + L_WRITE, with L_WRITE at most 10, and ``rec_valid`` rises at
the top at the edge that ends cycle n + L_WRITE + L_OUT. Both values are listed
in section 9.

5.6 Histogram
-------------

The registers HIST_NOMINAL and HIST_SHIFT set the binning. Each measured gap
increments one bin. With the signed deviation d = gap - HIST_NOMINAL, the bin
is 0 if d < 0 and otherwise the smaller of d >> HIST_SHIFT and BINS - 1.

Each bin has an 8-bit pre-counter that takes up to three increments per cycle.
The 64-bit counts are held in ``BINS``/64 memories (rounded up), and each
memory holds up to 64 bins. The drain offers one slot of each memory per cycle
in round-robin order. A slot is chosen one cycle before its pre-count is
taken. In a drained slot the bin is read, the pre-count taken in that slot is
added, and the sum is written back three cycles later. The pre-counter
restarts from the increments of that cycle, so no increment is lost.

A slot whose bin holds a pre-count of at most 36 when the slot is chosen is
skipped. The memory is neither read nor written in a skipped slot, the
pre-count stays in the pre-counter, and the pointer moves on. A slot is never
skipped in a clear round (section 6.5), which includes the round after a core
reset, and never when a register read takes it. The threshold follows from
the pipeline and the partition's register bus as built:

1. The bus starts a new access once ``csr_rvalid`` of the last has been seen,
   so a histogram read can take a slot every 9 cycles. A round of 64 slots
   then lasts at most R = 64 + 8 = 72 cycles.
2. A bin skipped with a pre-count p at its choice is chosen again at most R
   cycles later and taken one cycle after that, so it gains at most
   3 (R + 1) = 219 increments before it is taken.
3. p + 219 must not exceed 255, so p <= 36.

The top's register port allows far fewer reads (each access takes at least
four ``reg_clk`` cycles), but the bound is taken from the partition, so that it
holds for the partition alone. A bin's count in memory lags its true count by
its pre-count, which no register read can see, since every read adds the
pre-count in its own slot.

Each port of the memory has its own clock gate, enabled by the registered
read enable of the slot stage and the registered write enable of the write
stage, with ``scan_en`` as the test enable. The read clock therefore rises
exactly at the end of each drained, read and clear slot, and the write clock
exactly three cycles later, at the write back of the same slot. Each drained
slot takes at least 37 increments, so at three increments per cycle drained
slots are at most 3/37 = 8.1% of cycles.

A register read of a bin takes one drain slot of its memory. The bin is read,
the pre-count is taken in that slot, and the sum is written back and returned.
The round-robin pointer does not advance in a slot taken by a read. A read
waits while a slot of its bin is in the first three stages of the drain,
whether that slot was drained or skipped, so it takes the same slot either
way. What a read returns when it meets the drain or a clear is given in the
interface specification, section 8. Clears are described in section 6.5.

5.7 Port counters
-----------------

Each partition has twelve 48-bit counters, which wrap at 2^48. The following
table lists them by index. Their register addresses follow from the index
(interface specification, section 6.2).

=====  ====================  ==================================================
Index  Name                  Counts
=====  ====================  ==================================================
0      VALID_CYCLES          cycles with ``pcs_valid`` high
1      INVALID_CYCLES        cycles with ``pcs_valid`` low
2      FRAMES                frame ends (T in a frame)
3      FRAME_OCTETS          sum of len over those frames
4      SHORT_FRAMES          frames with len < 64
5      LONG_FRAMES           frames with len > 1518 (> 1522 in ``eco_c``, 8.4)
6      ABORTED_FRAMES        aborts
7      ERROR_BLOCKS          E blocks, in or out of frame
8      STRAY_TERMINATES      T out of frame
9      GAPS                  measured gaps
10     TRAINS                trains closed with four frames or more
11     RING_DROPS            records dropped because the ring was full
=====  ====================  ==================================================

Counting starts with the first PCS cycle processed after reset (section 2).
TRAINS counts all records formed, whether written or dropped. A write of 1 to
CONTROL.COUNTER_CLEAR zeroes all twelve counters of the partition. Counters
and pre-counters take an event at most 11 cycles after the event's cycle at
the PCS pins. With the line stopped, the sum of all bins equals GAPS since the
last core reset.

================
6. Special cases
================

6.1 Aborts, stray terminates and errors
---------------------------------------

A frame that loses its terminate is aborted, so it never holds a train open.
An abort happens on an S in a frame, and on a C or an E in a frame. The aborted
frame is discarded, so it is counted in ABORTED_FRAMES but not in FRAMES and
has no length. The abort closes the open train and clears the gap reference,
so no gap is measured before the next frame end. After an abort by an S, the
new frame starts at once without a gap.

A T out of frame is a stray terminate. It is counted and otherwise ignored, so
it neither ends a frame nor sets the gap reference. After reset no gap is
measured until the first frame has ended. C, E and D out of frame change
nothing, but each E block is counted in ERROR_BLOCKS.

6.2 Idle line
-------------

Cycles with ``pcs_valid`` low add no octets, so the running gap does not grow
in them. A long stretch of them closes the open train through IDLE_LIMIT
(section 5.3). The count of such cycles restarts at the next valid cycle, and a
stretch closes a train at most once.

6.3 Ring overflow
-----------------

A record that forms while the ring holds 256 records is dropped and counted in
RING_DROPS. The line never stalls. A record leaves the ring when the reader
takes it. While ``rec_ready`` stays low, one port can hold 262 records before
its first drop: 256 in the ring, three in the partition's link buffer, one in
its relay station, and two in the collector's record and output registers.
With one port active and ``rec_ready`` low from before the burst, the records
that survive are therefore exactly the first 262, and their number plus
RING_DROPS equals TRAINS. With several ports active, which records survive
depends on the collector's grants, and a test checks order and that sum.

6.4 Configuration changes
-------------------------

A configuration write takes effect at one ``clk`` edge during its access.
Events in the pipeline at that edge may be processed with the old or the new
value, and the order is free. Tests that compare with the model write the
configuration while the line carries no frame.

6.5 Histogram clear
-------------------

A write of 1 to CONTROL.HIST_CLEAR, and the end of each core reset, start a
clear round. For one full round the drain writes each bin's pre-count alone
and ignores the data read, so no drain slot is lost. STATUS.HIST_CLEAR_BUSY
is 1 during the round. A write of HIST_CLEAR during a round restarts it.

The write also zeroes the increment and the pre-count of every bin at one
edge, which cuts the gaps at one PCS cycle. After the round each bin holds
exactly its gaps from that cycle on, whatever its drain slot, and no later
increment is lost. COUNTER_CLEAR cuts GAPS at the same cycle. After a write
of both bits the sum of all bins therefore equals GAPS with the line stopped,
even if the write met traffic, while two separate writes cut at two cycles.
The cycle, the edges of the round and the bound that follows for tests that
do not locate the cut are given in the interface specification, section 8.1.

=========
7. Resets
=========

7.1 Core reset
--------------

A core reset (``rst_n`` low) resets all logic in ``clk``, that is the
partitions, the timebase, the fabric, the relay stations, the collector and the
core side of the register port. The core registers of the top and of the
partitions take their reset values at the third ``clk`` edge after ``rst_n``
falls. The release follows the numbering of section 2. After a core reset the
configuration registers and SCRATCH hold their reset values, the counters and
TIMEBASE are 0, the ring is empty, records in the link, relays and collector
are lost, and a clear round of the histogram starts.

The register side of the register port is not reset and keeps its state. It
takes ``rst_n`` through a reset synchronizer in ``reg_clk``, whose output
``rst_n`` clears at once and which releases it at the second ``reg_clk`` edge
after ``rst_n`` rises. While that output is low, the register side takes no
acknowledge from the core and keeps its internal request high, so an access
that the reset cut is executed again after E4 and acknowledged only then.
What becomes of a register access that meets either reset is given in the
interface specification, section 8.

7.2 Register port reset
-----------------------

A register port reset (``reg_rst_n`` low) resets the register side of the
register port, in ``reg_clk``. It passes through a separate two-flop reset
synchronizer. The core and all configuration are unaffected.

After the release the register side waits 32 ``reg_clk`` cycles before it takes
a request. The longest core access is about 100 ``clk`` cycles (95 ns), which
is a bin read waiting for a clear round. With the request synchronizer
(3 ``clk`` cycles) and the acknowledge synchronizer (3 ``reg_clk`` cycles) the
old access has ended after at most 113 ns, within the 160 ns of the wait. The
core drops the result of an access whose request has fallen, so a new access
never takes the acknowledge of an old one.

7.3 Both resets and minimum lengths
-----------------------------------

Both resets may be asserted at any time and in any order, alone or together,
and both clocks keep running during them. The following table gives the
minimum lengths.

=============  ======================  ==================================================
Reset          Minimum low time        Reason
=============  ======================  ==================================================
``rst_n``      8 ``clk`` cycles        reaches all core registers in 3 edges and holds them 5 more
``reg_rst_n``  4 ``reg_clk`` cycles    holds all registers of the register side for at least 3 edges
=============  ======================  ==================================================

The register crossing needs no longer core reset. Let ``rst_n`` fall at t0
and rise at t1, at least 8 x 0.952 = 7.62 ns later. Both synchronizers of the
crossing and the register side's view of the core reset then give the
following order.

1. From t0 the register side takes no acknowledge, so its internal request
   cannot fall. A request that fell before t0 had its acknowledge taken then.
   It reaches the core's request synchronizer within 3 ``clk`` edges, at most
   2.86 ns after t0, while the core looks at the request again only at E4,
   at least 12 ``clk`` edges after t0. A write acknowledged before the fall
   is therefore not executed again.
2. The core's acknowledge is 0 from the third ``clk`` edge after t0, at most
   2.86 ns after t0, and it stays 0 until an access executed after E4 has
   completed. Its fall comes at least 7.62 - 2.86 = 4.76 ns before t1.
3. The acknowledge synchronizer shows that fall after its second ``reg_clk``
   edge, or after its third where the first stage samples it within its setup
   and hold window. The register side's view of the core reset is released
   after the second ``reg_clk`` edge after t1, and an acknowledge can be
   taken at the third edge at the earliest. If the first edge after t1 is
   also the first edge after the fall of the acknowledge, that edge comes at
   least 4.76 ns after the fall and samples it cleanly. Otherwise it comes at
   least one ``reg_clk`` edge later. Either way an acknowledge that the reset
   cut has left the synchronizer before one can be taken.
4. The first acknowledge is taken at least two ``reg_clk`` periods (10 ns)
   after t1, while E4 is at most 5 ``clk`` cycles (4.76 ns) after t1. No
   ``reg_ack`` rises from t0 until E4, and a request still high at t0 is
   executed after E4 and acknowledged by that execution.

A longer ``reg_clk`` period or longer resets only add margin to each step.
The register port reset's minimum and the wait of section 7.2 are not
involved, because the register port reset does not act on the core.

7.4 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. The following
table gives what each port does then.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During core reset
     - During register port reset
   * - PCS inputs
     - ignored, nothing counted
     - processed as usual
   * - record stream
     - ``rec_valid`` 0, ``rec_ready`` ignored
     - unaffected
   * - register port
     - no ``reg_ack`` rises until E4, one already high stays high until
       ``reg_req`` falls, the request waits for the core
     - ``reg_ack`` and ``reg_rdata`` 0, request ignored
   * - partition register bus
     - ``csr_rvalid`` 0, ``csr_rdata`` 0, ``csr_valid`` ignored
     - unaffected
   * - partition record link
     - ``rec_valid`` 0, ``rec_ready`` ignored
     - unaffected

``rec_valid`` at the top is 0 at the fourth ``clk`` edge after ``rst_n``
falls and at every later edge of the reset, so a stream transfer can still
complete at the first three edges. The partition's ports do the same at the
same edges.

=====================
8. Revisions and ECOs
=====================

Three functional ECOs follow netlist freeze. Each is a script on the routed
partition database, proved equivalent to the patched RTL, with a separate
sign-off configuration and the same limits. The following table gives the
revisions.

==========  ===========================================================
Revision    Content
==========  ===========================================================
``base``    the design of this specification
``eco_a``   ``base`` with ECO A only
``eco_b``   ``base`` with ECO B only
``eco_c``   ``base`` with ECO C only, in metal and vias on spare cells
``eco_ab``  ``base`` with ECO A and ECO B, made only if both ship together
==========  ===========================================================

Floorplan, pins, macros, power grid and clock tree stay frozen. At most 1.5% of
the partition's instances, 315 of the 21,016 cells before the spare cells, may
be added or moved. The ECO A and ECO B scripts add the cells that their changes
need within that count. ECO C adds, moves, removes and resizes no cell and
takes the spare cells of section 8.3.
New flops join existing clock leaves and scan chains. All targets of the base design hold for each revision.

Each revision is tested with the base testbench on its patched RTL. The
expected results of its cases come from the models with the revision's rule,
and the port model inside the testbench follows the same rule in the runs that
read no case files. A directed case for each revision checks the rule itself.
On the base design the same stimulus passes with the base design's expected
results and fails with the revision's.

8.1 ECO A, short frames end trains
----------------------------------

A frame with len < 64 closes the open train at its terminate, and a record
forms if that train held four frames or more. The short frame neither joins
nor starts a train, so the train is left empty and the next frame starts a new
one. The short frame's terminate still becomes the gap reference, so the next
frame has a gap, and all counters count as in the base design. A start whose
gap exceeds TRAIN_THRESHOLD still closes the train at that start, and the short
frame behind it then closes nothing more.

A frame that starts and ends in one cycle is at most 39 octets long, so only
the first frame end of a cycle can belong to a frame of 64 octets or more. The
second and third frame ends of a cycle always end short frames. The base
sustained workload has three frame ends in every cycle, with frames of 0 to 7
octets, and forms no record under ECO A. The workload of ECO A therefore alternates trains of two to
eight frames of 64 to 127 octets with runs of 3 to 59 short frames at three
frame ends per cycle, and it forms 694 records in 3,002 cycles.

The directed case of ECO A uses TRAIN_THRESHOLD 32 and frames of 70 octets
with gaps of 9 to 16 unless a row says otherwise. Scenarios are separated by
at least 96 octets of idle blocks. In the slot scenarios of ports 3 to 5 the
train ahead of the short frame holds the given number of frames, the last of
them 70 octets or longer. On ports 4 and 5 that frame ends in slot 0 of the
cycle under test. The following table gives the scenarios and the frame counts
of the records that each revision forms.

.. list-table::
   :header-rows: 1
   :widths: 8 56 18 18

   * - Port
     - Scenario
     - ``base``
     - ``eco_a``
   * - 0
     - nine frames of 100 with gaps of 20, the fifth of 60, 63 or 64
     - 9
     - 4, 4 (60 and 63), 9 (64)
   * - 0
     - nine frames of 64 to 300, the fifth of 60
     - 9
     - 4, 4
   * - 1
     - four of 64, one of 63, four of 64
     - 9
     - 4, 4
   * - 1
     - five of 64
     - 5
     - 5
   * - 1
     - one of 63, then four of 64
     - 5
     - 4
   * - 1
     - three of 64, one of 63, one of 64
     - 5
     - none
   * - 1
     - four of 65, one of 62
     - 5
     - 4
   * - 1
     - four of 64, one of 63, four of 64, with 5 and 3 cycles of ``pcs_valid``
       low inside the third frame and inside the 63
     - 9
     - 4, 4
   * - 2
     - first frame after reset of 40, then four
     - 5
     - 4
   * - 2
     - one of 10, then four
     - 5
     - 4
   * - 2
     - one of 0 and one of 39, then four
     - 6
     - 4
   * - 2
     - one of 63, then three
     - 4
     - none
   * - 2
     - four, then a frame of 3 whose gap of 34 closes the train at its start,
       then four
     - 4, 5
     - 4, 4
   * - 3
     - short frame in slot 0 (start in block 5, T3 in block 0) after a train
       of four, then three
     - 8
     - 4
   * - 3
     - the same, then four
     - 9
     - 4, 4
   * - 3
     - the same after a train of three, then four
     - 8
     - 4
   * - 3
     - short frames in slots 0, 1 and 2 of one cycle after a train of four,
       then four
     - 11
     - 4, 4
   * - 4
     - short frame in slot 1 after a train of four, then three
     - 8
     - 4
   * - 4
     - the same, then four
     - 9
     - 4, 4
   * - 4
     - the same after a train of three, then four
     - 8
     - 4
   * - 5
     - short frames in slots 1 and 2 after a train of four, then three
     - 9
     - 4
   * - 5
     - the same, then four
     - 10
     - 4, 4
   * - 5
     - the same after a train of three, then four
     - 9
     - 4
   * - 5
     - short frames in slots 1 and 2 after a train of four, a frame that starts
       in block 5 of the same cycle, then three
     - 10
     - 4, 4
   * - 6
     - four, one of 20, a gap of 28 from its terminate, one frame
     - 6
     - 4
   * - 6
     - four, a running-gap close, one of 20, then four
     - 4, 5
     - 4, 4
   * - 6
     - four, an idle-limit close, one of 20, then four
     - 4, 5
     - 4, 4
   * - 6
     - four, an aborted frame, one of 20, then four
     - 4, 5
     - 4, 4
   * - 7
     - 700 cycles of trains of 2 to 9 frames, a quarter of them 0 to 63 octets
       long and the rest 64 to 400, with gaps of 9 to 32 inside trains and
       short stretches of ``pcs_valid`` low
     - 24 records
     - 18 records

Port 6 runs with TRAIN_THRESHOLD 60, IDLE_LIMIT 4 and HIST_NOMINAL 10, so the
gap of 28 from the short frame's terminate falls into bin 18 in both
revisions. The counters of every port agree between the revisions except
TRAINS.

8.2 ECO B, rounded deviation
----------------------------

With the signed deviation d = gap - HIST_NOMINAL, the rounded deviation is
r = d + 2^(HIST_SHIFT - 1) when HIST_SHIFT is above 0, and r = d otherwise. The
bin is 0 if r < 0 and otherwise the smaller of r >> HIST_SHIFT and BINS - 1.
With s = HIST_SHIFT above 0, the edge between bins k - 1 and k lies between
d = k x 2^s - 2^(s-1) - 1 and d = k x 2^s - 2^(s-1).

Note that r can exceed 65535 by up to 64, so it needs 17 bits and a sign. A
gap of 65535 with HIST_NOMINAL below 64 belongs in bin BINS - 1, and a 17-bit
signed sum would put it into bin 0.

The directed case of ECO B gives each port one HIST_SHIFT and places one gap
on each side of every bin edge k in its range. Further gaps have d of
-2^(s-1) - 1, -2^(s-1), -1 and 0, and the smallest gap of 9 adds d = -91 where
HIST_NOMINAL is 100. Shift 7 is split over two ports to keep the case short.
The following table gives the ports and the bins that ECO B fills.

====  ==========  ============  ========  =====================  =====  ======================  ======
Port  HIST_SHIFT  HIST_NOMINAL  Edges k   Further d              Bin 0  Bins 1 to 62            Bin 63
====  ==========  ============  ========  =====================  =====  ======================  ======
0     1           100           1 to 63   -91, -2, -1, 0         4      2 each                  1
1     2           100           1 to 63   -91, -3, -2, -1, 0     6      2 each                  1
2     3           100           1 to 63   -91, -5, -4, -1, 0     6      2 each                  1
3     4           100           1 to 63   -91, -9, -8, -1, 0     6      2 each                  1
4     5           10            1 to 63   -1, 0, 65525           3      2 each                  2
5     6           100           1 to 63   -91, -33, -32, -1, 0   6      2 each                  1
6     7           100           1 to 44   -91, -65, -64, -1, 0   6      2 in 1 to 43, 1 in 44   0
7     7           100           45 to 63  -91, -65, -64, -1, 0,  5      1 in 44, 2 in 45 to 62  2
                                          8192
====  ==========  ============  ========  =====================  =====  ======================  ======

On port 4 the deviation of 65525 comes from a saturated gap, whose r of 65541
checks the width of the sum. The base design truncates, so it puts both gaps
of edge k into bin k - 1. Its bins then differ from the table at the two ends
of each port's range of edges: the lowest bin holds one gap more and the
highest one gap fewer, for example 5 and 0 in place of 4 and 1 on port 0.
Bins that the table does not name hold no gap.
HIST_SHIFT 0 is left out of the directed case, because its rule is that of
the base design. The workload of ECO B runs it on seven of its eight ports.

8.3 Spare cells
---------------

Both partitions and both tops hold clusters of spare cells, so that a change
after routing can be made in the metal and via layers alone. Every cluster
holds the same 16 spare cells and two tie cells, all LVT, at the smallest
drive that the library has. The following table gives them, with the counts
and areas of the partition layouts of run r28.

=====  ================  ===========  =========  ===================
Kind   Cell              Per cluster  Partition  Area in a partition
=====  ================  ===========  =========  ===================
nand2  NAND2x1           2            48         4.20 um2
nor2   NOR2x1            2            48         4.20 um2
inv    INVx1             3            72         3.15 um2
aoi21  AOI21x1           2            48         5.60 um2
oai21  OAI21x1           2            48         5.60 um2
aoi22  AOI22x1           1            24         3.50 um2
oai22  OAI22x1           1            24         3.50 um2
xnor2  XNOR2x1           1            24         4.20 um2
buf    BUFx2             1            24         1.75 um2
flop   SDFHx1            1            24         8.75 um2
tie    TIELOx1, TIEHIx1  2            48         2.10 um2
all                      18           432        46.54 um2
=====  ================  ===========  =========  ===================

A partition holds 24 clusters, whose 46.54 um2 are 1.5% of the 3,207 um2 of
standard cells in the base partition. The base top holds 7 clusters (126
cells, 13.57 um2) and the derivative's top 8 (144 cells, 15.51 um2). Each
instance is named ``spare_<cluster>_<kind><n>``, with n counted from 0 in
each cluster and an underscore before it where the kind ends in a digit, for
example ``spare_g21_inv2``, ``spare_length0_aoi21_1`` and
``spare_length1_tie0``. The script of a later change relies on these names.

The low tie (``tie0``, net ``spare_<cluster>_low``) drives the inputs of the
NAND, AOI, inverter, buffer and XNOR cells and the flop's D, 21 pins. The
high tie (``tie1``, net ``spare_<cluster>_high``) drives the inputs of the NOR
and OAI cells, 14 pins. Every series stack is therefore held off, and each tie
stays within the fanout limit of 32 (section 4.4). Outputs are left open. The
flop's SE is on ``scan_en`` and its CLK on the core clock ahead of the tree,
so that the tree builder hangs it on an ungated leaf. Its SI and QN are left
to the scan stitch, which puts it on a chain like any other scan flop.

Placement
~~~~~~~~~

The clusters are placed by a layout stage of their own after the first global
placement and before the scan stitch. Each cluster fills two neighbouring
rows, about 3.7 um long, at the legal sites nearest its target that no tap,
memory, halo or other cluster takes. Spare cells are locked, and the gates
and ties are dont_touch, so the second global placement, detailed placement
and repair leave them as placed. The flop is not dont_touch, because the tree
builder refuses a dont_touch sink.

A partition has 16 grid clusters, ``g<row><column>``, with row 0 in the south
and column 0 in the west. Their targets form an even 4 x 4 grid over the
standard-cell area, which is the bounding box of the rows' stretches that are
free of memories and halos. A target on a memory moves to the nearest free
rows. In the base partition the ring's column is left out, and the grid spans
1.08 to 94.45 um in x and 1.08 to 87.21 um in y, with targets 23.34 um by
21.53 um apart. In the derivative it spans the whole core, with targets
34.83 um by 17.41 um apart.

Eight more clusters stand at four logic cones, two at each. Cluster
``<cone>0`` is aimed 4 um west and ``<cone>1`` 4 um east of the centroid of
the cone's cells after global placement. The cells are found by instance
name, as the following table gives with the centroids of run r28.

=========  ===========================================================================  =====  ============  ===============
Cone       Cells                                                                        Count  Base (um)     Derivative (um)
=========  ===========================================================================  =====  ============  ===============
train      ``u_train_tracker.open*``, ``u_train_tracker.small_frames*``                 4      70.67, 56.48  80.94, 40.51
deviation  ``u_gap_histogram.bin_index*``, ``u_port_registers.hist_nominal*``           37     35.59, 56.72  42.94, 40.08
length     ``u_gap_measure.count_long_frames*``, ``u_gap_measure.count_short_frames*``  4      48.68, 30.26  57.47, 18.55
counters   ``u_port_counters.*``                                                        675    19.75, 37.70  25.52, 23.42
=========  ===========================================================================  =====  ============  ===============

The train cone is the train-state loop of section 4.2. The deviation cone is
the path from the nominal gap register through the bin decoders'
subtractors into their ``bin_index`` registers, which holds the worst setup
path of both partitions. The length cone is the long and short frame
compares of the gap measure, and the counters cone is the twelve port
counters. Figure 2 shows the clusters of the base partition.

.. figure:: images/gap_port_spare_cells.png
   :width: 100%

   Figure 2. Spare cell clusters of ``gap_port`` (run r28), framed in red over
   the standard cells (grey) and memories (blue).

A top has clusters ``s<n>`` along the middle of the spine, 60 um apart from
30 um east of the core's west edge. They end 32 um west of the east spine
region (x = 400.4 um in the base top), because global route is fullest at
x = 430 um, just west of that region (run r23). Their flops join the top's
chain on ``clk``.

Taking a spare
~~~~~~~~~~~~~~

A change takes the nearest cluster that has the cells it needs. Its script
disconnects each input that it uses from the cluster's tie net, connects
that input and the spare's output to the nets of the change, and leaves the
cell where it stands. The wiring of every net whose pins changed is removed
and routed again incrementally, and the fill is restored. Cells, placement
and the base layers stay as they were. A tie whose loads have all been taken
stays in place.

A spare flop brings a register that is already clocked from a balanced,
ungated leaf of the tree and already on a scan chain, with SE on
``scan_en``. A change that needs a register connects its D to the new logic
and takes the output from QN, which is inverted. The tree, the chain order
and the scan ports stay as they are, and QN keeps driving the chain's next
SI beside its new loads. The clock is free-running, so a register with an
enable needs its hold path built from the cluster's gates, for example an
AOI22 and an inverter as a multiplexer.

Figures of runs r28 and r30
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup repair in both partitions keeps a margin of 60 ps, which took the bin
decoders' chains from +29.8 ps to +81.2 ps at sign-off (run r23). The
following table gives the layouts built with the spare cells, from the
flow's final reports and global route logs, with the top's fixes of run r30.
Slack is read with extracted parasitics, setup at SS and hold at FF. The
tightest gcell is given after global route and after the repair that
follows it.

===========================  ============  ==================  ================  ======================
Figure                       ``gap_port``  ``gap_port_split``  ``steatite_gap``  ``steatite_gap_split``
===========================  ============  ==================  ================  ======================
setup slack at SS            +81.9 ps      +83.9 ps            +91.3 ps          +109.5 ps
hold slack at FF             +9.4 ps       +8.9 ps             +18.5 ps          +18.6 ps
cells, spare cells included  21,694        21,607              21,155            23,533
tightest gcell               74%, 70%      99%, 95%            96%, 95%          93%, 95%
detailed route violations    0             0                   0                 0
===========================  ============  ==================  ================  ======================

8.4 ECO C, long frames over 1522 octets
---------------------------------------

LONG_FRAMES counts the frames with a length above 1522 octets, in place of
1518, so that a tagged frame of the Ethernet maximum is not counted long.
Every other count, record and bin is that of the base design. ECO C comes
after the base masks, so it is made in the metal and via layers alone. It
adds, moves, removes, resizes and swaps no cell, keeps the fill, and
changes only connections and wires. The base gates that it leaves without
a load stay in place.

In each of the three frame-end slots the compare is len > 1518 on 16 bits.
Over the common prefix len[15:5] = 47, the base takes the low term
len[4] | len[3] & len[2] & len[1] & len[0] (len >= 1519), and ECO C takes
len[4] & (len[3] | len[2] | len[1] & len[0]) (len >= 1523). Synthesis folded
the low term of each slot into an AO331 gate with len[9:5], so the change
drives the gate's pins B2 and B3 with the complement of the new term. The
script finds the compares from the ``count_long_frames`` registers, takes
the fewest free spare gates within 20 um of each place, and checks each
patched slot against the netlist of the patched RTL over all 131,072 values
of its bits and valid flag. The following table gives the mapping on the
release 1.4 base (run r39). An exclamation mark stands for a bit's complement,
which the scan flops give at QN, and bits are numbered as in ``slot_length``,
16 to a slot. Inputs are given in pin order (A1, A2, B1, B2 or A1, A2, B).

======  ==========================  ===================  ===============================================
Slot    Spare                       Gate                 Inputs
======  ==========================  ===================  ===============================================
0       ``spare_g12_oai22_0``       OAI22, first         !len[4], !len[2], !len[1], !len[0]
0       ``spare_g12_oai21_1``       OAI21, to B2 and B3  first, len[3], len[4]
1       ``spare_g12_aoi21_1``       AOI21, first         len[16], len[17], len[18]
1       ``spare_g12_aoi21_0``       AOI21, second        !len[19], first, !len[20]
1       ``spare_g12_inv2``          INV, to B2 and B3    second
2       ``spare_g12_oai21_0``       OAI21, first         !len[33], !len[32], !len[35]
2       ``spare_g12_aoi22_0``       AOI22, to B2 and B3  len[36], first, len[34], len[36]
======  ==========================  ===================  ===============================================

Seven spares of one cluster serve the change, and 34 pins are connected
again. The 29 nets whose pins changed are routed again, with every other
wire within 10 um held, and no other net changes. The longest spare net is
11.1 um and the slowest edge of a touched net 94.2 ps at SS, against the
limit of 160 ps. On the first build of release 1.4 (run r36) the same search
took six spares of three clusters and connected 32 pins again, and on the
release 1.3 base (run r31) seven spares of two clusters and 35 pins.

The directed case of ECO C ends frames of 1517 to 1524 octets in every block
of a cycle, alone, with frames of one octet after them and with
``pcs_valid`` low inside the frame, and adds for every length bit a frame
that crosses 1522 when that bit is lost or set. On the base design the same
stimulus counts 18 long frames on each of ports 0 to 5, where ECO C counts 6.

================
9. Fixed figures
================

The following table gives the figures that the RTL and the RTL freeze fixed.

======================================  ==========  ==========================================
Figure                                  Value       Fixed by
======================================  ==========  ==========================================
L_WRITE, PCS pins to ring write         8 cycles    RTL, at most 10 cycles
L_OUT, ring write to ``rec_valid``      8 cycles    RTL
records held past a full ring           6           RTL (link buffer 3, relay 1, collector 2)
partition core, width x height          112.104 x   RTL freeze, placed area (section 3.1)
                                        86.130 um
partition outline, width x height       114.264 x   RTL freeze, placed area (section 3.1)
                                        88.290 um
top die, width x height                 479.52 x    RTL freeze, from the partition outline
                                        237.60 um
spine between the partition rows        50.22 um    RTL freeze, wires across it (section 3.4)
channels between columns, east channel  4.536 um    RTL freeze, halos and grid (section 3.4)
west channel                            4.32 um     RTL freeze, halos and grid (section 3.4)
south and north edge channels           5.40 um     RTL freeze, port buffer rows (section 3.4)
======================================  ==========  ==========================================

L_WRITE and L_OUT are those of the RTL as the testbench measures them. Every
record of the testbench that met no contention showed both values.

The RTL is frozen. The partition outline is fixed at 319 rows by 2,076 sites,
which is the core that 46% utilization gives for the placed area of the full
RTL, and the flow keeps it whatever the area of a later netlist. The partition
covers 10,088 um2 and the top die 113,934 um2. From RTL freeze on, a change of
the RTL needs a reason from a report, a review or a failing test, and the
functional changes ECO A and ECO B are made on the routed database. The memory
figures rest on typical-only timing views and are estimates.

=========================
10. Split-ring derivative
=========================

The derivative ``split`` is the same block with the record ring built from two
shorter memories, so that its partition reaches 2:1 at 46%. It is a second
product option beside the base design, and not the release that meets the
requirements, because it holds 24 memory macros against the 16 that they
name. Clocks, modes, ports, registers, resets, function, pipeline and latency
are those of the base, and so are its testbench and models. Only the ring
wrapper, the floorplans of both levels and the power grid around the memories
differ. The base, ``eco_a`` and ``eco_b`` keep their netlists and layouts.

The following table names the derivative's levels.

==========  ======================  =============================================
Level       Module                  Sign-off configuration
==========  ======================  =============================================
partition   ``gap_port_split``      signoff/gap_port_split.toml
top         ``steatite_gap_split``  signoff/steatite_gap_split.toml
==========  ======================  =============================================

The derivative's partition and top carry names of their own, so that no
hand-off view of the derivative shares a cell name with a released view of
another size. The flow writes them from the base RTL before synthesis, with
the ring wrapper of the derivative in place of the base's.

10.1 Memories
-------------

The following table gives the derivative's memories in each partition.

=====================================  ========================  ============  =====  ==============
Use                                    Macro                     Size (um)     Count  Power (locked)
=====================================  ========================  ============  =====  ==============
record ring, bits [127:64]             ``fakeram_256x64``        16.72 x 42.0  1      2 mW
record ring, bits [63:0]               ``fakeram_256x64``        16.72 x 42.0  1      2 mW
histogram counts                       ``fakeregfile_64x64``     8.36 x 28.0   1      1 mW
=====================================  ========================  ============  =====  ==============

The two halves share address, chip enable and write enable, so they act as
one 256x128 single-port ring with the same write-wins rule and read latency.
Each half has its own clock gate on the shared enable, placed beside its
clock pin. One gate driving both 25 fF pins and the wire between them would
see about 54 fF, which misses the clock path limit of section 4.4 at SS. The
output registers of each half have their own data clock gate, so that each
bank stands beside its half. Each half is locked at 2 mW, since each has its
own periphery.

10.2 Partition outline
----------------------

The rule of section 3.1 applies with the new least height. A half with its
halos needs 42.0 + 2 x 2.0 = 46.0 um, while a 2:1 core at 46% of the placed
area at RTL freeze (about 4,440 um2, macros included, since the two halves
cover the same 1,404.5 um2 as one ring) is about 69.7 um high. The core is
therefore 2:1, with the following figures.

======================================  ==================  ========================
Figure                                  Value               Derivation
======================================  ==================  ========================
core area at 46%                        9,650 um2           4,440 / 0.46
core, rows x sites                      258 x 2,580         sqrt(9,650 / 2), rounded up
core, width x height                    139.32 x 69.66 um   2:1
outline, width x height                 141.48 x 71.82 um   core and 1.08 um margin
outline area                            10,161 um2          goal 10,204 um2
======================================  ==================  ========================

The flow keeps the outline at 258 rows by 2,580 sites, as the base keeps its
own. The first synthesis of the derivative derived 258 rows by 2,577 sites
from its own cell area.

10.3 Macro and pin placement
----------------------------

Both ring halves stand in R0 on the north edge at the east end, the bits
[127:64] half in the north-east corner and the bits [63:0] half west of it,
with an 8 um channel between them for the corner half's pins and its output
registers. The west half's pins face the record former directly. The
histogram memory stays in the north-west corner in MY. The following table
gives the placement of run r24.

===========================  =================  ===========  ================
Macro                        Lower-left (um)    Orientation  Pins face
===========================  =================  ===========  ================
ring, bits [127:64]          123.68, 28.70      R0           west, channel
ring, bits [63:0]            98.96, 28.70       R0           west, logic
histogram memory             1.08, 42.72        MY           east, logic
===========================  =================  ===========  ================

The halves end 28.7 um above the core's south edge, so the 397 PCS pins
spread over the whole south edge (1.08 to 140.40 um), 0.351 um apart on
average. The 173 other pins lie on the north edge between the halos of the
histogram memory and the west half (11.44 to 96.96 um), with ``clk`` at the
centre of the edge. Data flow from south to north and east as in the base,
in a band that is shallower and wider.

.. figure:: images/gap_port_split.png
   :width: 100%

   Figure 3. Routed partition ``gap_port_split`` (run r24): memories, pins,
   cells coloured by unit, and signal wires, with the supply grid, fill and
   taps hidden.

The grid over each half is that of the base ring, with the half's M4
supply bars joined to the core's M5 straps above them.

10.4 Top
--------

The top places two rows of four derivative partitions with the base's
channels, spine and edge channels, the north row mirrored. The column pitch
is 141.48 + 4.32 rounded up to the 0.432 um grid, 146.016 um. The die is
therefore 4.32 + 3 x 146.016 + 141.48 + 4.536 = 588.384 um wide and
5.40 + 71.82 + 50.22 + 71.82 + 5.40 = 204.66 um high, 120,418 um2 against the
goal of 120,781 um2. The spine carries the same wires as the base's, so its
width is unchanged, and the PCS delay cells stand in the edge channels as in
the base.

The spine is 109 um longer than the base's. The trunk runs from the clock pin
at the west end to the spine centre (294.1 um) and the H-tree from there to
the partition clock pins at 75.1, 221.1, 367.1 and 513.1 um, with SLVT
repeaters at most 100 um apart as in the base, 12 cells in all. The top's
register taps at each column, at the centre and at the east end are delayed
to the partitions' mean internal insertion as in the base. The relay stations
and the column stages of the timebase and register fabric stand under their
columns, found from their partition pins, so they follow the wider pitch
without a change of the scripts. The budgets of section 4 hold unchanged.

10.5 Listed miss
----------------

The derivative holds 24 memory macros (three in each of eight partitions)
against the 16 of the requirements. The project's layout check counts the
memories of every partition copy and of the top, and shows the count open
under the pending row ``split_macro_count``. The derivative trades the base's
outline miss for this one, and is offered as an option beside the base.
