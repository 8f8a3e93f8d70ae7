.. ------------------------------------------------------------------
.. r41_register_crossing.rst
.. Acknowledge held off through a core reset, tops and figures
.. ------------------------------------------------------------------

###################################################################
r41: the register port's acknowledge held off through a core reset
###################################################################

In release 1.4 the core reset cleared the core's acknowledge ``xack`` at once,
but the register side in ``reg_clk`` knew nothing of the reset. An
acknowledge already in the acknowledge synchronizer when ``rst_n`` fell
still raised ``reg_ack``, up to 12 ns after the fall and before E4, and
dropped the internal request ``xreq``. A write so acknowledged was lost,
because its request had left the request synchronizer by E4. A bin read cut
the same way was still requested at E4, so the core executed it again, and
the next access took the acknowledge of that repeated read. The 8-cycle
minimum of ``rst_n`` had been derived from the 3 edges of the request
synchronizer alone, leaving out the ``reg_clk`` edges between ``xack`` and
the fall of ``xreq``.

1. Change
=========

A third reset synchronizer, ``u_core_ready_sync`` on ``reg_clk``, takes
``rst_n`` and is bypassed by ``test_mode`` as the other two are. Its output
gates the acknowledge in ``reg_port``: ``acknowledge = xreq && xack_sync &&
core_ready``, and ``xreq`` falls only on that acknowledge. From the fall of
``rst_n`` until the second ``reg_clk`` edge after its rise no acknowledge is
taken and ``xreq`` stays high, so the core executes the access after E4 and
that execution acknowledges it. The hold term of ``reg_ack`` is unchanged,
so a ``reg_ack`` already high stays high until ``reg_req`` falls. The
specification, section 7.3, derives the order of the crossing's events again
with both synchronizers, and the 8-cycle minimum stands. The top gains two
flops with an asynchronous clear and two gates.

The crossing configuration of every top names ``rst_n`` into the new
synchronizer, and the crossing check passed with it. In mode ``shift``
``test_mode`` makes ``rst_n`` reach ``reg_clk`` flops directly, where it was
timed as a core input with 3.0 ns of input delay against the 950 ps bound
between the clocks:

.. code-block:: text

   fail recovery/shift/SS: -2.7735 ns (at least 0), rst_n to u_core_ready_sync.stage1$_DFF_PN0_/RESETN
   fail setup/shift/SS: -2.9206 ns (at least 0), rst_n to u_reg_port.xreq$_SDFF_PP0_/D; 3 of 8165 endpoints miss

``rst_n`` is now bounded in ``shift`` by ``set_max_delay 950`` as
``reg_rst_n`` is, and both modes pass.

2. Tests
========

The register port monitor fails every rise of ``reg_ack`` from the fall of
``rst_n`` until E4, timed at the rise, and ``check_scratch_after`` requires
the written value for a write acknowledged after the fall of ``rst_n`` and 0
for one acknowledged before it. The ``reset_sweep`` run adds 8-cycle core
resets that fall in every ``clk`` cycle of a write of SCRATCH, and of a read
of bin 42 of port 7 followed at once by a read of ID, until two resets in a
row fall after the acknowledge, with the request raised in each quarter of a
``clk`` cycle. On the RTL of release 1.4 the run fails with 179 errors, and
the other eleven runs pass:

========================================  ================  =============  ============
Where                                     early ``reg_ack``  lost writes    ID read 0
========================================  ================  =============  ============
earlier loops of ``reset_sweep``          24                9              n/a
new sweep, quarters 0 to 3                99                43             4
========================================  ================  =============  ============

The early acknowledges came 0.005 to 11.9 ns after the fall of ``rst_n``.
With the change all twelve runs pass, in 17.3 s together against the 40 s
of the bench, and ``reset_sweep`` grows from 26 to 82 us of simulated time.
The ECO revisions' testbench patches still apply.

The survivor of the acknowledge release (``reg_port.sv:97``) was run
through the equivalence tool again on the changed RTL, behind its requester
with ``core_ready`` free, and proved from the reset in 296 s
(``make check-mutant-equiv MUTANT_EQUIV_ONLY=port_release_ack``). The top's
mutant draw gave the survivors of release 1.4, none in the changed lines.

3. Layouts and figures
======================

The partitions of every revision were built again at ``THREADS=8`` and
signed off in full with the figures of ``runs/signoff.csv`` (run r39),
which they met. Both tops were laid out again with the same scripts. The
sign-off command ran in full with ``--record`` on the base top and the
derivative's top, and with ``--only size,frozen,placement,routing,power,
slack,constrained,exceptions,levels,goals,record`` on the three ECO tops,
whose ``goals`` then lack the bench's figures. The following table gives
the tops' figures against release 1.4 (run r40).

