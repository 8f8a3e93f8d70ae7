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
     - The internal request is dropped when the acknowledge arrives, and the
       register side holds ``reg_ack`` until ``reg_req`` falls. ``rst_n`` lasts
       at least 8 ``clk`` cycles (section 7).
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
     - None in the design. The outcomes are bounded (section 6.5 and the
       interface specification, section 8), and exact comparisons follow a
       reset or clears made while no gap is measured.
     - |hist_clear|, |mixed|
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

The runs named in the table are testbench runs, and their names are defined
only here. The following table gives what each run drives.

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

=================  ==============================================================
Run                Traffic and checks
=================  ==============================================================
|workload|         S, T, S, T, S, T on all eight ports with ``pcs_valid`` always
                   high, line rate and record latency, all results
                   against the model
|mixed|            random frames, gaps, idle stretches and register reads during
                   traffic, address and data changed at the request edge
|errors|           lost and stray terminates, invalid sync headers and block
                   types, aborts by S, C and E, and trains with frames of 8,000
                   octets and more
|overflow|         ``rec_ready`` held low until the ring overflows
|idle_close|       long stretches of ``pcs_valid`` low in mid-train, IDLE_LIMIT
                   of 0, 1 and its reset value
|reg_reset|        ``reg_rst_n`` alone in mid-access and mid-traffic, then an
                   access in the first ``reg_clk`` cycle after it, the wait of
                   a request held through it, timed to the cycle, and top
                   accesses timed at four phases of ``clk``
|core_reset|       ``rst_n`` alone in mid-access and mid-traffic, then an access
                   in the first ``reg_clk`` cycle after it, and both clears and
                   ``rst_n`` while bins 0 to 47 have increments pending
|reset_min|        both resets at their minimum lengths, alone and together, in
                   either order
|reset_sweep|      each reset at each cycle of a register transfer between the
                   clocks, from a random start state
|snapshot_carry|   register map, widths and reset values, low and high word order
                   and the snapshot's source, writes to counters
|hist_clear|       S, T, S, T, S, T from reset and across a software clear
|hist_read|        bin reads against drain slots, bins in flight and clear rounds
=================  ==============================================================

All twelve runs pass at both levels (run records r05 and later). Sign-off
steps named in the table are runs of the sign-off command at partition and
top level.

A revision's bench may change the expected results of a run but must keep
the run, and the sign-off command accepts at most twelve runs. A run can
therefore name several cases, which the testbench runs in turn, each from
both resets as after power-up. The following table gives the run sets of
the revisions, where they differ from the base design's.

==========  ===================================================================
Revision    Runs
==========  ===================================================================
``eco_a``   |workload|, |errors| and |overflow| with the cases of ECO A. Its
            directed case takes the place of the mixed case in |mixed|, so
            the mixed traffic does not run under ECO A.
``eco_b``   |workload|, |errors|, |overflow| and |idle_close| with the cases
            of ECO B, and |mixed| with the directed case of ECO B followed by
            the mixed case. Every run of the base design is kept.
==========  ===================================================================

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

