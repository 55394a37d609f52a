.. ======================================================================
.. 16_release_1_2_1.rst
.. Release 1.2.1: the ECO's views held to its sign-off, the bench's color
.. gaps, runs V6, V7, B7 and the release runs
.. ======================================================================

==========================================================================
Release 1.2.1: hand-off constraints at every corner, and the color's bench
==========================================================================

Release 1.2.1 keeps the layout of release 1.2 (commit ``5c92d03``). It changes how each mode's hand-off
SDC is written, which changes those SDCs and the timing models aligned to them in both releases'
views, and it adds a frame to the ECO's bench and a check to its case generator.

1. Run V6: the views miss traced
================================

1.1 What failed
---------------

In runs Q9 and S18, ``make eco-views-check`` timed the ECO's final netlist with its hand-off SPEF and SDC
and found the worst setup slack 24 ps (typical) and 33 ps (fast) above the sign-off's on ``out_ready`` to
``u_warp.u_output.fill_level[3]`` in ``func`` and ``mbist``, and 12 ps above at the slow corner on
``rst_core_n`` to a reset pin in ``shift`` and ``capture``. Hold agreed within 1 ps.

1.2 The two reports
-------------------

Run V6 timed the failing path of ``func`` at the fast corner in two sessions of the layout tool's timer,
with ``report_checks -format full_clock_expanded -fields {cap slew input_pins nets}``:

* A, the sign-off's inputs: the sign-off run's final DEF and its extracted fast-corner SPEF, with the
  mode's constraint files read as the sign-off reads them (one corner loaded).
* B, the hand-off: the final netlist ``dewarp.v``, ``dewarp_fast.spef`` and ``dewarp_func.sdc`` of the
  ECO's views, as the views check reads them.

Both give the worst slack that their checks report: A +3.1861 ns, the sign-off's +3.186, and B
+3.2192 ns, the views check's +3.219. The lines that matter, in ns:

.. code-block:: text

   A  0.0410 0.0025 1.0254 ^ u_locator.u_blend.u_divider.stage_quotient[4][11]$_DFF_P_/CLK
   A                3.7500 4.7754 v input external delay
   A  0.0198 0.0287 0.0597 4.8396 v input1/X (sg13g2_buf_2)
   A                       5.6662   data arrival time
   A         0.0607 0.0029 9.2328 ^ u_warp.u_output.fill_level[3]$_DFF_PN0_/CLK
   A                       3.1861   slack (MET)

   B  0.0516 0.0014 0.9923 ^ u_calib_store.g_bank[0].u_bank.write_data_q[59]$_DFF_P_/CLK
   B                3.7500 4.7423 v input external delay
   B  0.0198 0.0287 0.0597 4.8065 v input1/X (sg13g2_buf_2)
   B                       5.6331   data arrival time
   B         0.0607 0.0029 9.2328 ^ u_warp.u_output.fill_level[3]$_DFF_PN0_/CLK
   B                       3.2192   slack (MET)

The input delay of ``out_ready`` is written ``-reference_pin`` a register's clock pin, the register
nearest the clock's mean register arrival (the budgets' reference), and the delay counts from that pin's
arrival. A took ``stage_quotient[4][11]`` at 1.0254 ns (the sign-off's own report names
``u_tile_cache.even_row_samples[30]`` at 1.0256 ns), B the register that the hand-off SDC names, at
0.9923 ns. The difference, 33.1 ps, is the whole difference of the slacks.

1.3 Terms ruled in and out
--------------------------

.. table:: Terms of the failing pair, func at the fast corner

   =========================================  ==================  ==================  =========================
   Term                                       A (sign-off)        B (hand-off)        Verdict
   =========================================  ==================  ==================  =========================
   Mean register arrival of ``clk_core``      0.9766 ns           0.9766 ns           same: out
   Reference register's arrival (late)        1.0254 ns           0.9923 ns           differs by 33.1 ps: in
   Port delay written                         3.75 ns             3.75 ns             same: out
   Capture latency at ``fill_level[3]``       0.8998 ns           0.8998 ns           same: out
   Setup time, uncertainty                    0.1305, 0.25 ns     0.1305, 0.25 ns     same: out
   ``out_ready`` net, load and driver         4.6 fF, buf_2       4.6 fF, buf_2       same: out
   Data path, port to D                       0.8908 ns           0.8908 ns           same: out
   =========================================  ==================  ==================  =========================

