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
time that it allows. The following table gives the survivors of the draws of
seeds 1 and 2 at both levels, with the reason why no run catches them. An
equivalent mutant changes no output of the top under the resets of the
specification, section 7. The others show only after more events than a run
can hold, or at a port and bin that no run tests.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Place
     - Change
     - Reason
   * - ``bin_decoder.sv:23``, third decoder
     - bit 13 of the deviation stuck at 0
     - Equivalent. The third gap of a cycle follows a terminate in the same
       cycle, so it is at most 48 octets, and a deviation is never larger than
       its gap.
   * - ``gap_histogram.sv:238``
     - ``s2_valid`` set by the reset
     - Equivalent. Its one extra write, in the first cycle after the reset,
       comes before the clear round that the reset starts, which rewrites every
       word.
   * - ``gap_histogram.sv:207``
     - ``s0_valid`` held at 1 in the reset
     - Equivalent. It adds a write of a word's own value, also before the clear
       round.
   * - ``port_registers.sv:193``
     - ``read_request`` left out of the reset
     - Equivalent. ``read_pending`` takes the reset ahead of ``read_request``,
       and the partition's reset lasts three edges or more, so a request cut by
       the reset never reaches the drain.
   * - ``frame_tracker.sv:351``
     - bit 15 of the reset value of ``since_start``
     - Equivalent. ``since_start`` is read only for a terminate in frame, and
       every frame after a reset begins with a start that reloads it.
   * - ``boundary_encoder.sv:182``
     - ``slot_valid`` left out of the reset
     - Equivalent. ``frame_end`` is reset at the first edge of the reset, so
       ``slot_valid`` is 0 from the second, and the registers that it feeds are
       reset or reloaded before the reset ends.
   * - ``record_ring.sv:177``
     - ``rec_last`` set by the reset
     - Equivalent at the top. ``rec_last`` is wrong only while ``rec_valid`` is
       0, and the relay station takes it only with ``rec_valid``.
   * - ``clock_gate.sv:13`` and ``port_counters.sv:65``, counter gates
     - gate of one counter always open
     - Equivalent. In a cycle in which the gate would stay shut, the counter
       loads its own value.
   * - ``gap_histogram.sv:237``
     - ``s3_clear`` stuck at 0
     - HIST_CLEAR_BUSY falls one cycle early, and a bin read can then take the
       slot behind the round's last write, which it still sees. No run reads
       STATUS in that one cycle.
   * - ``record_former.sv:93``
     - bit 3 of the saturated duration inverted
     - Not reached. A saturated duration needs a train of 2^24 octets, which
       takes 349,526 cycles, over 10 s of simulation.
   * - ``hist_sram.sv:31``
     - bit 19 or 41 of the read data stuck at 0
     - Not reached. Bit 19 of a bin is set after 174,763 cycles of three gaps,
       and bit 41 never in a run.
   * - ``port_registers.sv:102``
     - a write also taken as a read
     - Not reached. The fabric drops its second answer, and the snapshot that
       it reloads holds 0 until a count passes 2^32.
   * - ``reg_fabric.sv:233``
     - reset inverted in the gate of the top's snapshot
     - Not reached. The snapshot then follows TIMEBASE[47:32] in every cycle,
       which stays 0 for 2^32 cycles.
   * - ``gap_histogram.sv:79`` and ``:89``
     - one bin's increment or pre-count kept through a clear
     - Not reached. Each changes one bin of one port, and only for gaps binned
       just before a clear. |core_reset| holds an increment at a clear for bin
       6p + r of port p in round r, 48 of the 384 pairs of port and bin.
