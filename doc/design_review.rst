.. ------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ------------------------------------------------------------------

##########################
Steatite-GAP design review
##########################

===========
1. Findings
===========

The plan was reviewed for faults that can be shown with a concrete case.
Findings R1 to R10 come from the first review, P1 to P5 from the second
review, and S1 to S6 from writing the specification. A high finding gives
wrong results or a design that cannot be built, a medium one misses a target
or costs the ECOs, and a low one leaves an outcome undefined. The following
table gives each finding with the fix now in the specification, or the reason
for none, and the run that covers it. Section references are to the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Ports 2 and 5 close a train in the same cycle. Both records reach the
       stream with all 128 bits taken by measurement fields, so neither can
       be traced to its port.
     - high
     - The partition leaves bits [127:125] at 0 and the collector writes the
       port number there.
     - |workload|, |mixed|, port field checked
   * - R2
     - ``reg_addr`` and ``reg_wdata`` were captured in ``clk`` flops and
       ``reg_req`` synchronized from its pin. With 2.0 ns of input delay
       against the 0.95 ns crossing bound these paths start at -1.05 ns, and
       the address can arrive after the synchronized request has captured it.
     - high
     - Every ``reg_*`` input is registered in ``reg_clk`` first, the outputs
       come from ``reg_clk`` flops, and the crossings run flop to flop.
     - top timing sign-off in ``func``, |mixed| with address and data
       changed at the request edge
   * - R3
     - The clock path to the east column was 600 um of default clock wire at
       0.75 ps/um, 450 ps, which with 250 ps inside a partition misses the
       590 ps limit. The top's registers sat about 250 ps early.
     - high
     - The budget split of section 4.1, with the tree routed first on M6 and
       M7 at double width and the top's registers on delayed branches.
     - insertion and skew script at every corner, both levels
   * - R4
     - A clear that writes zeros through the memory's write port stops the
       drain for 64 cycles. With S, T, S, T, S, T from the first cycle after
       reset one pre-counter reaches 255 at cycle 85 and 129 counts are lost.
     - high
     - A clear round writes the pre-count alone (section 6.5).
     - |hist_clear|
   * - R5
     - ``reg_rst_n`` pulses during a slow read and a write request follows at
       once. The core, still busy with the read, acknowledges, and the write
       is taken as done but is lost.
     - high
     - The core lowers its acknowledge only after seeing the request low, and
       the register side waits for the acknowledge to be low. P4 completes
       the fix.
     - |reg_reset|, |reset_sweep|
   * - R6
     - S, T, S, T, S, T blocks carry at most 21 frame octets per cycle
       (176 Gb/s), so a throughput figure on frame data fails by
       construction.
     - medium
     - ``line_gbps`` counts 64-bit block payloads with ``pcs_valid`` high in
       every cycle (403.2 Gb/s), and the run fails on any mismatch with the
       model.
     - |workload|
   * - R7
     - A bin holds 0x0000_0000_FFFF_FFF0. Its low word is read, a drain adds
       0x70, and the high word then reads 1, an error of 2^32.
     - medium
     - A low-word read loads a snapshot that the high-word read returns.
     - |snapshot_carry| checks which value the high word returns, with
       upper words of zero. The carry out of bit 31, which no run reaches,
       is proved by the check ``check-read-snapshot`` (section 3), in run
       r12 and on every revision in run r18.
   * - R8
     - With frames joining at their start, a fifth frame of 63 octets has
       already changed the train when ECO A learns its length, which costs
       about 40 state bits and a mux level in the loop.
     - medium
     - Frames join at their terminate and the length is counted at stage 5,
       so ECO A is a compare and one term in the loop.
     - ECO A sign-off with its added and moved count: SIGNOFF PASS, 42
       cells added and none moved (run r18)
   * - R9
     - A ten-frame train, then ``pcs_valid`` low for a million cycles, then a
       frame 12 octets later gives no record for 1 ms and one record across
       the outage.
     - medium
     - The running gap and IDLE_LIMIT close the train (section 5.3).
     - |idle_close|
   * - R10
     - Sign-off adds the macros' timing-view power to their locked power, so
       with free-running clocks the macros of a partition draw about 12.4 mW
       and not 4 mW.
     - medium
     - The ring clock is gated when idle, and the grid is denser over the
       histogram memory (section 4.3).
     - IR check of the first placed partition and at sign-off
   * - P1
     - The 84 um ring was placed R90 in a core 75 um high. A FinFET process
       allows macros only in R0, R180, MX and MY, so the ring could not be
       placed.
     - high
     - The core is 86.13 um (319 rows) high at 46%, its width follows from the
       placed area, and its ratio of 1.30 is the nearest to 2:1 that the
       upright ring allows. The ring is R0 in the north-east corner with its
       pins facing west, and the histogram memory MY in the north-west corner
       (specification, section 3). The 2:1 target stays missed.
     - floorplan check in CI (orientation, utilization), illegal-macro check
       of the flow
   * - P2
     - A frame that loses its terminate (S, D blocks, then idle) left the line
       in frame, so the open train never closed and the next gap and length
       were wrong.
     - high
     - An S, C or E in a frame aborts it, closes the train and clears the gap
       reference. A T out of frame is counted and ignored. No gap is measured
       before the first frame end after reset (section 6.1).
     - |errors|
   * - P3
     - ``eco_b`` was built on ``eco_a``, so ECO B could not ship before ECO A
       was approved.
     - medium
     - ``eco_a`` and ``eco_b`` are each made from the base database with only
       the change it carries. ``eco_ab`` is made only if both are to ship
       together (section 8).
     - sign-off of each ECO revision, counted against ``base``
   * - P4
     - ``reg_rst_n`` is held for 4 cycles during a bin read that waits for a
       clear round. The acknowledge is low, so the register side takes a new
       write at once. The core ends the old read, sees the request high and
       acknowledges, and the write is taken as done but never executed.
     - high
     - After ``reg_rst_n`` the register side waits 32 ``reg_clk`` cycles, and
       the core drops a result whose request has fallen. ``reg_rst_n`` lasts
       at least 4 ``reg_clk`` cycles (section 7).
     - |reg_reset|, |reset_min|, |reset_sweep|, |hist_read|
   * - P5
     - A write completes, and the register side holds its internal request
       until ``reg_req`` falls. A core reset then clears the acknowledge, so
       the register handshake stalls and the core executes the write again.
     - high
     - The internal request is dropped when an acknowledge is taken, and the
       register side holds ``reg_ack`` until ``reg_req`` falls. From the fall
       of ``rst_n`` until the second ``reg_clk`` edge after its rise the
       register side takes no acknowledge, so an access that the reset cut
       stays requested and is executed again after E4. ``rst_n`` lasts at
       least 8 ``clk`` cycles (sections 7.1 and 7.3).
     - |core_reset|, |reset_min|, |reset_sweep|
   * - S1
     - With the core 86.13 um high, the upright ring and its halo leave
       0.09 um below them, so PCS pins under the ring's 18.72 um would reach
       their input registers only around it.
     - medium
     - The 397 PCS pins lie 0.240 or 0.192 um apart over 93.12 um, west of
       the ring's halo (section 3.3).
     - floorplan check in CI (pin sides), partition timing sign-off
   * - S2
     - The running gap was given as the octets since the last terminate plus
       8, without saying whether the terminate's octet counts. With a
       threshold of 32 and a terminate at position 23, the two readings close
       the train in different cycles.
     - medium
     - The running gap is the gap that a start at the first octet of the next
       valid cycle would have (section 5.3).
     - |workload|, |idle_close|, close cycles compared
   * - S3
     - The plan numbers the edges after reset but not the first PCS cycle
       processed, so a start in the cycle before E4 can be counted by the RTL
       and not by the model.
     - low
     - The first cycle processed is the one sampled at E4, in which TIMEBASE
       is 0 (section 2).
     - |core_reset|, |reset_min|
   * - S4
     - A histogram clear keeps up to one drain period of older gaps, and a
       counter clear falls at an edge that the asynchronous register port
       does not fix. After clears during traffic an exact comparison with the
       model fails.
     - low
     - The histogram clear zeroes every increment and pre-count at the edge
       at which COUNTER_CLEAR zeroes GAPS, so one write of both cuts the bins
       and GAPS at the same PCS cycle (section 6.5 and the interface
       specification, section 8.1). The edge is not fixed against the
       register port, so exact comparisons after a clear in traffic locate
       the cut from GAPS.
     - |hist_clear|, |hist_read|, |core_reset|
   * - S5
     - A high-word read before any low-word read after power-up returns the
       snapshot, which has no reset, so its value is unknown.
     - low
     - None. The value is stated as not defined, and software reads the low
       word first.
     - |core_reset|
   * - S6
     - With the ring full, the records that survive depend on ``rec_ready``
       and on the records held in the link, the relays and the collector, so
       they cannot be compared one for one with the model.
     - low
     - None. Section 6.3 states what a test of overflow compares.
     - |overflow|

