.. ------------------------------------------------------------------
.. r13_eco_a.rst
.. ECO A patched into the routed partition
.. ------------------------------------------------------------------

##################################
r13: ECO A on the routed partition
##################################

ECO A makes a frame shorter than 64 octets end the open train
(specification, section 8.1). The RTL patch compares each slot's length
with 64 in stage 5 of ``gap_measure``, ahead of the train-state loop. A
short frame clears its own join and the join of the frame after it, and a
short last frame of the cycle raises ``close_end``. The prefix and tail
selects and the loop in ``train_tracker`` keep their logic, so the loop
itself does not change and its reserve of 10% of the period is not used.

The revision was made from ``build/gap_port/6_final.odb`` by
``make eco REVISION=eco_a``. The patched RTL was synthesized with the base
script, and the patch was found by simulating both netlists on shared
random words. It gives four base nets a new function: two select nets take
the new select of the resynthesized netlist or a one-gate combination of
their own function with it, and the nets in front of ``first_joins`` and
``close_end`` take an AND and an OR term of the short-frame compare. The other 165 changed
registers follow from those nets through base logic that stays in place.

.. code-block:: text

   base nets given a new function  4
     _13263_ (6 loads) takes _13190_ of the new netlist
     _13280_ (3 loads) takes _13280_ or _05679_ of the new netlist
     _17242_ (1 loads) takes _17242_ and not _05674_ of the new netlist
     _17306_ (1 loads) takes _17306_ or not _17425_ of the new netlist
   pass: 42 of 297 cells added or moved
   equivalence of eco_a: passed

The first patch of this kind reused the base's short-frame logic, which
fed only the counters and arrived at 483 ps, and missed setup by 38 ps on
``tail_duration[24]``. The patch now weighs each reuse against a copy by
the arrival that the base layout gives, so the compare is copied afresh
from the ``slot_length`` registers and the worst path is the base's own
again.

The following table gives the counts, with fill, taps and memories left
out of the 19,818 base cells.

=====================================  ==========
Count                                  ``eco_a``
=====================================  ==========
cells added                            42
cells moved                            0
cells removed                          4
cells resized                          0
pins moved onto new nets               11
limit on added and moved, 1.5%         297
=====================================  ==========

The following table gives the setup slack at SS on the extracted layouts
before and after the patch.

==========================================  ==========  ==========
Paths                                       base        ``eco_a``
==========================================  ==========  ==========
train-state loop (``u_train_tracker``)      +209.1 ps   +209.1 ps
stage 6 train pieces (``u_gap_measure``)    +35.3 ps    +34.3 ps
deviation to bin index                      +40.5 ps    +40.5 ps
whole partition, flow's final report        +35.3 ps    +34.3 ps
whole partition, sign-off                   +40.9 ps    +40.0 ps
hold, sign-off (FF)                         +9.1 ps     +9.1 ps
==========================================  ==========  ==========

The first sign-off run (``signoff run signoff/gap_port_eco_a.toml``)
passed 29 checks, frozen included, and failed only ``record``, because
``runs/signoff.csv`` had no row for the revision. The layout was then made
again from a clean folder, with the same DEF, and the run was repeated with
``--record``. It gave SIGNOFF PASS.

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gap_port_eco_a
   PASS  frozen       7 of 7 items passed, 83 s
           note: placement: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gap_port_eco_a: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

From a clean folder, ``make eco REVISION=eco_a`` took about 5 minutes, 3
of them in the search for the patch.

The top of this revision keeps its own routed layout, and its GDS was
merged with the revision's partition GDS. Its sign-off run, which read the
partition's run above for ``levels``, passed 26 checks, ``levels``,
``slack``, ``drc`` and ``lvs`` among them. It failed ``bench``,
``coverage``, ``mutants`` and ``gatesim`` on one bench run alone, and
``record`` for want of a row.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 375 s
           fail run/test=errors,cases=eco_a: BENCH FAIL, after: run errors
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL steatite_gap_eco_a (not signed off): 26 passed; failed:
   bench, coverage, mutants, gatesim, record

That run checks port 3 of the error case against expected counts that do
not belong to its stimulus (``FRAMES: read 137, expected 102``). The
stimulus of ``tests/cases/eco_a/errors`` is a link to that of the base error
case, which was generated again after the revision's expected results. The
case, not the layout, is to be mended, and the top run is to be repeated.
