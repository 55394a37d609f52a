.. ======================================================================
.. 20_release_4_0.rst
.. Release 4.0: area analysis, recovery and the smaller outline
.. ======================================================================

==================================================
Runs of release 4.0: area recovery and the outline
==================================================

1. Analysis on release 3.0 (runs A3 and A4)
===========================================

Runs A3 and A4 measured where release 3.0 spends its standard-cell area before any RTL or layout script of
release 4.0 changed. Both read release 3.0's final layout (run K5, signed off in run S37): ``make
area-analysis`` its DEF, its final and synthesized netlists and the synthesis reports (run A3), and ``make
timing-analysis`` the same DEF with the sign-off's parasitics of run S37, in one session per mode and
corner (run A4). Run A4's worst slacks are within 1 ps of the sign-off's (setup +0.4588 ns at slow against
+0.459 ns, hold +0.0985 ns at fast against +0.099 ns).

1.1 Area by class
-----------------

The table gives the placed standard cells of release 3.0 by class (run A3). Fill and the 16 macros stand
apart. The arithmetic column is a part of the logic, estimated by mapping each of the RTL's 623 operators
alone at the core clock's period, since the flat netlist names no operator.

.. table:: Standard-cell area of release 3.0 by class (run A3)

   ==========================  ======  ==========  =====
   Class                       Cells   Area (um2)  Share
   ==========================  ======  ==========  =====
   Flops, ``sg13g2_sdfrbp_1``  9,128   629,350     51.0 %
   Flops, ``sg13g2_sdfrbp_2``  42      3,048       0.2 %
   Clock gates                 171     5,274       0.4 %
   Logic and multiplexers      40,116  384,382     31.1 %
   of which arithmetic (est.)  623     300,286     24.3 %
   Hold cells                  6,416   73,554      6.0 %
   Repair buffers              8,534   59,592      4.8 %
   Clock tree cells            2,118   22,459      1.8 %
   Port and net tree buffers   1,416   10,669      0.9 %
   Ties                        1,366   9,914       0.8 %
   Antenna diodes              3       16          0.0 %
   Spares                      1,950   36,800      3.0 %
   Total                       71,260  1,235,058   100 %
   Without spares              69,310  1,198,259
   ==========================  ======  ==========  =====

By unit, ``u_locator`` holds 420,685 um2, ``u_warp`` 211,699, ``u_tile_cache`` 121,694, ``u_sampler``
116,448, ``u_calib_store`` 111,235, ``u_value_ring`` 82,299 and ``u_sensor_ring`` 69,932; the register
block, register port and BIST engine together 44,341. The memory units hold 82 % of the hold cells
(``u_calib_store`` 2,069, ``u_value_ring`` 1,572, ``u_tile_cache`` 998, ``u_sensor_ring`` 650). No scan
flop has ``Q_N`` connected (0 of 9,430, spares included). 1,364 of the 1,366 tie cells each drive one
memory pin.

The synthesized netlist holds 52,812 cells and 9,170 flops. By the outline rule's count (specification,
section 11.1) it comes to 1,050,574 um2 with every flop at ``sg13g2_sdfrbp_1``, as release 3.0's floorplan
printed, and to 1,000,660 um2 (-4.75 %) at ``sg13g2_sdfrbpq_1``.

1.2 Arithmetic
--------------

Synthesis built 40 operators whole, planned at 188,149 um2, and reported every one of them in its small
form. Mapped alone, the RTL's 623 operators take 295,446 um2 when built for area and 300,285 um2 at the core
clock, 1.6 % apart. The multipliers are 39 of them with 186,135 um2, the largest the warp source's 24 x 9
and 24 x 8 products (7,935 and 6,561 um2) and the locator edges' eight 11 x 15 products (6,165 um2 each).
Synthesis at a higher effort gave 0.15 % less area on the whole netlist with 0.04 ns of estimated slack
left. The arithmetic is therefore already mapped for area, and no arithmetic lever was taken.

1.3 Hold cells
--------------

Run A4 followed each hold cell forward to the endpoint that it pads, counting the delay cells and the hold
repair's buffers (6,506 cells of 74,996 um2, the 6,416 named cells and 90 delay cells of other names). The
tightest hold check of every endpoint is at the fast corner. The table sums them by the kind of endpoint.

.. table:: Hold cells by the endpoint that they pad (run A4)

   ====================  =====  ==========  ======  =========  ===========================
   Kind                  Cells  Area (um2)  Share   Endpoints  Skew at the endpoint (ns)
   ====================  =====  ==========  ======  =========  ===========================
   Memory inputs         4,385  58,549      78.1 %  1,600      -0.094 to 0.113, mean 0.047
   Scan links            1,681  12,790      17.1 %  1,067      0.048 to 0.257, mean 0.131
   Ports                 321    2,785       3.7 %   152        0.133 to 0.152, mean 0.138
   Register to register  119    873         1.2 %   105        0.046 to 0.240, mean 0.130
   ====================  =====  ==========  ======  =========  ===========================

