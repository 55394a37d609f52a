.. ======================================================================
.. specification.rst
.. Fiber-bundle image dewarper specification
.. ======================================================================

==========================================
Fiber-Bundle Image Dewarper: Specification
==========================================

1. Function
===========

The dewarper receives the 512 x 512 RGB window of the demosaic stage, samples every fiber core of the
bundle at its calibrated center, interpolates the core values onto a regular 256 x 256 sample grid,
corrects the lens distortion and sends a 1,024 x 1,024 RGB stream to the display scaler. It is one flat
hardened block, ``dewarp``, in IHP SG13G2, with 16 SRAM macros and a 120 MHz core clock. The ports,
registers and protocols are specified in the interface description (Dewarper Interface). This document
gives the arithmetic, the flow of data between the memories, and the outcome of every conflict.

Every figure in this document that the reference model computes is marked as such, together with the
model's command.

2. Data formats
===============

2.1 Pixels and colors
---------------------

A pixel or color is 30 bits, RGB 10:10:10, with red in bits 29 to 20, green in bits 19 to 10 and blue in
bits 9 to 0. Every arithmetic step below acts on the three channels alike and independently.

2.2 Calibration entry
---------------------

Each of the 4,096 lattice positions has one 32-bit calibration entry, at core index ``64 * row + column``.

.. table:: Calibration entry fields

   =======  =======  ========================================================================
   Bits     Name     Meaning
   =======  =======  ========================================================================
   9:0      dx       x offset from the nominal position, signed, 1/64 px
   19:10    dy       y offset from the nominal position, signed, 1/64 px
   31:20    gain     flat-field gain, unsigned, 1024 = 1.0; zero marks an absent core
   =======  =======  ========================================================================

The field range of an offset is -256 to +255 (about +/-4 px). The hardware saturates a stored offset to
that range before use. Software loads only calibrations in which every lattice triangle (section 4.2)
has a doubled area of at least ``AREA_MIN`` and every cell is convex. For such a calibration the
triangles do not overlap, every sample has at most one containing triangle, and every walk ends.

2.3 Core value word
-------------------

The core values ring stores one 32-bit word per core: the core's color in bits 29 to 0, and zero in bits
31 and 30. An absent core has the value zero.

3. Geometry
===========

3.1 Sensor window
-----------------

Sensor pixel ``(x, y)`` is column ``x`` (0 to 511) of window line ``y`` (0 to 511). Positions inside the
dewarper are held in units of 1/64 px.

3.2 Lattice
-----------

The lattice has 64 rows ``r`` and 64 columns ``c``. The nominal center of core ``(r, c)`` is

* ``X_nom = 64 * (8 * c + 4 * (r mod 2) + 2)``
* ``Y_nom = 64 * (7 * r + 35)``

so odd rows are shifted by 4 px, columns are 8 px apart and rows 7 px apart. The calibrated center is
``(X_nom + dx, Y_nom + dy)`` with the saturated offsets.

3.3 Sample grid
---------------

Sample ``(i, j)`` (column ``i`` and row ``j``, each 0 to 255) lies at sensor position ``(2 * i, 2 * j)``
px, that is ``(128 * i, 128 * j)`` in 1/64 px. Samples are grouped in tiles of 8 x 8. Tile ``(tx, ty)``
holds samples ``i = 8 * tx .. 8 * tx + 7`` and ``j = 8 * ty .. 8 * ty + 7``.

4. Arithmetic
=============

4.1 Core sampler
----------------

For core ``(r, c)`` with calibrated center ``(X, Y)``:

* ``x0 = X >> 6``, ``fx = X mod 64``, ``y0 = Y >> 6``, ``fy = Y mod 64``.
* If ``x0 < 0`` or ``x0 > 510`` the core value is zero. (``y0`` always lies in 31 to 483.)
* With ``p00 = pix(x0, y0)``, ``p10 = pix(x0 + 1, y0)``, ``p01 = pix(x0, y0 + 1)`` and
  ``p11 = pix(x0 + 1, y0 + 1)``, for each channel

  - ``top = p00 * (64 - fx) + p10 * fx``
  - ``bottom = p01 * (64 - fx) + p11 * fx``
  - ``mixed = top * (64 - fy) + bottom * fy``
  - ``value = min(1023, (mixed * gain + 2^21) >> 22)``

A core is sampled when sensor lines ``y0`` and ``y0 + 1`` are both in the sensor ring. Because
``|dy| <= 256``, the cores of lattice row ``r`` have ``y0`` between ``7r + 31`` and ``7r + 38``. Lattice row
``r`` is complete once the sampler has finished sensor line ``7r + 38``.

4.2 Triangles and cells
-----------------------

Between lattice rows ``s`` and ``s + 1`` (strip ``s``, 0 to 62) lie 63 cells ``(s, c)``, ``c`` = 0 to
62. Cell ``(s, c)`` has the corners ``V0 = (s, c)``, ``V1 = (s, c + 1)``, ``V2 = (s + 1, c)`` and
``V3 = (s + 1, c + 1)``, and is split along its short diagonal into two triangles.

.. table:: Triangles of cell (s, c), vertices in order

   ============  =========================  =========================
   Strip         Triangle a                 Triangle b
   ============  =========================  =========================
   ``s`` even    ``(V0, V1, V2)``           ``(V1, V3, V2)``
   ``s`` odd     ``(V0, V3, V2)``           ``(V0, V1, V3)``
   ============  =========================  =========================

The four corners of a cell come from the four calibration banks (section 5.2), so one read of each
bank gives both triangles.

For the directed edge from ``A`` to ``B`` and a point ``P`` the edge value is

``E_AB(P) = (Bx - Ax) * (Py - Ay) - (By - Ay) * (Px - Ax)``

With ``y`` pointing down, the vertex orders above make every edge value positive inside an undistorted
triangle. The doubled area of triangle ``(A, B, C)`` is ``S = E_AB(C)``.

A point that lies exactly on an edge belongs to one triangle only. Edge ``A -> B`` accepts ``P`` when
``E_AB(P) > 0``, or ``E_AB(P) = 0`` and either ``By < Ay``, or ``By = Ay`` and ``Bx > Ax``. This is the
rule for a point displaced by an infinitesimal amount to the lower right, so the two triangles beside a
shared edge never both accept a point on it. A triangle contains ``P`` when all three of its edges accept
``P``.

A triangle is valid when ``S >= AREA_MIN`` with ``AREA_MIN = 65,536`` (16 px squared, against 229,376 for
an undistorted triangle). A sample contained in an invalid triangle is absent.

4.3 Sample value
----------------

The value of sample ``(i, j)`` at ``P = (128 i, 128 j)`` is defined without reference to any search
order:

* If no triangle of the lattice contains ``P``, the sample lies outside the lattice hull and is absent.
* Otherwise let ``(A, B, C)`` be the containing triangle, with weights ``wA = E_BC(P)``,
  ``wB = E_CA(P)``, ``wC = E_AB(P)`` and ``S = wA + wB + wC``. For each channel
  ``num = wA * colorA + wB * colorB + wC * colorC`` and
  ``value = floor((2 * num + S) / (2 * S))``, which rounds half up and never exceeds 1023.

An absent sample has the value zero. The colors are the core values of section 4.1, and a core in a row
that an ended window left unsampled (section 6.4) counts as zero.

4.4 Walk
--------

