.. ======================================================================
.. 05_views.rst
.. Hand-off views and the final netlist's self-test
.. ======================================================================

===================================================================
Runs V1 and V2: hand-off views read back, self-test at gate level
===================================================================

1. What was read
================

V1 read the views that ``make views`` wrote from the routed layout of S6, whose final DEF equals byte
for byte the copy that the sign-off checked in S6. Commits ``0817bd9`` and ``989fb0a`` added the two
checks. ``make views-check`` read each view once:

.. table:: Views read in run V1

   ==============================  ==========================================  ===================================
   View                            Read by                                     Compared with
   ==============================  ==========================================  ===================================
   ``dewarp.lef``                  ``scripts/read_views.py abstract``          final DEF: every pin's layer,
                                                                               shapes and place, the die, the
                                                                               layers that the DEF draws on
   ``6_final.gds``                 the same, through KLayout's module          final DEF: top cell, outline, pin
                                                                               shape and label of all 175 pins
   ``dewarp_{slow,typ,fast}.lib``  the timer, with the model alone in a top    port budgets of the limits and the
                                                                               configuration, mode ``func``
   ``dewarp.v`` with the SPEF      the timer, once a mode and corner           every net annotated; every mode's
   and SDC of each corner and                                                  SDC read with no unmatched object
   mode                                                                        and no unconstrained endpoint
   ==============================  ==========================================  ===================================

``make bist-fault-final`` ran the stuck-cell self-test on ``build/flow/6_final.v`` of the same layout.

2. Abstract and GDS
===================

The abstract equals the DEF in every pin. The obstructions cover the whole die on Metal1 to Metal5 and
TopMetal1, the six layers on which the DEF has wires, and leave TopMetal2 to the chip. The GDS has one
top cell, the die's outline and a pin shape and label at each of the DEF's 175 pins.

.. code-block:: text

   lef: 173 signal and 2 supply pins compared with the DEF
   lef: east  Metal3     34 pins, y 282.66 to 418.74 um
   lef: south Metal2    103 pins, x 31.20 to 269.28 um
   lef: west  Metal3     36 pins, y 321.30 to 711.06 um
   lef: supply pin VDD, 46 shapes on TopMetal1
   lef: supply pin VSS, 45 shapes on TopMetal1
   gds: top cell dewarp, outline 2705.76 x 1950.48 um, 175 pins, 0 without their pin shape, 0 without their label

3. Timing models against the port budgets
=========================================

Each corner's model was timed in a top that holds the block as its only instance, clocked ideally at
the block's pins, with the budgets of mode ``func``: outside delays, clock periods and uncertainties from
the limits, drivers and loads from the limits and the configuration, and the resets bounded to 8.333 ns.
``scan_en`` and ``test_mode`` were held at 0, as the functional SDC view holds them, and have no arc in
the model. Every port meets its budget at all three corners. The models are abstractions, so their
slacks below are estimates. They are compared with the flat analysis of S6 (setup at the slow corner,
hold at the fast one), whose figures equal those of S4.

.. table:: Worst port slack in ns, model of run V1 against the flat analysis of S6

   ==========================  ===========  ===========  ===========  ==========  ==========
   Ports                       Clock        Setup, V1    Setup, S6    Hold, V1    Hold, S6
   ==========================  ===========  ===========  ===========  ==========  ==========
   ``pix_*`` inputs            clk_pix      5.104        4.966        0.341       0.301
   ``pix_ready``               clk_pix      5.791        5.719        0.267       0.223
   ``out_*`` outputs           clk_core     3.601        3.477        0.241       0.163
   ``out_ready``               clk_core     1.250        1.068        0.286       0.211
   ``reg_*`` inputs            clk_reg      10.313       10.258       0.356       0.332
   ``reg_*`` outputs           clk_reg      10.826       10.753       0.225       0.207
   ``scan_in[7:1]``            clk_core     1.856        1.599        0.506       0.409
   ``scan_out``                clk_core     2.006        1.697        0.351       0.274
   ``rst_core_n``, recovery    all three    7.504        6.613        -           -
   ==========================  ===========  ===========  ===========  ==========  ==========

The models are 0.02 to 0.31 ns more optimistic than the flat analysis at the budgeted ports and 0.55 to
0.90 ns at the resets (``rst_pix_n`` +8.238 against +7.343, ``rst_reg_n`` +7.724 against +7.171). The
cause was not traced. The flat figures are the ones that the block guarantees, so the chip must hold
the budgets of the integration notes and not count on the models' extra margin.

``scan_in[0]`` differs in kind. Its first flop is clocked by ``clk_reg`` in the functional mode, so the
model relates the pin to ``clk_reg`` and V1 timed it there (setup +14.569 ns at slow). The block's
constraints time it against ``clk_core`` as a crossing bounded to 8.333 ns, which the flat analysis
meets by 1.046 ns. The pin is unused in this mode. The check prints the difference as a note.

