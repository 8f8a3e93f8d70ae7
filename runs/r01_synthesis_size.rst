.. ------------------------------------------------------------------
.. r01_synthesis_size.rst
.. First synthesis of the partition and the bin count
.. ------------------------------------------------------------------

#################################
r01: first synthesis and BINS
#################################

The full RTL of ``gap_port`` was synthesized at 0.952 ns with the SS
libraries (LVT flops, LVT, RVT and SLVT logic) and every register kept. The
bin count was then tried at 128 on a copy of the RTL, with the same script.

======  =======  =========  ===========  ===================  ==================
BINS    Cells    Registers  Area (um2)   Estimated slack      64x64 memories
======  =======  =========  ===========  ===================  ==================
64      16,707   4,325      4,080        met                  1
128     20,469   5,158      4,841        -8 ps (estimate)     2
======  =======  =========  ===========  ===================  ==================

Cells grew by 3,762 from 64 to 128 bins. The placed partition of r03 adds
about 3,300 instances to the synthesized count (clock tree, hold and repair
buffers, port buffers) and 1,120 taps, so 128 bins would have come nearest to
26,000 placed instances. BINS stays at 64 all the same, because each further
64 bins needs its own 64x64 memory, and the specification counts 16 memories
in all, one ring and one histogram memory in each of the eight partitions.
BINS of 96 needs the second memory too. The partition is therefore near
21,000 placed instances instead of the estimated 26,000, and the die is
smaller to match.

Not run: a placement at 128 bins.