=================
2. Testbench runs
=================

The runs named in the tables are runs of the top-level testbench, chosen by
``+test=NAME``, and their names are defined only here. The sign-off of each
level runs all twelve on the whole top.

.. |workload| replace:: ``workload``
.. |mixed| replace:: ``mixed``
.. |errors| replace:: ``errors``
.. |overflow| replace:: ``overflow``
.. |idle_close| replace:: ``idle_close``
.. |reg_reset| replace:: ``reg_reset``
.. |core_reset| replace:: ``core_reset``
.. |reset_min| replace:: ``reset_min``
.. |reset_sweep| replace:: ``reset_sweep``
.. |snapshot_carry| replace:: ``snapshot_carry``
.. |hist_clear| replace:: ``hist_clear``
.. |hist_read| replace:: ``hist_read``

Every run starts with both resets from power-up and reads the bin count from
ID. Two monitors watch the top's ports in every run. On the record stream,
``rec_valid`` must stay 1 with ``rec_data`` unchanged until the record is
taken, and must be 0 at the fourth ``clk`` edge after ``rst_n`` falls and at
every later edge until E4 after its release. On the register port, ``reg_ack`` must not rise without
a request or from the fall of ``rst_n`` until E4 after its release, and must
not fall while ``reg_req`` is high. ``reg_rdata`` must hold while ``reg_ack``
is 1 and be 0 for a write and while ``reg_ack`` is 0, and both must be 0 from
the second ``reg_clk`` edge of a register port reset. Accesses change address,
data and direction at the ``reg_clk`` edge that raises ``reg_req`` and invert
them when it falls, except those of |reg_reset| that are raised at the falling
edge of ``reg_clk``.

Records are compared with an expected queue for each port, one for one and
in order, except in the bursts of |hist_clear| and |hist_read|, whose records
are collected instead. Each record that met no contention gives its latency
from the close cycle to the ring write, and every such latency of a run must
be the same. INVALID_CYCLES counts on while the testbench reads, so it is
held between the testbench's own count of invalid cycles at the request, less
24, and its count at the acknowledge. The other counters and the bins must
match exactly.