======================  ===========================  ===========================
Level                   r40 setup / hold, power      r41 setup / hold, power
======================  ===========================  ===========================
steatite_gap            +86.4 / +16.7 ps, 80.78 mW   +117.4 / +8.1 ps, 80.68 mW
steatite_gap_eco_a      +86.4 / +16.7 ps, 80.65 mW   +117.4 / +8.1 ps, 80.55 mW
steatite_gap_eco_b      +86.4 / +16.7 ps, 80.78 mW   +117.4 / +8.1 ps, 80.68 mW
steatite_gap_eco_c      +86.4 / +16.7 ps, 80.78 mW   +117.4 / +8.1 ps, 80.68 mW
steatite_gap_split      +71.0 / +14.5 ps, 90.91 mW   +95.2 / +15.5 ps, 90.93 mW
======================  ===========================  ===========================

The worst setup path of both tops is now ``rec_ready`` into the collector's
priority mask, and the worst hold path of the base top is a relay's payload
into the collector (``gen_link[3]``). The paths of ``rst_n`` are bounded at
950 ps and meet it by 579 ps or more, the new synchronizer's by 642 ps. At
global route the base top's tightest gcell reads 87% (93% in run r39), and
the derivative's 89% (94%). The project's own checks read skew across the
hierarchy of 40.4 ps at SS (63.6 ps in run r40) and insertion of 398.8 ps
(423.4 ps) on the base, and a flat hold of +7.78 ps (+8.71 ps).

4. Sign-off of every level
==========================

The layouts of every level, at commit 8e7438b, were signed off level by
level in the build folder, not by one ``make signoff`` from a clean checkout.
The five partitions ran in full without ``--release``, after the layouts
were built again, and each compared its figures with the record of run r39.
The five tops ran in full with ``--release`` after the records above were
committed. The last lines:

.. code-block:: text

   gap_port:           SIGNOFF PASS gap_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gap_port_eco_a:     SIGNOFF PASS gap_port_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   gap_port_eco_b:     SIGNOFF PASS gap_port_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   gap_port_eco_c:     SIGNOFF PASS gap_port_eco_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   gap_port_split:     SIGNOFF PASS gap_port_split: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   steatite_gap:       SIGNOFF PASS steatite_gap: 31 passed; not applicable: frozen, antenna, faults
   steatite_gap_eco_a: SIGNOFF PASS steatite_gap_eco_a: 31 passed; not applicable: frozen, antenna, faults
   steatite_gap_eco_b: SIGNOFF PASS steatite_gap_eco_b: 31 passed; not applicable: frozen, antenna, faults
   steatite_gap_eco_c: SIGNOFF PASS steatite_gap_eco_c: 31 passed; not applicable: frozen, antenna, faults
   steatite_gap_split: SIGNOFF PASS steatite_gap_split: 31 passed; not applicable: frozen, antenna, faults

With five top runs and CI side by side the machine's 47 GB of memory ran
out twice, and the kernel stopped the router's rule check of the ECO B top
and the whole run of the derivative's top. Both were run again alone, and
CI was run again after the first three tops had finished.

``make checks`` gave ``CHECKS OPEN: partition_outline_ratio`` for the base
and the three ECO revisions and ``CHECKS OPEN: split_macro_count`` for the
derivative, the two rows of ``signoff/pending``, with every other own check
passed. ``make checks-bad`` gave ``CHECKS BAD PASS``, ``make handoff-all``
gave ``HANDOFF PASS: base eco_a eco_b eco_c split`` and ``make
handoff-bad-all`` gave ``HANDOFF BAD PASS: base split``. The hand-off drop
with the workload, both levels added, is 0.98% on VDD and 0.96% on VSS
(1.07% and 0.77% in the derivative).

CI (``.ci/run`` on a clean clone of commit 8e7438b, empty home folder)
passed in 28.1 minutes while the sign-off runs and the hand-off views
shared the machine.

The ECO A top's mutant draw held a survivor that no earlier draw had:
``break_later`` stuck at 0 in port 3 (``gap_measure.sv:236`` under ECO A),
the register of ECO A's break of a train by a short frame in the second or
third slot of a cycle. The top still passed its bars (27 of 30 of all,
17 of 20 of control mutants). No test was written for it, and why the ECO A
runs miss it was not read.

5. Not checked
==============

``rst_n`` is asynchronous to ``reg_clk``. If it falls within the setup and
hold window of the ``reg_clk`` edge at which an acknowledge is taken,
``reg_ack`` and ``xreq`` may resolve apart. With ``reg_ack`` taken and
``xreq`` still high, the core executes the access again after E4 and the
next access can take that acknowledge. The window is that of one flop at
one edge in 5 ns, it comes with any rule that acts at the fall of an
asynchronous pin, and no test reaches it. The new sweep covers four windows
of 250 ps of the phase between the clocks, and it reached the case of the
ID read four times on the old RTL. Its bin read returns 0 whichever way the
crossing behaves, since there is no traffic.
