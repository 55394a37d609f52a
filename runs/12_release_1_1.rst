.. ======================================================================
.. 12_release_1_1.rst
.. Release 1.1: extra DRC rules, rtl repeat and sign-off runs
.. ======================================================================

=====================================================
Release 1.1: runs X3, X4, E2 and S11 to S13
=====================================================

1. Extra DRC rules
==================

The sign-off configuration leaves the kit's extra DRC rules out (``[decks] extra_rules = false``), since
they take most of an hour on one core. They ran twice, each time with an uncommitted copy of the
configuration that differs only in ``extra_rules = true``, as ``signoff run ... --only drc`` in a clone of
its own:

* X3 on the layout of release 1.0 (commit ``b4d11c3``, the layout of S9), the first run of the extra rules
  since the edge buses and the second TopMetal1 straps. 42 minutes.
* X4 on the layout of release 1.1 (the layout of run C4, which S11 signed off), 44 minutes.

.. code-block:: text

   X3: PASS  drc          3 of 3 items passed, 2526 s
   X3: deck pass ran 862 KLayout rules; markers in .../drc
   X3: note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
   X3: note: density was not checked
   X4: PASS  drc          3 of 3 items passed, 2658 s
   X4: deck pass ran 862 KLayout rules; markers in .../drc

Neither run left a marker of the main or the extra rules. Density stays unchecked there, and run X2 holds
the block's densities without fill (runs/03_signoff.rst, section 4).

2. Compare points left to random cycles
=======================================

The sign-off's rtl check proves the final netlist against the RTL with conflict limits (3,000 conflicts a
point in its fraig and SAT steps, by its command line), not with a time limit, and leaves each point that
stays undecided to 64 random runs of 20,000 cycles. Each recorded run printed the following count.

.. table:: Compare points left to random cycles by the rtl check

   =====================================  ============  ==================================================
   Run                                    Points        Layout
   =====================================  ============  ==================================================
   S4 to S7, E1                           586           layout of S4 and S6
   S8, S9                                 583           layout of S8 (release 1.0)
   E2, the check alone again on S9        583           layout of S9, the same files
   S11                                    584           layout of C4 (release 1.1)
   =====================================  ============  ==================================================

A clean ``make signoff`` of commit ``f1b4b7f`` on another machine printed 713 of 30,997 points, with
every recorded figure matching. That count was not reproduced here, and its cause was not established:
the limits are counts, so the machine's speed does not enter, and E2 repeated 583 on this machine.
Every one of these points belongs to the product and sum registers that the specification lists in
section 13, whose next states ``make equivalence`` proves register by register (run E1).
