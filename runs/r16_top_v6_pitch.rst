.. ------------------------------------------------------------------
.. r16_top_v6_pitch.rst
.. V6 cut pitch in the top's own via stacks
.. ------------------------------------------------------------------

###############################
r16: V6 pitch in the top stacks
###############################

Run r11 left 29,929 markers of rule V6.S.1-2-3 (45 nm between V6 cuts) in
the default cut arrays of the top's own M2 to M7 via stacks, where the M2
rails meet the 0.544 um M7 straps. The arrays placed V6 cuts 34 nm apart.
The partition's M6 to M7 connections already used a 0.078 um cut pitch and
were clean.

The same pitch was given to the M2 to M7 stacks of the top's core grid. In
run r08 this change had been tried only while the spine regions were
exclusive fences, when the router stalled on repair buffers piled against a
region edge. With the inclusive regions of r11 the top was rebuilt from the
power stage on, with the partition of r09 and eight threads, in 3.4 minutes.

==========================  ============  ===========  ====================
Top layout                  Global route  Det. route   Sign-off ``drc``
==========================  ============  ===========  ====================
r11, default V6 arrays      overflow 0    0            29,929 V6 markers
r16, V6 cut pitch 0.078 um  overflow 0    0            pass
==========================  ============  ===========  ====================

The check was run alone with ``signoff run signoff/steatite_gap.toml --only
drc`` and its own output folder, in 18 minutes at eight threads:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1074 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row
           steatite_gap:drc:rule/V6.S.1-2-3: remove the row
           note: the deck ran on 231 of the die's 1152 windows; --seed draws others
           note: 209520 markers lie in 18 rules that stock blocks break too,
           and are not judged

The only failure was the pending row itself, which was then removed. The
deck ran on a drawn sample of windows, as in every top run; other windows
were not checked by this run. The flow's own figures at the final stage
were a setup slack of +44.7 ps and a hold slack of +6.4 ps, and static
drops of 1.00% on VDD and 1.63% on VSS against the bumps.
