.. ------------------------------------------------------------------
.. interface.rst
.. Ports, registers and access rules of Steatite-GAP
.. ------------------------------------------------------------------

####################################
Steatite-GAP interface specification
####################################

==================
1. Top-level ports
==================

The top level, ``steatite_gap``, has the following ports. Port p is one of the
eight PCS ports, 0 to 7. The PCS ports and the record stream are timed on
``clk``, and the register port on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 16 45

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west, spine
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west, spine
     - core reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - west, spine
     - 1 bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_en``
     - in
     - 1
     - west, spine
     - scan shift enable and clock gate test enable, 0 in ``func``
   * - ``scan_in[33:0]``
     - in
     - 34
     - west, spine
     - chain 4p + k is chain k of partition p, chain 32 the top's ``clk``
       chain and chain 33 its ``reg_clk`` chain
   * - ``scan_out[33:0]``
     - out
     - 34
     - west, spine
     - chain outputs in the same order, 0 in the RTL, stitched by the flow
   * - ``pcs<p>_data[395:0]``
     - in
     - 396
     - south (p = 0 to 3), north (p = 4 to 7)
     - six 66-bit PCS blocks per cycle
   * - ``pcs<p>_valid``
     - in
     - 1
     - as the data
     - 1 when ``pcs<p>_data`` carries blocks
   * - ``rec_valid``
     - out
     - 1
     - east, spine
     - record stream valid
   * - ``rec_data[127:0]``
     - out
     - 128
     - east, spine
     - record, format in the specification, section 5.4
   * - ``rec_ready``
     - in
     - 1
     - east, spine
     - record stream ready
   * - ``reg_clk``
     - in
     - 1
     - east, spine
     - register port clock, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - east, spine
     - register port reset, active low, asynchronous assertion
   * - ``reg_req``
     - in
     - 1
     - east, spine
     - access request
   * - ``reg_write``
     - in
     - 1
     - east, spine
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - 16
     - east, spine
     - word address (section 6.1)
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - east, spine
     - write data
   * - ``reg_ack``
     - out
     - 1
     - east, spine
     - access done
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - east, spine
     - read data, valid while ``reg_ack`` is 1, 0 for a write and 0 while ``reg_ack`` is 0

The clock periods are given in the specification, section 2, and the port
timing budgets in section 4.2.

==================
2. Partition ports
==================

The partition, ``gap_port``, has the following ports. They run on ``clk``. The
north edge of the partition faces the spine in both rows of the top.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 14 49

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north, centre
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - registered core reset from the top, registered again inside
   * - ``pcs_data[395:0]``
     - in
     - 396
     - south, bit 0 west
     - six 66-bit PCS blocks per cycle
   * - ``pcs_valid``
     - in
     - 1
     - south
     - 1 when ``pcs_data`` carries blocks
   * - ``timebase[31:0]``
     - in
     - 32
     - north
     - TIMEBASE[31:0], two cycles late
   * - ``csr_valid``
     - in
     - 1
     - north
     - register bus request, one-cycle pulse
   * - ``csr_write``
     - in
     - 1
     - north
     - 1 for a write
   * - ``csr_addr[11:0]``
     - in
     - 12
     - north
     - word address inside the partition
   * - ``csr_wdata[15:0]``
     - in
     - 16
     - north
     - write data (bits [15:0] of ``reg_wdata``; no partition register is wider)
   * - ``csr_rvalid``
     - out
     - 1
     - north
     - register bus answer, one-cycle pulse
   * - ``csr_rdata[31:0]``
     - out
     - 32
     - north
     - read data, 0 outside the ``csr_rvalid`` cycle
   * - ``rec_valid``
     - out
     - 1
     - north
     - record link valid
   * - ``rec_last``
     - out
     - 1
     - north
     - 1 on the second beat of a record
   * - ``rec_data[63:0]``
     - out
     - 64
     - north
     - record link beat
   * - ``rec_ready``
     - in
     - 1
     - north
     - record link ready
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable and clock gate test enable
   * - ``scan_in[3:0]``
     - in
     - 4
     - north
     - four chains, unread in the RTL, stitched by the flow
   * - ``scan_out[3:0]``
     - out
     - 4
     - north
     - four chains, 0 in the RTL