4. Netlist, parasitics and constraints
======================================

All twelve pairs of mode and corner read without a timer warning. In each SPEF the only drivers without
parasitics are the 9,117 pins that drive no net (9,109 unused ``Q_N`` outputs of the scan flops and eight
unused read-data bits of the sensor ring macros).

.. table:: Worst slack in ns of the final netlist with the views' SPEF and SDC, run V1

   ========  ===================  ==================  ======================  =====================
   Corner    func, mbist setup    func, mbist hold    shift, capture setup    shift, capture hold
   ========  ===================  ==================  ======================  =====================
   slow      +0.026               +0.289              +31.656                 +0.289
   typ       +2.318               +0.170              +34.884                 +0.170
   fast      +3.060               +0.094              +36.679                 +0.094
   ========  ===================  ==================  ======================  =====================

The worst setup path at slow is the one that S6 reports at +0.084 ns (``u_calib_store.g_bank[3]`` read
data to ``u_locator.edge_start_x[3][14]``). At the typical corner the views agree with S6 to within
10 ps (``func`` setup +2.318 against +2.309 ns, hold +0.170 against +0.171 ns, scan recovery +34.884 ns
in both). The differences lie at slow and fast, where the views' SPEF scales the capacitance of the
nominal extraction by 1.12 and 0.88. The timer applies that scale (a clock net reads 15.1 fF with the
slow SPEF and 13.5 fF with the typical one), and the derates are not the cause, since they gave the
same slack when written out per delay kind. How the sign-off derives its own slow and fast parasitics
was not examined. Hold at fast is +0.094 ns here in every mode against +0.087 ns (``func``) and
+0.078 ns (``shift``) in S6, and the path that S6 names in ``shift`` (``write_pointer_gray[0]`` to its
synchronizer) has +0.128 ns with the views' parasitics. The chip will see the views' figures, which are
58 ps short of S6 in setup and up to 16 ps above it in hold.

5. Self-test on the final netlist
=================================

``make bist-fault-final`` builds the top-level testbench with the final netlist, its cells modelled from
the typical Liberty, the clock gate's own model, the kit's memory models and the stuck cell of
``tests/bist_fault``. It runs ``+test=bist +macro_fault`` once in four states from unknown flops and
twice in two states from random seeds 1 and 2. All three runs pass, in 63 s together:

.. code-block:: text

   [150916.3 ns] self-test done, STATUS 00000100
   [302396.3 ns] self-test with faulty tile macros: macros 12 to 15 failed, the others passed
   [915205.1 ns] 0 errors, 1 frames started, 0 completed, 8 rows compared, 2356 register accesses
   BENCH PASS

The first self-test reads ``BIST_RESULT`` as ``0x0000FFFF`` and the one with the stuck cells as
``0xF000_0FFF``.

6. Failing cases
================

``make views-check-test`` and ``make bist-fault-final-test`` showed each check failing on a bad input:

.. table:: Bad inputs and what failed

   ==============================================  ===================================================
   Input                                           Result
   ==============================================  ===================================================
   abstract with ``out_valid`` moved to y = 117.8  LEF shape not in the DEF and DEF shape not in the
                                                   LEF, 2 problems
   DEF and abstract with ``out_valid`` moved       GDS has no pin shape and no label for ``out_valid``
   ``out_*`` output budget of 8 ns                 33 ports miss at slow, setup -0.563 ns on
                                                   ``out_data[0]``
   netlist with the read strobe's flop tied low    ``BIST_RESULT`` reads ``0x0000FFFF`` with the stuck
                                                   cells, in all three runs
   ==============================================  ===================================================

7. Left out
===========

The GDS was checked only for its top cell, outline and pins; its shapes are checked by the sign-off's
DRC and LVS. The LEF's antenna figures were not compared. The models were timed in mode ``func`` only,
from which they are written; the self-test mode has the same SDC view. The two-state starts are a trial
option of the simulator, and no run showed that the two seeds start the flops differently. The netlist
run of the self-test has no cell delays.

8. Run V2: the views of the layout of S8
========================================

V2 repeated the checks of V1, unchanged, on the views of the layout of run G3, the one that S8 checked.
The views, the checks and their failing cases come from the make call before S8 that the record of S8
names, which ran these targets among others:

.. code-block:: text

   make views views-check bist-fault-final views-check-test bist-fault-final-test

By the times of its files the call ran on commit ``3b6f771``. That commit has the scripts, constraints
and flow of ``895bd77``, and its bench lacks only the runs ``ignored`` and ``assertion``, which the
stuck-cell run does not use. The views were written from the final DEF that S8 read, and the netlist
view equals ``build/flow/6_final.v`` byte for byte. Every check passed, and the figures below are those
that differ from V1.

