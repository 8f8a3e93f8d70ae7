.. ------------------------------------------------------------------
.. r26_eco_a_mixed.rst
.. The mixed run restored to the ECO A bench
.. ------------------------------------------------------------------

###########################
r26: the mixed run of ECO A
###########################

The ECO A bench ran its directed case in place of the mixed case. Its
design patch gave the run ``+test=mixed`` the directed case alone
(``+case=directed``), so the frames of 64 to 1,518 octets, the
``pcs_valid`` outages and the closes at IDLE_LIMIT of the mixed case never
ran under ECO A. A revision's
bench may change the expected results of a run but must keep the run, and
the sign-off command accepts at most twelve runs. Since run r22 a run can
name several cases, which the testbench runs in turn from both resets.

1. Changes
==========

The ECO A cases script also writes ``tests/cases/eco_a/mixed`` from the
model under ECO A's rule. Its stimulus is a link to the base case's. Every
frame of the case is 64 octets or longer, so ECO A's rule never applies and
the expected records, counters and bins equal the base case's, with 103
records in 2,026 cycles and none dropped.

.. code-block:: text

   mixed          2026 cycles    256 trailing    103 records     0 dropped

Both ECO A design descriptions now give the run the directed case
followed by the mixed case. ECO A keeps every run of the base design and
stays at twelve runs (design review, section 2).

.. code-block:: text

   +test=mixed +cases=tests/cases/eco_a +case=directed,mixed

2. Results
==========

The benches were run with ``signoff run CONFIG --only design,bench`` into
folders of their own, the partition and the top side by side with three
jobs each. Both passed, and the run ``mixed`` took both cases in turn. Its
last lines below are those of the top.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 78 s
   SIGNOFF PARTIAL gap_port_eco_a (not signed off): 2 passed; ...
   PASS  bench        16 of 16 items passed, 80 s
   SIGNOFF PARTIAL steatite_gap_eco_a (not signed off): 2 passed; ...

   run mixed at 0.952 ns
   case mixed from reset
   record latency 8 to 8 cycles over 62 records without contention
   run mixed: 0 errors at 120397060
   BENCH PASS

The 62 records without contention are the 15 of the directed case and the
47 of the mixed case, as in the base design's run of the mixed case. ``make
check-cases`` found every committed case, ``tests/cases/eco_a/mixed``
included, equal to a new draw of its generator.

The mutants of both ECO A levels were drawn again with ``signoff run CONFIG
--only design,bench,coverage,mutants -j 4``, the two levels side by side.
The RTL is unchanged, so each draw is that of r21, and every mutant keeps
its verdict of r21. No survivor is new.

.. code-block:: text

   gap_port_eco_a
   PASS  mutants      2 of 2 items passed, 548 s
   all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

   steatite_gap_eco_a
   PASS  mutants      2 of 2 items passed, 984 s
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 3 set aside)

The survivors of the partition are ``bin_decoder.sv:23`` in the third
decoder, ``gap_histogram.sv:238`` and ``:207``, ``port_registers.sv:193``
and ``frame_tracker.sv:351``, all equivalent. Those of the top are
``boundary_encoder.sv:182``, which is equivalent, and ``record_former.sv:93``
and ``hist_sram.sv:31``, which need more events than a run holds and are
caught by ``make check-mutant-tests`` (design review, section 4).

The following table gives the figures of ECO A before and after. Before is
the release run r21, read from its reports.

===============================================  ==============  ==============
Figure                                           r21             r26
===============================================  ==============  ==============
runs of the ECO A bench                          12              12
mixed case among them                            no              yes
simulated time of the run ``mixed``              59.1 us         120.4 us
ECO A top, mutants caught, all / control         27/30, 20/20    27/30, 20/20
ECO A top, line / branch coverage                99.3% / 98.5%   99.3% / 98.5%
ECO A partition, mutants caught, all / control   28/30, 17/20    28/30, 17/20
ECO A partition, line / branch coverage          99.2% / 98.5%   99.2% / 98.5%
===============================================  ==============  ==============

3. Not run
==========

The check ``lock`` was left out, since it cannot reach its reference from
this checkout. Gate-level simulation, the layout checks and a release run
of either ECO A configuration were not run, and ``runs/signoff.csv`` was
not written. The benches of the base design and of ECO B were not run
again, because none of their files changed.
