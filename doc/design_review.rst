.. ======================================================================
.. design_review.rst
.. Faults found in the plan and their coverage
.. ======================================================================

=============
Design Review
=============

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases
through it. The table below keeps each fault that they showed, its severity, the fix and the test or run
that covers it. Cases D1 to D5 came from a second reading of the plan and the requirements. Cases M1 to
M4 were found later, by the reference model, the frame model and the first synthesis, and changed the
architecture, so they are kept here too. Cases F1 to F8 were found by the project's own checks, the
first routed layouts and the mutant check, around and after the RTL freeze. Run S4 is the whole sign-off run of the frozen design
(Dewarper Specification, section 13).

A bench run is named by its plusarg (``+test=frame`` and so on), and a unit bench by its unit
(``tests/unit``). The coverage column names the runs that exist. What has not been run is said so.

.. table:: Faults and their coverage

   =====  ============================================  =========  ========================================  ============================================
   No.    Failing case                                  Severity   Fix                                       Covered by
   =====  ============================================  =========  ========================================  ============================================
   R1     Rhombus on a horizontal lattice edge: apexes  serious    Calibration banked by row parity and      ``model/check_banks.py`` over every triangle
          in rows r-1 and r+1 share a bank under plain             column parity XOR row bit 1, cores c and  and rhombus, seen to fail with
          parity.                                                  c+2 a word.                               ``--plain-parity`` (3,906 conflicts);
                                                                                                             calib_store unit bench, every word through
                                                                                                             the locator port.
   R2     Five-register locator loop with four walks    serious    Eight interleaved walks, one per sample   Locator unit bench (``FIGURE
          gives 0.8 steps a cycle.                                 row. The loop as built has seven          steps_per_cycle``); bench ``+test=frame``.
                                                                   registers.
   R3     Fill count too low in the frame budget.       serious    Budget recomputed by the reference        ``model/frame_timing.py`` (Dewarper
                                                                   model.                                    Specification, section 8.4); bench
                                                                                                             ``+test=frame``.
   R4     About 600 wires across the band gaps.         serious    Tiers regrouped so each memory faces one  ``make crossing-count`` on the placed layout
                                                                   band.                                     of run S4 (159 nets in the east gap, 419 in
                                                                                                             the west gap, row F5); routing check of run
                                                                                                             S4.
   R5     One calibration word per core left core       moderate   32-bit entry per core, two per 64-bit     Bench ``+test=registers`` (both entries of a
          (63,63) without an entry.                                word, register writes through the bit     word, the last core); calib_store unit
                                                                   mask.                                     bench.
   R6     Lens write during a frame moves the curve     moderate   Lens terms shadowed at the output frame   Bench ``+test=windows`` (lens writes during
          onto released rows.                                      start.                                    a frame); back-end unit bench, shadow case.
   R7     Input frame ended early leaves the warp       serious    Remaining rows marked sampled and         Bench ``+test=windows`` (windows ended by
          waiting forever.                                         absent, sticky frame error.               ``pix_sof`` and by ``rst_pix_n``); front-end
                                                                                                             unit bench.
   R8     Reset of one domain alone breaks a Gray       serious    Every crossing reset as a pair; minimum   Bench ``+test=resets`` (alone, together,
          pointer pair.                                            reset lengths cover the round trip.       each cycle of a crossing); front-end and ctl
                                                                                                             unit benches.
   R9     Source span of 24 rows deadlocks the ring.    serious    Held span of 22 rows; beyond it samples   Bench ``+test=span`` (span at its limit and
                                                                   are absent with a sticky span error.      one row beyond); locator unit bench, span
                                                                                                             cases.
   R10    No rule at the hull or grid edge; indices     serious    Absent samples outside the hull or grid;  ``model/dewarp_model.py --check``; bench
          wrap.                                                    step limit with a sticky error.           ``+test=windows`` (grid edges); locator unit
                                                                                                             bench, hull case.
   R11    Folded or collapsed triangles; the walk need  serious    Area bound, invalid triangles absent,     Bench ``+test=fold``; locator unit bench,
          not end.                                                 step limit.                               thin, folded and collapsed cases.
   D1     A stalled pixel's tile is evicted and         serious    A slot with an unread hit, a footprint    Back-end unit bench, reference case (victims
          refilled before its bank read, so it reads               tile or the prefetch tile is never        chosen while a hit waits).
          another tile's samples.                                  evicted.
   D2     The virus leaves most of the datapath idle:   serious    Every virus pixel is the complement of    Bench ``+test=virus``; back-end unit bench,
          uniform core values, and few tiles miss.                 its neighbours; offsets and gains drawn   ``cache_off`` case; power and IR checks of
                                                                   over their whole range, and k1 and k2 in  run S4 on the former virus (116.3 mW, worst
                                                                   the lens map; ``cache_off`` makes every   drop 0.870 % against 1.6 %) and of run W2 on
                                                                   tile change miss.                         the present one (122.1 mW, 0.911 %). Operand
                                                                                                             toggles and locator occupancy from ``make
                                                                                                             virus-activity`` (runs W1 and W2).
   D3     An asynchronous core reset changes a macro's  serious    Flops at macro pins have no reset and     Bench ``+test=resets``; structure of the
          inputs inside its setup window and can                   change only on clock edges; upstream      wrappers.
          damage a stored word.                                    enables are low in reset.
   D4     A fill needs the whole tile's rows while the  serious    Fill waits only within the held span;     Back-end unit bench, partial case; bench
          span rule checks one pixel's rows, so the                samples outside it are absent; partial    ``+test=span``.
          ring can hang.                                           tiles are invalidated at the end of the
                                                                   row.
   D5     Tiles stay valid across frames, so a          serious    Every tile invalidated at each frame      Back-end unit bench, frame start and BIST
          magnifying map repeats the first frame.                  start and after BIST.                     cases; bench ``+test=windows``.
   M1     The walk as first written looked at the       serious    The walk crosses the first failing outer  ``model/dewarp_model.py --check`` (walk and
          failing outer edges in a fixed order and                 edge that is not on the hull and ends     owner differ: 0); locator unit bench, hull
          ended absent at the first hull edge. A                   absent only when every failing outer      case.
          sample just inside the hull fails the top                edge lies on the hull (Dewarper
          edge of its previous cell, which lies on the             Specification, section 4.4).
          hull, while its owner is the cell to the
          right.
   M2     ``AREA_MIN`` alone neither makes the          serious    Load rule: every triangle at least        ``model/dewarp_model.py --check``
          triangles disjoint nor ends every walk. A                ``AREA_MIN`` and every cell convex        (calibration faults, walks at the step
          cell that is not convex keeps both triangles             (Dewarper Specification, section 2.2).    limit); locator unit bench, thin and folded
          above it, and a walk cycles between two                  Termination is claimed only for such      cases; bench ``+test=fold``.
          cells until the step limit. A fan at a                   calibrations.
          concave hull vertex overlaps.
   M3     The reference lens map spanning the whole     serious    The reference map frames the bundle's     ``model/frame_timing.py`` (Dewarper
          grid gave 2.82 M cycles a frame against the              disk (Dewarper Specification, section     Specification, section 8.4); bench
          goal of 2.5 M.                                           4.6). The model gives 2,166,129 cycles,   ``+test=frame``, 2,450,463 cycles on the RTL
                                                                   and 2,270,351 with the locator's          and the final netlist in run S4.
                                                                   constants as built.
   M4     About 65,000 cells synthesized against the    serious    Blend by 10-bit shares, two divisions a   Size check of run S4: 55,608 synthesized
          plan's 33,000, mostly exact multipliers in               sample (Dewarper Specification, section   cells, 52,799 without buffers and ties,
          the locator and the warp.                                4.3); narrower datapaths in the locator   against the 66,000 planned (limit 99,000).
                                                                   and the warp.
   F1     In a four-state simulation ``out_sof`` and    moderate   The markers reset with ``out_valid``.     ``make fourstate`` finds no control output
          ``out_eol`` stay unknown after every reset,                                                        unknown after any reset, alone or together.
          because their port registers had no reset.                                                         It is seen to fail when the sensor ring's
                                                                                                             write pointer loses its reset.
   F2     The self-test engine wrote each group's       serious    The engine decodes the group and writes   Bench ``+test=bist`` (17,920 operations,
          results at a variable index. The mutation                each group's results by a fixed index.    zeros afterwards, all 16 macros pass) on the
          tool's synthesis read that as group 0 only,                                                        RTL and the final netlist in run S4; mutants
          so the self-test failed on the RTL as read                                                         check of run S4, whose unmutated reading
          for mutation.                                                                                      passes ``+test=bist``.
   F3     The reset tree named a buffer and a net       serious    The clock tree script gives each tree     The equivalence, structure and gate-level
          alike, so the final netlist could not be                 net a name of its own (suffix ``_net``).  checks of run S4 read the final netlist and
          read.                                                                                              pass. The final netlist's match with the RTL
                                                                                                             rests for 586 of 30,997 compare points on 64
                                                                                                             random runs of 20,000 cycles, not on a proof
                                                                                                             (Dewarper Specification, section 13).
   F4     The abutting inner tiers shorted ``VDD`` to   serious    N-inner stands 2 um above S-inner         Routing check (no open or short) and LVS
          ``VSS``. The memories' Metal4 supply pins                (Dewarper Specification, section 11.2).   check of run S4, both passed.
          run to their edges, and the first detailed
          route left 226 shorts at the seam.
   F5     About 400 nets from the register port and     serious    The inner tiers stand 150 um east of the  ``make crossing-count`` on the placed layout
          test logic in the south-west reach band A.               west core edge, so the west gap is a      of run S4 counts 419 nets in the west gap's
          With the inner tiers flush against the west              second crossing (Dewarper Specification,  624 tracks and 159 in the east gap's 470.
          core edge, global routing ended 3,317 tracks             section 11.3).                            The global route of the layout of run S4
          over.                                                                                              ends one track over, in band A.
   F6     Nothing showed that the self-test finds a     moderate   None in the design. A stuck-at-one cell   ``make bist-fault``: macros 12 to 15 fail
          fault: a self-test that never reads passed               bound into the tile macros' model must    and the rest pass. ``make bist-fault-test``
          the bench, since every macro was good.                   fail macros 12 to 15. The sign-off        shows it failing on a self-test without
                                                                   bench may not reach into the design, so   reads. The sign-off's control mutant 106
                                                                   this is a check of the project's own.     stays a survivor for the same reason.
                                                                                                             ``make bist-fault-final`` gives the same
                                                                                                             result on the final netlist of runs S6
                                                                                                             (run V1) and S8 (run V2) from three starts.
   F7     The interface did not say whether lines       minor      Settled in the interface: ignored lines   Bench ``+test=frame`` sends 48 lines beyond
          after line 511 take space in the sensor                  take no space and set no overrun; a       line 511, during the frame, during a
          ring or set overrun, nor what a frame                    frame waits for its window; lines during  self-test and before the next window, and
          started without a window or pixel lines                  BIST are freed (Dewarper Interface,       checks the frame, the self-test result and
          during BIST do.                                          sections 2 and 5).                        the next window.
   F8     The interface did not say what the ports do   minor      Settled in the interface (Dewarper        Bench ``+test=assertion`` (each reset at
          at the instant a reset asserts, whether an               Interface, sections 2, 5 and 6). The      random instants between clock edges, ports
          ignored line may be shorter than a window                design is unchanged.                      checked 10 ps later), seen to fail when the
          line, or what a ``bist_start`` during the                                                          core reset does not reach the register side;
          self-test does. The mutant check left                                                              ``+test=ignored`` (lines of one to three
          control mutants that no run could tell from                                                        pixels after line 511, ``bist_start`` during
          the design.                                                                                        the self-test), seen to fail when the line
                                                                                                             counter stays at zero. Run M1 catches 14 of
                                                                                                             20 control mutants (Dewarper Specification,
                                                                                                             section 10.3).
   =====  ============================================  =========  ========================================  ============================================

