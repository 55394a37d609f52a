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
frozen with the RTL (Dewarper Specification, sections 11.1 and 13).

These notes describe release 1.1. The figures below that depend on the layout come from run S11, the
whole sign-off run that signed off its layout, or from that layout, whose clock trees keep their trunk
buffers off the memories' pin strips. S11 ended SIGNOFF PASS, and the clean-checkout run of the release
is recorded in the README. Each figure names the run that made it.

Release 1.2 adds one register, ``BORDER_COLOR``, as an ECO on the routed layout of release 1.1, and keeps
its die, pins, ports, supply taps and frame time (Dewarper Specification, section 14). Section 11 gives
what it asks of software and its hand-off. The figures of the other sections are those of release 1.1.

The function, the protocols at every port and the register map are specified in the interface
description (Dewarper Interface). These notes give what the chip needs around them.

2. Ports and sides
==================

Each port group sits on the edge that faces its partner. Every data port is registered at the block
boundary, so an input goes straight to one flop and an output comes straight from one. The pins are
placed by name within a region of each edge, which the floorplan fixes, and each pin is a rectangle of
0.2 x 0.72 um that ends flush with the die edge. The table gives the regions and the pins of the layout
of release 1.1, as the views check read them from the abstract. The pins are the same as in release 1.0.

.. table:: Port groups and their pins

   ======  ==========  =========  ====  ===================  =====================  ===================================
   Edge    Clock       Pin layer  Pins  Region (um)          Pin centers (um)       Ports
   ======  ==========  =========  ====  ===================  =====================  ===================================
   west    clk_pix     Metal3     36    y 282.45 to 759.25   y 319.62 to 710.22     ``clk_pix``, ``rst_pix_n``,
                                                                                    ``pix_valid``, ``pix_sof``,
                                                                                    ``pix_eol``, ``pix_data[29:0]``,
                                                                                    ``pix_ready``
   east    clk_core    Metal3     34    y 282.45 to 759.25   y 282.66 to 419.58     ``out_valid``, ``out_sof``,
                                                                                    ``out_eol``, ``out_data[29:0]``,
                                                                                    ``out_ready``
   south   clk_reg,    Metal2     103   x 20.16 to 270.16    x 31.20 to 269.28      ``clk_core``, ``rst_core_n``,
           clk_core                                                                 ``clk_reg``, ``rst_reg_n``,
                                                                                    ``reg_*``, ``test_mode``,
                                                                                    ``scan_en``, ``scan_in[7:0]``,
                                                                                    ``scan_out[7:0]``
   ======  ==========  =========  ====  ===================  =====================  ===================================

The demosaic stage lies across the die, west of the block, and the display scaler abuts the east edge.
The register port and the test pins share the south-west corner, where the register port's logic sits.
The block has 173 signal pins and no pin on the north edge.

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

``clk_pix`` and ``clk_reg`` may run at any frequency up to their rated ones, and each reset must then last
at least 400 ns and 20 cycles of the slowest clock.

Each port group is timed against the clock of its partner as it arrives at the block boundary. In
``test_mode`` the block clocks its pixel and register domains from ``clk_core`` through its own clock
muxes, so ``clk_pix`` and ``clk_reg`` may stop during scan.

4. Resets
=========

The three resets are low active and asynchronous. Each may be asserted and released at any time, with
no relation to any clock, because the block synchronizes every release into each domain that the reset
clears. Each reset must stay asserted, with all three clocks running, for the minimum length of
section 3. The interface description (Dewarper Interface, section 6) gives the effect of each reset alone,
and which ports stay quiet during it.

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
reach, and their hold is not checked. ``test_mode`` and ``scan_en`` are held low by case analysis in these
modes. In scan shift and capture every port, resets included, is driven and strobed by the tester on
``clk_core`` at 50 ns, with 10 ns outside and 39.75 ns left inside.

The routed block was timed against these budgets with its clock trees and the sign-off's extracted
wires, at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, with a derate
of 5 %. Every port meets its budget. The worst slack of each port group is given below for the functional
mode, which the self-test mode matches. Setup is taken at the slow corner and hold at the fast corner. The
figures come from the final netlist with the hand-off SPEF and SDC (``make views-check``), whose worst
setup and hold in every mode and corner lie within 9 ps of run S11's.

