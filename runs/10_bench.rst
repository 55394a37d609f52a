.. ======================================================================
.. 10_bench.rst
.. Value queue across lattice rows, runs B1 and B2
.. ======================================================================

==========================================================
Runs B1 and B2: the value queue across rows and run times
==========================================================

1. Change
=========

The calibration entry allows offsets of -256 to +255 (about 4 px). The reference and bench calibrations
keep them within 2 px, the fold case moves 4 cores of strip 2 further, and only the power workload
draws them over the whole range, with 16 rows loaded and no output compared. Mutant 103 (the value
queue's row field written in every cycle) survived, and the specification, section 10.3, put that down
to the missing offsets of 3 to 4 px.

``tests/cases/make_bench_cases.py`` now writes ``bench_low_calibration.hex``: the bench calibration with
the last four cores of each row 1 to 62 moved down by 192 to 255 (3 to 4 px). These cores lie on the
first line of the next row, so one visit of the sampler writes them and then the next row. The load
rule held without redrawing any core. Window 0 of ``+test=windows`` is sampled with it, and the bottom
right map's CRCs follow from it (192 rows changed). The generator's checks on that map, and the new
ones below, all pass.

.. code-block:: text

     ok   low calibration is valid
     ok   low: rows 1 to 62 end on the first line of the next row
     ok   pixel reset changes 528 rows of the bottom right map
     ok   top left map uses calibration rows 0 to 15 alone
     ok   bottom right map: span error in row 0 alone
   all checks passed

The frame run and its case are unchanged.

2. Check, run B1
================

Run B1 is ``signoff run signoff/dewarp.toml --only lock,design,bench,mutants,coverage`` on commit
``787a5d8``. Every run passed, ``bench_frame_cycles`` stayed at 2,450,463 and the check's lines read:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 602 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
   note: survivor 103 (control): rtl/value_ring.sv:90: u_sampler.value_write stuck at 1 as the
         condition of 'if (value_write) begin', in the logic of u_value_ring.queue_row

The survivors are those of release 1.0 (6 and 26 over all modules, 92, 99, 103, 104, 106 and 107 in
control logic). Mutant 103 is still not caught. The table below compares B1 with the last whole
sign-off run.

.. table:: Bench figures before and after

   ============================  ================  ================
   Figure                        S9                B1
   ============================  ================  ================
   Mutants caught, all           28 of 30          28 of 30
   Mutants caught, control       14 of 20          14 of 20
   Lines covered (%)             98.67             98.67
   Branches covered (%)          97.85             97.85
   ``rtl_simulation_s`` (s)      36.4              31.0
   ============================  ================  ================

The uncovered points are the same 13 lines of ``coverage/uncovered.txt``. The simulation times were
taken under different machine loads.

3. Why mutant 103 survives
==========================

The mutant matters only in a cycle in which the queue is full and its oldest entry belongs to another
lattice row than its newest. Copies of the RTL and the bench were simulated outside the sign-off, with
monitors bound into the value ring and with the mutant made by hand:

* With the mutant, ``+test=windows`` passes.
* In ``+test=windows`` the queue was full in 3 cycles, never with two rows, and the locator read no
  bank in the 15 cycles after any row change.
* With the low calibration in place of the bench calibration in every run, the queue was full only in
  ``+test=frame`` (74 cycles), never with two rows. Only that run keeps the locator reading at row
  changes.
* A copy of ``+test=frame`` sampled with the last 16 cores of each row of the bench calibration lowered
  held two rows in the queue in 4 cycles, with at most three entries. The first write of a row came 6
  cycles after the last of the one before.
* Sixteen lowered cores in window 0 of ``+test=windows``, ``cache_off`` set while that window is
  sampled, and the span run's limit map compared over 128 and 256 rows never filled the queue with two
  rows either, and the mutant passed each of them.

The locator reads three of the four banks for a sample and leaves the oldest entry's bank free within
a few cycles, while three more writes take at least 9 cycles. A case that shows the mutant needs the
locator to hold that bank for about 15 cycles in a row at a row change, and no calibration was found
that does so within the bench's 40 s.

4. Run times, run B2
====================

The bench was built once with the sign-off's options (``-O1``) from commit ``787a5d8``. Each run was
repeated three times, each repeat a pass over all eleven runs pinned to its own core (11, 12 and 13)
at the same time. The load average was 0.43 before and 2.01 after. The table gives the middle of the
three walltimes in seconds, the simulated time, and the simulator's speed in the middle repeat.

.. table:: Run times, B2

   ===============  ======  ======  ======  ===========  ===========
   Run              First   Middle  Last    Simulated    Speed
   ===============  ======  ======  ======  ===========  ===========
   ``frame``        12.04   12.05   12.37   23 ms        1.95 ms/s
   ``virus``        0.48    0.49    0.49    969 us       2.09 ms/s
   ``bist``         0.37    0.37    0.38    765 us       2.13 ms/s
   ``resets``       1.83    1.84    1.86    4 ms         2.05 ms/s
   ``registers``    0.21    0.21    0.22    466 us       2.22 ms/s
   ``windows``      10.97   11.00   11.13   22 ms        2.02 ms/s
   ``span``         1.61    1.62    1.69    3 ms         1.95 ms/s
   ``stream``       0.45    0.45    0.47    926 us       2.09 ms/s
   ``fold``         0.36    0.36    0.37    717 us       1.99 ms/s
   ``ignored``      1.89    1.92    1.99    4 ms         2.26 ms/s
   ``assertion``    0.62    0.63    0.66    1 ms         1.94 ms/s
   Total                    30.94
   ===============  ======  ======  ======  ===========  ===========

The total of the middle times is 30.9 s, within the 40 s of the design's bench. Every run simulates at
1.9 to 2.3 ms a second, the runs with random gaps and short lines included, so the time follows the
simulated time and thus the design. ``frame`` and ``windows`` take 75 % of it because each carries
whole output frames (one of 2,450,463 cycles, and two). No testbench change was made for speed.

5. Not checked
==============

* Mutant 103 stays a survivor. No case was found that fills the queue across two rows.
* The copies with monitors, the hand-made mutant and the lowered reference frame were run outside the
  sign-off and are not kept in the project.
* The rest of the sign-off (gate-level simulation of the bench among them) was not run on the new case.
