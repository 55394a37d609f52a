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

The requirement accepts 1 to 3 triangles tested a cycle, while the locator had built only at 2 and
stopped elaboration at 1 and 3. It now builds at 1, with one triangle and three edge functions a step
(Dewarper Specification, section 7.3). At 3 it still stops, because three joined triangles have five
corners and the 1,890 triangles of the cells in columns 4k + 3 lie in no such set that reads each
calibration bank once (``python3 model/check_banks.py``), so a third triangle needs a second read port.

At 2 the change leaves the synthesized netlist equal byte for byte to the one of the RTL before it, and
the project's equivalence script, run on that netlist and its synthesis stages against the new RTL,
proves them equal. The same script on the netlist built at 1 against the RTL at 2 ends without a proof
(exit 2), as it must. The sign-off checks ``design``, ``bench`` and ``coverage`` pass on the new RTL
with the recorded figures (2,450,463 cycles a frame, 98.67 % of lines and 97.69 % of branches). The
mutant check gives the recorded result as well, 27 of the 30 mutants over all modules and 13 of the 20
in control logic caught, with the same ten survivors, so it stays open for the same reasons.

Each value was synthesized as a whole block with ``make synth THREADS=4``, at 1 on a copy of the
repository with the parameter's default changed, and the frame was measured with the bench's
``+test=frame`` in Verilator on the same copy. The locator's cells are counted from the instance names
of the flat netlist.

.. table:: Synthesis and frame time by TRIANGLES

   ==============================================  ===========  ===========
   Figure                                          1            2
   ==============================================  ===========  ===========
   Cells synthesized, macros aside                 52,006       55,608
   Cells without buffers and ties                  49,164       52,799
   Registers                                       8,862        9,109
   Locator cells                                   21,730       25,401
   Locator registers                               2,831        3,078
   Walk steps a sample, locator unit bench         1.83         1.26
   Cycles a fill, locator unit bench               148          108
   ``frame_cycles``, bench ``+test=frame``         2,759,287    2,450,463
   ==============================================  ===========  ===========

The frame runs printed these lines, shown here after the value of the parameter.

::

   TRIANGLES = 1   FIGURE frame_cycles 2759287   BENCH PASS
   TRIANGLES = 2   FIGURE frame_cycles 2450463   BENCH PASS

Value 1 lies nearer the planned 33,000 cells but misses the frame goal of 2.5 M cycles by 10 %, where
the Architecture and Implementation Plan (section 5) had estimated about 2.7 M. Value 2 is therefore the choice, and it stays the built value.
The saving at 1 is 3,602 cells, 6.5 % of the block, because the blend, the quad buffers and the other
units keep their size.

At 1 the locator unit bench passes (228 checks) and eight of the nine bench runs pass. The fold run
(``+test=fold``) fails: its expected rows follow the walk at 2, and around the fold the walk at 1 takes
another route, so rows 1 to 7 differ and no walk reaches the step limit.

::

   ERROR frame 0 row 1 CRC aa84b6d8, expected f72cc543 (tests/cases/bench_fold_crc.hex)
   ERROR STATUS over the folded triangles: address 0002 reads 00000400, expected 00000008 under mask 0000000f
   BENCH FAIL

Value 1 was not taken through the layout, the gate-level runs or the mutant check.