============
3. PCS input
============

``pcs<p>_data`` and ``pcs<p>_valid`` are sampled at each rising edge of
``clk``. The PCS has no ready, so each cycle with ``pcs<p>_valid`` high is
taken outside reset. The block layout and the classes are given in the
specification, section 5.1.

=========================
4. Record stream and link
=========================

4.1 Record stream
-----------------

The top sends records on a valid/ready stream with the following rules.

* A record is transferred at a ``clk`` edge at which ``rec_valid`` and
  ``rec_ready`` are both 1.
* Once ``rec_valid`` is 1, it stays 1 and ``rec_data`` stays unchanged until
  the record has been transferred.
* ``rec_ready`` may change at any edge. It feeds flops or one level of select
  only.
* ``rec_valid`` and ``rec_data`` come from flops.
* One record can be transferred in each cycle. Bits [127:125] carry the port
  number.

4.2 Partition record link
-------------------------

A partition sends each record as two 64-bit beats with the same transfer rule
as the stream. The following table gives the beats.

======  ============  ===================================================
Beat    ``rec_last``  ``rec_data[63:0]``
======  ============  ===================================================
0       0             record bits [63:0]
1       1             record bits [127:64], with bits [127:125] at 0
======  ============  ===================================================

4.3 Partition register bus
--------------------------

The fabric in the top sends one access at a time to one partition, through a
pipeline of equal depth to all partitions. The bus follows these rules.

* ``csr_valid`` is a one-cycle pulse, and ``csr_write``, ``csr_addr`` and
  ``csr_wdata`` are valid in that cycle.
* The partition answers each access, read or write, mapped or not, with
  exactly one ``csr_rvalid`` pulse, 2 or more cycles after ``csr_valid``.
  Histogram reads take longer.
* ``csr_rdata`` carries the read data in the ``csr_rvalid`` cycle and is 0 in
  all other cycles, so the fabric combines the eight buses by OR. It is 0 for
  a write.
* ``csr_valid`` does not rise again before the ``csr_rvalid`` of the previous
  access.

================
5. Register port
================

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. All ``reg_*`` inputs are registered in ``reg_clk`` flops first,
and ``reg_ack`` and ``reg_rdata`` come from ``reg_clk`` flops. The following
table gives the phases of one access.

=====  =============================================  ==============================================
Phase  Requester                                      Register port
=====  =============================================  ==============================================
1      drives ``reg_write``, ``reg_addr``,
       ``reg_wdata`` and raises ``reg_req``
2      holds all four                                 performs the access, then raises ``reg_ack``
                                                      with ``reg_rdata`` valid
3      lowers ``reg_req``                             holds ``reg_ack`` and ``reg_rdata``
4                                                     lowers ``reg_ack``
5      may raise ``reg_req`` again
=====  =============================================  ==============================================

``reg_write``, ``reg_addr`` and ``reg_wdata`` must be stable while ``reg_req``
is 1. They may change at the same ``reg_clk`` edge that raises ``reg_req``. The
requester must keep ``reg_req`` high until ``reg_ack`` rises, and may raise it
again only while ``reg_ack`` is 0. From the rise of ``reg_req`` to the rise of
``reg_ack`` an access takes at least four ``reg_clk`` cycles, and its length is
otherwise not fixed. All accesses are acknowledged, including accesses to
unmapped addresses.

===============
6. Register map
===============

6.1 Address decode
------------------

All addresses are word addresses, and all registers are 32 bits wide. The
top's address ``reg_addr[15:12]`` selects the target, and ``reg_addr[11:0]``
is the address inside it, as the following table gives.