The first five runs take their stimulus and expected results from the case
files in ``tests/cases``, which are written from the functional model after
the cycle-level model has been checked against it. The case's register
writes come first, ``rec_ready`` is 1 outside the case's window, and all
records, counters, bins and STATUS of every port are compared after the
case. The other runs drive their own traffic, where they have any, and
compare with the testbench's port model, which follows the specification. The following table gives
what each run drives and checks.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Traffic and accesses
     - Checks and limits reached
   * - |workload|
     - 3,002 cycles of S, T, S, T, S, T with ``pcs_valid`` always high on
       all eight ports, with frames of 0 to 7 octets and gaps of 9 to 16
       that join or break trains, TRAIN_THRESHOLD 10 to 14 and HIST_SHIFT 1
       on port 3.
     - 1,750 records, all counters and bins. Three boundaries in every
       cycle give the line rate over the case's valid cycles and the record
       latency (403.36 Gb/s and 8 cycles in run r21).
   * - |mixed|
     - 2,026 cycles of frames of 64 to 1,518 octets, in trains of 4 to 10
       behind gaps up to TRAIN_THRESHOLD (32 to 64) and in groups of 1 to 3
       behind gaps up to 200. ``pcs_valid`` falls for 1 to 11 cycles before
       some frames, for 1 to 7 inside some frames and for 40 to 139 after
       some groups, with IDLE_LIMIT 48 to 100 and HIST_SHIFT 1 to 3.
     - 103 records, all counters and bins. Trains close by the running gap,
       at a start behind a long gap and at IDLE_LIMIT.
   * - |errors|
     - 2,780 cycles with IDLE_LIMIT 40 and HIST_SHIFT 1. Port 0 has invalid
       sync headers and block types in and out of frame, port 1 a frame of
       65,600 octets inside a train, runts, and each block class in block 4
       behind every sequence of S, T, C and D in blocks 0 to 3. Port 2 has a
       gap of over 65,535 octets and fragments, port 3 stray terminates (six
       in one cycle), frames of about 8,000 octets ending in each block of a
       cycle and one of about 65,200, each followed by two frames of 0
       octets. Port 4 has six starts in one cycle inside a frame, port 5
       lost terminates ended by idle blocks or kept open across 40, 41 or 60
       cycles of ``pcs_valid`` low, and ports 6 and 7 random mixtures.
     - 146 records, all counters and bins. Frame length and gap saturate
       at 65,535, and aborts by S, C and E close trains and clear the gap
       reference.
   * - |overflow|
     - Port 0 closes 420 trains of four frames, one every 4/3 cycles under
       TRAIN_THRESHOLD 12, while ``rec_ready`` is held low for 627 cycles
       from the first case cycle. The other ports carry idle blocks.
     - The ring fills. The first 262 records arrive in order (256 in the
       ring and 6 in the link buffer, relay and collector), with RING_DROPS
       158 and TRAINS 420.
   * - |idle_close|
     - 906 cycles of trains of 5 to 8 frames of 64 to 420 octets behind gaps
       of 20 to 48, TRAIN_THRESHOLD 60 and HIST_SHIFT 2. Each train has one
       stretch of ``pcs_valid`` low after a frame or, in alternate rounds,
       inside one. IDLE_LIMIT is 0, 1, 2, 3, 4, 6, 8 and 12 on ports 0 to 7.
     - 105 records, all counters and bins. The stretches last one cycle
       less than, exactly and one cycle more than IDLE_LIMIT (taken as at
       least 1), and 3 x IDLE_LIMIT + 20 cycles.
   * - |core_reset|
     - ``rst_n`` for its minimum of 8 cycles after 1,500 cycles of random
       traffic, then a read of SCRATCH in the first ``reg_clk`` cycle after
       it. Then 6,000
       cycles of random traffic with errors, outages around IDLE_LIMIT (0 on
       port 3), HIST_SHIFT 0 to 7 and ``rec_ready`` low one cycle in eight.
       Then a record held on the stream into a reset of 300 cycles, with a
       read of ID raised in the reset. Then six rounds in which every port
       bins one gap of 48 octets a cycle into a bin of its own (bins 0 to
       47) while both clears and then ``rst_n`` meet the traffic.
     - SCRATCH reads its reset value, and the random traffic's records,
       counters and every bin match the model. ``rec_valid`` is 0 from the
       fourth edge of the reset, and the ID read completes only after it.
       Each bin equals GAPS after the clears and is empty after the reset.
   * - |reg_reset|
     - Random traffic throughout. ``reg_rst_n`` for its minimum of 4
       ``reg_clk`` cycles at three points of a slow bin read, each followed
       at once by a write.
       Five top accesses raised at four phases of ``clk``, and a write
       request held high through a register port reset of 20 cycles.
     - Each write after a reset is acknowledged no sooner than 30 ``reg_clk``
       cycles after the release and reads back. Top accesses take the same
       time at every phase. The held request waits for the 32 cycles of the
       register side and then takes effect. Records, counters and every bin
       match the model at the end.
   * - |reset_min|
     - Three rounds of random traffic in which both resets at their minimum
       lengths (8 ``clk`` and 4 ``reg_clk`` cycles) start together 0, 7 and
       14 edges into a write of SCRATCH, each followed by 600 cycles of
       traffic.
     - SCRATCH holds its reset value or the written one. After each reset
       the records and counters of every port match the model, with the bins
       of ports 0 and 7, and of every port in the last round.
   * - |reset_sweep|
     - No traffic. ``rst_n`` for 8 cycles from every ``clk`` edge of a slow
       bin read and of a write, over the read's length plus 6, and
       ``reg_rst_n`` for 4 cycles from every ``reg_clk`` edge of the slow
       read, followed by a write. Both resets together from every second
       ``clk`` edge of a write. Then, with the request raised in each quarter
       of a ``clk`` cycle, ``rst_n`` for 8 cycles from every ``clk`` edge
       of a write of SCRATCH, and of a read of bin 42 of port 7 followed at
       once by a read of ID, until two resets in a row fall after the
       acknowledge.
     - The cut read completes after the reset and returns the empty bin. A
       write acknowledged before ``rst_n`` falls is cleared by the reset, and
       one acknowledged after the fall holds. Every write after a register
       port reset or after both resets reads back, and ID reads correctly
       after each reset of one clock and after each cut bin read.
   * - |snapshot_carry|
     - No traffic. Reads and writes of the registers of the top and of
       each partition, of unmapped selects and addresses, and of values
       wider than each register.
     - ID, SCRATCH, every reset value, and writes that keep only each
       field's width. Unmapped addresses read 0 and ignore writes. A high
       word read before any low word keeps its value through writes to a
       counter's and a bin's low word, and a write to a counter does not
       clear it. TIMEBASE lies between its values at the request and the
       acknowledge, and the snapshot follows the last low word of its own
       partition.
   * - |hist_clear|
     - S, T, S, T, S, T on every port from before the release of a reset,
       for 3,000 cycles. In a second burst, HIST_CLEAR twice in a row on
       port 1, COUNTER_CLEAR alone on port 2 and both on ports 3 to 7. A
       train of 32,800 frames of 64 octets ended by a frame aborted in the
       last block of a cycle, then a train of five closed by a start behind
       a gap of 40, 24 cycles later on each port than on the one before.
       Seven trains a port while ``rec_ready`` is held low, then a train with
       gaps of 600 to 4,095 under TRAIN_THRESHOLD 4,095. Clears of both bits
       in directed traffic until each of bins 0 to 39 of every port has met
       a clear once with an increment and once with a pre-count pending,
       with the traffic moved against ``reg_clk`` between rounds.
     - After the reset INVALID_CYCLES is 0 on every port, and on ports 0, 3
       and 6 FRAMES is three a cycle, every gap lies in bin 0 and the
       burst's one record matches field by field. After the clears, port 1's
       bin lies within one drain period of the clear, port 2's counters lie
       within their window and its uncleared bins are exact, and each bin of
       ports 3 to 7 equals GAPS. The trains' records match the model with
       their latency, with the frame count saturated, both link buffer
       entries of every port full, and gap fields at 4,095. After each
       directed clear GAPS locates the cut in the model's log of gaps, the
       cut must fall between two PCS cycles, and each bin that holds or
       should hold gaps must hold exactly its gaps behind the cut (interface
       specification, section 8.1).
   * - |hist_read|
     - S, T, S, T, S, T that hit one bin three times a cycle. Six reads of
       that bin on port 0, a HIST_CLEAR, a read in the round and 12 more
       reads. Directed clears as in |hist_clear| for bins 40 to 63. 32
       reads of a counting bin on every port after both clears, and a gap
       10 octets above HIST_NOMINAL of 0xAAAA and of 0x5555.
     - Each read is larger than the one before and lies within the gaps
       counted between its request and acknowledge, and after the clear
       within one drain period of it. Port 3's uncleared bin is exact. Bins
       40 to 63 are cut exactly as in |hist_clear|, those above 48 with one
       gap a frame of 56 or 64 octets. After the 32 reads the bin equals
       GAPS, so a read issued while its bin is in flight fails the run. The
       gap above HIST_NOMINAL must be the one gap in bin 10, which sets and
       clears every bit of HIST_NOMINAL once in the first bin decoder.

The ECO revisions run the same names on their patched sources. Under ECO A
the testbench's model ends a train at a frame shorter than 64 octets, and
|hist_clear| expects no record from its first burst. Under ECO B the model
rounds the deviation. The directed cases are given in the specification,
section 8.

A revision's bench may change the expected results of a run but must keep
the run, and the sign-off command accepts at most twelve runs. A run can
therefore name several cases, which the testbench runs in turn, each from
both resets as after power-up. The following table gives the run sets of
the revisions, where they differ from the base design's. Both keep every
run of the base design.

==========  ===================================================================
Revision    Runs
==========  ===================================================================
``eco_a``   |workload|, |errors| and |overflow| with the cases of ECO A, and
            |mixed| with the directed case of ECO A followed by the mixed
            case. Every frame of the mixed case is 64 octets or longer, so
            its expected results under ECO A equal the base design's.
``eco_b``   |workload|, |errors|, |overflow| and |idle_close| with the cases
            of ECO B, and |mixed| with the directed case of ECO B followed by
            the mixed case.
==========  ===================================================================

Every run of each set passes at both levels of its revision, in release
run r21 for the base design, in run r22 for ECO B and in run r26 for ECO A.
Sign-off steps named in the findings are runs of the sign-off command at
partition and top level.

======================
3. Proof of wide reads
======================

The check ``check-read-snapshot``, run by ``make checks``, proves the snapshot
rule of finding R7 on the RTL of the register block, the port counters and the
histogram. The proof starts with the register block just reset and the drain
outside a clear round, and with any values in the counters, bins and
pre-counts. Reads of any counter or bin follow in any order, with any events
and gaps in between. Each counter takes any value in every cycle, which
includes every carry. The engine is property directed reachability, so each
result holds for every cycle and not only to a depth. The following table
gives the two proofs and the case that each must be seen to reach, since a
proof that never meets a carry between the two reads would hold vacuously.

========  ============================================  ===============================================
Proof     Property                                      Case reached
========  ============================================  ===============================================
counters  the high word and the low word before it      the counter's upper word changes between the
          form the counter as it stood at one edge of   two reads
          the low word's access, and bits [31:16] of
          the high word are 0
bins      the high word and the low word before it      the drain carries into the upper word of that
          form the count that the bin's read slot       bin between the two reads
          wrote back
========  ============================================  ===============================================

A register block that reads high words live, as in the failing case of R7,
fails both proofs (``check-read-snapshot-bad`` under ``make checks-bad``).
Neither proof checks the sums that the counters and the drain form, which the
testbench checks at small counts.

==============================
4. Mutants that no run catches
==============================

The sign-off command draws mutants of the RTL and counts each one that no
run fails as a survivor, unless its own proof shows the mutant equivalent in
the time that it allows. An equivalent mutant changes no output of the top
under the resets of the specification, section 7. A mutant that is not
distinguishable within the specification changes only an order or an edge
that the specification leaves free, or shows only for inputs that it rules
out. The others are caught by a testbench run or by a unit test of the
project that starts near a counting limit (``make check-mutant-tests``).

Each survivor given as equivalent was also run through the equivalence tool
against the clean RTL (``make check-mutant-equiv``, run r29 on the release
1.3 RTL, run r38 on the first build of release 1.4, and run r39 for the six
cases whose levels hold ``gap_histogram``, on the RTL with the read wait
fix, and run r41 for the case of the acknowledge release, on the RTL with
the acknowledge held off through a core reset), first at its
own module and then at the smallest set of neighbouring modules that its
reason needs. A proof from the reset holds every reset for its least length
(specification, section 7.3), compares the outputs outside the resets, and
shows that each run of the mutant is a run of the clean RTL. A row that was
proved names the kind of proof and the level. A row that was not proved
gives what the tool returned, and its reason stays an argument, unless the
row names a proof of the project's own: the ECO A survivor of run r41, on
which the equivalence tool gave no answer, is proved by temporal induction
with the open tools (``make check-break-later``, run r42).