At the memories the cells pad the data pins (1,794 cells), the write masks (1,555), the BIST pins (485),
the addresses (483) and the enables (68). Under the constraints alone these inputs keep at least 0.197 ns
of hold at the fast corner (median 0.278 ns), against a goal of 0.050 ns: most of their cells were put in
for the flow's own extra hold uncertainty of 0.15 ns on the memories' clock pins, not for the sign-off's
checks. The scan links keep at least 0.113 ns, and their cells stand on links whose capture flop is
clocked 0.05 to 0.26 ns after the launch flop, across gated branches of the tree.

1.4 Setup by unit
-----------------

The table gives each unit's endpoints, worst setup slack and the counts below 0.6 ns and 1.05 ns, the
worst of ``func`` and ``mbist`` at the slow corner (run A4).

.. table:: Setup slack by unit, release 3.0 (run A4)

   =================  =========  ==========  ========  =========
   Unit               Endpoints  Worst (ns)  < 0.6 ns  < 1.05 ns
   =================  =========  ==========  ========  =========
   ``u_locator``      3,132      0.459       33        199
   ``u_warp``         1,309      0.589       1         23
   ``u_sampler``      973        0.630       0         8
   ``u_tile_cache``   1,403      0.646       0         196
   ``u_value_ring``   1,066      1.116       0         0
   ``u_sensor_ring``  1,039      0.888       0         120
   ``u_calib_store``  1,866      0.992       0         170
   ``u_regs``         211        1.656       0         0
   ``u_reg_port``     171        4.886       0         0
   ``u_mbist``        75         0.706       0         2
   top                93         0.731       0         1
   =================  =========  ==========  ========  =========

The endpoints that a metal-only change relies on are kept at 1.05 ns or more in release 4.0 (specification,
section 18). Run A4 lists 875 of them in ``flow/kept_endpoints.txt``: every endpoint of ``u_regs``,
``u_reg_port`` and ``u_mbist`` and every clock gate enable, state, valid, enable and handshake register of
the other units that had at least 1.05 ns in release 3.0 (the name patterns are in the file's generator,
``scripts/timing_tables.py``).

1.5 Recovery list
-----------------

The levers were chosen from these tables. The table gives each with the area that it was expected to
recover against the 1,198,259 um2 without spares.

.. table:: Recovery levers chosen from runs A3 and A4

   =====================================  ======================================  ==============  =====
   Lever                                  Basis                                   Expected (um2)  Share
   =====================================  ======================================  ==============  =====
   Q-only scan flops                      9,170 flops, ``Q_N`` open               49,990          4.2 %
   Duplicate registers                    501 flops that synthesis finds equal    33,025          2.8 %
                                          to another, each to be proven
   Constant registers                     292 flops that synthesis finds          19,248          1.6 %
                                          constant, each to be proven
   Memory clocks earlier, hold margin     4,385 cells at memory inputs            about 36,800    3.1 %
   as the goal asks, scan links           and 1,681 on scan links                 (half the hold
   reordered                                                                      cells' area)
   Arithmetic                             all whole operators already small       0               0
   =====================================  ======================================  ==============  =====

Synthesis's list of registers that it would drop without its keep policy (793 flops, 48 groups of
duplicates and 21 of constants) is its finding and not a proof. The largest groups are the calibration
store's write masks (252 flops) and write data (128), and the constant write masks of the core values ring
(128) and the tile cache (128). Each removal in release 4.0 is proven from reset (section 2). The tie cells
at memory pins (9,914 um2, one a pin) were not taken as a lever in this release.

``make release-30-record`` later rebuilt release 3.0's layout from ``16a87d8`` into ``build/release_30``
(final DEF byte for byte run K5's, 7 minutes at 6 threads), and both analyses run on it by default: run A4's
worst slacks came out within 1 ps of the sign-off's as before, and run A3's tables the same but for the
arithmetic estimate, which maps the working RTL's operators (299,441 um2 with release 4.0's RTL against
300,286).

2. Registers removed and their proofs (run Y1)
==============================================

The RTL changes removed 772 of release 3.0's 9,170 flops, group by group from the list of section 1.5,
each named in its commit by the analysis line that justified it. Synthesis's list held 793 flops. Of the
rest, 17 locator bits depend on the ``TRIANGLES`` build and were left, two value ring bits are equal only
because of what the locator sends (no proof at the value ring's own ports can show it), and two warp bits
are read by name by a unit bench and the virus activity script. Four groups of the list (the tile cache's
``newer_than``, the locator's ``walk_step`` and divider quotients, the warp's low offset bits) were no
flops of release 3.0's netlist, which synthesis had already swept.

Run Y1 (``make register-proofs`` at commit ``acb557f``, the RTL freeze) proved each changed unit against
release 3.0's unit from its reset over every input sequence, with the memories compared at their pins. The
table gives each proof.

.. table:: Register proofs of run Y1

   =================  =======  ============  ==========  ===========  ==========
   Unit               Outputs  Memory pins   Flops, 3.0  Flops, 4.0   Time (s)
   =================  =======  ============  ==========  ===========  ==========
   ``u_calib_store``  295      1,136         983         595          2
   ``u_tile_cache``   141      616           1,049       892          3
   ``u_value_ring``   147      624           705         562          2
   ``u_locator``      167      0             3,082       3,019        32
   ``u_sensor_ring``  131      1,248         634         615          1
   ``u_warp``         63       0             1,291       1,287        7
   ``u_sampler``      81       0             962         960          5
   =================  =======  ============  ==========  ===========  ==========

Every proof ended with a checked certificate. The claim is that every run of release 4.0's unit from the
reset is a run of release 3.0's unit from the same reset and some power-up state (specification, section
18.2): the stricter claim from any power-up of both fails on the first change, since release 3.0's write
mask register shows its power-up value at ``A_BM`` until its first load. ``make register-proofs-test``
cuts the tile cache's output row counter to 9 bits and its proof fails at frame 1,116, as it must. Two
further faults tried by hand (the calibration mask halves swapped, a wrong write pin) failed at ``A_BM[63]``
in frame 4 and at ``A_WEN`` in frame 2; they are not kept as tests.

