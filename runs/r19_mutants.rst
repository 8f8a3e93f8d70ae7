.. ------------------------------------------------------------------
.. r19_mutants.rst
.. Tests for the mutants that no run caught, seeds 3 and 4
.. ------------------------------------------------------------------

###################################################
r19: tests for the surviving mutants, seeds 3 and 4
###################################################

The release run r18 left survivors in the mutant draws of both levels and of
the ECO A partition, and the draws of seeds 1 and 2 (run r12) had left more
that were listed as not reached. The RTL stayed frozen. The testbench, the
bench patch of ECO A and a set of unit tests of the project were changed, and
each survivor was repeated on a patched copy of the RTL before and after its
test.

1. Testbench
============

Four survivors were gaps of the bench. A write to a partition was also taken
as a read (``port_registers.sv:102``), which reloads the snapshot. No count
of a run reaches 2^32, so the snapshot differs from the reload only as
power-up leaves it, and ``snapshot_carry`` now reads a high word before any
low word, writes a counter's and a bin's low word, and requires the same
high word again. The mutant runs start every register at 1, where this
shows. A bin's increment or pre-count kept through a clear
(``gap_histogram.sv:79`` and ``:89``) had been held for 48 of the 384 pairs
of port and bin. ``hist_clear`` and ``hist_read`` now clear every bin of
every port while the bin is hit in every cycle, locate the clear in the
bench's log of gaps from GAPS, which is cleared at the same edge, and
require each bin to hold exactly its gaps behind the clear. Bins 49 to 63,
whose gaps do not fit into a cycle, are repeated with the traffic moved by
one cycle until their gap falls into the cycle of the clear. ECO A forms no
record from the short frames that saturate the frame count in the base
design, and its saturation (``train_tracker.sv:103`` and ``:144``) and its
abort after the last frame end (``boundary_encoder.sv:164``) were never
tested. ``hist_clear`` now sends a train of 32,800 frames of 64 octets on
every port, ends it with a frame aborted in the last block of a cycle, and
then closes a train of five by a start behind a gap above TRAIN_THRESHOLD,
24 cycles apart on each port, so that each record's latency is measured.
This also catches ``boundary_encoder.sv:207`` of the ECO A top. The first
burst of ``hist_clear`` was cut from 11,100 to 3,000 cycles, since the new
train takes over its saturation, and the bench patch of ECO A no longer
keeps the record that it stopped comparing.

The draws of seeds 3 and 4 showed five more gaps at the top, each in one
port: the largest gap of a train above 511 (``gap_measure.sv:261``), bit 13
of HIST_NOMINAL in the first bin decoder (``bin_decoder.sv:23``), the gate
of a link buffer entry always open (``record_ring.sv:141``), a bin read
issued while its bin is in flight (``gap_histogram.sv:186``) and the core
reset synchronizer's second stage without its asynchronous reset
(``reset_sync.sv:16``). ``hist_clear`` now backs up seven records on every
port with ``rec_ready`` low and forms trains with gaps of 600 to 4095 octets
under a TRAIN_THRESHOLD of 4095. ``hist_read`` reads a counting bin 32 times
on every port, where it had read on port 0 only, and sets and clears every
bit of HIST_NOMINAL once. ``core_reset`` holds a record on the stream into a
long reset, and the stream monitor requires ``rec_valid`` low from the third
edge after ``rst_n`` falls, where it had waited for the fourth.

.. code-block:: text

   ERROR  1458813  port 0: snapshot 0000ffff changed to 00000000 by writes to low words
   ERROR  16138813  port 0 bin 50 holds 316 after a clear in traffic, which kept 315 of its gaps
   ERROR  60760924  port 0: 1 records missing, next 00000434401404fc7fff200800010010
   ERROR  63203813  port 0: bin 5 holds 13605 after reads in traffic, GAPS 13812
   ERROR  1707412  rec_valid not low during core reset

2. Unit tests at the counting limits
====================================

The other survivors need more events than a run can hold: a saturated
duration (2^24 octets), bit 19 or 41 of a bin, bit 17 of RING_DROPS, the
top's snapshot across the carry of TIMEBASE into bit 32, the overflow of a
frame's 21-bit block count, and the carry of a train's octet count out of
its top bit. Two more show only in one cycle that the register port cannot
aim at (HIST_CLEAR_BUSY falling while the round's last write is in the
pipeline) or only from a power-up value other than 1 (``open_gap_valid``
never loaded). ``make check-mutant-tests`` runs five unit benches in the
simulator, which start these states by deposit or drive them at the ports
of one module, and then each of ten cases in ``tests/cases/mutants``, a
patch that puts one survivor into a copy of the RTL. It took 3.1 s.

