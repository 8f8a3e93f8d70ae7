.. ------------------------------------------------------------------
.. r14_eco_b.rst
.. ECO B patched into the routed partition
.. ------------------------------------------------------------------

##################################
r14: ECO B on the routed partition
##################################

ECO B rounds the deviation to nearest before binning (specification,
section 8.2). The RTL patch keeps the base decoder and adds the highest bit
shifted out, d[s-1] for s above 0, to the bin below the last. This equals
the rule of the specification: for d of 0 or more, (d + 2^(s-1)) >> s is
(d >> s) + d[s-1], the sum stays in range below the last bin, and a
negative d rounds to 0 at most. It matched the rule on 2,000,000 random
gaps, nominals and shifts for ``BINS`` of 32, 64 and 128, and on every
gap and nominal within 300 of 0 and of 65535 at every shift.

The revision was made from ``build/gap_port/6_final.odb`` by
``make eco REVISION=eco_b``. Of the 21 bin index registers, 18 change (bit
6 stays 0 at 64 bins). At 16 of them the patch moves the shifted-bit input
of the base decoder's final gate onto a new net, in 14 of them an XOR of
that bit with a term of the resynthesized netlist that acts as the carry of
the rounding. The late clamp and sign terms then reach each register
through the base gate as before. Two bits take the new netlist's function
at their D input.

.. code-block:: text

   _29657_/A2 on _17153_ takes _17153_ xor _17284_ of the new netlist
   _17178_ (1 loads) takes _17286_ of the new netlist
   pass: 80 of 297 cells added or moved
   equivalence of eco_b: passed

Written as r = d + 2^(s-1) with an 18-bit compare, the resynthesized
decoder shared no logic with the base one, and the patch would have copied
420 cells. In the form above, the first layout copied the decoders' final
gates (123 cells) behind the base's late clamp term and missed setup by
66 ps. Moving the shifted bit at the base's final gate onto the XOR brought
the miss to 28 ps. The rest came from loads. The carry of the rounding
reused the base subtractor's carry nets, and one extra load on each slowed
its ripple by 63 ps in all. The patch now prices a new load on a base net
with less than 80 ps of slack, so those carries are built from copied
logic.

The following table gives the counts, with fill, taps and memories left
out of the 19,818 base cells.

=====================================  ==========
Count                                  ``eco_b``
=====================================  ==========
cells added                            80
cells moved                            0
cells removed                          2
cells resized                          0
pins moved onto new nets               18
limit on added and moved, 1.5%         297
=====================================  ==========

The following table gives the setup slack at SS on the extracted layouts
before and after the patch.

==========================================  ==========  ==========
Paths                                       base        ``eco_b``
==========================================  ==========  ==========
deviation to bin index                      +40.5 ps    +25.5 ps
train-state loop (``u_train_tracker``)      +209.1 ps   +209.1 ps
stage 6 train pieces (``u_gap_measure``)    +35.3 ps    +35.3 ps
whole partition, flow's final report        +35.3 ps    +25.5 ps
whole partition, sign-off                   +40.9 ps    +31.6 ps
hold, sign-off (FF)                         +9.1 ps     +9.1 ps
==========================================  ==========  ==========

The sign-off run (``signoff run signoff/gap_port_eco_b.toml --record``)
gave SIGNOFF PASS and wrote the revision's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 76 s
           note: placement: frozen.except allows 2 changes
   PASS  slack        36 of 36 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  drc          3 of 3 items passed, 909 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gap_port_eco_b: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The top of this revision was not signed off in this run. Its GDS was merged
from the top's routed layout and the revision's partition GDS.
