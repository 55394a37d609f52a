.. ======================================================================
.. 09_views_bounded.rst
.. Views runs V3 and V4 against the sign-off run
.. ======================================================================

================================================================
Runs V3 and V4: hand-off parasitics and models against the layout
================================================================

Both runs read the views of the layout whose last sign-off run is C4. The figures come from
``make views-check`` on that layout.

1. Run V3: hand-off parasitics
==============================

1.1 Cause
---------

The hand-off SPEF was written by the layout tool's own extraction, which took the cut resistance from the
platform's RC settings. These carry a tenth of the technology LEF's figure, which the sign-off uses.

.. table:: Cut resistance per via

   ========  ==================  ==========================
   Cut       RC settings (ohm)   LEF and sign-off (ohm)
   ========  ==================  ==========================
   Via1-4    2                   20
   TopVia1   0.4                 4
   TopVia2   0.22                2.2
   ========  ==================  ==========================

The capacitance differed as well. On the same DEF the layout tool gave ``clknet_8_4_0_clk_core``
68.3 fF, where the sign-off and the open OpenROAD both gave 65.2 fF.

1.2 Fix
-------

The nominal SPEF is now extracted by ``flow/extract.tcl`` in the open OpenROAD from the final DEF, with the
cut resistance of the technology LEF, as the sign-off extracts. The corner SPEFs scale its capacitance as
before. ``make views-check-netlist-MODE-CORNER`` times the final netlist with the views' SPEF and SDC and
fails where its worst setup or hold slack lies more than 10 ps from the sign-off run's.

1.3 Result
----------

Before the fix, the netlist with the views read +0.383 ns of setup slack in ``func`` at the slow corner,
against +0.475 ns in the sign-off run. The table gives the figures after the fix.

.. table:: Worst slack of the final netlist with the views, against run C4 (ns)

   ==================  =========  ========  ===========  ========  ===========
   Modes               Corner     Setup     C4 setup     Hold      C4 hold
   ==================  =========  ========  ===========  ========  ===========
   func, mbist         slow       +0.474    +0.475       +0.457    +0.457
   func, mbist         typ        +2.570    +2.567       +0.271    +0.271
   func, mbist         fast       +3.181    +3.184       +0.157    +0.157
   shift, capture      slow       +31.843   +31.834      +0.457    +0.457
   shift, capture      typ        +34.906   +34.904      +0.271    +0.271
   shift, capture      fast       +36.617   +36.620      +0.157    +0.157
   ==================  =========  ========  ===========  ========  ===========

All 12 mode and corner pairs lie within 9 ps of run C4.

2. Run V4: timing models against the flat netlist
=================================================

2.1 Check
---------

``make views-check-model-CORNER`` now times every budgeted port and reset twice. The flat figure comes from
the final netlist with the views' SPEF and functional SDC (step ``flat`` of ``scripts/read_views.tcl``),
and the model figure from the corner's Liberty model in a plain top with ideal clocks and the port budgets.
A port fails where the model's setup or hold slack lies above the flat one, or more than 50 ps below it
(``VIEWS_MODEL_TOLERANCE``). A port without a flat or model figure fails. The budget check is kept.
``make views-check-test`` sees the comparison fail on a model whose time unit reads 1 ps
(``tests/cases/model_time_unit_short.sed``), with ``out_valid`` 1.053 ns above the flat setup slack.

2.2 Cause
---------

The slow corner was traced with one port of each kind. Four experiments were run.

* Flat timing with the derates set to 1.0 moves the flat figures most of the way to the model's. The pixel
  and register ports then lie within 0.07 ns of the model in setup, and ``out_ready`` and ``scan_in[7:1]``
  lie 0.03 to 0.06 ns below it. The outputs in ``clk_core`` keep a gap of 0.22 ns (``out_*`` 3.226
  against 3.450, ``scan_out`` 1.741 against 1.967), and hold keeps 0.04 to 0.27 ns.
* The model's paths in the plain top show how the arcs are read. The clock-to-output arc of ``out_valid``
  is 2.94 ns for setup and 2.92 ns for hold, nearly one value, and the top takes the model's clock tree
  arcs off as ideal network delay (-2.33 ns for the setup launch, -1.95 ns for the hold launch, -0.88 ns
  at the ``clk_pix`` capture). The launch is thus referred to the latest register's arrival for setup and
  the earliest for hold, where the budgets count from the mean arrival with the derates on top.
