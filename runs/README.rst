.. ======================================================================
.. README.rst
.. Table of layout and sign-off runs
.. ======================================================================

====
Runs
====

1. Table
========

Each run that decided something is listed below with the stage it reached. Slacks are the worst at the
slow corner (1.08 V, 125 C) in the functional mode, in ns, from the flow's own timer before routing and
from the sign-off command after it. Hold at placement is with ideal clocks and is not repaired there, and
from S4 on it is the worst over every mode and corner (scan shift at the fast corner).
Overflow is global-route overflow in tracks, DRC the router's markers up to R9 and the kit deck's
markers from S1 on, and area the cell area without macros. A dash marks a figure the run did not produce,
and "pass" a check that passed in a run whose figures were not kept (S1 was stopped in its DRC, and S2's
report was replaced by the next run).

.. table:: Runs

   =====  =======================================  ==============  ======  =====  ======  ========  =====  ==========  ===================================
   Run    RTL and flow                             Stage reached   WNS     TNS    Hold    Overflow  DRC    Area (mm2)  Record
   =====  =======================================  ==============  ======  =====  ======  ========  =====  ==========  ===================================
   P1     first whole RTL, 65,235 cells            placement       -3.35   -      -0.71   -         -      1.01        ``01_placement_bands.rst``
   P2     units held to their bands, 58,880        placement       +0.83   0      -0.71   -         -      1.10        ``01_placement_bands.rst``
   R1     first route, 58,880 cells                detailed route  +0.54   -      -0.07   3,317     0      -           ``02_first_route.rst``
   R9     delay cells for hold, west gap, seam     detailed route  +0.41   0      +0.06   1         0      1.20        ``02_first_route.rst``
   S1     frozen RTL ``a7fbb35``, 55,608 cells     sign-off, DRC   pass    pass   pass    1         -      -           ``03_signoff.rst``
   S2     GDS merge by memory trees                whole sign-off  pass    pass   pass    1         6      1.20        ``03_signoff.rst``
   S3     Metal1 keep-out at the memories          sign-off        -0.01   -0.01  pass    1         -      -           ``03_signoff.rst``
   S4     setup margin 0.4 ns                      whole sign-off  +0.08   0      +0.08   1         0      1.20        ``03_signoff.rst``
   S5     stuck cell bound in the bench            whole sign-off  +0.08   0      +0.08   1         0      1.20        ``03_signoff.rst``
   S6     stuck cell as an own check               whole sign-off  +0.08   0      +0.08   1         0      1.20        ``03_signoff.rst``
   X1     extra DRC rules and density of S6        DRC only        -       -      -       -         97     -           ``03_signoff.rst``
   S7     ``make signoff`` from a clean checkout   whole sign-off  +0.08   0      +0.08   1         0      1.20        ``03_signoff.rst``
   V1     hand-off views of S6 read back           views only      +0.03   0      +0.09   -         -      -           ``05_views.rst``
   W1     layout of S4, workload of ``90670b3``    power           -       -      -       -         -      -           ``06_power_workload.rst``
   W2     layout of S4, workload of ``cd1bdc4``    power, IR       -       -      -       -         -      -           ``06_power_workload.rst``
   E1     register-by-register equivalence job     rtl check only  -       -      -       -         -      -           ``07_equivalence.rst``
   G1     edge buses, workload of S4               power, IR       -       -      -       -         -      -           ``08_ir_hot_spots.rst``
   G2     G1 with a last whole global route        grid to slack   +0.47   0      -0.02   0         -      -           ``08_ir_hot_spots.rst``
   G3     second straps, hold margin ``7519c75``   slack, IR       +0.41   0      +0.11   0         -      -           ``08_ir_hot_spots.rst``
   M1     bench runs ``ignored``, ``assertion``    bench, mutants  -       -      -       -         -      -           ``03_signoff.rst``
   S8     G3 layout, new bench ``895bd77``         whole sign-off  +0.41   0      +0.11   0         0      1.23        ``03_signoff.rst``
   V2     hand-off views of S8 read back           views only      +0.35   0      +0.14   -         -      -           ``05_views.rst``
   X2     density rules of S8                      DRC only        -       -      -       -         96     -           ``03_signoff.rst``
   S9     ``make signoff``, clean ``b4d11c3``      whole sign-off  +0.41   0      +0.11   0         0      1.23        ``03_signoff.rst``
   S10    release bars on S9's checkout            release         +0.41   0      +0.11   0         0      1.23        ``03_signoff.rst``
   X3     extra DRC rules on S9's layout           DRC only        -       -      -       -         0      -           ``12_release_1_1.rst``
   E2     rtl check alone again on S9's layout     rtl only        -       -      -       -         -      -           ``12_release_1_1.rst``
   C1     trunk buffers off the pin strips         slack, IR       +0.48   0      +0.05   0         0      -           ``11_clock_spread.rst``
   C2     C1, scan scenes before extraction        slack, IR       +0.48   0      +0.15   0         0      -           ``11_clock_spread.rst``
   C3     C2, strong buffers between via stacks    slack, IR       +0.17   0      +0.15   0         0      -           ``11_clock_spread.rst``
   C4     C2 with ``scan_in[0]`` on ``clk_reg``    slack, IR       +0.47   0      +0.16   0         0      -           ``11_clock_spread.rst``
   S11    C4 layout, ``--record`` on ``d6bb561``   whole sign-off  +0.47   0      +0.16   0         0      1.22        ``12_release_1_1.rst``
   X4     extra DRC rules on S11's layout          DRC only        -       -      -       -         0      -           ``12_release_1_1.rst``
   B1     bench rows 3 to 4 px low ``787a5d8``     bench, mutants  -       -      -       -         -      -           ``10_bench.rst``
   B2     bench run times of B1's commit           bench only      -       -      -       -         -      -           ``10_bench.rst``
   V3     views of C4, sign-off's extraction       views only      +0.47   0      +0.16   -         -      -           ``09_views_bounded.rst``
   V4     V3's models against the flat netlist     views only      +0.47   0      +0.16   -         -      -           ``09_views_bounded.rst``
   S12    ``make signoff``, clean ``747b22f``      whole sign-off  +0.47   0      +0.16   0         0      1.22        ``12_release_1_1.rst``
   S13    release bars on S12's checkout           release         +0.47   0      +0.16   0         0      1.22        ``12_release_1_1.rst``
   V5     models aligned, ``b77e670``              views only      +0.47   0      +0.16   -         -      -           ``09_views_bounded.rst``
   S14    ``make signoff``, clean ``b77e670``      whole sign-off  +0.47   0      +0.16   0         0      1.22        ``12_release_1_1.rst``
   S15    release bars on ``b77e670``              release         +0.47   0      +0.16   0         0      1.22        ``12_release_1_1.rst``
   B3     quarter map in span run ``c7602c9``      bench, mutants  -       -      -       -         -      -           ``13_value_queue.rst``
   B4     span run times before and after B3       bench only      -       -      -       -         -      -           ``13_value_queue.rst``
   B5     bench profile and run times ``ec7e9ed``  bench only      -       -      -       -         -      -           ``14_bench_time.rst``
   B6     calibration loads behind the window      bench, mutants  -       -      -       -         -      -           ``14_bench_time.rst``
   S16    ``make signoff``, clean ``1dd10b5``      whole sign-off  +0.47   0      +0.16   0         0      1.22        ``12_release_1_1.rst``
   S17    release bars on S16's checkout           release         +0.47   0      +0.16   0         0      1.22        ``12_release_1_1.rst``
   Q1     first ECO patch, early equiv and rtl     equiv, rtl      -       -      -       -         -      -           ``15_surround_eco.rst``
   Q2     locator roots by constant nets           equiv, rtl      -       -      -       -         -      -           ``15_surround_eco.rst``
   Q3     roots without select, merged mux         equiv, rtl      -       -      -       -         -      -           ``15_surround_eco.rst``
   Q4     port buffers kept on the chains          equiv, rtl      -       -      -       -         -      -           ``15_surround_eco.rst``
   Q5     first ECO route, 656 cells added         detailed route  -       -      -       0         0      -           ``15_surround_eco.rst``
   Q6     repair on the patch's nets, 429 cells    sign-off part   +0.47   0      +0.09   0         0      -           ``15_surround_eco.rst``
   Q7     extracted hold repair, 543 cells         sign-off part   +0.47   0      +0.11   0         0      -           ``15_surround_eco.rst``
   Q8     new registers' names escaped             sign-off part   +0.47   0      +0.11   0         0      -           ``15_surround_eco.rst``
   Q9     Q8 layout, ``--record`` on ``5c92d03``   whole sign-off  +0.47   0      +0.11   0         0      1.23        ``15_surround_eco.rst``
   S18    ``make signoff``, clean ``5c92d03``      whole sign-off  +0.47   0      +0.11   0         0      1.23        ``15_surround_eco.rst``
   S19    release bars, release 1.2 on S18         release         +0.47   0      +0.11   0         0      1.23        ``15_surround_eco.rst``
   S20    release bars, release 1.1 on S18         release         +0.47   0      +0.16   0         0      1.22        ``15_surround_eco.rst``
   V6     ECO views' port reference traced         views only      +0.47   0      +0.11   -         -      -           ``16_release_1_2_1.rst``
   V7     SDC at three corners, both views         views only      +0.47   0      +0.11   -         -      -           ``16_release_1_2_1.rst``
   B7     ECO bench: warp color bits, mutants      bench, mutants  -       -      -       -         -      -           ``16_release_1_2_1.rst``
   S21    ``make signoff``, clean ``e88bd5f``      whole sign-off  +0.47   0      +0.11   0         0      1.23        ``16_release_1_2_1.rst``
   S22    release bars, release 1.2.1 on S21       release         +0.47   0      +0.11   0         0      1.23        ``16_release_1_2_1.rst``
   S23    release bars, release 1.1 on S21         release         +0.47   0      +0.16   0         0      1.22        ``16_release_1_2_1.rst``
   N0     early check, placed netlist with spares  equiv, rtl      -       -      -       -         -      -           ``17_release_2_0.rst``
   N1     release 2.0 sources, spare islands       detailed route  -0.06   -      +0.16   0         0      -           ``17_release_2_0.rst``
   N2     timing-driven placement, routed repair   detailed route  +0.42   0      +0.16   0         0      -           ``17_release_2_0.rst``
   N3     setup margins 0.6 and 0.5                global route    -       -      -       1         -      -           ``17_release_2_0.rst``
   N4     placement density 0.60                   global route    -       -      -       1         -      -           ``17_release_2_0.rst``
   N5     Metal2 and Metal4 adjustments            detailed route  +0.50   0      +0.16   0         0      -           ``17_release_2_0.rst``
   N6     every scan flop drive stitched           detailed route  +0.40   0      +0.16   0         0      -           ``17_release_2_0.rst``
   N7     spares after the repairs                 global route    -       -      -       1         -      -           ``17_release_2_0.rst``
   N8     Metal2 adjustment 0.1                    whole sign-off  +0.48   0      +0.16   0         0      1.27        ``17_release_2_0.rst``
   N9     scan port buffers, scan scenes' wires    whole sign-off  +0.47   0      +0.16   0         0      1.27        ``17_release_2_0.rst``
   N10    read registers' inverters removed        global route    -       -      -       1         -      -           ``17_release_2_0.rst``
   N11    half density above calib_store pins      global route    -       -      -       1         -      -           ``17_release_2_0.rst``
   S24    ``make signoff``, clean ``4286f17``      whole sign-off  +0.47   0      +0.16   0         0      1.27        ``17_release_2_0.rst``
   S25    release bars, release 2.0 on S24         release         +0.47   0      +0.16   0         0      1.27        ``17_release_2_0.rst``
   N9p    rtl check, N9's placed netlist           rtl             -       -      -       -         -      -           ``17_release_2_0.rst``
   V8     views check timed in OpenSTA             views only      +0.47   0      +0.16   -         -      -           ``17_release_2_0.rst``
   S26    ``make signoff``, clean ``0301727``      whole sign-off  +0.47   0      +0.16   0         0      1.27        ``17_release_2_0.rst``
   N12    islands moved to reach the rows          global route    -       -      -       2         -      -           ``17_release_2_0.rst``
   N12r   N12 past the overflow check, probe       detailed route  +0.50   0      +0.15   2         0      -           ``17_release_2_0.rst``
   N13    N12, Metal1 and Metal2 adjustments       global route    -       -      -       3         -      -           ``17_release_2_0.rst``
   N14    N12, cells padded at the edges over      global route    -       -      -       5         -      -           ``17_release_2_0.rst``
   S27    ``make signoff``, clean ``c3a9924``      whole sign-off  +0.47   0      +0.16   0         0      1.27        ``17_release_2_0.rst``
   S28    release bars, release 2.0 on S27         release         +0.47   0      +0.16   0         0      1.27        ``17_release_2_0.rst``
   F1     2.1: island 78's mux for bit 11          detailed route  -       -      -       0         2      1.27        ``18_release_2_1.rst``
   F2     2.1: ID select at fanout 9               final stage     +0.46   0      +0.16   0         0      1.27        ``18_release_2_1.rst``
   F3     2.1: final plan, 15 spare gates          whole sign-off  +0.47   0      +0.16   0         0      1.27        ``18_release_2_1.rst``
   S29    F3 with ``--record``                     whole sign-off  +0.47   0      +0.16   0         0      1.27        ``18_release_2_1.rst``
   S30    ``make signoff``, clean ``df5ea81``      whole sign-off  +0.47   0      +0.16   0         0      1.27        ``18_release_2_1.rst``
   S31    ``make eco-signoff`` on S30 at 8b70fd0   whole sign-off  +0.47   0      +0.16   0         0      1.27        ``18_release_2_1.rst``
   S32    ``make signoff``, clean ``03e87c0``      whole sign-off  +0.47   0      +0.16   0         0      1.27        ``18_release_2_1.rst``
   B8     2.1: hand-made mutants, unit bench       bench, mutants  -       -      -       -         -      -           ``18_release_2_1.rst``
   S33    ``make signoff``, clean ``fbedaf4``      whole sign-off  +0.47   0      +0.16   0         0      1.27        ``18_release_2_1.rst``
   S34    release bars, release 2.0 on S33         release         +0.47   0      +0.16   0         0      1.27        ``18_release_2_1.rst``
   S35    release bars, release 2.1 on S33         release         +0.47   0      +0.16   0         0      1.27        ``18_release_2_1.rst``
   A1     3.0 analysis on S33's layout             activity        -       -      -       -         -      -           ``19_release_3_0.rst``
   A2     S33 with measured memory additions       power, IR       -       -      -       -         -      -           ``19_release_3_0.rst``
   R0     2.1's RTL, release 3.0's flow            detailed route  +0.34   0      +0.12   0         0      -           ``19_release_3_0.rst``
   K1     171 clock gates ``003c21d``              sign-off part   +0.50   0      +0.09   0         0      -           ``19_release_3_0.rst``
   C1     gated RTL, coverage and mutants          bench, mutants  -       -      -       -         -      -           ``19_release_3_0.rst``
   C2     position clip as an assignment           coverage        -       -      -       -         -      -           ``19_release_3_0.rst``
   K2     K1 with the gate enable report           final stage     +0.50   0      +0.09   0         0      -           ``19_release_3_0.rst``
   K3     trunk buffers moved after legalizing     final stage     +0.35   0      +0.08   0         0      -           ``19_release_3_0.rst``
   S36    K3 with ``--record``                     whole sign-off  +0.35   0      +0.08   0         0      1.24        ``19_release_3_0.rst``
   K4     spare sites 10 um inside the reach       placement       -       -      -       -         -      -           ``19_release_3_0.rst``
   K5     spare sites 8 um inside the reach        final stage     +0.46   0      +0.10   0         0      -           ``19_release_3_0.rst``
   B9     survivor mutants on the unit benches     unit benches    -       -      -       -         -      -           ``19_release_3_0.rst``
   S37    K5 with ``--record``                     whole sign-off  +0.46   0      +0.10   0         0      1.24        ``19_release_3_0.rst``
   S38    ``make signoff``, clean ``16a87d8``      whole sign-off  +0.46   0      +0.10   0         0      1.24        ``19_release_3_0.rst``
   S39    release bars, release 3.0 on S38         release         +0.46   0      +0.10   0         0      1.24        ``19_release_3_0.rst``
   A3     4.0 area analysis on K5's layout         area            -       -      -       -         -      1.24        ``20_release_4_0.rst``
   A4     4.0 timing analysis on K5 with S37's RC  timing          +0.46   0      +0.10   -         -      -           ``20_release_4_0.rst``
   Y1     register proofs at ``acb557f``           proofs          -       -      -       -         -      -           ``20_release_4_0.rst``
   O1     3.0 netlist, Q-only flops, new outline   final stage     +0.41   0      +0.12   0         0      -           ``20_release_4_0.rst``
   T1     3.0 netlist, memory clocks, chain order  final stage     +0.43   0      +0.12   0         0      -           ``20_release_4_0.rst``
   D1     3.0 RTL, downsizing holds kept cones     final stage     +0.51   0      +0.10   0         0      -           ``20_release_4_0.rst``
   L0a    frozen RTL and outline                   placement       -       -      -       -         -      -           ``20_release_4_0.rst``
   L0b    L0a with rare bins first                 tree            -       -      -       -         -      -           ``20_release_4_0.rst``
   L1     L0b with any mux drive, ``ef7c0da``      final stage     +0.38   0      +0.12   0         0      1.07        ``20_release_4_0.rst``
   S40    L1, whole sign-off                       whole sign-off  +0.39   0      +0.12   0         0      1.07        ``20_release_4_0.rst``
   S41    L1 with the pending rows, ``1386e74``    whole sign-off  +0.39   0      +0.12   0         0      1.07        ``20_release_4_0.rst``
   I1     L1, power and ir with the new taps       power, ir       -       -      -       -         -      -           ``20_release_4_0.rst``
   Z1     ``16a87d8`` against the new lock         lock, bench     -       -      -       -         -      -           ``20_release_4_0.rst``
   Z2     ``f98bc01`` before the repairs           lock, bench     -       -      -       -         -      -           ``20_release_4_0.rst``
   J1     lockstep, repaired RTL                   lockstep        -       -      -       -         -      -           ``20_release_4_0.rst``
   L2     repaired RTL, one tie cell               global route    +0.87   0      +0.06   58        -      -           ``20_release_4_0.rst``
   L3     a tie cell for each band                 tree stage      -       -      -       -         -      -           ``20_release_4_0.rst``
   L7     mux copies with buffers                  global route    +0.70   0      +0.05   2         -      -           ``20_release_4_0.rst``
   L9     test copy tied, 45 % spot                global route    +0.78   0      +0.03   1         -      -           ``20_release_4_0.rst``
   L10    density along calib bank 2               final stage     +0.45   0      +0.10   0         0      1.08        ``20_release_4_0.rst``
   S42    L10, ``--record``                        whole sign-off  +0.45   0      +0.08   0         0      1.08        ``20_release_4_0.rst``
   L11    buffer at the clk_pix port               final stage     +0.45   0      +0.09   0         0      1.08        ``20_release_4_0.rst``
   S44    L11, ``--record``, ``4f141de``           whole sign-off  +0.45   0      +0.12   0         0      1.08        ``20_release_4_0.rst``
   S45    ``make signoff``, clean ``a54a8ed``      whole sign-off  +0.45   0      +0.12   0         0      1.08        ``20_release_4_0.rst``
   Z3     unseen acknowledge, before and after     bench run       -       -      -       -         -      -           ``20_release_4_0.rst``
   B4     bench runs of the repairs, ``41685f5``   bench           -       -      -       -         -      -           ``20_release_4_0.rst``
   J2     lockstep, new bench runs                 lockstep        -       -      -       -         -      -           ``20_release_4_0.rst``
   V9     views per corner on L11                  views check     +0.45   0      +0.12   -         -      -           ``20_release_4_0.rst``
   L12    served flag set at a rising edge         final stage     +0.40   0      +0.11   0         0      1.07        ``20_release_4_0.rst``
   L13    kept clock gate repaired                 final stage     +0.40   0      +0.11   0         0      1.07        ``20_release_4_0.rst``
   S46    L13, ``41685f5``, stopped                whole sign-off  +0.40   0      +0.11   0         0      1.07        ``20_release_4_0.rst``
   S47    L13, ``--record``, ``1490929``           whole sign-off  +0.40   0      +0.11   0         0      1.07        ``20_release_4_0.rst``
   S48    ``make signoff``, clean ``1490929``      whole sign-off  +0.40   0      +0.11   0         0      1.07        ``20_release_4_0.rst``
   S49    release bars on L13, ``4b83b57``         release         +0.40   0      +0.11   0         0      1.07        ``20_release_4_0.rst``
   D2     L13 rebuilt, kit decks over the seams    DRC windows     -       -      -       -         1,922  -           ``20_release_4_0.rst``
   D3     memories alone, 0 to 2 um apart          DRC windows     -       -      -       -         0      -           ``20_release_4_0.rst``
   L14    memories of a tier 2 um apart            global route    -       -      -       3         -      -           ``20_release_4_0.rst``
   L15    gaps blocked on Metal1 to Metal4         final stage     +0.48   0      +0.10   0         0      1.08        ``20_release_4_0.rst``
   L16    repair aimed 50 ps above the bound       final stage     +0.47   0      +0.10   0         0      1.08        ``20_release_4_0.rst``
   L19    second round for kept endpoints          final stage     +0.48   0      +0.10   0         0      1.08        ``20_release_4_0.rst``
   S50    L19, ``--record``, ``06e2def``           whole sign-off  +0.48   0      +0.10   0         0      1.08        ``20_release_4_0.rst``
   L20    chain ends near the mean arrival         final stage     +0.40   0      +0.09   0         0      1.08        ``20_release_4_0.rst``
   S51    L20, ``--record``, ``6c4cc3f``           whole sign-off  +0.40   0      +0.09   0         0      1.08        ``20_release_4_0.rst``
   L21    loads 5 % under their limits             final stage     +0.39   0      +0.09   0         0      1.08        ``20_release_4_0.rst``
   S52    L21, ``--record``, ``df6e1d5``           whole sign-off  +0.39   0      +0.09   0         0      1.08        ``20_release_4_0.rst``
   S53    ``make signoff``, clean ``4a07f76``      whole sign-off  +0.39   0      +0.09   0         0      1.08        ``20_release_4_0.rst``
   S54    release bars on L21, ``c9aa85e``         release         +0.39   0      +0.09   0         0      1.08        ``20_release_4_0.rst``
   D4     kit memories alone, flat                 DRC memories    -       -      -       -         2,048  -           ``20_release_4_0.rst``
   =====  =======================================  ==============  ======  =====  ======  ========  =====  ==========  ===================================

