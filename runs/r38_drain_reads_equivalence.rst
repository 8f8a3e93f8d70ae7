.. ------------------------------------------------------------------
.. r38_drain_reads_equivalence.rst
.. Drain reads against the drain, survivors' equivalence on 1.4
.. ------------------------------------------------------------------

###############################################################
r38: drain reads that meet the drain, equivalence on 1.4 RTL
###############################################################

Release 1.4 (run r37, commit f82c189) left two gaps in its verification. The
drain unit test kept every register read clear of the bins that the drain
had in flight, and the equivalence runs of the survivors given as
equivalent had been made on the release 1.3 RTL (run r29). Both were run
on the release 1.4 RTL. The RTL, the locked testbench, the layouts and the
sign-off configurations did not change.

1. Reads that meet the drain
============================

The drain unit test now aims part of its register reads at bins that the
drain is about to choose, has just chosen or has in flight, in a new
section of 3,000 cycles at full traffic and in 15% of the reads of the
other sections. The specification does not fix the cycle at which a
waiting read takes its slot, so the test learns it from the memory pins
and checks that it lies at least four slots from every other access of the
bin and within 12 slots of the request. The value returned, the pointer
and every other slot are checked exactly against that slot. Twelve
directed reads of the bins at the threshold (pre-count 36 at the choice)
and one above it (37) start from two slots before the choice to the write
back.

The following table gives the reads of one run of the clean RTL.

==================================================  =====
Reads                                               Count
==================================================  =====
in total (151 before)                               297
requested within 6 slots of the pointer             143
meeting a bin in flight or up to 2 slots ahead      121
meeting an access of their own bin                  87
waiting, by up to 6 slots                           109
==================================================  =====

Six checks are new (``reads/slot``, ``reads/exact``, ``counts/exact``,
``reads/meet``, ``threshold/at_read``, ``threshold/above_read``), and the
drain test now passes 17 checks on the clean RTL in 0.22 s. Three new
mutants of the read's wait survive the test as it stood in run r37 and are
caught by ``reads/slot``:

============================  ==================================================
Case                          Change
============================  ==================================================
``drain_read_just_chosen``    no wait for a bin chosen one cycle before
``drain_read_write_back``     no wait for a bin drained three cycles before, so
                              the read meets the write back
``drain_read_pointer_bin``    no wait for the next three pointer slots
============================  ==================================================

``make check-mutant-tests`` passes on the clean RTL and catches all 38
cases, the 15 of the drain included. ``reads/meet`` failed once on a copy
of the test with its aimed reads turned off.

2. Finding: a skipped slot shortens a read
==========================================

The read's wait looks at the valid bits of the drain's first three
stages. A skipped slot leaves them low, so a read of a bin whose slot was
skipped in the last three cycles does not wait. From a probe run with both
reads sampled at the edge c that chose the bin:

=======================  ==========  =================  ==================
Bin                      Slot at c   Read issued        ``read_done``
=======================  ==========  =================  ==================
20 (pre-count 36)        skipped     at once            after edge c + 4
52 (pre-count 37)        drained     3 cycles later     after edge c + 7
=======================  ==========  =================  ==================

Release 1.3 drained every slot, so the read always waited. The partition's
``csr_rvalid`` can therefore come up to three ``clk`` cycles sooner than in
release 1.3, and an access at the register port can end at most one
``reg_clk`` cycle sooner. No value changes, and neither bus fixes the length
of a read (interface specification, sections 4.3 and 5), but the plan asked
that nothing change at a port. The interface specification stated that
every read latency stayed as before, which the RTL did not meet. The design
review gives the finding as F5 (section 7). The fix lets the wait look at
every slot in the first three stages, drained or skipped. It changes the
RTL and every layout, and is taken in run r39.

3. Equivalence runs on the release 1.4 RTL
==========================================

``make check-mutant-equiv`` ran the 21 cases of run r29 against the
release 1.4 RTL in 38 minutes 49 s (four threads, two cases side by side),
and the new case ``histogram_s3_valid_done`` (the survivor at
``gap_histogram.sv:305`` of run r36, argued until now) alone in 64 s. Every
patch applied to the changed histogram. The clean RTL proved against
itself at each enclosing level, and the bad input (``decoder_deviation_bit11``)
came out not proved with a complete witness, as it must.

The following table gives the outcome beside run r29.

==============================  =====================  ===================
Case                            r29 (release 1.3)      r38 (release 1.4)
==============================  =====================  ===================
``histogram_write_enable``      no answer in 900 s     proved, 22 s
``histogram_s3_valid_done``     not run                proved, 10 s
the other 20                    13 proved, 7 not       the same
==============================  =====================  ===================

The write enable now proves because the gated write clock rises only in
write slots, so an enable held at 1 adds no write. The design review,
section 4, names run r38 in both rows. The seven cases that stay unproved
are the same as in run r29 (``classifier_valid_out_reset``,
``fabric_complete_busy``, ``frame_since_start_bit15``,
``histogram_s0_valid_reset``, ``histogram_s2_valid_reset``,
``measure_first_valid_reset``, ``ring_rec_valid_reset``), and their
reasons stay arguments. The output of both runs is kept with the tool
notes.

4. Not run
==========

Sign-off was not run again, since no file that it reads changed. The
drain test covers one memory of 64 bins, not two memories, and no reads
against a clear round. Its pins are sampled just after each edge, which
holds only for RTL without delays.
