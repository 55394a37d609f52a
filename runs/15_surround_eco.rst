.. ======================================================================
.. 15_surround_eco.rst
.. Release 1.2: the surround color ECO, runs Q1 to Q9
.. ======================================================================

==============================================
Release 1.2: the surround color ECO, Q1 to Q9
==============================================

Release 1.2 adds ``BORDER_COLOR`` (Dewarper Specification, section 14) as an ECO on the routed database
of release 1.1. The patched RTL is resynthesized with the released script (53,139 logic cells without
buffers and ties, against 52,799), and ``eco/surround_color/plan.py`` derives the edits from the
resynthesized and the released netlist. ``eco_patch.tcl`` applies them to ``build/flow/6_final.odb``,
``eco_repair.tcl`` routes and repairs the new nets, ``eco_route.tcl`` routes in detail and repairs hold
on extracted wires, and the release's own final, GDS and view steps follow. Every stage runs in under
two minutes at eight threads.

1. Early equivalence check
==========================

Before the ECO was scripted further, the sign-off's ``equiv`` and ``rtl`` checks compared the netlist of
the patch stage (``7_1_patch.v``) with the resynthesized netlist and with the patched RTL, in a copy of
the configuration pointed at that netlist. No run left a point undecided: the product trees of the
warp's and the sampler's changed registers were rebuilt by resynthesis and still proved. Every miss
was a fault of the patch itself.

.. code-block:: text

   Q1: FAIL  equiv  fail registers: 98 of 9149 registers' next states differ from the synthesised netlist:
                    u_locator.u_quads.quad_data[44], u_locator.u_quads.sample_store[0][118], ...
   Q2: FAIL  equiv  fail registers: 60 of 9149 ... u_locator.u_quads.sample_store[0][120], ...
   Q3: FAIL  equiv  fail registers: 33 of 9149 ... u_warp.u_source.p3_linear_step[10], ...
   Q4: PASS  equiv  6 of 6 items passed, 28 s

The locator's sample value (``present ? result : 0``) exists in the released netlist as no single net.
Synthesis merged the flag into the last gate of each bit's adder, and the layout copied that gate and
buffered its output in both senses to the 32 buffer registers of each bit.

* Q1 patched the first gate with the flag at an input, found back from each buffer register. For bits
  8 and 28 a later gate (an ``o21ai``) still combined result terms with that gate's output, so the
  color entered below the value.
* Q2 took the first net that stays constant with the flag low (random simulation of 4,096 register
  patterns). That net was, for some registers, the write mux's own ``nor2b`` of select and data, whose
  patch wrote the color whether or not the register was selected.
* Q3 took the first net that is constant with the flag low and has no write-select register in its
  cone, then the gate that drives it through buffers and inverters: 32 gates, 28 of them driving the
  complement. One buffer register's write mux holds select, flag and value in one ``nor3``; it takes the
  flag's active level and the patched complement instead. The remaining misses came from the scan
  splice: at two chain ends the new last flop was given to the first buffer found back from
  ``scan_out``, which also fed functional loads (``p3_linear_step``, ``quad_data[44]``).
* Q4 gives the new last flop to the port's own output buffer. ``equiv`` and ``rtl`` pass.

2. Placement, repair and routing
================================

The patch stage places each patch gate at the register that it feeds (or at the gate whose output it
splits) and every other new cell at the mean place of its drivers, then legalizes the new cells with
every released cell locked. Fill is removed for that and placed again before routing.

.. table:: ECO layout runs

   ====  ==================================================  =====  ========  =======  =============================
   Run   Change                                              Added  Setup     Hold     Sign-off checks
   ====  ==================================================  =====  ========  =======  =============================
   Q5    first route, repair on the whole design             656    -         -        not run
   Q6    strong locator gates, a delay cell a flag, repair   429    +0.4747   +0.0907  frozen, electrical fail
         only on nets with a new cell
   Q7    read-back term at the done flag, hold repaired on   543    +0.4747   +0.1119  slack, electrical, frozen
         extracted wires with a 0.21 ns margin                                         pass; parasitics fail
   Q8    new registers named with escaped brackets           543    +0.4747   +0.1082  parasitics, slack,
                                                                                       electrical, frozen, equiv
                                                                                       pass
   ====  ==================================================  =====  ========  =======  =============================

