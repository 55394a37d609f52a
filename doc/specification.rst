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
gives the arithmetic, the flow of data between the memories and the outcome of every conflict, and then
the units, clocks, test, floorplan and power grid that implement them.

Every figure in this document that the reference model computes is marked as such, together with the
model's command. Every figure of the layout names the run or the command that gave it. Run S4 is the
whole sign-off run of the frozen design (section 13).

Release 1.2 adds a programmable surround color, built as an ECO on the layout of release 1.1, and
marks each change in place (section 14).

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
31 and 30. An absent core (section 4.1) has the value zero, and in release 1.2 the value of
``BORDER_COLOR`` (section 14).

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
* If ``x0 < 0`` or ``x0 > 510``, or the gain is zero, the core is absent. Its value is zero, and in
  release 1.2 it is ``BORDER_COLOR``. (``y0`` always lies in 31 to 483.)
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
  ``wB = E_CA(P)``, ``wC = E_AB(P)`` and ``S = wA + wB + wC``. The weights are normalized to 10-bit
  shares ``gA = (1024 * wA) div S``, ``gB = (1024 * wB) div S`` and ``gC = 1024 - gA - gB``, and for each
  channel ``value = (gA * colorA + gB * colorB + gC * colorC + 512) >> 10``, which never exceeds 1023.

Two divisions a sample, shared by the three channels, keep the blend to a fraction of the size of an
exact division of each channel. The shares quantize a weight to 1/1024, so a sample may differ from the
exact barycentric value by at most two codes.

A sample is also absent in an invalid triangle (section 4.2), at the step limit (section 4.4) and beyond
the held span (section 6.2). An absent sample has the value zero, and in release 1.2 the value of
``BORDER_COLOR``. The colors are the core values of section 4.1, and a core in a row that an ended window
left unsampled (section 6.4) counts as zero in both releases.

4.4 Walk
--------