.. table:: Port slack in the functional mode, release 1.1

   =================================  ==========  ============  ============
   Ports                              Clock       Setup (ns)    Hold (ns)
   =================================  ==========  ============  ============
   ``pix_*`` inputs                   clk_pix     4.950         0.272
   ``pix_ready``                      clk_pix     5.666         0.230
   ``out_*`` outputs                  clk_core    2.995         0.175
   ``out_ready``                      clk_core    1.492         0.217
   ``reg_*`` inputs                   clk_reg     10.343        0.284
   ``reg_*`` outputs                  clk_reg     10.710        0.214
   ``scan_in[7:1]``                   clk_core    2.122         0.191
   ``scan_in[0]``                     clk_reg     14.658        0.330
   ``scan_out``                       clk_core    1.508         0.260
   =================================  ==========  ============  ============

``scan_in[0]`` is timed against ``clk_reg`` in the functional and self-test modes, since its first flop is
a register port flop clocked by ``clk_reg`` there; the other chain ports belong to ``clk_core``. The reset
pins reach their synchronizers with 6.713 ns of recovery slack against the 8.333 ns bound. In scan shift
and capture the worst port slack is 31.84 ns for setup and recovery (``rst_core_n``), 0.159 ns for hold
(``reg_rdata[2]``) and 0.253 ns for removal (``rst_pix_n``), all with the tester's minimum delays of 0 ns.
The worst hold slack of the whole block is 0.157 ns, inside it (S11).

6. Supply and IR drop
=====================

6.1 Pins and taps
-----------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its pins are the TopMetal1 straps, which run
north and south over the full height, 4 um wide and 60.13 um apart for each net, and the TopMetal1 sides of
its core ring. In the abstract of release 1.1 ``VDD`` has 46 pin shapes and ``VSS`` 45, all on
TopMetal1. A second TopMetal1 strap of each net runs a quarter pitch east of each pin strap; it joins only
the block's Metal5 and is not a pin. The chip's TopMetal2 feeds each rail at six taps, three on the north
edge and three on the south, centered at x = W/6, W/2 and 5W/6 of the die width ``W``, with the ``VDD``
tap 15 um west and the ``VSS`` tap 15 um east of each center. The taps land on the ends of the block's
TopMetal1 pin straps, which Metal5 buses along the north and south core edges join to every other strap
of their net.

The twelve taps are fixed with the outline. The locked sign-off limits hold them as the points at which
the IR analysis feeds the grid, so the chip's TopMetal2 must meet the block exactly there. The table
gives the points.

.. table:: Tap points on TopMetal1 for the frozen die (W = 2,705.76 um)

   ======  =============  ================  ================  ================
   Rail    y (um)         x at W/6 (um)     x at W/2 (um)     x at 5W/6 (um)
   ======  =============  ================  ================  ================
   VDD     1,927.80       435.96            1,337.88          2,239.80
   VDD     22.68          435.96            1,337.88          2,239.80
   VSS     1,927.80       465.96            1,367.88          2,269.80
   VSS     22.68          465.96            1,367.88          2,269.80
   ======  =============  ================  ================  ================

Every tap lands on a TopMetal1 strap of its own net in the layout of release 1.1 (Dewarper Specification,
section 12.2).

6.2 Drop budget and power
-------------------------

The static drop inside the block, measured from the twelve taps, is held to 1.6 % (19.2 mV) at the power
of the block's power workload, which is 2 % at 1.25 times that power. This is the block's share of the
chip's IR budget. The drop in the chip's own grid down to the taps is the chip's share and comes on top.

The power workload is the testbench run ``+test=virus``, with the full-activity power of the macro ports
that the function leaves idle added per macro (Dewarper Specification, section 12.4). The power below is
from a simulation without cell delays at the typical corner, so glitch power is left out, and the idle
port power is an estimate from the typical Liberty.

.. table:: Power on the power workload, typical corner, run S11

   ===================================  ============
   Part                                 Power (mW)
   ===================================  ============
   Macros, 31.0 of it for idle ports    61.2
   Registers                            39.6
   Clock trees                          12.5
   Logic between registers              9.0
   Total                                122.4
   ===================================  ============

At that power the worst static drop is 6.81 mV (0.567 %) on ``VDD`` and 6.77 mV (0.564 %) on ``VSS``, both
in band B below the sensor ring, about 12 mV inside the block's share. At 1.25 times the power the drop
would be 0.709 %, against 2 %.

