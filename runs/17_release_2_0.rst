.. ======================================================================
.. 17_release_2_0.rst
.. Release 2.0: spare islands and the flow's timer aligned to sign-off,
.. runs N0 to N14, V8 and S24 to S28
.. ======================================================================

=======================================================================
Release 2.0: spare islands, the flow's timer on the sign-off's figures
=======================================================================

Release 2.0 is a new layout of release 1.2.1's function from its RTL, with islands of spare cells over
the standard-cell area and a flow whose routed timing reads the sign-off's parasitics. The runs below
were made on this machine with ``make flow THREADS=6`` or ``THREADS=8``; each run redoes the stages whose
inputs changed.

1. Sources
==========

Release 1.2.1's patches of the RTL, the model, the bench and the cases were applied to ``rtl/``,
``model/``, ``tb/`` and ``tests/cases/`` and committed as ordinary source; the bench reads its cases from
``tests/cases/``. The ECO's folder and configuration left the tree, and ``make test`` runs the bench of
the one design. ``rtl/`` now synthesizes to 55,926 cells (53,139 without buffers and ties).

2. Spare islands
================

``flow/spares.tcl``, run inside the global placement stage after ``global_placement`` and before the
chains are stitched, finds the islands by query:

* Sites: every point of a 10 um grid whose island footprint (27.84 um by three rows) lies on the rows and
  outside every memory's halo, the 60 um strip in front of every memory's pins, the placement
  keep-outs and the channel between the bands beside the inner tiers.
