.. ======================================================================
.. 14_bench_time.rst
.. Bench run time, runs B5 and B6
.. ======================================================================

===========================================
Runs B5 and B6: where the bench's time goes
===========================================

1. Cause
========

On the present machine the eleven bench runs take about 64 s (middle of three), against the 40 s of the
design's bench. Every run simulates at about 1 ms a second, so the time follows the simulated time.
The bench was built outside the sign-off with its options (Verilator 5.046, ``--binary --timing -O1``,
the kit's memory models), once more with ``--prof-cfuncs``, and ``+test=frame`` was sampled with
``perf record``. The samples divide as below.

.. table:: Profile of the frame run

   =====================================================  ==========
   Part                                                   Samples
   =====================================================  ==========
   Design logic, memory models included                   67.1 %
   Scheduler: trigger evaluation and regions              22.2 %
   Runtime: coroutines, delay queue, allocation           6.9 %
   Testbench processes and functions                      1.7 %
   Other                                                  2.1 %
   =====================================================  ==========

The largest design parts are the sampler (6.8 %), the tile cache (6.4 %), the memories (25.8 % with their
wrappers) and the locator (11.2 % with its divider, edge, blend and quad units). The testbench's own code, which
holds the output monitor, the row CRC, the pixel driver and the register tasks, takes 1.7 %. The
scheduler and the runtime are shared by the design's 26 clock triggers (the gated clocks among them),
the three clock processes and the testbench's waits on falling edges. The trigger scheduler, which
resumes those waits, takes about 4 %, and the delay queue of the clocks about 2.4 % (``+test=span``).
Even a testbench that cost nothing per cycle would save at most about 10 %.

The simulated time is 68.3 ms over all runs. The frame run holds the measured frame (2,450,463 cycles,
20.4 ms) and ``+test=windows`` holds two whole frames (11.7 ms and 8.9 ms to their last rows), 41 ms
that neither run can lose. Most of the rest is sensor lines that the checks need. Idle time that
checks nothing was found only in the calibration loads ahead of a window. A register write takes about
220 ns, so a whole calibration takes 0.9 ms and eight lattice rows 0.11 ms.

2. Change
=========

The frame run's second window and the resets, span, fold and ignored runs now write their calibration
rows after the window is queued, as window 0 of ``+test=windows`` already did. Lattice row ``r`` lies
on line ``7 * r + 35`` (within 4 px), and a line takes about 7 us, so row 0 is needed about 215 us after
the window starts and each further row 48 us later, while a row loads in 14 us. Every entry is thus
written long before its first read, and the runs pass with the same row CRCs. The frame run's first
window and its ``frame_cycles`` are untouched, and every run compares the same rows with the same
tables and makes the same register checks.

The assertion run keeps its loads ahead of its windows. Its reset instants follow the random
``out_ready`` draws, and with its loads moved no reset found the sampler draining with visits in flight,
so the else arm of ``rtl/sampler.sv:154`` was no longer covered (a first sign-off run of the change).

.. table:: Simulated time of each run in ms

   ===============  ========  ========
   Run              Before    After
   ===============  ========  ========
   ``frame``        23.43     22.53
   ``resets``       3.74      3.06
   ``span``         9.59      9.14
   ``fold``         0.72      0.60
   ``ignored``      4.32      4.21
   Other six        26.50     26.50
   Total            68.30     66.05
   ===============  ========  ========

The six other runs end at the same instant as before, and the assertion run's log is the same line for
line.

3. Check, run B6
================

Run B6 is ``signoff run signoff/dewarp.toml -j 4 --only lock,design,bench,mutants,coverage`` on commit
``ec7e9ed``. Every run passed and ``bench_frame_cycles`` stayed at 2,450,463. The bench's runs shared the
machine with the coverage runs.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 263 s
           note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 966 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Every mutant has the verdict of run B3, and mutant 103 is caught by ``test=span``. The runs named as
catching many mutants moved from ``test=registers`` and ``test=bist`` to ``test=fold``, which now ends
sooner. The uncovered points are the same 13 as before.

.. table:: Bench figures before and after

   ============================  ================  ================
   Figure                        B3                B6
   ============================  ================  ================
   Mutants caught, all           28 of 30          28 of 30
   Mutants caught, control       15 of 20          15 of 20
   Lines covered (%)             98.67             98.67
   Branches covered (%)          97.85             97.85
   ``rtl_simulation_s`` (s)      85.7              71.5
   ============================  ================  ================

Both simulation times were taken on a loaded machine and do not compare with each other.

4. Run times, run B5
====================

The bench was built as in section 1 from commit ``dfabd48`` and from ``ec7e9ed``. Each was timed with
three passes over all eleven runs at the same time, pinned to cores 11, 12 and 13, the second build
right after the first. The load average was 0.03 before the first and 2.18 before the second. The
table gives the shortest, middle and longest walltimes in seconds.

.. table:: Run times, B5

   ===============  ======  ======  ======  ======  ======  ======
   Run              Before                  After
   ---------------  ----------------------  ----------------------
   \                First   Middle  Last    First   Middle  Last
   ===============  ======  ======  ======  ======  ======  ======
   ``frame``        22.83   24.02   24.15   27.23   29.32   29.42
   ``virus``        1.30    1.31    1.31    0.94    1.30    1.33
   ``bist``         0.92    1.02    1.02    1.05    1.06    1.13
   ``resets``       4.13    4.47    4.50    4.27    4.29    4.35
   ``registers``    0.36    0.38    0.39    0.61    0.62    0.63
   ``windows``      20.91   21.29   21.80   20.17   20.44   28.03
   ``span``         12.01   12.74   12.96   7.91    8.71    9.10
   ``stream``       0.78    1.10    1.22    0.77    0.78    0.80
   ``fold``         0.73    0.94    0.95    0.51    0.52    0.56
   ``ignored``      4.12    4.46    4.97    3.20    3.42    3.86
   ``assertion``    1.29    1.44    1.58    1.02    1.05    1.11
   Total                    73.17                   71.49
   ===============  ======  ======  ======  ======  ======  ======

An earlier timing on the idle machine (load average 0.00 before, 1.99 after), with the same protocol,
gave 53.9 s in all for the bench of ``b77e670`` (the span run at 2.88 s) and 64.0 s for that of
``c7602c9`` (span 9.81 s, windows 22.68 s against 18.31 s, though that run is the same in both), by the
middle of three passes. Run B2 gave 30.9 s for the bench of ``787a5d8`` on a faster machine, where every
run simulated at about 2 ms a second.

The machine's speed varied by up to a quarter between passes, more than the change (``frame`` simulates
0.9 ms less and took 5 s longer, and ``registers``, whose simulation is the same, took 60 % longer). The saving
that holds is the simulated time of section 2, 3.3 %, about 2.2 s at 1 ms a second. The bench stays at
about 65 to 75 s on this machine.

5. Not checked
==============

* The bench stays over 40 s on this machine. The two runs with whole frames take about 40 s of it at
  the present speed, so the bound cannot be met by the testbench without dropping a whole frame, which
  section 10.3 of the specification asks for.
* The per-cycle work of the testbench (the output monitor on every falling edge of ``clk_core``, the
  feeder on every falling edge of ``clk_pix``) was left as it is. It costs a few percent, and the
  feeder's clearing of the strobes on each edge is what the short lines of ``+test=ignored`` rely on.
* The rest of the sign-off was not run, gate-level simulation of the bench among them.
* The profiled builds were made outside the sign-off and are not kept in the project.