.. table:: Worst static drop, run S11

   ======  ==========  ========  ==========================================================
   Rail    Worst (mV)  Share     Place
   ======  ==========  ========  ==========================================================
   VDD     6.81        0.567 %   ``clkbuf_4_10__f_u_sampler__00003_`` at (825.56, 676.17) um
   VSS     6.77        0.564 %   ``clkbuf_8_0_0_clk_core`` at (842.84, 673.14) um
   ======  ==========  ========  ==========================================================

The drop maps below are drawn from the node voltages of run S11. North is up, the memories are outlined
and labelled, the twelve taps are marked (``VDD`` white, ``VSS`` black) and the worst node is framed. Each
map's scale is in mV and runs from no drop (blue) to the first tick at or above that rail's worst (red).
Both rails drop most in band B, west of the middle and just south of the inner memory tiers, and least
near the taps on the north and south edges. The largest hot spot, where the drop stands 0.82 mV above the
mean within 150 um around it, lies in band B above the west end of sensor ring bank 2 (Dewarper
Specification, section 12.3).

.. figure:: ../runs/ir_VDD.png
   :width: 80 %

   Static drop of ``VDD`` on the power workload, run S11

.. figure:: ../runs/ir_VSS.png
   :width: 80 %

   Static drop of ``VSS`` on the power workload, run S11

7. Test modes and scan
======================

The block has four timing modes, set by two pins. The memory self-test runs in the functional pin
setting and has a mode of its own only for timing.

.. table:: Modes

   ===========  =============  ===========  ===================================================
   Mode         ``test_mode``  ``scan_en``  Clocks
   ===========  =============  ===========  ===================================================
   ``func``     0              0            ``clk_core`` 8.333 ns, ``clk_pix``, ``clk_reg``
   ``mbist``    0              0            as ``func``, with the self-test running
   ``shift``    1              1            ``clk_core`` alone at 50 ns, through every flop
   ``capture``  1              0            ``clk_core`` alone at 50 ns, through every flop
   ===========  =============  ===========  ===================================================

With ``test_mode`` high every flop of the block runs on ``clk_core``, the reset synchronizers pass the
reset pins straight through and every clock gate is open. Eight scan chains run from ``scan_in[i]`` to
``scan_out[i]`` and shift while ``scan_en`` is high, at up to 20 MHz. The chains cover every flop, the
memory self-test logic included. The macros are not in the chains.

.. table:: Scan chains of release 1.1

   ==========  ======================  ===========================================
   Chains      Flops a chain           Shift
   ==========  ======================  ===========================================
   0 to 4      1,139                   1,139 cycles a load, 56.95 us at 20 MHz
   5 to 7      1,138
   All         9,109                   pattern intact through all 8 in the placed
                                       and in the final netlist of this layout
   ==========  ======================  ===========================================

No capture was simulated and no test patterns were generated. In functional use ``test_mode`` and
``scan_en`` must be held low.

8. Memory self-test
===================

8.1 Register sequence
---------------------

The memory self-test runs March C- over all 16 macros and is started by software over the register
port:

1. Read ``ID``. Bits 15:0 hold the revision, 2 in release 2.1 and 1 in every earlier release.
2. Clear ``CONTROL.run`` and wait until ``STATUS.frame_busy``, ``STATUS.window_busy`` and
   ``STATUS.bist_busy`` read low. Release 2.0 and earlier have no ``window_busy`` bit, so software on
   those releases must also know that no window is being received.
3. Write ``CONTROL.bist_start`` with ``run`` clear in the same write.
4. In release 2.1, read ``STATUS.bist_ignored``. If it is set, the self-test has not started. Software
   then clears the flag by writing 1 to it, waits again as in step 2 and repeats step 3. Release 2.0 and
   earlier set no flag for a refused start, so software there cannot see a refusal.
5. Poll ``STATUS.bist_done`` (``STATUS.bist_busy`` is high meanwhile). A run takes 17,920 core cycles and
   the drain of each group, about 18,000 cycles or 150 us.
6. Read ``BIST_RESULT``.
7. Load the whole calibration again, then set ``run``.