====================  ================================================
``reg_addr[15:12]``   Target
====================  ================================================
0 to 7                partition p (``u_port<p>``), ``csr_addr`` = ``reg_addr[11:0]``
8                     registers of the top (section 6.3)
9 to 15               none, reads return 0 and writes are ignored
====================  ================================================

Unmapped addresses read 0 and ignore writes. Unused bits read 0, and writes to
them and to read-only registers are ignored. The register of partition p at
address a has the top address 0x1000 x p + a, so STATUS of port 3 is 0x3005.

6.2 Partition registers
-----------------------

Each partition has the following registers. Reset values apply after a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 43 15

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - CONTROL
     - W1
     - [0] HIST_CLEAR, [1] COUNTER_CLEAR, a 1 starts the action, reads 0
     -
   * - 0x001
     - TRAIN_THRESHOLD
     - RW
     - [11:0] largest gap inside a train
     - 32
   * - 0x002
     - IDLE_LIMIT
     - RW
     - [15:0] invalid cycles that close a train
     - 1024
   * - 0x003
     - HIST_NOMINAL
     - RW
     - [15:0] nominal gap of the histogram
     - 20
   * - 0x004
     - HIST_SHIFT
     - RW
     - [2:0] bin width is 2^HIST_SHIFT octets
     - 0
   * - 0x005
     - STATUS
     - RO
     - [0] HIST_CLEAR_BUSY, [16:8] RING_LEVEL (records held in the ring,
       0 to 256)
     - RING_LEVEL 0
   * - 0x010 + 2i
     - COUNTER_LO[i]
     - RO
     - bits [31:0] of counter i (i = 0 to 11), loads the snapshot with bits
       [47:32]
     - 0
   * - 0x011 + 2i
     - COUNTER_HI[i]
     - RO
     - the snapshot, which after the counter's own low-word read holds bits
       [47:32] in [15:0] and 0 above
     -
   * - 0x100 + 2b
     - BIN_LO[b]
     - RO
     - bits [31:0] of bin b (b = 0 to BINS - 1), loads the snapshot with bits
       [63:32]
     - clear round
   * - 0x101 + 2b
     - BIN_HI[b]
     - RO
     - the snapshot
     -

The counter indices are listed in the specification, section 5.7. Counters
occupy 0x010 to 0x027 and bins 0x100 to 0x100 + 2 x BINS - 1 (0x17F at
``BINS`` = 64).

6.3 Top registers
-----------------

The top holds the following registers, given with their full addresses.

=========  ============  ======  ==========================================  ======
Address    Name          Access  Bits                                        Reset
=========  ============  ======  ==========================================  ======
0x8000     ID            RO      0x5347_0000 + BINS (0x5347_0040 at 64)
0x8001     SCRATCH       RW      [31:0]                                      0
0x8002     TIMEBASE_LO   RO      TIMEBASE[31:0], loads the top's snapshot
                                 with TIMEBASE[47:32]
0x8003     TIMEBASE_HI   RO      the top's snapshot in [15:0]
=========  ============  ======  ==========================================  ======

6.4 Values wider than 32 bits
-----------------------------

Counters, bins and TIMEBASE are read low word first. Each partition has one
snapshot register, and the top has one more. A read of any low word loads the
snapshot of its partition, or of the top, with the upper bits of the same value
at the same edge. A read of any high word of that partition or of the top
returns the snapshot, whatever low word was read last, and leaves it unchanged.
A partition's snapshot has no reset. It keeps its value through both resets,
and before the first low-word read after power-up its value is not defined.
The top's snapshot is cleared by the core reset.

========================
7. Clock gating and scan
========================