On the same commit the unit benches pass (the tile-hit path reads 15 cycles), the locked bench passes
through the sign-off command (frame 2,450,463 cycles), and the lockstep comparison with release 3.0's RTL
(``make lockstep``) finds 0 mismatches in 12 runs and 7.97 M core cycles, with the 31 ``ID`` reads the one
exception; ``make lockstep-test`` fails on its planted output gate. Synthesis gives 51,825 cells and 8,398
flops, against 52,622 and 9,170 for release 3.0's RTL on the same machine.

3. Layouts
==========

Three layouts tried the layout changes one at a time on release 3.0's netlist before they were merged.
Run O1 put release 3.0's netlist, with Q-only scan flops, into the derived outline (die 2,682.72 x
1,916.46 um) with the new spare rule: it routed with no marker, 93 islands took 2.00 % of the final cells
with every row site in reach, and the sign-off's slack check read +0.409 ns setup and +0.118 ns hold. One
variant of it, with islands that could overlap, ended global routing one track over at (576, 1205) um
above calibration bank 2, the layout's tightest spot in every run. Run T1 added the memory clock schedule
and the chain order by clock net on release 3.0's outline: hold cells fell from 3,576 to 403 after the
tree and from 6,416 to 1,449 at the end, links sharing a clock net rose from 3,506 to 8,007 of 9,428, no
lockup latch was needed, and the sign-off's slack check read +0.431 and +0.118 ns. Run D1 took release
3.0's RTL through the routed repair stage that holds the kept endpoints' cones: the kept endpoints' worst
slack went from 0.811 ns before the stage to 1.142 ns after it, where release 3.0's stage would have
resized 319 cells of those cones.

On the frozen netlist and outline, run L0a stopped at placement: four bins of rows beside the inner tiers'
middle, in the west gap and east of the inner tiers, were reached by one or two island sites each, and
islands chosen nearby for their gain had covered those sites. The spare site script now gives such bins
their island first (91 islands). Run L0b stopped in the tree stage, where placement's repair had resized
the pixel clock mux to ``sg13g2_mux2_1``, which the memory clock step did not expect; it now takes the mux
at any drive. Run L1 (commit ``ef7c0da``) then ran to GDS in about 9 minutes at 8 threads.

.. table:: Release 3.0 (run K5) against release 4.0's first layout (run L1)

   ======================================  ====================  ====================
   Figure                                  Release 3.0, K5       Release 4.0, L1
   ======================================  ====================  ====================
   Die (um)                                2,705.76 x 1,950.48   2,682.72 x 1,882.44
   Synthesized area, outline count (um2)   1,050,574             949,958 (-9.58 %)
   Placed cells, with spares               71,260                64,975
   Placed cells, without spares            69,310                63,610
   Cell area with spares (um2)             1,235,058             1,067,470
   Cell area without spares (um2)          1,198,259             1,042,694 (-12.98 %)
   Flops                                   9,170                 8,398
   Hold cells (area, um2)                  6,416 (73,554)        869 (8,735)
   Lockup latches                          -                     0
   Spare islands, share of placed cells    130, 2.74 %           91, 2.10 %
   Cells out of an island's reach          4                     0
   Global route usage, overflow            -, 0                  18.92 %, 0
   Router markers                          0                     0
   ======================================  ====================  ====================

After the tree the memory clock pins of each port differ by at most 10 ps (the sensor ring's port A; 0 on
the single-clock ports), and the stage's hold was +0.046 ns at the fast corner before routing. Of the
8,572 scan links, 3,325 shared a clock net as placed and 7,234 after the chains were ordered by clock net;
two links fell short of the hold margin before repair and none needed a latch. The flow's final timing
read +0.384 ns setup and +0.117 ns hold, against the sign-off's +0.386 and +0.117 ns (run S40).

``make check-kept-slack`` on L1 found 829 of the 875 kept endpoints (46 belonged to removed registers),
the worst at 1.114 ns. The table gives each unit's endpoints below 0.6 and 1.05 ns, worst of ``func`` and
``mbist`` at the slow corner, against release 3.0's (run A4). The memory units gain most, since their reads
start earlier.