The sign-off command draws mutants of the RTL and counts each one that no run
fails as a survivor, unless its own proof shows the mutant equivalent in the
time that it allows. An equivalent mutant changes no output of the top under
the resets of the specification, section 7. The others are caught by a
testbench run or by a unit test of the project that starts near a counting
limit (``make check-mutant-tests``). The following table gives every
survivor with the run record that found it: r12 for the draws of seeds 1
and 2 at both levels, r18 for the release draws of the ECO revisions, and
r19 for the draws of seeds 3 and 4.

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
     - Equivalent. The third gap of a cycle follows a terminate in the same
       cycle, so it is at most 48 octets, and a deviation is never larger than
       its gap.
   * - ``gap_histogram.sv:238``
     - ``s2_valid`` set by the reset
     - r12
     - Equivalent. Its one extra write, in the first cycle after the reset,
       comes before the clear round that the reset starts, which rewrites every
       word.
   * - ``gap_histogram.sv:207``
     - ``s0_valid`` held at 1 in the reset
     - r12
     - Equivalent. It adds a write of a word's own value, also before the clear
       round.
   * - ``port_registers.sv:193``
     - ``read_request`` left out of the reset
     - r12
     - Equivalent. ``read_pending`` takes the reset ahead of ``read_request``,
       and the partition's reset lasts three edges or more, so a request cut by
       the reset never reaches the drain.
   * - ``frame_tracker.sv:351``
     - bit 15 of the reset value of ``since_start``
     - r12
     - Equivalent. ``since_start`` is read only for a terminate in frame, and
       every frame after a reset begins with a start that reloads it.
   * - ``boundary_encoder.sv:182``
     - ``slot_valid`` or ``live_out`` left out of the reset
     - r12, r19
     - Equivalent. ``frame_end`` and ``live`` are reset at the first edge of
       the reset, so both registers are 0 from the second, and the registers
       that they feed are reset or reloaded before the reset ends.
   * - ``record_ring.sv:177``
     - ``rec_last`` set by the reset
     - r12
     - Equivalent at the top. ``rec_last`` is wrong only while ``rec_valid`` is
       0, and the relay station takes it only with ``rec_valid``.
   * - ``clock_gate.sv:13`` and ``port_counters.sv:65``, counter gates
     - gate of one counter always open
     - r12, r19
     - Equivalent. In a cycle in which the gate would stay shut, the counter
       loads its own value.
   * - ``gap_histogram.sv:237``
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
   * - ``hist_sram.sv:31``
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
   * - ``gap_histogram.sv:79`` and ``:89``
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
   * - ``gap_histogram.sv:79``
     - the reset left out of every increment register
     - r19, partition, seed 3
     - Equivalent. ``bin_valid`` is reset at the first edge of the reset, so
       every increment is 0 from the second edge, and the pre-counts take
       the reset at every edge.
   * - ``gap_measure.sv:228``
     - ``first_valid`` set by the reset
     - r19, partition, seed 3
     - Equivalent. The train tracker is held closed through the reset. In
       the first cycle after it the restart opens a train of at most three
       frames, which the next frame closes without a record, since that
       frame has no gap and cannot join.
   * - ``gap_measure.sv:103``
     - bit 8 of the span of slots 1 and 2 stuck at 0
     - r19, partition, seed 4
     - Equivalent. The second and third frame ends of a cycle belong to
       frames that start in that cycle, so their two spans add up to less
       than 96.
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
   * - ``gap_histogram.sv:186``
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
     - Equivalent. Every answer of a partition or of the top's registers
       arrives while the access that asked for it is still busy.
   * - ``reg_port.sv:93``
     - ``reg_ack`` stuck at 1 in the release of the acknowledge
     - r19, top, seed 4
     - Equivalent. ``reg_rdata`` is 0 while ``reg_ack`` is 0, and every
       acknowledge meets a request that is still high, so the extra clears
       write 0 over 0.
   * - ``record_collector.sv:111``
     - ``!rec_valid`` stuck at 0
     - r18, ECO B top
     - |overflow|, which the run set of ECO B had left out (run r22). The
       output register then stays empty while ``rec_ready`` is low, so one
       record fewer is held before a drop.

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
             in alternating patterns, then counted and read;  ``histogram_clear_end``
             every bin written by a clear round before
             HIST_CLEAR_BUSY falls
record       the record former's counts at, just past and     ``record_duration_bit3``
             far beyond the saturation of each field, and
             with each sticky overflow
fabric       TIMEBASE 128 cycles below its carry into bit     ``fabric_snapshot_gate``
             32, its low word read before the carry and
             the high word after it
counters     all twelve port counters below the carries       ``counter_bit17``
             into bits 17, 32 and 47, below the wrap at
             2^48 and in alternating patterns
port         the partition from the simulator's unknown       ``frame_gap_valid_load``,
             start: a train of carried frames; a train's      ``train_octets_over``,
             counts set to carry out of their top bits in     ``frame_length_wrap``,
             consecutive joins; frames whose block count      ``frame_length_source``
             is set 16 blocks short of its wrap, ending in
             each block of a cycle
===========  ===============================================  ==============================
