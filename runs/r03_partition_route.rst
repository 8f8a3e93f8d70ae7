.. ------------------------------------------------------------------
.. r03_partition_route.rst
.. Partition clock tree, routing and the grid
.. ------------------------------------------------------------------

#####################################
r03: partition clock tree and routing
#####################################

The first detailed route stopped with DRT-0073 on 475 memory pins that had
no access point. The memories had been placed exactly under the core's top
edge, at y = 3.210 and 59.210 um, which put their M4 pins between tracks of the
0.048 um pitch. The memory stage now snaps each memory's y down to that pitch,
and the router then finished with no violation after six passes.

The first static drop on VDD was 1.10% (VSS 1.03%) against the partition's
1.0%. The worst spot was an adder cluster near the core centre, not the
memories, which dropped 2 mV or less. The M5 straps went from a 5.4 um to a
2.7 um pitch, and the drop fell to 0.62% with no loss of slack.

The memories' clock pins are taken off the clock net before the tree and
hung on the register tree after it. The ring's clock gate had been placed
68 um from the ring and clocked it 250 ps late, so it now stands beside the
ring's pin. The clock-tree stage also buffers every input that meets logic,
after a sign-off run failed ``electrical`` on ``csr_valid``, ``pcs_valid``
and ``rec_ready``.

=============================  ==============  ===============
Figure                         First route     Final (commit b44fcce)
=============================  ==============  ===============
setup WNS, TNS                 n/a             +14.0 ps, 0
hold WNS (fast)                n/a             +8.3 ps
clock insertion, skew (slow)   164 to 184 ps   152 to 171 ps, 18 ps
global route overflow          0               0
router violations              stopped         0
static drop VDD                1.10%           0.62%
instances (no fill)            19,950          19,979 and 1,120 taps
SLVT share                     n/a             14.7%
=============================  ==============  ===============

Figures come from the flow's own reports with estimated parasitics at global
route and extracted ones at the final stage. DRC and LVS were not run here.