* Mean arrival over a different set of sinks (the 40 new flops and 18 new leaves): out. Both sessions
  give 0.9766 ns at the fast corner, 1.4373 ns at the typical and 2.2290 ns at the slow one, and every
  register's arrival that both printed agrees within 0.1 ps, so the hand-off parasitics carry the same
  tree.
* A mode's SDC written once and read at every corner: in. ``flow/views.tcl`` wrote each mode's SDC in a
  session with the slow corner alone, where ``at_mean_arrival`` picks the register nearest the mean at
  the loaded corner. The sign-off reads the constraint files afresh at each corner and picks there. Each
  register's arrival scales from corner to corner with the cells of its branch, so a register at the
  slow mean can lie off it elsewhere. The ECO's ``write_data_q[59]`` lies 4.4 ps before the mean at
  slow, 22.5 ps before it at typical and 31.5 ps before it at fast; ``shift`` and ``capture`` took
  ``stage_remainder[1][15]``, 12.3 ps before the mean at slow (their budget of 10 ns counts from
  ``clk_core`` as well).
* The extraction that the views use: in, as the second part of the cause. The mode's session read no
  SPEF and extracted with the layout tool's own rules, which carry a tenth of the LEF's cut resistance
  (run V3), so even at the slow corner it did not pick the sign-off's register: on the hand-off SPEF
  ``write_data_q[59]`` is 4.4 ps off the mean, against 0.3 ps for the sign-off's choice.
* The port's driver or load: out. Both sessions give the same driving cell (``sg13g2_buf_2``), the same
  4.6 fF on the port's net and the same 59.7 ps through the input buffer.

Release 1.1's views passed with the same method because the register picked there happened to lie
within 9 ps of the sign-off's figures at every corner (run V3). The ECO's pick is reached through
``sg13g2_buf_1`` and ``sg13g2_buf_2`` stages of the tree (report B), whose delay falls from slow to fast
by a larger share than the tree's average.

2. Run V7: the fix
==================

Each mode's SDC is now written in a session that loads all three corners, each with its hand-off SPEF
(``dewarp_slow.spef``, ``dewarp_typ.spef``, ``dewarp_fast.spef``), so that ``at_mean_arrival`` takes the
register whose largest distance from the mean over the three corners is least. The make rule of each
mode's SDC depends on the three SPEFs. With several corners loaded, the layout tool writes each driving
cell with the slow corner's library name, which the other corners lack, so the step removes that word
and fails if any library name is left. The step prints each clock's register and its distance from the
mean at each corner:

.. code-block:: text

   stage views_func: clock clk_core reference u_locator.u_blend.u_divider.stage_divisor[4][19]$_DFF_P_/CLK, from the mean arrival slow -0.0 ps, typ -1.0 ps, fast +1.0 ps
   stage views_func: clock clk_pix reference u_sensor_ring.commit_second$_DFF_PN0_/CLK, from the mean arrival slow -1.0 ps, typ -0.8 ps, fast -1.1 ps
   stage views_func: clock clk_reg reference u_reg_port.reg_rdata[26]$_DFFE_PP_/CLK, from the mean arrival slow +0.7 ps, typ +0.6 ps, fast +0.5 ps
   stage views_shift: clock clk_core reference u_locator.u_blend.u_divider.stage_remainder[4][39]$_DFF_P_/CLK, from the mean arrival slow -1.1 ps, typ -1.5 ps, fast +0.5 ps

Release 1.1's views, written by the same script from its own layout, take
``u_reg_port.command_write_data[7]`` for ``clk_core`` in ``func`` (-0.3, -0.0 and -0.7 ps) and
``stage_remainder[2][28]`` in ``shift`` (+0.9, -0.9 and +0.3 ps). The bound of 10 ps and the twelve pairs
are unchanged. ``make eco-views-check`` and ``make views-check`` were run on commit ``04160fc``, each
against its configuration's last whole sign-off run (Q9 for the ECO, S20 for release 1.1), and passed
every step: abstract, port lists, the three models and the twelve netlist pairs.

