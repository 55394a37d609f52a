.. ======================================================================
.. interface.rst
.. Ports, protocols, registers and resets of dewarp
.. ======================================================================

=====================
Dewarper Interface
=====================

1. Ports
========

The block has three clock domains and four port groups. Every data port is registered at the block
boundary, so each input is captured by a flop and each output is driven by a flop.

.. table:: Ports

   ===============================  ====  =====  =========  =====  ==============================================
   Port                             Dir   Width  Clock      Edge   Meaning
   ===============================  ====  =====  =========  =====  ==============================================
   ``clk_pix``                      in    1      -          west   pixel clock, 74.25 MHz
   ``rst_pix_n``                    in    1      -          west   pixel domain reset, low active
   ``pix_valid``                    in    1      clk_pix    west   pixel strobe
   ``pix_sof``                      in    1      clk_pix    west   first pixel of the window
   ``pix_eol``                      in    1      clk_pix    west   last pixel of a line
   ``pix_data``                     in    30     clk_pix    west   RGB 10:10:10
   ``pix_ready``                    out   1      clk_pix    west   the sensor ring can take one more whole line
   ``out_valid``                    out   1      clk_core   east   stream strobe
   ``out_sof``                      out   1      clk_core   east   first pixel of a frame
   ``out_eol``                      out   1      clk_core   east   last pixel of a line
   ``out_data``                     out   30     clk_core   east   RGB 10:10:10
   ``out_ready``                    in    1      clk_core   east   the display scaler accepts a pixel
   ``clk_core``                     in    1      -          south  core clock, 120 MHz, also the scan clock
   ``rst_core_n``                   in    1      -          south  core domain reset, low active
   ``clk_reg``                      in    1      -          south  register port clock, 50 MHz
   ``rst_reg_n``                    in    1      -          south  register domain reset, low active
   ``reg_req``                      in    1      clk_reg    south  four-phase request
   ``reg_we``                       in    1      clk_reg    south  write
   ``reg_addr``                     in    14     clk_reg    south  word address
   ``reg_wdata``                    in    32     clk_reg    south  write data
   ``reg_ack``                      out   1      clk_reg    south  four-phase acknowledge
   ``reg_rdata``                    out   32     clk_reg    south  read data, valid while ``reg_ack`` is high
   ``test_mode``                    in    1      clk_core   south  test mode
   ``scan_en``                      in    1      clk_core   south  scan shift enable
   ``scan_in``                      in    8      clk_core   south  scan chain inputs
   ``scan_out``                     out   8      clk_core   south  scan chain outputs
   ===============================  ====  =====  =========  =====  ==============================================

In functional use ``test_mode`` and ``scan_en`` are low and ``scan_in`` is ignored.

2. Pixel input
==============

A window is 512 lines of 512 pixels, sent line by line from line 0. A pixel is transferred on a rising
edge of ``clk_pix`` with ``pix_valid`` high. ``pix_sof`` is high with the first pixel of line 0, and
``pix_eol`` with the last pixel of every line. Gaps in ``pix_valid`` are allowed inside a line.

``pix_ready`` is line-level flow control. A line is accepted when ``pix_ready`` is high in the clock
cycle in which its first pixel is transferred, and all of its pixels are then stored. A line whose first
pixel arrives while ``pix_ready`` is low is dropped whole, and the sticky overrun flag is set. A dropped
line is not a line of the window, so the next accepted line takes its place. Pixels after the 512th of a
line are ignored. An accepted line that ends before its 512th pixel leaves its missing pixels free, and
the next line is received as usual. Lines after line 511 are ignored until the next ``pix_sof``, as are
lines before the first ``pix_sof`` after a pixel reset. An ignored line takes no space in the sensor
ring, so it never lowers ``pix_ready``, and one that starts while ``pix_ready`` is low does not set
overrun. This holds for an ignored line of any length, down to a single pixel with ``pix_eol``. The source
sends a line only while ``pix_ready`` is high.

A ``pix_sof`` before line 511 of the current window has been received ends that window early
(Dewarper Specification, section 6.4) and starts a new one at that pixel.

