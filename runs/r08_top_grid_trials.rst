.. ------------------------------------------------------------------
.. r08_top_grid_trials.rst
.. Top grid changes against the drop and V6 spacing misses
.. ------------------------------------------------------------------

###############################
r08: top grid trials
###############################

Run r07 failed the top's static drop (2.04% VDD, 2.34% VSS against 2.0%) and
the deck's V6 spacing (30,566 markers in the M2 to M7 via stacks of the
top's own rows). Three grids were tried from the power stage on, each with
the same partition and eight threads. Judged at global and detailed route:

=============================================  ============  ======================
Grid change                                    Global route  Detailed route
=============================================  ============  ======================
none (r07)                                     overflow 0    0 violations
M7 at 5.4 um, M8 and M9 2.0 um at 12.5 um,     overflow 2    stalled at 190
V6 cut pitch 0.078 um in the M2 to M7 stacks
M8 and M9 2.0 um at 12.5 um, V6 cut pitch      overflow 0    oscillated 123 to 196,
0.078 um                                                     stopped
M8 and M9 2.0 um at 12.5 um                    overflow 0    8,257 left, the router
                                                             gave up
=============================================  ============  ======================

The violations were M2 and M4 end-of-line, spacing and short markers, and
the router's report put all of them in a band 0.1 um wide at x = 430.05 um,
2.6 um west of the east spine region (x from 432.66 um). The same grid as
r07 then also failed, with 1,251 violations, once the new port buffers and
the rebuilt partition views had moved the repair. The cause was the region
type: the spine regions were exclusive fences, so the repair buffers that
join no region were kept out of them and piled up along the east region's
west edge. With inclusive regions, in which other cells may stand, the
global router's tightest area fell from 147% to 117% of what detailed
routing can fill, and detailed routing closed with no violation.

The grid changes were not retried in the time left, so the top keeps the
grid of r07, and its drop and V6 misses stay open with their figures. The
next attempt is the wider mesh alone on the inclusive regions.

=========================================  ============  ==============
Top layout                                 Global route  Detailed route
=========================================  ============  ==============
r07 grid, exclusive regions, new buffers   overflow 0    1,251 left
r07 grid, inclusive regions                overflow 0    0
=========================================  ============  ==============

The wider mesh alone was then tried again on the inclusive regions, with
the top's clock tree built for 40 ps of slew (r10). It routed with no
violation, and sign-off's ``ir`` and ``clocks`` checks, run alone on it,
passed with 1.57% of drop and 53.9 ps of clock slew. That layout became
r11. The V6 spacing of the M2 to M7 stacks stays open.
