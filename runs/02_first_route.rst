.. ======================================================================
.. 02_first_route.rst
.. First routed layouts and their sign-off subset
.. ======================================================================

==========================
Runs R1 to R9: first route
==========================

1. Causes and fixes
===================

The first clock tree needed 13,012 hold buffers and still missed hold by 0.29 ns. The SRAMs ask 0.3 to
0.9 ns of hold on their inputs at 1,700 endpoints, and the placement's list of cells not to use barred
the delay cells. Hold repair now uses ``sg13g2_dlygate4sd1/2/3_1``, and about 3,000 cells meet hold.

Global routing ended 3,317 tracks over, mostly at x 0 to 200 um and y 800 to 1,200 um. About 400 nets
from the register port and test logic in the south-west reach the north band, and with the inner tiers
flush against the west core edge they could only pass through the 20 um core margin. The inner tiers now
stand 150 um off the west edge. The overflow fell to 229 tracks and then, with layer adjustments of 0.3,
0.3, 0.25, 0.05 and 0 on Metal1 to Metal5, to one track.

The first detailed route left 226 Metal4 shorts between VDD and VSS at y = 979.02 um. The SRAMs' supply
pins run to their edges, and N-inner abutted S-inner, so the VDD pin of one macro touched the VSS pin of
the other. N-inner now stands 2 um above S-inner.

The flow extracts with the kit's nominal rules and the sign-off takes 12% more capacitance at the slow
corner, so the flow read setup about 0.35 ns better than the sign-off (0.455 against 0.110 ns in run 8).
Setup repair now keeps 0.3 ns in hand.

Port buffers were missing on 136 ports, and the clock gates' test-enable net, constant in every mode,
was left at 3.0 ns of slew. Ports now get buffers in detailed placement, and the test-enable net one
strong buffer.

2. Sign-off subset
==================

Each run was judged by ``signoff run signoff/dewarp.toml --only slack,electrical,routing,antenna``.
The table below gives the verdicts (items passed) and the worst slacks in ns.

.. table:: Sign-off subset by run

   ====  ======================================  =======  ==============  ==============  =======  =======  =======
   Run   Change                                  antenna  electrical      slack           routing  setup    hold
   ====  ======================================  =======  ==============  ==============  =======  =======  =======
   1     first routed layout                     PASS     FAIL, 32 of 37  FAIL, 76 of 84  PASS     0.535    -0.068
   4     port buffers, routed hold repair        PASS     FAIL, 33 of 37  PASS            PASS     0.611    0.061
   5     clock gate enable buffer                PASS     PASS            PASS            PASS     0.506    0.047
   7     smaller RTL                             PASS     FAIL, 21 of 37  PASS            PASS     0.112    0.078
   8     design repair on routes                 PASS     PASS            PASS            PASS     0.110    0.079
   9     setup margin 0.3 ns                     PASS     PASS            PASS            PASS     0.415    0.058
   ====  ======================================  =======  ==============  ==============  =======  =======  =======

Run 1 failed on these lines.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_locator.u_clock_gate.u_cell/SCE 3.002 ns (at most 2.507)
   fail port_buffers: 136 ports meet logic with no buffer or pad between: out_data[0], out_data[11], ...
   fail hold/func/fast_1p32V_m40C: -0.0071 ns, u_calib_store.g_bank[2].u_bank.read_q$_DFF_P_/Q to ...u_macro/A_REN
   fail hold/shift/slow_1p08V_125C: -0.067566 ns, pix_data[4] to u_sensor_ring.data_q[4]$_DFF_P_/D; 6 of 20147 endpoints miss

Run 7 failed on the load of long wires that the smaller RTL brought, and design repair now runs again on
the global routes and on the extracted wires.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 17 pins over; worst u_mbist.macro_fail[11]$_DFF_PN0_/Q 387.5 fF (at most 300)

3. Open
=======

Global routing still ends one track over against the adjusted capacity, in band A above calibration
bank 2 near (605 to 648, 1,224 to 1,267) um, where 132 ``a22oi_1`` cells of a read multiplexer sit
between two columns of the grid's via stacks. No gcell edge is short of real tracks, and the detailed
route has no marker. The platform's Liberty of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` gives its ``A_DOUT``
pins a limit of 6.4e-14 pF, so the flow's own reports always show 256 false capacitance violations; the
sign-off's electrical check passes them.
