.. ======================================================================
.. 08_ir_hot_spots.rst
.. Grid runs G1 to G3 on the drop's hot spots
.. ======================================================================

=========================================
Runs G1 to G3: hot spots of the IR drop
=========================================

1. Cause
========

Run W2 gives the present power workload on the layout of runs S4 and S6: 122.1 mW at the typical corner
and a worst static drop of 10.9 mV on either rail (0.905 % on ``VDD``, 0.911 % on ``VSS``). A hot spot is
taken here as a group of 10 um bins whose worst drop stands at least 0.25 mV above the mean of the bins
within 150 um around it, the part of the drop that the distance to the taps alone does not explain.
``python3 scripts/ir_hotspots.py RUN/ir RUN/power/instances.tsv`` finds them and lists the power of the
cells under each by unit. In W2 the six largest of each rail are these.

.. code-block:: text

   VDD-1 (380, 290)-(620, 400) um: drop 10.10 mV, background 8.67 mV, excess 1.43 mV; 1808 cells, 0.81 mW:
         u_sensor_ring 0.24, u_sampler 0.18, u_reg_port 0.17, clock tree 0.15
   VDD-2 (120, 690)-(470, 750) um: drop 10.28 mV, excess 0.91 mV; u_sensor_ring 0.34, clock tree 0.09
   VDD-3 (120, 1180)-(1820, 1260) um: drop 10.11 mV, excess 0.85 mV; 9227 cells, 5.41 mW:
         u_calib_store 2.80, clock tree 1.00, u_locator 0.72
   VDD-4 (1120, 690)-(1670, 750) um: drop 10.32 mV, excess 0.66 mV; u_sensor_ring 0.46, clock tree 0.29
   VDD-5 (1850, 810)-(2420, 850) um: drop 9.20 mV, excess 0.65 mV; u_tile_cache 0.81, clock tree 0.22
   VDD-6 (2190, 1180)-(2600, 1210) um: drop 8.58 mV, excess 0.56 mV; u_value_ring 0.45, clock tree 0.19
   VSS-4 (110, 1040)-(160, 1050) um: drop 9.92 mV, excess 0.69 mV; clock buffer clkbuf_2_0_0_clk_core alone

Every hot spot but VSS-4 is the strip just past the halo on a memory tier's pin side, where the memories'
read and write registers and the clock buffers that drive them sit, at 30 to 50 mW/mm2 against some
20 mW/mm2 in the bands. VSS-4 is one strong clock buffer in the west gap. The locator's multipliers in
band A are not among them. The worst nodes, the clock buffers ``clkbuf_7_12_0_clk_core`` and
``clkbuf_leaf_27__0921_`` in band B, lie in the band's broad maximum, not in a hot spot.

Most of the drop is not local. Along the TopMetal1 strap under the ``VDD`` tap at x = 436 um the drop rises
by about 1 mV every 50 um over the first 300 um, and along the south core edge by 5 mV over the 400 um
between two taps: a tap's current runs up the one strap beneath it before Metal5 straps 1 um wide and the
followpins spread it to the others. By their resistance and the bands' density, the Metal1 followpins
between two via stacks account for under 0.1 mV (an estimate, not read from the analysis).

2. Changes
==========

The grid stage (``flow/power_grid.tcl``) changed as follows.

* Metal5 buses, 8.6 um wide for each rail, run along the north and south core edges in a strip of six rows
  kept free of cells, and join every TopMetal1 strap of their rail by the ring's via arrays. The via stacks
  of the unused followpins there are taken out where they would cross the other rail's bus.