.. table:: Worst setup slack of the ECO's final netlist with its views, against run Q9 (ns)

   ==================  =======  ========  ===============  ===============  ============
   Modes               Corner   Q9        Before (S18)     After (V7)       Difference
   ==================  =======  ========  ===============  ===============  ============
   func, mbist         slow     +0.475    +0.474           +0.474           -0.001
   func, mbist         typ      +2.570    +2.594           +2.571           +0.001
   func, mbist         fast     +3.186    +3.219           +3.185           -0.001
   shift, capture      slow     +31.762   +31.774          +31.761          -0.001
   shift, capture      typ      +34.868   +34.877          +34.869          +0.001
   shift, capture      fast     +36.599   +36.603          +36.598          -0.001
   ==================  =======  ========  ===============  ===============  ============

Hold was +0.304, +0.183 and +0.108 ns at slow, typical and fast in every mode, 1 ps or less from Q9,
before and after.

.. table:: Worst setup slack of release 1.1's final netlist with its views, against run S20 (ns)

   ==================  =======  ========  ======================  ===============  ============
   Modes               Corner   S20       Before (V3, run C4)     After (V7)       Difference
   ==================  =======  ========  ======================  ===============  ============
   func, mbist         slow     +0.475    +0.474                  +0.474           -0.001
   func, mbist         typ      +2.567    +2.570                  +2.567           0.000
   func, mbist         fast     +3.184    +3.181                  +3.184           0.000
   shift, capture      slow     +31.834   +31.843                 +31.831          -0.003
   shift, capture      typ      +34.904   +34.906                 +34.904          0.000
   shift, capture      fast     +36.620   +36.617                 +36.619          -0.001
   ==================  =======  ========  ======================  ===============  ============

Release 1.1's hold stayed at +0.457, +0.271 and +0.157 ns, equal to S20. The models of both releases
were aligned again to the netlist with the new SDC, and each lies 10 ps below the flat figure at every
budgeted port and reset.

3. Run B7: the bench's gaps in the surround logic
=================================================

3.1 The warp's bits
-------------------

The windows run gives the warp's site (pixels off the grid) ``0x2B569BC9``, and the quarter map of the
span run gives it zero, so 13 bits of the color (1, 2, 4, 5, 10, 13, 14, 16, 19, 21, 23, 26 and 28) were
never shown high there. The span run now has a window between the span's frames and the quarter map:
after a core reset, ``BORDER_COLOR`` at ``0x14A96436`` (the windows run's color inverted, the frame run's
color) and the top left map, whose first 8 rows lie wholly off the grid, compared with
``bench_top_left_inverse_crc.hex``.

The case generator of the patched copy checks each place's bits from the model. For every run frame
that the bench compares with a color set, it inverts one bit of one place's color (the sampler's cores,
the locator's samples or the warp's pixels) and recomputes the rows that the run compares; a bit is shown
at a level when some run whose color has it at that level changes. Run on commit ``e88bd5f`` (2 min 43 s):

.. code-block:: text

     frame, reference map: bits shown by site: core 30, sample 0, pixel 0
     windows, bottom right map: bits shown by site: core 0, sample 30, pixel 30
     windows, top left map: bits shown by site: core 30, sample 30, pixel 30
     fold: bits shown by site: core 0, sample 30, pixel 0
     span, beyond map: bits shown by site: core 0, sample 30, pixel 0
     span, top left map: bits shown by site: core 0, sample 0, pixel 30
     span, quarter map: bits shown by site: core 30, sample 30, pixel 30
     ok   core: every bit of the color shown at both levels
     ok   sample: every bit of the color shown at both levels
     ok   pixel: every bit of the color shown at both levels

With the new window taken out of the generator's list, the check fails as it should:

.. code-block:: text

     FAIL pixel: every bit of the color shown at both levels; not shown: 1 at 1, 2 at 1, 4 at 1, 5 at 1, 10 at 1, 13 at 1, 14 at 1, 16 at 1, 19 at 1, 21 at 1, 23 at 1, 26 at 1, 28 at 1
   1 checks failed

The other generated files are unchanged.

3.2 Hand-made mutants
---------------------

