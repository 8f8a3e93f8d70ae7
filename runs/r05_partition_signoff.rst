.. ------------------------------------------------------------------
.. r05_partition_signoff.rst
.. First full sign-off run of the partition
.. ------------------------------------------------------------------

##################################
r05: first partition sign-off run
##################################

The sign-off command ran every check on ``gap_port`` (commit b44fcce, with
the grid and memory fixes of r03). Of 29 checks, 26 passed, four were not
applicable (frozen, antenna, rebuilt, levels, faults) and three failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 36 s
           fail unread_input: 352 unread inputs not listed under [[allow]]
           what = "unread_input": csr_wdata[16], ... and 347 more
   FAIL  mutants      1 of 2 items passed, 1184 s
           fail all: 80 % (at least 85), 24 of 30 caught
   PASS  slack        36 of 36 items passed, 147 s
   PASS  clocks       10 of 10 items passed, 689 s
   PASS  ir           2 of 2 items passed, 712 s
   PASS  drc          3 of 3 items passed, 995 s
   SIGNOFF FAIL gap_port (not signed off): 26 passed; failed: mutants,
   structure, record

The unread inputs were the upper half of ``csr_wdata``, which no partition
register uses, and 56 bits of each PCS block, which gap measurement never
needs. The write data were narrowed to 16 bits at the partition, and the PCS
payload bits are listed with their reason. The surviving mutants got new
tests (a long train that saturates the frame count, INVALID_CYCLES held at
zero with ``pcs_valid`` high from reset, and every event class in block 4),
which raised the partition's draw to 27 of 30. ``record`` needs
``runs/signoff.csv`` from a run with ``--record``.

=====================================  ==============
Figure                                 Value
=====================================  ==============
setup slack, SS, func                  +21.7 ps
hold slack, FF, func                   +7.8 ps
clock latency, skew (SS)               160 ps, 19.6 ps
clock slew (typical)                   40.0 ps
port skew                              7.5 ps
static drop                            0.36% (2.5 mV)
power, workload                        15.4 mW (9.9 mW memories)
placed cells                           19,979
lines, branches covered                99.7%, 98.0%
=====================================  ==============

Sign-off counts the core as the area of the rows, which leaves out the ring's
column, so its utilization figure (59.1%) is higher than the 48.6% of the
whole core that the project's layout check reports.
