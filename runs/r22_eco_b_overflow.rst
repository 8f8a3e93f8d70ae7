.. ------------------------------------------------------------------
.. r22_eco_b_overflow.rst
.. The overflow run restored to the ECO B bench
.. ------------------------------------------------------------------

##############################
r22: the overflow run of ECO B
##############################

The ECO B bench had run its directed case in place of ``overflow``, so the
ECO B revision never filled a record ring, and the mutant at
``record_collector.sv:111`` survived the release draw of the ECO B top
(run r18, and again in r21) for that reason alone. A revision's bench may
change the expected results of a run but must keep the run. The sign-off
command accepts at most twelve runs, and a thirteenth failed its ``design``
check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/runs: 13 runs (at most 12)

1. Changes
==========

A run of the testbench can now name several cases in ``+case``, separated
by commas, which it runs in turn, each from both resets as after power-up.
The base runs name one case each. Their logs from the partition's bench,
run before and after the change, are the same byte for byte except for the
source line of ``$finish`` and the wall time.

The ECO B cases script also writes ``tests/cases/eco_b/overflow`` from the
model under ECO B's rule. Its stimulus is a link to the base case's. The
case keeps HIST_SHIFT at 0, where ECO B's rule is that of the base design,
so its records, counters and bins equal the base case's: 262 records
delivered and 158 dropped. Both ECO B design descriptions now run
``overflow`` with the ECO B cases, and ``mixed`` runs the directed case of
ECO B followed by the mixed case. ECO B keeps every run of the base design
(design review, section 2).

2. Results
==========

The benches were run with ``signoff run CONFIG --only design,bench`` into
folders of their own, two at a time with two jobs each. The lines below are
those of the ECO B partition and top, then of the base partition and the
ECO A partition.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 62 s
   SIGNOFF PARTIAL gap_port_eco_b (not signed off): 2 passed; ...
   PASS  bench        16 of 16 items passed, 60 s
   SIGNOFF PARTIAL steatite_gap_eco_b (not signed off): 2 passed; ...
   PASS  bench        15 of 15 items passed, 61 s
   SIGNOFF PARTIAL gap_port (not signed off): 2 passed; ...
   PASS  bench        15 of 15 items passed, 58 s
   SIGNOFF PARTIAL gap_port_eco_a (not signed off): 2 passed; ...

The benches of the base top and the ECO A top were also run after the
change and passed, and the base top's logs equal those from before it in
the same way as the partition's. ``make check-cases`` found every committed
case, ``tests/cases/eco_b/overflow`` included, equal to a new draw of its
generator.

The mutants of the ECO B top were drawn again with ``signoff run
signoff/steatite_gap_eco_b.toml --only design,bench,coverage,mutants -j 4``.
The RTL is unchanged, so the draw is that of r21. The run ``overflow``
caught ``record_collector.sv:111``.

.. code-block:: text

   11:9,all,caught,"test=overflow,cases=eco_b",.../record_collector.sv:111: '!rec_valid' stuck at 0,
      in the logic of u_record_collector.output_free
   PASS  mutants      2 of 2 items passed, 732 s
   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The three survivors left are ``boundary_encoder.sv:182``, which is
equivalent, and ``record_former.sv:93`` and ``hist_sram.sv:31``, which need
more events than a run holds and are caught by ``make check-mutant-tests``
(design review, section 4).

The same run on the ECO B partition (``signoff/gap_port_eco_b.toml``) drew
the mutants of r21 and gave the same score. Its four survivors,
``gap_histogram.sv:238`` and ``:207``, ``port_registers.sv:193`` and
``frame_tracker.sv:351``, are equivalent (design review, section 4). The
collector lies outside the partition, so its mutant is not drawn there. The
report names ``overflow`` as the catching run for 21 of the 46 mutants
caught.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 487 s
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The following table gives the figures of ECO B before and after. Before is
the release run r21, read from its reports.

==============================================  ==============  ==============
Figure                                          r21             r22
==============================================  ==============  ==============
runs of the ECO B bench                         12              12
``overflow`` among them                         no              yes
ECO B top, mutants caught, all / control        26/30, 20/20    27/30, 20/20
ECO B top, line / branch coverage               100% / 98.9%    100% / 98.9%
ECO B partition, mutants caught, all / control  29/30, 17/20    29/30, 17/20
ECO B partition, line / branch coverage         100% / 99.0%    100% / 99.0%
==============================================  ==============  ==============

3. Not run
==========

The check ``lock`` was left out, since it cannot reach its reference from
this checkout. Gate-level simulation, the layout checks and a release run
of either ECO B configuration were not run, and ``runs/signoff.csv`` was
not written. The run set of ECO A still lacks the mixed case.