Q5 added 656 cells against the ceiling of 600: 135 ``fanout``, 109 ``hold``, 61 ``load_slew`` and 15
``max_cap`` buffers besides the patch. Most of the fanout buffers sat on released nets of the locator,
whose roots a weak ``and2_1`` or ``a21o_1`` now drove, up to 229 um away in the full locator band, and
40 hold buffers padded each changed D pin of the warp and the sampler behind a flag from a register a
few cells away. Q6 gives the locator's patch gates the ``_2`` drive, puts one delay cell on each of the
two flags, and holds every released cell and every net without a new cell out of repair (dont-touch):
429 cells.

Q6's sign-off checks (``--only frozen,placement,routing,antenna,slack,electrical,clocks,structure,
equiv,rtl,grid``) failed two:

.. code-block:: text

   FAIL  electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst u_calib_store.cal_reg_done$_DFF_PN0_/Q
                     357 fF (at most 300)
   FAIL  frozen      placement: 6 changes: hold18868 (removed), hold20295 (removed), ...
   figures: ... setup_slack_ns=0.4747 hold_slack_ns=0.090686

The read-back's calibration term (``cal_reg_request NAND cal_reg_done``) stood midway between the
register block and the calibration store, a second long branch on the done flag's net; it now stands at
the done flag. Hold missed the ECO's goal of +0.107 ns on new scan links between neighbouring new flops
(``border_color[16]`` to ``border_color[9]``, +0.091 ns in shift at the fast corner), which the flow's
timer read at +0.15 ns before routing. As in the release, hold is now repaired once more on extracted
wires after detailed routing, on the patch's nets and the relinked scan nets, with the release's 0.15 ns
margin plus the 0.06 ns by which the flow's timer read these links above the sign-off. A first try that
also freed every released scan link for that repair inserted 9,367 hold buffers and was dropped. The six
removed cells are hold cells of scan links that the slid cut points replaced; they are listed under
the frozen table's ``except``. Q7 passes slack, electrical and frozen: 543 cells added, 6 removed, none
moved, 1,108 nets rerouted.

The first whole run on Q7's layout stopped at the parasitics check:

.. code-block:: text

   FAIL  parasitics  slow_1p08V_125C: 129 of 72787 loaded nets have no or partial parasitics (unrouted or open?):
                     _0572_, clknet_leaf_15_clk_core, clknet_leaf_17_clk_core, clknet_leaf_54_clk_core, eco_cone_29_Y
                     and 124 more

The layout tool's ``check_wiring`` found no fault, and the extracted network of ``_0572_`` reaches every
pin. OpenSTA's annotation report on the sign-off's own database named the nets of the new registers:
they had been created as ``u_regs.border_color[7]$_DFFE_PN0P_``, where every released register carries
the netlist's escaped brackets (``u_regs.lens_k2\[0\]$_DFFE_PN1P_``), so the parasitics' names read the
index as a bus bit. The patch now names new cells and nets as the released ones are named, and removes
the released wires of every net whose pins changed before that net is routed again (Q8). Q8 passes
parasitics, slack, electrical, frozen and equiv: setup +0.4747 ns, hold +0.1082 ns (goal +0.107 ns).

3. The spliced chains
=====================

The 40 new flops go into the released snake by location and the seven cut points slide: 67 links
changed. The ECO's final netlist shifts 512 or 513 bits through each chain (``make eco-checks``).

.. table:: Scan chains

   =======  =========================  ======================
   Chains   Release 1.1 (flops)        Release 1.2 (flops)
   =======  =========================  ======================
   0 to 4   1,139                      1,144
   5 to 7   1,138                      1,143
   =======  =========================  ======================

4. Whole sign-off run Q9
========================

Q9 ran ``signoff run signoff/dewarp_surround.toml --record`` on Q8's layout (commit ``5c92d03``), the
configuration's first whole run, which wrote its 16 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed; placement: frozen.except allows 6 changes; clock_tree: 47
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed; 584 of 31117 compare points rest on 20000 random cycles
   PASS  goals        7 of 7 items passed
   figures: ... power_mw=122.71 period_ns=8.333 setup_slack_ns=0.47466 hold_slack_ns=0.10818 ...
   SIGNOFF PASS dewarp_surround: 30 passed; not applicable: rebuilt, levels, faults, record

