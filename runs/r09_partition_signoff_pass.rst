.. ------------------------------------------------------------------
.. r09_partition_signoff_pass.rst
.. Partition signed off by the sign-off command
.. ------------------------------------------------------------------

######################################
r09: partition sign-off, SIGNOFF PASS
######################################

After the fixes of r05 (narrowed write data, listed PCS payload bits,
stronger tests), ``gap_port`` was rebuilt from RTL to GDS at eight threads
and the sign-off command ran every check. The verdict was SIGNOFF PASS. A
second rebuild, after the port-buffer script had become shared with the top,
first buffered the clock port by mistake and failed ``electrical`` on three
clock-gate pins (396 ps of slew against 320 ps). With that mended, the
rebuild reproduced the signed-off figures exactly and passed again, with
``record`` compared.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gap_port: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

=====================================  ==============
Figure                                 Value
=====================================  ==============
setup slack, SS, func                  +40.9 ps
hold slack, FF                         +9.1 ps
setup slack, SS, shift                 +6,500 ps
clock latency, skew (SS)               168 ps, 22.5 ps
clock slew (typical)                   39.7 ps
port skew                              11.9 ps
static drop                            0.36%
power, workload                        15.4 mW
placed cells, cell area                19,818, 3,055 um2
mutants caught                         27 of 30, control 17 of 20
lines, branches covered                99.7%, 98.5%
=====================================  ==============

Paths through the memories rest on their typical-only views and are
estimates.
