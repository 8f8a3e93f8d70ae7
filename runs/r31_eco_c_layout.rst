.. ------------------------------------------------------------------
.. r31_eco_c_layout.rst
.. ECO C wired in metal on the spare cells
.. ------------------------------------------------------------------

########################################
r31: ECO C in metal on the spare cells
########################################

ECO C counts a frame as long when it is longer than 1,522 octets instead
of 1,518, so that a tagged frame of the Ethernet maximum no longer counts.
Each of the three slots of ``gap_measure`` compares ``slot_length`` with
the limit. With the prefix ``len[15:5]`` at 47 the old compare takes the
low term ``len[4] | len[3]&len[2]&len[1]&len[0]`` and the new one
``len[4] & (len[3] | len[2] | len[1]&len[0])``. The revision is metal
only: it was made from the routed base partition with its spare clusters
(run r28), and adds, removes, moves or resizes no cell.

The run was ``make eco REVISION=eco_c`` with four threads, on the patched
sources of the revision. From a clean folder it took about two minutes,
30 s of them in the mapping, and a second run gave the same connections
and the same final DEF byte for byte.

1. Mapping
==========

``flow/eco_spare_map.py`` traces the cone of the two
``count_long_frames`` registers back to registers and ties. Its gates
that read the bits of one 16-bit group of ``slot_length`` alone form the
compare of that slot. Synthesis had folded the low term into an AO331
with ``len[9:5]``, so no base net carries the old term. For each pin, pin
pair and net of a compare the mapping simulates the cone with that place
at 0 and at 1 and reads, from the netlist of the patched RTL, the
function that the place must take and where it does not matter. Only
places whose new function leaves every other reader of the base alone are
kept. The fewest spare gates for the function are found by Z3 over the
compare's own nets, buffered and inverted copies of its bits elsewhere in
the partition, and the ties, with each kind limited to the free spares
within 20 um of the place.

In every slot the place taken was the pair of pins B2 and B3 of the
AO331, which take the complement of the new low term. In slots 1 and 2
two OAI21 spares build it, the first ``len[2] | len[1]&len[0]``, the
second ``!(len[4] & (len[3] | first))``. Two gates would serve slot 0 as
well, but only with a load on the complement of ``len[0]``, which has
+115 ps of slack in the base. Slot 0 therefore takes three: an OAI22
that gives ``len[3] | len[2]`` where ``len[4]`` is set, a NOR2 that gives
``len[4] & len[1]``, and an AOI22 that joins them with ``len[0]`` and
``len[4]``.

The following table gives the spares of each slot. Bits are numbered as
in ``slot_length``, 16 to a slot, and an exclamation mark stands for a
bit's complement, which the scan flops give at QN.

======  ==========================  ===================  ===================================================
Slot    Spare                       Gate                 Inputs
======  ==========================  ===================  ===================================================
0       ``spare_g12_oai22_0``       OAI22, first         !len[4], !len[2], !len[3], len[2] (``_08116_``)
0       ``spare_g12_nor2_0``        NOR2, second         !len[4], !len[1] (``net3132``)
0       ``spare_g12_aoi22_0``       AOI22, to B2 and B3  len[0] (``_08102_``), second, len[4] (``_08129_``), first
1       ``spare_g12_oai21_0``       OAI21, first         !len[17], !len[16] (``net3712``), !len[19]
1       ``spare_g12_oai21_1``       OAI21, to B2 and B3  first, len[18] (``_08115_``), len[20] (``_08130_``)
2       ``spare_length1_oai21_0``   OAI21, first         !len[33], !len[32], !len[34]
2       ``spare_length1_oai21_1``   OAI21, to B2 and B3  first, len[35] (``_08124_``), len[36] (``_14880_``)
======  ==========================  ===================  ===================================================

Each slot's cone was then simulated at all 131,072 values of its 16 bits
and its valid bit, under 512 settings of the cone's other inputs: the
other two slots at lengths around 1,519 and 1,523, at 0, 1 and 65,535, or
at random, and the reset at random. The patched cone equals the netlist
of the patched RTL at every point, and its registers' inputs change at a
length of 1,523 where the base's change at 1,519.

.. code-block:: text

   slot 0: 131072 values of 17 inputs x 512 settings of the rest, 67108864 points;
           4326308 differ from the base, 0 from the new netlist
           the registers' inputs change at [1519] in the base, [1523] in the new netlist and [1523] patched
   check passed

