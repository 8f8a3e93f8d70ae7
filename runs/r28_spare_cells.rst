.. ------------------------------------------------------------------
.. r28_spare_cells.rst
.. Spare cells and the partition's setup margin
.. ------------------------------------------------------------------

#################################################
r28: Spare cells and the partition's setup margin
#################################################

Release 1.2 held no spare cell at any level, so a change after the masks
could only be made with new cells. This run adds the spare clusters of the
specification, section 8.3, to both partitions and both tops, takes the
partition's setup margin of 60 ps that run r23 found, and remakes ECO A and
ECO B on the new base. All layouts were built with eight threads, the ECOs
with six.

1. Spare cells
==============

``flow/spare_cells.tcl`` runs as a stage of its own (``3_1_spare_cells``)
between the first global placement and the scan stitch. It places 24
clusters of 16 spare cells and two ties in each partition, 16 on a 4 x 4
grid and two at each of four cones found by name, and clusters 60 um apart
along the top's spine, 7 in the base top and 8 in the derivative's. The
spare cells are locked, the gates and ties dont_touch, and the flops are
stitched with the others. Each partition holds 432 spare cells (46.54 um2,
1.5% of its cell area).

The following lines come from sign-off of the base partition, each group
in its own folder. The spare gates drive nothing and their inputs are tied,
and the structure check flags none of them. Equivalence proves the spare
flops' next state with the rest.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed        4350 of 4350 registers' next states proved
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed

The project's scan check shifts through all four chains of the partition
and all 34 of the top, with the 24 spare flops of each partition on its
chains and the 7 of the base top on the chain of ``clk``.

2. Setup margin
===============

Both partitions now repair setup to 60 ps at SS. The derivative, built with
the spare cells and no margin, gave +20.0 ps into its first bin decoder,
against +42.4 ps at sign-off in release 1.2, so it takes the same margin.
The base top did not route clean on these views at first (1,451 violations
at the east end of the spine), as in run r23. Its cause and fix are in run
r30.

3. ECO A and ECO B on the new base
==================================

The patch script stopped at first on the spare flops, which sample nothing
of the function and are absent from the patched netlist, and then tried to
remove the spare gates as dead logic. Both now pass by their names
(``--spares '^spare_'``). ECO B then reached -38.3 ps at the flow on the
deviation path. Its rounding had taken loads on the decoders' adder chains,
whose slack was now 82 ps, above the 80 ps under which the patch prices a
new load. The guard is now 140 ps (``ECO_LOAD_GUARD_PS`` in
``flow/eco.mk``), and ECO B copies 61 cells where it had copied 80. The ECO
stage also sizes the patch's own cells for setup with every base cell held
(``repair_timing -sequence size``). That resized 9 to 20 cells and gained
nothing measurable on the worst path, whose cells are base cells; ECO B's
gain comes from the guard.

The following table gives the figures of release 1.2 (run r25) and of this
run. Slack is from sign-off, ``--only bench,size,placement,routing,power,timing``
with ``--record``, setup at SS and hold at FF. Cells leave out fill, taps and
memories.

=====================================  ==================  ==================
Figure                                 r25                 r28
=====================================  ==================  ==================
partition setup / hold slack           +29.8 / +9.4 ps     +86.8 / +9.3 ps
ECO A setup / hold slack               +19.1 / +9.4 ps     +40.2 / +9.3 ps
ECO B setup / hold slack               +14.5 / +9.4 ps     +61.2 / +9.3 ps
derivative setup / hold slack          +42.4 / +5.8 ps     +94.8 / +9.3 ps
partition cells                        21,016              21,694
partition cell area                    3,157 um2           3,207 um2
partition power with the workload      15.43 mW            15.52 mW
ECO A added, moved, removed            51, 0, 7            48, 0, 7
ECO B added, moved, removed            71, 0, 1            72, 1, 1
=====================================  ==================  ==================

ECO A's worst path is now stage 6 of the gap measure, at +21.2 ps in the
flow's own estimate against +82.4 ps in the base. ECO B moved one base
adder (``_19038_``) by one site, as legalization made room beside its
cells; its frozen configuration lists it with that reason. Neither ECO took a spare
cell. Both may, but the patch script copies cones with new cells, and both
stay far within the 315 cells that their goal allows.

4. Not checked here
===================

The full sign-off of each level (mutants, DRC, LVS, IR, frozen and the
levels check) runs in the release (run r33). ECO A and ECO B were proved
equivalent to their patched RTL by ``make eco`` (equivalence tool, exit 0).
