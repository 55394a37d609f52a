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

3. Sign-off runs
================

S11 is ``signoff run signoff/dewarp.toml --record`` on commit ``d6bb561``, after ``make flow`` had rebuilt
the layout of run C4. It ended SIGNOFF PASS (30 checks passed; ``record`` wrote its 16 figures) and
renewed ``runs/signoff.csv``.

S12 is ``make signoff THREADS=8`` on a fresh clone of commit ``747b22f`` with an empty ``build/``, in 18.5
minutes. It rebuilt the layout from synthesis, and its final DEF equals that of C4 and S11 byte for byte.
The project's own checks passed (scan flush, four-state run, stuck-cell self-test on the RTL and the final
netlist, band crossings, idle macro power, clock report), and the sign-off ended as follows.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=122.37 period_ns=8.333 setup_slack_ns=0.47471 hold_slack_ns=0.15709 ...
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels
   note: not a full proof: 584 of 30997 compare points rest on 20000 random cycles

The hand-off views were then checked against S12 (``make views-check``, and ``make -k views-check`` to see
every step). The abstract, the GDS and all 12 pairs of mode and corner of the netlist with the views'
SPEF and SDC passed, each within 9 ps of S12. The timing models failed at all three corners, with every
one of the 333 compared figures above the flat one (run V4), so ``make signoff`` ends with an error after
the sign-off passes:

.. code-block:: text

   model slow: out_*     output clk_core  33 ports, outside 0.0 to 3.75 ns: setup +3.450 (flat +2.995), hold +0.914 (flat +0.550)
   views check: 333 ports at slow
   views check: FAIL
   make: *** [Makefile:57: signoff] Error 2

.. table:: Figures of S12 against release 1.0 (S9)

   ==============================  ====================  ====================
   Figure                          S9                    S12
   ==============================  ====================  ====================
   Setup, worst mode and corner    +0.409 ns             +0.475 ns
   Hold, worst mode and corner     +0.109 ns             +0.157 ns
   Power, typical corner           122.51 mW             122.37 mW
   Worst drop, ``VDD``             0.568 %               0.567 %
   Worst drop, ``VSS``             0.572 %               0.564 %
   Placed cells, utilization       72,171, 58.0 %        71,400, 57.9 %
   Wire, vias                      4.59 m, 530,744       4.59 m, 528,278
   Port register skew              0.165 ns              0.156 ns
   Clock slew, typical             124.2 ps              121.0 ps
   Coverage, lines and branches    98.67 %, 97.85 %      98.67 %, 97.85 %
   Mutants, all and control        93 %, 70 %            93 %, 70 %
   Bench runs, total               36.4 s                31.5 s
   rtl check, random points        583                   584
   ==============================  ====================  ====================

A fresh clone of ``747b22f`` also passed ``.ci/run`` with an empty ``HOME``, in 17 minutes on four cores
while S12 ran beside it.

S13 is ``signoff run signoff/dewarp.toml --release`` on the same checkout after S12, in 14 minutes. It
planted every fault, the two stuck-cell ones of a release included, and ended SIGNOFF PASS:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 89 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels

4. Not checked here
===================

Density was not run on the layout of release 1.1 (run X2 holds release 1.0's, and the grid is the same).
The timing models stay above the flat analysis, as section 3 and run V4 give.