The first mapping had only the compare's own nets and the QN outputs, and
took 3, 3 and 4 gates. Its extra load on ``slot_length[17]``, whose scan
flop drives the worst path of the partition to ``tail_octets``, took the
flow's worst setup slack from +81.9 to +74.0 ps. With the copies of the
bits two gates serve a slot. A circuit that loads a net under the load
guard of the ECO patch, 140 ps, now gives way to one with a gate more that
does not, and wire added to such a net counts four times in the choice
of spares. The copies of ``len[17]``, ``len[32]`` and ``len[33]`` have
as little slack as the flops themselves, so slots 1 and 2 still load
such nets, one in slot 1 and two in slot 2.

2. Layout
=========

``flow/eco_spare.tcl`` applies the 35 pin edits to the base's
``6_final.odb``, with each spare's dont_touch lifted for its own edits,
and the 29 nets with loads reroute globally in an incremental session. The
first detailed route, with the project's plain route stage, left no
violation but also moved the pin access of two nets that the patch did not
touch, ``_01529_`` and ``_01546_``, both at the AO331 of slot 0.
``flow/eco_spare_route.tcl`` therefore holds every other routed net
within 10 um of a touched cell during the route: each held wire is
detached, drawn again as special wiring, and attached again unchanged
afterwards. It held 3,626 nets, and the route and the router's check of
the whole layout afterwards found no violation. The base's fill stays,
since the route needed none of it removed.

The following table gives the counts against the base's final DEF, with
fill, taps and memories in.

=====================================  ==========
Count                                  ``eco_c``
=====================================  ==========
cells of the base, fill included       179,931
cells added                            0
cells moved                            0
cells removed                          0
cells resized                          0
pins reconnected                       35
nets touched and rerouted              32
other nets rerouted                    0
=====================================  ==========

The three OR4 gates of the old low term, one a slot, now drive nothing
and stay in place. The ties of the two clusters released the 22 inputs of
the seven spares and keep those of the others.

3. Timing and limits
====================

The following table gives the slack and limits before and after, setup at
SS and hold at FF on extracted wires.

==========================================  ==========  ==========
Figure                                      base        ``eco_c``
==========================================  ==========  ==========
setup, flow's final report                  +81.9 ps    +78.3 ps
hold, flow's final report                   +9.4 ps     +9.4 ps
setup, sign-off                             +86.8 ps    +82.8 ps
hold, sign-off                              +9.3 ps     +9.3 ps
worst slew of a touched net (SS)                        111.7 ps
longest net of a spare                                  9.5 um
most loads of a touched net (a tie)                     17
==========================================  ==========  ==========

After the patch the worst path runs from ``slot_length[17]`` to
``tail_octets[15]``, at +78.3 ps, where the base's was the bin decoders'
path at +81.9 ps. Every path through a spare has more than +479 ps of
setup and +90 ps of hold slack. The check
of the touched nets found no transition, fanout, load or slack fault, nor
any in the rest of the partition.

4. Equivalence and sign-off
===========================

``make eco-equiv`` proved the routed netlist of the revision equal to its
patched RTL.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
   equivalence of eco_c: eqcheck exit 0

The revision's sign-off configuration was run with ``--only
frozen,equiv,timing,routing``. Every group run passed, and ``frozen``
found no change of the base's layers.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 42 s
   PASS  frozen       6 of 6 items passed, 47 s
   PASS  electrical   19 of 19 items passed, 50 s
   PASS  slack        36 of 36 items passed, 50 s
   PASS  routing      6 of 6 items passed, 106 s
   figures: setup_slack_ns=0.082836 hold_slack_ns=0.009307
   SIGNOFF PARTIAL gap_port_eco_c (not signed off): 11 passed; not run: lock, design, ...

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32

5. Checks on bad inputs
=======================

Each check of the stage was seen to fail once on a bad input.

- The mapping's check, given the revision's connections with one input
  of slot 0 moved from ``!len[3]`` to ``!len[2]``, failed at 798 points,
  with the inputs of slot 0's registers changing at 1,523, 1,528 and
  1,531.
- The change report in metal-only mode, given the final DEFs of the base
  and of ECO A of release 1.1, failed with 228 cells added, 335 removed
  and 91 resized, fill included, and 145 nets rerouted that it was not
  told of.
- The check of the touched nets, with the data transition limit lowered
  from 160 to 60 ps, failed with 12 faults.
- The equivalence job of the revision, given the base's netlist in place
  of the revision's, ended with exit 2 (no answer), which fails.

6. Not checked
==============

The top of the revision was not signed off. Its GDS merges the revision's
partition into the base top built on the spare partition, whose detailed
route did not close at the east end of the spine (run r28). The whole
sign-off of the partition, with its bench, DRC and LVS, was not run, and
neither were the revision's bench and its cases.
