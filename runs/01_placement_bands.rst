.. ======================================================================
.. 01_placement_bands.rst
.. First placements of the whole RTL
.. ======================================================================

=================================
Run P1 and P2: placement by bands
=================================

1. Cause
========

The first placement of the whole RTL (65,235 cells, slow corner, ideal clocks, scan flops in place)
missed the 8.333 ns clock by 3.35 ns. The worst path ran from ``u_locator.decide_step`` to
``u_locator.issue_step``, the locator's own loop. The placer had spread the locator across both logic
bands, so the loop crossed the inner macro tiers twice. Two more paths missed by about 0.9 and 0.8 ns:
``u_warp.u_source.head`` to ``u_tile_cache.tag_x``, and ``u_locator.u_blend.color_value`` to its
product register.

2. Fix
======

During global placement every unit's cells are held to the band of its memories (band A: locator,
calibration store, core values; band B: the rest) and released afterwards. Setup repair runs at
placement, and each memory's read-data flop is moved to its macro's output pins.

3. Result
=========

.. table:: Placed timing before and after

   ====================  ===========  ===========
   Figure                P1           P2
   ====================  ===========  ===========
   Cells                 65,235       58,880
   WNS func (ns)         -3.35        +0.83
   TNS func (ns)         -            0
   WNS shift (ns)        -            +32.8
   Hold, ideal (ns)      -0.71        -0.71
   ====================  ===========  ===========

The worst paths of P2 (+0.83 ns) are the sensor ring's read data into its flops and
``u_locator.read_step`` to ``u_locator.edge_start_y``. The worst endpoint overall was reset recovery,
from ``u_core_reset_sync.second_stage`` to the locator's quad buffer, at +0.61 ns. Hold was left to the
clock tree. The cell counts differ because the RTL changed between the runs. P1's TNS was not recorded.
