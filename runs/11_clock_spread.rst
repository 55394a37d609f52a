.. ======================================================================
.. 11_clock_spread.rst
.. Clock buffers spread at the memories' pin sides, runs C1 to C4
.. ======================================================================

==============================================================
Runs C1 to C4: clock buffers at the memories' pin sides
==============================================================

1. Measure
==========

``make clock-density`` (``scripts/clock_density.py``) bins the clock buffers of the final DEF and their
power from the last sign-off run into 20 um bins over the die. A memory's pin side is the strip 60 um
deep along its pin edge, which holds 99 % of the cells on the memory's pins (the halo included; 95 %
lie within 47 um). Its bins start at the memory's west edge and at its pin edge. The bands are the rows
between the memory tiers.

On the layout of release 1.0 (run S9) the strongest bins of the pin sides each hold one or two trunk
buffers of ``clk_core``, ``sg13g2_buf_16`` or ``sg13g2_buf_8`` cells of 0.03 to 0.06 mW that drive
other tree buffers, not registers. The leaves at the pin registers are ``sg13g2_buf_2`` cells of about
0.007 mW. A trunk buffer stands where its branches meet. Where that point lies over a memory or its halo,
legalization puts it into the nearest free rows, which are the first rows of the pin strip
(``clkbuf_8_5_0_clk_core`` at y = 1,183 um, ``clkbuf_8_12_0_clk_core`` at 1,183 um and
``clkbuf_1_0_0_clk_core`` at 737 um). Without the trunk buffers the peak of the pin sides in S9 would
have been 52 mW/mm2.

.. code-block:: text

   S9: clock density: 1514 clock buffers, 12.53 mW, bins of 20 um, die 2705.8 x 1950.5 um
   S9: clock density: band A, y 1172.4 to 1696.5 um, mean 4.68 mW/mm2
   S9: clock density: band B, y 282.4 to 759.2 um, mean 3.66 mW/mm2
   S9: clock density: bin (1060, 640) um in band B, 157.6 mW/mm2, 154.0 above the band, 2 buffers
   S9: clock density: bin (300, 1180) um in band A, 146.8 mW/mm2, 142.2 above the band, 1 buffers
   S9: clock density: bin (540, 1240) um in band A, 129.8 mW/mm2, 125.1 above the band, 1 buffers
   S9: clock density: pin sides, peak 146.0 mW/mm2 (u_calib_store.g_bank[2].u_bank.u_macro), mean 7.0 mW/mm2

2. Change
=========

The clock tree stage (``flow/cts.tcl``) now moves every clock buffer that drives no register or memory
and stands in a memory's pin strip, or over the memory and its halo, to 70 um past the memory's pin edge
(``clock_trunk_keepout``), before the tree's cells are legalized. In C4 this moved 75 trunk buffers.
Clock buffers are padded by drive strength: six sites on each side for ``sg13g2_buf_16``, four for
``sg13g2_buf_8`` and two for the rest. The leaves stay beside their pin registers.

Run C1 found a fault of the routing stage. Its hold repair and its report timed the scan modes with
pin loads alone, because their scenes were defined after the extraction, which annotates only the
scenes that exist. C1's sign-off hold fell to +0.045 ns at the removal check of
``u_pix_reset_to_core_sync.first_stage`` in mode ``shift`` at the fast corner:

.. code-block:: text

   C1: figures: power_mw=122.45 period_ns=8.333 setup_slack_ns=0.48373 hold_slack_ns=0.045099
   net clknet_1_0_0_clk_core after the scan scenes: Wire capacitance: 0.00  (0.15 pF in the func scenes)

``flow/route.tcl`` now defines the scan scenes before it extracts. In C2 the same repair left the scan
modes +0.153 ns at the fast corner in its own report, and the sign-off read +0.153 ns. Release 1.0 was
routed with the same fault, and its hold held only because its repair margins covered it.

Run C3 also moved each ``sg13g2_buf_16`` and ``sg13g2_buf_8`` clock buffer midway between a ``VDD`` and
a ``VSS`` via stack of the followpins. Setup fell to +0.175 ns on a calibration read path whose
repair buffer drives 183 fF at 1.15 ns slew, and the hot spots' excess moved both ways (``VDD-1``
0.82 mV, ``VSS`` at tile cache banks 0 and 1 0.57 mV). The step was taken out again. C4 is C2's
scripts with the scan input constraint of release 1.1, which rebuilt the layout from synthesis (the
netlist of synthesis is unchanged byte for byte).

3. Results
==========

Each run is ``signoff run signoff/dewarp.toml --only slack,power,ir,electrical,clocks`` on the final
layout of the flow. The hot spots are those of run G3 (section 1 of runs/08), read in the same boxes by
the rule of ``scripts/ir_hotspots.py`` (worst drop of a 10 um bin less the mean of the bins within
150 um).