* A second TopMetal1 strap of each rail runs a quarter pitch east of the first, over the whole height. It
  joins only the Metal5 of its rail (the core straps, the memories' straps and the buses), so it takes no
  track of Metal1 to Metal4. Doubling the straps with via stacks to every followpin was tried first; it
  took 16 % of the Metal2 capacity and ended global routing 200 tracks over, and was dropped.
* The memories' grids end at their east and west edges. Where an edge lies under a TopMetal1 strap, the
  grid's halo reaches 0.5 um past the strap, so that the strap meets a whole Metal5 strap. The grid stage
  of S4 and S6 had missed 10 vias on ``VDD`` at x = 1,155.5 um, where sensor ring bank 3's grid cut bank
  2's straps under a strap; it now reports none.

The clock tree stage pads each clock buffer by two sites on either side before the tree's cells are
legalized. Global routing now ends with a whole route after repair and diodes, and its make rule fails if
the last route leaves a gcell edge over its adjusted capacity (``scripts/global_route_check.awk``, seen to
fail on the last table of run S6 in ``make global-route-check-test``). The routed hold repair keeps
0.15 ns instead of 0.03 ns.

3. Runs
=======

* G1: the buses alone, on the workload of run S4 (``signoff run signoff/dewarp.toml --only power,ir``):
  worst drop 8.42 mV on ``VDD`` and 8.37 mV on ``VSS``, against 10.34 and 10.44 mV in S6.
* G2: G1 with the last whole global route (``--only grid,routing,power,ir,slack,electrical,clocks``). The
  grid and routing checks passed, and the slack check failed on hold in the scan modes at the fast corner,
  -0.024 ns at ``u_pix_reset_to_core_sync.first_stage`` and -0.019 ns at ``u_sensor_ring.data_q[27]``,
  12 endpoints in all. The routed repair had kept 0.03 ns, routing its hold cells took back 15 ps, and
  the sign-off's fast extraction another 35 ps; hence the margin of 0.15 ns.
* G3: commit ``7519c75`` on the present workload (``--only slack,power,ir,electrical``). G1 and G2 ran on
  uncommitted states of the same scripts.

.. table:: Before and after, runs W2 (layout of S4 and S6) and G3 (commit 7519c75), present workload

   ===========================================  ====================  ====================
   Figure                                       W2                    G3
   ===========================================  ====================  ====================
   Power (mW, typical)                          122.1                 122.5
   Worst drop, ``VDD``                          10.86 mV, 0.905 %     6.82 mV, 0.568 %
   Worst drop, ``VSS``                          10.93 mV, 0.911 %     6.86 mV, 0.572 %
   Average drop, ``VDD`` and ``VSS`` (mV)       8.78, 8.96            5.51, 5.46
   VDD-1, above the west end of sensor bank 2   10.10 mV              6.48 mV
   VDD-2, below sensor ring bank 0              10.28 mV              6.63 mV
   VDD-3, above the calibration store           10.11 mV              6.55 mV
   VDD-4, below sensor ring bank 1              10.32 mV              6.73 mV
   VDD-5, below tile cache banks 0 and 1        9.20 mV               5.92 mV
   VDD-6, above core values banks 2 and 3       8.58 mV               5.71 mV
   VSS-4, clock buffer in the west gap          9.92 mV               5.66 mV
   Largest excess over the background           1.43 mV (VDD-1)       0.92 mV (VDD-1)
   Clock buffers within 50 um of the memories'  84 (S6)               83
   clock pins, all 16 memories
   Setup, worst mode and corner                 +0.084 ns (S6)        +0.409 ns
   Hold, worst mode and corner                  +0.078 ns (S6)        +0.109 ns
   Global route overflow                        1 track (S6)          none
   Routing markers                              0 (S6)                0 (router)
   ===========================================  ====================  ====================

At 1.25 times the workload's power the worst drop would be 0.715 %, against 2 %.

The excess of each hot spot over its surroundings fell by a third or more, and in G3 ``ir_hotspots.py``
finds the largest at VDD-1 with 0.92 mV, in a grid whose level is 3.3 mV lower. The padding did not
spread the buffers at the memories' clock pins: the leaves there drive the memories' pin registers, which
stay in the row next to each memory, and the count within 50 um changed from 84 to 83.

.. table:: Clock buffers within 50 um of each memory's clock pins, by the clock tree stage's report (run on S6's database, and in G3's flow)

   ============================  ===========  ===========
   Memory                        S6           G3
   ============================  ===========  ===========
   calibration store banks 0-3   4, 5, 4, 6   5, 5, 4, 4
   sensor ring banks 0-3         8, 9, 6, 5   7, 8, 6, 7
   tile cache banks 0-3          5, 5, 6, 4   4, 4, 4, 3
   core values banks 0-3         3, 4, 6, 4   4, 5, 6, 7
   all 16                        84           83
   ============================  ===========  ===========

Metal5 in global route (``make metal5-use``) is unchanged over the tiers, where the bank buses cross the
memories, since no Metal5 was added there.

.. code-block:: text

   region                           S6        G3
   tier at y 1696 to 1888 um        2,311 um  2,196 um   (0.2 % of its tracks)
   tier at y 981 to 1172 um        22,506 um 23,453 um   (2.1 %)
   tier at y 860 to 979 um          3,083 um  3,127 um   (1.3 %)
   tier at y 759 to 979 um         12,072 um 11,135 um   (1.6 %)
   tier at y 63 to 282 um             848 um    938 um   (0.1 %)
   tier at y 63 to 181 um             346 um    295 um   (0.1 %)
   south edge strip                 1,116 um    461 um   (0.8 and 0.3 %)
   north edge strip                     0 um      0 um

4. Not checked here
===================

G3 ran the slack, electrical, power and IR checks only. DRC, LVS and the rest come with the next whole
sign-off run. The hot spots' threshold and background radius are the script's own choice, not a limit.