3. Output stream
================

The output is a valid/ready stream of 1,024 x 1,024 pixels a frame in raster order. A pixel is
transferred on a rising edge of ``clk_core`` with ``out_valid`` and ``out_ready`` both high.
``out_sof`` marks pixel (0, 0) and ``out_eol`` the last pixel (x = 1,023) of every line. Once
``out_valid`` is high it stays high, with ``out_data`` and the markers, until the pixel is transferred.
Output frame ``n`` is computed from input window ``n``, not counting windows dropped whole by a pixel
reset.

4. Register port
================

4.1 Protocol
------------

The register port is a four-phase handshake on ``clk_reg``. The master sets ``reg_addr``, ``reg_we`` and
``reg_wdata`` and raises ``reg_req`` in the same cycle or later. The block performs the access and
raises ``reg_ack``. Outside resets, ``reg_ack`` rises within 16 ``clk_reg`` cycles of ``reg_req`` at the
rated clocks. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. The master then lowers
``reg_req`` and the block lowers ``reg_ack``. The master holds address, write enable and data from the
rise of ``reg_req`` to the rise of ``reg_ack``, and starts the next request only after ``reg_ack`` has
fallen. A request to an unmapped address completes, with read data zero, and writes nothing.

4.2 Register map
----------------

Addresses are word addresses. Fields not listed read as zero and ignore writes.

.. table:: Registers

   ================  =================  ======  =============================================================
   Address           Name               Access  Fields
   ================  =================  ======  =============================================================
   0x0000            ``ID``             RO      0x4457_0004 in release 4.0, 0x4457_0003 in release 3.0,
                                                0x4457_0002 in release 2.1, 0x4457_0001 in every earlier
                                                release, bits 15:0 revision
   0x0001            ``CONTROL``        RW      bit 0 ``run``, bit 1 ``bist_start`` (write 1, reads 0),
                                                bit 2 ``cache_off``
   0x0002            ``STATUS``         RO/W1C  bit 0 ``overrun``, bit 1 ``span_error``, bit 2 ``frame_error``,
                                                bit 3 ``step_error``, bit 4 ``bist_ignored`` (release 2.1)
                                                (sticky, write 1 to clear);
                                                bit 8 ``bist_done``, bit 9 ``bist_busy``, bit 10 ``frame_busy``,
                                                bit 11 ``window_busy`` (release 2.1). ``bist_done`` is set when
                                                a self-test ends and cleared when the next one starts or by
                                                ``rst_core_n``.
   0x0003            ``BIST_RESULT``    RO      bits 15:0 pass, bits 31:16 fail, one bit per macro, zero from
                                                ``rst_core_n`` until a self-test has run
   0x0004            ``FRAME_COUNT``    RO      output frames completed since reset
   0x0008            ``LENS_CU``        RW      bits 15:0, unsigned, 1/256 sample
   0x0009            ``LENS_CV``        RW      bits 15:0, unsigned, 1/256 sample
   0x000A            ``LENS_K0``        RW      bits 23:0, signed
   0x000B            ``LENS_K1``        RW      bits 23:0, signed
   0x000C            ``LENS_K2``        RW      bits 23:0, signed
   0x000D            ``BORDER_COLOR``   RW      bits 29:0, color in RGB 10:10:10 (release 1.2)
   0x1000 - 0x1FFF   ``CALIBRATION``    RW      entry of core index ``address - 0x1000``
   ================  =================  ======  =============================================================

The lens registers reset to the reference lens map. The calibration memory is not reset.

Release 1.2 adds ``BORDER_COLOR``, whose address is unmapped in release 1.1. It holds the color that the
block gives wherever it has no data: an absent core, an absent sample and an output pixel whose source
lies outside the sample grid (Dewarper Specification, section 14). Its reset value, zero, gives the black
of release 1.1.