2. Release 1.2
==============

Release 1.2 gives a programmable color, ``BORDER_COLOR``, wherever release 1.1 gives zero for want of
data, and is built as an ECO on the routed layout of release 1.1 (Dewarper Specification, section 14).
Cases E1 to E5 are the faults found in its first plan. The last column names the bench runs and the
sign-off checks of the ECO that cover each case, all of which passed in run Q9 (run records, Release
1.2: the surround color ECO). The faults are listed below.

.. table:: Faults of the release 1.2 plan and their coverage

   =====  ============================================  =========  ========================================  ============================================
   No.    Failing case                                  Severity   Fix                                       Covered by
   =====  ============================================  =========  ========================================  ============================================
   E1     The first plan colored only the pixels whose  serious    The color is given at all three places:   Bench ``+test=windows`` (two maps off the
          source lies outside the grid. The reference              absent cores, absent samples and pixels   grid and the hull, three hull cores moved
          map keeps every source point inside the                  outside the grid. The bench sets a color  off the window), ``+test=frame`` (the
          grid, and its black surround is absent cores             with maps that leave both the grid and    reference surround in the color, a write
          beyond the disk's radius of 110 samples,                 the lattice hull.                         during the frame), ``+test=fold`` (invalid
          which the corners reach at 120.                                                                    triangles, step limit) and ``+test=span``
                                                                                                             (samples beyond the held span).
   E2     Copying the fan-in cones of the warp's        serious    One AND-OR gate in front of each changed  The sign-off's equiv and rtl checks on the
          ``pixel_data`` and of the sampler's value                D pin, since the old next state is zero   ECO's final netlist, and its ``cells_added``
          register from the resynthesized netlist                  under the site's flag, proved by          goal.
          brings in the blend and gain multipliers,                equivalence. At most 600 cells added.
          about 800 cells on full-cycle paths.
   E3     Stitching the new flops into the nearest      serious    New flops spliced into the                ``make eco-checks`` (scan flush of the ECO's
          chains leaves two chains near 1,169 flops                location-ordered snake, and the seven     final netlist at the chain lengths that the
          against 1,138.                                           cut points slid along it.                 patch prints), and the patch log.
   E4     A shadow of the color on the lens terms'      serious    No shadow. The new sinks and the new      The sign-off's frozen check against the
          gated clock would add 30 sinks to a gate                 leaf buffers are both excepted in the     routed layout of release 1.1.
          that drives 106 flops in clusters of 8. A                frozen table.
          frozen clock tree that excepts only the new
          sinks could not take a new leaf buffer.
   E5     The plan said that after any reset the block  minor      Stated for each reset. Only               Bench ``+test=resets`` (each domain reset
          behaves as release 1.1, but ``rst_pix_n``                ``rst_core_n`` returns the color to       alone, the color read back after each).
          and ``rst_reg_n`` keep ``BORDER_COLOR``.                 zero.
   =====  ============================================  =========  ========================================  ============================================