* Points to reach: every placed cell (band A's reach inside band A's boxes, band B's elsewhere), every pin
  taken just inside the core (for the port buffers to come) and every row point outside the bands (for
  the repeaters to come), each with its reach less a margin of 5 um.
* ``scripts/spare_sites.py`` chooses the sites greedily, each the one that reaches the most points still
  out of reach, drops a chosen site whose points the others all reach, and takes a site where the cells
  fill more than 68 % of a 60 um square only for points that no other site reaches.
* Each island gets a tie-high and a tie-low, two ``sg13g2_sdfrbp_1``, two ``sg13g2_nand2_2``, two
  ``sg13g2_nor2_2``, two ``sg13g2_inv_2``, an ``sg13g2_a21oi_2``, an ``sg13g2_o21ai_1``, an
  ``sg13g2_mux2_2``, an ``sg13g2_xor2_1`` and an ``sg13g2_buf_4`` (the kit has no o21ai or xor2 of drive
  2). Gate inputs go to the island's ties, outputs stay open, gates and ties are ``dont_touch``. The
  flops take the clock net of their domain's reset synchronizer and the domain's synchronized reset, D
  tied low, and the stitcher puts them into their domain's part of the chains by location.
* A flop's domain is that of the flops within 100 um, ``clk_core`` unless another domain holds a
  quarter of them; a domain that no island takes so gets the island nearest the middle of its flops.

3. Early check, run N0
======================

On the first placed netlist with spares (the spare stage then ran inside global placement; 121 islands,
1,815 cells), the sign-off's ``equiv``, ``rtl``, ``structure`` and ``crossings`` checks were run with a
configuration that differed from ``signoff/dewarp.toml`` only in taking ``build/flow/3_place.def`` as its
layout (``signoff run ... --only equiv,rtl,structure,crossings``):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 17 s
   PASS  equiv        6 of 6 items passed, 29 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  crossings    13 of 13 items passed, 65 s

The ``rtl`` check had not ended when that placement was replaced by the next run's, and was not repeated
on it; the whole sign-off runs below run it on the final netlist. Run N9p ran it on N9's placed netlist,
with the same configuration taking ``build/flow/3_place.def`` as its layout (``--only rtl``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 438 s
           note: not a full proof: 584 of 31117 compare points rest on 20000 random cycles (u_locator.g_edge[0].u_edge.product_x[10], ...)

``signoff run signoff/dewarp.toml
--early build/flow/3_place.def`` (``make early``) was run on N9's placed layout, not on N0's: its three
checks (constrained, sdc, exceptions) passed. The sign-off takes the spares as
ordinary cells: the spare gates drive nothing, and the spare flops' outputs reach only scan inputs that
``scan_en = 0`` shuts. The project's own ``make equivalence`` did not: its register job pairs every
register of the netlist with one of synthesis's word-level netlist, and stopped at the first flop whose
scan input a spare flop drives:

.. code-block:: text

   equivalence registers: FAIL (exit 2), registers do not pair one to one: open at u_mbist.state[2]$_DFFE_PN0P_:data;
   a port or a register's pin rests on a register that has no partner, such as a copy or a cloned clock gate
   equivalence design: pass, 3733 compare points (67 outputs, 3624 macro pins, 42 register pins), 9405 flip-flops and latches, registers free

``tools/equivalence.sh`` now gives the register job a copy of the netlist without the spare cells, each
spare flop's output net driven low (D is tied low and the output reaches only scan inputs that
``scan_en = 0`` shuts); the design job reads the netlist whole. Both jobs then passed on the placed
netlist (31,180 register points, 9,163 flops and latches paired; 9,409 in the design job).

4. Layout runs
==============

.. table:: Layout runs of release 2.0 (flow's own figures at the slow corner, func)

   ====  =============================================================  ==========  ===========  =============================
   Run   Change                                                         Islands     Final setup  Result
   ====  =============================================================  ==========  ===========  =============================
   N1    spare stage in global placement, reaching the cells alone;     121         -0.056 ns    worst path calib_store bank 3
         Metal3 adjustment 0.15 after the last global route left a                               read data to the locator, its
         track over above calib_store bank 0 at 0.25 and 0.2 (and with                           data 0.5 ns slower than in
         and without spares)                                                                     release 1.1
   N2    timing-driven global placement; setup repaired again on the    121         +0.422 ns    the flow's figures within 10
         routed wires (margin 0.45)                                                              ps of the sign-off's in all 12
                                                                                                 pairs (section 5)
   N3    setup margins 0.6 before routing and 0.5 after                 121         -            global route a track over on
                                                                                                 Metal4 above calib_store 0
   N4    placement density 0.60                                         123         -            the same on Metal2
   N5    density 0.65; Metal2 and Metal4 adjustments 0.25 and 0.0       121         +0.500 ns    49 flops sized up by timing-
                                                                                                 driven placement were left
                                                                                                 out of the chains
   N6    every drive of the scan flop stitched                          121         +0.397 ns    392 of 760 read registers at
                                                                                                 the memory pins: placement's
                                                                                                 buffers stood before the rest
   N7    buffers between memory pins and read registers removed;        124         -            global route a track over on
         spare stage after the repairs of detailed placement                                     Metal2 above calib_store 0
   N8    Metal2 adjustment 0.1                                          124         +0.471 ns    whole sign-off run: faults 4
                                                                                                 of 5 (the scan inputs had no
                                                                                                 buffer to cut)
   N9    the chains' ports buffered after stitching, as buffer_ports    124         +0.460 ns    whole sign-off run with
         buffers the others; scan modes read with their parasitics                               ``--record`` (section 6); the
         before their constraints                                                                views check misses by < 1 ps
   N10   pairs of inverters between memory pins and read registers      124         -            global route a track over on
         removed too (all 760 registers at their pins)                                           Metal2 above calib_store 2
   N11   N10 with half density kept over the middle third of each       132         -            the same edge a track over;
         inner calibration bank's pin edge                                                       132 islands
   N12   N9 with each island moved, after the greedy choice, to the     124         -            global route two tracks over
         site that reaches the most points of the rows (20 um grid)                              (Metal1, Metal2) in front of
         that the other islands leave out, keeping every cell in reach                           calib_store bank 2's control
                                                                                                 pins
   N12r  N12 routed past the overflow check (a probe: the check was     124         +0.504 ns    detailed route 0 markers;
         skipped in a scratch copy)                                                              every cell in an island's
                                                                                                 reach on the final layout
   N13   N12 with Metal1 and Metal2 adjustments 0.25 and 0.05           124         -            three Metal1 edges over at
                                                                                                 the same spot
   N14   N12 with the cells within 10 um of an edge over padded and     124         -            five edges over in the same
         legalized again before each of three more whole routes                                  gcell column
   ====  =============================================================  ==========  ===========  =============================

Runs N10 to N14 were not kept: release 2.0 is N9's layout, and their changes are not in the sources.

The global route's overflow of runs N1, N3, N4 and N7 lay each time on one gcell edge within 100 um of
the same spot, 60 to 130 um above calib_store bank 0's pins, a track over the adjusted capacity with the
real tracks free (``GRT-9010``). Release 1.1 had its tightest area there too (118 to 119 % of what detailed
routing can fill). A run of N1's settings without the spare stage overflowed the same way, so the spot
comes from the new RTL's placement, not from the islands. Routability-driven placement (tried with N1's
settings) spread the cells over the channels and overflowed on 19 edges; a region adjustment in front of
the memory pins takes capacity away rather than giving it, and 100 rounds of the last global route left
the same edges over. The adjustments of Metal2 to Metal4 went to 0.1, 0.15 and 0.0 (release 1.1: 0.3, 0.25
and 0.05), and detailed routing ended with 0 markers in N8 and N9.

The overflow of N10 to N14 lies in one gcell column, x 576.0 to 590.4 um, between y 1173.6 and 1238.4 um:
the pin strip in front of calib_store bank 2 (orientation FS, its pins facing north at y 1172.4 um). Its
address and control pins (``A_ADDR``, ``A_BIST_ADDR``, ``A_CLK``, ``A_MEN``, ``A_WEN``, ``A_REN`` and their
self-test twins, about 30 pins) stand between x 546 and 579 um, and a ``VSS`` TopMetal1 strap runs at x
584.3 to 588.3 um, whose via stacks reach every Metal1 rail and leave that column 9 Metal2 tracks of
adjusted capacity (congestion report: ``capacity:9 usage:10``), against 13 in a column without a strap
(15 tracks of 0.48 um less the adjustment of 0.1). In N9, global placement fills 0.42 of the area of the
box (560, 1200) to (610, 1250) um, detailed placement 0.47, and the clock tree stage 0.62, with 22 delay
cells of the memories' hold repair among its 119 cells. The tightest area of N9, N12 and N14, (648, 1267)
to (677, 1296) um, holds a cluster of 107 ``sg13g2_a22oi`` cells at 0.93 of its area, at 124 to 125 % of
what detailed routing can fill in each of them. N9 routed without overflow at the column: the spot is at
the edge in every layout of these sources, and a change elsewhere tips it. Lower adjustments moved the
overflow to Metal1 (N13), and spreading the cells around the edges did not lower it (N14).

5. The flow's timer against the sign-off
========================================

Run N2 was the first layout timed by the aligned flow. ``signoff run signoff/dewarp.toml --only slack`` on
it gave every mode and corner within 10 ps of the flow's final stage. Run N9's whole sign-off run gives
the table below.

.. table:: Worst slack of the flow's final stage against the sign-off, run N9 (ns)

   ==========================  =======  ==========  ==============  ===========  ==============
   Modes                       Corner   Flow setup  Sign-off setup  Flow hold    Sign-off hold
   ==========================  =======  ==========  ==============  ===========  ==============
   func, mbist                 slow     +0.460      +0.470          +0.413       +0.413
   func, mbist                 typ      +2.447      +2.447          +0.265       +0.265
   func, mbist                 fast     +3.104      +3.105          +0.159       +0.159
   shift, capture              slow     +30.566     +30.568         +0.413       +0.413
   shift, capture              typ      +34.141     +34.142         +0.265       +0.265
   shift, capture              fast     +36.143     +36.144         +0.159       +0.159
   ==========================  =======  ==========  ==============  ===========  ==============

Every pair lies within 10 ps (flow ``func`` and ``mbist`` at slow 10 ps below the sign-off). In run N8
the flow read ``capture`` 76 to 92 ps above the sign-off, because its scan scenes got their parasitics
after their constraints, so their port budgets counted from a register picked without routed wires; N9
reads them before (``read_scan_modes_routed`` in ``flow/parasitics.tcl``).

The margins set from these records: setup before routing 0.6 ns (the release's goal of 0.425 ns and the
0.18 ns by which N2's worst path read lower once routed than at global routing), setup after routing
0.5 ns (at 0.45 the repair stopped at +0.422 ns in N2). The routed hold margin stays 0.15 ns: its
allowance of 35 ps for the sign-off's fast extraction is no longer needed, but every hold figure of N9
stands 52 ps above the goal, and a smaller margin would need a new layout and sign-off run, which this
release did not make.

6. Run N9: the layout of release 2.0
====================================

Run N9 is ``signoff run signoff/dewarp.toml --record`` on the layout of ``make flow THREADS=8`` from the
sources of release 2.0; it ended SIGNOFF PASS (29 checks; lock and record are not judged in a recording
run) and wrote the configuration's figures to ``runs/signoff.csv``. Its goals (setup at least +0.425 ns,
hold at least +0.107 ns, frame time 2,450,463 cycles) passed. The project's checks were run on the same
layout: ``make check-floorplan``, ``make check-spares-final``, ``make scan-flush`` on the placed and on the
final netlist, ``make equivalence`` on the final netlist, ``make checks`` and ``make views-check`` (the
clean ``make signoff`` of the release repeats them).

.. code-block:: text

   SIGNOFF PASS dewarp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   figures: ... synth_cells=55926 cell_area_um2=1.2687e+06 wire_length_um=5.1304e+06 power_mw=124.69
            setup_slack_ns=0.47044 hold_slack_ns=0.15874 ...
   spares: 124 islands, 1860 cells, 2.49 % of 74634 placed cells (72774 without spares), 1 spare flops resized;
           farthest cell 301 um in band A (rebuffer17717), 208 um in band B (rebuffer14893); 13 cells out of reach
   SCAN FLUSH PASS        (final netlist: chains of 1,174 and 1,175 flops, 512 or 513 bits intact each)
   equivalence registers: pass, 31180 compare points ..., 9163 flip-flops and latches, registers paired
   equivalence design: pass, 3733 compare points ..., 9411 flip-flops and latches, registers free

6.1 Spares
----------

124 islands (120 of ``clk_core``, 3 of ``clk_pix`` and 1 of ``clk_reg``, which took the island nearest
the middle of its flops, 74 um away), 1,860 cells, 2.49 % of the 74,634 placed cells (2.85 % of the placed cells
at detailed placement, before the tree and the repairs). At placement every cell lies in reach
(farthest 147 um in band A, 198 um in band B). On the final layout 13 cells do not, all added after the
islands by the clock tree stage and the repairs of global and detailed routing:

.. table:: Cells out of a spare island's reach on the final layout, run N9

   =====================  ============  ===========  ============
   Cell                   Place (um)    Distance     Over reach
   =====================  ============  ===========  ============
   ``rebuffer17717``      2606, 1510    301 um       151 um (A)
   ``load_slew16819``     87, 1370      185 um       35 um (A)
   ``reset_1_tree_0_58``  89, 1370      185 um       35 um (A)
   ``rebuffer18474``      100, 1355     181 um       31 um (A)
   ``rebuffer17725``      2599, 1355    177 um       27 um (A)
   ``rebuffer14893``      2448, 656     208 um       8 um (B)
   ``rebuffer5559``       216, 1302     157 um       7 um (A)
   7 more                                            1 to 4 um
   =====================  ============  ===========  ============

Three attempts set the islands: reaching the cells of global placement alone (N1 to N6: 250 cells out of
reach at detailed placement, port buffers and repairs), adding the pins and the channels' rows (N5, N6:
23 cells out on the final layout), and placing the islands after the repairs of detailed placement (N7 to
N9: none out at placement, 13 on the final layout). A larger margin does not fit the share: with the sites
and points of N9, a margin of 15 um takes 137 islands (2,055 cells, about 2.75 %), and reaching every row
point of the standard-cell area takes 140 islands (2.8 %), both computed by ``scripts/spare_sites.py`` on
N9's files.

