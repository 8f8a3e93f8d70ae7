.. ------------------------------------------------------------------
.. r12_tests.rst
.. Tests for the surviving mutants and the wide-read proof
.. ------------------------------------------------------------------

##########################################
r12: tests for surviving mutants, R7 proof
##########################################

The sign-off runs of r09 and r11 left six survivors in the partition's draw of
mutants and five in the top's. The RTL stayed frozen, and only the testbench, one case and a new
project check were changed. Each survivor was repeated with its run command
and traced through the RTL.

Two survivors were real gaps in the tests. A mutant that left the increment of
bin 33 of the partition uncleared by a reset passed, because no run held an
increment of that bin when ``rst_n`` fell. ``core_reset`` now bins the gaps of
every port into a bin of its own, 48 octets each and one per cycle, writes both
clears and then pulses ``rst_n`` in that traffic, and requires the bin to equal
GAPS after the clears and to be empty after the reset, over six rounds that
cover bins 0 to 47. A mutant that held the first stage of the register port's
reset synchronizer at 1 released the register side one ``reg_clk`` cycle early,
which the old bound of 30 cycles missed. ``reg_reset`` now drives a request
through the reset on the falling edge of ``reg_clk`` and requires its
acknowledge no sooner than 32.5 cycles plus an ordinary top access after the
pin rises. It came at 190.0 ns against 185.0 ns with the mutant.

.. code-block:: text

   ERROR  71893813  port 5 bin 33 holds 1 after a core reset in traffic
   ERROR  1606313  request taken 185.0 ns after the register reset, an
          ordinary access takes 25.0 ns

The other survivors of seed 1 change no output of the top under the
specification's resets, or need more events than a run can hold. The design
review, section 4, lists each with its reason. The draw of seed 2 showed two
more real gaps. A mutant that let bit 12 of a wide frame span leak into the
next slot needs a span with bit 12 set, and the longest frame in a train was
65,600 octets (bit 12 clear). The ``errors`` case now has trains on port 3 with
frames of about 8,000 and 65,200 octets, the terminate in each block and two
frames of length 0 behind it. A mutant that turned the core's acknowledge into
a one-cycle pulse repeated accesses until the register side caught one, which
only made them slower. ``reg_reset`` now times four top accesses at four phases
of ``clk`` and requires the same length for all.

Finding R7 had no test of a carry out of bit 31. The project check
``check-read-snapshot`` proves the snapshot rule on the RTL with property
directed reachability (ABC's ``pdr``) from any counter and bin value, in about
75 s, and fails on a register block that reads high words live.

.. code-block:: text

   pass  snapshot/counters/proof: low and high word of counters always form
         one value, from any start state
   pass  snapshot/counters/reach: a carry into the upper word of counters
         between the two reads is reached in cycle 7
   pass  snapshot/bins/proof: low and high word of bins always form one value,
         from any start state
   pass  snapshot/bins/reach: a carry into the upper word of bins between the
         two reads is reached in cycle 12
   pass  check-read-snapshot-bad: fails on its bad input, as it must

The following table gives the mutants caught before and after, from the
sign-off command's function checks. The first draw of seed 2 ran with the new
reset and hold-off checks only.

=====================  ============  ============  ============  ============
Level, draw            seed 1, r09   seed 1, now   seed 2,       seed 2, now
                       and r11                     first
=====================  ============  ============  ============  ============
gap_port, all          27 of 30      28 of 30      27 of 30      28 of 30
gap_port, control      17 of 20      17 of 20      19 of 20      19 of 20
steatite_gap, all      26 of 30      27 of 30      26 of 30      27 of 30
steatite_gap, control  19 of 20      19 of 20      17 of 20      17 of 20
=====================  ============  ============  ============  ============

The runs were ``signoff run signoff/gap_port.toml --only
design,bench,coverage,mutants --out build/tst/gp -j 4`` and the same for
``signoff/steatite_gap.toml`` into ``build/tst/top``, and the draws of seed 2
with ``--only design,bench,mutants --seed 2`` into ``build/tst/gp_seed2`` and
``build/tst/top_seed2``. All four gave SIGNOFF PARTIAL with every check that
ran passed. Line and branch coverage stayed at 99.7% and 98.5% for the
partition and 99.8% and 98.5% for the top. The simulation time of all twelve
runs was 15.2 s at the partition and 11.1 s at the top, against 18.0 s and
14.5 s in r09 and r11, with other work on the machine in both.

Not checked here: gate-level simulation of the new runs (``gatesim``), which
the next full sign-off runs. The ECO case sets were not regenerated from the
changed ``errors`` case. Of the seed-2 survivors, the mutants that keep one
bin's increment or pre-count through a clear stay uncaught, since the rounds
cover 48 of the 384 pairs of port and bin.