Register banks that load rarely are clock gated, and the test enable of each
gate is ``scan_en``. The histogram memory's read and write clocks are gated in
the slots that skip it (specification, section 5.6). Nothing of this can be
seen at a port or register: every count, record, counter and read value,
and the cycle of every ``csr_rvalid``, is that of a drain that reads and
writes in every slot. A skipped slot holds back a read of its bin exactly as
a drained slot does (section 8).

The partition has four scan chains and the top one chain for each clock.

=====================
8. Requests that meet
=====================

The following table gives the outcome wherever two requests meet on one
address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Register read of a bin against the drain of that bin
     - The read takes the drain slot of the bin's memory. The value returned
       and written back is the count at that slot, and increments of that
       cycle are counted later, so none is lost or counted twice. If the bin
       is in flight in the drain pipeline, the read waits until it has left.
       Whether the drain skipped the bin's last slot (specification, section
       5.6) cannot be seen: the read adds the whole pre-count in its own
       slot, so it returns the same value either way, and a skipped slot
       holds the read back as a drained one does, so it also takes the same
       slot.
   * - Register read of a bin against a clear round
     - The read waits until the round has ended and returns the gaps counted
       from the cut (section 8.1).
   * - HIST_CLEAR against counting
     - Every bin is cut at the same PCS cycle, whatever its drain slot
       (section 8.1).
   * - HIST_CLEAR written during a clear round
     - The round starts again from the slot that the drain chooses next, and
       the cut of the new write applies.
   * - HIST_CLEAR and COUNTER_CLEAR in one write
     - Both take effect from the same write and cut the bins and GAPS at the
       same PCS cycle.
   * - Low-word read, then high-word read of the same partition
     - The high word is the upper part of the value that the low-word read
       returned, even if the value has changed in between.
   * - Low-word read, another low-word read, then a high-word read
     - The high word belongs to the second low-word read.
   * - Low-word read, access to another partition or the top, then a
       high-word read
     - The snapshot of the first partition is unchanged, so the high word
       belongs to the low-word read.
   * - Counter read against counting
     - The read returns the counter at one ``clk`` edge during the access.
       Events that reach the counter after that edge are not included.
   * - COUNTER_CLEAR against counting
     - All twelve counters are zeroed at one ``clk`` edge between the rise of
       ``reg_req`` and the rise of ``reg_ack``. Events that reach a counter at
       that edge are dropped, and later ones are counted. With the counting
       latency of the specification, section 5.7, a counter read after the
       clear lies between the model's count from the cycle after ``reg_ack``
       rose and its count from 11 cycles before ``reg_req`` rose.
   * - Configuration write against traffic
     - The order is free. Events in the pipeline when the write takes effect
       may use the old or the new value.
   * - Ring write against ring read
     - The write takes the port, and the read waits for the next cycle
       without a write. No record is lost, repeated or reordered, and a
       record can be read at the earliest one cycle after its write.
   * - Record formed while the ring holds 256 records
     - The record is dropped and counted in RING_DROPS.
   * - Records of several ports ready in one cycle
     - The collector sends one per cycle, round-robin. The order between
       ports is free, and the records of one port keep their closing order.
   * - Register access against ``rst_n``
     - No ``reg_ack`` rises from the fall of ``rst_n`` until the core has
       left reset at E4. A ``reg_ack`` that is already high when ``rst_n``
       falls stays high until ``reg_req`` falls. If ``reg_req`` is still high
       when the core leaves reset, the access is executed then, so
       an access cut by the reset is executed after it. A write can then take
       effect twice, but never zero times if the requester waits for
       ``reg_ack``. A write acknowledged before ``rst_n`` falls is not
       executed again.
   * - Register access against ``reg_rst_n``
     - ``reg_ack`` falls and the access is abandoned. The core may still
       execute it, so a write can take effect and a low-word read can load
       the snapshot, but the result is never returned.
   * - Access in the first ``reg_clk`` cycle after ``rst_n`` ends
     - It is executed once the core is free at E4 (specification, section 2).
       A bin read also waits for the clear round that the reset started.
   * - Access in the first ``reg_clk`` cycle after ``reg_rst_n`` ends
     - It is taken when the wait of the register side after the release has
       ended (specification, section 7.2), and so is a request held high
       through the reset.
   * - Register access against both resets
     - The order of the two resets is free. ``reg_ack`` rises only after the
       core has left reset and the wait of the register side has ended,
       whichever comes last.