A fourth attempt kept the 124 islands and moved them (run N12): after the greedy choice, each island in
turn went to the free site that keeps every cell of placement in reach and reaches the most points of the
rows, on a 20 um grid, that the other islands leave out, until no move gained (25 moves; row points out
of reach 605 of 7,732 before, 287 after). The clock tree and routing then add their cells near the rows
so reached: run N12r, N12 routed past the overflow check in a scratch copy as a probe, ended with every
cell within reach on the final layout (farthest 147 um in band A, 199 um in band B; 124 islands, 2.49 % of
74,759 placed cells) and the flow's final setup at +0.504 ns. But N12's last global route left two
tracks over at the spot of section 4, and neither lower adjustments (N13) nor spreading the cells there
(N14) cleared it, so the move is not in the sources. The reach target stays missed on the final layout,
and ``make check-spares-final`` fails with the cells above; ``signoff/pending`` lists it.

.. table:: Timed endpoints below 0.6 ns of setup slack, slow corner, func, run N9 (flow's final stage)

   =================  =========  ===============
   Unit               Below      Timed endpoints
   =================  =========  ===============
   ``u_locator``      11         6,249
   ``u_tile_cache``   5          2,703
   ``u_warp``         2          2,631
   ``u_sensor_ring``  1          1,713
   ``u_calib_store``  0          2,842
   ``u_sampler``      0          2,065
   ``u_value_ring``   0          1,791
   ``u_regs``         0          589
   ``u_reg_port``     0          346
   ``u_mbist``        0          222
   spare flops        0          496
   =================  =========  ===============

The synchronizers and the top level have no endpoint below 0.6 ns. The timed endpoints are the data
pins of registers and memories.

6.2 Drop, hot spots and the clock tree
--------------------------------------

Worst static drop 6.97 mV (0.581 %) on each rail (release 1.1: 0.567 and 0.564 %). ``scripts/ir_hotspots.py``
on N9's drop finds the largest excess at VDD-1 (380, 290)-(610, 340) um, 0.82 mV over its background,
within the bound of 0.98 mV, and 0.56 mV at VSS-1. ``make clock-density`` gives a pin-side peak of 49.3
mW/mm2 (two buffers at ``u_value_ring`` bank 3), against release 1.1's 51.3 mW/mm2. The tree stage moved 88
trunk buffers out of the memories' pin strips. On the final layout no trunk cell (a tree's buffer or
dummy load that drives no register, latch or memory) has its middle in a memory's 60 um pin strip, and
none overlaps one: ``make check-trunk-final`` counts 299 trunk cells and 0 in the strips. Seven stand 4.7
to 6.3 um inside the tree stage's own keep-out of 70 um, which is 10 um deeper than the strip (section
9). Maps: ``runs/ir_2_0_VDD.png`` and ``runs/ir_2_0_VSS.png``.