The locator finds the containing triangle by a walk over cells. A walk starts, for the first sample of a
tile row, at the cell of nominal geometry ``s = clamp((y_px - 35) div 7, 0, 62)`` and
``c = clamp((x_px - 2 - 4 * (s mod 2)) div 8, 0, 62)``, and for each later sample of that row at the
cell where the previous sample's walk ended. Each step reads one cell and tests its two triangles. If
neither contains ``P``, the walk moves across the first failing outer edge, in the order top
(``s - 1``), bottom (``s + 1``), left (``c - 1``), right (``c + 1``), that is not on the lattice hull. It
ends with an absent sample only when every failing outer edge lies on the hull. A walk that has not
ended after ``STEP_LIMIT = 16`` steps gives an absent sample and sets the sticky step error. A walk cut
off at ``STEP_LIMIT`` still makes its last move, and the next sample starts from there. With a
calibration that keeps the load rule of section 2.2 the walk ends in the containing triangle, so the
sample value does not depend on the walk. Trying the hull edge first would be wrong: a sample just
inside the hull can fail the top edge of its previous cell, which lies on the hull, while its owner is
the cell to the right. This is the walk of the built locator (``TRIANGLES = 2``), and section 7.3 gives
the walk at ``TRIANGLES = 1``.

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
(the source point is not inside the grid's last cell), the pixel is black, and in release 1.2 it takes
``BORDER_COLOR``. Otherwise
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
120 samples from the center, outside the disk's radius of 110, so they are black, or ``BORDER_COLOR`` in
release 1.2, since their cores are absent. A map that spans the whole grid needs more fills and misses
the frame goal (section 8.4).

5. Memories
===========

5.1 Sensor ring
---------------

Four two-port 512 x 32 macros hold four sensor lines. Pixel ``(x, y)`` of the line in ring position
``p`` (0 to 3, counted from the window's first line and from each reset) is in bank
``2 * (p mod 2) + (x mod 2)`` at address ``256 * (p >> 1) + (x >> 1)``, so the four pixels of a core's
footprint lie in four banks. Port A is written on ``clk_pix`` and port B is read on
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

Each frame starts ``base`` where its first row needs it. Before its first lookup the warp runs its raster
once without reading tiles, up to the end of the first output row that has a pixel inside the grid, and
``base`` becomes the smallest ``lo(ty)`` of that row's tiles. The scan of the reference map's first row ends
while the frame still waits for its window's first lattice rows, so the frame time does not change, but a
frame that reads no tile at all scans every row first and takes twice its output time. At the end of each
output row, ``base`` becomes the larger of its old value and the smallest ``lo(ty)`` of the tiles that the
row used. For a monotone lens map no later row needs an older lattice row, so the sampler never waits for a
row that the warp still needs, and the ring cannot deadlock. At the end of the output frame all rows are
released and ``base`` returns to zero until the next frame has scanned its first row.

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
black where those rows are needed. These cores count as zero in release 1.2 as well, not as
``BORDER_COLOR``, because they mark an error rather than the surround.

7. Microarchitecture
====================

7.1 Units
---------

The block is built from ten units, one module per file, with every macro, clock gate, clock mux and
synchronizer behind a wrapper. The units and their pipelines are listed below.

.. table:: Units

   ===============  ========================================================  ==============================
   Unit             Pipeline                                                  Macros
   ===============  ========================================================  ==============================
   ``sensor_ring``  boundary registers, line framing, Gray row pointers       4 x 2P 512 x 32
   ``sampler``      calibration fetch, core issue, 4 read stages, 6 channel   none
                    stages
   ``calib_store``  arbitration a cycle ahead, 3-cycle reads                  4 x 1P 512 x 64
   ``value_ring``   4-entry write queue, 3-cycle reads                        4 x 1P 512 x 32
   ``locator``      7-register walk loop, 9-stage blend, quad buffers         none
   ``tile_cache``   one-cycle tag compare, quad write port, fill requests     4 x 1P 256 x 32
   ``warp``         raster, 6-stage polynomial, tag buffer, 3-stage bilinear  none
                    blend, output buffer
   ``reg_port``     four-phase handshake, crossing into ``clk_core``          none
   ``regs``         register map, status flags, calibration forwarding        none
   ``mbist``        one March C- engine for four macro groups                 all 16 through BIST ports
   ===============  ========================================================  ==============================

Every macro sits in a wrapper that registers all of its inputs next to the macro and registers its read
data, so a read requested in cycle ``t`` returns registered data in cycle ``t + 3``. The flops at the
macro pins have no reset, so a reset never changes a macro input between clock edges, and the logic in
front of each wrapper holds its enable low while in reset.

7.2 Front end
-------------

The sensor ring captures every pixel input in a boundary register on ``clk_pix``. A line is given a ring
slot only when ``pix_ready`` was high with its first pixel and a slot is really free, so lines of one or
two pixels cannot overfill the ring. ``pix_ready`` is high while fewer than four lines are held. The
write pointer advances two cycles after the last write of a line, so the macro holds the line before the
core side can see it. Both row pointers cross in Gray code (section 9.2). On the core side the ring
presents the two oldest lines to the sampler and returns pixels ``x`` and ``x + 1`` of both lines three
cycles after a read.

The sampler walks the lines of the ring. For each line it visits the lattice rows whose cores can have
``y0`` on that line, fetching four cores of one row with one read of two calibration banks. It issues one
core a cycle. A core that is written takes three cycles, because the channel stages (pick, pixel mix,
row pick, row mix, gain, round) handle one channel a cycle, so the next written core issues three cycles
later at the earliest. Core values go to the core values ring through a write queue of four entries with
one credit each.

The calibration store serves the register port first, then the sampler, then the locator. Ownership of
the banks is decided a cycle ahead and registered, so ``cal_block`` reaches the locator before the cycle
that it forbids. The core values ring serves a locator read before a queued sampler write, and returns
zero for a row at or beyond the rows sampled in the current window.

7.3 Locator
-----------

The locator walks eight sample rows of a tile at once, one walk per row, and issues one step of one walk
a cycle. The walk with the fewest finished samples is picked first, so the two walks that share a quad
buffer stay close, and ties go round robin. The loop from issue to decision holds seven registers.

.. table:: Walk loop

   ======  ======================  ==================================================================
   Stage   Register                Work
   ======  ======================  ==================================================================
   1       issue                   pick a walk, form the cell's four calibration word addresses
   2 to 4  calibration read        wrapper input, macro and read data, with the sample point
                                   relative to the cell's nominal corner ``V0`` formed alongside
   5       edges                   offsets saturated, delta and start of the five edges (top, right,
                                   bottom, left, diagonal)
   6       products                two 11 x 15-bit products per edge
   7       signs                   edge values, tie rule, acceptance
   ======  ======================  ==================================================================

The decision (contained, on the hull, step limit, next cell) is formed from stage 7 and written back to
the walk, or passed straight to stage 1 when no other walk is waiting. With seven registers and eight
walks the loop issues a step every cycle while at least seven walks remain.

A sample that ends its walk enters the blend: one stage for the record, one for the doubled area, five
divider stages that make two quotient bits of both shares each, one stage for the three shares and the
three colors, and one for the products, whose sums are rounded on the way to the quad buffers. The core
values are read so that they arrive with the quotients. Each pair of walks fills two quad buffers,
and a finished quad crosses to the tile cache in two 60-bit beats (even sample row, then odd). About 15
cycles pass from the decision to the quad in the tile banks. The pipeline clock is gated while no fill is
in progress.

The parameter ``TRIANGLES`` sets the triangles that one step tests, and the locator builds at 1 and 2.
At 2, the built value, a step tests both triangles of a cell with five edge functions as above. At 1 a
step still reads the four corners of the cell but tests one triangle with three edge functions (its
edges A to B, B to C and C to A), and the walk also holds its triangle of the cell. The first walk of a
tile row starts in triangle a of its cell, and each later walk in the triangle where the previous one
ended. The walk crosses the first failing outer edge of its triangle that is not on the hull, in the
order of section 4.4, into the triangle of the neighboring cell that holds the same edge. When there is
none it crosses the diagonal into the other triangle of the cell. A sample is absent on the hull only
when the walk came across the diagonal for want of such an edge and the second triangle has none either,
so the hull rule remains the cell's. ``STEP_LIMIT`` then counts triangles.
With a calibration that keeps the load rule both walks give the sample values of section 4.3. Around a
fold they take different routes, so the bench's run over folded triangles (``+test=fold``), whose
expected rows follow the walk at 2, fails at 1.

``TRIANGLES = 3`` is not offered, because it needs a second read port on a calibration bank. Three
triangles joined by shared edges have five corners, so two corners come from one bank, and a bank gives
one word a cycle. Two corners share a word only when they lie in one row at columns ``4k + p`` and
``4k + p + 2``. Of the 23,312 sets of three joined triangles, 19,280 read one bank at two addresses, and
the 1,890 triangles of the cells in columns ``4k + 3`` lie in no set that reads each bank once
(``python3 model/check_banks.py``).

The two values that build compare as follows. The cells are from the synthesis of the whole block
(``make synth THREADS=4``, on a copy of the RTL with the parameter's default changed for 1), and the
frame time from the bench's ``+test=frame`` in Verilator on the same copy. The walk steps are from the
locator unit bench, over its 12 fills with offsets of up to 2 px.

.. table:: Locator sizes by TRIANGLES

   ==================================================  ==============  ==============
   Figure                                              1               2
   ==================================================  ==============  ==============
   Edge functions                                      3               5
   Cells of the block, macros aside                    52,006          55,608
   Cells of the block without buffers and ties         49,164          52,799
   Registers of the block                              8,862           9,109
   Cells of the locator                                21,730          25,401
   Walk steps a sample, unit bench                     1.83            1.26
   ``frame_cycles`` of the reference case              2,759,287       2,450,463
   ==================================================  ==============  ==============

Only ``TRIANGLES = 2`` meets the frame goal of section 8.4, so it is the value built, although 1
lies nearer the 33,000 cells of the architecture plan. The 3,602 cells that 1 saves are 6.5 % of the
block, because the blend, the quad buffers and the other units do not shrink with the parameter.

7.4 Tile cache and warp
-----------------------

The warp's hit path runs as follows.

.. table:: Hit path

   ===========================  ========  ==========================================================
   Stage                        Cycles    Work
   ===========================  ========  ==========================================================
   raster                       1         output position, markers
   polynomial                   6         the radius terms and the scale of section 4.5, saturated,
                                          and the offsets from the center
   tag stage                    1         source point and inside test in a two-entry buffer, so
                                          that the stall is registered, 16 tags compared with the
                                          footprint's tiles and the prefetch tile, bank reads
                                          issued on a hit
   bank read                    3         wrapper input, macro, read data
   bilinear                     3         corners and differences, top row, vertical blend
   output                       1         buffer of eight pixels and the port register, more
                                          while ``out_ready`` is low
   ===========================  ========  ==========================================================

The frame model takes 7 cycles from raster to tag stage and 8 from tag stage to port. The back-end unit
bench reports the shortest raster-to-port latency as ``FIGURE hit_path_cycles``. On the frozen RTL it is
15 cycles (``make unit-back_end``), against at most 20. The output buffer and the port register take nine pixels, and the warp issues a read only
while it holds a credit for one of them, so ``out_ready`` going low stops the pipeline without a
combinational stall. The tile cache assembles the two beats of a quad and writes all four banks in one
cycle, which costs a hit that cycle. The frame's last pixel waits until no fill is in flight, so the held
span is never released under a fill. The polynomial and the bilinear stages are each behind a clock gate.

7.5 Register port and self-test
-------------------------------

The register port captures ``reg_*`` on ``clk_reg`` and passes a request level into ``clk_core``,
where the register block performs the access. A calibration access is forwarded to the calibration
store from the port's held command and completes when the store answers. The acknowledge level returns
through a synchronizer with the read data held beside it (section 9.2). The self-test engine drives one
shared operation bus to the four memory units and an enable for each group (section 10.2).

8. Reference cases and frame time
=================================

The reference model computes the expected output and the frame time from the reference calibration, the
test image and the reference lens map (section 4.6). Its image path is bit-exact with sections 4.1 to
4.5. Its frame time is cycle-approximate and rests on the timing assumptions of section 8.4.

8.1 Test image
--------------

The test image is defined by a formula, so no image file is needed. Pixel ``(x, y)`` of every window
line has the following channels.

.. table:: Test image

   =======  ================================
   Channel  Value
   =======  ================================
   R        ``(2 * x + y) mod 1024``
   G        ``(x + 3 * y) mod 1024``
   B        ``((x * y) >> 4) mod 1024``
   =======  ================================

8.2 Reference calibration
-------------------------

The reference calibration models a bundle whose disk is centered at (256, 256) px with a radius of
220 px. A core whose nominal center lies outside the disk is absent (gain 0, offsets 0). Every core
inside it has offsets drawn within +/-128 (2 px) and a gain within 870 to 1,177, from a fixed-seed
SplitMix64 generator in core index order. Offsets are drawn again for the cores of any triangle below
``AREA_MIN`` or any cell that is not convex, until there is none. The calibration has 2,712 cores
present. Its 4,096 entries are kept in core index order, one 8-digit hexadecimal word a line, in
``tests/cases/reference_calibration.hex``, written by ``python3 model/make_cases.py``.

8.3 Expected output
-------------------

The expected output of the reference case (test image, reference calibration, reference lens map, a
complete window) is given as one CRC-32 per output row, in ``tests/cases/reference_frame_crc.hex``,
written by the same command. The CRC of row ``Y`` is the CRC-32 of IEEE 802.3 (reflected, initial value
and final XOR ``0xFFFFFFFF``, as zlib's ``crc32``) over the row's 1,024 pixels in order, each pixel as
four bytes, little-endian, with the 30-bit value zero-extended. The same command writes
``tests/cases/zoom_color_crc.hex`` for the testbench's ``zoom`` run (section 10.3): the reference
calibration and test image under its zoom map, with ``BORDER_COLOR`` 0x14A9_6436.

Other cases are computed with

``python3 model/dewarp_model.py --calibration FILE --lens CU,CV,K0,K1,K2 --image test --rows-absent-from N --crc OUT``

where ``--rows-absent-from N`` models a window that ended early with ``N`` lattice rows complete. The same
command writes the core values (``--dump-cores``, core index order), the sample values
(``--dump-samples``, index ``256 * j + i``) and every output pixel (``--dump-frame``), one 8-digit word a
line.

The reference case gives the following figures (``python3 model/dewarp_model.py --calibration
tests/cases/reference_calibration.hex --check``).

.. table:: Reference case, image path

   ===================================================  ==========
   Figure                                               Value
   ===================================================  ==========
   Triangles below ``AREA_MIN`` and cells not convex    0
   Samples inside a triangle                            55,440
   Walk steps a sample, every sample of the grid        1.243
   Walk steps, largest                                  4
   Walks that end on the hull                           10,096
   Walks that reach ``STEP_LIMIT``                      0
   Samples whose walk and owner differ                  0
   Output pixels outside the grid (black by 4.5)        0
   Output pixels of value zero                          16,211
   Output rows with a span error                        0
   ===================================================  ==========

8.4 Frame time
--------------

The frame time ``frame_cycles`` is counted in core cycles from the first pixel of the window to the last
pixel at the output port, with the window sent as fast as ``pix_ready`` allows and ``out_ready`` held
high. The goal is at most 2,500,000 cycles. The model runs the sensor ring, the sampler, the held span of
section 6.2, the tile cache with the replacement and prefetch of section 6.3, the locator and the warp on
one time axis. By default it assumes the following timing.

.. table:: Timing assumptions of the frame model

   ==========================================  =========================================================
   Item                                        Assumption
   ==========================================  =========================================================
   Window line                                 512 pixels at 74.25 MHz, 827.5 core cycles, no gaps
   Line seen by the core side                  4 cycles after its last pixel
   ``pix_ready`` after a line is freed         3 pixel clock cycles
   Sampler                                     64 cycles for each lattice row visited on a line, plus 6
   Locator                                     one step a cycle over 8 interleaved walks, a walk's next
                                               step at least 5 cycles after its previous one
                                               (``WALK_LOOP``)
   Sample to tile bank                         12 cycles after the sample's last step
                                               (``FILL_PIPELINE``), quads written one a cycle, each quad
                                               in one cycle
   Fill request                                2 cycles after the miss, one fill in flight
   Warp restart                                2 cycles after the fill has ended
   Warp                                        one pixel a cycle on a hit, 7 cycles from raster to tag
                                               stage and 8 from tag stage to port
   Quad write while the warp hits              costs the warp one cycle
   Footprint                                   the four samples of section 4.5, also where a weight is 0
   Replacement                                 a slot that neither the previous nor the current output
                                               row touched (lowest slot first), otherwise the most
                                               recently completed tile
   Prefetch                                    the tile right of the footprint in each of its tile rows,
                                               one at a time, while the warp hits and the locator is
                                               idle, protected until the footprint moves on
   ==========================================  =========================================================

The frame time of the reference case is made up as follows (``python3 model/frame_timing.py
--calibration tests/cases/reference_calibration.hex``).

.. table:: Frame time of the reference case

   ===================================================  ==========
   Part                                                 Cycles
   ===================================================  ==========
   Raster and polynomial latency                        7
   Output pixels, one a cycle                           1,048,576
   Waiting for lattice rows                             91,151
   Waiting for fills                                    884,951
   Miss behind a fill in flight                         52,816
   Quad writes during hits                              88,620
   Bank read to output port                             8
   ``frame_cycles``                                     2,166,129
   ===================================================  ==========

The same run gives the fill and walk figures below.

.. table:: Fills of the reference case

   ===================================================  ==========
   Figure                                               Value
   ===================================================  ==========
   Fills a frame                                        16,512
   Fills on a miss                                      2,086
   Fills by prefetch                                    14,426
   Prefetched tiles evicted unused                      1,417
   Fills a row, 558 rows within one tile row            11.52
   Fills a row, 466 rows across two tile rows           21.64
   Walk steps a sample, over the fills                  1.305
   Cycles a fill                                        99.5
   Locator busy                                         75.8 %
   First pixel at the tag stage                         91,254
   Whole window received                                1,548,696
   ===================================================  ==========

The wait for lattice rows falls before the first pixel, since the first pixel reaches the tag stage at
cycle 91,254 and no later fill waits for a row. The middle output row reads sample columns 37 to 218, and
a row within one tile row touches 23.7 tiles on average (counted over the footprints that
``FrameTiming.row_runs`` forms), so about 12 of them stay resident from the row before. The barrel bends
each row, so 466 of the 1,024 output rows cross a tile row boundary somewhere and touch 31.4 tiles on
average. The reference map needs lattice rows up to ``base + 9`` (over the tiles of each row, with the
rows of ``SpanTrace``), well inside the span of 22 rows.

The reference map frames the bundle's disk, as the frame budget of the architecture plan (Fiber-Bundle
Image Dewarper: Architecture and Implementation Plan, section 5) assumed with about 26 tiles on a plain
row. A map over the whole grid (``--lens 32640,32640,2097152,-251658,20972`` on the same command) touches
31.2 tiles on a row within one tile row, needs 25,367 fills (19.04 and 29.34 a row) and gives
``frame_cycles`` = 2,817,598, above the goal.

The locator as built has seven registers in its loop (section 7.3) and about 15 cycles from the decision
to the tile bank, where the model assumes 5 and 12. The model's timing constants are module-level, and
with ``WALK_LOOP = 7`` and ``FILL_PIPELINE = 15`` it gives ``frame_cycles`` = 2,270,351, with 16,508
fills of 106.0 cycles and the locator busy for 77.1 % of the frame. The command is::

   python3 -c "import sys; sys.path.insert(0, 'model'); import frame_timing as t; \
   t.WALK_LOOP = 7; t.FILL_PIPELINE = 15; \
   sys.argv = ['frame_timing.py', '--calibration', 'tests/cases/reference_calibration.hex']; t.main()"

The testbench measures the same figure on the RTL (``+test=frame``, ``FIGURE frame_cycles``). In run S4
it is 2,450,463 cycles, on the RTL and on the final netlist alike, which is within the goal and 7.9 %
above the model's 2,270,351 with the constants as built.

The model leaves out the cycles in which the sampler's calibration reads block the locator, at most one
for each of the 32,768 visits of a core in a window (1.5 % of the frame), the refill of partial tiles
(none in the reference case) and ``cache_off``. It also counts 64 cycles for a visited lattice row, while
the sampler as built spends three cycles on each core that it writes (section 7.2).

9. Clocks and resets
====================

9.1 Clocks
----------

The three clocks are asynchronous to each other in every functional mode. No clock is divided or
generated inside the block.

.. table:: Clocks

   =============  =========  ===========  ==========================================================
   Clock          Frequency  Period (ns)  Drives
   =============  =========  ===========  ==========================================================
   ``clk_core``   120 MHz    8.333        every unit but the pixel side of the sensor ring and the
                                          register side of the port, the single-port macros, port B
                                          and the BIST port of the sensor ring macros, and every
                                          flop in test mode (20 MHz, 50 ns)
   ``clk_pix``    74.25 MHz  13.468       pixel boundary registers, line framing, write pointer,
                                          port A of the sensor ring macros
   ``clk_reg``    50 MHz     20.0         ``reg_*`` boundary registers, request and acknowledge
                                          levels, read data register
   =============  =========  ===========  ==========================================================

The setup uncertainty is 0.25 ns and the hold uncertainty 0.05 ns on every clock, with a derate of 5 %
on cell and net delays (early 0.95, late 1.05).

9.2 Crossings
-------------

Every signal that crosses between the clocks is one of the following. Each pair of clocks is bounded by
``set_max_delay 8.333 -ignore_clock_latency`` in both directions, with hold not checked, so that a
pointer bit, a level or a held word settles within one core period.

.. table:: Clock domain crossings

   ===================  ==============================================  ===================================
   From, to             Signals                                         Scheme
   ===================  ==============================================  ===================================
   pix to core          write row pointer, 3 bits                       Gray code, two-flop synchronizer
   pix to core          line start marks and line numbers               qualified by the synchronized
                                                                        pointer, written before it moves
   pix to core          overrun toggle                                  two-flop synchronizer, edge to
                                                                        pulse
   pix to core          sensor ring data                                two-port macro, read only behind
                                                                        the synchronized pointer
   core to pix          read row pointer, 3 bits                        Gray code, two-flop synchronizer
   reg to core          request level                                   two-flop synchronizer
   reg to core          write flag, address, write data                 held from the request until the
                                                                        acknowledge, taken behind the
                                                                        synchronizer
   core to reg          acknowledge level                               two-flop synchronizer
   core to reg          read data                                       held while the acknowledge is
                                                                        high, taken behind the synchronizer
   ===================  ==============================================  ===================================

The self-test reads port A of the sensor ring macros on ``clk_core`` through their BIST clock, while the
macro's Liberty relates that read data to port A's clock (``clk_pix``). The sign-off configuration lists
this path as a crossing of its own with that reason.

9.3 Resets
----------

Each reset port is asserted asynchronously and released through a ``reset_sync`` (two flops, ``first_stage``
then ``second_stage``) in every domain that it clears. The domain's own copy and the copy from the other
side of each crossing are combined, so both sides of a crossing leave reset together.

.. table:: Reset synchronizers and the resets they form

   ============================  ===========  =============  ==========================================
   Reset net                     Clock        Built from     Clears asynchronously
   ============================  ===========  =============  ==========================================
   ``core_reset_n``              clk_core     core           every core register
   ``rst_pix_domain_n``          clk_pix      pix AND core   pixel side of the sensor ring, but for the
                                                             write pointer and overrun toggle
   ``core_reset_pix_n``          clk_pix      core           write pointer and overrun toggle
   ``rst_reg_domain_n``          clk_reg      reg AND core   request level, ``reg_ack`` and the
                                                             acknowledge synchronizer
   ``reg_reset_n``               clk_reg      reg            request input register, ``request_held``
                                                             and ``request_served``
   ============================  ===========  =============  ==========================================

The pixel and the register reset clear no core register asynchronously, so every core register sees
them change only on ``clk_core`` edges. Their core copies (``pix_reset_core_n``, ``reg_reset_core_n``) each
pass a further two-flop synchronizer, and while its output is low the core registers of the ring crossing
(read pointer, head and next flags and start marks, overrun) are cleared synchronously by ``ring_clear``,
and the port's command and handshake registers (``command_valid``, ``waiting``, ``acknowledge_level``) by
``command_clear``, which also stops a new command. The clear acts three core cycles after the reset asserts
and ends four core cycles after it is released, well inside the minimum reset length of 400 ns.

On the pixel side the pixel reset clears the two registers that cross to the core, the write pointer and
the overrun toggle, only through a two-flop synchronizer on ``clk_pix`` (``pointer_clear``). Their reset
values therefore leave the pixel side at least two ``clk_pix`` periods (26.9 ns) after the reset asserts
and pass the core's two-flop synchronizer, while ``ring_clear`` is in force 25 ns after it at the latest.
The core side never compares a new write pointer with an old read pointer. The core reset still clears
both sides at once.

.. table:: Reset-assertion crossings

   ==================  ================================  ===============================================
   Reset               Registers reached                 Scheme
   ==================  ================================  ===============================================
   ``rst_pix_n``       core side of the ring, sampler    two-flop synchronizer of the core copy,
                                                         synchronous clear and ``pix_reset_event``
   ``rst_pix_n``       ring write pointer, overrun       two-flop synchronizer on ``clk_pix``,
                       toggle                            synchronous clear
   ``rst_reg_n``       port command and handshake        two-flop synchronizer of the core copy,
                       registers                         synchronous clear
   ``rst_core_n``      pixel side of the ring, register  asynchronous clear, every register of those
                       side of the port                  sides that reads them is cleared with them,
                                                         but for ``request_served``
   ==================  ================================  ===============================================

``request_served`` is set at a rising edge of ``clk_reg`` at which ``reg_ack`` is high, the first edge at
which the master can sample the acknowledge. The core reset clears ``reg_ack`` at once (Dewarper Interface,
section 6), so a reset that asserts before that edge leaves the flag low, and the request is performed
after the reset.

A pixel reset also reaches the sampler as ``pix_reset_event``, a one-cycle pulse taken from the same
synchronizer as ``ring_clear`` one cycle after it, about three core cycles after the reset asserts. The
sampler ends an open window on it (section 6.4). The minimum length of each reset and its effect at the
ports are given in the interface description (Dewarper Interface, section 6).

9.4 Test mode and clock gates
-----------------------------

In ``test_mode`` two clock muxes (``clock_mux``, kit cell ``sg13g2_mux2_2``) clock the pixel and register
domains from ``clk_core``, so every flop runs on the one scan clock and the chains need no lockup latches.
Every ``reset_sync`` passes its reset port straight through, so each reset is controlled from its port.

Four clock gates (``clock_gate``, kit cell ``sg13g2_slgcp_1``) stop register groups that are idle for long
stretches. Their test enable is ``test_mode OR scan_en``, so every gated flop shifts and captures.

.. table:: Clock gates

   =====================================  =====================================================
   Instance                               Open while
   =====================================  =====================================================
   ``u_sampler/u_datapath_gate``          a window is sampled, until it has drained
   ``u_locator/u_clock_gate``             a fill is accepted or in progress
   ``u_warp/u_source/u_pipe_gate``        the polynomial pipeline holds a pixel and can move
   ``u_warp/u_interpolate/u_blend_gate``  a pixel is between the bank read and the output buffer
   =====================================  =====================================================

Placement and repair may not add or resize clock gates, so the kit's gate cells are excluded from
their cell choice.

9.5 Clock trees
---------------

Each clock gets a buffered tree from its port, built after placement, with the clock gates and muxes of
section 9.4 inside it. The clock tree stage of the layout of run S4 inserted 1,513 clock buffers. The
trees reach 9,129 clock pins in every mode. The table gives the arrival at the registers' clock pins in
the functional mode of run S4, as the mean (clocks check) and as the earliest and latest register at the
slow corner (timing reports).

.. table:: Clock arrival, run S4

   =============  =========  =========================  =====================  ===========
   Clock          Registers  Mean, slow / typ / fast    Slow, earliest to      Skew, slow
                             (ns)                       latest (ns)            (ns)
   =============  =========  =========================  =====================  ===========
   ``clk_core``   8,769      2.030 / 1.302 / 0.881      1.929 to 2.131         0.202
   ``clk_pix``    252        1.068 / 0.662 / 0.431      1.029 to 1.095         0.066
   ``clk_reg``    88         0.724 / 0.447 / 0.289      0.714 to 0.734         0.019
   =============  =========  =========================  =====================  ===========

The largest slew at a register clock pin is 112.9 ps at the typical corner, against a limit of 150 ps.
The port budgets are taken from the mean arrival of the port's clock, and the registers at the ports
arrive within 0.067 ns of it in the functional mode (limit 0.5 ns, 0.6 ns on ``clk_reg``) and within
0.098 ns in scan shift and capture (limit 1.5 ns).

10. Test
========

10.1 Scan
---------

Full scan replaces every flop with ``sg13g2_sdfrbp_1`` after the floorplan. Eight chains are stitched by
location after the first global placement (from release 2.0 after the repairs of detailed placement, with
the spare flops among the others, section 15.2), balanced to within one flop, with the domains following each
other in the order ``clk_reg``, ``clk_core``, ``clk_pix``, so the few links between domains run only where
a crossing bound already holds. No chain ends on a synchronizer's first stage. The chains shift at
20 MHz on ``clk_core`` with ``test_mode`` and ``scan_en`` high, and capture with ``scan_en`` low.

The scan figures below are from the layout that run S4 checked.

.. table:: Scan figures of run S4

   ===========================================  ===============================================
   Figure                                       Value
   ===========================================  ===============================================
   Flops replaced by scan flops                 9,109 (scan swap stage log)
   Chains                                       8
   Flops a chain                                1,139 on chains 0 to 4, 1,138 on chains 5 to 7
                                                (global placement log)
   Shift through every chain                    pattern intact on all 8, placed netlist
   ===========================================  ===============================================

The shift simulation (``make scan-flush``) runs the placed netlist of run S4 with ``test_mode`` and
``scan_en`` high and shifts a 512-bit pattern through every chain. It finds each chain at the length above
and the pattern intact on all eight. The same script run on the final netlist of run S4
(``scripts/scan_flush.sh build/flow/6_final.v``, with the other arguments of ``make scan-flush``) gives the
same result. Run S4 timed the shift and capture modes. No capture was simulated and no test patterns were generated.

10.2 Memory self-test
---------------------

The self-test runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, ten operations a
word) on every macro through its BIST port at 120 MHz, one operation a cycle. It tests four groups of one
macro kind in turn: sensor ring, calibration, core values, tiles. The four macros of a group run
together, so the self-test current stays below the power workload's. The two-port sensor ring macros are
tested through port A on ``clk_core``. Each memory unit compares its own read data and keeps a sticky
fail flag a bank. The engine waits 15 cycles after a group's last operation before it samples the flags.

A run takes 10 x (3 x 512 + 256) = 17,920 operations, about 18,000 core cycles or 150 us with the drain.
It overwrites the calibration store, the core values and the tiles, so the tiles are invalidated after it
and software loads the calibration again. The registers that start it and return its result are given in
the interface description (Dewarper Interface, section 4.2). The testbench runs it as ``+test=bist``.
A second build of the testbench binds a stuck-at-one cell into the tile macros' simulation model and
runs the self-test again, which must fail macros 12 to 15 and pass the rest (``make bist-fault``). It is
kept out of the sign-off's bench, which may not reach inside the design. The same build on the final
netlist (``make bist-fault-final``), with the flops started unknown and from two random seeds, gives the
same result on the layouts of runs S6 (run V1) and S8 (run V2).
In runs S4 and S8 it passes on the RTL and on the final netlist, where the gate-level simulation ran it with the
flops started at all ones and from three random starts. In each of these runs ``BIST_RESULT`` reads
``0x0000FFFF`` (all 16 macros pass), the self-test takes its 17,920 operations, and the calibration words
read back afterwards are zero.

10.3 Testbench
--------------

The testbench drives the block at its ports alone and compares each output row that it checks with the
row CRC that the reference model gives for the same calibration, lens map and image (section 8). Every
run is selected by its plusarg, and the runs are listed below.

.. table:: Testbench runs

   =============  ======================================================================================
   Run            What it checks
   =============  ======================================================================================
   ``frame``      The reference window, calibration and lens map over the whole frame, and the frame
                  time (``FIGURE frame_cycles``). 48 lines after line 511 arrive during the frame,
                  during a self-test and before the next window, whose first 8 rows are compared.
   ``virus``      The power workload with ``cache_off`` (section 12.3). The stream and the sensor lines
                  must keep moving over its 50 us window, with no error flag.
   ``bist``       The self-test's length, its result and the zeros it leaves, a frame after it, and
                  ``bist_start`` ignored while ``run`` is set.
   ``resets``     Register resets with a read in flight at six steps, pixel and core resets at four
                  steps of a crossing, and all three together. The registers after each reset, and the
                  next window.
   ``registers``  Reset values, unmapped addresses, read-only registers and field widths, both entries
                  of a calibration word, whole lattice rows at both ends, and the sticky flags with
                  their clearing.
   ``windows``    Windows ended by a pixel reset and by ``pix_sof``, lens writes during a frame, and the
                  bottom right and top left maps over whole frames. Window 0 is sampled with the last
                  four cores of every row 3 to 4 px low, on the first line of the next row. Frame 0
                  sets no ``span_error``, because its span starts at the lattice rows of its first row.
   ``span``       The held span at its limit and one row beyond it, where the span starts at lattice
                  row 19 and no flag is set. A map that folds back towards the grid center (``cu`` and
                  ``cv`` 32,640, ``k0`` 6,000,000, ``k1`` -8,388,608, ``k2`` 0) reads lattice rows 0 to
                  34 in each of its first 8 rows, so the samples beyond the span take the border color
                  and ``span_error`` alone is set. A write of 1 clears it while ``out_ready`` is held
                  low. Then the first 200 rows of the quarter map (``cu`` and ``cv`` 65,535, ``k0``
                  4,194,304, one output pixel a sensor pixel) over a window sampled with the calibration
                  of window 0 of ``windows``. The sampler waits at line 199 until the span moves, and
                  then writes the end of lattice row 23 and the start of row 24 while the locator fills
                  the next tile row.
   ``stream``     Lines sent with ``run`` clear, gaps in ``pix_valid``, a line of 515 pixels, and
                  ``out_ready`` at random and held low for 100 us.
   ``fold``       Folded and collapsed triangles, which end walks at the step limit and set
                  ``step_error`` alone.
   ``ignored``    Lines of one to three pixels after line 511, sent back to back, with ``pix_ready``
                  high before each. ``bist_start`` written four times during the self-test, which must
                  end once, on time, with every macro passing. The next window.
   ``assertion``  Each reset, and all three together, asserted at random instants between clock edges,
                  with the ports checked 10 ps later against Dewarper Interface, section 6. A read
                  acknowledged and held over a core reset is not performed again. ``reg_ack`` stays
                  low for 20 ``clk_reg`` cycles after the reset with ``reg_req`` still high, and the
                  next read, one cycle after ``reg_req`` falls, is served. The window after it.
   =============  ======================================================================================

The bench of the design description holds at most twelve runs, so five more runs of the same testbench
stand in the sign-off's extra bench, which the coverage and mutant checks run. They are listed below.

.. table:: Testbench runs of the extra bench

   ======================  ====================================================================================
   Run                     What it checks
   ======================  ====================================================================================
   ``zoom``                The reference calibration and test image under a zoom on the grid center (``cu``
                           31,339, ``cv`` 34,551, ``k0`` 566,793, ``k1`` -37,629, ``k2`` 0). Its first output row
                           reads tile row 12 alone, so the held span starts at lattice row 21 (section 6.2).
                           The first 8 rows, in a border color that no pixel of the frame takes, and no
                           sticky flag.
   ``acknowledge``         A write acknowledged as a core reset starts, with a write of all ones to
                           ``BORDER_COLOR`` or ``LENS_CU`` then put on the bus and ``reg_req`` held for 40 more
                           cycles. ``reg_ack`` stays low until ``reg_req`` falls, and every register reads its
                           reset value. A write still waiting for ``reg_ack`` when the reset asserts is
                           acknowledged and performed after it. The master samples ``reg_ack`` at the rising
                           edge of ``clk_reg``.
   ``unseen_acknowledge``  A write of ``LENS_CU`` and a read of ``ID`` whose ``reg_ack`` rises at a rising edge
                           of ``clk_reg``, with ``rst_core_n`` asserted 1, 5, 10, 15 or 18 ns after that edge,
                           before the master samples ``reg_ack`` at the next one. The master keeps the bus, and
                           ``reg_ack`` must rise within 16 ``clk_reg`` cycles of the reset's end, the read must
                           return the ID and the written value must read back.
   ``late_window``         A frame that reads no tile, with every source point off the grid, started by ``run``
                           50 us before any pixel. No pixel leaves before the first line of window 0, every
                           pixel takes the border color, and frame 1 is made from window 1. Window 0 carries
                           the power workload's pattern and window 1 the test image, and 8 rows of frame 1 are
                           compared.
   ``bist_lines``          ``run`` set 10 to 8,000 core cycles into the self-test, and six lines from
                           ``pix_sof`` during it. ``window_busy`` stays low, every macro passes, and the first
                           frame is made from the next whole window, with no sticky flag.
   ======================  ====================================================================================

The sign-off's mutant check on the RTL draws 20 mutants in control logic and 30 over all modules. In
run B3 the bench catches 15 of the 20 (75 %, against a bar of 70 %) and 28 of the 30, where one more was
proved equivalent and replaced. Each surviving control mutant is listed below with the reason that no
run of the bench shows it.

.. table:: Surviving control mutants

   =====  ==========================  ==================================================================
   No.    Change                      Why no run shows it
   =====  ==========================  ==================================================================
   92     ``pick_valid`` without      Its input is the reset ``core_phase``, and the sampler's clock
          reset                       runs in reset, so the first clock edge inside the minimum reset
                                      clears it. Before that edge it drives only registers held in
                                      reset, and no port can show it (``+test=assertion``).
   99     ``color_valid`` without     The locator's pipeline clock is stopped in reset, so the flag
          reset                       keeps its value, and its stale sample leaves the blend at the
                                      first fill after the reset. That fill waits for lattice rows of
                                      the new window, and the walks' start then clears the written flags
                                      of every quad buffer, so the sample reaches no tile.
   104    a start outside the idle    The engine's start comes only from the register block, which drops
          state clears the pass bits  ``bist_start`` while ``bist_busy`` is set, and ``bist_busy`` is
                                      set exactly while the engine is outside its idle state
                                      (``+test=ignored``).
   106    the self-test never reads   Caught by ``make bist-fault``, which binds a stuck cell into the
                                      tile macros' model (section 10.2). The sign-off's bench may not
                                      reach inside the design.
   107    element bit 1 toggles       CLEAR sets the element before every march, and outside MARCH the
          outside the march           engine issues no read and no write, so only the data pin of an
                                      idle or draining macro changes.
   =====  ==========================  ==================================================================

The reasons rest on the RTL and on copies of it simulated with the bench, outside the sign-off. With
mutant 92, 99 or 107 made by hand, ``+test=assertion`` passes, and with mutant 104 ``+test=ignored`` and
``+test=bist`` pass. With mutant 99 and a monitor, 7 of 16 core resets asserted during fills found the
flag set, and the first 3 rows of each next frame matched the model. Mutant 103 (the value queue's row field taken in every
cycle) matters only while the queue is full with its oldest and newest entries in different lattice
rows, which needs the locator to read the oldest entry's bank for about 13 cycles in a row at a row
change. The quarter map of ``+test=span`` refills its tiles on every output row, and the sampler, held at
line 199 until the span leaves lattice row 0, writes the low end of row 23 and the start of row 24 while
the locator fills the next tile row. The queue is then full for 8 cycles with core (23, 62) at its head.
The mutant writes that core's value to row 24, so the core keeps the zero of its first line and rows 188
to 199 of the frame differ from the model. Runs B1 to B4 record the checks and the run times.

11. Floorplan
=============

11.1 Outline
------------

The die is a wide rectangle derived from 56 % utilization, counting the cells (flops at the area of the
scan flop), a repair allowance of 5 % and the macros over the core. The core is as wide as an aspect of
1.40 asks and never narrower than the widest tier with its west gap and the crossing gap. The outline
was derived from the netlist of the frozen RTL and is frozen at commit ``a3cabc9``, whose layout settings
fix the core at the size below, so a later netlist no longer moves it. The figures are from the floorplan
stage of the layout that run S4 checked.

.. table:: Frozen outline, floorplan stage of run S4

   ===========================================  =================================================
   Figure                                       Value
   ===========================================  =================================================
   Cell area, flops as scan flops               1,068,014 um2
   Macro area, 16 macros                        1,719,844 um2
   Core area                                    5,077,983 um2
   Core, width x height                         2,665.44 x 1,905.12 um (504 rows of 3.78 um)
   Core margin, x and y                         20.16 um and 22.68 um
   Die, width x height                          2,705.76 x 1,950.48 um
   Die aspect                                   1.387 (at most 1.45)
   Utilization with the repair allowance        56.0 %
   ===========================================  =================================================

The core area is (1.05 x 1,068,014 + 1,719,844) / 0.56 = 5,073,676 um2 before snapping. The core width is
``sqrt(5,073,676 x 1.40)`` = 2,665.17 um, snapped up to the 0.48 um site (5,553 sites), and the height
is the core area over the width, 1,903.50 um, snapped up to 504 rows of 3.78 um. The margins make the die
aspect 2,705.76 / 1,950.48 = 1.387. The widest tier with the west gap and the crossing gap needs only
2,402.24 + 150 + 90 = 2,642.24 um, so the aspect sets the width. The frozen RTL synthesizes to 55,608
cells and the 16 macros (size check of run S4), against the 33,000 cells for which the architecture plan
sized its 2.50 x 1.79 mm. The locator at ``TRIANGLES = 1`` would still give 52,006 cells and miss the
frame goal (section 7.3). After the clock trees, hold repair and routing, the layout of run S4 holds
68,805 cells of 1,198,424 um2 besides the fill, and cells and macros take 57.5 % of the core
(placement check).

From release 2.0 the standard-cell area also holds islands of spare cells (section 15.2).

11.2 Tiers and bands
--------------------

The 16 macros are horizontal strips in four tiers, each turned so that its pins face its logic band.
Every memory's four banks face one band, so its bank crossbar never leaves that band. Band A between the
north tiers holds the locator, the calibration store and the core values ring. Band B between the south
tiers holds the sensor ring, the sampler, the tile cache, the warp and the register port. The tiers are
placed as follows in the layout of run S4 (x and y from the die's south-west corner).

.. table:: Macro tiers of run S4

   =======  ====================================  ======================  ======================  ===========  =========
   Tier     Macros, west to east                  x (um)                  y (um)                  Orientation  Pins face
   =======  ====================================  ======================  ======================  ===========  =========
   N-outer  calibration 0, 1, core values 0, 1    20.16 to 2,422.40       1,696.46 to 1,887.80    N (R0)       south
   N-inner  calibration 2, 3, core values 2, 3    170.16 to 2,572.40      981.02 to 1,172.36      FS (MX)      north
   S-inner  sensor ring 0, 1, tiles 0, 1          170.16 to 2,374.42      759.25 to 979.02        N (R0)       south
   S-outer  sensor ring 2, 3, tiles 2, 3          481.34 to 2,685.60      62.68 to 282.45         FS (MX)      north
   =======  ====================================  ======================  ======================  ===========  =========

The outer tiers stand 40 um inside the north and south core edges. The inner tiers stand 150 um east of
the west core edge and 2 um apart, with N-inner above S-inner. Both gaps came from the first routed
layouts (Runs R1 to R9: first route, section 1). With the inner tiers flush against the west core edge,
about 400 nets from the register port and the test logic in the south-west could reach band A only
through the 20 um core margin, and global routing ended 3,317 tracks over. The 150 um gap, with the
router's layer adjustments, brought this down to one track. The memories' Metal4 supply pins run to
their edges, so with N-inner abutting S-inner the ``VDD`` pin of one macro touched the ``VSS`` pin of the
other, and the first detailed route left 226 shorts between ``VDD`` and ``VSS`` at the seam. With the
2 um seam the route has none.

Neighbouring memories of a tier stand 2 um apart as well, where the layout of run S4 above abuts them. The
kit's memories draw Metal1, Metal3 and NWell to their east and west edges. Abutted, they break the kit's
main rules at the seam: Metal1 spacing (M1.b) between two single-port memories, and Metal3 width and
spacing (M3.a, M3.b) between the sensor ring's dual-port memory and a tile memory. At 0.5 um apart NWell
spacing (NW.b) fails, and from 1 um on the main and the extra rules pass at every seam. The gaps are
blocked on Metal1 to Metal4 as the memories are, since global routing otherwise ran wires down them and
ended one track over in three of them.

The free height of 1,000.90 um is shared between the bands as their units share the cell area (53 % in
band A). After the inner edge is snapped to a row, band A is 524.10 um high (1,172.36 to 1,696.46 um)
and band B 476.80 um (282.45 to 759.25 um, measured at the sensor ring macros). Global placement put
29,287 cells in band A and 26,321 in band B.

Every macro has a halo of 10 um, and rows stop at the halo. The strips between the outer tiers and the
core edge reach no pin and are kept free of cells. S-outer is aligned to the east core edge, which
leaves 461.18 um at its west end (20.16 to 481.34 um) for the register port, its synchronizers and the
test ports, and band B takes that corner as well.

11.3 Band crossing
------------------

Metal1 to Metal4 are blocked over every macro and the gaps between them, so signals pass between the bands
only at the ends of the inner tiers. The architecture plan put the crossing at the east end, where the locator under the core
values meets the tile cache under the tiles. East of N-inner the layout of run S4 leaves 113.20 um
(2,572.40 to 2,685.60 um), against a minimum of 80 um, and 311.18 um east of S-inner. The west gap of
150 um (20.16 to 170.16 um) is the second crossing.

The crossing count (``make crossing-count``) takes every net of the placed layout that crosses the seam,
assigns it to the gap of the shorter detour and sets it against the gap's Metal2 and Metal4 tracks, the
layers that run north and south. On the placed layout of run S4 it gives the following.

.. table:: Nets between the bands, placed layout of run S4

   ==================================================  =========  =========
   Nets                                                East gap   West gap
   ==================================================  =========  =========
   Sampler to calibration store and core values ring   49         261
   Locator to tile cache                               65         0
   Register port                                       0          47
   Self-test                                           16         39
   Scan                                                2          3
   Clocks and resets                                   4          1
   Other                                               23         68
   Total                                               159        419
   Metal2 and Metal4 tracks                            470        624
   Tracks used                                         33.8 %     67.1 %
   ==================================================  =========  =========

Most of the traffic crosses in the west gap, not at the east end that the plan expected. The sampler's
calibration reads and core value writes make up most of it, with 261 of their 310 nets in the west gap.
The sensor ring, which feeds the sampler, and the calibration store both sit at the west end of the inner
tiers, so the west gap is the shorter way for them. Only the locator's quads and fill handshake keep to
the east end. The global route of run S4's layout ended with one track of overflow, on one gcell edge at
(612, 1,238) um, in band A above calibration bank 2 and away from both crossings, where the cells that
drive the bank's address, enable and clock pins crowd Metal3. The incremental routes after repair and
antenna diodes route only the nets that these touched, and cannot move others to clear such an edge. The
global route stage therefore ends with a whole route, whose guides the detailed router follows, and its
make rule fails if that route leaves any gcell edge over its adjusted capacity. From run G1 on it leaves
none, and the detailed route has no marker.

Two placement rules keep the crossings and that spot clear. Synthesis ties the constant pins of the whole
block, every unreset flop's ``RESET_B`` among them, to one tie cell, and each band gets its own, since
the buffers of one such net across the seam took over a hundred tracks of the west gap. Global placement
holds the cell density in the 120 um above calibration bank 2's pins to 55 %, and to 45 % from x = 560 to
760 um, where the last global route of every layout on release 4.0's outline found its tightest area.

11.4 Pins and layers
--------------------

Pins are placed by side from their names. ``pix_*``, ``clk_pix`` and ``rst_pix_n`` are on the west edge and
``out_*`` on the east edge, both within band B (282.45 to 759.25 um) on Metal3. Every other pin is on the
south edge, within 20.16 to 270.16 um on Metal2. Pins keep 30 um from the corners.

Signals and clocks route on Metal1 to Metal5. TopMetal1 carries only the supply grid, and TopMetal2
belongs to the chip. Metal5 runs east and west, so nothing crosses a tier north to south on it.

The global placement of run S4's layout ended with an overflow of 0.0979 and a wire length of 2.84 m
(half perimeter). The routed block of run S4 has 4.53 m of signal wire (4,533,511 um) and 517,812 vias,
none on TopMetal1 or TopMetal2.

12. Power grid and IR drop
==========================

12.1 Grid
---------

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V typical). The macros' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins join the same pair. The grid is made of these layers.

.. table:: Power grid

   ===============  =========  ==========  ===========  ==============================================
   Layer            Direction  Width (um)  Pitch (um)   Use
   ===============  =========  ==========  ===========  ==============================================
   Metal1           east-west  0.44        3.78         followpins on every row
   Metal5           east-west  1.0         52.92        straps over the logic, 14 rows apart, midway
                                                        between two followpins
   Metal5           east-west  2.0         20.16        straps across every macro's Metal4 supply pins
   Metal5           east-west  8.6         one a rail   buses along the north and south core edges,
                                                        ``VSS`` outside on the south edge, ``VDD`` on
                                                        the north, in six rows kept free of cells
   TopMetal1        north-     4.0         60.13        straps over the full height, ``VDD`` from x =
                    south                               75.18 um and ``VSS`` from x = 105.25 um
   TopMetal1        north-     4.0         60.13        second straps a quarter pitch east of the
                    south                               first, ``VDD`` from x = 90.2 um and ``VSS``
                                                        from x = 120.3 um, joined to Metal5 only
   Metal5,          ring       5.0         spacing 2.0  ring 2 um outside the core, Metal5 on the north
   TopMetal1                                            and south sides, TopMetal1 on the east and west
   ===============  =========  ==========  ===========  ==============================================

Via stacks join the followpins to the first TopMetal1 straps over the logic, Metal5 meets TopMetal1
wherever they cross, and the macro straps join the macros' Metal4 pins. The Metal5 straps stay narrow and
between followpins, since a wider strap or one over a followpin leaves the followpins' via stacks no room.
The second TopMetal1 straps have no via stack, so they take no track of Metal1 to Metal4. The TopMetal1
pitch is a fifteenth of a third of the die width, rounded to 10 nm, so that a ``VDD`` strap lies under
each ``VDD`` tap and a ``VSS`` strap half a pitch east under each ``VSS`` tap (section 12.2). The edge buses
carry each tap's current to every TopMetal1 strap of its rail, where the ring and the 1 um Metal5 straps
alone left it to the one strap beneath the tap. The rows under the buses hold no cell, and the via stacks of
their followpins are taken out where they would cross the other rail's bus.

A macro grid ends at its memory's east and west edges, and where an edge lies under a TopMetal1 strap the
grid reaches 0.5 um past the strap, so that the strap meets a whole Metal5 strap. Where the grids on both
sides of the 2 um gap between two memories reach under one strap, the grid stage runs neither under it,
and the neighbouring straps join both memories. Run S4's grid stage had reported 10 places on ``VDD`` at
x = 1,155.5 um over sensor ring bank 2, where bank 3's grid cut bank 2's straps under a strap and no via
from Metal5 to TopMetal1 was inserted. The grid stage now reports none (runs G1 to G3,
``runs/08_ir_hot_spots.rst``, and release 4.0's layouts).

12.2 Supply taps
----------------

The chip's TopMetal2 feeds each rail at six taps, three on the north edge and three on the south,
centered at x = W/6, W/2 and 5W/6 of the die width ``W``, with the ``VDD`` tap 15 um west and the ``VSS``
tap 15 um east of each center. Sign-off feeds the grid at exactly these twelve points on TopMetal1.

.. table:: Tap positions for the frozen die (W = 2,705.76 um)

   ======  ================  ================  ================
   Rail    x at W/6 (um)     x at W/2 (um)     x at 5W/6 (um)
   ======  ================  ================  ================
   VDD     435.96            1,337.88          2,239.80
   VSS     465.96            1,367.88          2,269.80
   ======  ================  ================  ================

The taps lie on the north and south core edges, at y = 1,927.80 um and y = 22.68 um. On the routed
layout of run S4 every tap falls on a TopMetal1 strap of its own net (``python3 flow/power_taps.py
build/flow/6_final.def``), and these are the points at which run S4 fed its IR analysis.

12.3 IR drop
------------

Static drop is linear in the load current, so 2 % at 1.25 times the power workload's power is 1.6 %
(19.2 mV) at that power, which is the limit. The drop from the chip's own supply to the TopMetal2 taps
is the chip's share and is not part of it. The limit is divided as follows.

.. table:: IR drop budget

   ======================================  ==========
   Part                                    Drop (mV)
   ======================================  ==========
   Taps, ring and TopMetal1                9
   Metal5 straps and via stacks            4
   Metal1 rails                            2
   Reserve for hot spots                   4
   Total                                   19 of 19.2
   ======================================  ==========

Hot spots were expected at the locator's multipliers in band A, between two macro tiers that draw
heavily themselves, and where clock buffers bunch at macro clock pins. A hot spot is cleared by added
TopMetal1 and Metal5 straps, extra via rows and spreading the clock buffers, with setup and hold kept.

The power workload is the testbench run ``+test=virus``, with the idle macro ports' full-activity power
added per macro (section 12.4). It sends a window of full-scale alternating pixels, each the complement of
its four neighbours in all 30 bits, and sets ``cache_off``, so every tile change misses. It loads lattice
rows 0 to 15 of ``tests/cases/virus_calibration.hex`` (written by ``python3
tests/cases/make_bench_cases.py``), in which the offsets of every core are drawn over the whole field of
-256 to +255 and the gains over 1 to 4,095, and the cores of a small triangle or a concave cell are drawn
again until the load rule of section 2.2 holds. The lens map keeps the grid center and ``k0`` = 1,638,400
and adds ``k1`` = -699,051 and ``k2`` = 699,050, chosen with alternating bits (``0xF55555`` and
``0x0AAAAA``) rather than round values, so that the lens products change in their low bits too. The map is
monotone in the radius (``d(r * s)/dr`` is at least 0.808 ``k0``), never saturates, leaves no output pixel
black and gives no span error, and its first eight output rows need lattice rows up to 10 only. The same
command computes these figures with the reference model. The power window starts when two output rows are
complete and lasts 50 us. Its activity is simulated without cell delays, so glitch power is left out.

Run S4 took the activity from 811,359 to 861,359 ns of the workload as it stood then, with one entry
(gain 1.0, both offsets 21/64 px) in every core, ``k1`` and ``k2`` zero, and each core's footprint pixels
in that core's color. It gives 116.3 mW at the typical corner, of which 61.6 mW is in the macros (31.0 mW
of it added for the idle ports), 37.7 mW in the registers, 12.3 mW in the clock trees and 4.7 mW in the
logic between registers.

Over the same window the locator's clock gate is open for 70.7 % of the cycles and its decide stage holds
a valid step in 54.7 % of them, and ``out_valid`` is high in 26.5 % of the cycles with ``out_ready`` always
high, because every tile change misses and the warp waits for its fill. The instances' own power divides
among the units as below (``make virus-activity`` on the outputs of run S6, whose workload and layout are
those of run S4, and of run W2 with the present workload on the same layout).

.. table:: Power of the units on the power workload, runs S6 and W2

   ===========================  ===============  ======  ===============  ======
   Unit                         S6, power (mW)   Share   W2, power (mW)   Share
   ===========================  ===============  ======  ===============  ======
   calibration store            23.49            27.6 %  24.34            26.7 %
   top level and clock trees    14.19            16.7 %  15.83            17.4 %
   locator                      13.83            16.2 %  18.92            20.8 %
   tile cache                   9.71             11.4 %  8.81             9.7 %
   core values ring             9.32             10.9 %  8.78             9.6 %
   sensor ring                  5.36             6.3 %   5.66             6.2 %
   sampler                      4.29             5.0 %   3.88             4.3 %
   warp                         3.07             3.6 %   2.89             3.2 %
   registers, port and BIST     1.89             2.2 %   1.89             2.1 %
   all instances                85.22                    91.05
   ===========================  ===============  ======  ===============  ======

The 31.0 mW for idle macro ports comes on top of the instances' 85.2 mW.

With uniform terms much of the arithmetic held still. Every calibration read returned the same word and
every triangle had the same doubled area, so the locator's divisor never changed. The core values followed
the parity of ``r + c``, the bank pattern of the core values ring (section 5.3), so each bank held one
value. The sampler's weights and gain were constants, and a zero ``k1`` and ``k2`` left the warp's lens
products at zero and its scale constant. Runs W1 and W2 measure this on the layout of run S4, W1 with the
workload of commit ``90670b3`` (that of run S4) and ``signoff run signoff/dewarp.toml --only power``, and
W2 with that of commit ``cd1bdc4`` (the present one) and ``--only power,ir``, each followed by ``make
virus-activity`` on the run's outputs. A toggle rate is the toggles of an operand register's bit per core
cycle, averaged over its bits.

.. table:: Toggle rates and power on the power workload, runs W1 and W2

   ====================================================  ==========  ==========
   Figure                                                W1          W2
   ====================================================  ==========  ==========
   Locator edge deltas, bits never toggling              0.010, 104  0.173, 5
   Locator edge starts                                   0.063       0.170
   Locator edge products                                 0.062       0.205
   Locator divisor (doubled area), bits never toggling   0.000, 21   0.185, 1
   Locator dividends (weights)                           0.101       0.229
   Locator divider remainders                            0.066       0.245
   Locator blend differences                             0.105       0.190
   Locator blend products                                0.176       0.248
   Calibration read data                                 0.000       0.111
   Core values read data                                 0.000       0.042
   Sampler column and row weights                        0.000       0.010
   Sampler gain                                          0.000       0.010
   Sampler gain products                                 0.002       0.005
   Warp lens products                                    0.000       0.062
   Warp scale                                            0.000       0.038
   Warp offset products                                  0.019       0.047
   Warp row weight                                       0.000       0.050
   Locator clock gate open (% of the window)             70.7        76.4
   Locator decide stage valid (% of the window)          54.7        56.4
   Sampler channel stage valid (% of the window)         6.4         5.8
   ``out_valid`` high (% of the window)                  26.5        21.0
   Total power (mW)                                      116.3       122.1
   Logic between registers (mW)                          4.7         8.9
   Registers (mW)                                        37.7        39.6
   Clock trees (mW)                                      12.3        12.4
   Macros, with the idle ports (mW)                      61.6        61.2
   ====================================================  ==========  ==========

W1 gives the power of run S4 again (116.26 mW). In W2 the window runs from 918,488 to 968,488 ns, later
than in S4, because the first two output rows of the new map reach tile row 4, whose fills wait for
lattice rows up to 7 (section 6.2), where those of the old map stayed in tile row 3 and waited for rows up
to 5. The sampler's channel stages are busy in only 6 % of the window in both runs, because a lattice row
of 64 cores arrives once every seven sensor lines, so its products toggle little whatever the calibration.
The lens registers are loaded at the frame start and hold their values through the window, and only their
products change.

The static analysis of runs S4 and W2 feeds each rail at its six taps and gives the following worst drops.

.. table:: Worst static drop, runs S4 and W2

   ======  ===  ==========  ========  ============  ==============================================================
   Rail    Run  Worst (mV)  Share     Average (mV)  Place
   ======  ===  ==========  ========  ============  ==============================================================
   VDD     S4   10.3        0.862 %   8.56          ``clkbuf_7_12_0_clk_core`` at (815.76, 623.19) um, band B,
                                                    between sensor ring banks 0 and 2
   VSS     S4   10.4        0.870 %   8.73          ``clkbuf_leaf_27__0921_`` at (935.22, 733.63) um, band B, just
                                                    below sensor ring bank 1
   VDD     W2   10.9        0.905 %   8.99          the same buffer as in S4
   VSS     W2   10.9        0.911 %   9.16          the same buffer as in S4
   ======  ===  ==========  ========  ============  ==============================================================

Both rails stay below the limit of 1.6 %, with about 8 mV to spare. The worst drops lie at clock buffers
in band B below the sensor ring, not at the locator in band A where they were expected. Read from the node
voltages that the two runs' checks write, the locator's cells drop at most 10.3 mV on ``VDD`` and 10.4 mV
on ``VSS`` in W2, against 9.7 mV and 9.8 mV in S4, so the added activity raises the locator by about
0.5 mV and does not make it the hot spot. The analysis gives the drop at each point, not the parts of the
budget above, which were not measured separately.

A hot spot is a group of 10 um bins whose worst drop stands at least 0.25 mV above the mean of the bins
within 150 um around it (``python3 scripts/ir_hotspots.py`` on a run's outputs, which also lists the cells
and units under each). On the layout of S4 and S6 (run W2) the largest lie in the strips just past the
halo on the memory tiers' pin sides, where the memories' pin registers and the clock buffers that drive
them sit at 30 to 50 mW/mm2, and at one strong clock buffer in the west gap. The largest excess is
1.43 mV, in band B above the west end of sensor ring bank 2. Most of the drop, though, grew with the
distance from the taps, since each tap fed the one TopMetal1 strap beneath it. The edge buses and the
second TopMetal1 straps of section 12.1 answer both, and run G3 (commit ``7519c75``) gives the following on
the present workload.

.. table:: Worst static drop before and after the grid changes, runs W2 and G3

   ======  ===  ==========  ========  ============  =========================
   Rail    Run  Worst (mV)  Share     Average (mV)  Largest hot spot excess
   ======  ===  ==========  ========  ============  =========================
   VDD     W2   10.86       0.905 %   8.78          1.43 mV
   VSS     W2   10.93       0.911 %   8.96          1.11 mV
   VDD     G3   6.82        0.568 %   5.51          0.92 mV
   VSS     G3   6.86        0.572 %   5.46          0.72 mV
   ======  ===  ==========  ========  ============  =========================

At 1.25 times the workload's power the worst drop of G3 would be 0.715 %, against 2 %. Each hot spot of W2
drops by 3.3 to 4.3 mV, and its excess over its surroundings by a third or more. Padding the clock buffers by
two sites did not move them away from the memories' clock pins, since the leaves there drive the pin
registers beside each memory (83 buffers within 50 um of the 16 memories' clock pins, against 84 in S6).
Setup and hold stay above their former slack, at +0.409 ns and +0.109 ns in G3. The record is
``runs/08_ir_hot_spots.rst``.

The strongest clock buffers at the pin sides were the trees' trunk buffers, ``sg13g2_buf_16`` and
``sg13g2_buf_8`` cells that drive other tree buffers and draw 0.03 to 0.06 mW each, five to eight times a
leaf. Where a branch point falls over a memory, legalization puts its buffer into the first free rows of
the memory's pin strip. The clock tree stage moves each such buffer 70 um past the pin edge, beyond the
62 um that holds 99 % of the cells on the memory's pins, and pads clock buffers by drive strength (six
sites on each side for ``sg13g2_buf_16``, four for ``sg13g2_buf_8``, two for the rest). In run C4 the peak
clock buffer power density in the 20 um bins of the 60 um pin strips fell from 146.0 to 51.3 mW/mm2, the
worst drop to 6.81 mV on ``VDD`` and 6.77 mV on ``VSS``, and setup and hold rose to +0.475 ns and +0.157 ns.
Four of the six ``VDD`` hot spots lost excess, and VDD-3 and VDD-6 gained 0.05 and 0.03 mV, less than the
measure's scatter between two layouts of the same scripts (``runs/11_clock_spread.rst``).

12.4 Idle memory ports
----------------------

The requirements' power virus keeps every memory busy in every cycle, and the power workload cannot: the
function leaves some ports idle by its structure, and the workload leaves more idle between the
locator's fills and the warp's tiles. The sign-off power therefore adds, for each macro, the power of
its ports at full activity in the cycles of the power window that leave them idle. Each figure is the
access energy of the port's clock pin in the typical corner Liberty (``typ_1p20V_25C``, the
``rise_power`` of the clock pin for a read alone or a write alone) times the port's clock, times the
port's idle share, one less its measured access share in the power window (``make register-activity``,
mean over the macros of a kind). The figures are estimates from typical Liberty and do not count address
and data pin power.

