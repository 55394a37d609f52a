.. ======================================================================
.. 06_power_workload.rst
.. Power runs W1 and W2 on the power workload's arithmetic
.. ======================================================================

=============================================
Runs W1 and W2: the power workload's operands
=============================================

1. Cause
========

The power workload of runs S4 to S7 loaded one calibration entry into every core, with gain 1.0 and both
offsets at 21/64 px, and a lens map with ``k1`` and ``k2`` at zero. Its image gave the footprint pixels
of each core that core's color, so the core values alternated between zero and full scale. The logic
between registers drew 4.7 mW of the 116.3 mW of run S4, and the locator 13.8 mW, although the drop
budget expected the hot spots at the locator's multipliers.

``make virus-activity`` now also gives the toggle rate of every operand and product register of the
arithmetic, from the sign-off's activity of the final netlist over the power window. W1 repeats the power
check of run S4 on its layout with the workload of commit ``90670b3``, and shows where the uniform terms
kept the arithmetic still:

.. code-block:: text

   unit     operand                 bits  toggles/cycle  still
   locator  edge deltas              110          0.010    104
   locator  divisor                   21          0.000     21
   sampler  column weight              6          0.000      6
   sampler  gain                      12          0.000     12
   memories calibration read data    256          0.000    256
   memories core values read data    128          0.000    128
   warp     lens products             65          0.000     65
   warp     scale                     26          0.000     26

Every calibration read returned the same word, so the calibration store's read data never changed, every
triangle had the same doubled area, so the divider's divisor never changed, and the edge deltas of one
cell equalled those of the next. The core values followed the parity of ``r + c``, which is also the bank
pattern of the core values ring, so each bank held one value and its read data never changed either. The
sampler's weights and gain were the same for every core, and a zero ``k1`` and ``k2`` gave zero lens
products and a constant scale.

2. Change
=========

Commit ``cd1bdc4`` changes the bench's ``run_virus`` and its case data only.

* Calibration rows 0 to 15 come from ``tests/cases/virus_calibration.hex``, written by ``python3
  tests/cases/make_bench_cases.py``. Each core's offsets are drawn over the whole field of -256 to +255 and
  its gain over 1 to 4,095, hull cores included, and the cores of a small triangle or a concave cell are
  drawn again until the load rule holds. The generator checks the rule, finds no walk at the step limit
  (the largest takes 6 steps) and finds that the first eight output rows need lattice rows up to 10 only.
* The lens map adds ``k1`` = -699,051 (``0xF55555``) and ``k2`` = 699,050 (``0x0AAAAA``) to the former
  center and ``k0``. ``d(r * s)/dr`` stays at or above 0.808 ``k0``, the scale never saturates, no output
  pixel is black and the model finds no span error.
* Every pixel is the complement of its four neighbours in all 30 bits. The former image placed each core's
  color at its nominal footprint, which no longer lies under the core once the offsets vary.

A trial with ``k2`` = 349,525 gave 120.3 mW on the same layout. Its first rows needed lattice rows up to 12,
so its window started at 1,151,250 ns, and ``k2`` = 699,050 was kept. Before that, RTL simulations of the
bench with a trace of the locator, sampler and warp (kept in the build folder, not in the repository)
compared calibrations. Offsets with their fractions held at 0 or 63, which keep the core values near the
extremes, and offsets that alternate with the parity of the row or column gave lower toggle rates in the
locator than offsets drawn over the whole field.

3. Results
==========

W1 ran ``signoff run signoff/dewarp.toml --only power`` on commit ``90670b3``, and W2 ran ``signoff run
signoff/dewarp.toml --only power,ir`` on commit ``cd1bdc4``, both on the routed layout of run S4 copied
into the build folder. ``make virus-activity`` read each run's outputs. The table compares them.

.. table:: Runs W1 and W2

   ====================================================  ==========  ==========
   Figure                                                W1          W2
   ====================================================  ==========  ==========
   Power window (ns)                                     811,359 to  918,488 to
                                                         861,359     968,488
   Output pixels and sensor lines in the window          1,592, 8    1,261, 7
   Total power (mW)                                      116.26      122.09
   Logic between registers (mW)                          4.67        8.85
   Registers (mW)                                        37.75       39.59
   Clock trees (mW)                                      12.28       12.43
   Macros, with the idle ports (mW)                      61.57       61.23
   Locator (mW)                                          13.83       18.92
   Calibration store (mW)                                23.49       24.34
   Locator clock gate open (%)                           70.7        76.4
   Locator decide stage valid (%)                        54.7        56.4
   Sampler channel stage valid (%)                       6.4         5.8
   ``out_valid`` high (%)                                26.5        21.0
   Worst drop, VDD and VSS (mV)                          10.3, 10.4  10.9, 10.9
   ====================================================  ==========  ==========