Release 2.1 adds two bits to ``STATUS`` and raises the revision in bits 15:0 of ``ID`` from 1 to 2, which
software reads to tell the metal revision. ``bist_ignored`` is set by a ``bist_start`` write that does not
start the self-test (section 5), and is cleared by writing 1 to it or by ``rst_core_n``. ``window_busy``
is high from the sampler's start of a window until it has freed the window's last line or ended the
window early. Both bits read zero in release 2.0 and earlier.

``overrun``, ``bist_ignored``, the busy bits and ``FRAME_COUNT`` show their cause to every read whose
``reg_req`` rises 1 us after it, and ``overrun`` one ``clk_pix`` period later than that. ``frame_error``,
``span_error`` and ``step_error`` are set before the end of the output frame made from the window
concerned. A window that a pixel reset or an early ``pix_sof`` ends after its frame has ended sets
``frame_error`` when it ends.

``run`` lets the sampler start a window and the warp start a frame. Clearing it lets the current frame
finish, and no new one starts. While ``run`` is clear, the core side frees every accepted line unused, so
``pix_ready`` stays high and the lines are lost. ``cache_off`` invalidates each tile as soon as the warp has left it, so
every tile change misses. It serves the power workload and is otherwise zero.

Macro ``m`` of the BIST bits is ``4 * group + bank`` with the groups sensor ring (0), calibration (1),
core values (2) and tiles (3).

5. Where requests meet
======================

.. table:: Outcome of concurrent requests

   ===========================================  ===============================================================
   Requests                                     Outcome
   ===========================================  ===============================================================
   calibration register access, sampler and     The register access is served first, then the sampler, then
   locator on one calibration bank              the locator. A denied locator read is issued again in a later
                                                cycle, so every request completes.
   calibration write during a frame             Takes effect for every read issued after the write. Which
                                                samples of the current frame see the new entry is free.
   sampler write and locator read on one        The locator read is served first and the sampler write in the
   core values bank                             next free cycle.
   lens register write during a frame           The warp's shadow terms keep the current frame unchanged. A
                                                frame starts, and takes the lens terms, in the cycle after
                                                ``run`` is set while no frame is in progress, before its
                                                window arrives.
   ``BORDER_COLOR`` write during a frame        Release 1.2. Takes effect for every value computed after the
                                                write, and which values of the frames in progress see it is
                                                free. The output frame made from the first window whose
                                                ``pix_sof`` is accepted after the write's ``reg_ack`` has
                                                risen, and every later one, has the new color in every core,
                                                sample and pixel.
   ``bist_start`` while ``run`` is set or a     Ignored, and in release 2.1 ``bist_ignored`` is set. ``run``
   frame or window is in progress               counts when it is set before the write or by the same write.
   ``bist_start`` while the self-test runs      Ignored, and in release 2.1 ``bist_ignored`` is set. The
                                                running self-test continues, ends at its usual time and
                                                reports its own result.
   register access during BIST                  Served. A calibration access during BIST reads or writes a
                                                memory that BIST is overwriting, so its result is undefined.
                                                It does not change the self-test's result.
   ``run`` cleared during a frame               The frame and its window finish, then processing stops.
   ``run`` set and cleared with no window       The warp has started a frame, which sends no pixel before
                                                its window has started. No window can start while ``run``
                                                is clear, so ``frame_busy`` stays set until ``rst_core_n`` is
                                                applied, or until ``run`` is set again and that frame has
                                                run whole. Until then ``bist_start`` is ignored, and in
                                                release 2.1 it sets ``bist_ignored``.
   pixel lines during BIST                      Accepted and freed unused, as with ``run`` clear, whether
                                                ``run`` is set or not. No window starts while ``bist_busy`` is
                                                high. The lines do not change the self-test's result.
   quad write and warp read on one tile bank    The quad write is served first and the warp stalls one cycle.
   ===========================================  ===============================================================

BIST overwrites the calibration store, the core values and the tiles, so software loads the calibration
again afterwards. It leaves zero in every word but the calibration entries written after the calibration
group's march. It runs ten operations a word, one a core cycle, over 1,792 words (four groups of 512, 512,
512 and 256), 17,920 operations in all. ``bist_done`` rises within 18,000 core cycles (150 us) of the start
write's ``reg_ack``.

