.. ------------------------------------------------------------------
.. r10_top_signoff.rst
.. Second full sign-off run of the top level
.. ------------------------------------------------------------------

##############################
r10: second top sign-off run
##############################

The top was rebuilt with the fixes of r07 and r08 (port buffers, listed
crossings, regions removed at the end, inclusive spine regions, the bench's
acknowledge time) on the signed-off partition of r09, and the sign-off
command ran every check in 30 minutes. Of 30 checks, 27 passed and three
failed. Electrical, crossings, placement and gate-level simulation, which
had failed in r07, passed.

.. code-block:: text

   FAIL  ir      fail drop/VDD: 2.0427 % (at most 2), 14.3 mV at u_port2
                 fail drop/VSS: 2.3434 % (at most 2), 16.4 mV at u_port4
   FAIL  clocks  fail slew/func/TT: 76.839 ps (at most 60),
                 u_reg_port.hold_wdata[24]$_DFF_P_/CLK; 98 of 3556 pins over
   FAIL  drc     fail rule/V6.S.1-2-3: 30636 of 'Min. spacing between V6 :
                 45nm' at (430.39, 103.95) ...
   PASS  slack, electrical, crossings, placement, gatesim, routing, lvs,
         mutants (26 of 30), coverage, equiv, rtl, power, levels
   SIGNOFF FAIL steatite_gap (not signed off): 27 passed; failed: ir, drc,
   clocks

The clock slew miss is new. With inclusive spine regions the register
port's gated banks spread further from their clock gate, and the tree built
for 55 ps reached 77 ps at typical after routing. The top's tree is now
built for 40 ps. The drop and V6 misses are those of r07.

=====================================  ==============
Figure                                 Value
=====================================  ==============
setup slack, SS, func                  +65.7 ps
hold slack, FF, func                   +9.8 ps
setup, hold slack, shift               +282.5 ps, +9.9 ps
clock latency, skew (top registers)    397 ps, 55.9 ps
port skew                              22.6 ps
power, workload                        124.9 mW
top's own placed cells                 25,938
mutants caught                         26 of 30, control 19 of 20
lines, branches covered                99.8%, 98.5%
=====================================  ==============

The project's own checks on this layout all passed: flat timing +38.9 ps
setup and +6.6 ps hold, insertion 335 to 396 ps and skew 61 ps at SS over
38,013 registers of both levels, scan shift through all 38 chains, no
unknown control output after reset, channels of 4.32 to 5.40 um, and 7.1%
SLVT cells at the top.