The locator finds the containing triangle by a walk over cells. A walk starts, for the first sample of a
tile row, at the cell of nominal geometry ``s = clamp((y_px - 35) div 7, 0, 62)`` and
``c = clamp((x_px - 2 - 4 * (s mod 2)) div 8, 0, 62)``, and for each later sample of that row at the
cell where the previous sample's walk ended. Each step reads one cell and tests its two triangles. If
neither contains ``P``, the walk moves across the first failing outer edge, in the order top
(``s - 1``), bottom (``s + 1``), left (``c - 1``), right (``c + 1``), that is not on the lattice hull. It
ends with an absent sample only when every failing outer edge lies on the hull. A walk that has not
ended after ``STEP_LIMIT = 16`` steps gives an absent sample and sets the sticky step error. With a
calibration that keeps the load rule of section 2.2 the walk ends in the containing triangle, so the
sample value does not depend on the walk. Trying the hull edge first would be wrong: a sample just
inside the hull can fail the top edge of its previous cell, which lies on the hull, while its owner is
the cell to the right.

4.5 Warp
--------

Output pixel ``(X, Y)``, each 0 to 1,023, maps to source point ``(u, v)`` on the sample grid in units of
1/256 sample. The lens terms are ``cu``, ``cv`` (unsigned 16 bits) and ``k0``, ``k1``, ``k2`` (signed 24
bits).

* ``dx = 2 * X - 1023``, ``dy = 2 * Y - 1023``
* ``q = (dx^2 + dy^2) >> 6``, ``q2 = (q * q) >> 15``
* ``s = k0 + ((k1 * q) >> 15) + ((k2 * q2) >> 15)``, saturated to 0 .. 2^23 - 1
* ``u = cu + ((dx * s) >> 16)``, ``v = cv + ((dy * s) >> 16)``