The drops of W1 are those of run S4, whose ir check had the same layout and workload; W1 did not run the
ir check. The toggle rates, per bit and core cycle, are as follows.

.. table:: Toggle rates of the operand registers, W1 and W2

   ========  ====================  ====  ==================  ==================
   Unit      Operand               Bits  W1, rate and still  W2, rate and still
   ========  ====================  ====  ==================  ==================
   locator   edge deltas           110   0.010, 104          0.173, 5
   locator   edge starts           150   0.063, 77           0.170, 0
   locator   edge products         260   0.062, 159          0.205, 0
   locator   divisor               21    0.000, 21           0.185, 1
   locator   dividends             42    0.101, 19           0.229, 0
   locator   divider remainders    168   0.066, 108          0.245, 0
   locator   blend shares          22    0.228, 2            0.263, 2
   locator   blend differences     66    0.105, 0            0.190, 0
   locator   blend products        120   0.176, 0            0.248, 0
   memories  calibration read      256   0.000, 256          0.111, 0
   memories  core values read      128   0.000, 128          0.042, 8
   sampler   pixel steps           22    0.000, 22           0.003, 0
   sampler   column weight         6     0.000, 6            0.010, 0
   sampler   row step              17    0.000, 17           0.005, 1
   sampler   row weight            6     0.000, 6            0.010, 0
   sampler   mixed value           22    0.005, 12           0.005, 1
   sampler   gain                  12    0.000, 12           0.010, 0
   sampler   gain products         50    0.002, 40           0.005, 1
   warp      radius operands       24    0.064, 0            0.051, 0
   warp      radius product        24    0.089, 0            0.071, 0
   warp      lens terms k1, k2     48    0.000, 48           0.000, 48
   warp      radius steps          17    0.042, 0            0.033, 0
   warp      lens products         65    0.000, 65           0.062, 1
   warp      position              22    0.024, 11           0.019, 11
   warp      scale                 26    0.000, 26           0.038, 6
   warp      offset products       66    0.019, 45           0.047, 5
   warp      sample differences    102   0.020, 3            0.021, 0
   warp      column weight         9     0.109, 2            0.093, 0
   warp      row blend operands    57    0.048, 0            0.066, 0
   warp      row weight            9     0.000, 6            0.050, 1
   ========  ====================  ====  ==================  ==================

The power of W2, as the check reported it:

.. code-block:: text

   PASS  power        5 of 5 items passed, 210 s
           note: activity is counted from 918488 to 968488 ns of the run's 968656
   PASS  ir           2 of 2 items passed, 410 s
   pass drop/VDD: 0.90517 % (at most 1.6), 10.9 mV at clkbuf_7_12_0_clk_core (815.76, 623.192)
   pass drop/VSS: 0.91108 % (at most 1.6), 10.9 mV at clkbuf_leaf_27__0921_ (935.216, 733.625)

The logic between registers nearly doubles and the locator gains 5.1 mW. The worst drop stays at the same
clock buffers in band B. A scan of the node voltages that the ir checks wrote puts the worst locator cell
at 10.3 mV on ``VDD`` and 10.4 mV on ``VSS`` in W2, against 9.7 mV and 9.8 mV in run S4, still below the
buffers. The warp gives fewer pixels, because output rows 2 and 3 of the new map cross from tile row 3
into tile row 4 and touch 30 tiles each against 26 (footprint tiles of the reference model,
``footprint_tiles``), so the warp waits for more fills, and the tile cache and core values ring draw a
little less.

4. What stays open
==================

* The sampler's operands move in W2 but its channel stages are busy in under 6 % of the window, because
  the sensor lines arrive at the pixel rate, so its products add little power whatever the calibration.
* The lens terms are loaded at the frame start, so ``term_k1`` and ``term_k2`` never toggle in the window.
* The warp's position registers keep 11 bits still, because ``dx`` and ``dy`` step by two.
* Only the power and ir checks ran on the new workload. The bench passed its nine runs on the RTL
  (``signoff run signoff/dewarp.toml --only design,bench``), in 37.6 s together, the virus run in 0.94 s.
  Gate-level simulation, coverage and mutants were not run with it.
* ``runs/signoff.csv`` still holds the virus window and power of run S7, so the record check of the next
  whole run will differ on ``bench_virus_start_ns``, ``bench_virus_end_ns`` and ``power_mw`` until the
  file is renewed.