3. Release 2.0
==============

Release 2.0 is a new layout of release 1.2.1's function from its RTL, with islands of spare cells for
later metal-only changes and a flow whose routed timing reads the sign-off's parasitics (Dewarper
Specification, section 15). Cases S1 to S4 are the faults found in its plan. The last column names the
runs and checks that cover each case (run records, Release 2.0).

.. table:: Faults of the release 2.0 plan and their coverage

   =====  ============================================  =========  ========================================  ============================================
   No.    Failing case                                  Severity   Fix                                       Covered by
   =====  ============================================  =========  ========================================  ============================================
   S1     A drive-1 spare gate used 200 um from the     serious    Drive-2 spares where the kit has them     The spare stage's reach (150 um in band A,
          locator net that it taps adds 0.5 to 0.6 ns              (``o21ai`` and ``xor2`` exist at drive 1  200 um in band B, measured from the island's
          on a path, against a worst setup slack of                only), islands within 150 um in band A    middle) and ``make check-spares-final`` on
          +0.475 ns in the locator, and a metal-only               and 200 um in band B, a design point of   the final layout; the final stage's count of
          change can neither resize nor buffer.                    paths with at least 0.6 ns of slack and   endpoints below 0.6 ns, unit by unit (run
                                                                   a count, unit by unit, of the endpoints   N8).
                                                                   below it.
   S2     Aligning the cut resistance alone leaves the  serious    The routed stages extract with the open   The flow's final figures against the
          corner scales (1.12 and 0.88) and the layout             extraction and the LEF's cut resistance,  sign-off's in every mode and corner (run N2,
          tool's own extraction (4.8 % high), so the               scale it by corner as the sign-off does,  and run N8 against its whole sign-off run).
          flow would still miss the sign-off by more               and read it before the constraints.
          than 20 ps.
   S3     Spare flops all on ``clk_core`` and the core  serious    Each island's flops take the domain of    The spare stage's domain count and
          reset: a fix in the pixel front end or the               the flops around it, on that domain's     ``make check-floorplan`` (the chains by
          register port would move a flop to a full                ungated clock net and synchronized        domain); ``crossings`` on the placed and
          leaf and between ``clk_core`` neighbours in              reset, stitched into that domain's part   final netlists.
          the chains.                                              of the chains by location.
   S4     Hot spots and the pin-side clock density      moderate   The largest hot-spot excess within 0.98   ``scripts/ir_hotspots.py`` and
          had no tolerance, while repeated runs of the             mV (0.82 plus the 0.16 mV scatter); no    ``scripts/clock_density.py`` on the whole
          same scripts differ by 0.16 mV and one                   trunk buffer in a pin strip, and the      sign-off run of release 2.0; ``make
          buffer's 20 um bin.                                      peak within one buffer's bin of 51.3      check-trunk-final`` on its final layout,
                                                                   mW/mm2.                                   seen to fail by ``make check-trunk-test``.
   =====  ============================================  =========  ========================================  ============================================

