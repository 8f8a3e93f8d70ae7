.. ------------------------------------------------------------------
.. r11_top_signoff.rst
.. Third full sign-off run of the top level
.. ------------------------------------------------------------------

##############################
r11: third top sign-off run
##############################

The top was rebuilt with 2.0 um M8 and M9 straps at a 12.5 um pitch and a
clock tree built for 40 ps of slew (commit 8af9dd4), on the signed-off
partition of r09. The sign-off command ran every check in about 25 minutes.

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 730 s
           fail pending/drop/VDD: nothing fails under the pending row
           steatite_gap:ir:drop/VDD: remove the row
   PASS  clocks       16 of 16 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 1139 s
   OPEN  drc          fail rule/V6.S.1-2-3: 29929 of 'Min. spacing between
                      V6 : 45nm' at (430.39, 103.95) ...
   SIGNOFF FAIL steatite_gap (not signed off): 28 passed; failed: ir;
   open: drc

Both static drops passed, at 1.57% at most, and the ``ir`` check failed only
on the two pending rows that still listed them. Those rows were removed,
which leaves the V6 spacing of the top's M2 to M7 via stacks as the one open
check. The run was not repeated after the rows were removed.

=====================================  ==============
Figure                                 Value
=====================================  ==============
setup slack, SS, func                  +62.5 ps
hold slack, FF, func                   +7.9 ps
setup, hold slack, shift               +309.5 ps, +7.9 ps
clock latency, skew (top registers)    388 ps, 45.8 ps
clock slew (typical)                   53.9 ps
port skew                              19.9 ps
static drop                            1.57%
power, workload                        124.9 mW
top's own placed cells                 26,376
mutants caught                         26 of 30, control 19 of 20
=====================================  ==============

The project's own checks on this layout all passed: flat timing +38.9 ps
setup and +7.1 ps hold, insertion 331 to 369 ps and skew 37 ps at SS over
38,013 registers of both levels (limits 590 and 100 ps), partition insertion
up to 178 ps with 21 ps of skew (limits 350 and 80 ps), scan shift through
all 38 chains, no unknown control output after reset, channels of 4.32 to
5.40 um, and 12.2% SLVT cells at the top (6.7% over both levels).
