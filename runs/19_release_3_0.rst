.. ======================================================================
.. 19_release_3_0.rst
.. Release 3.0: power analysis, clock gates and sign-off
.. ======================================================================

==============================================
Runs of release 3.0: clock gating on new masks
==============================================

1. Analysis on release 2.0 (runs A1 and A2)
===========================================

Run A1 measured where release 2.0 spends its power before any RTL changed. The power by unit and class
comes from ``make power-table`` on the sign-off's instance power of run S33 (release 2.0's final layout,
power workload, memory additions kept apart) and from ``make frame-power`` on the same layout, which
simulates the final netlist under the bench's ``frame`` run and times its power in OpenSTA at the typical
corner over 50 us from the second complete output row (1,712,860.65 to 1,762,860.65 ns). Release 2.0's
own bench drove its netlist, since the locked bench expects release 3.0's ``ID``; both benches drive the
same stimulus in these runs. The same script on the power workload's window gave 93.643 mW against the
sign-off's 93.649 mW for the same instances, one clock edge apart at the window's rounded ends.

The table gives release 2.0's power by class in mW.

.. table:: Release 2.0 by class (run A1)

   =====================  ===============  =============
   Class                  Power workload   Frame window
   =====================  ===============  =============
   Memories               30.191           36.643
   Memory additions       31.040           0
   Registers              41.285           42.747
   Clock trees            13.153           14.136
   Logic                  8.174            8.429
   Hold buffers           0.846            0.411
   Total                  124.689          102.366
   =====================  ===============  =============

The units' shares follow. The locator draws most of its power in registers (15.7 mW of 25.1 in the frame
window), and the calibration store, tile cache and value ring each spend 3 to 5 mW in registers beside their
memories.

.. table:: Release 2.0 by unit in mW (run A1)

   =================  ===============  =============
   Unit               Power workload   Frame window
   =================  ===============  =============
   ``u_locator``      23.447           25.057
   ``u_calib_store``  27.052           29.620
   ``u_tile_cache``   10.392           13.603
   ``u_value_ring``   14.206           11.019
   ``u_sensor_ring``  34.379           4.858
   ``u_warp``         3.518            6.229
   ``u_sampler``      5.545            5.916
   Registers, port,   2.421            2.420
   BIST engine
   Clock trunk        2.055            2.055
   Spares, top        1.675            1.589
   =================  ===============  =============

The power workload's figures of ``u_sensor_ring`` and ``u_value_ring`` hold the memory additions of
release 2.0 (26.72 and 4.32 mW). ``clk_core``'s tree had 1,547 buffers and 14 gates, with its sinks 12 to
14 levels below the port, and drew 12.66 mW of the power workload's 13.15 mW of clock trees; ``clk_pix``
had 53 buffers and ``clk_reg`` 20, all sinks 6 levels down. The 7,296 hold buffers drew 0.85 mW.

``make register-activity`` then measured every register group of the RTL (release 2.1's function, which
differs from release 2.0 only in the register block) in the same two windows: 8,954 flops in 894 groups,
of which 7,927 lie in groups of 8 bits or more and 7,473 of those hold their value in a third of the
reference frame's cycles or more. Only 5,105 flops stood behind one of the 14 gates, and those were
stopped in 0.337 of the power window's cycles and 0.227 of the frame window's on average; the sampler's
gate never closed in either window. The table sums the candidates by unit.

.. table:: Groups of 8 bits or more that hold in a third of the frame window (run A1)

   =================  ======  ==========  ================  ====================
   Unit               Flops   Candidates  Behind a gate     Ungated candidates
   =================  ======  ==========  ================  ====================
   ``u_locator``      3,122   2,660       2,660             0
   ``u_warp``         1,317   1,224       1,122             102
   ``u_calib_store``  979     913         0                 913
   ``u_sampler``      968     693         684               9
   ``u_tile_cache``   909     706         0                 706
   ``u_sensor_ring``  626     373         0                 373
   ``u_value_ring``   565     500         0                 500
   ``u_regs``         208     198         0                 198
   ``u_reg_port``     168     156         0                 156
   ``u_mbist``        74      50          0                 50
   =================  ======  ==========  ================  ====================

The memory ports' access shares in the power window were 0.578 and 0.573 for the calibration store's
macros, 0.314 for each tile macro (0.210 reads), 0.304 to 0.337 for the value ring's, 0.245 to 0.256 for
the sensor ring's writes on ``clk_pix`` and 0.010 for its reads. No self-test port was enabled in either
window. Release 2.0's memory additions counted the tile and calibration ports as always busy, so the
power figure was a lower bound on the power virus.

