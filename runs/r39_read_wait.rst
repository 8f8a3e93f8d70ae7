.. ------------------------------------------------------------------
.. r39_read_wait.rst
.. Read wait of skipped slots, layouts and recorded figures
.. ------------------------------------------------------------------

###############################################################
r39: a skipped slot holds back a read, layouts and figures
###############################################################

Run r38 found that a register read of a bin whose drain slot had just been
skipped did not wait, so its ``csr_rvalid`` came up to three ``clk`` cycles
sooner than in release 1.3 (design review, F5). This run takes the fix
through every level of every revision and records the figures that the
release run is judged against.

1. Change
=========

Three stage bits beside the drain's valid bits mark every slot in the first
three stages, drained or skipped, and the read's wait looks at them in place
of the valid bits (specification, section 5.6). The wait is then that of
release 1.3 cycle for cycle, and the memory enables and gated clocks are
unchanged. The partition gains three registers.

The drain unit test gained the check ``reads/skipped``: a read must keep at
least four slots from a skipped slot of its bin, as from a drained one. It
passes on the fixed RTL with 51 reads that met a skipped slot of their bin,
and fails on the first build of release 1.4, kept as case
``drain_read_skip_no_wait`` (48 reads within three slots). The three cases of
the read's wait from run r38 follow the new lines. ``make
check-mutant-tests`` passes on the clean RTL and catches all 39 cases. With
the fix, bin 20 (skipped at its choice) and bin 52 (drained) are both read at
edge c + 4 from every earliest slot (check ``threshold/at_read``). The
six survivors given as equivalent whose levels hold ``gap_histogram`` were
run through the equivalence tool again on the fixed RTL, and all six proved
(``make check-mutant-equiv`` with their names, 5 minutes 24 s). The two
that gave no answer in run r38 were not run again.

2. Layouts
==========

Every level was built at ``THREADS=8`` in 13 minutes. ECO A and ECO B were
made again by their scripts, and their frozen lists follow the new base
netlist: ECO A adds 51 cells and removes 22 dead base gates, ECO B adds 76,
removes one and moves three by one site in legalization (79 of 315). ECO C's
search now takes seven spares of cluster g12 and connects 34 pins again,
with 29 nets routed again (specification, section 8.4). Equivalence of each
ECO netlist with its RTL passed.

At global route the base top's tightest gcell read 100% before repair and
102% after it, at (430.9, 99.2) um, the west edge of the east region (run
r30). A 24 x 24 um window there held 304 repair buffers against 270 in
run r37. Two settings were tried from the same floorplan:

============================================  =============  ============
Setting                                       before repair  after repair
============================================  =============  ============
``PLACE_DENSITY`` 0.30 (as released)          100%           102%
``SPINE_REGION_DENSITY`` 0.35                 102%           102%
``PLACE_DENSITY`` 0.25                        93%            93%
============================================  =============  ============

Density 0.25 is taken, also for the derivative's top, which shares the
setting. Its setup at global route read +21.2 ps against -81.4 ps with
0.30. The derivative's top reads 94% at its tightest gcell (82% before),
and the partitions are unchanged at 74% (base) and 99% (derivative).

3. Figures
==========

The sign-off command ran in full with ``--record`` on the five partitions
and the base top, and with ``--only size,frozen,placement,routing,power,
slack,constrained,exceptions,levels,goals,record`` on the other tops. The
following table gives the figures against the first build of release 1.4
(run r37).

======================  =====================  =====================
Level                   r37 setup, power       r39 setup, power
======================  =====================  =====================
gap_port                +78.1 ps, 9.86 mW      +82.3 ps, 9.86 mW
gap_port_eco_a          +70.6 ps, 9.85 mW      +82.3 ps, 9.84 mW
gap_port_eco_b          +51.3 ps, 9.86 mW      +68.0 ps, 9.86 mW
gap_port_eco_c          +68.6 ps, 9.86 mW      +72.3 ps, 9.86 mW
gap_port_split          +81.9 ps, 11.06 mW     +81.5 ps, 11.13 mW
steatite_gap            +118.8 ps, 80.76 mW    +86.4 ps, 80.78 mW
steatite_gap_eco_a      +118.8 ps, 80.63 mW    +86.4 ps, 80.65 mW
steatite_gap_eco_b      +118.8 ps, 80.76 mW    +86.4 ps, 80.78 mW
steatite_gap_eco_c      +118.8 ps, 80.76 mW    +86.4 ps, 80.78 mW
steatite_gap_split      +94.2 ps, 90.35 mW     +71.0 ps, 90.91 mW
======================  =====================  =====================

In the derivative's top the worst paths are the scan input ``scan_in[15]``
into ``u_port3`` (+71.0 ps) and ``rec_ready`` into the collector's
priority mask (+76.1 ps), with the same density.

Hold is +8.7 ps in every base-derived partition and +9.0 ps in the
derivative's, and +16.7 ps at the tops (+14.5 ps in the derivative's), up
from +7.7 ps. Setup at the tops fell by 32 ps, on the path that was already
the worst in run r37: the scan input ``scan_in[30]`` to ``u_port7``, which
sign-off times in the functional mode against the 200 ps input budget of a
free scan enable. It is a string of nine repair buffers along the spine,
whose arrival at the partition pin came 23 ps later with the cells spread
at density 0.25. The other 9 ps lie in the clock arrivals at its two ends,
which were not read apart. The partitions' setup rose in every base
revision, and their worst paths were not read again. The release 1.3 figure
of +86.8 ps is reached in no revision (best +82.3 ps), for the cause given
in run r36.

4. Not checked
==============

The figures of the ECO tops and the derivative's top come from runs with
``--only``, whose ``goals`` check failed for want of the bench figures that
only a full run measures. Their full runs are those of the release run.
The project's own checks (clock figures, flat timing, IR at hand-off) were
not run on these layouts before the release run.
