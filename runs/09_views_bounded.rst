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