.. table:: Idle port power per macro, typical corner (run A1's access shares)

   ===============================  ====  ======  ===========  =========  =========  ======  ==========
   Macro                            Port  Access  Energy (pJ)  Clock      Full (mW)  Idle    Added (mW)
   ===============================  ====  ======  ===========  =========  =========  ======  ==========
   RM_IHPSG13_2P_512x32_c2_bm_bist  A     write   42.32        74.25 MHz  3.14       0.7500  2.36
   RM_IHPSG13_2P_512x32_c2_bm_bist  B     read    36.01        120 MHz    4.32       0.9902  4.28
   RM_IHPSG13_1P_512x64_c2_bm_bist  A     read    68.90        120 MHz    8.27       0.4249  3.51
   RM_IHPSG13_1P_512x32_c2_bm_bist  A     read    36.01        120 MHz    4.32       0.6831  2.95
   RM_IHPSG13_1P_256x32_c2_bm_bist  A     read    26.01        120 MHz    3.12       0.6858  2.14
   ===============================  ====  ======  ===========  =========  =========  ======  ==========

The sign-off power settings add 6.64 mW to each sensor ring macro, 3.51 mW to each calibration macro,
2.95 mW to each core values macro and 2.14 mW to each tile macro, 60.96 mW over the block. Releases 1.1 to
2.1 added only the structurally idle share (31.0 mW: sensor ring 6.68 mW and core values 1.08 mW a macro)
and counted the calibration and tile ports as busy, so their power figures were lower bounds on the
power virus. Release 2.0's layout measured with the new additions (run A2) draws 154.61 mW with a static
drop of 0.680 % on the worse rail, against the 124.69 mW and 0.581 % of its release. The instances' own
power, the figure less the additions, is the same in both (93.65 mW), and release 3.0's power target is
set on it.

13. Freeze
==========

Release 3.0 lifted the freeze for its clock gates, with run A1's analysis as the reason for each change
(section 17.2), and set it again at commit ``003c21d``, which ends that work. Release 2.0's freeze was at
the commit that applied release 1.2.1's patches to ``rtl/`` (section 15.1). The rule below holds for each
freeze as it held for the first. The outline stays that of commit ``a3cabc9``.

The RTL was first frozen at commit ``a7fbb35``, and the layout outline at commit ``a3cabc9`` (section 11.1). After
the freeze the RTL changes only for a reason given by a report, a review or a failing test: a finding in
a sign-off or layout report, a fault in the design review (Design Review, section 1), or a testbench,
unit bench or project check that fails on the frozen RTL. The change names that reason.

One such change followed the review of the range of ``TRIANGLES`` that the requirement accepts, and
the locator gained its build at 1 (section 7.3). At ``TRIANGLES = 2`` the block synthesizes to the same
netlist as the frozen RTL, byte for byte, and the equivalence check proves that netlist equal to the
changed RTL, so the layout of runs S4 to S7 stands (Cell count and sizing, section 3).

Run S4 is the whole sign-off run of the frozen design. It took the RTL of commit ``a7fbb35`` through
synthesis and the layout with the frozen outline, and ran every check of the sign-off command on the
result. Its verdict is OPEN, so the block is not signed off. Of its checks 28 pass, five do not apply,
and one is open.

Two earlier runs on the same RTL account for the layout settings of run S4. Run S2 failed its DRC check
on six markers of rule M1.e, Metal1 wires routed 0.2 um from a memory's outline, so the router now keeps
Metal1 free for 1 um around each memory. Run S3, on the layout rerouted that way, missed setup by 10 ps
on one calibration read path at the slow corner, so the repairs of the flow now keep 0.4 ns of setup
margin.

Runs S5 and S6 followed on the same layout with changes to the testbench only, and gave the same figures.
S6 (commit ``67b4a80``) gave the verdict OPEN for the same check, and run S7, ``make signoff`` from a
clean checkout of commit ``7f906ce``, rebuilt the layout and repeated that verdict and every figure. The check of
runs S4 and S6 that does not pass is listed below.

.. table:: Checks of runs S4 and S6 that do not pass

   =========  ======  ==============================================================================
   Check      State   Finding
   =========  ======  ==============================================================================
   mutants    open    90 % of the 30 mutants over all modules are caught (at least 85 %), but only 13
                      of the 20 mutants in control logic, 65 % against at least 70 %. With two more
                      bench runs, run M1 catches 14 of the 20 on the same RTL (section 10.3).
   =========  ======  ==============================================================================

The checks that pass give the following figures, besides those of sections 8 to 12. Where a check left
a part unchecked, the table says so.

.. table:: Figures of run S4 from checks that pass

   ===========  ==========================================================================================
   Check        Result
   ===========  ==========================================================================================
   slack        Setup +0.084 ns (functional and self-test modes, slow corner). Hold +0.078 ns (scan
                shift and capture, fast corner) and +0.087 ns in the functional mode (fast corner).
   drc          No marker from the kit's 590 main rules. The extra rules and the density check were
                not run, and the insides of the memories were not checked.
   lvs          13 of 13 items pass, with the memories as black boxes.
   equiv        The final netlist is proved equal to the synthesized one at 67 outputs, 9,109 registers
                and 3,624 macro inputs, with ``scan_en`` and ``test_mode`` low. ``scan_out`` is not
                compared.
   rtl          The final netlist is compared with the RTL in the same way. 586 of its 30,997 compare
                points (the next states of 586 of 9,102 registers) rest on 64 random runs of 20,000
                cycles without a difference rather than on a proof.
   coverage     98.67 % of the lines and 97.69 % of the branches of the RTL are covered (at least 90 %).
   ===========  ==========================================================================================

The figures marked run S4 in this document come from its report, the reports of its checks and the logs
of the layout that it checked.

After the outline froze, the layout changed in its grid and routing stages only: the edge buses, second
TopMetal1 straps and memory grid ends of section 12.1, the last whole global route of section 11.3 and a
routed hold margin of 0.15 ns. Run S8, the whole sign-off run on commit ``895bd77``, checks that layout
with the present power workload, the eleven bench runs of section 10.3 and the locator's build at 1. Every
check of the design passes, and its figures are the following.

.. table:: Figures of run S8

   ===========  ==========================================================================================
   Check        Result
   ===========  ==========================================================================================
   slack        Setup +0.409 ns (functional and self-test modes, slow corner). Hold +0.109 ns (scan
                shift and capture, fast corner).
   power, ir    122.5 mW on the power workload; worst drop 0.568 % on ``VDD`` and 0.572 % on ``VSS``.
   drc          No marker from the kit's main rules; the extra rules and density not run (run X2 ran
                the density rules alone).
   lvs          13 of 13 items pass, with the memories as black boxes.
   rtl          583 of the 30,997 compare points rest on 64 random runs of 20,000 cycles.
   mutants      28 of 30 over all modules (93 %), 14 of 20 in control logic (70 %).
   coverage     98.67 % of the lines and 97.85 % of the branches.
   placement    72,171 cells placed, 58.0 % of the core, die 2,705.76 x 1,950.48 um.
   ===========  ==========================================================================================