6.3 Releases side by side
-------------------------

.. table:: Releases 1.1, 1.2.1 and 2.0 (runs S16, S21 and N9)

   ==========================  ==============  ==============  ==============================
   Figure                      1.1             1.2.1           2.0
   ==========================  ==============  ==============  ==============================
   Placed cells                71,400          71,937          74,634 (72,774 without spares)
   Utilization                 57.9 %          58.1 %          58.9 %
   Setup, worst                +0.475 ns       +0.475 ns       +0.470 ns
   Hold, worst                 +0.157 ns       +0.108 ns       +0.159 ns
   Power on the workload       122.4 mW        122.7 mW        124.7 mW
   Drop VDD / VSS              0.567 / 0.564   0.572 / 0.566   0.581 / 0.581 %
   Largest hot-spot excess     0.82 mV         -               0.82 mV
   Chains                      1,138 to 1,139  1,143 to 1,144  1,174 to 1,175
   Wire                        4.59 m          4.75 m          5.13 m
   DRC markers, LVS            0, 13 of 13     0, 13 of 13     0, 13 of 13
   ==========================  ==============  ==============  ==============================

7. Hand-off views
=================

7.1 The views check of N9 and S24
---------------------------------

``make -k views-check`` on N9's views against N9's sign-off run: the abstract, the port lists and the
three timing models passed, and 10 of the 12 netlist pairs lay within 1 ps of the sign-off. ``func`` and
``mbist`` at the slow corner read the worst setup at +0.460 ns against the sign-off's +0.470 ns, just over
the 10 ps bound (the check prints a difference of -0.010 ns and fails on more than 0.010 ns); S24 failed
the same way:

