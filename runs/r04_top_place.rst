.. ------------------------------------------------------------------
.. r04_top_place.rst
.. First placement of the top level
.. ------------------------------------------------------------------

##########################
r04: first top placement
##########################

The top was placed from the placed partition's views. The die is 479.52 x
237.60 um, with two rows of four partitions at a 118.8 um column pitch, the
north row mirrored, and a 50.22 um spine. The spine height follows from about
1,000 nets that cross it west of the collector, which fill 60% of the M4 and
M6 tracks over 46 um.

=====================================  ================
Figure                                 Value
=====================================  ================
channels between columns               4.698 um
west, east edge channels               4.32, 4.698 um
south, north edge channels             5.40 um
top's own cells                        2,327 um2, 9.2% of its rows
instances of the top                   18,232
setup WNS (ideal clock)                +10.3 ps
hold (ideal clock)                     -7.6 ps
=====================================  ================

The worst setup endpoint was a partition's ``scan_en`` pin, which layout
leaves free and times at 200 ps. The worst register path was the relay
station's valid, whose ready comes back from the collector in the same cycle,
about 740 um from column 0. The early sign-off run on this placement passed
lock, placement, sdc, constrained and exceptions.
