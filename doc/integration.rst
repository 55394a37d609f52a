.. ======================================================================
.. integration.rst
.. Notes for integrating dewarp into the chip
.. ======================================================================

===============================
Dewarper Integration Notes
===============================

1. Block
========

``dewarp`` is one flat hardened block in IHP SG13G2 with 16 SRAM macros, a core clock of 120 MHz and one
supply pair. The chip sees it as a rectangle with its signal pins on the west, east and south edges and
its supply pins on TopMetal1. Signals inside the block use Metal1 to Metal5, and the block's grid uses
TopMetal1. TopMetal2 over the block belongs to the chip. The die is 2,705.76 x 1,950.48 um, an outline
frozen with the RTL (Dewarper Specification, sections 11.1 and 13). The figures below that depend on the
layout are from the whole sign-off run S4 of the frozen design, or from the layout that it checked. Run
S4 passed every check that applies except the mutant check, which stays open because the bench catches
13 of the 20 mutants in control logic (65 %) against a bar of 70 %. Run S6 repeated it on the same layout
with the same result. The block is therefore not signed off
(Dewarper Specification, section 13).

The function, the protocols at every port and the register map are specified in the interface
description (Dewarper Interface). These notes give what the chip needs around them.

2. Ports and sides
==================

Each port group sits on the edge that faces its partner. Every data port is registered at the block
boundary, so an input goes straight to one flop and an output comes straight from one.

.. table:: Port groups and their pins

   ======  ==========  =========  =====================  ==================================================
   Edge    Clock       Pin layer  Span (um)              Ports
   ======  ==========  =========  =====================  ==================================================
   west    clk_pix     Metal3     y 282.45 to 759.25     ``clk_pix``, ``rst_pix_n``, ``pix_valid``, ``pix_sof``,
                                                         ``pix_eol``, ``pix_data[29:0]``, ``pix_ready``
   east    clk_core    Metal3     y 282.45 to 759.25     ``out_valid``, ``out_sof``, ``out_eol``,
                                                         ``out_data[29:0]``, ``out_ready``
   south   clk_reg,    Metal2     x 20.16 to 270.16      ``clk_core``, ``rst_core_n``, ``clk_reg``, ``rst_reg_n``,
           clk_core                                      ``reg_*``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
                                                         ``scan_out[7:0]``
   ======  ==========  =========  =====================  ==================================================

The demosaic stage lies across the die, west of the block, and the display scaler abuts the east edge.
The register port and the test pins share the south-west corner, where the register port's logic sits.
The block has 173 signal pins.

3. Clocks
=========

The chip supplies all three clocks from its own clock tree. They are asynchronous to each other, and the
block needs no phase relation between them. The block has no divider, PLL or clock output.

.. table:: Clocks

   =============  =========  ===========  ================================================================
   Clock          Frequency  Period (ns)  Source and use
   =============  =========  ===========  ================================================================
   ``clk_core``   120 MHz    8.333        core clock of the chip, also the scan clock at 20 MHz (50 ns)
   ``clk_pix``    74.25 MHz  13.468       pixel clock of the demosaic stage, times every ``pix_*`` port
   ``clk_reg``    50 MHz     20.0         clock of the register bus, times every ``reg_*`` port
   =============  =========  ===========  ================================================================

Each port group is timed against the clock of its partner as it arrives at the block boundary. In
``test_mode`` the block clocks its pixel and register domains from ``clk_core`` through its own clock
muxes, so ``clk_pix`` and ``clk_reg`` may stop during scan.

4. Resets
=========

The three resets are low active and asynchronous. Each may be asserted and released at any time, with
no relation to any clock, because the block synchronizes every release into each domain that the reset
clears. Each reset must stay asserted for at least 400 ns with all three clocks running (Dewarper
Interface, section 6), which is 20 cycles of ``clk_reg``. The same section gives the effect of each reset
alone, and which ports stay quiet during it.

.. table:: Resets

   ===============  ==========================================  =================================
   Reset            Clears                                      Other domains it reaches
   ===============  ==========================================  =================================
   ``rst_core_n``   every core unit, the sensor ring and the    ``clk_pix``, ``clk_reg``
                    register port on both sides
   ``rst_pix_n``    pixel side of the sensor ring, the window   ``clk_core``
                    being received
   ``rst_reg_n``    register side of the port, the request in   ``clk_core``
                    flight
   ===============  ==========================================  =================================

