.. ------------------------------------------------------------------
.. r17_top_signoff.rst
.. Full top sign-off after the V6 pitch change
.. ------------------------------------------------------------------

###############################
r17: top sign-off with V6 pitch
###############################

The top layout of r16 (commit e18f48e, partition of r09) went through
every check of the sign-off command in 33.5 minutes at seven threads. The
bench included new mutant-catching runs that were not yet committed.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 806 s
   PASS  clocks       16 of 16 items passed, 975 s
   PASS  mutants      2 of 2 items passed, 1865 s
   PASS  drc          3 of 3 items passed, 2000 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
           fail setup_slack_ns: 0.041632, recorded as 0.062501 (within 0.019)
           fail wire_length_um: 3.235e+05, recorded as 3.3157e+05 (within 6.63e+03)
   SIGNOFF FAIL steatite_gap (not signed off): 30 passed; failed: record

Every design check passed. Only ``record`` failed, because runs/signoff.csv
still held the figures of r11, before the via change took tracks from the
signal routes (setup slack +41.6 ps against +62.5 ps, hold +7.8 ps).

The project's flat timing check, run next on sign-off's parasitics, then
missed hold by 2.4 ps from ``rec_ready`` to the record collector and by
0.5 ps on two PCS bits into partitions 2 and 6. Flat timing counts the
port budgets from the mean clock arrival over every register, partitions
included, which lies about 15 ps ahead of the mean over the top's own
registers that the top's repair and sign-off use. The top's hold margin
was raised from 15 to 22 ps, which added 1,541 hold buffers (4,809 in
all) and left the flow's final setup slack at +57.4 ps and hold at
+15.7 ps. Flat timing on the rebuilt top then passed:

=========================  ============  =============
Flat timing, func          Margin 15 ps  Margin 22 ps
=========================  ============  =============
setup, slow                +40.6 ps      +40.0 ps
hold, fast                 -2.4 ps       +3.2 ps
=========================  ============  =============

The rebuilt top was judged by the clean sign-off run that follows, not by
a run of its own.