Run A2 took release 2.0's layout (run S33) through ``signoff run --only power,ir`` again with the
additions derived from these shares (``make macro-power``, 60.96 mW in all). The table compares it with the
released figures.

.. table:: Release 2.0's power workload with the measured additions (run A2)

   ==========================  ==============  ==============
   Figure                      S33 (released)  A2
   ==========================  ==============  ==============
   Memory additions (mW)       31.04           60.96
   Power (mW)                  124.69          154.61
   Instances' own power (mW)   93.65           93.65
   Static drop, worse rail     0.581 %         0.680 %
                               (6.97 mV)       (8.16 mV)
   ==========================  ==============  ==============

2. Clock gates and layouts (runs R0, K1 to K3)
==============================================

Run R0 took release 2.1's RTL through release 3.0's flow (gate placement, the routed-repair stage with
downsizing, and the lower margins) before any gate was added. It routed with no marker and drew 124.48 mW
on the power workload with release 2.0's additions, against S33's 124.69 mW: the margins and the
downsizing alone recovered 0.2 mW and 18,900 um2 of cell area.

Commit ``003c21d`` added 157 gates to the RTL (171 with release 2.0's 14), chosen from run A1's table
(Dewarper Specification, section 17.3). Run K1 was its first layout, and its sign-off checks of power,
slack, clocks and electrical passed. Its final netlist on the reference frame (``make frame-power``)
drew 74.90 mW. K2 added the final stage's report of each gate's enable slack and left the layout as it
was. ``make check-trunk-final`` then failed on K2: one trunk buffer of the tile cache's gated trees had been
legalized 3.83 um into sensor ring bank 1's pin strip. K3 moves such buffers further out after
legalization (56 of them two rows, one four rows) and passes.

.. table:: Layouts of release 3.0 against release 2.0

   ===============================  ===========  ===========  ===========  ===========
   Figure                           S33 (2.0)    R0           K1           K3
   ===============================  ===========  ===========  ===========  ===========
   Logic cells after synthesis      53,139       53,013       50,543       50,543
   Clock gates                      14           14           171          171
   Setup slack, flow (ns)           +0.474       +0.338       +0.503       +0.349
   Hold slack, flow (ns)            +0.159       +0.123       +0.092       +0.104
   Worst gate enable setup (ns)     -            -            -            +0.439
   Design area (um2)                2,988,547    2,969,646    2,963,136    2,962,958
   Power workload, own (mW)         93.65        93.44        64.91        see S36
   Reference frame, own (mW)        102.37       -            74.90        see S36
   ===============================  ===========  ===========  ===========  ===========

K1's power workload figure is the sign-off's (``--only power``, 125.87 mW less the 60.96 mW of additions),
and ``make frame-power`` gave the same 64.91 mW on it. Registers fell from 41.29 to 19.72 mW, clock trees
from 13.15 to 8.44 mW and logic from 9.02 to 7.43 mW; the memories' own power fell by 0.9 mW, since their
address and data pins now hold between accesses.

3. Coverage and surviving mutants (runs C1, C2 and B9)
======================================================

Run C1 (``signoff run --only lock,design,bench,mutants,coverage`` on the gated RTL) passed both checks but
listed two uncovered branch arms beyond release 2.0's 13 points: the saturation arms of the locator's
position clip. Behind its stage gate the clip is evaluated only on valid positions, which never saturate
in the bench; release 2.0 reached those arms only with the values of idle cycles. Evaluating the clip as a
continuous assignment, as release 2.0 did in effect, gives the same netlist and the same coverage as
release 2.0 (run C2: 98.73 % lines, 97.87 % branches, the same 13 points). Note that the saturation is
still exercised by no valid position in the bench.

The mutation check drew 30 mutants over all modules and 20 in control logic and caught 26 of 30 (86.7 %)
and 15 of 20 (75 %), at its bars. Seven survivors are those of every earlier release (other numbers, same
faults); two are new with the gates: the issue stage's gate enable held open (14) and a sensor ring bank's
write enable stuck at 1 (16). Run B9 (``make survivor-mutants``) planted each survivor by hand in the RTL
and ran the unit bench that now checks it. The table lists them.

.. table:: Surviving mutants and their tests (run B9)

   ======  =========================================  =============================  ==========================================  ======
   Mutant  Fault                                      At the ports                   Test added                                  Caught
   ======  =========================================  =============================  ==========================================  ======
   6       ``p6_offset_u_low[4]`` stuck at 1          never (bits 11:0 are dropped)  stage-6 offset sum against dx times scale   yes
   14      issue stage gate enable held open          never (extra loads unread)     gated clock pulses only with the issue      yes
                                                                                     window, 100 k open and closed cycles
   16      sensor ring bank 1 write enable stuck at   not shown by any bench run;    each bank's ``A_MEN`` against its write     yes
           1                                          possibly after an overrun      the cycle before
   26      ``group_column`` without reset             never (read only after load)   value right after a core reset              yes
   93      ``pick_valid`` without reset               never (cleared by the edges    value right after a core reset              yes
                                                      that release the reset)
   98      ``color_valid`` without reset              inside the locator only        value after reset and before the next fill  yes
   101     a start clears ``macro_pass``              only with a start during BIST,  engine restarted in every state             yes
                                                      which the registers refuse
   104     March C- never reads                       only with a faulty macro       cycle-by-cycle March C- checker             yes
   106     data pin toggles outside the march         never (no access is made)      idle bus held low outside a march           yes
   ======  =========================================  =============================  ==========================================  ======

Each of the nine fails its unit bench (9 of 9, 11.5 minutes), and ``make survivor-mutants-test`` shows a
comment-only patch reported as not caught. Mutants 6 and 106 are caught only by checks of internal detail
that no port depends on, and mutant 16's reach at the ports was reasoned, not simulated.

4. Sign-off runs (S36 and S37)
==============================

Run S36 took K3's layout through the whole sign-off with ``--record``. Every check passed but the faults:
the clean run of the floorplan fault, ``make check-floorplan`` on the placed DEF, failed because three
placed cells lay 150 to 201 um from the nearest spare island. The spare sites had been chosen 5 um inside
the reach, and release 3.0's placement moved cells up to 7 um after that. Run K4 chose them 10 um inside
and stopped at placement, since one bin of band A then had no site within reach; run K5 chose them 8 um
inside: 130 islands of 15 cells reach every placed cell, and the floorplan and trunk checks pass.

Run S37 is the whole sign-off of K5's layout with ``--record`` (commit ``031a0f7`` with the record of
``16a87d8``):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 355 s
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 1139 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 134 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.2351e+06 ... power_mw=125.21 period_ns=8.333 setup_slack_ns=0.45904
            hold_slack_ns=0.098517 ... instance_power_mw=64.248
   SIGNOFF PASS dewarp: 30 passed; not applicable: frozen, rebuilt, levels, record

