.. ------------------------------------------------------------------
.. r06_top_route.rst
.. Top level clock tree, routing and grid
.. ------------------------------------------------------------------

###############################
r06: top clock tree and routing
###############################

The top was taken from placement to GDS with the routed partition's views.
The clock trunk runs from the west pin to the spine centre and an H-tree
reaches the eight partition clock pins through eleven SLVT repeaters at most
120 um apart. Twice the minimum width (0.064 um) is not in the M6 and M7 width
tables, and the router drew such a rule at minimum width, so the trunk rule
uses 0.16 um, the next legal width, with double spacing. The global router
routed only the trunk when told to, but the detailed router then wired every
net, so the trunk stage clears all other wires before the main route.

=================  ========  ==============  ========  ===================  ====  ====
Stage              Cells     WNS, TNS (ps)   Hold      Partition pins (ps)  Ovf   DRC
=================  ========  ==============  ========  ===================  ====  ====
placement          15,521    -20.7, -31.7    -7.7 id.  n/a                  n/a   n/a
clock tree         17,962    +16.1, 0        +15.0     180.3 to 181.1       n/a   n/a
global route       25,135    +56.7, 0        +15.0     225.3 to 231.8       0     n/a
final, extracted   25,135    +80.4, 0        +8.1      203.6 to 205.9       0     0
=================  ========  ==============  ========  ===================  ====  ====

Cells leave out taps, fill and the partitions. Of the top's 26,558 logic
instances in the final netlist, 18,908 are buffers: 3,176 PCS port buffers,
about 3,400 hold buffers and about 7,100 buffers that the repair after global
routing put on nets into and over the partitions against crosstalk. The
specification's estimate for the top was about 12,000 instances.

Crosstalk repair was then turned off in a trial. The top's functional paths
were not read, but the layout-only budget of the free ``scan_en`` pin failed
by 62.7 ps into five partitions, because the enable's long nets lost their
repeaters, so the setting went back. The buffers stay, and the count above
the estimate was then listed as an open item, until the specification's
sizes were taken from the routed layouts (section 1).

The flow's own static drop analysis at typical, fed at the bumps, read 1.65%
on VDD and 4.38% on VSS against the top's 2.0%. VSS has 36 bumps against
VDD's 50, because the die is 4.75 bump pitches high and the VSS rows are
offset by half a pitch, and the north-east corner is furthest from a VSS
bump. Sign-off's own IR check decides; see r07.

Not run here: flat timing (see the project's own checks), DRC and LVS of the
merged GDS (sign-off), and equivalence of the final netlist (sign-off).