With ``run`` clear no window can start, so once the three busy bits of step 2 read low the start is
accepted (Dewarper Interface, section 5). If ``run`` was set and cleared before a window arrived, the
warp's frame waits for that window and ``frame_busy`` stays high. Software then sets ``run`` again and
lets that frame run whole, or applies ``rst_core_n``, and the wait of step 2 can end.

The self-test overwrites the calibration, the core values and the tiles, and leaves zero in every word.
The tiles are invalidated by the block itself, and the next window rewrites the core values, but the
calibration must be reloaded. The lens registers and, in release 1.2, ``BORDER_COLOR`` are not touched.
The test groups four macros of one kind at a time, so its current stays below that of the power workload.

8.2 Result
----------

``BIST_RESULT`` (address 0x0003) holds a pass bit ``m`` and a fail bit ``16 + m`` for each macro
``m = 4 * group + bank``. Both halves are cleared at the start and set at the end of the group.

.. table:: Macros in ``BIST_RESULT``

   ========  =====================  ===========================  ==========  ==========
   Group     Unit                   Macro                        Pass bits   Fail bits
   ========  =====================  ===========================  ==========  ==========
   0         sensor ring            RM_IHPSG13_2P_512x32 (A)     3:0         19:16
   1         calibration store      RM_IHPSG13_1P_512x64         7:4         23:20
   2         core values ring       RM_IHPSG13_1P_512x32         11:8        27:24
   3         tile cache             RM_IHPSG13_1P_256x32         15:12       31:28
   ========  =====================  ===========================  ==========  ==========

A good block reads ``0x0000_FFFF``. The results below come from simulation.

.. table:: Self-test results in simulation

   ============================================  ==========================  ====================================
   Run                                           Design                      ``BIST_RESULT``
   ============================================  ==========================  ====================================
   gate-level check of run S8, ``+test=bist``    final netlist, from all     ``0x0000_FFFF`` after 17,920
                                                 ones and three random       operations
                                                 starts
   ``make bist-fault-final``, run V2             final netlist, from         ``0x0000_FFFF``, then with the cell
                                                 unknown and two random      set ``0xF000_0FFF``: tile macros 12
                                                 starts, then with a         to 15 fail, the others pass
                                                 stuck-at-one cell in
                                                 each tile macro
   ``make bist-fault``                           RTL with the same cell      ``0xF000_0FFF``
   ============================================  ==========================  ====================================

9. Density and fill
===================

The GDS carries filler cells but no density fill, and TopMetal2 over the block belongs to the chip. The
chip's fill must therefore bring the block's area up to the kit's density minima. A run of the kit's
density rules on the block's GDS (run X2, on the layout of run S8) measured the following global
densities.

.. table:: Global density of the block's GDS, run X2

   ============  ==========  ==========================
   Layer         Density     Kit's range
   ============  ==========  ==========================
   Activ         31.8 %      35 to 55 %
   GatPoly       22.2 %      at least 15 %
   Metal1        26.9 %      35 to 60 %
   Metal2        17.0 %      35 to 60 %
   Metal3        20.3 %      35 to 60 %
   Metal4        19.5 %      35 to 60 %
   Metal5        15.3 %      35 to 60 %
   TopMetal1     26.2 %      25 to 70 %
   TopMetal2     0.0 %       25 to 70 %
   ============  ==========  ==========================

Besides the global minima, the rules for any 800 x 800 um window (at least 25 % of each metal with its
fill) fail in 5 windows on Metal1, 24 on Metal2, 17 on Metal3, 19 on Metal4 and 24 on Metal5. TopMetal1
meets its minimum since the grid's second straps (run X1, on the layout of S6, measured 13.5 %).

10. Hand-off views
==================

10.1 Views
----------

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
   SDC per mode and corner      ``func``, ``mbist``, ``shift``, ``capture``, each at      ``dewarp_func_slow.sdc``,
                                slow, typical and fast, for that corner's SPEF and        ``dewarp_func_typ.sdc``,
                                Liberty                                                   ``dewarp_func_fast.sdc``,
                                                                                          ``dewarp_mbist_slow.sdc``
                                                                                          and so on
   ===========================  ========================================================  ==========================

The corners pair the cells' and the memories' Liberty as follows. The memories' fast corner is
characterized colder than the cells'.