The abstract, the GDS and the supply pins read as in V1, apart from the span of the east and west pins:

.. code-block:: text

   lef: east  Metal3     34 pins, y 282.66 to 419.58 um
   lef: west  Metal3     36 pins, y 319.62 to 710.22 um

The models were timed as in V1. Their slacks are estimates and are compared with the flat analysis of S8
(setup at the slow corner, hold at the fast one), which comes from the worst path of each endpoint in the
timing reports of S8.

.. table:: Worst port slack in ns, model of run V2 against the flat analysis of S8

   ==========================  ===========  ===========  ===========  ==========  ==========
   Ports                       Clock        Setup, V2    Setup, S8    Hold, V2    Hold, S8
   ==========================  ===========  ===========  ===========  ==========  ==========
   ``pix_*`` inputs            clk_pix      5.137        5.001        0.245       0.199
   ``pix_ready``               clk_pix      5.223        5.109        0.531       0.468
   ``out_*`` outputs           clk_core     3.400        3.134        0.423       0.329
   ``out_ready``               clk_core     1.649        1.346        0.347       0.260
   ``reg_*`` inputs            clk_reg      10.324       10.279       0.304       0.281
   ``reg_*`` outputs           clk_reg      10.395       10.328       0.329       0.310
   ``scan_in[7:1]``            clk_core     1.868        1.558        0.433       0.317
   ``scan_out``                clk_core     1.379        0.932        0.483       0.414
   ``rst_core_n``, recovery    all three    7.634        6.763        -           -
   ==========================  ===========  ===========  ===========  ==========  ==========

The models are 0.02 to 0.45 ns more optimistic than the flat analysis at the budgeted ports and 0.63 to
1.03 ns at the resets (``rst_pix_n`` +8.028 against +7.002, ``rst_reg_n`` +7.556 against +6.927), against
0.02 to 0.31 ns and 0.55 to 0.90 ns in V1. The largest gap at a port is again that of ``scan_out`` in
setup. The model times ``scan_in[0]`` against ``clk_reg`` with a setup slack of +14.590 ns at slow, and
the flat analysis meets the block's crossing bound on it by 0.839 ns.

.. table:: Worst slack in ns of the final netlist with the views' SPEF and SDC, run V2

   ========  ===================  ==================  ======================  =====================
   Corner    func, mbist setup    func, mbist hold    shift, capture setup    shift, capture hold
   ========  ===================  ==================  ======================  =====================
   slow      +0.348               +0.423              +32.504                 +0.423
   typ       +2.303               +0.256              +35.381                 +0.250
   fast      +3.080               +0.151              +36.964                 +0.140
   ========  ===================  ==================  ======================  =====================

S8 timed the same modes and corners with the following worst slacks, from its report.

.. table:: Worst slack in ns of run S8

   ========  ===================  ==================  ======================  =====================
   Corner    func, mbist setup    func, mbist hold    shift, capture setup    shift, capture hold
   ========  ===================  ==================  ======================  =====================
   slow      +0.409               +0.428              +32.517                 +0.397
   typ       +2.208               +0.258              +35.356                 +0.214
   fast      +2.992               +0.149              +36.919                 +0.109
   ========  ===================  ==================  ======================  =====================

The worst setup path at slow is the same in both (``u_calib_store.g_bank[1]`` read data to
``u_locator.edge_start_x[3][14]``), 61 ps short with the views' parasitics. At the typical and fast
corners the worst hold path in ``shift`` and ``capture`` is also the same in both, from ``pix_data[29]``
to its flop, with 36 and 31 ps more slack in the views. At slow the views put that path above +0.423 ns,
at least 26 ps above S8. Unlike in V1 the views differ from S8 at the typical corner too, on the paths
from the ports and the resets: setup from ``scan_in[0]`` by 95 ps and scan recovery from ``rst_core_n``
by 25 ps. The cause was not traced. Both analyses take each outside delay from the clock pin of one
register, and the registers differ (``u_locator.u_quads.sample_store[3][146]`` in the views,
``sample_store[3][213]`` in S8 at typical), but their arrivals differ by only 3 ps at typical. The chip
will see the views' figures, which are 61 ps short of S8 in setup and up to 36 ps above it in hold.

``make bist-fault-final`` ran its three starts on the final netlist of G3 and printed the same lines as
in V1, in about 32 s together by the times of their logs. ``make views-check-test`` and
``make bist-fault-final-test`` failed on the same bad inputs as in V1. Only the tight ``out_*`` budget of
8 ns gives other figures, with 33 ports missing at slow and the worst setup at -0.850 ns on
``out_valid``.

The final netlist's scan flush was not repeated on this layout. ``make scan-flush`` passed on its placed
netlist, with every chain intact. What V1 left out stays unchecked in V2.
