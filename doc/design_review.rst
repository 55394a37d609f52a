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
that covers it. Cases D1 to D5 came from a second reading of the plan and the requirements.

.. table:: Faults and their coverage

   ====  ===========================================================  ========  ===============================================  ====================================================
   No.   Failing case                                                 Severity  Fix                                              Covered by
   ====  ===========================================================  ========  ===============================================  ====================================================
   R1    Rhombus on a horizontal lattice edge: apexes in rows r-1     serious   Calibration banked by row parity and column      ``model/check_banks.py`` over every triangle and
         and r+1 share a bank under plain parity.                               parity XOR row bit 1, cores c and c+2 a word.    rhombus, seen to fail with ``--plain-parity``.
   R2    Five-register locator loop with four walks gives 0.8         serious   Eight interleaved walks, one per sample row.     Locator unit bench (``FIGURE steps_per_cycle``);
         steps a cycle.                                                                                                          bench ``+test=frame``.
   R3    Fill count too low in the frame budget.                      serious   Budget recomputed by the reference model.        Model frame figure; bench ``+test=frame``.
   R4    About 600 wires across the band gaps.                        serious   Tiers regrouped so each memory faces one band.   Crossing wire count against tracks; global route
                                                                                                                                 overflow at the crossing.
   R5    One calibration word per core left core (63,63) without      moderate  32-bit entry per core, two per 64-bit word,      Bench ``+test=registers``; front-end unit bench.
         an entry.                                                              register writes through the bit mask.
   R6    Lens write during a frame moves the curve onto released      moderate  Lens terms shadowed at the output frame start.   Bench ``+test=registers``.
         rows.
   R7    Input frame ended early leaves the warp waiting forever.     serious   Remaining rows marked sampled and absent,        Bench ``+test=errors``.
                                                                                sticky frame error.
   R8    Reset of one domain alone breaks a Gray pointer pair.        serious   Every crossing reset as a pair; minimum reset    Bench ``+test=resets``.
                                                                                lengths cover the round trip.
   R9    Source span of 24 rows deadlocks the ring.                   serious   Held span of 22 rows; beyond it samples are      Bench ``+test=errors``.
                                                                                absent with a sticky span error.
   R10   No rule at the hull or grid edge; indices wrap.              serious   Absent samples outside the hull or grid; step    Model; bench ``+test=errors``.
                                                                                limit with a sticky error.
   R11   Folded or collapsed triangles; the walk need not end.        serious   Area bound, invalid triangles absent, step       Bench ``+test=errors``.
                                                                                limit.
   D1    A stalled pixel's tile is evicted and refilled before its    serious   A slot with an unread hit, a footprint tile or   Back-end unit bench, stalled read case.
         bank read, so it reads another tile's samples.                         the prefetch tile is never evicted.
   D2    The virus leaves most of the datapath idle: uniform core     serious   Virus image alternates neighbouring cores        Bench ``+test=virus``; power run.
         values, and few tiles miss.                                            between zero and full scale; ``cache_off``
                                                                                makes every tile change miss.
   D3    An asynchronous core reset changes a macro's inputs inside   serious   Flops at macro pins have no reset and change     Bench ``+test=resets`` (calibration kept);
         its setup window and can damage a stored word.                         only on clock edges; upstream enables are low    structure of the wrappers.
                                                                                in reset.
   D4    A fill needs the whole tile's rows while the span rule       serious   Fill waits only within the held span; samples    Back-end unit bench; bench ``+test=errors``.
         checks one pixel's rows, so the ring can hang.                         outside it are absent; partial tiles are
                                                                                invalidated at the end of the row.
   D5    Tiles stay valid across frames, so a magnifying map          serious   Every tile invalidated at each frame start and   Back-end unit bench, magnifying map case.
         repeats the first frame.                                               after BIST.
   ====  ===========================================================  ========  ===============================================  ====================================================