The following table gives every survivor with the run record that found it:
r12 for the draws of seeds 1 and 2 at both levels, r18 for the release draws
of the ECO revisions, r19 for the draws of seeds 3 and 4, r27 for the
draws of seeds 5 and 6 on the split-ring derivative, whose partition and top
hold the base design's modules, r36 for the draws on the release 1.4
RTL, and r41 for the draws on the release 1.5 RTL. Line numbers are those
of the release 1.5 RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - Place
     - Change
     - Found in
     - Caught by, or reason
   * - ``bin_decoder.sv:23`` and ``:30``, third decoder
     - bit 13 of the deviation or bit 11 of the scaled deviation stuck at
       0, or bit 0 of the last bin inverted
     - r12, r19
     - Proved equivalent by the equivalence tool (sequential from the reset,
       chain of ``frame_tracker``, ``boundary_encoder`` and
       ``gap_histogram``), each of the three. The third gap of a cycle
       follows a terminate in the same cycle, so it is at most 48 octets, and
       a deviation is never larger than its gap.
   * - ``gap_histogram.sv:279``
     - ``s2_valid`` set by the reset
     - r12
     - Not proved: the equivalence tool gave no answer within 900 s on
       ``gap_histogram`` with the count memory built from its model.
       Argument: its one extra write, in the first cycle after the reset,
       comes before the clear round that the reset starts, which rewrites
       every word.
   * - ``gap_histogram.sv:235``
     - ``s0_valid`` held at 1 in the reset
     - r12
     - Not proved: the equivalence tool gave no answer within 900 s on
       ``gap_histogram`` with the count memory built from its model.
       Argument: it adds a write of a word's own value, also before the clear
       round.
   * - ``port_registers.sv:193``
     - ``read_request`` left out of the reset
     - r12
     - Proved equivalent by the equivalence tool (sequential from the reset,
       ``port_registers``). ``read_pending`` takes the reset ahead of
       ``read_request``, and the partition's reset lasts three edges or more,
       so a request cut by the reset never reaches the drain.
   * - ``frame_tracker.sv:351``
     - bit 15 of the reset value of ``since_start``
     - r12
     - Not proved: the equivalence tool found differences with complete
       traces at ``frame_tracker`` and at its chain through ``gap_measure``,
       whose inputs are free, and in the trace examined the classifier's
       ``live`` falls while no reset is asserted, which it never does in the
       partition. With the partition's input registers in the chain it gave
       no answer within 900 s. Argument: ``since_start`` is read only for a
       terminate in frame, and every frame after a reset begins with a start
       that reloads it.
   * - ``boundary_encoder.sv:182``
     - ``slot_valid`` or ``live_out`` left out of the reset
     - r12, r19
     - Proved equivalent by the equivalence tool (sequential from the reset,
       chain of ``frame_tracker`` and ``boundary_encoder``), each of the two.
       ``frame_end`` and ``live`` are reset at the first edge of the reset,
       so both registers are 0 from the second, and the registers that they
       feed are reset or reloaded before the reset ends.
   * - ``record_ring.sv:177``
     - ``rec_last`` set by the reset
     - r12
     - Proved equivalent by the equivalence tool (sequential from the reset,
       the ring with its relay station). ``rec_last`` is wrong only while
       ``rec_valid`` is 0, and the relay station takes it only with
       ``rec_valid``.
   * - ``clock_gate.sv:13`` and ``port_counters.sv:65``, counter gates
     - gate of one counter always open
     - r12, r19
     - Proved equivalent by the equivalence tool (sequential from any start,
       ``port_counters``, with the gates of all twelve counters open). In a
       cycle in which the gate would stay shut, the counter loads its own
       value.
   * - ``gap_histogram.sv:278``
     - ``s3_clear`` stuck at 0
     - r12
     - ``check-mutant-tests``, case ``histogram_clear_end``. HIST_CLEAR_BUSY
       falls one cycle early, while the round's last write is still in the
       pipeline, and a bin read then still sees that write. The
       specification does not fix the ``clk`` cycle in which a register read
       samples STATUS, so no run can expect the flag in that one cycle, and
       the unit test watches the bins when the flag falls.
   * - ``record_former.sv:93``
     - bit 3 of the saturated duration inverted
     - r12
     - ``check-mutant-tests``, case ``record_duration_bit3``. A saturated
       duration needs a train of 2^24 octets (349,526 cycles).
   * - ``hist_sram.sv:49``
     - bit 19 or 41 of the read data stuck at 0
     - r12
     - ``check-mutant-tests``, cases ``histogram_read_bit19`` and
       ``histogram_read_bit41``. Bit 19 of a bin is set after 174,763 cycles
       of three gaps, bit 41 never in a run.
   * - ``port_registers.sv:102``
     - a write also taken as a read
     - r12
     - |snapshot_carry|. The write reloads the snapshot of its partition,
       which must keep the value that a high-word read returned before it.
       The value differs from the reload only as left by power-up, because
       no count of a run reaches 2^32. The mutant runs start all registers
       at 1, so the run sees it there, but not from a start of zeros.
   * - ``reg_fabric.sv:233``
     - reset inverted in the gate of the top's snapshot
     - r12
     - ``check-mutant-tests``, case ``fabric_snapshot_gate``. The snapshot
       then follows TIMEBASE[47:32], which stays 0 for 2^32 cycles.
   * - ``gap_histogram.sv:85`` and ``:96``
     - one bin's increment or pre-count kept through a clear
     - r12
     - |hist_clear| for bins 0 to 39 and |hist_read| for bins 40 to 63, on
       every port. Each bin is cleared while it has an increment and a
       pre-count pending. GAPS, cleared at the same edge, locates the clear
       in the bench's log of gaps, and the bin must hold exactly the gaps of
       its own behind it.
   * - ``train_tracker.sv:103`` and ``:144``
     - frame count's carry into bit 15 lost
     - r18, ECO A partition
     - |hist_clear|, a train of 32,800 frames of 64 octets. Under ECO A the
       trains of shorter frames that saturate the count in the base design
       form no record.
   * - ``boundary_encoder.sv:164``
     - ``abort_last`` stuck at 0
     - r18, ECO A partition
     - |hist_clear|, the same train ended by a frame aborted in the last block
       of a cycle. Its record must arrive before any other event closes the
       train.
   * - ``boundary_encoder.sv:207``
     - ``trail_gap_valid_out`` inverted in port 3
     - r18, ECO A top
     - |hist_clear|, a train of five frames of 64 octets closed by a start
       behind a gap above TRAIN_THRESHOLD. The ports run it 24 cycles apart,
       so the record latency of each is measured.
   * - ``gap_measure.sv:236`` under ECO A
     - ``break_later`` stuck at 0 in port 3
     - r41, ECO A top
     - Equivalent under ECO A, proved by temporal induction
       (``make check-break-later``, run r42); the equivalence tool gave no
       answer within 900 s at the chains from ``frame_tracker`` through
       ``record_former``, from the partition's input registers through
       ``record_former``, and at ``gap_front``. A frame that ends in the
       second or third slot of a cycle started within that cycle, so it is
       shorter than the 48 octets of a cycle, and under ECO A it is a short
       frame. A cycle
       that sets ``break_later`` therefore ends on a short frame and also
       sets ``close_end``, which closes the train whatever the restart
       does, and the train state that the restart would load is read only
       after the next restart loads it again. The proof holds the frame
       tracker, the boundary encoder and the gap measure once and the train
       tracker and record former twice, one reading ``break_later`` and one
       reading 0, with every input free; it shows the two record formers'
       outputs equal in every cycle. On the base RTL, where a long gap breaks
       a train in those slots without a close, the same pair parts
       (``make check-break-later-bad``), so no test can catch the mutant
       under ECO A and none was written.
   * - ``gap_histogram.sv:85``
     - the reset left out of every increment register
     - r19, partition, seed 3
     - Proved equivalent by the equivalence tool (sequential from the reset,
       ``gap_histogram``). ``bin_valid`` is reset at the first edge of the
       reset, so every increment is 0 from the second edge, and the
       pre-counts take the reset at every edge.
   * - ``gap_measure.sv:228``
     - ``first_valid`` set by the reset
     - r19, partition, seed 3
     - Not proved: the equivalence tool reported differences only from states
       of its own choice, with no complete trace, at ``gap_measure``, at its
       chain with ``train_tracker`` and at the chain from the partition's
       input registers through ``train_tracker``. Argument: the train tracker
       is held closed through the reset. In the first cycle after it the
       restart opens a train of at most three frames, which the next frame
       closes without a record, since that frame has no gap and cannot join.
   * - ``gap_measure.sv:103``
     - bit 8 of the span of slots 1 and 2 stuck at 0
     - r19, partition, seed 4
     - Proved equivalent by the equivalence tool (sequential from the reset,
       chain of ``frame_tracker``, ``boundary_encoder`` and ``gap_measure``).
       The second and third frame ends of a cycle belong to frames that start
       in that cycle, so their two spans add up to less than 96.
   * - ``port_counters.sv:74``
     - bit 17 of RING_DROPS stuck at 0
     - r19, partition, seed 4
     - ``check-mutant-tests``, case ``counter_bit17``. The bit is set after
       131,072 dropped records.
   * - ``frame_tracker.sv:370``
     - ``open_gap_valid`` never loaded
     - r19, partition, seed 4
     - ``check-mutant-tests``, case ``frame_gap_valid_load``. The register has
       no reset and keeps its power-up value. The mutant runs start every
       register at 1, where each carried frame's gap is valid and a frame
       without a gap never meets an open train. From 0 or from the unknown
       start of the unit test no carried frame joins a train.
   * - ``frame_tracker.sv:304`` and ``:276``
     - overflow of the 21-bit block count since the start not taken, or
       taken for the wrong source
     - r19, partition, seed 4, and top, seed 3
     - ``check-mutant-tests``, cases ``frame_length_wrap`` and
       ``frame_length_source``. The overflow needs a frame of 2^21 blocks
       (349,526 cycles).
   * - ``train_tracker.sv:100``
     - join inverted in the overflow of the octet count
     - r19, top, seed 4
     - ``check-mutant-tests``, case ``train_octets_over``. The carry out of
       the top bit needs a train of 2^23 octets.
   * - ``gap_measure.sv:261``
     - bit 9 of the prefix's largest gap stuck at 0
     - r19, top, seed 3
     - |hist_clear|, trains with gaps of 600 to 4095 octets under a
       TRAIN_THRESHOLD of 4095. No run had set a threshold above 64.
   * - ``bin_decoder.sv:23``, first decoder
     - bit 13 of HIST_NOMINAL stuck at 0
     - r19, top, seed 3
     - |hist_read|, gaps 10 octets above HIST_NOMINAL 0xAAAA and 0x5555, which
       set and clear every bit once. A second or third gap of a cycle is at
       most 48 octets, so in those decoders a lost bit shows only where
       HIST_NOMINAL without it is below 49, which no run sets.
   * - ``record_ring.sv:141``
     - gate of link buffer entry 0 always open
     - r19, top, seed 3
     - |hist_clear|, seven records a port while ``rec_ready`` is held low,
       so that both entries of every port's link buffer fill.
   * - ``gap_histogram.sv:202``
     - a bin read issued while its bin is in flight
     - r19, top, seed 4
     - |hist_read|, 32 reads of a counting bin on every port, then the bin
       must equal GAPS. The reads had run on port 0 only.
   * - ``reset_sync.sv:16``
     - the core reset synchronizer's second stage without its reset
     - r19, top, seed 4
     - |core_reset|, a record held on the stream into a reset. The reset
       reaches the collector one edge later, and the monitor now requires
       ``rec_valid`` low from the third edge after ``rst_n`` falls.
   * - ``reg_fabric.sv:68``
     - ``busy`` stuck at 1 in the completion of an access
     - r19, top, seed 3
     - Not proved: the equivalence tool reported a difference at ``xack``
       with no complete trace at ``reg_fabric``, and gave no answer within
       900 s on the whole top. Argument: every answer of a partition or of
       the top's registers arrives while the access that asked for it is
       still busy.
   * - ``reg_port.sv:97``
     - ``reg_ack`` stuck at 1 in the release of the acknowledge
     - r19, top, seed 4
     - Proved equivalent by the equivalence tool (sequential from the reset,
       ``reg_port`` behind a requester that keeps the handshake of the
       interface specification, section 5). ``reg_rdata`` is 0 while
       ``reg_ack`` is 0, and every acknowledge meets a request that is still
       high, so the extra clears write 0 over 0. Without the requester the
       tool found a difference with a complete trace.
   * - ``record_collector.sv:111``
     - ``!rec_valid`` stuck at 0
     - r18, ECO B top
     - |overflow|, which the run set of ECO B had left out (run r22). The
       output register then stays empty while ``rec_ready`` is low, so one
       record fewer is held before a drop.
   * - ``port_counters.sv:74``
     - bit 13 of ERROR_BLOCKS stuck at 0
     - r27, partition, seed 5
     - ``check-mutant-tests``, case ``counter_error_bit13``. The bit is set
       after 8,192 error blocks.
   * - ``clock_gate.sv:13``, snapshot gate
     - test pin inverted, so the gate is always open
     - r27, partition, seed 5
     - ``check-mutant-tests``, case ``snapshot_gate_test``. The snapshot
       then takes the histogram's read value, which is 0 outside a bin read,
       in every cycle, so every high word reads 0. A high word other than 0
       needs 2^32 events.
   * - ``frame_tracker.sv:342``
     - bit 14 of the saturation of the idle count inverted
     - r27, partition, seed 5
     - ``check-mutant-tests``, case ``idle_count_bit14``. The count stops at
       0xBFFF, so an IDLE_LIMIT above it never closes a train. The close
       needs 49,152 cycles with ``pcs_valid`` low.
   * - ``frame_tracker.sv:342``
     - live and saturation of the idle count stuck at 1
     - r27, top, seed 5
     - ``check-mutant-tests``, case ``idle_count_wrap``. The count wraps
       after 65,536 cycles with ``pcs_valid`` low, so an IDLE_LIMIT written
       below the count of a running stretch closes the open train, where
       the count must stay at 0xFFFF and never reach it.
   * - ``boundary_encoder.sv:140``
     - gap valid of the third slot inverted for block 2
     - r27, partition, seed 5
     - ``check-mutant-tests``, case ``slot_gap_valid_abort``. A frame can end
       in block 2 only as the first or second of its cycle, so the third
       frame end of a cycle always has a gap. After an abort by a start
       ahead of it, that frame joins the train that the abort closes.
   * - ``gap_measure.sv:72``
     - valid frame and gap of the second slot stuck at 1 in its join
     - r27, top, seed 5
     - ``check-mutant-tests``, case ``joins_second_gap``. A second frame of
       a cycle behind an abort by a start joins the train that the abort
       closes.
   * - ``frame_tracker.sv:107``
     - reference set kept through a close in block 3 while the cycle began
       out of frame
     - r27, top, seed 5
     - ``check-mutant-tests``, case ``prefix_close_set``. After a frame
       that ends in block 1 and one that an idle or error block aborts in
       block 3, the start in block 4 gets a gap from the first terminate
       and joins the train that the abort closes.
   * - ``boundary_encoder.sv:160``
     - a frame end after block 0 always assumed
     - r27, top, seed 6
     - ``check-mutant-tests``, case ``abort_last_block0``. An abort in block
       0 with no frame end after it in its cycle then leaves the train
       open, and no running gap closes it, because the abort clears the
       gap reference.
   * - ``frame_tracker.sv:278``
     - saturation of the span in block 3 stuck at 0
     - r27, partition, seed 5
     - ``check-mutant-tests``, case ``frame_span_over``. A frame of 2^24
       octets (349,526 cycles) in a train then gives a duration far below
       its saturation.
   * - ``frame_tracker.sv:305``
     - the carry of the block count since the start never taken
     - r27, partition, seed 6
     - ``check-mutant-tests``, case ``frame_length_over_set``, which the
       tests of r19 already catch. The carry needs a frame of 2^21 blocks.
   * - ``bin_decoder.sv:23``, first decoder
     - bit 11 of the deviation stuck at 0
     - r27, top, seed 5
     - ``check-mutant-tests``, case ``decoder_deviation_bit11``. A gap 2,048
       to 2,110 octets above HIST_NOMINAL then falls into bin 0 to 62 in
       place of the last bin, at every HIST_SHIFT.
   * - ``hist_sram.sv:49``
     - bit 48 of the read data stuck at 0
     - r27, partition, seed 6
     - ``check-mutant-tests``, case ``histogram_read_bit48``, which the tests
       of r19 already catch. The bit is never set in a run.
   * - ``gap_histogram.sv:322``
     - HIST_CLEAR_BUSY held by the last two stages of the round alone
     - r27, partition, seed 6
     - ``check-mutant-tests``, case ``histogram_busy_round``, which the
       tests of r19 already catch. The flag falls one cycle after the round
       starts.
   * - ``clock_gate.sv:13``, GAPS gate
     - clock inverted at the gate of GAPS
     - r27, partition, seed 6
     - Not distinguishable within the specification. GAPS then loads at the
       falling edge with the same input and clear, half a cycle before the
       clean counter, so a read returns the count that the clean counter
       holds one edge later, and COUNTER_CLEAR drops the same events. The
       interface specification, section 8, fixes the edge at which a read
       samples a counter only to one edge during the access, and the
       specification, section 5.7, bounds the counting latency only from
       above.
   * - ``frame_tracker.sv:380``
     - ``frame_end`` left out of the reset
     - r27, partition, seed 6
     - Proved equivalent by the equivalence tool (sequential from the reset,
       ``frame_tracker``). ``s3_terminate`` is reset at the first edge of the
       reset, so ``frame_end`` is 0 from the second, and the registers that
       it feeds are reset or reloaded before the reset ends.
   * - ``hist_sram.sv:36``
     - write enable of the count memory stuck at 1
     - r27, top, seed 5
     - Proved equivalent on the release 1.4 RTL by the equivalence tool
       (sequential from the reset, ``gap_histogram`` with the count memory
       built from its model, runs r38 and r39). The write clock rises only in write
       slots outside scan, so the enable adds no write. On the release 1.3
       RTL the tool gave no answer within 900 s (run r29), and the reason
       was an argument: the extra writes fall into the reset and the first
       four edges after it, ahead of the clear round that the reset starts,
       which rewrites every word.
   * - ``gap_histogram.sv:105``
     - skip rule of bin 61 inverted
     - r36, partition
     - ``check-mutant-tests``, case ``drain_bin61_inverted``, whose drain
       model sees the memory read in a slot of bin 61 that must be skipped.
       The bin is then drained only at a pre-count of 36 or less, so above
       that it keeps its gaps in the pre-counter, which register reads still
       add. Counts stay exact until 256 gaps wait there, which the locked
       workload never reaches in bin 61. Until then the mutant changes only
       power.
   * - ``gap_histogram.sv:105``
     - bin 43 skipped at every pre-count
     - r36, top
     - ``check-mutant-tests``, case ``drain_bin43_skipped``. The drain unit
       test gives every bin 39 gaps in turn, so that each bin's slot must
       be drained once (check ``drain/every_bin``), and its drain model sees
       the memory left unread in the slot of bin 43. Register reads still
       add the pre-count, so counts stay exact until 256 gaps wait in the
       pre-counter, which the locked workload never reaches in that bin.
   * - ``gap_histogram.sv:323``
     - ``s3_valid`` stuck at 1 in the read result's valid
     - r36, top
     - Proved equivalent by the equivalence tool (sequential from the
       reset, ``gap_histogram`` with the memory compared at its pins, runs
       r38 and r39). ``s3_read`` is set only by a read slot, which is never skipped,
       so ``s3_valid`` is 1 whenever ``s3_read`` is, and both are cleared by
       the reset.
   * - ``reg_port.sv:95``
     - ``!xack_sync`` stuck at 1 in the acceptance of a request
     - r27, top, seed 5
     - Not distinguishable within the specification. ``xack`` falls within
       four ``clk`` cycles (3.8 ns) of ``xreq``, so ``xack_sync`` is low from
       the second ``reg_clk`` edge after the acknowledge. The requester
       holds ``reg_req`` until ``reg_ack`` rises, so ``reg_ack`` stays high
       through that edge and no request is accepted before it. After a
       register port reset, the wait of 32 ``reg_clk`` cycles outlasts every
       acknowledge (specification, section 7.2).
   * - ``train_tracker.sv:100``
     - ``absorb`` stuck at 1 in the overflow of the octet count
     - r27, top, seed 6
     - Proved equivalent by the equivalence tool (sequential from the reset,
       chain of ``train_tracker`` and ``record_former``). Outside a join the
       prefix adds nothing above bit 17, so the extra term is bit 23 of both
       the sum and the carry word. Both are set only when the two words add
       up to 2^24 or more, and the record former then saturates the octets
       from the carry of that sum. The count only grows, so it stays
       saturated.
   * - ``record_ring.sv:177``
     - ``rec_valid`` set by the reset
     - r27, top, seed 6
     - Not proved: the equivalence tool reported differences with no complete
       trace at ``record_ring`` and at the ring with its relay station, and
       gave no answer within 900 s on the ring, relay station and collector.
       Argument: the relay station leaves reset with the partition and takes
       one low beat as the reset ends. The collector holds a low beat only
       until the next one replaces it, and the first record of the port sends
       its own low beat long after.
   * - ``lane_classifier.sv:66``
     - ``valid_out`` set by the reset
     - r27, top, seed 6
     - Not proved: the equivalence tool reported differences with no complete
       trace at ``lane_classifier`` and at the chain from the partition's
       input registers through ``gap_measure``. Argument: the frame tracker
       then sees one valid cycle without ``live`` and without marks after the
       reset, in which only ``since_start`` and ``since_end`` advance.
       Neither is read before a start or terminate reloads it, and the counts
       and closes take a valid cycle only with ``live``.

