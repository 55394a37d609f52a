.. ======================================================================
.. 12_release_1_1.rst
.. Release 1.1: extra DRC rules, rtl repeat and sign-off runs
.. ======================================================================

=====================================================
Release 1.1: runs X3, X4, E2 and S11 to S17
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
   S11, S12                               584           layout of C4 (release 1.1)
   S14, S15, S16                          704           layout of C4, rebuilt (release 1.1)
   =====================================  ============  ==================================================

A clean ``make signoff`` of commit ``f1b4b7f`` on another machine printed 713 of 30,997 points, with
every recorded figure matching. That count was not reproduced on the machine of runs S4 to S12, where E2
repeated 583, and its cause was not established: the limits are counts, so the machine's speed should
not enter.
Up to S12 every one of these points belonged to the product and sum registers that the specification
lists in section 13. S14, S15 and S16 ran on the present machine and printed 704 each, the same points
each time, 18 of them in other registers: ``u_locator.base_y`` (4), ``u_locator.u_quads.sample_store``
(13) and ``u_warp.u_source.head`` (1). So the count follows the machine, which the stated limits do not
explain, and repeats on one machine. ``make equivalence``
proves every register's next state (run E1), and ``make equivalence EQUIV_NETLIST=build/flow/6_final.v``
on S14's checkout passed both of its jobs:

.. code-block:: text

   equivalence registers: pass, 31060 compare points (67 outputs, 3624 macro pins, 27369 register pins), 9123 flip-flops and latches, registers paired
   equivalence design: pass, 3733 compare points (67 outputs, 3624 macro pins, 42 register pins), 9123 flip-flops and latches, registers free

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

3.1 Release candidate with aligned models, runs S14 and S15
-----------------------------------------------------------

S14 is ``make signoff THREADS=8`` on a fresh clone of commit ``b77e670`` with an empty ``build/``, in 40
minutes while a bench and mutant check ran beside it. It rebuilt the layout with the figures of S11, its
final DEF equal byte for byte to a second rebuild from the same files, and its hand-off models equal to
those of run V5. The project's own checks passed, the sign-off ended SIGNOFF PASS, and the views check
passed every step, so ``make signoff`` ended without an error:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 212 s
           note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=122.37 period_ns=8.333 setup_slack_ns=0.47471 hold_slack_ns=0.15709 ...
   SIGNOFF PASS dewarp: 30 passed; not applicable: lock, frozen, rebuilt, levels
   model slow: out_*     output clk_core  33 ports, outside 0.0 to 3.75 ns: setup +2.985 (flat +2.995), hold +0.540 (flat +0.550)
   views check: model slow PASS
   views check: model typ PASS
   views check: model fast PASS
   netlist func slow: worst setup +0.474 ns, sign-off +0.475 ns, ...
   views check: netlist capture fast PASS

The clone stood where the lock of the limits cannot be seen, so its lock check was not applicable. The
bench's 69 s were taken under that load. Run B2 gives 30.9 s on the idle machine for the same bench.

S15 is ``signoff run signoff/dewarp.toml --release`` on commit ``b77e670`` and the layout that S14 built,
in a clone beside the lock, so the lock was compared. It planted every fault and ended SIGNOFF PASS in
29 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1452 s
           note: not a full proof: 704 of 30997 compare points rest on 20000 random cycles (...)
   PASS  faults       7 of 7 items passed, 151 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels

3.2 Release 1.1, runs S16 and S17
---------------------------------

Commit ``1dd10b5`` adds the span run's quarter map (runs B3 and B4) and the calibration loads behind the
window (runs B5 and B6) to ``b77e670``. S16 is ``make signoff THREADS=8`` on a fresh clone of it beside
the lock, with an empty ``build/``, in 38 minutes while ``.ci/run`` ran beside it. It rebuilt the final
DEF, the final netlist and the three timing models of S14 byte for byte. The project's own checks passed,
the sign-off ended SIGNOFF PASS and every step of the views check passed, so ``make signoff`` ended
without an error:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 322 s
           note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 1161 s
   PASS  rtl          7 of 7 items passed, 1374 s
           note: not a full proof: 704 of 30997 compare points rest on 20000 random cycles (...)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels
   views check: model slow PASS
   netlist func slow: worst setup +0.474 ns, sign-off +0.475 ns, ...
   views check: netlist capture fast PASS

The mutant check caught 28 of 30 mutants (93.3 %) and 15 of 20 in control logic (75 %), mutant 103 among
them. Coverage stayed at 98.67 % of lines and 97.85 % of branches. The layout's figures are those of S11,
so ``runs/signoff.csv`` stays as S11 wrote it.

S17 is ``signoff run signoff/dewarp.toml --release`` on the same checkout after S16, in 28 minutes. It
planted every fault and ended SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 168 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels

A fresh clone of ``1dd10b5`` also passed ``.ci/run`` with an empty ``HOME``, in 18.5 minutes while S16
ran beside it.

4. Not checked here
===================

Density was not run on the layout of release 1.1 (run X2 holds release 1.0's, and the grid is the same).
The models of the earlier candidate, ``747b22f``, stay above the flat analysis (run V4); those of
``b77e670`` and ``1dd10b5`` are aligned to it (run V5). The bench's runs take about 60 s on this machine,
above the specification's 40 s (runs B5 and B6).