All shifts of signed values round towards minus infinity. If ``u`` or ``v`` lies outside 0 .. 65,279
(the source point is not inside the grid's last cell), the pixel is black. Otherwise
``i0 = u >> 8``, ``fu = u mod 256``, ``j0 = v >> 8``, ``fv = v mod 256``, and for each channel

* ``top = S(i0, j0) * (256 - fu) + S(i0 + 1, j0) * fu``
* ``bottom = S(i0, j0 + 1) * (256 - fu) + S(i0 + 1, j0 + 1) * fu``
* ``out = (top * (256 - fv) + bottom * fv + 2^15) >> 16``

4.6 Reference lens map
----------------------

The reference lens map is a moderate barrel correction of the bundle's disk, and its terms are the
registers' reset values.

.. table:: Reference lens terms

   ======  ===========  =====================================
   Term    Value        Meaning
   ======  ===========  =====================================
   cu      32,640       grid center, 127.5 samples
   cv      32,640       grid center, 127.5 samples
   k0      1,572,864    one sample per 5.33 output pixels
   k1      -188,744     -0.12 of k0
   k2      15,729       +0.01 of k0
   ======  ===========  =====================================

The map is monotone in the radius (``d(r * s)/dr > 0`` over the whole frame) and keeps every output pixel
inside the grid. The middle output row spans 180 samples, inside the disk's 220, and the corners reach
120 samples from the center, outside the disk's radius of 110, so they are black. A map that spans the
whole grid (``k0`` = 2,097,152) touches 31 tiles a row, and the model gives it 2.82 M cycles a frame,
above the frame goal (section 8.4).

5. Memories
===========

5.1 Sensor ring
---------------

Four two-port 512 x 32 macros hold four sensor lines. Pixel ``(x, y)`` is in bank
``2 * (y mod 2) + (x mod 2)`` at address ``256 * ((y >> 1) mod 2) + (x >> 1)``, so the four pixels of a
core's footprint lie in four banks. Port A is written on ``clk_pix`` and port B is read on
``clk_core``.

5.2 Calibration store
---------------------

Four 512 x 64 macros hold 4,096 entries. Entry ``(r, c)`` lies in bank
``2 * (r mod 2) + ((c mod 2) XOR ((r >> 1) mod 2))`` at address ``16 * (r >> 1) + (c >> 2)``, in bits 31 to 0
when ``(c >> 1) mod 2 = 0`` and bits 63 to 32 otherwise. A word therefore holds cores ``c`` and
``c + 2`` of one row. A register write of one entry uses the macro's bit mask.

With this mapping every triangle and every rhombus (two triangles sharing an edge) reads each bank at
most once. Plain parity banking fails for the rhombus on a horizontal edge, whose apexes lie in rows
``r - 1`` and ``r + 1``. The reference model checks both statements over the whole lattice.

5.3 Core values ring
--------------------

Four 512 x 32 macros hold 24 lattice rows. Core ``(r, c)`` is in bank ``2 * (r mod 2) + (c mod 2)`` at
address ``32 * ((r mod 24) >> 1) + (c >> 1)``. Each bank uses 384 of its 512 words.

5.4 Tile cache
--------------

Four 256 x 32 macros hold 16 tiles. Sample ``(i, j)`` of the tile in slot ``k`` is in bank
``2 * (j mod 2) + (i mod 2)`` at address ``16 * k + 4 * ((j mod 8) >> 1) + ((i mod 8) >> 1)``. The four
samples of a bilinear footprint and the four samples of a quad lie in four banks.

6. Flow of data
===============

6.1 Sensor ring and sampler
---------------------------

Line-level flow control is described in the interface description. The core side frees a sensor line
once the sampler has finished it, and it finishes line ``y`` after sampling every core with
``y0 = y``. On each sensor line the sampler visits the lattice rows whose cores can have ``y0`` on that
line, at most two.

6.2 Core values ring and the held span
--------------------------------------

The warp holds a span of 22 lattice rows starting at ``base``. The sampler may write lattice row ``r``
only while ``r <= base + 23``. A tile in tile row ``ty`` can need lattice rows ``lo(ty)`` to ``hi(ty)``:

* ``lo(ty) = clamp((16 * ty - 40) div 7, 0, 63)``
* ``hi(ty) = clamp((16 * ty - 17) div 7 + 1, 0, 63)``

A fill of a tile waits until lattice rows up to ``min(hi(ty), base + 21)`` are complete, or the window
has ended. A sample whose triangle uses a row below ``base`` or above ``base + 21`` is absent and sets
the sticky span error. A tile with such a sample is marked partial and is invalidated at the end of the
output row, so a later row fills it again.

At the end of each output row, ``base`` becomes the larger of its old value and the smallest ``lo(ty)``
of the tiles that the row used. For a monotone lens map no later row needs an older lattice row, so the
sampler never waits for a row that the warp still needs, and the ring cannot deadlock. At the end of the
output frame all rows are released and ``base`` returns to zero for the next window.

6.3 Tile cache and replacement
------------------------------

The tag stage compares the tiles of the current footprint (up to four) with all 16 tags in one cycle.
On a miss the warp stalls and the first missing tile is filled. A slot is never evicted while it holds
a tile of the current footprint, the tile being prefetched, or a hit whose bank read has not been
issued. Among the other slots, the replacement takes a slot that neither the previous nor the current
output row has touched, and otherwise the most recently completed tile. While the warp reads from one
tile, the locator prefetches the next tile along the row if it is not resident. The prefetched tile stays
protected until the footprint moves on. Replacement and prefetch change only the frame time, never an
output value.

Every tile is invalidated at each output frame start (after the last read of the frame and after any
prefetch in flight has ended), after memory BIST, and on a core reset.

6.4 Windows that end early
--------------------------

A window ends early when the pixel domain is reset, or when ``pix_sof`` arrives before line 511 has been
received. The sampler then marks every lattice row of the window that is not complete as sampled and
absent, so its cores count as zero, and sets the sticky frame error. The warp finishes the frame, with
black where those rows are needed.

7. Test and self-test
=====================

Memory BIST runs March C- on each macro through its BIST port, in four groups of one macro kind each:
sensor ring, calibration, core values, tiles. The interface description gives the registers.
