.. ======================================================================
.. 04_cell_count.rst
.. Cell count against the planned size
.. ======================================================================

=====================
Cell count and sizing
=====================

1. First synthesis
==================

The first synthesis of the whole RTL gave 65,235 cells, 10,029 of them registers, against the plan's
33,000 (synthesis report FLOW-040, RTL of 23:24). The plan's estimate of 12,000 cells for the locator and
6,000 for the warp did not hold: the locator alone synthesized to about 32,700 cells and the warp to
15,508. Most of it is exact arithmetic at one result a cycle, because the kit has no adder cells: ten
edge-value multipliers and three per-channel exact divisions in the locator, and the polynomial and
bilinear products in the warp.

2. Changes
==========

The blend was changed to two 10-bit shares per sample, shared by the three channels (Dewarper
Specification, section 4.3), the locator's corner differences were narrowed from 17 to 15 bits (exact
for every calibration that keeps the load rule), and the warp's polynomial now steps from pixel to pixel.
No output value of a valid calibration changed apart from the blend's rounding, and the frame figure did
not move.

.. table:: Cells by unit before and after (estimates from the synthesis of each unit alone)

   =============  ===========  ===========  =========================================
   Unit           Before       After        Source
   =============  ===========  ===========  =========================================
   locator        35,585       27,358       open synthesis, slow Liberty
   warp           15,508       13,436       project synthesis, 6 ns clock
   tile cache     4,533        4,564        project synthesis, 6 ns clock
   front end      about 8,700  about 8,700  open synthesis, slow Liberty
   =============  ===========  ===========  =========================================

The whole block then synthesized to 55,624 cells with 9,109 registers (FLOW-040 of the frozen RTL),
1.07 mm2 of cells with every flop at the scan flop's size. The locked ceiling is 66,000 cells as placed.

3. TRIANGLES
============

Only ``TRIANGLES = 2`` is built; 1 and 3 stop elaboration. The value was not swept. At 1 the Architecture and
Implementation Plan (section 5) estimates about 1.8 steps a sample and 2.7 M cycles a frame, above the goal (not computed by the
model, whose walk tests a cell a step), and the blend
and quad buffers, which do not shrink with the parameter, hold over half of the locator's cells. At 3 a
fifth corner needs a second read of one calibration bank in the same cycle. The count at 2 is recorded
above; 1 and 3 remain open.
