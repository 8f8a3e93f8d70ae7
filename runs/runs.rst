.. ------------------------------------------------------------------
.. runs.rst
.. Table of the implementation runs
.. ------------------------------------------------------------------

####
Runs
####

Each row is one run that decided something. Slack is in ps at the slow
corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold, with
30 ps and 8 ps of uncertainty and 5% OCV. Placement figures use ideal clocks
and estimated wires. The record of each run is the file named in the first
column.

=================================  =========  ============  =======  =======  ========  ====  ================
Run                                Level      Stage         WNS      TNS      Hold      Ovf   Area (um2), DRC
=================================  =========  ============  =======  =======  ========  ====  ================
r01_synthesis_size (BINS 64)       gap_port   synthesis     -2 est.  n/a      n/a       n/a   4,080 cells only
r01_synthesis_size (BINS 128)      gap_port   synthesis     -8 est.  n/a      n/a       n/a   4,841 cells only
r02_partition_place                gap_port   placement     +14.6    0        -7.4 id.  n/a   45.9% util.
r03_partition_route (first)        gap_port   det. route    stopped  n/a      n/a       0     475 pins no access
r03_partition_route (final)        gap_port   final         +14.0    0        +8.3      0     4,743, DRC 0
r04_top_place                      top        placement     +10.3    0        -7.6 id.  n/a   479.52 x 237.60 die
r05_partition_signoff              gap_port   sign-off      +21.7    0        +7.8      0     3,072, DRC 0
r06_top_route                      top        final         +80.4    0        +8.1      0     DRC 0
r07_top_signoff                    top        sign-off      +78.2    0        +8.2      0     V6 30,566
r08_top_grid_trials                top        det. route    n/a      n/a      n/a       0     8,257 at worst
r09_partition_signoff_pass         gap_port   sign-off      +40.9    0        +9.1      0     3,055, DRC 0
r10_top_signoff                    top        sign-off      +65.7    0        +9.8      0     V6 30,636
r11_top_signoff                    top        sign-off      +62.5    0        +7.9      0     V6 29,929
r12_tests                          both       function      n/a      n/a      n/a       n/a   mutants 28, 27 of 30
r13_eco_a                          gap_port   ECO, final    +34.3    0        +9.1      0     42 added, 0 moved
r14_eco_b                          gap_port   ECO, final    +25.5    0        +9.1      0     80 added, 0 moved
r15_handoff                        both       hand-off      +44.9    0        +6.4      n/a   views of base
r16_top_v6_pitch                   top        sign-off drc  +44.7    0        +6.4      0     DRC pass
r17_top_signoff                    top        sign-off      +41.6    0        +7.8      0     DRC 0, record only
r18_release (base)                 gap_port   sign-off      +40.9    0        +9.1      0     3,055, DRC 0
r18_release (base)                 top        sign-off      +65.5    0        +11.3     0     3,256, DRC 0
r18_release (eco_a)                gap_port   sign-off      +40.0    0        +9.1      0     3,058, DRC 0
r18_release (eco_a)                top        sign-off      +65.6    0        +11.3     0     3,256, DRC 0
r18_release (eco_b)                gap_port   sign-off      +31.6    0        +9.1      0     3,063, DRC 0
r18_release (eco_b)                top        sign-off      +65.5    0        +11.3     0     3,256, DRC 0
r19_mutants                        both       function      n/a      n/a      n/a       n/a   mutants, seeds 1 to 4
r20_limits_crossing                gap_port   sign-off      +29.8    0        +9.4      0     3,157, DRC 0
r20_limits_crossing                top        sign-off      +91.8    0        +15.0     0     3,179, DRC 0
r21_release (base)                 gap_port   sign-off      +29.8    0        +9.4      0     3,157, DRC 0
r21_release (base)                 top        sign-off      +91.8    0        +15.0     0     3,179, DRC 0
r21_release (eco_a)                gap_port   sign-off      +19.1    0        +9.4      0     3,161, DRC 0
r21_release (eco_a)                top        sign-off      +91.8    0        +15.0     0     3,179, DRC 0
r21_release (eco_b)                gap_port   sign-off      +14.5    0        +9.4      0     3,165, DRC 0
r21_release (eco_b)                top        sign-off      +91.8    0        +15.0     0     3,179, DRC 0
r22_eco_b_overflow (eco_b)         both       function      n/a      n/a      n/a       n/a   mutants 27 of 30 top
r23_partition_setup (base)         gap_port   sign-off      +81.2    0        +9.6      0     3,144, DRC 0
r23_partition_setup (eco_a)        gap_port   ECO, timing   +55.1    0        +9.6      n/a   49 added, 0 moved
r23_partition_setup (eco_b)        gap_port   ECO, timing   +12.1    0        +9.6      n/a   83 added, 2 moved
r24_split                          gap_port   sign-off      +42.4    0        +5.8      0     3,131, DRC 0
r24_split                          top        sign-off      +56.9    0        +16.4     0     3,246, DRC 0
r25_release (base)                 gap_port   sign-off      +29.8    0        +9.4      0     3,157, DRC 0
r25_release (base)                 top        sign-off      +91.8    0        +15.0     0     3,179, DRC 0
r25_release (eco_a)                gap_port   sign-off      +19.1    0        +9.4      0     3,161, DRC 0
r25_release (eco_a)                top        sign-off      +91.8    0        +15.0     0     3,179, DRC 0
r25_release (eco_b)                gap_port   sign-off      +14.5    0        +9.4      0     3,165, DRC 0
r25_release (eco_b)                top        sign-off      +91.8    0        +15.0     0     3,179, DRC 0
r25_release (split)                gap_port   sign-off      +42.4    0        +5.8      0     3,131, DRC 0
r25_release (split)                top        sign-off      +56.9    0        +16.4     0     3,246, DRC 0
r26_eco_a_mixed (eco_a)            both       function      n/a      n/a      n/a       n/a   mutants 27 of 30 top
r27_split_mutants (split)          both       function      n/a      n/a      n/a       n/a   mutants, seeds 5 and 6
r28_spare_cells (base)             gap_port   sign-off      +86.8    0        +9.3      0     3,207, timing only
r28_spare_cells (eco_a)            gap_port   sign-off      +40.2    0        +9.3      0     48 added, 0 moved
r28_spare_cells (eco_b)            gap_port   sign-off      +61.2    0        +9.3      0     72 added, 1 moved
r28_spare_cells (split)            gap_port   sign-off      +94.8    0        +9.3      0     3,207, timing only
r29_mutant_equivalence             both       equivalence   n/a      n/a      n/a       n/a   13 of 21 proved
r30_east_spine (r25 views)         top        sign-off      +109.2   0        +6.8      0     137% to 95% gcell
r30_east_spine (base)              top        sign-off      +97.2    0        +10.4     0     2,865, gcell 95%
r30_east_spine (split)             top        sign-off      +111.6   0        +10.6     0     2,975, gcell 95%
r31_eco_c_layout (eco_c)           gap_port   ECO sign-off  +82.8    0        +9.3      0     0 added, 0 moved
r32_eco_c_bench (eco_c)            both       function      n/a      n/a      n/a       n/a   mutants 28, 27 of 30
r33_release (base)                 gap_port   sign-off      +86.8    0        +9.3      0     3,207, DRC 0
r33_release (base)                 top        sign-off      +97.2    0        +10.4     0     record failed
r33_release (eco_a)                gap_port   sign-off      +40.2    0        +9.3      0     48 added, 0 moved
r33_release (eco_a)                top        sign-off      +97.7    0        +10.4     0     record failed
r33_release (eco_b)                gap_port   sign-off      +61.2    0        +9.3      0     72 added, 1 moved
r33_release (eco_b)                top        sign-off      +97.2    0        +10.4     0     2,865, DRC 0
r33_release (eco_c)                gap_port   sign-off      +82.8    0        +9.3      0     0 added, 0 moved
r33_release (eco_c)                top        sign-off      +97.2    0        +10.4     0     2,865, DRC 0
r33_release (split)                gap_port   sign-off      +94.8    0        +9.3      0     3,207, DRC 0
r33_release (split)                top        sign-off      +111.6   0        +10.6     0     2,975, DRC 0
r34_release (base)                 gap_port   sign-off      +86.8    0        +9.3      0     3,207, DRC 0
r34_release (base)                 top        sign-off      +97.2    0        +10.4     0     2,865, DRC 0
r34_release (eco_a)                gap_port   sign-off      +40.2    0        +9.3      0     48 added, 0 moved
r34_release (eco_a)                top        sign-off      +97.7    0        +10.4     0     2,865, DRC 0
r34_release (eco_b)                gap_port   sign-off      +61.2    0        +9.3      0     72 added, 1 moved
r34_release (eco_b)                top        sign-off      +97.2    0        +10.4     0     2,865, DRC 0
r34_release (eco_c)                gap_port   sign-off      +82.8    0        +9.3      0     0 added, 0 moved
r34_release (eco_c)                top        sign-off      +97.2    0        +10.4     0     2,865, DRC 0
r34_release (split)                gap_port   sign-off      +94.8    0        +9.3      0     3,207, DRC 0
r34_release (split)                top        sign-off      +111.6   0        +10.6     0     2,975, DRC 0
r35_power_breakdown (base)         both       power         n/a      n/a      n/a       n/a   15.52, 126.07 mW
r35_power_breakdown (split)        both       power         n/a      n/a      n/a       n/a   16.70, 135.60 mW
r36_power_recovery (base)          gap_port   sign-off      +78.1    0        +9.0      0     9.86 mW, DRC 0
r36_power_recovery (base)          top        sign-off      +118.8   0        +7.7      0     80.76 mW, DRC 0
r36_power_recovery (eco_a)         gap_port   sign-off      +70.6    0        +9.0      0     46 added, 0 moved
r36_power_recovery (eco_b)         gap_port   sign-off      +51.3    0        +9.0      0     68 added, 0 moved
r36_power_recovery (eco_c)         gap_port   sign-off      +68.6    0        +9.0      0     0 added, 0 moved
r36_power_recovery (split)         gap_port   sign-off      +81.9    0        +8.4      0     11.06 mW, gcell 99%
r36_power_recovery (split)         top        record runs   +94.2    0        +14.8     0     90.35 mW
r37_release (base)                 gap_port   sign-off      +78.1    0        +9.0      0     9.86 mW, DRC 0
r37_release (base)                 top        sign-off      +118.8   0        +7.7      0     80.76 mW, DRC 0
r37_release (eco_a)                gap_port   sign-off      +70.6    0        +9.0      0     46 added, 0 moved
r37_release (eco_a)                top        sign-off      +118.8   0        +7.7      0     80.63 mW, DRC 0
r37_release (eco_b)                gap_port   sign-off      +51.3    0        +9.0      0     68 added, 0 moved
r37_release (eco_b)                top        sign-off      +118.8   0        +7.7      0     80.76 mW, DRC 0
r37_release (eco_c)                gap_port   sign-off      +68.6    0        +9.0      0     0 added, 0 moved
r37_release (eco_c)                top        sign-off      +118.8   0        +7.7      0     80.76 mW, DRC 0
r37_release (split)                gap_port   sign-off      +81.9    0        +8.4      0     11.06 mW, DRC 0
r37_release (split)                top        sign-off      +94.2    0        +14.8     0     90.35 mW, DRC 0
r38_drain_reads_equivalence        gap_port   unit tests    n/a      n/a      n/a       n/a   38 of 38 mutants
r38_drain_reads_equivalence        both       equivalence   n/a      n/a      n/a       n/a   15 of 22 proved
r39_read_wait (base)               gap_port   record runs   +82.3    0        +8.7      0     9.86 mW, gcell 74%
r39_read_wait (base)               top        record runs   +86.4    0        +16.7     0     80.78 mW, gcell 93%
r39_read_wait (eco_a)              gap_port   record runs   +82.3    0        +8.7      0     51 added, 0 moved
r39_read_wait (eco_b)              gap_port   record runs   +68.0    0        +8.7      0     76 added, 3 moved
r39_read_wait (eco_c)              gap_port   record runs   +72.3    0        +8.7      0     0 added, 0 moved
r39_read_wait (split)              gap_port   record runs   +81.5    0        +9.0      0     11.13 mW, gcell 99%
r39_read_wait (split)              top        record runs   +71.0    0        +14.5     0     90.91 mW, gcell 94%
r40_release (base)                 gap_port   sign-off      +82.3    0        +8.7      0     9.86 mW, DRC 0
r40_release (base)                 top        sign-off      +86.4    0        +16.7     0     80.78 mW, DRC 0
r40_release (eco_a)                gap_port   sign-off      +82.3    0        +8.7      0     51 added, 0 moved
r40_release (eco_a)                top        sign-off      +86.4    0        +16.7     0     80.65 mW, DRC 0
r40_release (eco_b)                gap_port   sign-off      +68.0    0        +8.7      0     76 added, 3 moved
r40_release (eco_b)                top        sign-off      +86.4    0        +16.7     0     80.78 mW, DRC 0
r40_release (eco_c)                gap_port   sign-off      +72.3    0        +8.7      0     0 added, 0 moved
r40_release (eco_c)                top        sign-off      +86.4    0        +16.7     0     80.78 mW, DRC 0
r40_release (split)                gap_port   sign-off      +81.5    0        +9.0      0     11.13 mW, DRC 0
r40_release (split)                top        sign-off      +71.0    0        +14.5     0     90.91 mW, DRC 0
r41_register_crossing (base)       gap_port   sign-off      +82.3    0        +8.7      0     9.86 mW, DRC 0
r41_register_crossing (base)       top        sign-off      +117.4   0        +8.1      0     80.68 mW, DRC 0
r41_register_crossing (eco_a)      gap_port   sign-off      +82.3    0        +8.7      0     51 added, 0 moved
r41_register_crossing (eco_a)      top        sign-off      +117.4   0        +8.1      0     80.55 mW, DRC 0
r41_register_crossing (eco_b)      gap_port   sign-off      +68.0    0        +8.7      0     76 added, 3 moved
r41_register_crossing (eco_b)      top        sign-off      +117.4   0        +8.1      0     80.68 mW, DRC 0
r41_register_crossing (eco_c)      gap_port   sign-off      +72.3    0        +8.7      0     0 added, 0 moved
r41_register_crossing (eco_c)      top        sign-off      +117.4   0        +8.1      0     80.68 mW, DRC 0
r41_register_crossing (split)      gap_port   sign-off      +81.5    0        +9.0      0     11.13 mW, DRC 0
r41_register_crossing (split)      top        sign-off      +95.2    0        +15.5     0     90.93 mW, DRC 0
r42_release (base)                 gap_port   sign-off      +82.3    0        +8.7      0     9.86 mW, DRC 0
r42_release (base)                 top        sign-off      +117.4   0        +8.1      0     80.68 mW, DRC 0
r42_release (eco_a)                gap_port   sign-off      +82.3    0        +8.7      0     51 added, 0 moved
r42_release (eco_a)                top        sign-off      +117.4   0        +8.1      0     80.55 mW, DRC 0
r42_release (eco_b)                gap_port   sign-off      +68.0    0        +8.7      0     76 added, 3 moved
r42_release (eco_b)                top        sign-off      +117.4   0        +8.1      0     80.68 mW, DRC 0
r42_release (eco_c)                gap_port   sign-off      +72.3    0        +8.7      0     0 added, 0 moved
r42_release (eco_c)                top        sign-off      +117.4   0        +8.1      0     80.68 mW, DRC 0
r42_release (split)                gap_port   sign-off      +81.5    0        +9.0      0     11.13 mW, DRC 0
r42_release (split)                top        sign-off      +95.2    0        +15.5     0     90.93 mW, DRC 0
=================================  =========  ============  =======  =======  ========  ====  ================

Sign-off runs of the command have records of their own, from r05 on.