The one check of S8 that failed, ``faults``, judged the configuration: an entry expected a message that
the overflow check also prints on a clean layout. With the entry corrected it passed alone
(``runs/03_signoff.rst``, section 7).

Run S9, ``make signoff`` on a fresh clone of commit ``b4d11c3``, rebuilt that layout from the committed
files and ended SIGNOFF PASS with every figure of S8, and run S10 passed the release bars on the same
checkout (``runs/03_signoff.rst``, sections 8 and 9). Release 1.0 is commit ``b4d11c3``.

Release 1.1 keeps the RTL and the outline. Its clock tree stage moves the trunk buffers out of the
memories' pin strips (section 12.3), its routing stage extracts the scan modes' scenes before their hold
repair, ``scan_in[0]`` is timed against ``clk_reg`` outside the scan modes, and the hand-off views are
extracted as the sign-off extracts and held to its timing, the timing models aligned to the flat
analysis at the port budgets (Dewarper Integration Notes, section 10). Run S11, ``signoff run --record``
on that layout, ended SIGNOFF PASS with setup +0.475 ns, hold +0.157 ns, 122.4 mW and a worst drop of
0.567 %, and 584 compare points of the rtl check on random cycles. The bench's span run gained the
window that catches mutant 103 (section 10.3). Run S16, ``make signoff`` on a fresh clone of commit
``1dd10b5``, rebuilt the layout with the same figures and passed the views check, and run S17 passed
the release bars on it (``runs/12_release_1_1.rst``). Release 1.1 is commit ``1dd10b5``.