.. table:: Setup counts by unit, release 3.0 (run A4) against release 4.0 (run L1)

   =================  ===============  ===============  ===============
   Unit               Worst, L1 (ns)   < 0.6 ns         < 1.05 ns
   =================  ===============  ===============  ===============
   ``u_locator``      0.443            33 to 19         199 to 239
   ``u_warp``         0.514            1 to 1           23 to 41
   ``u_sampler``      0.498            0 to 2           8 to 12
   ``u_tile_cache``   0.827            0 to 0           196 to 94
   ``u_value_ring``   1.178            0 to 0           0 to 0
   ``u_sensor_ring``  0.832            0 to 0           120 to 1
   ``u_calib_store``  1.225            0 to 0           170 to 0
   ``u_regs``         1.591            0 to 0           0 to 0
   ``u_reg_port``     4.743            0 to 0           0 to 0
   ``u_mbist``        1.114            0 to 0           2 to 0
   top                0.610            0 to 0           1 to 4
   =================  ===============  ===============  ===============

The locator, warp and sampler have more endpoints below 1.05 ns than in release 3.0, none of them kept
endpoints. Their datapaths are release 3.0's; the cause was not traced path by path, and the longer wires
of the denser layout (5.72 mm of signal wire against 5.04 mm) are the likely one.

4. Sign-off of the first pass (runs S40, S41 and I1)
====================================================

Run S40 ran the whole sign-off (``signoff run signoff/dewarp.toml``, 19 minutes) on L1's layout before the
pending rows were written, and ended SIGNOFF FAIL with 28 checks passed and three failed:

::

   ERROR ir           0 of 2 items passed, 506 s
           error drop/VDD: power.sources: ['TopMetal1', 435.96, 1927.8] lies on no wire of VDD
   ERROR goals        7 of 8 items passed, 0 s
           error ir_drop_pct: this run measured no figure ir_drop_pct
   FAIL  record       13 of 19 items passed, 0 s
           fail cell_area_um2: 1.0675e+06, recorded as 1.2351e+06 (within 2.47e+04)
           fail die_area_um2: 5.0501e+06, recorded as 5.2775e+06 (within 1.06e+05)
           fail instance_power_mw: 61.954, recorded as 64.248 (within 1.28)
   SIGNOFF FAIL dewarp (not signed off): 28 passed; failed: ir, goals, record