.. table:: Timing corners

   ======  =======================  ======================  ===========  =================================
   Corner  Standard cells           Memories                Capacitance  Checks
   ======  =======================  ======================  ===========  =================================
   slow    1.08 V, 125 C            1.08 V, 125 C           x 1.12       setup
   typ     1.2 V, 25 C              1.2 V, 25 C             x 1.0        power, drop and clock slew
   fast    1.32 V, -40 C            1.32 V, -55 C           x 0.88       hold
   ======  =======================  ======================  ===========  =================================

The timing models are written from the functional constraints without the driving cells, which a model
would otherwise count into every arc. A model relates each data port to one clock and carries each
clock's insertion delay, pulse width and period checks. Each delay arc has a late table and an early
table, the early one in the group with an ``sdf_cond``, and the timer takes the early one for hold.
Each reset has a setup arc, which stands for its recovery, to every clock that it reaches.
``test_mode`` and ``scan_en`` have no arc, and the chip must hold them low.

Each model is aligned to the flat analysis of the block with the handed-off netlist, SPEF and
functional SDC. Its tables carry the 5 % derates (late tables and setup arcs times 1.05, early tables
and hold arcs times 0.95), both clock tree arcs give the clock's mean register arrival, which the port
budgets of section 5 count from, and each port's arcs are moved so that the model's setup and hold
slack under those budgets lies 10 ps below the flat figure (run V5). The model thus holds the block's
own variation, and a chip that derates the model's instance again adds 5 % to its arcs. The SDC views
refer each outside delay to the clock pin of one register inside the block, which stands for the mean
arrival, so they serve the timing of the block's own netlist. Constraints for the models come from
section 5.

Each mode's SDC is written once for each corner, ``dewarp_MODE_CORNER.sdc``, in a session with that
corner alone and its hand-off SPEF, as the sign-off reads the constraint files afresh at each corner. It
names for each clock the register whose arrival lies nearest the clock's mean register arrival at that
corner, which is the register that the sign-off names there, and serves that corner's SPEF and Liberty
alone: a chip that times the block's netlist at the fast corner reads ``dewarp_fast.spef`` with
``dewarp_func_fast.sdc``. The register is named by the ``-reference_pin`` option of each
``set_input_delay`` and ``set_output_delay``. A chip that times the block's netlist keeps it, and one
that times the models needs none, since a model's clock tree arcs give the mean arrival itself. The
files are written in the sign-off's timer, the open OpenROAD: the layout tool reads the tree's arrivals
from its own reports, and at release 4.0's fast corner it named a ``clk_pix`` register 20 ps from the
sign-off's.

From release 1.2.1 to release 4.0's first views one SDC of each mode served all three SPEFs. It was
written with the slow, typical and fast corners loaded, each with its hand-off SPEF, and named for each
clock the register nearest the mean at all three corners at once, which on release 1.2.1's layout lay
within 1.5 ps of the mean at every corner (run V7). On release 4.0's layout no register does: the one
named for ``clk_pix`` lies 4.3 ps after the sign-off's mean at slow, 10.5 ps before it at typical and
17.2 ps before it at fast, and the one for ``clk_core`` 11.5 ps after it at fast, so the final netlist
timed with that SDC read the fast corner's hold 23 ps below the sign-off (``pix_data`` inputs) and its
setup 12 ps above it (``scan_out`` outputs). Before release 1.2.1 the SDC was written with the slow corner
alone and the layout tool's own extraction, and for release 1.2 it named a ``clk_core`` register that
arrives 22.5 ps (typical) and 31.5 ps (fast) before the mean: a chip that timed release 1.2's netlist
with those files saw the ``out_*``, ``scan_*`` and reset paths up to 33 ps better than the block's
sign-off (run V6).

10.2 Views read back
--------------------

``make views-check`` read every view of release 1.1 back after run S16. The abstract matches the
final DEF in every pin's layer, shape and place, and the GDS has the DEF's outline and a pin shape and
label at each of its 175 pins. The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole die,
so the chip routes over the block on TopMetal2 alone. Each model, timed alone in a top against the
budgets of section 5, meets every budget at all three corners. The netlist read every corner's SPEF with
every net annotated and every mode's SDC without an unmatched object.