* Models written with no derates, or with the clock path's early and late derates exchanged, time the
  outputs exactly as before (3.450 and 0.914), and their inputs 0.07 to 0.21 ns more optimistic. The
  derates of the writing session reach the setup and hold arcs of the inputs, but the output arcs and the
  clock tree arcs scale together.
* The 5 % derates applied to the model instance in the top move the ``out_*`` outputs to 3.290 and 0.768
  and leave the inputs unchanged, since they reach delay arcs and not check arcs.

A Liberty arc holds one table for early and late analysis, so the model cannot carry the derates on the
clock and data paths apart, nor the common path's pessimism removal. The reset arcs are recovery checks
whose value already takes off the capture clock's insertion delay (0.72 ns at ``rst_core_n``), whereas
the flat bound of 8.333 ns ignores clock latency, so the model gains that latency.

2.3 Result
----------

No change to the writing of the models was found that bounds the flat figures, so the models are as in
run V3. The tables give the worst slack of each group, model against flat, at each corner. Every one of
the 333 compared figures at each corner is above the flat one, so ``views-check-model-CORNER`` fails.

.. table:: Slow corner, model against flat (ns)

   ========================  ======  ==========  ==========  ========  ========
   Ports                     Clock   Setup       Flat        Hold      Flat
   ========================  ======  ==========  ==========  ========  ========
   ``out_*`` outputs         core    +3.450      +2.995      +0.914    +0.550
   ``out_ready``             core    +1.755      +1.492      +0.947    +0.603
   ``pix_*`` inputs          pix     +5.091      +4.950      +0.876    +0.772
   ``pix_ready``             pix     +5.770      +5.666      +0.773    +0.633
   ``reg_*`` inputs          reg     +10.393     +10.343     +0.825    +0.773
   ``reg_*`` outputs         reg     +10.781     +10.710     +0.708    +0.647
   ``scan_in[7:1]``          core    +2.385      +2.122      +1.055    +0.710
   ``scan_in[0]``            reg     +14.708     +14.658     +0.973    +0.922
   ``scan_out*``             core    +1.967      +1.508      +1.144    +0.790
   ``rst_core_n``            bound   +7.594      +6.713      -         -
   ``rst_pix_n``             bound   +7.965      +7.084      -         -
   ``rst_reg_n``             bound   +7.462      +6.836      -         -
   ========================  ======  ==========  ==========  ========  ========

.. table:: Typical corner, model against flat (ns)

   ========================  ======  ==========  ==========  ========  ========
   Ports                     Clock   Setup       Flat        Hold      Flat
   ========================  ======  ==========  ==========  ========  ========
   ``out_*`` outputs         core    +3.810      +3.497      +0.541    +0.311
   ``out_ready``             core    +2.737      +2.570      +0.596    +0.354
   ``pix_*`` inputs          pix     +5.667      +5.584      +0.515    +0.453
   ``pix_ready``             pix     +6.047      +5.983      +0.458    +0.375
   ``reg_*`` inputs          reg     +10.934     +10.903     +0.487    +0.456
   ``reg_*`` outputs         reg     +11.165     +11.122     +0.403    +0.365
   ``scan_in[7:1]``          core    +3.154      +2.988      +0.608    +0.365
   ``scan_in[0]``            reg     +15.218     +15.187     +0.569    +0.539
   ``scan_out*``             core    +3.008      +2.701      +0.671    +0.450
   ``rst_core_n``            bound   +7.905      +7.343      -         -
   ``rst_pix_n``             bound   +8.127      +7.565      -         -
   ``rst_reg_n``             bound   +7.806      +7.416      -         -
   ========================  ======  ==========  ==========  ========  ========

