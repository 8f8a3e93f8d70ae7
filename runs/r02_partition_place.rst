.. ------------------------------------------------------------------
.. r02_partition_place.rst
.. First placement of the partition
.. ------------------------------------------------------------------

##############################
r02: first partition placement
##############################

``gap_port`` was placed at 46% utilization with the ring upright in the
north-east and the histogram memory mirrored in the north-west. The core came
out at 112.158 x 86.130 um (319 rows). The upright ring and its halo set the
least height, so the ratio is 1.30 and not 2:1. A 2:1 core at 46% would be
about 67 um tall.

The ten worst setup paths all ran from ``u_record_former.octets_sum[0]`` to
the ring's staging register, 31 to 32 cells deep, with 14.6 to 18.3 ps of
slack. The train-state loop in ``u_train_tracker`` kept 212 ps, well above the
95 ps that the later length compare of ECO A needs.

==============================  =========
Figure                          Value
==============================  =========
cells (after scan swap)         17,355
scan chains                     4 of 1,081 to 1,082 flops
setup WNS, TNS (ideal clock)    +14.6 ps, 0
hold (ideal clock)              -7.4 ps
SLVT share (synthesis)          4.6%
==============================  =========

The early sign-off run on this placement passed lock, placement (taps), sdc,
constrained and exceptions. Hold was left to the clock-tree stage.
