.. ------------------------------------------------------------------
.. r27_split_mutants.rst
.. Mutant draws of seeds 5 and 6 on the split-ring derivative
.. ------------------------------------------------------------------

#########################################################
r27: mutant draws of seeds 5 and 6, split-ring derivative
#########################################################

The derivative ``split`` holds the base RTL with the two-half ring wrapper
under the names ``gap_port_split`` and ``steatite_gap_split``
(specification, section 10). Its mutants were drawn with seeds 5 and 6 at
both levels, and every survivor was given a unit test or a reason. The RTL
and the testbench stayed as they were. The draw of seed 5 at the partition
caught 25 of 30, below the 85% that the default draw must reach. A review
draw has no bar of its own, but each of its survivors is answered here.

1. Draws
========

Each draw ran ``signoff run CONFIG --only design,bench,mutants --seed N``
on the derivative's sources from ``make split-source``. The seed 5 draws
ran into ``build/so/gap_port_split_seed5`` and
``build/so/steatite_gap_split_seed5``, and the seed 6 draws one after the
other with two jobs into ``build/so_p6`` and ``build/so_t6``. The lines
below come from their reports.

.. code-block:: text

   gap_port_split, seed 5
   FAIL  mutants      1 of 2 items passed, 969 s
   all fail 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   steatite_gap_split, seed 5
   PASS  mutants      2 of 2 items passed, 2547 s
   all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

   gap_port_split, seed 6
   PASS  bench        15 of 15 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 672 s
   all 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   steatite_gap_split, seed 6
   PASS  bench        16 of 16 items passed, 227 s
   PASS  mutants      2 of 2 items passed, 1212 s
   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Six mutants fell into the ring wrapper. The bench caught five, and the
