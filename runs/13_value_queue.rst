.. ======================================================================
.. 13_value_queue.rst
.. Value queue across lattice rows caught, runs B3 and B4
.. ======================================================================

=============================================================
Runs B3 and B4: the value queue across rows, caught in a span
=============================================================

1. Change
=========

Mutant 103 (the value queue's row field written in every cycle) matters only while the queue is full with
its oldest entry in another lattice row than its newest. That needs the locator to read the oldest entry's
bank in about 13 cycles in a row at a row change, and the sampler writes the end of a row and the start of
the next one only in a visit whose line holds cores 3 to 4 px low (run B1).

The span run gains a third window, sampled with ``bench_low_calibration.hex`` under the quarter map
(``cu`` and ``cv`` 65,535, ``k0`` 4,194,304, ``k1`` and ``k2`` 0). The map shows the whole window at one
output pixel a sensor pixel, so an output row passes 32 tiles and refills them in the 16 slots. The
sampler waits at line 199 until the span leaves lattice row 0, and then writes the low end of row 23 and
the start of row 24 while the locator fills the first row of tile row 3. Its first 200 rows are compared
with ``bench_quarter_crc.hex``, which ``tests/cases/make_bench_cases.py`` writes from the model. The
generator's new checks all pass:

.. code-block:: text

     ok   quarter lens keeps the load rule
     ok   quarter map: no span error
     ok   quarter map: rows from the command line
     ok   quarter map: core (23, 62) as zero changes rows 188 to 199 of the first 200

The other cases and their files are unchanged.

2. Check outside the sign-off
=============================

The bench was built in Verilator 5.046 (``--binary --timing -O1``, the kit's memory models, the clock gate
and clock mux cell models of the unit benches) from a copy of the RTL and from a copy with the mutant made
by hand, with ``queue_row`` written in an always block of its own without the ``value_write`` condition.
On the copy of the RTL ``+test=span`` passes. On the mutant it ends in ``BENCH FAIL``, with 12 of the 216
rows compared wrong, rows 188 to 199 of the quarter frame:

.. code-block:: text

   [9228780.8 ns] ERROR frame 2 row 188 CRC 813546c7, expected 0ec101b7 (tests/cases/bench_quarter_crc.hex)
   [9587116.3 ns] 12 errors, 3 frames started, 0 completed, 216 rows compared, 6168 register accesses

The wrong CRCs of rows 188 to 193 equal the model's with core (23, 62) given a zero gain. A monitor bound
into the value ring found the queue full with rows 23 and 24 in 8 cycles, with core (23, 62) at its head
for up to 20 cycles. The monitor and the copies are not kept in the project.

3. Check, run B3
================

Run B3 is ``signoff run signoff/dewarp.toml -j 4 --only lock,design,bench,mutants,coverage`` on commit
``c7602c9``, run on an earlier commit with the same bench and cases. Every run passed and ``bench_frame_cycles`` stayed at 2,450,463.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1091 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Mutant 103 is caught by ``test=span``. The survivors are 6 and 26 over all modules and 92, 99, 104, 106 and
107 in control logic.

.. table:: Bench figures before and after

   ============================  ================  ================
   Figure                        B1                B3
   ============================  ================  ================
   Mutants caught, all           28 of 30          28 of 30
   Mutants caught, control       14 of 20          15 of 20
   Lines covered (%)             98.67             98.67
   Branches covered (%)          97.85             97.85
   ``rtl_simulation_s`` (s)      31.0              85.7
   ============================  ================  ================

The simulator ran at about 0.8 ms a second in B3, against about 2 ms a second in B2, since the machine
was loaded, so the 85.7 s of B3 does not compare with B1.

4. Run times, run B4
====================

``+test=span`` before and after the change were built as in section 2 and run three times each, the two
at the same time on cores 11 and 12. The load average was 5.0 before and 4.6 after. The table gives the
shortest, middle and longest walltimes in seconds, the simulated time and the middle repeat's speed.

.. table:: Run times of the span run, B4

   ===========  ======  ======  ======  ===========  ===========
   Commit       First   Middle  Last    Simulated    Speed
   ===========  ======  ======  ======  ===========  ===========
   ``b77e670``  2.70    2.82    2.84    3 ms         1.16 ms/s
   ``c7602c9``  8.09    8.35    8.36    10 ms        1.15 ms/s
   ===========  ======  ======  ======  ===========  ===========

The run's simulated time grows from 3 ms to 10 ms. At the speed of B2 (1.95 ms/s for ``span``) the run
would take about 4.8 s, and the whole bench about 34 s against 30.9 s, within the 40 s of the design's
bench. The whole bench was not timed again on an idle machine.

5. Not checked
==============

* The rest of the sign-off was not run, gate-level simulation of the bench among them. The span run's
  longer window also lengthens the gate-level runs.
* The bench's total time on an idle machine is an estimate from B2's speed.