The calibration memory keeps its contents through every reset, so software loads it once after power-up
and after each memory self-test. In ``test_mode`` the reset pins act directly on the flops.

5. Timing at the ports
======================

The chip must meet the following budgets outside the block. Delays are taken from the mean arrival of
the port's clock at the boundary. Every input is driven by an ``sg13g2_buf_2``, and every output drives the
load given. The in-block share is the period less the outside delay and the setup uncertainty of 0.25 ns.

.. table:: Port budgets in the functional and self-test modes

   =================================  ==========  ===========  ============  =============  =========
   Ports                              Clock       Outside      Outside       In-block       Load (fF)
                                                  max (ns)     min (ns)      share (ns)
   =================================  ==========  ===========  ============  =============  =========
   ``pix_*`` inputs, ``pix_ready``    clk_pix     6.7          0.0           6.52           20
   ``out_*``, ``out_ready``           clk_core    3.75         0.0           4.33           10
   ``reg_*`` inputs and outputs       clk_reg     8.0          0.0           11.75          20
   ``scan_in``, ``scan_out``          clk_core    3.75         0.0           4.33           20
   =================================  ==========  ===========  ============  =============  =========

The reset pins are bounded to one core period (8.333 ns) from the pin to every synchronizer that they
reach, and their hold is not checked. ``test_mode`` is held low by case analysis in these modes.

In scan shift and capture every port, resets included, is driven and strobed by the tester on ``clk_core``
at 50 ns, with 10 ns outside and 39.75 ns left inside.

Run S4 timed the routed block against these budgets with its clock trees and extracted wires, at the
slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, with a derate of 5 %. Every
port meets its budget. The worst slack of each port group is given below for the functional mode, which
the self-test mode matches. Setup is worst at the slow corner and hold at the fast corner.

.. table:: Port slack in the functional mode, run S4

   =================================  ==========  ============  ============
   Ports                              Clock       Setup (ns)    Hold (ns)
   =================================  ==========  ============  ============
   ``pix_*`` inputs                   clk_pix     4.966         0.301
   ``pix_ready``                      clk_pix     5.719         0.223
   ``out_*`` outputs                  clk_core    3.477         0.163
   ``out_ready``                      clk_core    1.068         0.211
   ``reg_*`` inputs                   clk_reg     10.258        0.332
   ``reg_*`` outputs                  clk_reg     10.753        0.207
   ``scan_in``                        clk_core    1.046         0.409
   ``scan_out``                       clk_core    1.697         0.274
   =================================  ==========  ============  ============

The reset pins reach their synchronizers with 6.613 ns of recovery slack against the 8.333 ns bound. In
scan shift and capture the worst port slack is 31.71 ns for setup and recovery (``rst_core_n``),
0.163 ns for hold (``out_data``) and 0.130 ns for removal (``rst_pix_n``). The figures are the worst over
the timing reports that run S4 wrote for each mode and corner.

6. Supply
=========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its pins are the TopMetal1 straps, which run
north and south over the full height, 4 um wide and 60.13 um apart for each net, and the TopMetal1 sides of
its core ring. The chip's TopMetal2 feeds each rail at six taps, three on the north edge and three on the
south, centered at x = W/6, W/2 and 5W/6 of the die width ``W``, with the ``VDD`` tap 15 um west and the
``VSS`` tap 15 um east of each center. The taps land on the ends of the block's TopMetal1 straps.

.. table:: Tap positions for the frozen die (W = 2,705.76 um), at y = 1,927.80 um and y = 22.68 um

   ======  ================  ================  ================
   Rail    x at W/6 (um)     x at W/2 (um)     x at 5W/6 (um)
   ======  ================  ================  ================
   VDD     435.96            1,337.88          2,239.80
   VSS     465.96            1,367.88          2,269.80
   ======  ================  ================  ================

Every tap lands on a TopMetal1 strap of its own net in the frozen layout (Dewarper Specification,
section 12.2).

The static drop inside the block, measured from the twelve taps, is held to 1.6 % (19.2 mV) at the power
of the block's power workload, which is 2 % at 1.25 times that power. The drop in the chip's own grid
down to the taps is the chip's share and comes on top. In run S4 the workload draws 116.3 mW at the
typical corner, and the worst drop is 10.3 mV (0.862 %) on ``VDD`` and 10.4 mV (0.870 %) on ``VSS``, both
at clock buffers in the band below the sensor ring (Dewarper Specification, section 12.3). The present
workload, which also varies the calibration and lens terms, draws 122.1 mW on the same layout (run W2),
with 10.9 mV (0.905 % and 0.911 %) at the same buffers.