The views check on S37 passed (abstract, port lists, the three models, and all 12 netlist pairs within
4 ps of the run). ``make check-spares-final`` on K5's final layout fails as listed in ``signoff/pending``:

.. code-block:: text

   spares: 130 islands, 1950 cells, 2.74 % of 71257 placed cells (69307 without spares), 1 spare flops
           resized; farthest cell 185 um in band A (rebuffer16105), 201 um in band B (hold21264); 4 cells
           out of reach
   FAIL spare cells are 2.74 % of the placed cells, at most 2.5 % asked

The four cells are a clock buffer, a hold buffer and two repair buffers that the tree stage and the
routed repair placed after the islands; release 2.0's final layout left 13 such cells at a share of
2.49 %. The share rose because the gates' removed multiplexers and the fewer hold buffers left 3,375 fewer
placed cells over the same area, which the islands must still reach.

The project's checks on K5's final netlist outside ``make signoff`` gave: ``make scan-flush`` with
``SCAN_NETLIST=build/flow/6_final.v``, all eight chains (1,178 to 1,179 flops, 9,430 in all) intact;
``make equivalence`` with ``EQUIV_NETLIST=build/flow/6_final.v``, both jobs proved (the register job pairs
9,341 flip-flops and latches over 31,714 compare points, the design job 4,204 points at the outputs and
macro pins).

5. Release runs (S38, S39) and CI
=================================

Run S38 is ``make signoff THREADS=8`` on a fresh clone of commit ``16a87d8`` with an empty ``build/``. It
exited 0 in 55 min: the flow rebuilt K5's layout (final DEF and netlist byte for byte those of S37), the
project's checks, the lockstep comparison (12 runs, 0 mismatches), the survivor mutants (9 of 9 caught)
and the frame power (74.034 mW, as on K5) passed, and the whole sign-off run ended

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 127 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels

after which the views check passed. CI (``.ci/run``) passed on a fresh clone of ``b43441c``, which
changes only the documents against ``16a87d8``, with an empty HOME in 15 min 11 s.

Run S39, ``signoff run signoff/dewarp.toml --release`` on S38's checkout, took 21.5 minutes:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 211 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels
