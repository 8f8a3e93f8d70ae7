.. ------------------------------------------------------------------
.. r32_eco_c_bench.rst
.. ECO C benches, cases and mutants at both levels
.. ------------------------------------------------------------------

##########################################
r32: the ECO C bench and its mutant draws
##########################################

ECO C makes LONG_FRAMES count frames with len > 1522 in place of len > 1518,
so that a tagged frame of the Ethernet maximum is not counted long. It comes
after the base masks and is a patch like ECO A and ECO B. The RTL patch
changes the constant of the ``long_frame`` compare in ``gap_measure``. The
model patch gives ``PortConfig`` an ``eco_c`` flag, which both port models
follow, with unit tests of the rule and of the cycle-level model against the
functional one. The bench patch moves the limit of the testbench's own port
model, and the design patch runs the five case runs on the ECO C cases, the
mixed run with the directed case first. The bench keeps all twelve runs of
the base design.

1. Cases
========

The cases script of ECO C writes every base case again from the patched
model, with links to the base stimulus, and a directed case of its own. A
frame that starts and ends in one cycle is at most 39 octets long, so only
the first frame end of a cycle can hold a frame of 1517 octets or more. The
directed case therefore puts the terminate of each length from 1517 to 1524
into each block of a cycle, once with the rest of the cycle idle, once with
frames of one octet after it (three frame ends in the cycle with the
terminate in block 0 or 1, two with it in block 2 or 3), and once with three cycles of ``pcs_valid`` low inside the
frame. On ports 0 to 5 each long frame sits in a train of four frames or
more. Port 6 adds trains of long frames alone and the frames whose length
crosses 1522 when one bit of it is lost or set, for every bit that the
lengths 1517 to 1524 leave out. Port 7 mixes long and short frames at
random.

The following table gives LONG_FRAMES in each revision on the ports where
the two differ. All other counters, records and bins are the same in both
revisions in every case, and the workload, mixed, overflow and idle_close
cases hold no frame of 1519 to 1522 octets.

===========  ======  ==============  ======================  ======================
Case         Cycles  Ports           LONG_FRAMES, ``base``   LONG_FRAMES, ``eco_c``
===========  ======  ==============  ======================  ======================
directed     2,438   0 to 5, each    18                      6
directed     2,438   6, 7            28, 17                  14, 11
errors       2,780   6, 7            12, 15                  0, 0
===========  ======  ==============  ======================  ======================

``make check-cases`` found ``tests/cases/eco_c`` equal to a new draw of its
generator, and the draw of seed 2 differs from it as the other cases do.

2. Results
==========

Each level ran ``signoff run CONFIG --only bench,mutants -j 4`` into a
folder of its own, the partition first. Both benches passed, and the mixed
run took the directed case and the mixed case in turn.

.. code-block:: text

   gap_port_eco_c
   PASS  bench        15 of 15 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 396 s
   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

   steatite_gap_eco_c
   PASS  bench        16 of 16 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 577 s
   all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The first draw of the partition, on a directed case without the frames of
each bit, left the new compare's input bit 11 stuck at 0 as a survivor.
Only a frame of 2,048 to 3,570 octets shows it, and no case held one. The
directed case now has a frame of each length that crosses 1522 when one
bit is lost or set, and the mixed run catches the mutant. A copy of the
RTL with that bit stuck at 0 passed the mixed run on the earlier case and
failed it on the new one.

.. code-block:: text

   27,all,caught,"test=mixed,cases=eco_c,case=directed,mixed",.../gap_measure.sv:221:
      u_boundary_encoder.slot_length[11] stuck at 0 in 'slot_length[slot] > 16'd1522'
   ERROR  46973813  port 6 LONG_FRAMES: read 13, expected 14

The survivors left are those of the ECO A draws in run r26, all given in
the design review, section 4. At the partition they are ``bin_decoder.sv:23``
in the third decoder, ``gap_histogram.sv:238`` and ``:207``,
``port_registers.sv:193`` and ``frame_tracker.sv:351``, all equivalent. At
the top ``boundary_encoder.sv:182`` is equivalent, and ``record_former.sv:93``
and ``hist_sram.sv:31`` are caught by ``make check-mutant-tests`` (cases
``record_duration_bit3`` and ``histogram_read_bit19``), which passed.

The following table gives the mutant figures before and after the change
of the directed case.

==============================================  ==============  ==============
Figure                                          first draw      final
==============================================  ==============  ==============
ECO C partition, mutants caught, all / control  27/30, 17/20    28/30, 17/20
ECO C top, mutants caught, all / control        not finished    27/30, 20/20
cycles of the directed case                     1,006           2,438
==============================================  ==============  ==============

The first draw of the top was stopped when the case changed under it.

3. Bad inputs
=============

The ECO C bench, with its cases and its port model, was run once on the base
RTL. Five runs failed, each on LONG_FRAMES alone: the directed case on every
port, the error case on ports 6 and 7, and ``reg_reset``, ``core_reset`` and
``reset_min`` through the bench's own port model.

.. code-block:: text

   FAIL  bench        10 of 15 items passed, 81 s
   ERROR  3618813  port 0 LONG_FRAMES: read 18, expected 6
   ERROR  47843813  port 6 LONG_FRAMES: read 12, expected 0
   ERROR  25608813  port 3 LONG_FRAMES: read 14, expected 13

The same stimulus with the base design's expected results (``cases.py
--base``) passed on the base RTL in the directed, mixed and error runs. The
ECO C RTL with the base bench failed ``reg_reset``, ``core_reset`` and
``reset_min`` on LONG_FRAMES (``read 13, expected 14`` on port 3), because
their random frames reach 1519 to 1522 octets. The bench patch is needed
for that reason.

4. Not run
==========

The sign-off command refuses ``--release`` together with ``--only``
(``a release runs every check: drop --only``), so the runs above were made
without it. The bars of both checks are the same in a release, and
``signoff/pending`` holds no row for either check. ECO C has no layout
yet, so the checks ``frozen`` and ``goals``, gate-level simulation,
equivalence, the layout checks and a whole sign-off were not run, and
``runs/signoff.csv`` was not written. ``lock`` and ``coverage`` were left
out. The benches of the base design and of ECO A and ECO B were not run
again, because no shared bench or model file changed.
