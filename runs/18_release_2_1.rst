.. ======================================================================
.. 18_release_2_1.rst
.. Release 2.1: BIST start status through spare cells, runs F1 to S35
.. ======================================================================

=====================================================================
Release 2.1: BIST start status, a metal-only change through spares
=====================================================================

Release 2.1 adds ``STATUS.bist_ignored``, ``STATUS.window_busy`` and the identifier 0x4457_0002 to
release 2.0 by connecting spare cells on its routed layout (Dewarper Specification, section 16). The runs
below were made on this machine at eight threads (four for the proofs and the GDS comparison) on release
2.0's layout of run N9, rebuilt unchanged from commit ``131d869``.

1. Timing screen
================

Before any island was chosen, every endpoint that the patch lengthens and every other endpoint of each
net that it taps was looked up in release 2.0's sign-off reports (worst setup over the four modes at the
slow corner, ``timing/*/slow_1p08V_125C/sta.tsv`` of run S27). Every one has more than the 1.05 ns asked
for (the target of +0.450 ns plus a spare gate's 0.6 ns).

.. table:: Worst setup slack behind each tapped net, release 2.0

   ================================  ================================  ========  ===================================
   Tapped net                        Function                          Slack     Worst endpoint behind it
   ================================  ================================  ========  ===================================
   ``u_regs._0242_``                 CONTROL write                     4.475     ``u_regs.cache_off``
   ``u_reg_port._002_``              write data bit 1                  2.783     ``u_calib_store.register_data[1]``
   ``u_regs._0245_``                 next state of ``bist_start``      4.374     ``u_regs.bist_start``
   ``u_regs._0121_``                 no STATUS write                   3.433     ``u_regs.sticky[0]``
   ``_0788_``                        write data bit 4                  2.725     ``u_calib_store.register_data[4]``
   ``u_regs._0131_``                 register access, no calibration   1.605     ``u_regs.response_read_data[4]``
   ``u_regs._0120_``                 index 2                           2.960     ``u_regs.response_read_data[3]``
   ``u_regs._0278_``, ``_0277_``     ID select, both polarities        1.949     ``u_regs.response_read_data[20]``
   ``_0901_``                        ``window_busy``                   1.816     ``u_sampler.fetch_row[4]``
   read terms of bits 0, 1, 4, 11    rewired to the patch              1.605     ``u_regs.response_read_data[4]``
   ``spare_3_flop0_q``               the new flag, on the chain        7.376     ``u_regs.lens_cv[14]`` (SCD)
   ================================  ================================  ========  ===================================

2. Plan and early check
=======================

``eco/bist_status/plan.py`` finds the tapped nets by function, chooses island 3 (the ``clk_core`` island
nearest ``bist_start``, 60 to 80 um from the control decode) and island 78, maps the patch onto 15 of
their cells and simulates the patched cones on 8,192 random words against the change. A copy with the
bit 4 multiplexer's inputs swapped and the set term's polarity lost failed that check as it should
(``plan: the simulated patch differs from the change: bist_ignored next state, read data bit 4``).

F1, the first plan, took island 78's multiplexer for read bit 11. The route of the changed nets left two
markers that no iteration cleared:

.. code-block:: text

   violation type: Metal Spacing   srcs: net:_0901_ net:u_regs._0702_     on Layer Metal1
   violation type: Short           srcs: net:_0901_ net:u_regs._0715_     on Layer Metal2

The released net ``u_regs._0715_`` runs on Metal2 at x = 870.72 um straight over the multiplexer's
inputs, so both new inputs had to reach their pins on Metal1 side by side. Bit 11 now takes the island's
OAI21, an inverter and a NAND2 with one input on the tie, whose pins lie outside that wire.

F2 routed clean, but its final stage counted a fanout of 9 on ``u_regs._1046_/Y`` (the ID select) against
the Liberty's limit of 8, from one more load on each of read bits 0 and 1. Bit 0 now takes the select's
inverted copy (``u_regs._0277_``, one load before), and the plan fails on any tapped net above 8 loads.

F3 is the plan of release 2.1. Its patch stage reported, with estimated wires on the changed nets:

.. code-block:: text

   eco patch: 46 pins connected, 15 new nets, 19 nets unrouted, 225469 cells before and 225469 after
   stage patch slow: setup wns 0.460 tns 0.00, hold wns 0.413 tns 0.00
   stage patch fast: setup wns 3.105 tns 0.00, hold wns 0.159 tns 0.00

The worst path through a changed net had +1.24 ns of setup (``u_regs.response_read_data[11]``) and +0.18
ns of hold (the flag's scan link into ``u_regs.lens_cv[14]``). The sign-off's early check on the patched,
unrouted DEF (``make eco-early``) passed, with the used spare flop under its own name:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 64 s
   PASS  frozen       8 of 8 items passed, 114 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 19

``make eco-equivalence-patch`` proved the same netlist register by register (31,183 compare points,
9,164 flip-flops and latches, one more than release 2.0's) and at the outputs and macro pins (3,733
points). The proof's register job now leaves out only spares whose outputs reach scan inputs or nothing
(1,844 cells, 247 flop outputs tied low) and keeps the 15 used cells and the tie-high of island 78. On
release 2.0's placed and final netlists it leaves out the same 1,860 cells as before, and both jobs pass.
So the spare flop keeps its name and no cell is listed under ``except``.

3. Route
========

``eco/bist_status/eco_route.tcl`` read F3's patched DEF in a scratch session, made 74,117 held nets
special with their 1,255,149 wire and via shapes, and routed the 34 changed nets (the 15 new nets, the 14
tapped nets and the island's four tie nets, and the flag's output). Global routing found one antenna
violation and mended it by a layer change; detailed routing ended with 0 markers and no antenna
violation. ``splice.py`` took the 34 routes into the patched DEF.

.. code-block:: text

   eco route: 74117 nets held as 1255149 special shapes, 34 nets to route
   eco route: 0 markers
   splice: 34 routed nets taken into build/eco/bist_status/flow/5_2_route.def

The changed nets use Metal1 to Metal5 (14 Metal5 segments). A probe that routed the same nets with
Metal1 to Metal4 alone ended with 0 markers and no antenna violation, so Metal5 could be held as well;
that route was not taken through the sign-off, and release 2.1 changes Metal5.

4. Mask layers
==============

``make eco-gds-layers`` compared release 2.0's and 2.1's GDS layer by layer (``scripts/gds_layers.py``,
408 s): of 35 layers, Metal1 to Metal5 and Via1 to Via4 changed, and nothing else. Activ, GatPoly, Cont,
pSD, NWell, the pin and text layers, TopVia1 and TopMetal1 are the same, and every placed cell is where
it was (the placements that differ are vias of the changed nets). The XOR areas are 3.1 um2 on Metal1,
102.4 on Metal2, 601.8 on Metal3, 144.8 on Metal4 and 205.2 on Metal5. ``make gds-layers-test`` moves one
cell of release 2.0's GDS by one site and fails as expected, with Activ, GatPoly, Cont and pSD changed.

5. Sign-off
===========

F3's whole sign-off run of ``signoff/dewarp_bist_status.toml`` passed every check but ``record``, which
had no row for the new configuration yet (30 passed). S29 ran it again with ``--record`` (20 min) and
wrote the row to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 342 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34 ...
   SIGNOFF PASS dewarp_bist_status: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Release 2.1 against release 2.0

   ==============================  =====================  =====================  ===========================
   Figure                          Release 2.0 (N9)       Release 2.1 (S29)      Target of release 2.1
   ==============================  =====================  =====================  ===========================
   Setup, every mode and corner    +0.470 ns              +0.474 ns              >= +0.450 ns
   Hold, every mode and corner     +0.159 ns              +0.159 ns              >= +0.139 ns
   Frame time                      2,450,463 cycles       2,450,463 cycles       2,450,463 cycles
   Cells added, removed, moved     -                      0, 0, 0, 0 resized     none
   Power on the workload           124.7 mW               124.7 mW               recorded
   Synthesized cells               55,926                 55,964 (resynthesis)   reference only
   Coverage, lines and branches    98.68 %, 97.87 %       98.69 %, 97.87 %       release 2.0's or better
   Static drop, worse rail         0.581 % (6.97 mV)      0.581 % (6.97 mV)      <= 1.6 %
   Nets rerouted (frozen)          -                      34                     the 34 changed nets
   Mutants, all and control        93 %, 75 %             93 %, 75 %             release 2.0's or better
   ==============================  =====================  =====================  ===========================

The flow's final stage on the ECO layout read setup +0.464 ns and hold +0.159 ns at the slow and fast
corners (release 2.0: +0.460 and +0.159 ns). ``make eco-equivalence`` proved the final netlist against
the resynthesized patched RTL in both jobs, and the sign-off's ``equiv`` (6 of 6) and ``rtl`` (7 of 7,
583 points on random cycles) passed. The chains flushed on the final netlist with their release 2.0
lengths (1,174 to 1,175 flops), and ``gatesim`` ran every bench run, the new one included, on the final
netlist from three random starts and from all ones.

6. Clean checkout and CI
========================

S30 ran ``make signoff THREADS=8`` on a fresh clone of ``df5ea81`` beside the lock, with an empty
``build/``. Its release 2.0 part rebuilt release 2.0's layout (final DEF byte for byte N9's) and ended
SIGNOFF PASS with every figure of N9 (31 checks, record 18 of 18, faults 5 of 5) in 35 minutes. It then
rebuilt release 2.1's plan, patch, route, final layout, GDS and views, and the ECO's final DEF is byte for
byte F3's. ``make signoff`` then stopped with exit 2 in ``make eco-checks``: the self-test on the final
netlist reads the patched bench from ``build/eco/bist_status/src``, which nothing on that path had
written yet (in the working tree it stood from earlier stages):

.. code-block:: text

   FileNotFoundError: [Errno 2] No such file or directory: 'build/eco/bist_status/src/design.json'
   make[2]: *** [scripts/checks.mk:107: bist-fault-final] Error 1

Commit ``8b70fd0`` makes the ECO's checks and sign-off build the patched sources first. S31 ran ``make
eco-signoff THREADS=8`` on S30's checkout brought to ``8b70fd0`` (30 min): the ECO's checks, clock report,
register-by-register proof and mask layer comparison passed, its whole sign-off run ended SIGNOFF PASS
(31 checks, record within 2 % of S29, setup +0.474 ns), the views check passed against it, and make exited 0.
S30 and S31 together thus rebuild and sign off both releases from a clean checkout, though not in one
``make signoff`` call.

S32 ran ``make signoff THREADS=8`` on a fresh clone of ``03e87c0`` beside the lock, with an empty
``build/``, in one call: it exited 0 after 71 min 15 s (the machine also ran B8 and CI for part of it).
Release 2.0: final DEF byte for byte N9's, SIGNOFF PASS (31 checks, record 18 of 18, faults 5 of 5), views
check passed. Release 2.1: final DEF byte for byte F3's; scan flush, self-test with stuck cells, four-state
runs, clock report, ``make eco-equivalence`` and the mask layer comparison (9 of 35 layers changed, all
allowed) passed; SIGNOFF PASS (31 checks, record 18 of 18); views check passed:

.. code-block:: text

   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels
   gds layers: 35 layers, 9 changed, 9 of them allowed; read 5 s, XOR 96 s, all 226 s, 8 threads
   SIGNOFF PASS dewarp_bist_status: 31 passed; not applicable: rebuilt, levels, faults
   exit 0

S32's checkout predates the register block's unit bench (section 7), so its ECO checks ran without it and
its ECO configuration had no fault.

S33 ran ``make signoff THREADS=8`` the same way on a fresh clone of ``fbedaf4``, which has the unit bench
and the ECO configuration's fault: it exited 0 after 70 min 4 s, with both final DEFs byte for byte S32's
(so N9's and F3's), the unit bench on the patched copy passing (``ctl: 189 passed, 0 failed``) and the
planted mutant caught:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 134 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels
   gds layers: 35 layers, 9 changed, 9 of them allowed; read 6 s, XOR 97 s, all 242 s, 8 threads
   PASS  faults       1 of 1 items passed, 32 s
   SIGNOFF PASS dewarp_bist_status: 32 passed; not applicable: rebuilt, levels
   exit 0

On the same checkout, S34 (``signoff run signoff/dewarp.toml --release``, 18 min) and S35 (``signoff run
signoff/dewarp_bist_status.toml --release``, 19 min) passed the release bars:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 130 s
   SIGNOFF PASS dewarp: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       1 of 1 items passed, 32 s
   SIGNOFF PASS dewarp_bist_status: 32 passed; not applicable: rebuilt, levels

Every recorded figure of S33 to S35 equals, to the digits printed, the configuration's row in
``runs/signoff.csv`` (setup +0.4743 ns, hold +0.15874 ns, 124.69 mW for release 2.1).

``.ci/run`` passed on a fresh clone of ``ac38b4e`` with an empty HOME in 16 min 5 s, on a machine that was
also running S30. Its test step now runs the patched design and bench of release 2.1 as well (``design``
and ``bench`` of ``signoff/dewarp_bist_status.toml``: 12 runs pass). It passed again on a fresh clone of
``513f4ea`` with an empty HOME in 14 min 48 s (the machine also running S32), with the unit bench on the
patched copy (``ctl: 189 passed, 0 failed``).

7. Hand-made mutants and the register block's unit bench
========================================================

Run B8 ran ``make eco-hand-mutants THREADS=6`` on the sources of the commit that brings
``eco/bist_status/unit.patch`` (14 min). Before it, two of the 26 hand-made mutants of the flag survived
the bench's six register runs: the refusal without ``run`` set before the write (07) and the refusal
without ``window_busy`` (09). Through the ports, ``run`` set before the write is the one term of the
refusal left alone in a single cycle, between back-to-back frames, where ``frame_busy`` has fallen and
rises again; reaching it takes a register write that lands in that cycle, after a whole frame of 1,048,576
pixels. The bench has no such run.

The register block's unit bench (``tests/unit/ctl_tb.sv``), which drives ``frame_busy`` and
``window_busy`` itself, gains in ``unit.patch`` every combination of the four conditions that the bench
can set (``run`` before the write, ``run`` in the write, ``frame_busy``, ``window_busy``; 15 that refuse),
each after ``bist_ignored`` is cleared, checking that the write sets the flag, starts nothing and writes
``run``; the refusal during the self-test (``bist_busy``) and an accepted start leaving the flag clear;
write 1 to clear of bit 4 alone; and the identifier. ``hand_mutants.sh`` runs it after the bench's runs,
and ``make eco-unit`` runs it on the patched copy (in ``make test`` and ``make eco-checks``):

.. code-block:: text

   ctl: 189 passed, 0 failed                      (patched copy)
   07_set_no_run          run before the write not counted     unit ctl
   09_set_no_window_busy  window_busy not counted              unit ctl
   hand-mutants: PASS (26 of 26 caught)

The other 24 are caught by the bench's ``bist_status`` run as before. On the two, the unit bench fails
where the refusal rests on the dropped term alone:

.. code-block:: text

   FAIL: STATUS after bist_start refused with run 1 before, 0 written, frame_busy 0, window_busy 0:
         read 0x00000000, expected 0x00000010                                  (mutant 07)
   FAIL: STATUS after bist_start refused with run 0 before, 0 written, frame_busy 0, window_busy 1:
         read 0x00000800, expected 0x00000810                                  (mutant 09)

The same damage is a fault of ``signoff/dewarp_bist_status.toml`` (``bist_ignored_no_run``: mutant 07
patched into the copy, ``make eco-unit`` must print one failure), so every whole sign-off run of release
2.1 now shows the unit bench failing on it. The bench itself still has no run that tells mutant 07 apart
at the ports.

8. Not checked
==============

- A port-level run that catches hand-made mutant 07 (section 7): only the register block's unit bench does.
- The route limited to Metal4 (section 3) was a probe only.