.. code-block:: text

   netlist func slow: worst setup +0.460 ns, sign-off +0.470 ns, u_sensor_ring.g_bank[3].u_bank.u_macro/B_DOUT[29] to u_sensor_ring.g_bank[3].u_bank.read_data_b[29]$_DFF_P_/D
   views check: func slow setup differs from the sign-off by -0.010 ns

The path runs from a sensor ring memory's read pin through two inverters that timing-driven placement
left there to its read register, 127 fF of wire from the pin. The record of N9 put the difference down to
the extraction on that long net. Run V8 showed that this was wrong.

7.2 Run V8: the timer, not the views
------------------------------------

The sign-off's own report of the path (``timing/func/slow_1p08V_125C/setup.rpt``) and the views check's
report differ in no parasitic: the capacitance of each of the path's nets is the same to the femtofarad. The same
netlist, SPEF and SDC timed in OpenROAD's OpenSTA (``sta``, or ``openroad`` with the LEFs read) give
+0.4704 ns, the sign-off's figure; timed in the layout tool, with or without the LEFs, they give +0.4602 ns.
``report_dcalc`` of the memory's read arc in both tools:

.. code-block:: text

   OpenSTA   B_CLK ^ -> B_DOUT[29] ^   Ceff=0.0257   Delay = 6.6591   Slew = 0.1279   Driver waveform slew = 0.0961
   layout    B_CLK ^ -> B_DOUT[29] ^   Ceff=0.0257   Delay = 6.6591   Slew = 0.1279   Driver waveform slew = 0.1255

   path, OpenSTA: rebuffer6886/Y (sg13g2_inv_8) 0.0632, rebuffer6885/Y (sg13g2_inv_16) 0.0603, arrival 9.7269, slack 0.4704
   path, layout:  rebuffer6886/Y (sg13g2_inv_8) 0.0713, rebuffer6885/Y (sg13g2_inv_16) 0.0618, arrival 9.7374, slack 0.4602