Each model's setup and hold slack at every budgeted port and reset lies 9 to 10 ps below the flat
figure of the final netlist with the views' parasitics and functional SDC, at every corner (run V5).
At that driver and load the check agrees by construction, since the alignment reads the same views. A
probe at the slow corner with every data input driven by ``sg13g2_buf_8`` and every output loaded with
0.05 pF found the model 8 to 11 ps below the flat figure. The models were aligned and compared in
``func`` alone, and their clock tree arcs were not tried in a chip timed with propagated clocks. The
model and the block's constraints both relate ``scan_in[0]`` to ``clk_reg``, the clock of its first flop
in the functional mode. The pin is unused in that mode.

Since run V3 the views' SPEF is extracted as the sign-off extracts, with the technology LEF's cut
resistance. With the views' own parasitics and constraints the final netlist has a worst setup slack of
+0.474 ns at the slow corner in ``func`` and ``mbist`` and a worst hold slack of +0.157 ns at the fast
corner, and every mode and corner lies within 9 ps of run C4, whose layout release 1.1 keeps. With the
SDC written at all three corners (release 1.2.1), every mode and corner lies within 3 ps of run S20, the
sign-off run of release 1.1's layout on the release 1.2 checkout (run V7).

With an SDC for each mode and corner, release 4.0's final netlist with its hand-off SPEF and SDC, timed
in OpenSTA, reads the worst setup and hold of the sign-off run S52 to the picosecond in all 12 modes and
corners (run V11): +0.394 ns of setup at the slow corner and +0.093 ns of hold at the fast corner in
``func`` and ``mbist``. The three models meet every budget and lie 10 to 11 ps below the flat figures.

11. Release 1.2
===============

11.1 Software
-------------

``BORDER_COLOR`` (Dewarper Interface, section 4.2) sets the color of every core, sample and output pixel
that has no data, and zero gives the black of release 1.1. The register has no shadow, so a write during
a frame reaches the frames in progress. Software must do one of the following:

1. Write ``BORDER_COLOR`` before it sets ``CONTROL.run``.
2. Accept mixed colors in the output frames whose windows had started before the write's ``reg_ack``
   rose (Dewarper Interface, section 5). Every later frame has the new color.

A core reset returns ``BORDER_COLOR`` to zero with the other registers, so software writes it again
after each ``rst_core_n``, together with ``CONTROL`` and any lens terms that differ from the reference
map. A pixel or register reset leaves it unchanged.

11.2 Hand-off
-------------

The hand-off of release 1.2 is the set of views of section 10.1, with the same names, written from the
ECO's routed layout. ``make eco-views`` writes them into ``build/eco/surround_color/views`` and
``make eco-gds`` the merged GDS into ``build/eco/surround_color/flow/6_final.gds``, and
``make eco-views-check`` reads them back as section 10.2 describes.

Release 1.2.1 keeps release 1.2's layout, so its GDS, LEF, netlist and SPEF are those of release 1.2.
Its SDC of each mode names other reference registers (section 10.1), and its timing models, which are
aligned to the netlist timed with the functional SDC, are written again. With them the final netlist
lies within 1 ps of the ECO's sign-off run Q9 in every mode and corner (run V7), where release 1.2's
files lay up to 33 ps above it in 6 of the 12 pairs. The chip should take release 1.2.1's SDC and
Liberty files in place of release 1.2's.

12. Release 2.0
===============

12.1 What changes for the chip
------------------------------

Release 2.0 has the function, the ports, the pins, the outline, the memories' places and the power grid
of release 1.2.1, from a new layout: every mask changes. ``BORDER_COLOR`` behaves as section 11.1 says.
The hand-off views have the names of section 10.1 and are written by ``make views`` from release 2.0's
layout; they replace release 1.2.1's. The SDC of each mode is written as section 10.1 describes.

Release 2.0's final netlist with its hand-off SPEF and SDC, timed in OpenSTA, reads every mode and corner
within 1 ps of the sign-off (run S27). A timer that reads a memory's output slew without the memory
library's slew thresholds (30 to 70 %) and derate (0.5) reads the memories' read paths slower: the
layout tool read the worst setup at +0.460 ns against the sign-off's +0.470 ns (run V8). The abstract and
the three timing models pass their checks. The models are aligned to the layout tool's flat figures,
which take an output delay's ``-reference_pin`` at the reference register's early clock arrival for
setup and its late one for hold;
OpenSTA takes the opposite edges, so in OpenSTA the models read 0.07 to 0.24 ns below the flat figures
at the output ports, on the pessimistic side.