The rtl check leaves the same 586 next states to random cycles in runs S4 to S7 and in run E1, which
repeated it on an unchanged netlist, and 583 or 584 in later runs. Runs S14 to S16, on another machine,
left 704, 18 of them in ``u_locator.base_y``, ``u_locator.u_quads.sample_store`` and ``u_warp.u_source.head``,
which the equivalence job proves as well. They belong to the registers below, each loaded from a product or
from a sum of four terms. Synthesis builds every product in radix-4 digits and merges the sums around
it, and each sum of several terms, into one adder tree with a single carry network. No synthesis setting
gives another form, and the check's sweep finds no point inside such a tree that matches the RTL's
operators, so every bit above the tree's lowest columns stays undecided. The table lists the registers
with their undecided bits and the operator that loads them (s for signed operands).

.. table:: Registers whose next states the rtl check leaves to random cycles

   =================================================  ====  =============================================
   Registers                                          Bits  Loaded from
   =================================================  ====  =============================================
   ``u_locator.g_edge[*].u_edge.product_x``            100  product of 11 x 15 bits (s), five edges
   ``u_locator.g_edge[*].u_edge.product_y``            100  product of 11 x 15 bits (s), five edges
   ``u_locator.u_blend.product[*]``                     84  six products of 12 x 11 bits (s)
   ``u_sampler.mix_top``, ``u_sampler.mix_bottom``      12  product of 10 x 6 bits added to or taken from
                                                            the near pixel
   ``u_sampler.mixed``                                  15  product of 16 x 6 bits added to or taken from
                                                            the near row
   ``u_sampler.product_low``, ``product_high``          39  products of 22 x 6 bits
   ``u_warp.u_interpolate.d_twist[*]``                   7  sum of four corner values
   ``u_warp.u_interpolate.b1_top[*]``, ``b1_rise``      75  products of 11 x 10 and 12 x 10 bits (s) with
                                                            the shifted row values
   ``u_warp.u_interpolate.pixel_data``                  30  product of 19 x 10 bits (s) with the top row
                                                            and the rounding
   ``u_warp.u_source.p1_square_step``                   17  product of 8 x 17 bits (s)
   ``u_warp.u_source.p3_linear_step``, ``p3_quad*``     53  products of 24 x 8 and 24 x 9 bits (s)
   ``u_warp.u_source.p6_offset_*``                      54  products of 11 x 12 and 11 x 13 bits (s)
   =================================================  ====  =============================================

The flow's equivalence job (``make equivalence``) proves these registers too. Its register job pairs
each of the 9,109 flip-flops and 14 clock gate latches with the word-level netlist that synthesis writes,
which keeps the RTL's operators whole under the netlist's register names, and proves every next state
at 31,060 compare points. Its design job proves the netlist equal to the RTL at the 67 outputs and 3,624
macro inputs with the registers free. Run E1 passed both jobs on the placed and on the final netlist,
so no register of the block rests on simulation alone. The register job takes the word-level netlist's
account of the register bits that synthesis removed (equal or constant ones) on trust, and those are
covered by the design job alone.


14. Release 1.2
===============

14.1 Surround color
-------------------

Release 1.2 replaces every zero that release 1.1 gives for want of data with a programmable color, the
register ``BORDER_COLOR`` (Dewarper Interface, section 4.2). The black surround of the reference map
comes from absent cores beyond the bundle's disk (section 4.6), so the color is given at three places,
one in each unit that forms a value without data, as the table shows.

.. table:: Values that take BORDER_COLOR

   ==================  ========  ========  ===============================================================
   Value               Sections  Unit      Absent when
   ==================  ========  ========  ===============================================================
   core                2.3, 4.1  sampler   gain zero, or center outside the window
   sample              4.3, 6.2  locator   outside the lattice hull, in an invalid triangle, at the step
                                           limit, or beyond the held span
   output pixel        4.5       warp      source point outside the grid
   ==================  ========  ========  ===============================================================

A core of a lattice row that an ended window left unsampled still counts as zero (section 6.4).
``BORDER_COLOR`` is reset to zero by ``rst_core_n`` alone, so after a core reset the block gives the
output of release 1.1. A pixel or register reset alone leaves it unchanged.

The register stands in ``regs`` beside the lens terms, on the ungated core clock. Unlike the lens terms
it has no shadow, and the sampler, the locator and the warp take it directly. A write takes effect for
every value computed after it, and which values of the frames in progress see it is not specified. Every
core, sample and pixel has the new color from the first input window whose ``pix_sof`` is accepted after
``reg_ack`` of the write has risen, that is in the output frame made from that window and in every later
frame. No sample of an earlier window reaches that frame, because every tile is invalidated at each
output frame start (section 6.3). What software must do about this is given in the integration notes
(Dewarper Integration Notes, section 11).

The paths from the register to the three units are ordinary single-cycle paths on ``clk_core``, with no
timing exception. The frame time, the hit path, the memories, the ports and the pins are those of
release 1.1.

14.2 Sources
------------