7. Test mode and scan
=====================

With ``test_mode`` high every flop of the block runs on ``clk_core``, the reset synchronizers pass the
reset pins straight through and every clock gate is open. Eight scan chains run from ``scan_in[7:0]`` to
``scan_out[7:0]`` and shift while ``scan_en`` is high, at up to 20 MHz. Chains 0 to 4 hold 1,139 flops
and chains 5 to 7 hold 1,138 (9,109 in all, layout of run S4), so one load takes 1,139 shift cycles
(56.95 us at 20 MHz). The chains cover every flop, the memory self-test logic included. The macros are
not in the chains.

In functional use ``test_mode`` and ``scan_en`` must be held low.

8. Memory self-test
===================

The memory self-test is run by software over the register port:

1. Clear ``CONTROL.run`` and wait until ``STATUS.frame_busy`` is low and no window is being received.
2. Write ``CONTROL.bist_start``. A start while ``run`` is set or a frame is busy is ignored.
3. Poll ``STATUS.bist_done``. A run takes about 18,000 core cycles (150 us).
4. Read ``BIST_RESULT``, whose low half holds a pass bit and high half a fail bit for each macro.
5. Load the whole calibration again, then set ``run``.

The self-test overwrites the calibration, the core values and the tiles. The tiles are invalidated by the
block itself, and the next window rewrites the core values, but the calibration must be reloaded. The
lens registers are not touched. The test groups four macros of one kind at a time, so its current stays
below that of the power workload.

9. Hand-off views
=================

The views below are written from the routed layout into ``build/views`` by ``make views``, and the
merged GDS into ``build/flow/6_final.gds`` by ``make gds``.

.. table:: Hand-off views

   ===========================  ========================================================  ==========================
   View                         Content                                                   File
   ===========================  ========================================================  ==========================
   GDS                          merged layout with the macros                             ``6_final.gds``
   LEF                          abstract with pins, obstructions and supply pins          ``dewarp.lef``
   Liberty per corner           timing model of the block at slow, typical and fast       ``dewarp_slow.lib``,
                                                                                          ``dewarp_typ.lib``,
                                                                                          ``dewarp_fast.lib``
   Netlist                      final gate-level netlist with the scan chains             ``dewarp.v``
   SPEF per corner              extracted parasitics of the routed block, capacitance     ``dewarp_slow.spef``,
                                x 1.12 at slow and x 0.88 at fast                         ``dewarp_typ.spef``,
                                                                                          ``dewarp_fast.spef``
   SDC per mode                 ``func``, ``mbist``, ``shift``, ``capture``               ``dewarp_func.sdc`` and
                                                                                          so on
   ===========================  ========================================================  ==========================

The timing models are written from the functional constraints without the driving cells, which a model
would otherwise count into every arc. The GDS is the one that run S4 checked, and the views now in
``build/views`` were written by ``make views`` from the same routed layout.

The GDS carries filler cells but no density fill, and TopMetal2 over the block belongs to the chip. The
chip's fill must therefore bring the block's area up to the kit's density minima. A run of the kit's
density rules on the block's GDS (run X1, with the extra rules, which left no marker) measured the
following global densities.

.. table:: Global density of the block's GDS, run X1

   ============  ==========  ==========================
   Layer         Density     Kit's range
   ============  ==========  ==========================
   Activ         31.8 %      35 to 55 %
   GatPoly       22.5 %      at least 15 %
   Metal1        26.7 %      35 to 60 %
   Metal2        16.9 %      35 to 60 %
   Metal3        20.3 %      35 to 60 %
   Metal4        19.4 %      35 to 60 %
   Metal5        13.5 %      35 to 60 %
   TopMetal1     13.5 %      25 to 70 %
   TopMetal2     0.0 %       25 to 70 %
   ============  ==========  ==========================

Besides the global minima, the rules for any 800 x 800 um window (at least 25 % of each metal with its
fill) fail in 5 windows on Metal1, 24 on Metal2, 17 on Metal3, 19 on Metal4 and 24 on Metal5.
