.. ------------------------------------------------------------------
.. r15_handoff.rst
.. Hand-off views of the base revision
.. ------------------------------------------------------------------

##################################
r15: hand-off of the base revision
##################################

The hand-off views of the base revision were made with ``make handoff
THREADS=1 -j3`` into ``build/handoff/base/``, in 25 s (35 s with ``-j1`` and
three threads). The command read the signed-off partition of run r09 and the
top of run r16, whose files began with the following checksums.

=======================================  ==============  ==============
File                                     Partition       Top
=======================================  ==============  ==============
``6_final.odb``                          97df9b7faa5f    7ec83b9dd668
``final.v``                              0a2e46c70634    e6b294a9ac82
``final.gds``                            a2157142daf8    d0c4df88b23f
``gap_port.lef``                         a20e25fdba0e
``power_sources.toml``                                   8760d56704ca
=======================================  ==============  ==============

The first extraction read the platform's ``setRC.tcl`` before
``extract_parasitics``, as ``checks/extract.tcl`` does. Its ``set_layer_rc``
lines set the cut resistances of the technology to a thousandth (V1 from
17.2 to 0.0172 ohm), and the written SPEF carried them. The top then read
+55.9 ps of setup slack at SS, against +41.6 ps in the sign-off run on the
same layout, whose extraction keeps the technology's values. Without
``setRC.tcl`` the hand-off reads +44.9 ps. An extraction with
``-for_timing``, as in the flow's final stage and the partition's timing
views, is not affected and also reads +44.9 ps. The SPEF of
``checks/extract.tcl``, which feeds the flat timing and clock checks, read
+55.9 ps on this layout and was not changed here.

=========================================  ============  ============  ============
Worst slack (ps)                           Setup, SS     Hold, FF      Sign-off
=========================================  ============  ============  ============
partition, with ``setRC.tcl``              +38.9         +8.4
partition, hand-off                        +35.3         +9.2          +40.9, +9.1 (r09)
top, with ``setRC.tcl``                    +55.9         +5.0
top, hand-off                              +44.9         +6.4          +41.6, +7.8
=========================================  ============  ============  ============

The top's sign-off figures are those of the sign-off timing files written
on the r16 layout while this run was made. The remaining difference is the
extractor, whose wire capacitance is 11% (partition) and 6% (top) above
sign-off's. The SDC files written by the timer were read back on the same
layout and SPEF, and gave the same setup and hold slack at SS and the same
hold slack at FF.

Lines of the timing summaries, mode ``func``:

.. code-block:: text

   gap_port base, mode func, corner slow, extracted parasitics, 5% OCV (times in ps)
     setup  worst slack     35.3   total negative       0.0   endpoints failing 0
     clock clk      registers   4325 at  159.6 to  182.3 (mean 169.1, skew 22.7)
   steatite_gap base, mode func, corner slow, extracted parasitics, 5% OCV (times in ps)
     setup  worst slack     44.9   total negative       0.0   endpoints failing 0
     clock clk      registers   3413 at  370.7 to  415.0 (mean 390.7, skew 44.3)
     clock clk      partition clock pins 8 at 201.9 to 203.2
   steatite_gap base, mode func, corner fast, extracted parasitics, 5% OCV (times in ps)
     hold   worst slack      6.4   total negative       0.0   endpoints failing 0

Static drop at TT, default activity:

.. code-block:: text

   gap_port base, static IR drop at typical
     VDD  fed at its top straps     worst  4.10 mV (0.59%, limit 1.0%), average 0.30 mV
     VSS  fed at its top straps     worst  3.73 mV (0.53%, limit 1.0%), average 0.30 mV
   steatite_gap base, static IR drop at typical
     VDD  fed at 450 bump points    worst  7.01 mV (1.00%, limit 2.0%), average 1.51 mV
     VSS  fed at 360 bump points    worst 11.40 mV (1.63%, limit 2.0%), average 2.27 mV

Threshold flavours over the top and its eight partitions:

.. code-block:: text

     Flavour     Cells   Share   Area (um2)   Share
     LVT        50,533   27.4%     15,302.4   55.5%
     RVT       122,215   66.4%     11,137.8   40.4%
     SLVT       11,376    6.2%      1,111.4    4.0%
     total     184,124  100.0%     27,551.5  100.0%

``make handoff-all`` made the base revision and stopped both ECO revisions at
the partition, as it must, with the list of missing views, while their
layouts were still being made. Once ``build/gap_port_eco_a/`` and the top
GDS in ``build/steatite_gap_eco_a/`` were complete, ``make handoff
REVISION=eco_a`` made that revision in 25 s, with the abstract equal to the
base's. Its partition read +33.9 ps of setup slack at SS and +9.2 ps of hold
slack at FF, and its top +45.0 ps and +6.4 ps. These figures stand for the
ECO layout as this run read it, before its own sign-off. ``eco_b`` still
lacked its abstract and timing views and was not handed off.

Not checked by this run: timing at TT, a drop with the workload's activity,
and DRC or LVS of the copied GDS, which are sign-off's.
