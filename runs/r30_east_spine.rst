.. ------------------------------------------------------------------
.. r30_east_spine.rst
.. Congestion at the east end of the spine and over the ring
.. ------------------------------------------------------------------

##############################################################
r30: Congestion at the east end of the spine and over the ring
##############################################################

Global route of the release 1.2 layouts (run r25) ended with its tightest
gcell at 137% in the base top, 112% in the derivative's top and 111% in the
derivative's partition. The base partition read 72%. The base top's spot
cleared in detailed routing only after 1,940 violations in the first round,
and the same top on new partition views did not clear it (run r23), which
kept the partition's setup margin out of release 1.2. Figures below are the
layout tool's own (the ``Tightest area`` line of the global route log),
before and after the repair that follows global route.

1. The top: buffers against crosstalk
=====================================

The base top's tightest gcell read 99% at (430.9, 96.9) um straight after
global route, and 137% at (429.8, 100.3) um after the repair that follows it.
That repair inserted 5,039 buffers in 4,935 nets and reported 4,189 nets
"into or over blocks that need sharper edges". Within 8 um of the spot stood
631 of its buffers, 564 of them slew buffers and 67 long-wire buffers. Walked
back to their drivers, 258 serve record link outputs of the partitions
(``rec_data``, ``rec_last`` and ``rec_valid``), 210 serve the long links' own
repeaters and the rest serve the register fabric, the collector and the
register port's inputs. A typical chain, from the database of run r25:

.. code-block:: text

   u_port3/rec_data -> wire23183 (430.0, 99.6) BUFx5 -> load_slew22571 (430.5, 103.1) BUFx2
     -> load_slew22138 (429.5, 98.3) BUFx2 -> load_slew18895 (431.8, 95.3) BUFx3
     -> load_slew12976 (426.8, 96.1) BUFx2 -> rebuffer9237/A (412.6, 113.7)

Four buffers in a row within 5 um serve no transition limit. They come from
the layout tool's cures against crosstalk on nets into and over hardened
blocks, which its repair runs unless they are turned off. Neither the
specification nor sign-off sets a limit for crosstalk, and sign-off times
without it. The top now turns these cures off (``CROSSTALK_REPAIR = 0`` in
``flow/steatite_gap.mk``, applied by the layout tool's hook file in
``tools/``). The repair after global route then inserts 9 to 22 buffers, all
for the transition, capacitance and fanout limits. On the release 1.2
placement alone the spot read 99% and 100%, and the flow's slack after
global route rose from +72.7 to +105.8 ps.

2. The top: the east region's west edge
=======================================

Rebuilt from placement without the cures, the spot read 103% and 106%. It is
the west edge of the east region (x = 432.4 um), where the links from the
four columns enter, the collector's input selects and the fabric's
broadcast logic stand between regions, and the fabric's and collector's
registers and 15 clock leaf buffers meet. An 8 x 16 um window there held
68.9 um2 of cells (54%), and 294 of the 469 nets with a guide in the
tightest gcells have a pin there, so the demand is mostly local. The
placement density of the top was lowered to spread that edge. The following
table gives the trials, each built from the top's first global placement on
the same partition views.

===========================================  =============  ============
Setting                                      before repair  after repair
===========================================  =============  ============
density 0.50 (release 1.2)                   103%           106%
density 0.45                                 106%           105%
density 0.40                                 97%            97%
density 0.35                                 95%            95%
density 0.50, one site of padding each side  100%           98%
region density 0.30 (regions wider)          115%           140%
===========================================  =============  ============

Wider regions pushed the column 3 region west and moved the spot to
x = 403 um. Density 0.35 was taken first. Built again on the partitions of
run r28, with their spare cells and setup margin and with the top's own
spare clusters, the spot read 99% and 100% at 0.35, and 96% and 95% at
0.30, which is taken (``PLACE_DENSITY`` in ``flow/steatite_gap.mk``). One
site of padding stopped in detailed placement there. The top's cells stand
only in the spine and the edge channels, so nothing else moves far. The
derivative's top shares the base top's settings.

3. The derivative's partition: the crossing over the lower half
===============================================================

The derivative's partition had no crosstalk buffers. Its tightest gcells,
(106.0, 67.3) and (107.2, 67.3) um at 112% and 111%, lie over the north end
of the lower ring half, which stood flush with the north edge. The memory
blocks M1 to M4, and the wires from the record former to the corner half's
pins cross it on M6 alone: the guides over its north end held 57 long M6
segments against 13 on M4 and 5 on M2. Both halves now stand 3 um below the
north edge (``MEMORY_PLACEMENT`` in ``flow/gap_port_split.mk`` gives the drop,
``flow/macros.tcl`` places them and keeps the channel free of cells), which
opens M2 and M4 over the lower half. The tightest gcell then reads 100% and
99%, at (106.0, 63.8) um. A drop of 6 um stopped in detailed placement
(DPL-0033, taps in the blocked rows) and was not pursued. The base partition
keeps its memories flush with the edge.

4. Results
==========

The following table gives the tightest gcell of each level at global route,
before and after the repair that follows it, and the violations of the first
round of detailed routing, for the release 1.2 layouts and for the layouts
of this release (spare cells, setup margin and these fixes). Every layout
routed with no violation left.

==========================  ===================  ===================  =======================
Level                       r25                  release 1.3          first round, r25 to 1.3
==========================  ===================  ===================  =======================
steatite_gap                99% / 137%           96% / 95%            1,940 to 491
steatite_gap_split          102% / 112%          93% / 95%            638 to 608
gap_port_split              112% / 111%          99% / 95%            1,423 to 1,439
gap_port                    73% / 72%            74% / 70%            unchanged
==========================  ===================  ===================  =======================

The congestion maps of both tops, before and after, are drawn from the
routing guides by ``flow/congestion_map.py`` (``make congestion-map``). Each
window of 2.28 um shows the demand of the fullest of M4 to M7 against its
tracks, blue to red at 100%, white above it. The maps read higher than the
tool's figure at the spot (160% before, 84% after in the base top), since
they do not count the tracks that detailed routing can add by jogs.

.. image:: images/r30_steatite_gap_before.png
.. image:: images/r30_steatite_gap_after.png
.. image:: images/r30_steatite_gap_split_before.png
.. image:: images/r30_steatite_gap_split_after.png

Sign-off timing of the base top on the release 1.2 partition views
(``signoff run signoff/steatite_gap.toml --only timing``) passed every item.
Setup rose from +91.8 to +109.2 ps at SS, and hold fell from +15.0 to
+6.8 ps at FF. The worst hold paths then ran from the relay stations of the
east column (links 3 and 7) into the collector, which the crosstalk buffers
had slowed by chance. On the partitions of release 1.3 the top reads +97.2
ps of setup and +10.4 ps of hold, and the derivative's top +111.6 and
+10.6 ps (run r28's ``--record`` runs).

5. Not checked here
===================

Only timing was signed off here. The full sign-off of every level is that
of the release (run r33). The maps were not drawn for the partitions, where
the guides of pin access dominate a window and the picture says little
beside the tool's figure.