The memory's library measures its slews from 30 to 70 % with ``slew_derate_from_library : 0.5``, the cell
library from 20 to 80 % with 1. OpenSTA converts the memory's table value to the cells' thresholds
(0.1279 x 0.5 x 60 / 40 = 0.0959 ns); the layout tool takes it nearly as it stands. The first inverter then reads
8 ps more delay in the layout tool, and the path 10 ps in all. The difference lies on every memory read path at the
slow corner; at the typical and fast corners the worst paths are elsewhere, and the pairs agree within
1 ps. The flow's final stage runs in the layout tool too, so it also reads +0.460 ns: the flow is pessimistic on the
memories' read paths by up to 10 ps, on the safe side.

Fix: the views check times the netlist with OpenSTA, the timer that the sign-off runs (``TIMER_RUN`` in
``tools/tools.mk``, ``NETLIST_TIMER`` in ``scripts/checks.mk``); the timing models, which the layout tool writes and
aligns, are still read back in the layout tool. The check's failing case (the slow SPEF with raised capacitance)
still fails in OpenSTA. On N9's views every pair then reads within 1 ps of the sign-off:

.. code-block:: text

   netlist func slow: worst setup +0.470 ns, sign-off +0.470 ns, u_sensor_ring.g_bank[3].u_bank.u_macro/B_DOUT[29] to u_sensor_ring.g_bank[3].u_bank.read_data_b[29]$_DFF_P_/D
   netlist func slow: worst hold +0.413 ns, sign-off +0.413 ns, u_locator.g_edge[2].u_edge.weight[12]$_DFF_P_/Q to u_calib_store.g_bank[0].u_bank.bist_access_q$_DFF_P_/SCD
   views check: netlist func slow PASS
   views-check-test: the moved pin, the tight budget, the optimistic model and the high capacitance fail as expected

A probe read the timing models back in OpenSTA as well: the models of all three corners then fail their
own check at ``scan_out[5]`` to ``scan_out[7]``, 0.07 to 0.24 ns below the flat figures, because the two
timers read an output delay's ``-reference_pin`` from opposite edges. For ``out_valid`` at the slow corner
OpenSTA takes the reference register's late clock arrival for setup (2.628 ns, no common path credit) and
its early arrival for hold (2.378 ns); the layout tool takes the early one for setup with 0.079 ns of credit and the
late one for hold, so its flat slack is 0.17 ns lower at each port. The models follow the layout tool's flat
figures and so lie on the pessimistic side of the sign-off's reading at the output ports. This was not
changed (section 9).

8. Runs S24 to S28: release 2.0
===============================

S24 ran ``make signoff THREADS=8`` on a fresh clone of ``4286f17`` beside the lock, with an empty
``build/``, in 28 minutes. It rebuilt the layout, the views and the project's checks, and its sign-off run
ended SIGNOFF PASS with every figure that N9 recorded; the views check then failed as in section 7, so
``make signoff`` exited 2:

.. code-block:: text

   PASS  faults       5 of 5 items passed
   PASS  record       18 of 18 items passed
   figures: ... synth_cells=55926 ... power_mw=124.69 period_ns=8.333 setup_slack_ns=0.47044 hold_slack_ns=0.15874 ...
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels
   views check: func slow setup differs from the sign-off by -0.010 ns
   views check: FAIL

The flow's final stage in S24 read setup +0.460 ns and hold +0.413 ns at the slow corner, as in N9: the
flow rebuilds the same layout from a clean checkout at eight threads.

S25 ran ``signoff run signoff/dewarp.toml --release`` on the same checkout after S24 (18 min) and ended
SIGNOFF PASS with all seven faults planted and caught:

.. code-block:: text

   PASS  faults       7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels

``.ci/run`` passed on a fresh clone of ``4286f17`` with an empty HOME in 11 min 56 s; its placement at six
threads gave the same 124 islands as N9's at eight.

S26 ran ``make signoff THREADS=8`` on a fresh clone of ``0301727``, the commit that times the views
check's netlist in OpenSTA (section 7.2), with an empty ``build/``, in 26 minutes. Its sign-off run ended
SIGNOFF PASS with every figure of N9 (31 checks, record 18 of 18, faults 5 of 5), all 12 netlist pairs of
the views check lay within 1 ps of it, and ``make signoff`` exited 0.

S27 ran ``make signoff THREADS=8`` on a fresh clone of ``c3a9924``, which adds the trunk check to ``make
checks`` and ``signoff/pending``, with an empty ``build/``, in 28 minutes, and exited 0. Its final DEF is
byte for byte S24's (and so N9's):

.. code-block:: text

   trunk cells: 299, 0 in the 16 memories' 60 um pin strips; 0 more overlap a strip's outer edge
   trunk check: passed
   PASS  faults       5 of 5 items passed, 116 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=55926 ... power_mw=124.69 period_ns=8.333 setup_slack_ns=0.47044 hold_slack_ns=0.15874 ...
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels
   netlist func slow: worst setup +0.470 ns, sign-off +0.470 ns, u_sensor_ring.g_bank[3].u_bank.u_macro/B_DOUT[29] to u_sensor_ring.g_bank[3].u_bank.read_data_b[29]$_DFF_P_/D
   views check: netlist func slow PASS
   ...
   views check: netlist capture fast PASS

S28 ran ``signoff run signoff/dewarp.toml --release`` on the same checkout after S27 (17 min) and ended
SIGNOFF PASS with all seven faults planted and caught, with the project's row of ``signoff/pending``
(the spares' reach, a key of no sign-off check) in place:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 139 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels

``make checks-test`` on S27's checkout after S28 saw every project check fail on its bad input, the new
``check-trunk-test`` among them (``check-trunk-test: the root buffer in a pin strip fails as expected``).
``.ci/run`` passed on a fresh clone of ``c3a9924`` with an empty HOME in 12 min 5 s.

Release 2.0 is commit ``c3a9924``.

9. Not checked
==============

* The earlier count of trunk buffers in the pin strips (13 overlapping by up to one row and 7 by 4.7 to
  6.3 um on S24's layout, 23 and 1 on release 1.1's) measured them against the tree stage's 70 um
  keep-out, not against the 60 um pin strip of the specification and of the clock density figures. The
  project's check ``make check-trunk-final`` now judges the 60 um strip: 0 of 299 trunk cells on release
  2.0's final layout, 0 of 289 on release 1.2.1's; ``make check-trunk-test`` sees it fail with
  ``clk_core``'s root buffer moved into sensor ring bank 1's strip.
* In OpenSTA the timing models read 0.07 to 0.24 ns below the flat figures at the output ports, since
  OpenSTA and the layout tool read a ``-reference_pin`` from opposite clock edges (section 7.2); the models stay
  aligned to the layout tool's reading, the pessimistic one, and were not tried in another timer.
* Run N12r skipped the global route's overflow check in a scratch copy; it is a probe of the islands'
  reach, and its layout is no candidate.
* The routed hold margin was not lowered, although the timer's agreement would allow it.
* ``rtl`` was not run on N0's placed netlist; it passed on N9's (run N9p, section 3), where ``--early``
  also ran.
* Hand-made mutant H1 of the surround logic (section 14.5 of the specification) was not run again on
  release 2.0's bench, which carries release 1.2.1's unchanged.