.. table:: Before and after, runs S9 (release 1.0) and C4

   ================================================  ==================  ==================
   Figure                                            S9                  C4
   ================================================  ==================  ==================
   Clock buffer power density at the pin sides,      146.0               51.3
   peak (mW/mm2)
   Same, mean over the 16 pin sides (mW/mm2)         7.0                 5.3
   Buffers in the densest pin-side bin               1                   1
   Trunk buffers in the 60 um pin strips             66                  0
   Clock buffers within 50 um of memory clock pins   83                  74
   Clock tree power (mW)                             12.53               12.44
   Worst drop, ``VDD``                               6.82 mV, 0.568 %    6.81 mV, 0.567 %
   Worst drop, ``VSS``                               6.86 mV, 0.572 %    6.77 mV, 0.564 %
   Excess VDD-1, above the west end of sensor bank 2 0.92 mV             0.82 mV
   Excess VDD-2, below sensor ring bank 0            0.57 mV             0.56 mV
   Excess VDD-3, above the calibration store         0.53 mV             0.58 mV
   Excess VDD-4, below sensor ring bank 1            0.41 mV             0.39 mV
   Excess VDD-5, below tile cache banks 0 and 1      0.50 mV             0.44 mV
   Excess VDD-6, above core values banks 2 and 3     0.38 mV             0.41 mV
   Excess VSS-4, clock buffer in the west gap        none                none
   Clock latency, ``clk_core`` mean at the port      2.257 ns            2.219 ns
   registers (func, slow)
   Port register skew, ``clk_core`` (func, slow)     0.143 ns            0.126 ns
   Port register skew, worst mode and corner         0.165 ns            0.156 ns
   Clock slew (typical)                              124.2 ps            121.0 ps
   Setup, worst mode and corner                      +0.409 ns           +0.475 ns
   Hold, worst mode and corner                       +0.109 ns           +0.157 ns
   Global route overflow                             none                none
   Routing markers (router)                          0                   0
   ================================================  ==================  ==================

.. table:: Each pin side's peak and mean clock buffer power density in mW/mm2, with the buffers in the peak bin

   ======================  ======  ===  =====  ======  ===  =====
   Memory                  S9      n    mean   C4      n    mean
   ======================  ======  ===  =====  ======  ===  =====
   calib_store bank 0       42.0    2    5.2    21.4    1    4.6
   calib_store bank 1       45.1    2    6.6    21.3    1    5.4
   calib_store bank 2      146.0    1    8.1    42.9    2    5.5
   calib_store bank 3      109.4    3    8.4    39.9    2    6.3
   sensor_ring bank 0      121.5    1    6.3    39.5    2    4.6
   sensor_ring bank 1       58.8    2    8.2    39.8    2    6.8
   sensor_ring bank 2      108.4    1    5.3    25.1    1    3.3
   sensor_ring bank 3       38.2    1    3.6    37.2    2    2.9
   tile_cache bank 0        28.7    2    7.0    28.9    2    6.1
   tile_cache bank 1        86.4    2    8.1    23.6    1    6.3
   tile_cache bank 2        46.0    2    4.7    30.0    1    4.3
   tile_cache bank 3        25.5    1    4.1    22.1    1    3.5
   value_ring bank 0       124.4    2    7.7    21.4    1    5.3
   value_ring bank 1        52.1    1    6.8    51.3    1    5.7
   value_ring bank 2        87.0    2   11.9    43.2    2    8.3
   value_ring bank 3       124.3    2    9.2    31.9    1    5.7
   ======================  ======  ===  =====  ======  ===  =====

The peak along the pin sides fell by 65 %, past the third that was asked. The worst drop fell a little
on both rails. Four of the six ``VDD`` hot spots lost excess. Two gained some, VDD-3 by 0.05 mV and
VDD-6 by 0.03 mV. Both gains are below the scatter of the measure: at VDD-3 the peak bin holds the
same cells at the same power in both runs, and its own drop fell (6.55 to 6.53 mV) while the mean
around it fell further. C2 and C4, which differ only in the constraint on one scan input and thus in
placement detail, read VDD-1 at 0.66 and 0.82 mV and the ``VSS`` spot at tile cache banks 0 and 1 at
0.66 and 0.51 mV. The target that no named hot spot gains excess is therefore not met to the letter in
C4. The die's strongest bins are unchanged in kind: single trunk buffers, now 70 um into the bands
(``clkbuf_8_5_0_clk_core`` at (310, 1243) um makes a spot of 0.57 mV on ``VSS`` in C2). Spreading
those further needs weaker trunk buffers or more of them, which the tree builder chooses.

4. Not checked here
===================

C1 to C4 ran the slack, electrical, clock, power and IR checks only. DRC, LVS and the rest of the
sign-off ran on the release layout in the whole run of release 1.1. The 60 um strip, the 20 um bins
and the hot-spot rule are the scripts' own choices, not limits. The maps of the drop after the change
are those of release 1.1 (runs/ir_VDD.png and runs/ir_VSS.png).