.. code-block:: text

   pass  limits/histogram: clean RTL passes 2 checks
   pass  limits/record: clean RTL passes 10 checks
   pass  limits/fabric: clean RTL passes 3 checks
   pass  limits/counters: clean RTL passes 5 checks
   pass  limits/port: clean RTL passes 8 checks
   pass  mutant counter_bit17: caught by counters, counters/phase0: 1 of 12 counters wrong from 00000001fff8
   pass  mutant fabric_snapshot_gate: caught by fabric, timebase/high: high word 00000001 after the carry, ...
   pass  mutant frame_gap_valid_load: caught by port, train/carried: TRAINS 0, 0 records, ...
   pass  mutant frame_length_source: caught by port, frame/length3: terminate in block 3: 2 frames, 707 octets ...
   pass  mutant frame_length_wrap: caught by port, frame/length0: terminate in block 0: 2 frames, 731 octets ...
   pass  mutant histogram_clear_end: caught by histogram, clear/busy: busy fell after 67 cycles with 1 of 64 bins ...
   pass  mutant histogram_read_bit19: caught by histogram, bins/read: 59 of 64 bins read back ...
   pass  mutant histogram_read_bit41: caught by histogram, bins/read: 61 of 64 bins read back ...
   pass  mutant record_duration_bit3: caught by record, record/duration: record ...ffffb8..., expected ...fffff8...
   pass  mutant train_octets_over: caught by port, train/saturated: 2 records, the last with frames 7fff, octets 0000d2, ...
   LIMITS PASS

The remaining survivors are equivalent, with the reasons in the design
review, section 4. Of the release draws, ``record_collector.sv:111`` of the
ECO B top stays uncaught, because ECO B's run set leaves out ``overflow``.

3. Results
==========

The following table gives the mutants caught, all and control, for each
configuration and draw. Seed 1 is the draw of the release run, and "before"
is r18. For seed 2 it is the last draw of r12. The first draws of seeds 3 and
4 ran with the bench of commit f350d04, which held the changes of the first
paragraph of section 1, and "after" is the bench of commit 8792427.

===============================  ==============  ==============
Configuration, draw              before          after
===============================  ==============  ==============
``gap_port``, seed 1             28/30, 17/20    28/30, 17/20
``steatite_gap``, seed 1         27/30, 19/20    27/30, 20/20
``gap_port_eco_a``, seed 1       26/30, 16/20    28/30, 17/20
``steatite_gap_eco_a``, seed 1   27/30, 18/20    27/30, 20/20
``gap_port``, seed 2             28/30, 19/20    28/30, 19/20
``steatite_gap``, seed 2         27/30, 17/20    28/30, 19/20
``gap_port``, seed 3             30/30, 17/20    30/30, 17/20
``gap_port``, seed 4             27/30, 18/20    27/30, 18/20
``steatite_gap``, seed 3         25/30, 19/20    27/30, 20/20
``steatite_gap``, seed 4         27/30, 18/20    28/30, 19/20
===============================  ==============  ==============

Line and branch coverage are 100% and 99.0% at the partition and 100% and
98.9% at the top, against 99.7% and 98.5% at both in r18. The simulation time
of the twelve runs, as sign-off reports it, went from 11.67 s to 15.30 s at
the partition and from 18.15 s to 18.37 s at the top, and under ECO A from
10.85 s to 23.44 s at the partition and from 17.51 s to 15.37 s at the top,
with a load of about 15 on the machine in r19 and other work in r18. A second
run of the ECO A partition's bench alone (``--only lock,design,bench`` into
``build/r19_gap_port_eco_a_bench``) gave 25.00 s, with every run, changed or
not, about twice as long as in r18. The old and the new bench, built side by
side and run one after the other under the same load, took 9.2 s and 11.2 s
of wall time for the twelve runs of the base design (twice each), and 9.4 s
to 9.5 s and 11.7 s to 14.1 s of processor time under ECO A, so the changes
add between a fifth and a third.

The runs were ``signoff run signoff/gap_port.toml --only
lock,design,bench,coverage,mutants --out build/r19_gap_port -j 3``, the
same for ``signoff/steatite_gap.toml`` into ``build/r19_steatite_gap`` and
for ``signoff/gap_port_eco_a.toml`` and ``signoff/steatite_gap_eco_a.toml``
into ``build/r19_gap_port_eco_a`` and ``build/r19_steatite_gap_eco_a`` after
``make eco-source REVISION=eco_a``, and the draws ``signoff run
signoff/gap_port.toml --only lock,design,mutants --seed 3 --out
build/r19_gap_port_seed3 -j 3``, the same with ``--seed 4`` into
``build/r19_gap_port_seed4`` and for the top into
``build/r19_steatite_gap_seed3`` and ``build/r19_steatite_gap_seed4``, one
at a time, and the draws of seed 2 in the same way into
``build/r19_gap_port_seed2`` and ``build/r19_steatite_gap_seed2``. The first draws ran in the same way into ``build/so_*``
folders, and with the bench of commit f350d04 the three configurations of
seed 1 had already given 28/30 and 17/20, 27/30 and 20/20, and 28/30 and
17/20 there. Every run gave SIGNOFF PARTIAL with each check that ran
passed, except the first draw of seed 3 at the top, whose 25 of 30 missed
the bar of 85%.

4. Not checked
==============

The sign-off command's gate-level check was not run. In its place the bench
of commit 8792427 was built as that check builds it, on the final netlists
of release r18, and run from the project's root. With the partition's
netlist all twelve runs passed from one random start, and
``snapshot_carry``, ``core_reset``, ``hist_clear`` and ``hist_read`` also
from two more and from all ones. With the top's netlist all twelve runs
passed from one random start and from all ones. ``hist_clear`` took about
40 s with the partition's netlist, against 5 s in r18. Both levels of ECO B
were not run through the sign-off command, and their benches passed on the
patched sources only.
