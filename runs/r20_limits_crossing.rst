.. ------------------------------------------------------------------
.. r20_limits_crossing.rst
.. Transition limits, clock slew and the PCS crossing
.. ------------------------------------------------------------------

####################################################
r20: Transition limits and the balanced PCS crossing
####################################################

Release 1.0 set no transition or fanout limit of its own, so data pins were
held only to the library's 320 ps, fanout not at all, and the project's clock
slew check skipped at every corner. Every mode's constraints of both levels
now set 160 ps on data, 90 ps on the clock path and a fanout of 32
(specification, section 4.4). Both levels were rebuilt from synthesis with
eight threads, the partition in 3 minutes and the top in 4, and the ECO
revisions were made again on the new base.

Read on the layouts of r18 with the new limits, the clock slew check found
three places over 90 ps at SS, and the flat check found the PCS crossing
short of hold when counted from the registers that capture it:

.. code-block:: text

   CLK 113.9 clkbuf_0__04353_/A       (ICGx1 of the register fabric, to its root buffer)
   CLK 108.4 u_reg_port.u_hold_gate.u_icg/GCLK
   CLK  87.3 clock_tree_east/A        (centre node, three runs of about 110 um)
   CLK  82.5 u_port0/u_record_ring.u_sram.u_memory_gate.u_icg/GCLK
   PCS port 2: 61 capture regs, mean 254.5 (top mean 267.9, d=13.4); worst hold slack 13.2 -> at capture mean -0.2

The fixes followed the causes. The top's 43 clock gates are sized to ICGx3,
trunk repeaters stand 100 um apart instead of 120, and the ring's memory gate
is an ICGx5. Each PCS port now meets an HB3xp67 delay cell in the fenced edge
channel, in place of a BUFx2. A first attempt held the PCS to a least delay of
-20 ps in the top's constraints instead. Repair then placed 600 more hold
buffers in the spine, 90 um from the channel, because the fence keeps them
out of it, and detailed routing needed over 20 passes to clear the M7 shorts
of their wires over the partitions. It was dropped. The data limit made
repair string small buffers along the 300 um scan routes into the far
partitions, which lost 55 ps from global to detailed route, and the path from
``scan_in[26]`` ended at -15.4 ps. The top now repairs with 60 ps of setup
margin, and its worst setup path, another of these scan routes, ends at
+91.8 ps in sign-off.

The following table gives the figures before and after. Release 1.0 figures
are from r18. The new ones are from `make checks` on the new layouts and from
`signoff run --only timing` on each level with its own output folder.

=====================================  ==================  ==================
Figure                                 r18                 r20
=====================================  ==================  ==================
clock slew at SS, partition            82.5 ps             71.1 ps
clock slew at SS, whole block          113.9 ps            71.1 ps
clock slew at TT, register pins (top)  49.4 ps             46.5 ps
data transition at SS, partition       179.3 ps            133.4 ps
data transition at SS, top             209.2 ps            129.5 ps
largest fanout                         64 (clock leaves)   32
PCS hold at FF, top reference          +13.1 ps            +35.7 ps
PCS hold at FF, capture reference      -0.2 ps             +26.6 ps
partition setup / hold (sign-off)      +40.9 / +9.1 ps     +29.8 / +9.4 ps
top setup / hold (sign-off)            +65.5 / +11.3 ps    +91.8 / +15.0 ps
insertion and skew at SS, hierarchy    428.0 / 66.2 ps     420.2 / 50.8 ps
ECO A, ECO B cells added               42, 80              51, 70
=====================================  ==================  ==================

The partition's worst setup path is now the third bin decoder's deviation,
a chain of full adders from the nominal-gap register, at +29.8 ps. In r18
the worst was a gap-measure path at +40.9 ps. Synthesis and placement read the
new limits, and the chain came out 11 ps slower. Its cause was not analysed
further, since the loop and every other path keep their margins. The PCS window at each
corner is given in the integration notes, section 4. Sign-off was run on
these layouts only for the timing group here; the full sign-off is run r21.

The full sign-off with ``--record`` then ran on these layouts, the
partitions three at a time on three cores each and the tops two at a time on
six, and renewed ``runs/signoff.csv``. Its first pass failed the ECO B
partition on fanout:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 670 s
           fail fanout/func/SS: 1 pins over; worst u_port_registers.hist_shift[0]$_SDFF_PP0_/QN 40 (at most 32)

The ECO B patch gives that register 40 loads, and the ECO stage
did not repair. It now runs repair with every base cell fixed in size and
place, which put one buffer on the net (71 cells added instead of 70). ECO A
came out with the same DEF as before. Both ECO partitions were signed off
again, and then the three tops. Every configuration gave SIGNOFF PASS.