8.1 Histogram clear
-------------------

A write of 1 to CONTROL.HIST_CLEAR cuts the gaps of its partition at one PCS
cycle. A gap belongs to the cycle that holds its start, and cycles are named
by the ``clk`` edge at which the partition's input register samples them. Let
V be the edge at which the partition samples ``csr_valid`` of the write. The
gaps of cycles sampled at V - 3 or later are counted, and those of earlier
cycles are dropped. After the clear round every bin holds exactly its gaps
from the cut on, whatever its drain slot, and a read returns them up to the
read's own slot.

COUNTER_CLEAR zeroes GAPS at the same cut. When one write sets both bits, the
sum of all bins equals GAPS once the line has stopped, also for a write in
traffic. Bits written in separate accesses cut at the V of each.

Seen at the top, V falls at one ``clk`` edge between the rise of ``reg_req``
and the rise of ``reg_ack`` and is not otherwise fixed, so a test at the top
locates the cut from GAPS cleared in the same access. The cycle sampled at
V - 3 begins after the rise of ``reg_req``, because the request passes two
``reg_clk`` registers and a two-flop synchronizer on its way. A bin therefore
never holds a gap of a cycle before the access began, and in particular none
measured more than one drain period (64 cycles plus read slots) before the
round. Tests that do not locate the cut may use that bound.

The write takes effect at the following edges of ``clk``. W is the number of
words of a count memory, 64 except for a memory that holds 32 bins (``BINS``
of 32, and the second memory at 96). With two memories HIST_CLEAR_BUSY falls
with the last write of the longer round.

==========  ==========================================================================
Edge        Event
==========  ==========================================================================
V           the request register samples ``csr_valid``
V + 1       the register block raises the clear to the histogram and the counters
V + 2       increments and pre-counts of every bin zeroed, which drops the gaps of
            cycles sampled up to V - 4, and HIST_CLEAR_BUSY rises
V + 3       gaps of the cycle sampled at V - 3 reach the increment registers
V + 2 + k   round slot k chosen, k = 0 to W - 1, with no read slot in the round
V + W + 5   last round write to the memory, HIST_CLEAR_BUSY falls (V + 69 at W = 64)
==========  ==========================================================================

A slot chosen at edge c takes the bin's pre-count at c + 1 and writes the
memory at c + 4. Let P be the pointer of round slot 0, so that round slot k
serves bin P + k (modulo W) of the memory. The following table gives what each
bin holds after its slot, including the three bins whose slots came just
before the round and whose write-backs land in it.

.. list-table::
   :header-rows: 1
   :widths: 22 18 34 26

   * - Bins
     - Slot chosen at
     - Memory word written with
     - Pre-counter after the slot
   * - P - 3 to P - 1
     - V - 1 to V + 1
     - the old count plus the pre-count, or the pre-count alone in a slot
       of an earlier round, later overwritten by round slots W - 3 to W - 1
     - zeroed at V + 2
   * - P and P + 1
     - V + 2 and V + 3
     - 0
     - gaps from V - 3 on
   * - P + k, k = 2 to W - 1
     - V + 2 + k
     - gaps of cycles V - 3 to V + k - 5
     - gaps from V + k - 4 on

After its round slot every bin's memory word and pre-counter together hold
exactly the gaps from cycle V - 3 on. A write of HIST_CLEAR during a round
starts the same sequence from its own V. After a core reset every pre-counter
is 0 and the round starts with bin 0 at E4, so the bins hold every gap from
the first PCS cycle processed (specification, section 2).