The locked taps are release 3.0's, whose north taps stand at y = 1,927.80 um, above release 4.0's die; the
drop goal has no figure without the ir check; and the record holds release 3.0's figures, which release
4.0 moves by design (wire length 5.72 mm against 5.04 mm and 81,234 timed endpoints against 88,042 also
leave the 2 % band). The three are listed in ``signoff/pending`` with these causes. Every other check
passed: slack (+0.386 ns setup in ``func`` and ``mbist`` at slow, +0.117 ns hold at fast), clocks,
electrical, equivalence, rtl (528 of 28,864 compare points on 20,000 random cycles), structure, crossings,
gate-level bench and self-test, coverage (98.72 % lines, 97.85 % branches), mutants (86.7 %), routing, DRC
and LVS (the kit's memories as black boxes), power and faults (5 of 5). The power workload reads 122.91 mW
with the memory additions of release 3.0 (60.96 mW), so the instances' own power is 61.95 mW against
release 3.0's 64.25 mW.

Run S41 ran the whole sign-off again on the same layout once the pending rows stood (commit ``1386e74``,
whose layout scripts, RTL and constraints are ``ef7c0da``'s, 16 minutes) and ended with the same figures:

::

   OPEN  ir           0 of 2 items passed, 474 s
   OPEN  goals        7 of 8 items passed, 0 s
   OPEN  record       13 of 19 items passed, 0 s
   SIGNOFF OPEN dewarp (not signed off): 28 passed; open: ir, goals, record

Run I1 ran the power and ir checks alone (``--only power,ir``) with a scratch configuration in ``build/``
whose limits are the locked ones with the twelve taps of the new die (specification, section 18.3). Its
drop is a preview, never sign-off: 0.546 % (6.55 mV) on the worse rail at 122.91 mW, against release
3.0's 0.542 % at 125.21 mW on its larger die. Hot spots and the pin-side clock density were not measured.

At ``16a87d8`` (release 3.0), ``signoff run --only lock,design,bench`` fails the lock item on
``tb/dewarp_tb.sv`` alone, since the lock holds release 4.0's bench, and passes design and bench (run
Z1). Its whole sign-off was not run again.

After S40, ``make checks`` passed on L1 (scan flush of the placed netlist, four-state on the RTL and the
final netlist, self-test with stuck cells on the RTL and the final netlist, crossing count, memory power,
trunk and chain checks), as did ``make check-spares-final``, ``make check-kept-slack``, the scan flush of
the final netlist (eight chains of 1,072 and 1,073 flops intact, ``make scan-flush
SCAN_NETLIST=build/flow/6_final.v``) and ``make equivalence`` on the final netlist (both jobs: 8,569
flip-flops and latches paired with 29,398 compare points, and 4,204 points at the outputs and memory pins). Not run in this
part: the frame power, the hand-off views and their check, the survivor mutants, the release bars and
``make signoff`` from a clean checkout.

5. Pictures
===========

``layout_4_0_first_pass.png`` is the routed layout of run L1 with a red cross at each of its 91 spare
islands (``make spares-picture``). North is up, and every memory is labelled by its unit and bank.

6. Repairs of release 3.0's faults and the second layout (runs Z2, J1, L2 to L11, S42, S44, S45)
=================================================================================================

6.1 Faults and their runs
-------------------------

Five faults of the RTL on legal input were repaired after the freeze, each in a commit of its own
(Dewarper Specification, section 18.7; Design Review, cases Q6 to Q10). Run Z2 (``signoff run --only
lock,design,bench`` on ``f98bc01``) passed the twelve runs before any change, with the frame time of
2,450,463 cycles. The four new runs of the testbench stand as an extra bench (``make bench-extra``), since
design.json holds its twelve runs. On the RTL before the repairs each fails:

::

   zoom         ERROR frame 0 row 0 CRC 0fc518e4, expected e5df7781; STATUS reads 00000c02 (span_error)
   acknowledge  ERROR reg_ack high for 13 cycles after the core reset with the acknowledged reg_req still
                high; address 000d reads 3fffffff, expected 00000000
   late_window  ERROR frame 0 sent 6097 pixels with no pixel received; frame 1 row 0 CRC f815b5b2,
                expected f32d5c10
   bist_lines   ERROR STATUS reads 00000e00 during the self-test; every compared row CRC c71c0011;
                STATUS reads 00000504 (frame_error)

On the repaired RTL all four pass (zoom 3 s, acknowledge under 1 s, late_window 48 s and bist_lines 3 s
of wall time). A first version of the register port's flag, taken from ``reg_ack`` a cycle after it rose,
still failed run acknowledge, whose master samples ``reg_ack`` on the falling edge of ``clk_reg``; the
flag is now set with ``reg_ack``. The fifth fault, reset assertions between clock edges, shows in no
zero-delay simulation. Its repaired structure stands in the netlist that the sign-off's equivalence and
rtl checks compare with the RTL, and the lockstep comparison shows the repair adds no cycle.

.. table:: Bench figures before and after the repairs

   ===============================  ==============  ===============
   Figure                           Before (Z2)     After (S44)    
   ===============================  ==============  ===============
   Reference frame time (cycles)    2,450,463       2,450,463
   Tile-hit path (cycles)           15              15
   Bench runs passing               12 of 12        9 of 12
   Extra bench runs passing         0 of 4          4 of 4
   ===============================  ==============  ===============

Three of the twelve runs fail after the repairs, and they stay as they were. Their checks expect the
behaviour that two repairs remove: runs span and windows expect span_error on row 0 of the one-row-beyond
and bottom-right maps and that row's CRC in the locked cases ``bench_beyond_color_crc.hex`` and
``bench_bottom_right_color_crc.hex``, both made by a held span that starts at lattice row 0, and run
assertion expects a read acknowledged before a core reset to be performed again. The reference model under
the repaired rule gives the RTL's row-0 CRCs exactly (027a665b and 461ee31c), and changes no other row of
any case. ``signoff/pending`` lists the three runs and the checks that repeat them (gatesim, coverage and
mutants), which therefore give no coverage figure and draw no mutant. Coverage and the mutant score of this
RTL are not measured.

6.2 Lockstep against release 3.0 (run J1)
-----------------------------------------

``make lockstep`` compares every port with release 3.0's RTL in every cycle of the twelve runs. Nine runs
show no mismatch. Three differ from the first cycle of a repaired case on, and only from there, as
``tests/cases/lockstep_repaired.txt`` requires to the nanosecond:

.. table:: Runs that reach a repaired case

   ==========  ==================  =========  ===========================================================
   Run         First mismatch      Port       Case
   ==========  ==================  =========  ===========================================================
   assertion   580,110.128 ns      reg_ack    the read held over a core reset is not acknowledged again
   span        2,662,910.146 ns    out_valid  first pixel of the one-row-beyond map, whose first fill now
                                              waits for lattice row 26
   windows     1,295,881.496 ns    out_valid  the same for the bottom-right map
   ==========  ==================  =========  ===========================================================

``make lockstep-test`` fails, as it must, on the wrong output gate and on a table one core cycle off. An
earlier version of the register port took ``request_in`` under the register reset alone, which moved a
request raised at the end of a core reset one ``clk_reg`` cycle earlier than release 3.0 in runs resets,
registers and bist_status; ``request_in`` kept its reset, and those runs show no mismatch.

6.3 Layouts
-----------

Every layout is a new run of the flow on the frozen outline (``make flow THREADS=8``).

.. table:: Layouts of the repaired RTL

   =====  ==================================================  ==============================================
   Run    Change                                              Result
   =====  ==================================================  ==============================================
   L2     repaired RTL                                        global route 58 tracks over in the west gap
                                                              (x 0 to 150 um, y 800 to 1,150 um)
   L3     a tie cell for each band                            west gap 426 nets (68.3 %), east 195 (52.1 %);
                                                              tree stage: sensor ring port A pairs 35 to 40 ps
   L4     port A's functional pins on a clone of the mux      pairs 25 to 31 ps, now the other way
   L5     the test copy's select from the mux's select        the same 31 ps
   L6     arrivals printed along a failing pair               the copies' outputs 21 ps apart
   L7     a clock buffer after each copy                      pairs at most 19 ps; global route 2 tracks
                                                              over at x = 634 um above calib bank 2
   L8     density 45 % in that spot                           pairs 21 ps: the test copy's unselected arc
   L9     test copy's select and other input tied             pairs at most 5 ps; 1 Metal1 track over at
                                                              x = 457 um above calib bank 2
   L10    density 55 % along bank 2's whole pin edge          no overflow (18.7 %), 0 router markers; whole
                                                              sign-off S42
   L11    a clock buffer at the ``clk_pix`` port              no overflow, 0 router markers; whole sign-off
                                                              S44
   =====  ==================================================  ==============================================

L2's overflow came from the constant pins of the whole block, every unreset flop's ``RESET_B`` among them,
which synthesis ties to one cell in band B: placement's buffers of that net crossed the seam, 115 of them
through the west gap, where the crossing count read 533 nets (85.4 %) against 419 on L1. The tree stage's
pin pairs of the sensor ring's port A differ in the scan modes when the two muxes that feed them see
different loads or arcs: the pixel tree's root on the mux (L3), the group buffers straight on the copies
(L4 to L6), and clk_core on both data inputs of the test copy, whose unselected arc the timer also takes
(L8). The hot spot above calibration bank 2's pins was the tightest area of the last global route in every
layout of this outline (121 to 124 % of what detailed routing can fill in L1, L2 and L7).

6.4 Sign-off (runs S42, S44 and S45)
------------------------------------

The lock now holds release 4.0's die and its twelve taps, so the ir item and its goal run, and the pending
rows of the first part went. Run S42 (whole sign-off of L10 with ``--record``) passed 24 checks and the drop,
and failed on two items besides the listed ones: the electrical check found ``clk_pix`` driving the pixel
clock mux and its new clone with no buffer between (L11 adds one), and the four-state fault's patch no
longer applied to the repaired sensor ring (it now removes the write pointer's reset from both branches,
and the four-state run still names the register unknown). Run S44 on L11, at ``4f141de``, recorded the
figures:

::

   OPEN  bench        14 of 17 items passed
   OPEN  coverage     1 of 2 items passed      (stops at run windows)
   OPEN  mutants      0 of 1 items passed      (with no mutant on, run windows does not pass)
   OPEN  gatesim      18 of 24 items passed    (span, windows, assertion on both netlists)
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF OPEN dewarp (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

.. table:: Figures of the first pass and of the repaired layout

   ================================  ===============  ===============
   Figure                            L1 (S40)         L11 (S44)
   ================================  ===============  ===============
   Setup, slow corner (ns)           +0.386           +0.449
   Hold, fast corner (ns)            +0.117           +0.116
   Static drop, worse rail           0.546 % (I1)     0.529 % (6.34 mV)
   Power, power workload (mW)        122.91           122.67
   Instances' own power (mW)         61.95            61.71
   Cell area with spares (um2)       1,067,470        1,075,584
   Synthesized cells                 -                52,113
   Registers                         8,398            8,427
   Wire length (mm)                  5.72             5.48
   Clock skew figure (ns)            0.768            0.815
   ================================  ===============  ===============

The repaired RTL has 29 more registers (the first-row scan, the served-request flag and its copy of
``reg_req``, and two synchronizers of the resets), and L11 has 8,114 um2 more cell area than L1. On L11,
``make checks views clock-report``, ``make check-spares-final`` (91 islands, 2.09 %, farthest row site 194.6
um) and ``make check-kept-slack`` (829 of 875 present, worst 1.124 ns) pass. Run S45 is ``make signoff
THREADS=8`` on a fresh clone of ``a54a8ed`` with an empty ``build/``. It rebuilt L11's final DEF and netlist
byte for byte, and passed the views, the project's checks, the clock report, the lockstep comparison (12
runs) and the survivor mutants (9 of 9 caught). The frame power then stopped: the timer's VCD reader ends on
the bench's real and event variables (``Error: stoll``), and the power table knew neither the mux copies and
tie of the sensor ring's port A clocks nor band A's tie cell. With both scripts mended at ``af138cb`` (the
VCD without those variables, and the copies as clock tree cells) the frame power passed, 71.61 mW for the
reference frame's window at the typical corner (release 3.0: 74.03 mW), and the rest of the recipe ran in
the same checkout: the whole sign-off run, SIGNOFF OPEN with 27 checks passed (record included) and bench,
coverage, mutants and gatesim open, and the views check, which failed on one of its ten items: timed with
the views' netlist, SPEF and SDC at the fast corner, hold came out 0.023 ns below the sign-off's and setup
0.012 ns above it (tolerance 0.010 ns). The abstract, the corner models and the slow and typical netlist
timing pass. The cause was not traced, and the item stands in ``signoff/pending``.

7. The served-request flag, the bench runs of the repairs and the third layout (runs Z3, B4, J2, V9, L12, L13, S46 to S49)
==========================================================================================================================

7.1 A request whose acknowledge the master has not seen
-------------------------------------------------------

The register port's served-request flag was set by the condition that raises ``reg_ack``, at the same
``clk_reg`` edge, so it marked a request as served one cycle before the master samples ``reg_ack``. A core
reset asserted within that cycle drops ``reg_ack`` at once, the master keeps ``reg_req`` and the bus, and
the flag then held the request off for ever. The flag is now set at a rising edge at which ``reg_ack`` is
high (``37f7f8c``). The new run ``unseen_acknowledge`` asserts ``rst_core_n`` 1, 5, 10, 15 and 18 ns after
the edge at which ``reg_ack`` rises, for a write of ``LENS_CU`` and a read of ``ID``. Run Z3 ran it with
the new testbench on the RTL before and after the change:

::

   before  ERROR write of LENS_CU, core reset 1 ns after reg_ack: no reg_ack after the core reset
           (10 of 10 cases)
   after   unseen_acknowledge    0 s  PASS

The master of run ``acknowledge`` now samples ``reg_ack`` at the rising edge of ``clk_reg``, as the port
timing allows, and its cases pass unchanged. Sampled at the falling edge, as before, its master took the
acknowledge half a cycle before the flag was set and saw its next request performed. ``make unit-ctl``
passes (205 checks).

7.2 Bench runs that checked removed behaviour (runs B4 and J2)
---------------------------------------------------------------

The lock now holds ``bench_beyond_color_crc.hex`` and ``bench_bottom_right_color_crc.hex`` under the
repaired span rule (row 0 027a665b and 461ee31c). Runs span, windows and assertion changed only where they
asserted the removed behaviour (``2c7d4b9``):

.. table:: Changed runs and cases

   =============================  ==========================================================================
   Item                           Change
   =============================  ==========================================================================
   run span                       the one-row-beyond map sets no sticky flag; a fold-back map (``cu``, ``cv``
                                  32,640, ``k0`` 6,000,000, ``k1`` -8,388,608, ``k2`` 0) sets span_error
                                  alone, its rows 0 to 7 compared, and the clear of span_error moves to it
   run windows                    no sticky flag after frame 0 of the bottom-right map
   run assertion                  ``reg_ack`` stays low for 20 cycles with the acknowledged read held over
                                  the core reset; ``reg_req`` then falls for a cycle before the next read
   ``make_bench_cases.py``        checks of row 0 follow the repaired rule; the fold-back case joins the
                                  color cases
   generated cases                ``bench_beyond_crc.hex`` row 0 027a665b, ``bench_bottom_right_crc.hex``
                                  row 0 fd05513f, new ``bench_fold_back_color_crc.hex``; every other
                                  generated file unchanged
   =============================  ==========================================================================

In the reference model the fold-back map's rows 0 to 7 each read lattice rows 0 to 34 from a span based at
row 0, with 492 to 596 pixels in the border color, and 795 rows of the frame have a span error. Run B4
(``signoff run --only bench`` on ``41685f5``) passed 17 of 17 items in 226 s of runs, and ``make
bench-extra`` its five runs. The first whole sign-off on the new runs (S46, below) failed gatesim on run
span: from random starts both netlists read ``STATUS 0x0c0a`` on the fold-back map, step_error beside
span_error. The run had loaded calibration rows 0 to 31, and the map's walks cross rows 32 and up, whose
power-up content ended a walk at the step limit. The RTL run starts its memories at zero. The RTL testbench
with every variable random at power-up (Verilator ``+verilator+rand+reset+2``, seeds 1 and 2) failed in the
same way, and passes once the run loads rows 32 to 63 before the map (``1490929``). A third seed of that
probe stopped in the run's first case, on the random start of every variable of the testbench as well,
where the sign-off's netlist runs pass; it was not traced further.

Run J2 (``make lockstep`` on the new runs) found the three runs' first differences from release 3.0 exactly
where ``tests/cases/lockstep_repaired.txt`` puts them (assertion 580,110.128 ns, windows 1,295,881.496 ns,
span 2,662,910.146 ns), and no mismatch in the other nine runs.

7.3 Hand-off constraints by corner (run V9)
-------------------------------------------

In S45 the views check timed hold at the fast corner 0.023 ns below the sign-off, from ``pix_data[15]``
to the sensor ring's data register, and setup 0.012 ns above it. Each port budget counts from the register
nearest its clock's mean register arrival. The sign-off reads the constraints afresh at each corner and
picks that corner's register, while each mode's hand-off SDC had been written once with all three corners
loaded and named one register for every corner. On L11 no register lay near the mean at all three:
``u_pix_reset_sync.first_stage`` lies 17.2 ps before the mean at the fast corner, where the sign-off names a
register 7.5 ps after it. With only that reference swapped for the sign-off's, the fast netlist read hold
+0.116 ns, equal to the sign-off. With several corners loaded, the layout tool also gave the fast corner's
clocks slow-corner delays.

Each mode's SDC is now written once for each corner (``dewarp_MODE_CORNER.sdc``), in a session with that
corner and its hand-off SPEF alone. A session of the place-and-route tool is not enough: its search for the
nearest register reads its own arrival reports and named ``u_sensor_ring.g_bank[0].u_bank.write_a_q`` at
the fast corner, 20 ps from the sign-off's register. The SDC step runs in OpenROAD, whose search names all
24 of the sign-off's reference registers (4 modes at 3 corners). Run V9 rebuilt the views of L11 from S45's
routed database and passed ``make views-check``: all twelve netlist pairs equal the sign-off's worst setup
and hold to the picosecond, and the three models lie 9 to 10 ps below the flat figures. ``make
views-check-test`` still fails on each of its bad cases.

7.4 Layouts L12 and L13
-----------------------

The RTL of ``37f7f8c`` went through the flow on the frozen outline (``make flow THREADS=8``). L12 routed
with no overflow and no router marker, but the routed repair left one kept endpoint below 1.05 ns, the
enable of value ring bank 3's write clock gate at 0.798 ns (release 3.0: 3.611 ns):

::

   u_mbist.bist_enable[2]/Q  0.615   three hold buffers  0.573   _1334_ inv_1  0.663
   _1335_ inv_1 (0.211 pF, slew 1.13 ns)  1.280   a21oi_1  1.377   nand3b_1  1.094   inv_1  0.795
   GATE of u_value_ring.g_bank[3].u_bank.u_write_gate   slack 0.798 ns

The repair stage gives a kept register's clock pin the bound as setup uncertainty, so that the setup repair
lifts it, but left clock gates out. Set on a gate's clock pin, the uncertainty reaches the registers behind
the gate as well (in a scratch session, 1.0 ns more moved the gate's slack by 1.0 ns and its 30 registers'
worst from 2.849 to 1.849 ns). A kept gate now takes it only while below its bound (``d4b9343``), which
repairs its registers to the bound too. L13 reran the flow from the repair stage:

.. table:: Layouts of the third pass

   ============================  ===============  ===============  ===============
   Figure                        L11              L12              L13
   ============================  ===============  ===============  ===============
   Outline count (um2)           952,344          950,883          950,883
   Global route usage, overflow  18.7 %, 0        18.5 %, 0        18.5 %, 0
   Router markers                0                0                0
   Routed setup, slow (ns)       +0.448           +0.397           +0.396
   Routed hold, fast (ns)        +0.094           +0.108           +0.108
   Kept endpoints, worst (ns)    1.124            0.798            1.148
   Spare islands, share          91, 2.09 %       94, 2.15 %       94, 2.15 %
   Crossing count, west / east   426 / 195        419 / 200        419 / 200
   ============================  ===============  ===============  ===============

The routed slacks are the flow's own. Layout L13 is commit ``d4b9343``'s flow on ``37f7f8c``'s RTL, and later
commits change neither. On L13, ``make checks clock-report``, ``make check-kept-slack`` (829 of 875 present,
worst 1.148 ns) and ``make check-spares-final`` (farthest row site 194.6 um) pass.

7.5 Sign-off (runs S46 to S49) and the views (run V10)
------------------------------------------------------

With the bench runs passing, ``signoff/pending`` was emptied of every row. Run S46 (whole sign-off of L13
on ``41685f5``) failed gatesim on run span (section 7.2) and was stopped after its decks had passed. Run S47
(``--record`` on ``1490929``) is the first sign-off of release 4.0 with nothing open:

::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed     (lines 98.9 %, branches 98.1 %)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed     (all 86.7 %, control 75.0 %)
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS dewarp: 30 passed; not applicable: frozen, rebuilt, levels, record

The mutant draw holds the nine survivors of release 3.0's draw, now numbered 6, 14, 16, 26, 94, 98, 102,
105 and 107 (``tests/mutants`` keeps release 3.0's numbers 93, 101, 104 and 106 for the last four in its
file names), and ``make survivor-mutants`` catches each by a unit bench check. ``make views-check`` on
S47's report (run V10) passed: the abstract, the three models (9 to 10 ps below the flat figures) and all
twelve netlist pairs, each equal to the sign-off's worst setup and hold to the picosecond.

.. table:: Figures of L11 and of L13

   ================================  ===============  ===============
   Figure                            L11 (S44)        L13 (S47)
   ================================  ===============  ===============
   Setup, slow corner (ns)           +0.449           +0.396
   Hold, fast corner (ns)            +0.116           +0.107
   Static drop, ``VDD``              0.529 %          0.550 % (6.60 mV)
   Static drop, ``VSS``              0.521 %          0.519 %
   Power, power workload (mW)        122.67           122.38
   Instances' own power (mW)         61.71            61.42
   Cell area with spares (um2)       1,075,584        1,074,381
   Placed cells                      65,300           65,485
   Synthesized cells                 52,113           51,899
   Wire length (mm)                  5.48             5.44
   Clock skew figure (ns)            0.815            0.599
   Coverage, lines and branches      not measured     98.9 %, 98.1 %
   Mutants, all and control          not measured     86.7 %, 75.0 %
   ================================  ===============  ===============

Run S48 is ``make signoff THREADS=8`` on a fresh clone with an empty ``build/``. It cloned the tree of
``1490929`` under its earlier id ``8ea001f``, before a commit message was reworded. It rebuilt L13's final
DEF and netlist byte for byte, passed the views, the project's checks, the clock report, the lockstep
comparison (12 runs, as J2) and the survivor mutants (9 of 9), and read 71.31 mW for the reference frame's
window at the typical corner (L11: 71.61 mW). Its whole sign-off run ended SIGNOFF PASS with 31 checks,
the record 19 of 19 against S44's row, and its views check passed on every item. ``make signoff`` exited 0
in 105 min, beside other runs. Run S49, ``signoff run signoff/dewarp.toml --release`` on L13 at ``4b83b57``
(the code of ``1490929``), ended SIGNOFF PASS with 31 checks, the record 19 of 19 against S47's row, and
the seven faults planted and caught. CI (``.ci/run`` with an empty HOME on a fresh clone of ``4b83b57``)
passed in 34 min 13 s beside S49, 21.5 min of it in the mutant check.