In releases 1.2 and 1.2.1 (commit ``e88bd5f``), ``rtl/`` held release 1.1 unchanged, and
``eco/surround_color/`` held the change as patches of the RTL, the reference model, the testbench and the
bench cases; from release 2.0 they are in the sources (section 15.1). The build copied these sources and
the design description to ``build/eco/surround_color/src``, applied the patches there and resynthesized
the copy with the released synthesis script and settings. The patched model takes the color as ``--border-color``,
and the patched testbench sets a color in its ``frame``, ``windows``, ``span``, ``fold``, ``resets`` and
``registers`` runs (Design Review, section 2).

14.3 Layout
-----------

The layout of release 1.2 is an ECO on the routed database of release 1.1. Every released cell keeps its
place and size, and the new cells are the following:

* The 30 flops of ``BORDER_COLOR`` and their address decode, taken from the resynthesized netlist.
* The 10 flops of the sampler's absent flag along its pipeline (``stage_absent[4:1]``, ``core_absent``,
  ``pick_absent``, ``mix_absent``, ``row_absent``, ``mixed_absent`` and ``gain_absent``). The first flag
  is formed from the next states of ``stage_valid[1]`` and ``stage_sampled[1]`` and the line match, in 13
  cells instead of the 144 of the resynthesized cone.
* One AND-OR gate in front of each changed D pin, at the sampler's ``value_write_data``, the warp's
  ``pixel_data`` and the read-back register ``response_read_data`` of ``regs``. The released next state
  of each is zero under its flag, so the new next state is the old one ORed with the color gated by the
  flag, and the blend and gain multipliers are not copied.
* One gate for each bit of the locator's sample value. That value is one net a bit, shared by the 32 quad
  buffer registers, so each bit is patched once, at the gate that joins the present flag. A net that
  carries the value gets an AND-OR gate, and a net that carries its complement gets the NAND of the flag
  and the color ANDed in. One buffer register whose write multiplexer the layout merged with the flag
  takes the flag's active level and the patched complement.

The released cells are locked while the new cells are legalized into free sites. A new flop takes the
nearest leaf of its clock with room under the fan-out limit of 8, a ``clk_core`` leaf near ``regs`` for
the color and a leaf of the sampler's gated clock for the flags. Where every leaf within reach is full, a
new leaf buffer of its neighbours' kind is placed beside one of them on the same parent, so that its
latency is theirs. Reset and scan enable leaves are added in the same way. The new flops are spliced into
the location-ordered snake of the released chains, each after the last flop of its clock domain that
comes before it, and the seven cut points are slid so that the eight chains differ by one flop at most.
The changed nets are then routed and repaired with the released cells untouched, fill is placed again and
the layout is routed in detail.

The steps are run by the make targets below, and each runs the steps before it.

.. table:: ECO steps

   ==========================================  ==================================================================
   Target                                      Work
   ==========================================  ==================================================================
   ``make eco-src``                            patched copy of the sources
   ``make eco-synth``                          resynthesis of the copy
   ``make eco-patch``                          plan of the edits from the resynthesized and the released
                                               netlists, and the edits on the routed database
   ``make eco-repair``                         global routes and repair of the changed nets
   ``make eco-route``                          fill and detailed routing
   ``make eco-final``, ``eco-gds``,            final netlist, GDS and hand-off views by the release's own
   ``eco-views``                               rules
   ``make eco-checks``                         scan flush, self-test against stuck cells and four-state run on
                                               the ECO's final netlist
   ``make eco-signoff``                        the steps above, the whole sign-off run of release 1.2 and the
                                               views check against it
   ==========================================  ==================================================================

14.4 Sign-off
-------------

Release 1.2 has a sign-off configuration of its own, ``signoff/dewarp_surround.toml``, with the locked
limits of release 1.1. It reads the design description of the patched copy, and its frozen table holds
the pins, their order, the outline, the placement and the clock tree to the routed layout of release 1.1.
Only the new leaf buffers (``eco_leaf_*``), the color register and the sampler's absent flags, which are
new sinks of the clock trees, and six released hold cells of scan links that the slid cut points replaced
may differ (run Q7). The configuration sets the goals below.

.. table:: Goals of the release 1.2 sign-off

   ===================================  ===============  ==============================================
   Figure                               Goal             Basis
   ===================================  ===============  ==============================================
   Setup slack                          >= 0.425 ns      release 1.1 (run S16) less 50 ps
   Hold slack                           >= 0.107 ns      release 1.1 (run S16) less 50 ps
   ``frame_cycles`` of ``+test=frame``  2,450,463        release 1.1, unchanged
   Cells added                          <= 600           twice the patch's estimate
   ===================================  ===============  ==============================================

Run Q9, the configuration's first whole run, on the ECO layout of commit ``5c92d03``, ended SIGNOFF PASS
with every goal met: setup +0.475 ns, hold +0.108 ns, 2,450,463 frame cycles and 543 cells added (6 hold
cells of replaced scan links removed, none moved). Its other figures, and the views check that is still
open, are in the run records (Release 1.2: the surround color ECO).

14.5 Release 1.2.1
------------------

Release 1.2.1 keeps the function and the layout of release 1.2. It changes the hand-off constraints and
the ECO's testbench and cases.

Each mode's hand-off SDC is written with all three corners loaded, each with its hand-off parasitics, so
that the register that stands for a clock's mean arrival in the port budgets lies within 1.5 ps of the
mean at every corner (Dewarper Integration Notes, section 10.1). Release 1.2's SDC was written at the
slow corner alone and named a register up to 31.5 ps off the mean at the fast corner (runs V6 and V7).
Release 4.0's hand-off writes each mode's SDC once for each corner instead, with that corner alone
loaded, since on its layout no register lies near the mean at all three corners at once (Dewarper
Integration Notes, section 10.1).

The patched testbench's ``span`` run gains a window between the span's frames and the quarter map: the
first 8 rows of the top left map, which lie wholly off the grid, with ``BORDER_COLOR`` at the windows
run's color inverted. The warp, which gives the color itself to every pixel off the grid, then shows each
of bits 29 to 0 at both levels across the runs, as the sampler and the locator already did. The case
generator ``tests/cases/make_bench_cases.py`` of the patched copy checks this for each of the three
places: it inverts one bit of one place's color at a time, recomputes the rows that each run compares with
the model, and requires that for every place, bit and level some run's rows change. Without the new window
the check names the 13 bits that are low in the windows run's color as never shown high by the warp.

The table lists the hand-made mutants of the surround logic, simulated outside the sign-off on copies of
the patched RTL with the patched bench (run B7).

.. table:: Hand-made mutants of the surround logic

   =====  ===================================================  ==================================================
   No.    Change                                               Result
   =====  ===================================================  ==================================================
   H1     The sampler's absent flag taken without the line     Not caught: no run fails, and no input can show
          match (``issue & ~sampled``)                         it. The flag then also marks the cores that a
                                                               lattice row's first visit writes before their
                                                               line has come, and colors them. Every such core
                                                               is written again on the visit of its own line
                                                               before the row counts as complete, and the value
                                                               ring returns zero for every row that is not
                                                               complete (section 7.2), the rows of a window that
                                                               ended early included (section 6.4). The ring slot
                                                               that a row's first visit shares with the row 24
                                                               below belongs to a row under ``base``, whose
                                                               samples are absent by the span rule (section 6.2).
                                                               The mutant is therefore equivalent at the ports.
   H2     Bit 1 of the warp's color held low (a bit that the   Caught by ``+test=span`` (rows 0 to 7 of the top
          windows run's color has low)                         left map in the inverted color); ``+test=windows``
                                                               and ``+test=frame`` pass with it.
   =====  ===================================================  ==================================================

Run S21, ``make signoff`` on a fresh clone of commit ``e88bd5f``, ended SIGNOFF PASS for both
configurations with every figure of runs Q9 and S18, and both views checks passed; runs S22 and S23
passed the release bars on the same checkout (run records, Release 1.2.1). Release 1.2.1 is commit
``e88bd5f``.


15. Release 2.0
===============

15.1 Sources
------------

Release 2.0 carries exactly release 1.2.1's function (section 14) as a new layout of its own RTL: the
patches of release 1.2.1's ECO were applied to ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` and
committed as ordinary source, and the ECO's folder and configuration left the tree. The bench reads its
cases from ``tests/cases/``, and ``tests/cases/make_bench_cases.py`` still writes them. The RTL freeze moved
to that commit (section 13). Releases 1.1 and 1.2.1 stay buildable from their own commits (README).

15.2 Spare cells
----------------

Islands of spare cells stand over the standard-cell area so that a later fix of up to about 20 gates and
4 flops needs only metal and via masks (Dewarper Integration Notes, section 12.2). An island is a tie-high
and a tie-low of its own, two ``sg13g2_sdfrbp_1``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two
``sg13g2_inv_2``, an ``sg13g2_a21oi_2``, an ``sg13g2_o21ai_1``, an ``sg13g2_mux2_2``, an ``sg13g2_xor2_1``
and an ``sg13g2_buf_4``, 15 cells and 283 um2 (the kit has no ``o21ai`` or ``xor2`` of drive 2).

The islands are placed by the detailed placement stage (``flow/spares.tcl``), after the port buffers and
the repairs and before the chains are stitched and the cells legalized. Sites are found by query on a 10 um
grid: the footprint (27.84 um by three rows) on the rows, outside every memory's halo, the 60 um strip in
front of its pins, the placement keep-outs and the channel between the bands beside the inner tiers. The
points to reach are every placed cell (150 um in band A, 200 um elsewhere), every pin and every row point of
the channels, less a margin of 5 um; ``scripts/spare_sites.py`` chooses the fewest sites greedily, drops the
chosen sites that others cover, and takes a site where cells fill more than 68 % of a 60 um square only for
points that no other site reaches (above the memories' pins such a spot is where global routing is
tightest). Gate inputs go to the island's ties and outputs stay open; gates and ties are ``dont_touch``.
Each flop takes the ungated clock net of its domain's reset synchronizer and the domain's synchronized
reset, D tied low: the domain is that of the flops within 100 um, ``clk_core`` unless another domain holds
a quarter of them, and a domain that no island takes gets the island nearest to its flops. The stitcher
puts the spare flops into their domain's part of the chains by location.

The spares' design point is a fix on paths with at least 0.6 ns of setup slack: a spare gate used 150 to
200 um from the net it taps adds some 0.5 to 0.6 ns at the slow corner. The final stage counts the timed
endpoints below 0.6 ns unit by unit (run records, Release 2.0). ``make check-floorplan`` holds the placed
layout to each island's cells, the islands' numbering, their outputs and their reach, and ``make
check-spares-final`` holds the final layout to the same and to the spares' share of at most 2.5 % of the
placed cells. ``make spares-picture`` marks each island's middle on the layout. On release 2.0's final
layout 13 cells that the clock tree and the routed repairs add lie 1 to 151 um beyond an island's reach,
so that check fails (``signoff/pending``). Islands moved after the greedy choice to reach the rows as
well reached every cell of a routed probe, but the layout then overflowed global routing in front of
calib_store bank 2's control pins (runs N12 to N14), and that move is not part of the flow.

The clock tree stage keeps the trees' trunk cells out of the memories' 60 um pin strips (section 12.3),
and ``make check-trunk-final`` holds the final layout to it: no trunk cell has its middle in a strip.

15.3 The flow's timer
---------------------

The routed stages (``flow/route.tcl``, ``flow/final.tcl``) write the routed DEF, extract it with the open
extraction and the technology LEF's cut resistance (``flow/extract.tcl``, as the hand-off does), scale the
capacitance by 1.12 at the slow corner and 0.88 at the fast one, as the sign-off does, and read it into
every scene before the constraints, so that the port budgets' reference registers are those of the routed
trees. Repair after routing then works on the figures that the sign-off judges: setup is repaired again on
the routed wires (margin 0.5 ns) as well as hold (0.15 ns). The final stage reports every mode at the slow,
typical and fast corners.