4. Release 2.1
==============

Release 2.1 makes a refused ``bist_start`` visible through release 2.0's spare cells, on its routed
layout with the base layers kept (Dewarper Specification, section 16). The plan was reviewed in the same
way before the change was built. The table lists the faults found, the fixes and the runs and checks that
cover each case (run records, Release 2.1).

.. table:: Faults of the release 2.1 plan and their coverage

   =====  ============================================  =========  ========================================  ============================================
   No.    Failing case                                  Severity   Fix                                       Covered by
   =====  ============================================  =========  ========================================  ============================================
   T1     The register-by-register proof dropped every  serious    The proof leaves out only spare cells     ``make eco-equivalence-patch`` on the
          cell with a spare name and tied spare flops              whose outputs reach nothing but scan      patched, unrouted netlist and ``make
          low, so on a patch built from spares it                  data inputs, or nothing, by               eco-equivalence`` on the final one: 16 used
          would delete the patch's gates and the flag,             connectivity, through buffers, inverters  cells kept, 9,164 flip-flops and latches
          and the early check did not run it.                      and delay cells; ``make equivalence``     proved; release 2.0's placed and final
                                                                   joins the early check.                    netlists leave out the same 1,860 cells.
   T2     "Frozen figures all zero" cannot hold: the    moderate   Zero cells added, removed, moved or       The early check and the sign-off's
          changed nets are rerouted, and a renamed                 resized; the spare flop's name decided    ``frozen`` on the final layout (runs F3 and
          spare flop counts as removed and added.                  by the early check; ``nets_rerouted``     S29): the flop keeps its spare name, no
                                                                   equal to the nets whose connections       ``except`` is needed, and 0 cells are
                                                                   changed.                                  added, removed, moved or resized.
   T3     A per-unit screen at 0.6 ns does not protect  moderate   Every lengthened endpoint and every       The timing screen of run records, Release
          +0.450 ns: a read-data bit at +0.70 ns that              endpoint behind each tapped net needs     2.1, section 1 (worst 1.605 ns); the patch
          gains one spare gate 150 um away can end                 about 1.05 ns on release 2.0's reports;   stage's timing with estimated wires (+1.24
          near +0.1 to +0.2 ns.                                    islands nearest the tapped drivers; the   ns through the patch) and S29's slack.
                                                                   patched database timed before routing.
   T4     The interface notes let ``frame_busy`` fall   minor      The row states the real exits (core       Dewarper Interface, section 5; the bench's
          "once a window has been received" after                  reset, or ``run`` set again and a whole   ``bist_status`` run refuses a start in that
          ``run`` was set and cleared with no window,              frame); the bench leaves that state by    state and leaves it by a core reset.
          which cannot happen with ``run`` clear.                  a core reset.
   =====  ============================================  =========  ========================================  ============================================