The unit tests run in the simulator on the RTL of one module, or of the
partition, and start the state that a run cannot reach within its time close
to the limit. The following table gives them with the cases of
``check-mutant-tests``. Each case is a patch in ``tests/cases/mutants`` that
puts one survivor into a copy of the RTL, and the check passes only if the
clean RTL passes every test and each case fails its test with the case's own
FAIL line.

===========  ===============================================  ==============================
Test         Start and check                                  Cases
===========  ===============================================  ==============================
histogram    bins loaded just below the carries into bits     ``histogram_read_bit19``,
             19, 32 and 42, near the top of the count and     ``histogram_read_bit41``,
             in alternating patterns, then counted and read;  ``histogram_read_bit48``,
             every bin written by a clear round before        ``histogram_clear_end``,
             HIST_CLEAR_BUSY falls; the first decoder at      ``histogram_busy_round``,
             every bit of the deviation and every shift       ``decoder_deviation_bit11``
record       the record former's counts at, just past and     ``record_duration_bit3``
             far beyond the saturation of each field, and
             with each sticky overflow
fabric       TIMEBASE 128 cycles below its carry into bit     ``fabric_snapshot_gate``
             32, its low word read before the carry and
             the high word after it
counters     all twelve port counters below the carries       ``counter_bit17``,
             into bits 17, 32 and 47, below the wrap at       ``counter_error_bit13``
             2^48 and in alternating patterns