Both mutants were made by hand in copies of the patched RTL and run with the patched bench, built as
the sign-off's bench check builds it (Verilator 5.046), outside the sign-off:

* H1, the sampler's absent flag without the line match (``stage_absent <= {..., issue & ~sampled}``):
  all 11 runs pass. Dewarper Specification, section 14.5, gives the reason that no input shows it: every
  core that a row's first visit writes before its line has come is written again on its line's visit
  before the row counts as complete, and the ring reads zero for every row that is not complete, also
  after a window that ended early. It stays listed as equivalent at the ports; no case from the
  specification can leave such a value where the output reads it.
* H2, bit 1 of the warp's color held low (``border_color[10*c +: 10] & ~(c == 0 ? 10'h002 : 10'h000)``):
  ``+test=span`` fails at the new window (``ERROR frame 2 row 0 CRC ca5e24bf, expected 0fc518e4
  (bench_top_left_inverse_crc.hex)``), and ``+test=windows`` and ``+test=frame`` pass, as the old bench
  did.

3.3 Sign-off's bench, coverage and mutants on the patched RTL
-------------------------------------------------------------

``signoff run signoff/dewarp_surround.toml -j 4 --only design,bench,mutants,coverage`` on commit
``e88bd5f`` (12 min 40 s) passed every item: 11 runs of at most 12, lines 98.68 % and branches 97.87 %,
mutants 28 of 30 over all modules (93.3 %) and 15 of 20 in control logic (75 %), the same survivors as
release 1.2's (6, 26, 92, 99, 104, 106 and 107). The frame took 2,450,463 cycles. The run times, on a
machine that ran a layout flow beside it:

.. table:: Bench run times of run B7 (s, Verilator's wall time)

   =============  ======  =============  ======
   Run            Time    Run            Time
   =============  ======  =============  ======
   ``frame``      16.3    ``ignored``    3.5
   ``windows``    14.3    ``assertion``  1.1
   ``span``       6.6     ``stream``     0.8
   ``resets``     3.0     ``bist``       0.7
   ``virus``      0.6     ``fold``       0.3
   ``registers``  0.2                    
   =============  ======  =============  ======

The runs took 48 s together (the sign-off's note), against 60 s in an earlier run of the same bench
beside a case generation and 42 s in Q9. The span run took 6.6 s here and 8.1 s in Q9: its new window
needs no lattice row and ends after 8 rows, too little to tell apart from the machine's load. The
bench's aim of 40 s stays missed, as in release 1.2.

4. Runs S21 to S23: release 1.2.1
=================================

S21 ran ``make signoff THREADS=8`` on a fresh clone of ``e88bd5f`` beside the lock, with an empty
``build/``, in 56 minutes beside other runs. It rebuilt release 1.1's layout, views and checks, whose
sign-off run ended SIGNOFF PASS and whose views check passed, then the ECO from the rebuilt database,
its views and checks, its sign-off run and its views check, and exited 0:

.. code-block:: text

   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       18 of 18 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS dewarp_surround: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   figures: ... power_mw=122.71 period_ns=8.333 setup_slack_ns=0.47466 hold_slack_ns=0.10818 ...
   views check: netlist func fast PASS          (and the other 23 netlist pairs of both releases)

Every figure of both configurations equals run Q9's (the ECO) and S18's (release 1.1), so the flow and
the ECO stages rebuild the same layouts from a clean checkout.

S22 ran ``signoff run signoff/dewarp_surround.toml --release`` and S23 ``signoff run signoff/dewarp.toml
--release`` on the same checkout, one after the other (20 min each). Both ended SIGNOFF PASS; S23 planted
and caught all seven faults of release 1.1's configuration, and the ECO's configuration lists none:

.. code-block:: text

   S22  SIGNOFF PASS dewarp_surround: 31 passed; not applicable: rebuilt, levels, faults
   S23  PASS  faults       7 of 7 items passed
   S23  SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels

5. Not checked
==============

* Hand-made mutant H1 has no run that shows it; its equivalence rests on the reasoning of section 3.2
  and on the eleven runs that pass with it, not on a proof.
* The timing models were aligned and compared in ``func`` alone, as in release 1.1.
* The bench runs were timed on a machine with other runs beside them; the 40 s aim was not measured
  alone.