.. table:: Fast corner, model against flat (ns)

   ========================  ======  ==========  ==========  ========  ========
   Ports                     Clock   Setup       Flat        Hold      Flat
   ========================  ======  ==========  ==========  ========  ========
   ``out_*`` outputs         core    +4.022      +3.797      +0.333    +0.175
   ``out_ready``             core    +3.297      +3.181      +0.395    +0.217
   ``pix_*`` inputs          pix     +5.978      +5.928      +0.322    +0.272
   ``pix_ready``             pix     +6.222      +6.172      +0.280    +0.230
   ``reg_*`` inputs          reg     +11.228     +11.208     +0.304    +0.284
   ``reg_*`` outputs         reg     +11.391     +11.363     +0.239    +0.214
   ``scan_in[7:1]``          core    +3.596      +3.481      +0.370    +0.191
   ``scan_in[0]``            reg     +15.498     +15.478     +0.349    +0.330
   ``scan_out*``             core    +3.580      +3.366      +0.412    +0.260
   ``rst_core_n``            bound   +8.073      +7.690      -         -
   ``rst_pix_n``             bound   +8.204      +7.820      -         -
   ``rst_reg_n``             bound   +7.989      +7.730      -         -
   ========================  ======  ==========  ==========  ========  ========

The model is optimistic by up to 0.46 ns in setup and 0.36 ns in hold at the ports (slow corner, ports in
``clk_core``), and by 0.26 to 0.88 ns at the resets. The gap grows with the clock's insertion delay and
shrinks towards the fast corner.

2.4 Not checked
---------------

The model was compared in ``func`` alone, the mode it is written from. Models split into an early and a
late library, and per-port margins added to the model or to the chip's constraints, were not tried. The
reset gap was not traced beyond the recovery arc of ``rst_core_n``. Whether the chip's timer reads the
clock tree arcs as the plain top does was not checked.

3. Run V5: timing models aligned to the flat analysis
=====================================================

Run V5 is ``make views`` and the three ``make views-check-model-CORNER`` of commit ``b77e670`` on the layout of run C4, rebuilt
from the committed files. The same steps ran again in run S14 (``runs/12_release_1_1.rst``) with the same
figures.

3.1 Cause
---------

The path of ``out_valid`` at the slow corner was read in the flat netlist and in the model's plain top.

.. table:: Setup of ``out_valid`` at the slow corner, run V4's model against the flat netlist (ns)

   ==========================================  =========  ==========  ===========
   Term                                        Model      Flat        Model gains
   ==========================================  =========  ==========  ===========
   Launch, clock pin to port                   2.938      3.200       0.262
   Reference taken off the launch              2.327      2.146       0.181
   Arrival after the reference                 0.610      1.054       0.443
   ==========================================  =========  ==========  ===========

Three causes stand behind the gap.

* The written model gives each delay arc a late table and an early table, the early one in the group with
  an ``sdf_cond`` (its header says so, which run V4 missed). Moving the early group of ``out_valid`` by
  -1.0 ns moved its hold arrival in the top by -1.0 ns and left setup alone; moving the late group by
  +0.5 ns moved setup alone. The two groups differ by under 1 ps, since the writer leaves the 5 %
  derates out of both: the flat launch of 3.200 ns is late-derated, the arc of 2.938 ns is not.
* The model's clock tree arcs give the latest register's insertion delay (2.327 ns) for the setup launch
  and the earliest (1.954 ns) for the hold launch, and a top with ideal clocks takes them off. The budgets
  count from one register at the mean arrival, early for a setup capture (2.101 ns) with the common
  path's credit (0.045 ns). So the model refers setup to a later point and hold to an earlier one than
  the budgets do.
* The common path's credit depends on the register that stands for the mean arrival, which each session
  chooses anew. Timed from the committed constraints on the views' parasitics, the budgets of ``clk_core``
  referred to ``u_calib_store.g_bank[3].u_bank.write_mask_q[16]`` where the handed-off SDC names
  ``u_locator.u_blend.u_divider.stage_quotient[3][13]``, and ``scan_out[3]`` read +1.598 ns of setup
  slack against +1.508 ns (credit 0.200 against 0.118 ns). No table can hold that credit.

The reset arcs are setup arcs whose value already takes off the capture register's insertion delay,
while the reset bound ignores clock latency.

3.2 Fix
-------

``make views`` now writes each corner's model in three more steps (``flow/flow.mk``):

1. ``flow/views.tcl``, step ``flat``: the final layout with the corner's handed-off SPEF and the
   handed-off functional SDC gives the worst setup and hold slack of each port against each clock, and
   each clock's mean register arrival.