port         the partition from the simulator's unknown       ``frame_gap_valid_load``,
             start: a train of carried frames; a train's      ``train_octets_over``,
             counts set to carry out of their top bits in     ``frame_length_wrap``,
             consecutive joins; frames whose block count      ``frame_length_source``,
             is set 16 blocks short of its wrap, ending in    ``frame_length_over_set``,
             each block of a cycle, alone and at the head     ``frame_span_over``,
             of a train; trains of back-to-back frames from   ``slot_gap_valid_abort``,
             each block; aborts by a start, an idle or an     ``joins_second_gap``,
             error block ahead of each frame end of a cycle   ``prefix_close_set``,
             and in each block with no frame end after it;    ``abort_last_block0``,
             the count of invalid cycles set short of an      ``idle_count_bit14``,
             IDLE_LIMIT of 0xC000, and past an IDLE_LIMIT     ``idle_count_wrap``,
             lowered below it; a counter above 2^32 read      ``snapshot_gate_test``
             as low and high word
===========  ===============================================  ==============================

=========================
5. Split-ring derivative
=========================

The derivative ``split`` (specification, section 10) was reviewed for faults
that can be shown with a concrete case before it was built. The following
table gives each finding with its fix and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The two ring halves share one gated clock. The ICGx5 that drives the
       base ring's one 25 fF clock pin would drive about 54 fF (two pins and
       25 um of wire). Its transition at SS is already 114 ps at 46 fF, over
       the clock path limit of 90 ps, so the clock slew check fails on every
       derivative partition.
     - medium
     - One clock gate for each half on the shared enable, each placed beside
       its clock pin by the flow, as the base ring's gate is.
     - the project's clock slew check at every corner and mode on the
       derivative's layouts, 78.7 ps at worst at SS (run r25); sign-off's
       electrical check
   * - D2
     - The derivative holds 24 macros against the requirements' 16, and the
       plan only said that the README mentions it. The derivative then swaps
       the tracked outline miss for an untracked one.
     - medium
     - The macro count is a listed miss of the derivative (pending row
       ``split_macro_count``) and a row of the README's table, and the
       derivative is offered as an option beside the base.
     - the project's layout check counts the memories of every partition
       copy and the top, and shows the derivative's 24 open (run r25)
   * - D3
     - The outline goal was rounded down (10,203 um2 against 141.534 x
       72.09 = 10,203.2 um2 for an outline one site and one row over the
       plan's), so the rounding that the plan allows would fail.
     - low
     - The goal is 10,204 um2. The built outline is 141.48 x 71.82 um
       (10,161 um2).
     - sign-off's goals check on ``die_area_um2`` of ``gap_port_split``
       (run r25)
   * - D4
     - With only the ring wrapper changed, the derivative's partition would be
       handed over as ``gap_port`` at 141.48 x 71.82 um beside the released
       ``gap_port`` at 114.26 x 88.29 um, two hand-off cells of one name and
       different sizes.
     - medium
     - The derivative's partition and top are named ``gap_port_split`` and
       ``steatite_gap_split``, written from the base RTL before synthesis.
     - the hand-off view checks of the derivative, which read its LEF and
       Liberty views by those cell names (run r25)

===================================================
6. Spare cells, ECO C and the east end of the spine
===================================================

The spare-cell provision, the metal-only revision ``eco_c`` and the fixes at
the east end of the spine (specification, sections 8.3 and 8.4) were
reviewed in the same way before they were built. The following table gives
each finding with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - ECO C needs three to four gates in each of the three frame-end slots
       (an AOI21, an inverter and an OAI21 for the complement of
       len[4] & (len[3] | len[2] | len[1] & len[0]), or a NAND2, a NOR2, an
       inverter and an AOI21 for the term itself), and up to seven a slot
       where synthesis folded the term into a complex gate with len[8:5].
       One cluster at the compares held two inverters, one AOI21 and one
       OAI21, so the third slot was a gate short, and the missing gates
       would come from a grid cluster 10 to 20 um away, near the reach of an
       x1 gate within the 160 ps transition limit, with no resizing allowed.
     - high
     - Clusters of 16 cells with three inverters, two AOI21 and two OAI21 at
       x1 drive, two clusters at each likely cone, the frame-length compares
       among them, and the ECO free to take gates from several clusters
       within the transition and fanout limits.
     - the ECO C run on the routed base: no cell added, moved, removed or
       resized, sign-off's frozen check of the base layers, equivalence with
       the patched RTL, transition and timing (run r31)
   * - E2
     - The plan offered a top RTL change that merges a column's two record
       links ahead of the east end. A merged 64-bit link carries one record
       every two cycles for two ports. With both ports closing a train every
       two cycles, each ring gains 0.25 record a cycle and fills in about
       1,000 cycles, after which RING_DROPS counts records that the base
       delivers. A merged link at full rate needs 131 wires, as many as the
       two that it replaces.
     - high
     - The merge is not among the fixes, and the top RTL is unchanged. The
       east end was cleared in layout: the top's repair buffers no net
       against crosstalk, which no limit asks for, and its placement density
       is 0.30.
     - the base top's global route, 96% and 95% at its tightest gcell
       (run r30), and the testbench's sustained and overflow runs at the top
       in every revision (runs r25, r33 and r34)

==================================================
7. Power recovery of the histogram memory's clocks
==================================================

The drain that skips slots with a small pre-count and the gated clocks of the
histogram memory (specification, sections 5.6 and 4.3) were reviewed in the
same way before they were built. The following table gives each finding with
its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The plan bounded a round at 69 cycles from the top's four ``reg_clk``
       cycles per access. The partition's own bus takes a new access once
       ``csr_rvalid`` of the last has been seen, one histogram read every 9
       cycles. A bin skipped at its choice with a pre-count of 45, while
       eight reads of other bins take slots, is chosen again 72 cycles later
       and reaches 45 + 3 x 73 = 264, so the pre-counter wraps and 256 gaps
       are lost. The testbench never reaches it, since at most four reads
       fit in a round through the top.
     - high
     - The round is bounded by the partition's bus (R = 72), which allows a
       skip only at a pre-count of 36 or less at the choice. The threshold
       and its derivation stand in the specification, section 5.6.
     - ``check-mutant-tests``, test ``drain``, checks ``threshold/at`` and
       ``threshold/above`` at a read every 9 cycles, and the model's
       self-tests at the threshold
   * - F2
     - A test that puts a bin at the threshold and stretches the round also
       passes a rule one count too generous, which skips the same bin and
       sees the same largest pre-count of 255. Only a bin one count above
       the threshold tells the two apart, and three increments a cycle reach
       only multiples of 3. A rule one count too strict, a slot never
       skipped and a gate held open change no count, so no functional test
       catches them.
     - medium
     - Unit tests at the threshold and one count above it, with the first
       increments shaped to land on 36 and 37, and a drain model in the
       unit test that checks every rising edge of each gated clock and each
       memory enable in every cycle.
     - ``check-mutant-tests``, test ``drain``, against ten mutants of the
       threshold, the skip condition and the gate enables (cases
       ``drain_*``), each caught
   * - F3
     - The derivative's partition goal of 12.5 mW did not nest in its top's
       101.7 mW. The top counts its eight partitions' own figures plus its
       own 1.98 mW, and 8 x 12.5 + 1.98 = 101.98 mW, so a partition between
       12.47 and 12.5 mW passes at its level and fails at the top.
     - medium
     - The derivative's partition goal is 12.4 mW (8 x 12.4 + 1.98 =
       101.2 mW). The base nests as it stands (8 x 11.6 + 1.90 = 94.7 mW
       against 95.0 mW).
     - the power goals of sign-off at both levels of both products (runs r36,
       r37 and r40)
   * - F4
     - The clock tree feeds both histogram memory pins from a tap above the
       nearest register leaf, which clocks the memory ahead of its registers
       and saves hold buffers on its 78 signal pins. Behind two new clock
       gates clocked as leaves, the memory would be clocked one gate delay
       after its registers, at a partition hold slack of +9.3 ps, and hold
       repair would add buffers beside the memory.
     - medium
     - Both gates are placed beside their memory pins and fed from the same
       early tap, through the buffer that used to feed the pins.
     - hold at FF in sign-off, and the memory's clock slew in the project's
       clock slew check (runs r36, r37 and r40)

One further finding came from the drain unit test once its reads were aimed
at the drain, after release run r37 (run r38). It is given in the following
table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F5
     - A read of a bin waits while the bin is in flight in the drain
       pipeline, and the wait looked at the stages' valid bits. A skipped
       slot leaves them low, so a read of a bin whose slot was skipped in
       the last three cycles did not wait, and its ``csr_rvalid`` came up to
       three ``clk`` cycles sooner than in release 1.3 (read done after
       edge c + 4 against c + 7 for a bin chosen at edge c). No value
       changed, but the cycle of a port did.
     - low
     - Three stage bits beside the valid bits mark every slot, drained or
       skipped, and the read's wait looks at them, which gives the wait of
       release 1.3 (specification, section 5.6; run r39).
     - ``check-mutant-tests``, test ``drain``, check ``reads/skipped``,
       which fails on the first build of release 1.4 (case
       ``drain_read_skip_no_wait``)
