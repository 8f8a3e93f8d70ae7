.. ------------------------------------------------------------------
.. r29_mutant_equivalence.rst
.. Equivalence runs of the survivors given as equivalent
.. ------------------------------------------------------------------

##########################################################
r29: equivalence runs of the survivors given as equivalent
##########################################################

The design review, section 4, gave 21 survivors of the mutant draws of
runs r12, r19 and r27 as equivalent, by argument alone. Each now has a run
of the equivalence tool that compares the mutated RTL with the clean RTL,
first at the mutated module and then at the smallest set of neighbouring
modules that its argument needs. Thirteen were proved and eight were not.
The RTL, the testbench and the sign-off configurations did not change.

1. Cases
========

Each survivor is a patch in ``tests/cases/mutants/equivalent`` with its
levels and kind of proof in its header. The reports of the draws of seeds
2 to 4 are no longer kept, so those mutations were written from the design
review's description of each. A mutant of one instance of a shared module
is put into that instance alone: the third bin decoder gets a parameter
that only its own instance sets. The survivor whose gate of one counter is
always open is written with the gates of all twelve counters open, since
the drawn counter is not known, so its proof covers every one of them.

A level is a module of the RTL or one of the following wrappers, which
hold the mutated module together with the neighbours that the argument
names. The wrappers of chains are written from the partition's own text
for each run, so they cannot drift from it.

====================================  =============================================
Level                                 Contents
====================================  =============================================
unit                                  the mutated module alone, its inputs free
chain, such as                        the partition's instances of the named
``frame_tracker-boundary_encoder``    modules, wired as in ``gap_port``; inputs
                                      that the chain does not drive are free, and
                                      only what the rest of the partition reads
                                      is compared
``input-...``                         a chain that also holds the partition's
                                      reset and input registers
``gap_front``                         the partition without ring, counters and
                                      register block, its configuration free
``ring_link``, ``ring_stream``        the record ring with its relay station, and
                                      with the collector, whose other seven links
                                      are free
``reg_port_requester``                the register port behind a requester that
                                      keeps the handshake of the interface
                                      specification, section 5
``gap_port``, ``steatite_gap``        the partition and the top
====================================  =============================================

A proof from the reset starts with every reset asserted for its least
length of the specification, section 7.3 (8 ``clk`` cycles for the core
reset and 4 ``reg_clk`` cycles for the register port reset). A wrapper
holds every later reset for at least as long, and drives every output to 0
while a reset is asserted, so outputs are compared outside the resets,
where the specification, section 7.4, allows transfers. The claim is one
way: each run of the mutant from the reset is a run of the clean RTL from
some power-up of its registers without reset. The tool also has a mode
that claims both ways, and it did not prove the clean partition against
itself. The gates of the counters were proved from any start, with no
reset at all. Memories stay black boxes compared at their pins, except
where a case asks for the count memory's model. The ring's memory (32,768
bits) is too large to be built from registers and always stays a box.

Two more cases show what the runs can tell. The clean RTL proved against
itself at ``gap_front`` and at ``gap_port`` in 3 s each, at
``ring_stream`` in 1 s and at ``steatite_gap`` in 34 s, so where a level
gives no answer for a mutant, the difficulty lies in the mutant and not
in the level. The bad input is the unit tests' case
``decoder_deviation_bit11``, a mutant that is not equivalent. It came out
not proved at ``gap_histogram``, with a difference at the count memory's
write data and a complete trace of 48 frames (24 ``clk`` cycles) from the
start. A frame is half a ``clk`` cycle.

2. Results
==========

The following table gives each survivor with the level at which it was
proved, or what the tool returned at the last level tried. "Trace" means a
complete trace from the start, "no trace" a difference that the tool found
only from a state of its own choice, which need not be reachable, and "no
answer" a search that ended at its 900 s without a result. FT, BE, GM, GH
and TT stand for ``frame_tracker``, ``boundary_encoder``, ``gap_measure``,
``gap_histogram`` and ``train_tracker``, and "input" for the partition's
input registers.

=====================================  ========  ==========  =============================  ======================================
Case                                   Found     Result      Level                          Proof or last answer
=====================================  ========  ==========  =============================  ======================================
``decoder_third_deviation_bit13``      r12       proved      chain FT, BE, GH               from the reset, 24 s
``decoder_third_scaled_bit11``         r12, r19  proved      chain FT, BE, GH               from the reset, 48 s
``decoder_third_last_bin``             r12, r19  proved      chain FT, BE, GH               from the reset, 43 s
``histogram_s2_valid_reset``           r12       not proved  GH with the count memory       no answer
``histogram_s0_valid_reset``           r12       not proved  GH with the count memory       no answer
``registers_read_request_reset``       r12       proved      ``port_registers``             from the reset, 3 s
``frame_since_start_bit15``            r12       not proved  chain input, lane classifier,  no answer; trace at FT and at the
                                                             FT, BE, GM                     chain FT, BE, GM
``encoder_slot_valid_reset``           r12       proved      chain FT, BE                   from the reset, 7 s
``encoder_live_out_reset``             r12, r19  proved      chain FT, BE                   from the reset, 7 s
``ring_rec_last_reset``                r12       proved      ``ring_link``                  from the reset, 19 s
``counter_gates_open``                 r12, r19  proved      ``port_counters``              from any start, 1 s
``histogram_increment_reset``          r19       proved      GH                             from the reset, 11 s
``measure_first_valid_reset``          r19       not proved  chain input, lane classifier,  no trace, at every level
                                                             FT, BE, GM, TT
``measure_span_12_bit8``               r19       proved      chain FT, BE, GM               from the reset, 40 s
``fabric_complete_busy``               r19       not proved  ``steatite_gap``               no answer; no trace at ``reg_fabric``
``port_release_ack``                   r19       proved      ``reg_port_requester``         from the reset, 349 s; trace at
                                                                                            ``reg_port``
``frame_end_reset``                    r27       proved      FT                             from the reset, 5 s
``histogram_write_enable``             r27       not proved  GH with the count memory       no answer
``tracker_absorb_octets_over``         r27       proved      chain TT, ``record_former``    from the reset, 6 s; trace at TT
``ring_rec_valid_reset``               r27       not proved  ``ring_stream``                no answer; no trace at the ring and
                                                                                            ``ring_link``
``classifier_valid_out_reset``         r27       not proved  chain input, lane classifier,  no trace, at both levels
                                                             FT, BE, GM
=====================================  ========  ==========  =============================  ======================================

Where a unit alone gave a complete trace and a larger level proved, the
trace rests on what the added neighbours rule out. The third decoder's
chain adds the units that form its gaps, the register port's level the
requester's handshake, and the train tracker's chain the record former,
which reads the octet overflow. Four cases proved at their unit. The other
units alone gave differences without a trace, except the frame tracker for
``since_start`` (section 3), and the count memory's three cases were run
only with the memory's model.

3. Not proved
=============

The three survivors of the count memory need the memory's contents, and
the tool gave no answer within 900 s on ``gap_histogram`` with the
memory's 4,096 bits built from its model. ``since_start`` gave complete
traces at the frame tracker and at the chain through ``gap_measure``. In
the trace of that chain, examined in a trial run, the classifier's
``live`` falls after the reset, which the partition's input register never
allows. With the input registers in the chain the tool gave no answer.
``first_valid``, the classifier's ``valid_out`` and the ring's
``rec_valid`` gave differences without a trace at every level, and no
answer at ``ring_stream``. The fabric's ``busy``
rests on the answers of all eight partitions, and the tool gave no answer
on the whole top. For each of these eight the design review, section 4,
keeps its reason as an argument.

4. Command and what was not run
===============================

The run was ``make check-mutant-equiv`` on commit f84ef20 with four
threads, two cases side by side and 900 s for each level. It ended with
``MUTANT EQUIVALENCE DONE: 13 proved, 8 not proved`` in 49 minutes. The
tool notes keep its output.

The proofs are of the RTL, one way and outside resets, with memories as
boxes. None covers the ring's memory, the outputs while a reset is
asserted, or a reset shorter than the specification allows. At the top,
whose two resets have their own clocks, the tool took the initial reset
without counting clock ticks, so the length of that reset was not part of
the run there. In trial runs ``gap_front`` gave no answer within 15
minutes for the three decoder cases, ``since_start`` and the classifier's
``valid_out``, and ``gap_port`` none within 10 minutes for
``since_start``, ``frame_end`` and ``live_out``, so the recorded run uses
the shorter chains. ``first_valid`` with the record former added to its
longest chain gave no answer within 900 s in a separate run. The target is
not part of ``make ci``, since it takes about 50 minutes. The mutants of
the draws of seeds 2 to 4 were written from their descriptions and not
from their reports, and no new draw was made.