The table compares the ECO with release 1.1 (run S16).

.. table:: Release 1.1 and the ECO

   ==============================  =======================  =======================
   Figure                          Release 1.1 (S16)        Release 1.2 (Q9)
   ==============================  =======================  =======================
   Cells placed                    71,400                   71,937
   Cells added, removed, moved     -                        543, 6, 0
   Nets rerouted                   -                        1,069
   Setup, func and mbist, slow     +0.475 ns                +0.475 ns
   Hold, every mode, fast          +0.157 ns                +0.108 ns
   Setup, func, typical, fast      -                        +2.570, +3.186 ns
   Power on the workload           122.4 mW                 122.7 mW
   Worst drop VDD, VSS             0.567 %, 0.564 %         0.572 %, 0.566 %
   Scan chains                     1,138 to 1,139           1,143 to 1,144
   Wire length                     4.59 m                   4.75 m
   Port skew, clock slew           0.156 ns, 121.0 ps       0.226 ns, 121.0 ps
   DRC markers (main rules), LVS   0, 13 of 13              0, 13 of 13
   ==============================  =======================  =======================

``make eco-equivalence`` proved the ECO's final netlist against the word-level netlist of the patched
RTL's synthesis: 31,180 register compare points and 3,733 design points. ``make eco-checks`` flushed all
eight chains (512 or 513 bits intact), passed the self-test against stuck cells from unknown and two random
starts, and the four-state run on the netlist.

``make eco-views-check`` after Q9 passed the abstract, the port lists and the timing models of all three
corners, and the netlist with the hand-off SPEF and SDC at the slow corner, then failed at the typical one:

.. code-block:: text

   netlist func typ: worst setup +2.594 ns, sign-off +2.570 ns, out_ready to u_warp.u_output.fill_level[3]$_DFF_PN0_/D
   views check: func typ setup differs from the sign-off by +0.024 ns
   views check: FAIL

The path starts at an input whose budget counts from a register at the clock's mean arrival; the sign-off
took ``u_value_ring.queue_tail[1]`` there. With ``make -k`` the other steps ran too: 6 of the 12 mode and
corner pairs pass; func and mbist read setup 24 ps (typical) and 33 ps (fast) above the sign-off on the
same path, shift and capture 12 ps at the slow corner on ``rst_core_n`` to a reset pin; hold agrees within
1 ps in every pair. In release 1.1 (S16) every pair agreed within 9 ps. The likely cause is the register
that each session takes at the mean arrival, which the 40 new sinks and 18 leaves moved; it was not traced,
and the views check stays open for release 1.2.

5. Clean ``make signoff`` and release bars
==========================================

S18 ran ``make signoff THREADS=8`` on a fresh clone of ``5c92d03`` beside the lock, with an empty
``build/``, in 40.5 minutes. It rebuilt release 1.1's layout, views and checks, whose sign-off run ended
SIGNOFF PASS (31 checks, record 18 of 18, faults 5 of 5) and whose views check passed, then the ECO from
the rebuilt database, its views and checks, and its sign-off run:

.. code-block:: text

   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dewarp_surround: 31 passed; not applicable: rebuilt, levels, faults
   figures: ... power_mw=122.71 period_ns=8.333 setup_slack_ns=0.47466 hold_slack_ns=0.10818 ...
   views check: func typ setup differs from the sign-off by +0.024 ns
   views check: FAIL

Every figure of the ECO equals Q9's, so the ECO stages rebuild the same layout from a clean checkout. The
ECO's views check failed as after Q9 (section 4), so ``make signoff`` ended with exit status 2.

S19 ran ``signoff run signoff/dewarp_surround.toml --release`` and S20 ``signoff run signoff/dewarp.toml
--release`` on the same checkout. Both ended SIGNOFF PASS, S20 with its seven faults planted and caught.
The ECO's configuration lists no fault of its own, and its views check stays open.