2. ``scripts/align_model.py tables``: each table is scaled by the SDC's derates, late tables and setup
   arcs by 1.05, early tables and hold arcs by 0.95, so that their slopes over slew and load are those of
   the flat analysis, and both clock tree arcs are set to the mean register arrival at an ideal edge.
3. ``scripts/read_views.tcl``, step ``measure``, times that model in the budgets' plain top, and
   ``scripts/align_model.py arcs`` moves each port's arcs, for each clock and check, by the difference
   to the flat slack plus 10 ps: late delay arcs and setup arcs for setup, early delay arcs and hold
   arcs for hold.

The moves that remain after step 2 are the part that a table cannot carry.

.. table:: Moves of the port arcs after the derates and the mean arrival, in ns of slack

   ======  ==================  ==================  ====================
   Corner  Ports, setup        Ports, hold         Resets, setup
   ======  ==================  ==================  ====================
   slow    -0.199 to +0.094    -0.312 to +0.163    -2.158 to -0.592
   typ     -0.124 to +0.048    -0.199 to +0.096    -1.411 to -0.372
   fast    -0.076 to +0.020    -0.130 to +0.052    -0.973 to -0.249
   ======  ==================  ==================  ====================

Each reset's move is near its capture clock's insertion delay (slow: about -2.03 ns to ``clk_core``,
-0.86 ns to ``clk_pix``, -0.60 ns to ``clk_reg``), as the cause above says.

3.3 Result
----------

``make views-check`` passed all three models: every budgeted port and reset lies 9 to 10 ps below the flat
figure in setup and in hold, at every corner. ``make views-check-test`` still fails the model whose time
unit reads 1 ps.

.. table:: Run V5, model against flat, worst of each group (ns)

   ========================  ======  ==================  ==================  ==================
   Ports                     Clock   Slow setup / hold   Typical             Fast
   ========================  ======  ==================  ==================  ==================
   ``out_*`` outputs         core    +2.985 / +0.540     +3.487 / +0.301     +3.787 / +0.165
   flat                              +2.995 / +0.550     +3.497 / +0.311     +3.797 / +0.175
   ``out_ready``             core    +1.482 / +0.593     +2.560 / +0.344     +3.171 / +0.207
   flat                              +1.492 / +0.603     +2.570 / +0.354     +3.181 / +0.217
   ``pix_*`` inputs          pix     +4.940 / +0.762     +5.574 / +0.443     +5.918 / +0.262
   flat                              +4.950 / +0.772     +5.584 / +0.453     +5.928 / +0.272
   ``reg_*`` outputs         reg     +10.700 / +0.637    +11.112 / +0.355    +11.354 / +0.204
   flat                              +10.710 / +0.647    +11.122 / +0.365    +11.363 / +0.214
   ``scan_out*``             core    +1.498 / +0.780     +2.691 / +0.440     +3.356 / +0.250
   flat                              +1.508 / +0.790     +2.701 / +0.450     +3.366 / +0.260
   ``rst_core_n``            bound   +6.703              +7.333              +7.680
   flat                              +6.713              +7.343              +7.690
   ========================  ======  ==================  ==================  ==================

The other groups (``pix_ready``, ``reg_*`` inputs, ``scan_in``, the other resets) lie 9 to 10 ps below
their flat figures as well (``build/checks/views/model_CORNER.log``).

3.4 Away from the budgets
-------------------------

A probe timed the slow model and the flat netlist with every data input driven by ``sg13g2_buf_8`` and
every output loaded with 0.05 pF, two to five times the budgets' load. Every group of the model lay 8 to
11 ps below the flat figure, none above. Before the tables were scaled by the derates, the same probe
found the outputs' setup 1 to 2 ps above the flat figure at that load.

3.5 What the check does not show
--------------------------------

The alignment reads the netlist, parasitics and constraints that the views check reads, so at the
budgets' driver and load the check passes by construction. It shows that the models are written, aligned
and read as intended (a wrong time unit still fails it), not that the writing extracts them well; the
probe of section 3.4 is the only comparison away from the budgets, at one corner. The models were aligned
and compared in ``func`` alone. A chip that times the block with propagated clocks reads the clock tree
arcs as the mean register arrival at both early and late analysis; that reading was not tried in such a
top. A chip that derates the model's instance again adds 5 % pessimism to its arcs.