5. Release 3.0
==============

Release 3.0 gates the clocks of the register groups that hold their value, on a new layout of release 2.1's
function (Dewarper Specification, section 17). The plan was reviewed before the RTL changed. The table
lists the faults found, the fixes and the runs and checks that cover each case (run records, Release 3.0).

.. table:: Faults of the release 3.0 plan and their coverage

   =====  ============================================  =========  ========================================  ============================================
   No.    Failing case                                  Severity   Fix                                       Covered by
   =====  ============================================  =========  ========================================  ============================================
   P1     The BIST engine gated by its own busy flag    serious    The engine's gate opens on the start      The locked bench's ``bist``, ``frame``,
          loses every start, since ``bist_start`` is               pulse, busy and ``invalidate_tiles``      ``ignored`` and ``bist_status`` runs on the
          a one-cycle pulse taken in IDLE; ``busy OR               (``u_mbist.u_engine_gate``), the whole    RTL and the final netlist; the lockstep
          start`` still leaves ``invalidate_tiles``                load condition of its registers.          comparison with release 2.1 (0
          set and hangs the next frame.                                                                      mismatches); ``make bist-fault`` and
                                                                                                             ``make bist-fault-final``.
   P2     An enable taken from the stage before the     serious    ``u_warp.u_source.head``,                 The locked bench's frame CRCs and pixel
          tag compare breaks registers that load on                ``u_tile_cache.last_read_slots`` and the  counts, and the lockstep comparison on all
          its result: ``head`` would take the spare                other groups that load on the compare     12 runs (0 mismatches in 7.97 M core
          pixel on a miss, and ``last_read_slots``                 keep their multiplexers ungated; the      cycles).
          would clear on every stall.                              interpolator's blend gate takes a
                                                                   registered copy of the issue instead of
                                                                   the compare result.
   P3     Coverage at release 2.0's figures fails by    minor      No uncovered line or branch beyond        The sign-off's coverage (release 2.0's 13
          construction, since every gated load drops               release 2.0's list; survivors compared    points, 98.73 % lines and 97.87 %
          covered branch arms; the mutant draw                     by list, each examined and given a        branches); its mutants and ``make
          changes too.                                             better test.                              survivor-mutants`` (run records, Release
                                                                                                             3.0, section 3).
   P4     A gated group of 9 or 10 flops can be left    minor      The tree stage buffers every gated net    The tree stage's count (no such net in run
          without a tree, so its gate drives more                  above the fan-out limit of 8 that the     K1, the builder buffered every one); the
          loads than the fan-out limit of 8.                       builder leaves unbuffered.                sign-off's electrical and clocks checks.
   P5     Release 3.0 would read release 2.1's ``ID``.  minor      ``ID`` reads 0x4457_0003; the lockstep    The locked bench's ``ID`` reads; the
                                                                   comparison excepts ``ID`` read data.      lockstep's ID exceptions (31 in 12 runs).
   P6     The power workload's memory additions         serious    Each port's addition is its              Run A2 (release 2.0 measured again, 154.61
          covered only the structurally idle ports,                full-activity power times its measured    mW, drop 0.680 %) and release 3.0's
          so 124.7 mW was a lower bound on the power               idle share in the power window (60.96     sign-off run; the goal on the instances'
          virus and the drop was judged below its                  mW in all); the power target is set on    own power.
          current.                                                 the instances' own power.
   =====  ============================================  =========  ========================================  ============================================

