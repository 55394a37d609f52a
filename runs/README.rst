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
from the sign-off command after it. Hold at placement is with ideal clocks and is not repaired there.
Overflow is global-route overflow in tracks, DRC the router's markers, and area the cell area without
macros. A dash marks a figure the run did not produce.

.. table:: Runs

   =====  =======================================  ==============  ======  =====  ======  ========  ===  ==========  ===================================
   Run    RTL and flow                             Stage reached   WNS     TNS    Hold    Overflow  DRC  Area (mm2)  Record
   =====  =======================================  ==============  ======  =====  ======  ========  ===  ==========  ===================================
   P1     first whole RTL, 65,235 cells            placement       -3.35   -      -0.71   -         -    1.01        ``01_placement_bands.rst``
   P2     units held to their bands, 58,880        placement       +0.83   0      -0.71   -         -    1.10        ``01_placement_bands.rst``
   R1     first route, 58,880 cells                detailed route  +0.54   -      -0.07   3,317     0    -           ``02_first_route.rst``
   R9     delay cells for hold, west gap, seam     detailed route  +0.41   0      +0.06   1         0    1.20        ``02_first_route.rst``
   S1     frozen RTL ``a7fbb35``, 55,624 cells     whole sign-off  see record                                      ``03_signoff.rst``
   =====  =======================================  ==============  ======  =====  ======  ========  ===  ==========  ===================================

The cell count moved between runs because the RTL was made smaller while the layout was brought up;
``04_cell_count.rst`` records how.
