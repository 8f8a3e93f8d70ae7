.. ------------------------------------------------------------------
.. r07_top_signoff.rst
.. First full sign-off run of the top level
.. ------------------------------------------------------------------

#############################
r07: first top sign-off run
#############################

The sign-off command ran every check on ``steatite_gap`` (flow of commit
d2d45cc with the constraints of f1e63aa), after ``gap_port`` had passed
(SIGNOFF PASS). It took 35 minutes at eight threads. Of 30 checks, 24
passed and six failed.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer
                      or pad between: rec_ready, reg_req
   FAIL  crossings    fail unlisted/func: 121 crossings with no [[crossing]]
                      entry: reg_rst_n (asynchronous) to u_reg_reset_sync ...
   ERROR placement    error legal: check_placement gave no verdict
   FAIL  gatesim      fail final/test=reset_sweep: ... write cut at 22:
                      SCRATCH 00000000, write of 00000017 acknowledged after
                      the reset
   FAIL  ir           fail drop/VDD: 2.044 % (at most 2), 14.3 mV at u_port2
                      fail drop/VSS: 2.3436 % (at most 2), 16.4 mV at u_port4
   FAIL  drc          fail rule/V6.S.1-2-3: 30566 of 'Min. spacing between
                      V6 : 45nm' at (430.19, 103.95) ...
   PASS  slack, clocks, sdc, constrained, exceptions, mutants (26 of 30),
         coverage, equiv, rtl, lvs, routing, grid, power, macros, levels

Causes and fixes, in the order of the report:

* The top's flow buffered only the PCS ports. The partition's rule that puts a
  buffer on every switching input moved into a script that both levels'
  clock-tree stages source.
* The register port's crossings had no entries. The synchronizers, the two
  qualified data paths and the reset synchronizers are now listed. Synthesis
  mapped the core reset synchronizer's test bypass to one OA222 gate whose
  consensus term keeps ``rst_n`` in the cone of ``core_reset_dist``, which is
  listed as scheme ``other`` with that reason.
* ``check_placement`` crashed with a range error on the spine's placement
  regions, which served only placement. The final stage now removes them,
  and ``check_placement`` then passed on the same database.
* The reset sweep of the testbench took the end of the handshake as the time of
  the acknowledge. A write acknowledged through an internal acknowledge from
  before the core reset was then classed as acknowledged after it. The bench
  now takes the rise of ``reg_ack``, and the final netlist's simulation of
  that run passed from seeds 1 and 2.
* The partitions draw their whole current at one node of the top's grid, and
  the drop there exceeded 2.0%. Denser grids were tried in r08 and left the
  router short of closing, so this miss stays open.
* The M2 to M7 via stacks of the top's own rows use the default V6 arrays,
  whose cuts stand 34 nm apart against the deck's 45 nm. The wider cut pitch
  of the partition grid was tried in r08 and left the router short of
  closing, so this miss stays open too.

=====================================  ==============
Figure                                 Value
=====================================  ==============
setup slack, SS, func                  +78.2 ps
hold slack, FF, func                   +8.2 ps
setup, hold slack, shift               +275.8 ps, +8.6 ps
clock latency, skew (top registers)    385 ps, 38.8 ps
clock slew                             38.3 ps
power, workload                        125.0 mW
top's own placed cells                 26,558
mutants caught                         26 of 30, control 19 of 20
lines, branches covered                99.8%, 98.5%
=====================================  ==============