6. Release 4.0
==============

Release 4.0 recovers standard-cell area without changing any port's behaviour and shrinks the outline
(Dewarper Specification, section 18). The plan was reviewed before the RTL and the layout scripts changed.
The table lists the faults found, the fixes and the runs and checks that cover each case (run records,
Release 4.0).

.. table:: Faults of the release 4.0 plan and their coverage

   =====  ============================================  =========  ========================================  ============================================
   No.    Failing case                                  Severity   Fix                                       Covered by
   =====  ============================================  =========  ========================================  ============================================
   Q1     A memory clock pin scheduled early while      serious    A port's functional and BIST clock pins   The tree stage's pin-pair report at slow
          its BIST clock pin stays late credits a                  hang on one buffer off the earlier net    and fast, which fails above 20 ps (run L10:
          BIST read with time that it does not have,               (the sensor ring's port A, whose pins     0 ps on the single-clock ports, at most 10
          since the Liberty times ``DOUT`` from the                take two clocks, through two copies of    ps on the sensor ring's port A); the
          functional pin alone.                                    the pixel clock mux); the macro's clock   ``mbist`` mode's setup at the slow corner
                                                                   moves earlier, its registers' clocks      in run S42.
                                                                   never later.
   Q2     A width cut or removal checked only on the    serious    Each changed unit is proven against       ``make register-proofs`` (7 units, every
          bench and against its own RTL passes every               release 3.0's unit from reset over        proof a certificate, run record section
          check and differs from release 3.0 later                 every input sequence, memories compared   2); ``make register-proofs-test`` (a
          (a frame counter cut to 16 bits at frame                 at their pins, an undecided proof a       counter cut to 9 bits fails at frame
          65,536); constant configuration flops                    failure; the lockstep comparison stays    1,116); the lockstep comparison with
          would be taken for removable.                            a test.                                   release 3.0 (0 mismatches in 12 runs).
   Q3     Lockup latches on links into earlier-clocked  moderate   The chains are ordered again by clock     The scan flush on the final netlist, the
          branches keep the failing links' delay                   net in the tree stage before hold         chain check with its latch case (``make
          cells, a latch takes twice a delay cell's                repair; a latch, open on the launch       check-scan-test``), the shift mode's hold
          area, and chains stitched before the tree                clock's low phase, only on a link into    at the fast corner and the hold area
          cannot know which flops share a leaf.                    a later-clocked branch that would need    figure (run L1: no latch needed).
                                                                   two delay cells or more; latches count
                                                                   with the hold cells by area.
   Q4     Arithmetic remapping and the routed           moderate   The register block, register port, BIST   ``make check-kept-slack`` on the final
          downsizing take the slack that a                         engine and every unit's control state     layout (875 endpoints listed by run A4),
          metal-only change needs, unseen since no                 keep 1.05 ns where release 3.0 had it;    which fails on a bound raised to 1.5 ns
          release counted endpoints below 0.6 ns.                  the downsizing leaves their fan-in cones  (``make check-kept-slack-test``); each
                                                                   alone; counts below 0.6 and 1.05 ns by    unit's counts against release 3.0's.
                                                                   unit against release 3.0's.
   Q5     The plan said an older release's lock and     minor      The README says that an older commit's    README, release history.
          ir items change once the lock moves; its                 own limits are unchanged and its
          configuration includes its own limits,                   sign-off now ends on the lock item
          so only the lock item fails.                             alone, judged against the lock as it
                                                                   stood at its release.
   =====  ============================================  =========  ========================================  ============================================

Five faults of release 3.0's RTL on legal input were found after the freeze and are repaired in release
4.0 (Dewarper Specification, section 18.7). Each of the first four has a testbench run that fails on the
RTL before the repair and passes after it (run records, Release 4.0, section 6).

.. table:: Faults of release 3.0's RTL repaired in release 4.0

   =====  ============================================  =========  ========================================  ============================================
   No.    Failing case                                  Severity   Fix                                       Covered by
   =====  ============================================  =========  ========================================  ============================================
   Q6     A zoomed monotone map whose first row reads   serious    Before its first lookup the warp scans    Run ``zoom``; the model's test of the new
          tile row 12 loses output row 0 to the                    its raster to the end of the first row    start; make_cases.py's zoom case.
          border color and sets span_error, since                  that reads a tile, and base starts there
          base starts every frame at lattice row 0.                (specification 6.2).
   Q7     A request acknowledged just before a core     serious    A flag that only the register reset       Runs ``acknowledge`` and
          reset is performed again after it with                   clears, set at a rising edge of clk_reg   ``unseen_acknowledge``; lockstep: the
          whatever the bus then holds.                             with reg_ack high and cleared when        first difference in run ``assertion``.
                                                                   reg_req falls.
   Q8     A frame that reads no tile leaves before its  serious    The warp issues a frame's first lookup    Run ``late_window``.
          window, and every later frame is made from               only once the sampler has taken its
          the window before its own.                               window.
   Q9     With run set during the self-test, lines      moderate   The sampler takes run only while          Run ``bist_lines``.
          start a window, which makes the next frame               bist_busy is low.
          with frame_error.
   Q10    The pixel and register resets clear core      serious    Those core registers are reset by the     Specification 9.3 and the structure in
          registers between clock edges, which the                 core reset alone and cleared              the netlist (equivalence with the RTL);
          sampler and the register block decode by                 synchronously from a synchronized copy;   no zero-delay simulation shows the
          their own path delays: the video can stop                the pixel side clears the pointer that    fault; the resets, registers and
          until rst_core_n.                                        crosses to the core two clk_pix edges     assertion runs and the lockstep
                                                                   late.                                     comparison pass on the repaired ports.
   =====  ============================================  =========  ========================================  ============================================

A fault of release 4.0's layout lay outside the sign-off's drc, which takes each of the kit's memories as a
black box and so never checks one memory's shapes against its neighbour's.

.. table:: Fault of the release 4.0 layout

   =====  ============================================  =========  ========================================  ============================================
   No.    Failing case                                  Severity   Fix                                       Covered by
   =====  ============================================  =========  ========================================  ============================================
   Q11    Memories that abut in a tier break the kit's  serious    The memories of a tier stand 2 um apart   ``make seam-drc`` on the final layout (the
          main rules at the seam between their edge                (specification 11.2), and the gaps are    kit's main and extra rules over every gap
          cells: Metal1 spacing between two                        blocked on Metal1 to Metal4.              below 10 um between two memories), which
          single-port memories, Metal3 width and                                                             fails on abutted memories (``make
          spacing between the sensor ring's                                                                  seam-drc-test``); ``make check-floorplan``
          dual-port memory and a tile memory.                                                                holds the 2 um.
   =====  ============================================  =========  ========================================  ============================================