O1, T1 and D1 ran each layout change alone on release 3.0's netlist before it was merged, and their slacks
are those of the sign-off's slack check; L0a and L0b stopped at placement and in the tree stage, and L1's
slacks are the flow's own. I1 is a preview of the drop with the new die's taps, not sign-off.

F1 to F3 and S29 are runs of release 2.1's metal-only stages on release 2.0's layout, and S30's figures are
those of its release 2.0 part (it stopped in release 2.1's checks); overflow in F1 to F3 is that of the
changed nets' global route, and F1's and F2's slacks are the flow's own. S32's and S33's figures are those of
both releases, which agree at this precision.

R0, K1 and K2 give the flow's own slacks after routing, K1's power and slack checks also ran in the
sign-off. S36 failed its fault check (a floorplan fault's clean run), which K4 and K5 mended; K4 stopped at
placement with a bin that no spare site reached.

W1 and W2 ran the power check alone on the layout of S4, before and after the power workload was given
varied calibration and lens terms. G1 to G3 ran single checks on the grid changes of
``08_ir_hot_spots.rst``, without the kit's decks.

The cell count moved between runs because the RTL was made smaller while the layout was brought up;
``04_cell_count.rst`` records how. The slacks of V1 and V2 are those of the final netlist timed with the
hand-off views' own parasitics and constraints, not the sign-off's. V8's are those of S24's final netlist
timed in OpenSTA with the hand-off views, and N12r's the flow's own after routing: N12r skipped the global
route's overflow check in a scratch copy, as a probe of the islands' reach, and is no candidate layout.

D2 to D4 ran the kit's decks outside the sign-off: D2 and D3 on windows over the gaps between memories,
D4 on one memory of each kind alone, whose DRC figure counts the kit's own markers inside those four
memories (Runs of release 4.0, section 8.4).

2. Pictures
===========

``layout_4_0.png`` is release 4.0's routed layout (run L21, whole sign-off S52) with a red cross at each
spare island, and ``ir_4_0_VDD.png`` and ``ir_4_0_VSS.png`` its drop maps on the power workload of S52 (``make
ir-maps``). ``layout_4_0_first_pass.png`` is release 4.0's first routed layout (run L1, whole sign-off S40) with a red
cross at each spare island. ``layout_3_0.png`` is the routed layout of release 3.0 (run K5, signed off in S37) with a red cross at each
spare island, and ``ir_3_0_VDD.png`` and ``ir_3_0_VSS.png`` its drop maps on the power workload of S37 with
the memory additions of release 3.0. ``layout_2_0.png`` is the routed layout of release 2.0 (run N9) with a red cross at each spare island,
drawn by ``make spares-picture``, and ``ir_2_0_VDD.png`` and ``ir_2_0_VSS.png`` its drop maps (``make
ir-maps`` on N9). ``layout.png`` is the routed layout of release 1.1 (run S11) and ``ir_VDD.png`` and ``ir_VSS.png`` are the
static drop of each rail on the power workload of S11, all drawn by ``make run-pictures`` from S11's final
DEF and node voltages.
North is up in each. The layout labels every memory by its unit and bank.

Each drop map shows the worst drop in 4 um bins, from blue for no drop to red at the top of its scale. The
scale is in mV below 1.2 V on ``VDD`` and above 0 V on ``VSS``, and ends at the first tick at or above the
rail's worst drop, whose node is framed in white and named in the title. The twelve TopMetal1 taps lie on the
north and south edges, ``VDD`` as white squares and ``VSS`` as black ones 30 um east of them. The memories
are outlined in white and labelled by the first word of their unit and their bank (``calib 2`` is
``calib_store`` bank 2). Bins without a node are dark, which is most of each memory's area.