12.2 Spare cells and metal-only changes
---------------------------------------

Islands of spare cells stand over the standard-cell area, so that a later fix of up to about 20 gates
and 4 flops needs only metal and via masks. Each island (cells named ``spare_N_KIND``, ``N`` from 0) holds
two ``sg13g2_sdfrbp_1``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two ``sg13g2_inv_2``, an
``sg13g2_a21oi_2``, an ``sg13g2_o21ai_1``, an ``sg13g2_mux2_2``, an ``sg13g2_xor2_1``, an ``sg13g2_buf_4``
and its own ``sg13g2_tiehi`` and ``sg13g2_tielo``. What a metal-only change can use:

* Gates: every input is tied to the island's ties (NAND, inverter, XOR and buffer inputs high, the others
  low) and every output is open. A change cuts the tie wires it needs and wires the inputs and the
  output; the gates and the ties are ``dont_touch`` in the layout database.
* Flops: each is clocked by the ungated clock of the domain around its island (``clk_core``, ``clk_pix``
  or ``clk_reg``, on that domain's leaf), takes that domain's synchronized reset, has D tied low, and sits
  in the scan chains like any other flop, so a flop put to use keeps its clock, reset and chain.
* Reach: the islands were placed so that every standard cell has an island within 150 um (band A) or
  200 um (band B), Manhattan, from the island's middle; the final layout's exceptions are listed in the
  README.
* Slack: a spare gate used at that distance adds some 0.5 to 0.6 ns to a path at the slow corner, so the
  design point is a fix on paths with at least 0.6 ns of setup slack. The final flow stage counts, unit by
  unit, the endpoints below that slack.

A spare flop's Q reaches only the next flop's scan input, and its D is tied low, so the chip's tests see
it as one more flop of its chain: the chain lengths of section 7 include the spare flops.

13. Release 2.1
===============

Release 2.1 is a metal-only change on release 2.0, made with release 2.0's spare cells (section 12.2).
It adds no cell and keeps the ports, the pins, the memories, the modes, the clocks and the frame time of
release 2.0. What changes is seen by software alone (Dewarper Interface, section 4.2):

* ``STATUS`` bit 4, ``bist_ignored``, is set by every ``CONTROL.bist_start`` write that does not start the
  self-test. It is sticky and cleared by writing 1 to it. A core reset clears it, and a pixel or register
  reset leaves it unchanged.
* ``STATUS`` bit 11, ``window_busy``, shows that the sampler holds a window (Dewarper Interface,
  section 4.2).
* ``ID`` reads 0x4457_0002, where every earlier release reads 0x4457_0001.

Software reads bits 15:0 of ``ID`` to tell the metal revision, and starts the self-test as section 8.1
describes.

14. Release 3.0
===============

Release 3.0 is a new mask set with release 2.1's function: the ports, pins, memories, modes, clocks,
register map and frame time are release 2.1's, and ``ID`` reads 0x4457_0003. Clock gates stop most
registers in the cycles that they hold, so the block draws 64.25 mW of its own on the power workload
(release 2.0: 93.65 mW) and 74.03 mW on the reference frame (102.37 mW), typical corner. The sign-off's
power figure now counts every memory busy in every cycle (125.21 mW with the memory additions, static
drop 0.542 %), and the hand-off views carry release 3.0's timing. The twelve supply taps are unchanged.

15. Release 4.0
===============

Release 4.0 is a new mask set with release 3.0's function: the ports, pins, memories, modes, clocks,
register map and frame time are release 3.0's, and ``ID`` reads 0x4457_0004. Every output port behaves as
in release 3.0 in every cycle but in the five repaired cases of Dewarper Specification, section 18.7. The
standard-cell area is about 13 % smaller, and the die shrinks to 2,682.72 x 1,882.44 um (release 3.0:
2,705.76 x 1,950.48 um). The pins keep their sides and layers at positions that follow the new die, and
the twelve supply taps follow the tap rule on it (Dewarper Specification, section 18.3). The memories are
clocked before their pin registers, and the hand-off views carry release 4.0's timing.

Release 4.0's hand-off has an SDC for each mode and corner (``dewarp_func_fast.sdc`` and so on, section
10.1) in place of one for each mode. A chip reads each corner's SDC with that corner's SPEF and Liberty.

