.. ======================================================================
.. 03_signoff.rst
.. Whole sign-off runs of the frozen design
.. ======================================================================

=========================================
Runs S1 to S7: sign-off of the frozen RTL
=========================================

1. Runs
=======

The RTL was frozen at commit ``a7fbb35`` and the outline at ``a3cabc9``. Four runs of
``signoff run signoff/dewarp.toml`` followed on that RTL, each on a layout rebuilt by ``make flow``.

A first attempt read a final netlist in which the reset tree gave a buffer and its net one name. Yosys
refused the netlist, so rtl, structure, crossings and equiv ended in errors, and the attempt was stopped:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 16 s
           error run: yosys exited with 1: .../layout/final.v:97581: ERROR: Cannot add cell `\reset_1_tree_0_0'
           because a signal with the same name was already created at .../layout/final.v:16344.7-16344.23!

The tree's nets now carry a suffix of their own. S1, the run that followed, passed every check up to
LVS, with mutants open. It was stopped while the kit's extra DRC rules, which
run flat on one thread, had not ended after 35 minutes; a release leaves them out above 10,000 cells,
and the configuration now does the same.

While S1 ran, the DRC listed 980 markers of rule NW.b1 inside the memories. The GDS merge had read the
four memory layouts into one layout, and they share subcell names with different contents, so shapes of
same-named cells were merged. Each memory is now copied in as a tree of its own; a clipped window that
showed 39 markers before shows none after. The sign-off counts no marker inside the kit's memories,
which it treats as black boxes.

S2 failed on six markers of one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 763 s
           fail rule/M1.e: 6 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than
           0.15 um and the parallel run is more than 1.0 um is 0.22 um' at (268.20, 1172.46) in dewarp, ...

Each was a Metal1 wire routed 0.2 um from a memory's outline, whose LEF obstruction covers its whole
area on Metal1. The router spaced the wire by the plain 0.18 um rule. The memories have no Metal1 pin,
so a Metal1 obstruction now reaches 1 um around each outline.

S3, on the rerouted layout, failed setup by 10 ps on one path:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.010457 ns (at least 0), u_calib_store.g_bank[3].u_bank.read_data[40]$_DFF_P_/Q
        to u_locator.edge_start_x[3][14]$_DFF_P_/D; 1 of 20154 endpoints miss, by 0.01046 ns in all

The flow's extraction is nominal, and the sign-off's slow corner carries 12% more capacitance, so the
flow's repairs keep a setup margin. At 0.3 ns the changed routes left this path short; the margin is
now 0.4 ns, and the flow's own final slack is +0.459 ns at slow.

2. Result of S4
===============

S4 ran on commit ``52bf268`` (RTL ``a7fbb35``, outline ``a3cabc9``) and ended with every check passed
but one. The verdict and the open check:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 623 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN dewarp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
           levels, faults, record

The figures of S4 against those of the last runs that reached each check:

.. table:: S2, S3 and S4

   ==============================================  ===============  ===============  ===============
   Figure                                          S2               S3               S4
   ==============================================  ===============  ===============  ===============
   Setup, slow corner, ``func`` (ns)               pass             -0.010           +0.084
   Hold, worst mode and corner (ns)                pass             pass             +0.078
   Flow's own setup slack, slow, nominal RC (ns)   -                -                +0.459
   DRC markers (590 rules of the main deck)        6 (M1.e)         -                0
   LVS                                             pass             -                13 of 13 items
   Power on ``+test=virus`` (mW)                   116.3            -                116.3
   Worst static drop, VDD / VSS (%)                0.862 / 0.867    -                0.862 / 0.870
   Signal wire (m) and vias                        -                -                4.53, 517,812
   Control mutants caught                          13 of 20         -                13 of 20
   ==============================================  ===============  ===============  ===============

The setup path that failed in S3 now has +0.084 ns:

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.083525 ns (at least 0),
        u_calib_store.g_bank[3].u_bank.read_data[36]$_DFF_P_/Q to u_locator.edge_start_x[3][14]$_DFF_P_/D
   pass hold/shift/fast_1p32V_m40C: 0.078033 ns (at least 0),
        u_sensor_ring.write_pointer_gray[0]$_DFFE_PN0P_/Q to u_sensor_ring.u_write_pointer_sync.first_stage[0]$_DFF_PN0_/D
   pass drop/VDD: 0.86158 % (at most 1.6), 10.3 mV at clkbuf_7_12_0_clk_core (815.76, 623.192)
   pass drop/VSS: 0.86967 % (at most 1.6), 10.4 mV at clkbuf_leaf_27__0921_ (935.216, 733.625)

The drop maps of the two rails (``make ir-maps``, from S4's node voltages) are ``ir_VDD.png`` and
``ir_VSS.png`` in this folder. North is up, the dark bands are the memory tiers, and the white mark is
the worst node. Both rails drop most in band B, west of the middle and just south of the inner memory
tiers, at clock buffers below the sensor ring. The taps lie on the north and south edges only.

What S4 left out or only estimated, as its notes say: the kit's extra DRC rules and the density rules
were not run; the equivalence of the final netlist with the RTL rests, for 586 of 9,102 registers'
next states, on 64 random runs of 20,000 cycles rather than a proof; activity for power comes from a
simulation without cell delays, so glitch power is left out; the idle macro ports' power is an
estimate from the typical Liberty.

3. Runs S5 and S6: the self-test fault
======================================

Of the seven surviving control mutants of S4, only 106 (the self-test never reads) could be shown by a
better test. A stuck-at-one cell was bound into the simulation model of the tile macros, and the
self-test run repeated the self-test with it and expected macros 12 to 15 to fail. S5, on commit
``95c465f``, ran with that bind in the bench. Its mutant check caught 14 of 20 control mutants and passed,
but its design check failed, since the bench may not reach inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/dewarp_tb.sv:175
           bind RM_IHPSG13_1P_256x32_c2_bm_bist
   SIGNOFF FAIL dewarp (not signed off): 28 passed; failed: design

The bind now lives in a check of the project's own, ``make bist-fault``, which builds the same bench with
it and runs the self-test under ``+macro_fault``; ``make bist-fault-test`` shows it failing on a self-test
without reads. S6, on commit ``67b4a80``, ran with the bench as the sign-off takes it:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 801 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN dewarp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
           levels, faults, record

The layout did not change after S4, and every figure of S6 equals that of S4. The other survivors have no
test that a source keeping to the interface could run. Mutant 102 lets lines after line 511 into the
sensor ring; the bench now sends 48 such lines and the core side frees them unused, so the ports show no
difference (tried on a copy of the RTL with the line counter held at zero, and with a monitor of
``pix_ready``, which never fell after line 511 in any run). Mutant 104 needs a ``bist_start`` outside the
engine's idle state, which the register block refuses while ``bist_busy`` is set. Mutant 107 changes the
self-test's data pin outside the march, where nothing is written. Mutants 92 and 99 lose a reset that
the clock edges inside the minimum reset make up for, and 103 needs a full value queue at a row change.

The nine bench runs took 53 s together in S6, against 32 s in S4, while other jobs shared the machine.
A sign-off run of the bench alone took 34 s, and two runs of the nine one after another took 41 and 43 s,
of which the ``frame`` and ``windows`` runs took 26 to 36 s. The bench is at the edge of its budget of
40 s, and over it on a busy machine.

4. Run X1: the kit's extra rules and density
============================================

The configuration leaves out the kit's extra DRC rules, as a release of over 10,000 cells does, and the
density rules, which a plain block does not need. X1 ran the DRC check alone on the layout of S6, from a
copy of the configuration with both switched on (``extra_rules = true``, ``density = true``, kept out of
the repository). It took 47 minutes.

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2813 s
           pass deck: ran 862 KLayout rules, density
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1Fil.h: 5 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any
                800.0 x 800.0 um2 chip area [%]: 25.00'
           ... M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c in the same way

The extra rules left no marker. Every failing rule is a density minimum, 13 rules with 97 markers,
because the block carries no fill: Activ is at 31.8 % against 35 %, Metal1 to Metal5 at 13.5 to 26.7 %
against 35 %, TopMetal1 at 13.5 % and TopMetal2, which belongs to the chip, at 0 % against 25 %. The
densities and what the chip's fill must add are in the integration notes (Dewarper Integration Notes,
section 9).

The main deck's reports of S6 and X1 also hold 2,903 markers that the sign-off does not count: 1,408 of
M1.b, 248 of M3.a, 267 of M3.b and 980 of NW.b1. A script that compared their places with the memories'
outlines in the final DEF found all of them inside the kit's memory layouts, which the sign-off treats
as black boxes.

Run X2 repeated the density rules alone on the layout of S8 (``density = true``, ``extra_rules = false``
in another copy of the configuration, 22 minutes). Twelve minima fail with 96 markers, the same as in X1
but for TopMetal1, which the second straps of the grid bring from 13.5 % to 26.2 %, over its minimum of
25 %. Metal5 rises from 13.5 % to 15.3 % with the edge buses, and the other layers move by under 0.3 %.

5. Run S7: from a clean checkout
================================

S7 is ``make signoff`` on a fresh clone of commit ``7f906ce``, with an empty ``build/``: the whole layout,
the hand-off views, the project's own checks and then the whole sign-off run, in 18 minutes on eight
threads. Its own checks all passed (scan flush, four-state, stuck-cell self-test, crossing count, clock
report), and the sign-off ended as S6 did, with the record check now comparing every figure with the
committed ``signoff.csv``:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 746 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN dewarp (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt,
           levels, faults

The layout rebuilt from the committed files gave the same figures as S4 and S6.

6. Run M1: two bench runs for the control mutants
=================================================

S6 left seven control mutants, one short of the bar. Mutant 102 keeps the pixel side's line counter at
zero, so the window never closes and every line after line 511 is stored. The core side frees such a
line a few pixel cycles after its end, so 48 whole lines never raised the ring's fill to four. Lines of
one to three pixels arrive faster than that, and with the mutant the fourth of them fills the ring and
``pix_ready`` falls. The
interface now says that an ignored line may have any length, and ``+test=ignored`` sends 112 such lines
back to back after a window passed with ``run`` clear, then writes ``bist_start`` four times during a
self-test and samples the next window. ``+test=assertion`` asserts each reset at random instants between
clock edges and checks the ports 10 ps later, as the interface now gives them. It also catches mutant 22
of the draw over all modules, whose core reset no longer reaches the register side, so ``reg_ack`` stays
high.

The first attempt, on commit ``a928097`` with the pending row still in, failed on that row alone:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 643 s
           pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
           fail pending/control: nothing fails under the pending row dewarp:mutants:control: remove the row

M1 is ``signoff run signoff/dewarp.toml --only lock,design,bench,mutants,coverage -j 4`` on commit
``c02a180``, which drops the row:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 173 s
   PASS  bench        16 of 16 items passed, 177 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 749 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
           pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL dewarp (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...

The figures of the checks that M1 ran are compared with S6 below.

.. table:: Runs S6 and M1

   ================================  ==============  ==============
   Figure                            S6              M1
   ================================  ==============  ==============
   Bench runs                        9               11
   Control mutants caught            13 of 20        14 of 20
   Mutants caught over all modules   27 of 30        28 of 30
   Lines covered (%)                 98.67           98.67
   Branches covered (%)              97.69           97.86
   Bench time, all runs (s)          53              50.0
   ================================  ==============  ==============

The bench is over its budget of 40 s. The first attempt's runs took 34.9 s, and the eleven runs one by
one took 45.7 s and 47.3 s on the same day, at load averages of 16 and 3. Of these four measurements,
``ignored`` and ``assertion`` took 2.7 to 3.9 s together, and the nine older runs 41.8 and 43.7 s one by
one, against 32.4 s in S4. M1 ran no gate-level simulation, so the two new runs are not yet checked on
the netlists. The surviving control mutants are listed with their reasons in the specification
(Dewarper Specification, section 10.3).

7. Run S8: every check on the new grid and bench
================================================

S8 is ``signoff run signoff/dewarp.toml --record`` on commit ``895bd77``, after ``make flow views
views-check checks checks-test clock-report`` on commit ``3b6f771``, whose flow and scripts are the same
(the bench's two new runs came in between). It checks the layout of run G3 (the
edge buses, second TopMetal1 straps and last whole global route of ``08_ir_hot_spots.rst``), the power
workload of run W2, the eleven bench runs of M1 and the RTL with the locator's build at ``TRIANGLES = 1``
(``04_cell_count.rst``). It took 19 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 109 s
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        84 of 84 items passed, 249 s
   PASS  gatesim      22 of 22 items passed, 620 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 861 s
   PASS  rtl          7 of 7 items passed, 982 s
           note: not a full proof: 583 of 30997 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1023 s
   ERROR faults       4 of 5 items passed, 102 s
           error global_route_overflow: the command prints 'overflow after the last route' without the fault too
   SIGNOFF FAIL dewarp (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

Every check of the design passed. The one that failed judged the configuration: the overflow check's
message on a clean layout ("no overflow after the last route") contains the text that the fault entry
expected of the faulty one. The entry now expects "route: overflow after the last route", and
``signoff run signoff/dewarp.toml --only faults`` passed alone, 5 of 5 (the two stuck-cell faults run at a
release only). S8 wrote its figures to ``runs/signoff.csv``.

.. table:: Runs S6 and S8

   ===============================  ===================  ===================
   Figure                           S6                   S8
   ===============================  ===================  ===================
   Setup, worst (ns)                +0.084               +0.409
   Hold, worst (ns)                 +0.078               +0.109
   Power on the workload (mW)       116.3 (old load)     122.5
   Worst drop                       0.870 % (old load)   0.572 %
   Cells placed                     68,805               72,171
   Cell area (mm2)                  1.20                 1.23
   Utilization                      57.5 %               58.0 %
   Wire (m) and vias                4.53, 517,812        4.59, 530,744
   Port register skew (ns)          0.067                0.165
   Clock slew (ps)                  112.9                124.2
   Control mutants caught           13 of 20             14 of 20
   Mutants over all modules         27 of 30             28 of 30
   Lines and branches covered (%)   98.67, 97.69         98.67, 97.85
   DRC markers, LVS                 0, 13 of 13          0, 13 of 13
   ===============================  ===================  ===================

The 3,366 more cells are mostly delay cells of the routed hold repair, which now keeps 0.15 ns. The bench
took 56 s beside the other checks. Run one at a time on the idle machine, the eleven runs of S8's bench
took 38.1 s by the fastest of three repeats of each and 42.3 s by the middle one; the machine's timing
varies by up to a fifth between repeats of one run, and ``frame`` and ``windows`` take 14 to 16 s each.

8. Run S9: from a clean checkout
================================

S9 is ``make signoff THREADS=8`` on a fresh clone of commit ``b4d11c3``, with ``build/`` an empty folder.
It rebuilt the layout, the hand-off views and their check, and the project's checks from the committed
files, then ran the whole sign-off. It took 19 minutes and ended as follows.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 646 s
   PASS  drc          3 of 3 items passed, 778 s
   PASS  rtl          7 of 7 items passed, 779 s
   PASS  faults       5 of 5 items passed, 102 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels

Every figure that S8 recorded came out the same: setup +0.409 ns, hold +0.109 ns, 122.51 mW, a worst drop
of 0.572 %, 72,171 cells placed and 4.59 m of wire. The eleven bench runs took 36.4 s in the bench check
of S9. Nothing failed or was waived. The three checks that do not apply are the freeze of a layout for an
ECO, the comparison of committed views (none are committed) and the levels of hardened blocks (the
memories are the kit's).

9. Run S10: the release bars
============================

S10 is ``signoff run signoff/dewarp.toml --release --out build/signoff/release`` in the checkout of S9,
on its build. A release leaves nothing open and plants the faults marked for a release too, the two
stuck-cell runs among them. It took 16 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 734 s
   PASS  drc          3 of 3 items passed, 861 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  faults       7 of 7 items passed, 106 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels

All seven faults made their checks fail with the expected message. S10 is the run of release 1.0, on
commit ``b4d11c3``. The extra rules and the density rules stay outside the sign-off, as runs X1 and X2
record.