A ``bist_start`` write starts BIST only if ``run`` is clear before the write and in the written value, and
``frame_busy``, ``window_busy`` and ``bist_busy`` are low. In release 2.1 every other ``bist_start`` write
sets ``bist_ignored``, so each such write either starts BIST or sets the flag. A set and a clear of
``bist_ignored`` cannot fall in the same cycle, because both come from register writes and the block
performs one write at a time. No window can start while ``run`` is clear, so once ``frame_busy``,
``window_busy`` and ``bist_busy`` read low, the next ``bist_start`` write that leaves ``run`` clear is
accepted.

6. Resets
=========

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain.
Every reset is also synchronized into the other domain of each crossing that it shares, so the two sides
of a crossing leave reset together. In ``test_mode`` the synchronizers are bypassed and each reset port
acts directly.

.. table:: Reset effects

   ===============  ===================================================================================
   Reset            Effect
   ===============  ===================================================================================
   ``rst_core_n``   Ends the output frame: ``out_valid`` falls, and the next frame starts with
                    ``out_sof``. Registers return to their reset values (``run`` clear, in release 1.2
                    ``BORDER_COLOR`` zero and in release 2.1 ``bist_ignored`` clear). Tiles and core
                    values are invalidated. The sensor ring is emptied on both sides, and lines are
                    dropped until the next ``pix_sof``. The calibration memory keeps its contents.
   ``rst_pix_n``    Ends early the window that the sampler is receiving (Dewarper Specification, section
                    6.4). A window that the sampler has not started when the reset asserts is dropped
                    whole, with no frame and no ``frame_error``. The sensor ring is emptied on both
                    sides, ``pix_ready`` is low during the reset, and the next window starts with the
                    next ``pix_sof``. ``BORDER_COLOR`` and, in release 2.1, ``bist_ignored`` keep their
                    values.
   ``rst_reg_n``    Abandons the request in flight. If the core side has already started the access it
                    completes it. ``reg_ack`` is low during the reset. ``BORDER_COLOR`` and, in
                    release 2.1, ``bist_ignored`` keep their values.
   ===============  ===================================================================================

A request is held over a core reset and performed after it, while the master still holds the bus, unless
``reg_ack`` was high at a rising edge of ``clk_reg`` before ``rst_core_n`` asserted. Such a request is not
performed again: no access follows the core reset until ``reg_req`` has fallen and a new request has risen.

No port accepts a transfer while the logic behind it is in reset: ``pix_ready`` is low while the pixel or
the core domain is in reset, ``out_valid`` is low while the core domain is in reset, and ``reg_ack``
stays low while the register or the core domain is in reset.

A reset acts when it is asserted, also between clock edges. The port registers that it clears are reset
asynchronously, so these ports fall at once, before the next edge of any clock. A port that the reset
does not clear keeps its level until the next edge of its own clock. ``out_data`` and ``reg_rdata`` are
not reset and keep their last values. The ports at the assertion of each reset are given below.

.. table:: Ports at the assertion of a reset

   ===============  ============================================  ============================================
   Reset            Low at once                                   Unchanged until their own clock's next edge
   ===============  ============================================  ============================================
   ``rst_core_n``   ``out_valid``, ``out_sof``, ``out_eol``,      none
                    ``pix_ready``, ``reg_ack``
   ``rst_pix_n``    ``pix_ready``                                 ``out_valid``, ``out_sof``, ``out_eol``,
                                                                  ``out_data``, ``reg_ack``
   ``rst_reg_n``    ``reg_ack``                                   ``out_valid``, ``out_sof``, ``out_eol``,
                                                                  ``out_data``, ``pix_ready``
   ===============  ============================================  ============================================

``clk_pix`` and ``clk_reg`` may run at any frequency up to their rated ones (section 1), and each reset
must then last at least 400 ns and 20 cycles of the slowest clock, with all three clocks running. This is
long enough for the two-stage synchronizers of every domain it reaches and the return of each crossing's
handshake. A transfer may start in the first cycle after a reset ends.