The flow's timer, the layout tool, reads a memory's output slew without the memory library's slew
thresholds and derate (30 to 70 % and 0.5, against the cells' 20 to 80 % and 1): it reads the memories'
read paths at the slow corner up to 10 ps slower than OpenSTA, the sign-off's timer (run V8). The flow is
thus pessimistic there, and the views check times the hand-off netlist in OpenSTA.

15.4 Sign-off
-------------

Release 2.0 is signed off by ``signoff/dewarp.toml``, whose goals are release 1.1's setup and hold less
50 ps (+0.425 and +0.107 ns) and the frame time of 2,450,463 cycles. Run N9 recorded its figures: setup
+0.470 ns, hold +0.159 ns, 124.7 mW, a worst drop of 0.581 % on each rail, 74,634 placed cells with 1,860
spare cells. Run S24, ``make signoff`` on a fresh clone of commit ``4286f17``, rebuilt that layout with
every recorded figure and ended SIGNOFF PASS; its views check missed the 10 ps bound at the slow corner in
``func`` and ``mbist``, which run V8 traced to the layout tool's reading of the memories' output slews (section
15.3). With the netlist timed in OpenSTA, run S27, ``make signoff`` on a fresh clone of commit
``c3a9924``, rebuilt the same layout, ended SIGNOFF PASS and passed the project's checks and the views
check, and run S28 passed the release bars on that checkout. Release 2.0 is commit ``c3a9924``. It is not
signed off as a whole while ``make check-spares-final`` fails on the spares' reach (section 15.2). What
stays open is listed in the README and the run records (Release 2.0).

16. Release 2.1
===============

16.1 BIST start status
----------------------

Release 2.1 is a metal-only change on release 2.0's routed layout. A ``bist_start`` write that BIST does
not take was silent in every earlier release. Release 2.1 makes the refusal visible and gives software the
sampler's window state and the metal revision (Dewarper Interface, sections 4.2, 5 and 6):

- ``STATUS`` bit 4 ``bist_ignored`` is set by every ``CONTROL`` write with bit 1 set that does not start
  BIST (``run`` set before or in the write, ``frame_busy``, ``window_busy`` or ``bist_busy``). It is
  sticky, cleared by a ``STATUS`` write with bit 4 set, and reset by the core reset alone.
- ``STATUS`` bit 11 reads ``window_busy``.
- ``ID`` reads 0x4457_0002. Bits 15:0 are the revision.

At release 2.1's commit ``fbedaf4`` the change is held as patches in ``eco/bist_status/`` (RTL, bench,
the register block's unit bench and design description), which make applies to a copy under
``build/``; release 3.0 carries them as ordinary source. The unit bench drives ``frame_busy`` and
``window_busy`` itself and writes ``bist_start`` under every combination of the refusal conditions; through
the ports, ``run`` set before the write is the only refusal condition in one cycle between back-to-back
frames, which no bench run reaches. The patched RTL is resynthesized with the released script as the
reference of the proofs. Nothing else changes in function, and the frame time stays 2,450,463 cycles.

16.2 Spare cells used
---------------------

The patch needs 15 gates and one flop. ``eco/bist_status/plan.py`` finds the nets that it taps by their
function in the released netlist (random words on the registers and inputs, compared with the register
block's decodes), takes the ``clk_core`` island nearest the ``bist_start`` register for the flag and the
island nearest the bit 11 read term for the rest, maps the logic onto the islands' cells, and simulates the
patched cones against the change before it writes the plan. The table lists the cells used.

.. table:: Spare cells used by release 2.1

   =========================  ===========  ==========================================================
   Cell                       Kind         Function
   =========================  ===========  ==========================================================
   ``spare_3_flop0``          sdfrbp_1     ``bist_ignored``; keeps its name, clock, reset and chain place
   ``spare_3_nand0``          nand2_2      CONTROL write with bit 1, inverted
   ``spare_3_xor0``           xor2_1       set term, inverted (the start's next state implies the write)
   ``spare_3_inv0``           inv_2        write data bit 4, inverted
   ``spare_3_nor0``           nor2_2       clear term (STATUS write with bit 4)
   ``spare_3_oai0``           o21ai_1      next state of the flag
   ``spare_3_nand1``          nand2_2      STATUS read select, inverted
   ``spare_3_mux0``           mux2_2       read data bit 4
   ``spare_3_nor1``           nor2_2       read data bit 1, ID term added (inverted)
   ``spare_3_inv1``           inv_2        read data bit 1
   ``spare_78_inv1``          inv_2        read data bit 11 terms, inverted
   ``spare_78_nand1``         nand2_2      ``window_busy`` inverted (second input on the tie)
   ``spare_78_oai0``          o21ai_1      read data bit 11
   ``spare_78_nand0``         nand2_2      read data bit 0, ID term removed (inverted)
   ``spare_78_inv0``          inv_2        read data bit 0
   =========================  ===========  ==========================================================

Four input pins of the released read data gates move from their old nets to the new ones. After the change
island 3 keeps its second flop, AOI21 and buffer, and island 78 its two flops, NOR2s, AOI21, multiplexer,
XOR2 and buffer; the other 122 islands are untouched and stay for the next change. Island 78's multiplexer
lies under a released Metal2 wire that left its inputs no clean access (run F1), and one more load on the
ID select would break its fanout limit of 8 (run F2), so the plan avoids both.

16.3 Metal-only stages
----------------------

The patch stage (``eco/bist_status/eco_patch.tcl``) connects the spare pins on release 2.0's final
database, with no cell added, removed, moved or resized, removes the wires of every net whose connections
changed, and times the result with the extracted wires of the held nets and an estimate for the changed
ones. The route stage (``eco/bist_status/eco_route.tcl``) reads the patched DEF in a scratch session, turns
every other net's wires into special shapes that the routers leave alone, routes the changed nets, and
``eco/bist_status/splice.py`` takes their routes into the patched DEF. The release's final, GDS, view and
check steps then run on that layout. ``signoff/dewarp_bist_status.toml`` holds the ECO to the locked
limits, to release 2.0's final layout by its ``[frozen]`` table (base layers, placement, clock tree, pins,
pin order, outline, and the power grid's TopVia1 and TopMetal1), and to release 2.0's setup and hold less
20 ps (+0.450 and +0.139 ns).

17. Release 3.0
===============

17.1 Power recovery
-------------------

Release 3.0 is a new layout, on every mask, of release 2.1's function, with clock gates on the register
groups that hold their value. Release 2.0 clocked 5,105 of its 8,954 RTL flops through 14 gates, and the
kit's scan flop takes about 0.021 pJ on its clock pin in every cycle whether or not its value changes.
Release 2.1's patches are ordinary source, ``ID`` reads 0x4457_0003, and the ports behave as release
2.1's in every cycle. The testbench and its cases are those of the sign-off lock. The outline, pins,
macro placement, power grid, supply taps and spare-island rule are release 2.0's.

17.2 Analysis
-------------

Run A1 measured release 2.0's layout before the RTL changed (run records, Release 3.0, section 1): power
by unit and class on the power workload and on a reference frame window of 50 us from the second complete
output row, the hold share of each of 894 register groups in both windows, each memory port's access
share, the hold buffers and the clock trees. Registers drew 41.3 mW of the power workload's 93.6 mW of
instances' own power and 42.7 of the frame window's 102.4 mW, and 7,473 flops lay in groups of 8 bits or
more that held their value in a third of the frame window's cycles or more. Those groups are gated.

17.3 Clock gates
----------------

Each gate is an instance of ``clock_gate`` (``sg13g2_slgcp_1``) in the RTL, with ``test_mode OR scan_en``
as its test enable, so the netlist holds the same gates as the RTL and every flop still shifts and
captures. The rules are these:

- A gate's enable is its group's whole load condition or a superset of it. Where it is exactly the load
  condition the hold multiplexer is removed; otherwise it stays.
- The BIST engine's gate opens on the start pulse, ``bist_busy`` and ``invalidate_tiles``, so that it
  takes the one-cycle start and both invalidate cycles.
- Registers that load on the tile cache's tag compare result (``u_warp.u_source.head``,
  ``u_tile_cache.last_read_slots`` and their like) keep their multiplexers and stay ungated, since no
  earlier superset of their condition closes in a measured cycle. The interpolator's blend gate takes a
  registered copy of the issue instead of the compare result.
- A pipeline register that loaded in every cycle takes its stage's valid as enable where every reader
  uses it only with that valid. The memory wrappers' pin registers load with the access enables, and
  each read data register with a registered read strobe, since the macro's output changes only after a
  read.
- Gates under the locator's, sampler's and warp's coarse gates take the coarse gated clock, so that a
  flop is stopped whenever any gate on its path is.
- Enables come from registers or from a few gates after them; the worst enable setup slack is listed by
  the final stage (section 17.5).

The table lists the gates by group, with the share of clock edges at which the flops behind each gate
are stopped in the power window and the frame window (``make register-activity``), and the groups of 8
bits or more left ungated. A share of 1.00 marks a group whose load condition never arose in the window.

.. table:: Clock gates of release 3.0 (stopped shares of run K3's RTL)

   ============================================  =====  =======================================  =====  =====  ========
   Gate or group                                 Flops  Enable                                   Power  Frame  Hold mux
   ============================================  =====  =======================================  =====  =====  ========
   u_locator.g_walk[*].u_walk_gate x8            176    waiting | (decide_valid & decide_ste ..  0.92   0.91   kept
   u_locator.u_pending_gate                      8      waiting | decide_valid | (issue_free ..  0.37   0.28   kept
   u_locator.u_issue_gate                        58     issue_free & (walk_pending != 0 | de ..  0.39   0.30   kept
   u_locator.u_read_first_gate                   22     issue_fire                               0.44   0.35   none
   u_locator.u_read_second_gate                  22     read_valid[1]                            0.44   0.35   none
   u_locator.u_read_third_gate                   64     read_valid[2]                            0.44   0.35   none
   u_locator.u_edge_gate                         282    read_valid[3]                            0.44   0.35   none
   u_locator.u_product_gate                      288    edge_valid                               0.44   0.35   none
   u_locator.u_decide_gate                       154    product_valid                            0.44   0.35   none
   u_locator.u_valid_gate                        17     decide_valid | record_valid | fetch_ ..  0.36   0.27   none
   u_locator.u_record_gate                       87     decide_valid                             0.44   0.35   none
   u_locator.u_fetch_first_gate                  12     fetch_valid[0] != 0                      0.58   0.50   none
   u_locator.u_fetch_second_gate                 12     fetch_valid[1] != 0                      0.58   0.50   none
   u_locator.u_fetch_third_gate                  48     fetch_valid[2] != 0                      0.58   0.50   none
   u_locator.u_blend.u_area_gate                 77     record_valid                             0.58   0.50   none
   u_locator.u_blend.u_color_gate                124    quotient_valid                           0.58   0.50   none
   u_locator.u_blend.u_product_gate              168    color_valid                              0.58   0.50   none
   u_locator.u_quads...u_sample_gate x32         960    write_valid & write_pair == p & writ ..  0.99   0.98   removed
   u_locator.u_quads.u_written_gate              32     waiting | write_valid | (load & seco ..  0.54   0.45   kept
   u_locator.u_quads.u_sent_gate                 12     waiting | (load & second_pending)        0.89   0.87   kept
   u_locator.u_quads.u_beat_gate                 69     load & (second_pending | found)          0.79   0.75   removed
   u_calib_store.u_register_gate                 45     register_start                           1.00   1.00   removed
   u_calib_store.u_sampler_gate                  10     sampler_start                            0.98   0.98   removed
   u_calib_store.u_register_read_gate            32     register_stage[3]                        1.00   1.00   removed
   u_calib_store.g_bank[*].u_access_gate         44     enable (bank_enable & ~bist_enable)      0.42   0.34   none
   u_calib_store.g_bank[*].u_write_gate          512    write (register_owner & register_wri ..  1.00   1.00   none
   u_calib_store.g_bank[*].u_bist_gate           52     bist_enable                              1.00   1.00   none
   u_calib_store.g_bank[*].u_data_gate           256    read_done (flop: bist_enable_q ? bis ..  0.42   0.34   none
   u_value_ring.u_queue_gate                     168    value_write                              0.98   0.97   removed
   u_value_ring.g_bank[*].u_access_gate          44     enable ((val_read_valid | head_wants ..  0.68   0.62   none
   u_value_ring.g_bank[*].u_write_gate           120    write (head_wants & ~val_read_valid ..   1.00   0.99   none
   u_value_ring.g_bank[*].u_bist_gate            52     bist_enable                              1.00   1.00   none
   u_value_ring.g_bank[*].u_data_gate            128    read_done (registered read strobe)       0.69   0.63   none
   u_sensor_ring.u_line_gate                     9      valid_q & (sof_q | eol_q) (clk_pix)      1.00   1.00   removed
   u_sensor_ring.g_bank[*].u_write_a_gate        156    clock_enable_a = bank_slot (valid_q ..   0.75   0.75   none
   u_sensor_ring.g_bank[*].u_read_b_gate         36     read_b (pixel_read & ~bist_enable)       0.99   0.99   none
   u_sensor_ring.g_bank[*].u_bist_gate           52     bist_enable                              1.00   1.00   none
   u_sensor_ring.g_bank[*].u_data_b_gate         128    read_b_done (flop of read_b_q)           0.99   0.99   none
   u_sensor_ring.g_bank[*].u_bist_data_gate      128    bist_read_done (flop of bist_enable_ ..  1.00   1.00   none
   u_tile_cache.u_bank_*.u_write_gate            120    write (quad_write flop)                  0.90   0.88   none
   u_tile_cache.u_bank_*.u_bist_gate             48     bist_enable                              1.00   1.00   none
   u_tile_cache.u_bank_*.u_data_gate             128    read_done (registered read strobe)       0.79   0.53   none
   u_tile_cache.u_bank_*.address_q               32     none                                     -      -      none
   u_value_ring.row_present_delay                12     none                                     -      -      kept
   u_tile_cache.u_request_gate                   174    request_window = !fill_busy & (miss_ ..  0.99   0.99   kept
   u_tile_cache.u_order_gate                     120    completed = fill_done & !fill_discard    0.99   0.99   removed
   u_tile_cache.u_even_gate                      60     quad_accept & !quad_beat                 0.90   0.88   removed
   u_tile_cache.u_odd_gate                       68     quad_accept & quad_beat                  0.90   0.88   removed
   u_tile_cache.u_slot_gate                      58     clear_all | fill_done | request_wind ..  0.99   0.98   kept
   u_tile_cache.u_valid_gate                     16     slot_enable | lookup_valid & cache_off   0.00   0.98   kept
   u_tile_cache.last_read_slots                  16     none                                     -      -      kept
   u_tile_cache.touched_row                      16     none                                     -      -      kept
   u_tile_cache.prefetch_tile_x prefetch_tile_y  10     none                                     -      -      kept
   u_tile_cache.miss_tile_x miss_tile_y          10     none                                     -      -      none
   u_warp.u_source.u_raster_row_gate             11     frame_start | raster_eol (with coars ..  1.00   1.00   removed
   u_warp.u_source.u_p5_row_gate                 11     p4_marks[0] | p5_marks[1] (with coar ..  1.00   1.00   removed
   u_warp.u_output.u_port_gate                   33     !buffer_empty (fill_level != 0)          0.79   0.53   kept
   u_warp.u_interpolate.u_corner_gate            150    wait_valid[2] & !read_black              0.79   0.53   none
   u_warp.u_interpolate.u_top_gate               120    d_valid & !d_black                       0.79   0.53   none
   u_warp.u_interpolate.u_issue_gate             22     issue_window = lookup_valid & read_a ..  0.00   0.00   none
   u_warp.u_interpolate.u_blend_gate             90     issued | wait_valid | d_valid | b1_v ..  0.76   0.47   none
   u_warp.u_source.head                          36     none                                     -      -      kept
   u_warp.u_source.spare                         36     none                                     -      -      kept
   u_warp.u_source.u_pipe_gate                   22     pipe_enable                              0.79   0.53   none
   u_regs.u_config_gate                          136    (command_valid & command_write) | ~r ..  1.00   1.00   kept
   u_regs.u_frame_count_gate                     32     frame_done                               1.00   1.00   removed
   u_regs.u_response_gate                        32     command_valid | (cal_reg_request & c ..  1.00   1.00   removed
   u_reg_port.u_read_data_gate                   32     request_level & acknowledge_seen         1.00   1.00   removed
   u_reg_port.u_command_gate                     47     request_seen & ~acknowledge_level & ..   1.00   1.00   removed
   u_reg_port.u_response_gate                    32     response_valid & waiting                 1.00   1.00   removed
   u_mbist.u_engine_gate                         74     start | bist_busy | invalidate_tiles     1.00   1.00   kept
   u_sampler.u_line_gate                         27     window_start | advance                   1.00   1.00   removed
   u_sampler.u_entry_gate                        128    fetch_capture                            0.98   0.98   removed
   u_sampler.u_core_gate                         157    stage_valid[4]                           0.98   0.97   removed
   u_sampler.u_stage_gate                        153    ((state == S_VISIT) & group_valid) | ..  0.87   0.83   none
   u_sampler.u_pick_gate                         80     core_phase != 0                          0.94   0.92   none
   u_sampler.u_mix_gate                          64     pick_valid                               0.94   0.92   none
   u_sampler.u_row_gate                          65     mix_valid                                0.94   0.92   none
   u_sampler.u_mixed_gate                        48     row_valid                                0.94   0.92   none
   u_sampler.u_gain_gate                         70     mixed_valid                              0.94   0.92   none
   u_sampler.u_output_gate                       62     gain_valid                               0.94   0.92   none
   u_reg_port.address_in                         14     none                                     -      -      none
   u_reg_port.write_data_in                      32     none                                     -      -      none
   ============================================  =====  =======================================  =====  =====  ========

The groups without a gate of their own load on the tag compare (``head``, ``spare``, ``last_read_slots``,
``touched_row``, ``prefetch_tile_x`` and ``_y``), load in every cycle with a condition too deep for an
enable (the tile banks' address registers, whose bank enable holds the compare, and the value ring's
``row_present_delay``), or sample the register port's pins in every ``clk_reg`` cycle as crossing sources
(``address_in``, ``write_data_in``). The locator's divider stages (84 bits and more, holding in 0.23 to
0.35 of the frame window) stay behind the locator's coarse gate alone. The interpolator's issue gate
(22 flops) was open in every measured cycle and saves nothing; it exists because the blend gate may not
take the compare result.

17.4 Layout
-----------

The clock tree stage places each gate at the middle of its flops before the tree is built, and builds a
tree of its own for any gated net that the builder leaves above the fan-out limit of 8 (none in release
3.0's layout). Trunk buffers keep out of the memories' pin strips as in release 1.1; where legalization
pushes one back into a full strip it is moved further out and legalized again. The margins follow the
release's goals and the flow's agreement with the sign-off (within 10 ps in run N9): setup 0.43 ns before
routing (the goal of 0.250 ns and the 0.18 ns that routing took in run N2) and 0.33 ns on the routed
wires, routed hold 0.08 ns (the goal of 0.050 ns, the 10 ps agreement and the 15 ps that routing the
hold cells took back in release 2.0). A routed-repair stage (``flow/routed_repair.tcl``) first downsizes
the cells of paths with more than 0.40 ns of setup slack, the goal and a guard of 0.15 ns, then repairs
design rules, setup and hold as before, routes the changed nets and reports the timing.

17.5 Results
------------

Release 3.0's layout is that of run K5, and run S37 is its whole sign-off run. The gates stop the flops
behind them in most cycles of both windows. The table gives the share of each unit's flops behind a gate
and their mean stopped share, against release 2.1's RTL (``make register-activity``).

.. table:: Clock gating by unit (release 2.1's RTL against release 3.0's)

   =================  ======  ==============  ==============  ==============  ==============
   Unit               Flops   Gated, 2.1      Gated, 3.0      Stopped, power  Stopped, frame
   =================  ======  ==============  ==============  ==============  ==============
   ``u_locator``      3,122   0.993           0.993           0.236 / 0.638   0.129 / 0.582
   ``u_warp``         1,317   0.894           0.919           0.838 / 0.836   0.643 / 0.658
   ``u_calib_store``  983     0               0.967           - / 0.818       - / 0.792
   ``u_sampler``      968     0.854           0.882           0.000 / 0.943   0.000 / 0.924
   ``u_tile_cache``   913     0               0.867           - / 0.910       - / 0.881
   ``u_sensor_ring``  634     0               0.803           - / 0.920       - / 0.921
   ``u_value_ring``   569     0               0.900           - / 0.887       - / 0.863
   ``u_regs``         208     0               0.962           - / 1.000       - / 1.000
   ``u_reg_port``     168     0               0.661           - / 1.000       - / 1.000
   ``u_mbist``        74      0               1.000           - / 1.000       - / 1.000
   Block              8,974   0.570           0.926           0.337 / 0.794   0.227 / 0.738
   =================  ======  ==============  ==============  ==============  ==============

The stopped shares are release 2.1's and release 3.0's, in that order; release 2.1's RTL has 8,954 flops
in the same count. The instances' own power by class, typical corner, is given below for release 2.0
(run A1) and release 3.0 (run S37 on the power workload, ``make frame-power`` on run K5's layout for the
reference frame), without the memory additions.

.. table:: Instances' own power by class in mW

   ================  ==========  ==========  ==========  ==========
   Class             Power, 2.0  Power, 3.0  Frame, 2.0  Frame, 3.0
   ================  ==========  ==========  ==========  ==========
   Memories          30.19       29.33       36.64       36.33
   Registers         41.29       19.72       42.75       21.31
   Clock trees       13.15       7.83        14.14       8.63
   Logic             8.17        7.24        8.43        7.57
   Hold buffers      0.85        0.14        0.41        0.19
   Total             93.65       64.25       102.37      74.03
   ================  ==========  ==========  ==========  ==========

The same by unit follows. The calibration store, value ring and tile cache keep most of their power in the
memories, and the locator in the registers of its busy stages.

.. table:: Instances' own power by unit in mW

   =================================  ==========  ==========  ==========  ==========
   Unit                               Power, 2.0  Power, 3.0  Frame, 2.0  Frame, 3.0
   =================================  ==========  ==========  ==========  ==========
   ``u_locator``                      23.45       16.95       25.06       17.89
   ``u_calib_store``                  27.05       22.50       29.62       25.18
   ``u_tile_cache``                   10.39       5.68        13.60       9.03
   ``u_value_ring``                   9.89        6.59        11.02       7.67
   ``u_sensor_ring``                  7.66        3.05        4.86        2.25
   ``u_warp``                         3.52        3.28        6.23        5.76
   ``u_sampler``                      5.55        1.45        5.92        1.58
   Registers, port, BIST engine       2.42        0.23        2.42        0.23
   Clock trunk                        2.06        2.45        2.06        2.45
   Spares and top                     1.68        2.07        1.59        1.99
   Total                              93.65       64.25       102.37      74.03
   =================================  ==========  ==========  ==========  ==========

With the memory additions of section 12.4 (60.96 mW) the power workload reads 125.21 mW, and the static
drop is 0.542 % (6.50 mV) on the worse rail, against 154.61 mW and 0.680 % for release 2.0 measured the
same way (run A2). The largest hot-spot excess is 0.75 mV (``VDD``, above the register port), and the
clock trees' peak along the memories' pin sides is 36.9 mW/mm2, against 49.3 mW/mm2 in release 2.0.
``clk_core``'s tree has 2,011 buffers and 165 gates, with its sinks 14 to 18 levels below the port, and
draws 7.48 mW of the power workload; release 2.0's had 1,547 buffers and 14 gates at 12 to 14 levels and
drew 12.66 mW. The 6,416 hold buffers draw 0.14 mW, against 7,296 and 0.85 mW.

The table compares the cells and areas. Synthesis gave 2,596 fewer logic cells, most of them hold multiplexers, and
the layout 3,375 placed cells, most of them hold buffers.

.. table:: Cells and area (runs S33 and S37)

   ========================================  ============  ============
   Figure                                    Release 2.0   Release 3.0
   ========================================  ============  ============
   Cells after synthesis                     55,926        52,812
   Logic cells after synthesis               53,139        50,543
   Placed cells                              74,635        71,260
   Placed cells without spares               72,775        69,310
   Spare islands, cells                      124, 1,860    130, 1,950
   Cell area (um2)                           1,268,703     1,235,058
   Cell area without spares (um2)            1,233,602     1,198,258
   Utilization                               58.9 %        58.2 %
   ========================================  ============  ============

Setup slack is +0.459 ns and hold slack +0.099 ns at their worst mode and corner (the functional mode at
the slow corner, and scan shift and capture at the fast corner), against goals of +0.250 and +0.050 ns,
and the flow's final timer agrees with the sign-off within 1 ps in every mode and corner. The worst setup
slack at a gate's enable is +1.428 ns (``u_calib_store.g_bank[0].u_bank.u_access_gate``); the final stage
lists every gate's in ``build/flow/clock_gate_enables.txt``. The frame time stays 2,450,463 cycles, and the
lockstep comparison finds the ports equal to release 2.1's in every cycle of the 12 bench runs, ``ID``
read data apart. What stays open is listed in the README and the run records (Release 3.0).

18. Release 4.0
===============

18.1 Area recovery
------------------

Release 4.0 keeps release 3.0's function, and every output port behaves as in release 3.0 in every cycle but
in the five cases of section 18.7, where release 3.0 broke its interface on legal input. A new mask set is a
new revision, so ``ID`` reads 0x4457_0004. The standard-cell area is recovered by four levers chosen from
the analysis of release 3.0's layout (run records, Release 4.0, section 1), and the outline is derived again
from the smaller netlist. The RTL is frozen again at commit ``acb557f``, and the outline is frozen from that
commit's netlist. Release 4.0 is built in two parts: this first pass on the new outline, and the closure
once the sign-off limits hold the new die and its supply taps.

18.2 Levers
-----------

The table gives each lever with the cells and area that it changed and what proves it, from release 3.0's
layout (run K5) to release 4.0's first full layout (run L1).

.. table:: Area recovery of release 4.0

   ==========================  ================================  =====================  ====================================
   Lever                       Cells                             Area                   Proof
   ==========================  ================================  =====================  ====================================
   Q-only scan flops           8,398 flops as                    -5.44 um2 a flop       Same pins less ``Q_N``, which no
                               ``sg13g2_sdfrbpq_1`` (305 at      (-49,914 um2 by the    net reads; the equivalence of the
                               drive 2 after repair)             outline count on       final netlist and the scan flush
                                                                 release 3.0's flops)
   Registers removed           772 flops in 7 units (table       -50,702 um2 of flops   ``make register-proofs``: each unit
                               below)                            and logic by the       against release 3.0's from reset
                                                                 outline count
   Memory clocks earlier and   Hold cells 6,416 to 869, no       73,554 to 8,735 um2    The sign-off's slack in every mode
   scan links by clock net     lockup latch needed                                      and corner; the scan flush
   Arithmetic                  none                              0                      Every operator built whole was
                                                                                        already in its small form
   ==========================  ================================  =====================  ====================================

The registers removed are pin registers that the memory wrappers held twice or at a constant value, and
address, position and control bits that held another register's value. The table lists them by unit.

.. table:: Registers removed, each unit proven against release 3.0's

   =================  =====  =================================================================
   Unit               Flops  Registers
   =================  =====  =================================================================
   ``u_calib_store``  388    Write masks and write data held per half word (twins), write,
                             BIST enable and register owner copies
   ``u_tile_cache``   157    Constant write masks, top data bits, write, enable, read, BIST
                             enable and shared address copies
   ``u_value_ring``   143    Constant write masks, top data bits, write and BIST enable copies
   ``u_locator``      59     Shared value ring rows and columns, calibration address pair,
                             base position low bits, corner bank and word half
   ``u_sensor_ring``  19     Constant port A data bits, port B read, read delay and BIST enable
                             copies, read pointer and head parity bits
   ``u_warp``         4      Raster step and radius bits, top bit of the base row
   ``u_sampler``      2      Datapath enable and pixel read copies
   Total              772    9,170 flops in release 3.0, 8,398 in release 4.0
   =================  =====  =================================================================

Each proof compares the changed unit with release 3.0's unit over every input sequence from the unit's
reset, with the memories compared at their pins, and claims that every run of release 4.0's unit is a run
of release 3.0's unit from the same reset and some power-up state. A stricter claim, equal from the reset
whatever either unit powers up in, does not hold: a pin register without a reset that release 4.0 removes
shows its power-up value at the memory pin in release 3.0 until its first load, where release 4.0 shows
the constant, while the memory is neither read nor written. An undecided proof fails the target.

18.3 Outline
------------

The outline follows the rule of section 11.1 with every flop at ``sg13g2_sdfrbpq_1`` (63.50 um2). The
frozen netlist holds 51,809 cells, of which 8,398 flops, and counts 949,958 um2, 9.58 % below release 3.0's
1,050,574 um2 by the same count (release 3.0's flops at ``sg13g2_sdfrbp_1``). The core area is
(1.05 x 949,958 + 1,719,844) / 0.56 = 4,852,321 um2. A core of aspect 1.40 would be 2,606.39 um wide,
narrower than the widest tier with its west gap and the crossing gap (2,402.24 + 150 + 90 = 2,642.24 um),
so the tier row sets the width at 2,642.40 um (5,505 sites). The height is 1,837.08 um (486 rows), the core
aspect 1.438, and with the margins of 20.16 and 22.68 um the die is 2,682.72 x 1,882.44 um (aspect 1.425),
4.3 % less area than release 3.0's 2,705.76 x 1,950.48 um.

The tiers keep their order, orientations and gaps: each memory's four banks face one band, the sensor ring
lies nearest the west pins and the tile cache nearest the east pins. The crossing count on the placed
layout left the gaps as they were (the west gap carries 419 signal nets at 67 % of its tracks, the east
gap 191 at 51 %, reset and clock nets aside). Neighbouring memories of a tier stand 2 um apart (section
11.2), which makes each tier 6 um wider than its memories and leaves 84.16 um east of N-inner against the
minimum of 80 um. The tiers stand as follows (x and y from the die's south-west corner).

.. table:: Macro tiers of release 4.0 (run L19)

   =======  ====================================  ======================  ======================  ===========
   Tier     Macros, west to east                  x (um)                  y (um)                  Orientation
   =======  ====================================  ======================  ======================  ===========
   N-outer  calibration 0, 1, core values 0, 1    20.16 to 2,428.40       1,628.42 to 1,819.76    N (R0)
   N-inner  calibration 2, 3, core values 2, 3    170.16 to 2,578.40      969.68 to 1,161.02      FS (MX)
   S-inner  sensor ring 0, 1, tiles 0, 1          170.16 to 2,380.42      747.91 to 967.68        N (R0)
   S-outer  sensor ring 2, 3, tiles 2, 3          452.30 to 2,662.56      62.68 to 282.45         FS (MX)
   =======  ====================================  ======================  ======================  ===========

Band A is 468.3 um high and band B 464.6 um. Pins keep their sides and layers, and the grid its layers and
strap rules. The twelve supply taps follow the tap rule of section 12.2 on the new die, at the north and
south core edges.

.. table:: Supply taps of release 4.0 on TopMetal1 (x, y in um)

   ======  ======================  ======================  ======================
   Rail    West (W/6 - 15 / + 15)  Middle (W/2)            East (5W/6)
   ======  ======================  ======================  ======================
   VDD     432.12, 1,859.76        1,326.36, 1,859.76      2,220.60, 1,859.76
           432.12, 22.68           1,326.36, 22.68         2,220.60, 22.68
   VSS     462.12, 1,859.76        1,356.36, 1,859.76      2,250.60, 1,859.76
           462.12, 22.68           1,356.36, 22.68         2,250.60, 22.68
   ======  ======================  ======================  ======================

18.4 Spare islands
------------------

The islands keep release 3.0's content, with Q-only flops, and are placed so that every row site of the
standard-cell area, not only every placed cell, lies within 200 um (Manhattan) of an island in both bands.
A cell that a later stage adds is then within reach by construction. The islands are at most 2.5 % of the
placed cells. Bins that at most three sites reach, such as the rows beside the inner tiers' middle in both
crossing gaps, take their island first. Release 4.0's first layout has 91 islands, 2.10 % of its 64,975
placed cells, with the farthest row site 194.6 um from an island (``make check-spares-final``).

18.5 Clock trees and hold
-------------------------

After the tree is built, each memory's clock pins of one clock hang on buffers of their own off an earlier
net of the same tree, so that the memory is clocked before its pin and read registers. A group climbs one
tree net at a time while its inputs still lack hold at either corner, up to 1.5 ns earlier at the slow
corner, as far as the inputs' setup (2 to 7 ns before the move) keeps the goal. A port's functional and BIST clock pins move together,
since the Liberty times ``DOUT`` from the functional pin alone. The sensor ring's port A takes the pixel
clock on its functional pin and the core clock on its BIST pin; its functional pin hangs on the pixel clock
mux, and its BIST pin on a copy of that mux with the core clock selected, so that both see one edge in the
scan modes. The tree stage reports the arrival difference of each port's two pins at the slow and fast
corners and fails above 20 ps. The constraints set no latency or uncertainty for the schedule.

The scan chains are stitched again in the tree stage, before hold repair, with the flops of each clock net
together: eight chains within one flop, the domain order as before. A chain's last flop drives
``scan_out`` and counts as a port register, whose clock the sign-off holds within 0.5 ns of the mean
arrival of the clock's port registers. It is therefore a flop of ``clk_core``, no synchronizer's first
stage, behind no clock gate, and its clock arrives within 0.25 ns of the mean over every twentieth
``clk_core`` flop at the slow corner in the tree stage's estimate. A gated branch lies three cells deeper
than its leaf, and the routes of the upper tree add up to 0.3 ns to the estimate. A link into a
later-clocked branch that would still need two delay cells or more takes a lockup latch
(``sg13g2_dllrq_1``, open while the launch clock is low, reset tied off) instead; release 4.0's first
layout needs none. The routed hold margin is the goal of 0.050 ns, the flow's agreement with the sign-off
(1 ps) and a guard of 15 ps, 0.066 ns.

18.6 Slack kept for metal-only changes
--------------------------------------

The endpoints that a metal-only change relies on keep at least 1.05 ns of setup slack where release 3.0
had it: every endpoint of the register block, the register port and the BIST engine, and every clock gate
enable, state machine, valid, enable and handshake register of the other units (875 endpoints, listed in
``flow/kept_endpoints.txt``). The routed downsizing stage leaves their fan-in cones alone and repairs their
registers' setup to that bound. It reads the nets that it changes on estimated wires, so an endpoint that
their detailed routes leave below the bound is sized once more in a second round on the routed wires.
``make check-kept-slack`` times a final layout against the list and
reports each unit's endpoints below 0.6 and 1.05 ns against release 3.0's.

18.7 Behaviour that differs from release 3.0
--------------------------------------------

Five faults of release 3.0 on legal input are repaired in release 4.0, after the RTL freeze and before its
layout. The register proofs of section 18.2 hold at the freeze (``acb557f``). Since then the sensor ring,
the sampler, the warp and the register port differ from release 3.0's, and ``make lockstep`` compares the
ports with release 3.0's in every cycle up to the first cycle of a repaired case
(``tests/cases/lockstep_repaired.txt``).

.. table:: Repaired behaviour

   ==============================  ========================================================  ======================
   Case                            Release 4.0                                               Where stated
   ==============================  ========================================================  ======================
   Held span of a frame's first    Starts at the smallest ``lo(ty)`` of the first row that   Section 6.2
   rows                            reads a tile, not at lattice row 0
   Request acknowledged before a   Not performed again once ``reg_ack`` was high at a        Interface, section 6
   core reset                      rising edge of ``clk_reg``, and ``reg_ack`` stays low
                                   until ``reg_req`` has fallen. Performed after the reset
                                   if the reset asserted before that edge
   Frame that reads no tile        Sends its first pixel only once its window has started,   Interface, sections 3
                                   so frame ``n`` is made from window ``n``                  and 5
   ``run`` set during the          No window starts while ``bist_busy`` is high              Interface, section 5
   self-test
   Pixel or register reset on      Clears the core registers of the ring and the register    Section 9.3
   the core side                   port only on ``clk_core`` edges
   ==============================  ========================================================  ======================