command set aside the sixth (``ring_sram_split.sv:47``, the lower half's
gate enable stuck at 1 at the upper half's enable pin) as a change of a
RAM's idle pins. The 20 survivors all lie in modules that the derivative
shares with the base design.

2. Unit tests
=============

Thirteen survivors need a state that a run of the bench does not reach in
its time, or an event order that its cases do not hold. Four of them were
already caught by the unit tests of run r19: bit 13 of ERROR_BLOCKS, bit 48
of a bin's read, the lost carry of the block count since the start, and
HIST_CLEAR_BUSY held by the last two stages of the round alone. Each got its
case in ``tests/cases/mutants``.

The port test now also runs the following, on the partition from the
simulator's unknown start:

* a frame of 2^24 octets at the head of a train of four, its terminate in
  each block of a cycle, where the record's duration must saturate;
* trains of six frames of 0 octets back to back, starting in each block;
* twelve aborts by a start, an idle or an error block, ahead of the first,
  second or third frame end of a cycle and in each block with no frame end
  after it, each of which must close the train before it with its record;
* the count of invalid cycles set 16 short of an IDLE_LIMIT of 0xC000 with
  the line stopped, and set past 0xFFFF after IDLE_LIMIT was lowered below
  a running count, which must not close the train;
* RING_DROPS set above 2^32 and read as low and high word.

The histogram test also checks the first bin decoder at every bit of the
deviation and every HIST_SHIFT, under HIST_NOMINAL 0 and 0x2AAA, and the
later decoders for gaps up to 48 octets. Each new case is caught by its own
FAIL line, and the clean RTL passes all 57 checks.

.. code-block:: text

   pass  limits/histogram: clean RTL passes 4 checks
   pass  limits/port: clean RTL passes 35 checks
   pass  mutant abort_last_block0: caught by port, train/abort6: IISTST STSTIS IIIIII: 0 records added, ...
   pass  mutant decoder_deviation_bit11: caught by histogram, decoder/first: 22 of 528 gaps in the wrong bin
   pass  mutant idle_count_bit14: caught by port, train/idle: 0 records added after the count passed 0xC000 ...
   pass  mutant idle_count_wrap: caught by port, train/idle_lowered: 1 records while the line stopped past ...
   pass  mutant joins_second_gap: caught by port, train/abort1: IISTST STSTIS TSSTII: ... 6 frames, expected 5
   pass  mutant prefix_close_set: caught by port, train/abort3: STSTST STSIST: ... 5 frames, expected 4
   pass  mutant slot_gap_valid_abort: caught by port, train/abort0: IISTST STSTIS TSTSST: ... 7 frames, expected 6
   pass  mutant snapshot_gate_test: caught by port, snapshot/counter: RING_DROPS set to 5a5a00000007 reads ...
   pass  mutant frame_span_over: caught by port, train/span3: terminate in block 3: ... duration 000328
   LIMITS PASS

The unit tests build the base partition, whose modules are the derivative's
but for the ring wrapper and the top's name, so each case puts its
survivor into the same source file that the draw mutated. The decoder case
changes every decoder, since the three share one module, and fails on the
first decoder's own check.

3. Reasons
==========

Seven survivors need no test. Four are equivalent: ``frame_end`` left out of
the reset, the count memory's write enable stuck at 1, ``absorb`` stuck at 1
in the octet overflow, and the classifier's ``valid_out`` set by the reset.
``rec_valid`` set by the reset is equivalent at the top. The clock inverted
at the gate of GAPS and ``!xack_sync`` stuck at 1 in the register port's
acceptance cannot be told apart within the specification. The first moves
the edge at which a read samples the counter, which the specification
leaves free, and the second matters only for a request that the
requester's protocol and the clock frequencies rule out. The design
review, section 4, gives each reason.

4. Results
==========

The following table gives each draw with its survivors and their fates.
The scores are those of the reports. They stay as they are, since the
unit tests lie outside the sign-off command's mutant check.

======================  ====  ============  ===============================================
Level                   Seed  Caught        Survivors and fate
======================  ====  ============  ===============================================
``gap_port_split``      5     25/30, 20/20  ``port_counters.sv:74``, ``clock_gate.sv:13``,
                                            ``frame_tracker.sv:342``,
                                            ``boundary_encoder.sv:140``,
                                            ``frame_tracker.sv:278``: unit tests
``steatite_gap_split``  5     26/30, 18/20  ``bin_decoder.sv:23``, ``frame_tracker.sv:107``,
                                            ``gap_measure.sv:72``,
                                            ``frame_tracker.sv:342``: unit tests;
                                            ``hist_sram.sv:18``: equivalent;
                                            ``reg_port.sv:91``: not distinguishable
``gap_port_split``      6     26/30, 19/20  ``hist_sram.sv:31``, ``frame_tracker.sv:305``,
                                            ``gap_histogram.sv:280``: unit tests;
                                            ``frame_tracker.sv:380``: equivalent;
                                            ``clock_gate.sv:13``: not distinguishable
``steatite_gap_split``  6     29/30, 17/20  ``boundary_encoder.sv:160``: unit test;
                                            ``train_tracker.sv:100``,
                                            ``lane_classifier.sv:66``: equivalent;
                                            ``record_ring.sv:177``: equivalent at the top
======================  ====  ============  ===============================================

The following table gives ``make check-mutant-tests`` before and after.
Before is the tree of commit d780393. Both were run with two simulator
threads on the loaded machine.

=====================================  ==============  ==============
Figure                                 before          after
=====================================  ==============  ==============
checks of the clean RTL                28              57
mutant cases                           10              23
survivors of the four draws answered   0 of 20         20 of 20
wall time                              1.8 s           7.1 s
=====================================  ==============  ==============

5. Not run
==========

The draw of seed 5 at the partition ended in SIGNOFF FAIL on its score,
and the other three in SIGNOFF PARTIAL. The testbench did not change, so
the benches of the base design were not run again. The draws were not
repeated with the new tests, because the command does not run the unit
tests, and the derivative's checks ``lock``, ``coverage`` and ``gatesim``
were not run. No draw of the ECO revisions was made with seeds 5 or 6.
