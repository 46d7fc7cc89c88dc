Layer decomposition engine
==========================

The layer decomposition engine splits a 3840x2160 image into a color image for the front
panel and a 1920x1080 monochrome image for the back panel of a dual-cell LCD. The back
image is a smoothed map of the local peak level of the previous frame. The front image is
the linear input divided by the light that the back panel gives at each pixel, so that
the product of the two layers restores the input. The block is one flat level, ``lde``,
in IHP SG13G2 at 128 MHz, with about 110,000 standard cells and 15 single-port SRAMs.
Ports, registers, the ring protocol and resets are given in the interface document.

Numbers in this document are exact. The reference model (``model/lde_model.py``) follows
them bit for bit, and every formula uses integers, with ``>>`` a floor shift of a value
that is never negative unless stated.

Data flow
---------

Pixels arrive ``LANES`` a clock. Each lane decodes its R, G and B to 16-bit linear levels
through the decode table. The pixel's peak is the largest of the three, because the back
level must cover every subpixel.

During the active part of frame N the pooling unit keeps the peak of each 32x32 block in
the map bank of frame N and adds the frame sum. The vertical interpolator fills the line
buffers from the blurred map made after frame N-1. Each lane interpolates the back level
at its pixel from the active line buffer, takes its reciprocal, scales its three linear
channels, clips them and encodes them through the front gamma table. The back output
interpolates the same line buffer at back-panel resolution and encodes it through the
back gamma table.

In the vertical blank after frame N the map engine runs the temporal filter, the
horizontal blur, the vertical blur and the fill of the line buffer for back row 0, in
that order. The back level shown during frame N+1 is therefore computed from frame N.
This one-frame lag is a property of the design, since no frame buffer is kept.

Geometry
--------

``W`` is the active width in blocks (1 to 120) and ``H`` the active height in lines (even,
2 to 2160), both taken from the shadow registers. The map has ``W`` columns and
``HB = ceil(H/32)`` rows of blocks. The front image is ``32*W`` by ``H`` pixels and the
back image ``16*W`` by ``H/2``. Front pixel ``(x, y)`` belongs to block
``(x >> 5, y >> 5)``. The geometry registers let a testbench run small frames on the
same hardware.

Decode
------

The decode table has 16 segments with fixed boundaries, finer near black, and 17
programmable 16-bit knots ``K[0..16]``.

.. list-table:: Decode segments (input code)
   :header-rows: 1

   * - Segment
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 11
     - 12 to 15
   * - Start ``BD[s]``
     - 0
     - 4
     - 8
     - 16
     - 32
     - 64
     - 128 + 64(s-6)
     - 512 + 128(s-12)
   * - Width shift ``WD[s]``
     - 2
     - 2
     - 3
     - 4
     - 5
     - 6
     - 6
     - 7

For a 10-bit code ``c`` in segment ``s`` (``BD[s] <= c < BD[s+1]``, with ``BD[16] = 1024``)::

    lin = K[s] + floor((K[s+1] - K[s]) * (c - BD[s]) / 2**WD[s])

The difference is signed and the division rounds toward minus infinity, so ``lin`` lies
between ``K[s]`` and ``K[s+1]``. Reset knots are ``round(65535 * (BD[k]/1024)**2.2)``:

``0, 0, 2, 7, 32, 147, 676, 1648, 3104, 5072, 7574, 10632, 14263, 23303, 34802, 48853, 65535``

The worst error of the reset table against ``65535 * (c/1023)**2.2`` is reported by
``make model-check``.

Front and back gamma
--------------------

Both gamma tables have 16 segments with fixed boundaries and 17 programmable 12-bit knots
``E[0..16]`` in quarter codes. The front table takes a 16-bit linear level ``v``, the back
table a 12-bit back level ``v``.

.. list-table:: Gamma segments
   :header-rows: 1

   * - Segment
     - 0
     - 1
     - 2 to 8
     - 9 to 15
   * - Front start ``BF[s]``
     - 0
     - 32
     - 2**(s+4)
     - 8192(s-8)
   * - Front width shift ``WF[s]``
     - 5
     - 5
     - s+4
     - 13
   * - Back start ``BB[s]``
     - 0
     - 2
     - 2**s
     - 512(s-8)
   * - Back width shift ``WB[s]``
     - 1
     - 1
     - s
     - 9

With ``BF[16] = 65536`` and ``BB[16] = 4096``, for ``v`` in segment ``s``::

    e    = E[s] + floor((E[s+1] - E[s]) * (v - B[s]) / 2**W[s])
    code = min(1023, (e + 2) >> 2)

A negative ``e`` gives code 0. Reset knots, the same for both tables, are
``min(4092, round(4092 * (B[k]/B[16])**(1/2.2)))``:

``0, 128, 175, 240, 329, 451, 618, 847, 1160, 1590, 2179, 2620, 2986, 3305, 3590, 3851, 4092``

Pooling and frame sum
---------------------

The block level of block ``(bx, by)`` is the largest ``peak >> 4`` over the block's
pixels in the frame, a 12-bit value. The last block row may hold fewer than 32 lines. The
frame sum ``S`` is the sum of ``peak >> 4`` over every pixel of the frame.

A scene cut is declared at the end of frame N when::

    abs(S[N] - S[N-1]) > CUT_THRESHOLD * 32*W * H

where ``S[N-1]`` is the sum of the previous pooled frame. A scene cut is also forced when
the previous filtered map is not valid: after a core reset, after idle, and when the
previous pooled frame had no passes. It is forced as well when the passes' ``W`` or
``HB`` differ from those of the map that they read, since the new blocks would fetch
entries that no pass wrote.

Temporal filter
---------------

For each block ``b = (bx, by)`` in raster order, with pooled level ``p``, the filter
fetches the previous filtered level ``q`` and hold count ``h`` at::

    region = (by >> 2) * 30 + (bx >> 2)
    (dy, dx) = vector[region] if the field is used, else (0, 0)
    sx = clamp(bx + dx, 0, W - 1)
    sy = clamp(by + dy, 0, HB - 1)

and writes the new ``(q', h')`` at ``b``. With attack rate ``A``, release rate ``R`` and
hold length ``HL``:

.. list-table::
   :header-rows: 1

   * - Case
     - ``q'``
     - ``h'``
   * - Scene cut
     - ``p``
     - 0
   * - ``p >= q``
     - ``q + max(p > q ? 1 : 0, ((p - q) * A) >> 8)``
     - ``HL``
   * - ``p < q`` and ``h > 0``
     - ``q``
     - ``h - 1``
   * - ``p < q`` and ``h = 0``
     - ``q - max(1, ((q - p) * R) >> 8)``
     - 0

The difference ``p - q`` is formed ahead of the case select, and a later "take ``p``"
condition joins the scene-cut row.

Fast attack
~~~~~~~~~~~

The ECO revision adds fast attack, so that a block that brightens sharply reaches its new
level in one frame. It has a 12-bit threshold ``T`` (``FAST_THRESHOLD`` in the interface
document). A block takes fast attack when::

    p > q and (p - q) > T

The comparison is strictly greater, on the same ``p`` and ``q`` as the table above, so
``q`` is the level fetched at the block's motion vector. Fast attack gives ``q' = p`` and
``h' = 0``. The rows are tried in this order: scene cut, fast attack, then the three rows
of the table. A scene cut gives the same result, so the order matters only for the
record. A held block (``h > 0``) that takes fast attack leaves its hold at once.

``p - q`` is at most 4095, so the reset value ``T = 4095`` never takes fast attack. With
``T`` at its reset value the ECO revision gives exactly the base revision's map, front
pixels and back pixels. ``T = 0`` takes fast attack for every rise.

``T`` reaches the core through the same update and shadow load as the other filter
settings, and the map engine latches it with them when a pooled frame ends, ahead of
that frame's filter pass. A new value therefore applies from the first filter pass after
its load, to every block of that pass, held or not. A write of ``FAST_THRESHOLD`` while
the register file holds for an update is rejected like any other write during a hold
(``STATUS`` bit 1), and the update loads the value from before the write. The base
revision has no fast attack, and its register at the same address reads 0.

Blur
----

Both passes use the five coefficients ``c0`` to ``c4`` as a symmetric 9-tap filter, with
the map's edge value repeated beyond each edge::

    Hz[r][c] = min(4095, (sum over k in -4..4 of c[|k|] * F[r][clamp(c+k, 0, W-1)] + 128) >> 8)
    Bl[r][c] = min(4095, (sum over k in -4..4 of c[|k|] * Hz[clamp(r+k, 0, HB-1)][c] + 128) >> 8)

where ``F`` is the filtered level. The vertical pass runs in column-group order, four
columns wide, so its nine-row window is nine words of flops.

Vertical interpolation
----------------------

Back row ``Y`` lies at ``(2Y - 15)/32`` block rows from the center of map row 0. With
``n = 2Y - 15``, for each column ``c``::

    if n < 0:                  v = Bl[0][c]
    elif (n >> 5) >= HB - 1:   v = Bl[HB-1][c]
    else:                      k = n >> 5;  f = n & 31
                               v = (Bl[k][c] * (32 - f) + Bl[k+1][c] * f + 16) >> 5
    L[c] = clamp(v, max(MIN_LEVEL, 1), 4095)

The line buffer of back row ``Y`` holds ``W + 1`` words. Word ``j`` (0 to ``W``) holds
``L[max(j-1, 0)]`` in bits 11:0 and ``L[min(j, W-1)]`` in bits 23:12. Bits 31:24 are 0.

Back level and front scaling
----------------------------

The back level at front column ``x`` of a line of back row ``Y`` is::

    u = 2x + 33;  j = u >> 6;  f = u & 63
    b = (Llo[j] * (64 - f) + Lhi[j] * f + 32) >> 6

where ``Llo`` and ``Lhi`` are the two halves of word ``j``. All pixels of one clock share
``j``. In a safe frame, or when the enable bit is clear, ``b = 4095``. Since every ``L`` is
at least 1, so is ``b``. Each linear channel ``lin`` is scaled by ``4095/b``::

    s    = number of leading zeros of b in 12 bits   (0 to 11)
    bn   = b << s                                     (2048 to 4095)
    rn   = floor(4095 * 2**17 / bn)                   (18 bits, 2**17 at bn = 4095)
    out  = min(65535, (lin * rn << s) >> 17)

and encoded through the front gamma table. At ``b = 4095`` the scaling is exact unity.

Back output
-----------

Back pixel ``X`` of back row ``Y`` is the back level at front position ``2X + 0.5``::

    u = 4X + 34;  j = u >> 6;  f = u & 63
    b = (Llo[j] * (64 - f) + Lhi[j] * f + 32) >> 6

encoded through the back gamma table, or ``b = 4095`` in a safe frame or when the enable
bit is clear. The front output divided by ``b`` and the back output at ``b`` multiply back
to the input level within the rounding of the reciprocal (under 2**-17 relative), the
clip at full scale and the two gamma tables.

Safe frames
-----------

A safe frame goes out with the back level at full scale, so the front is the input
through the decode and front gamma tables, and no unwritten memory reaches an output.
These frames are safe frames:

- the first frame after a core reset,
- the first frame after idle,
- a frame that starts before the map passes and the fill of row 0 have ended (an
  overrun), or after a frame that was cut short, an overrun frame included,
- a frame that starts after a frame ended by the idle period or by a display-off load.

A safe frame pools normally, except an overrun frame, which does no pooling and has no
passes after it. After an overrun the passes already running finish during the overrun
frame, and the next frame is a normal frame that uses them, unless the overrun frame was
cut short. A frame that is cut short has pooled into its bank but gets no passes, so the
next frame is safe and pools into the same bank. The line-buffer readers restart only at
a line end, and every frame that ends elsewhere is followed by a safe frame, so a frame
that uses the map always starts with the readers at back row 0.

The two map banks swap roles only after a frame's passes have run. The previous filtered
map is therefore always the last one that the passes wrote, which may be older than one
frame after an overrun.

Vertical blank
--------------

The passes start when the last pixel of a frame has been pooled. Together they take at
most ``3 * W * HB + 400`` clocks from the frame's last valid input clock, 24,880 at full
size against a blank of 38,800. A frame start at or after that bound never overruns. A
frame start that comes while the passes still run is an overrun.

Idle
----

The block goes idle when no valid input has been seen for one frame period, or when the
display-off shadow is set. The frame period is the number of clocks from the start of the
last complete frame to the next frame start, or 2**22 clocks before such a frame has been
seen since the core reset or the last idle. A frame cut short is not measured. With the
last valid input in clock L and the frame period P, the period ends in clock L + P + 2.
From there the block takes no pixels except a frame start, ends a frame in progress, and
lets the lane pipelines drain and the passes end. Idle is declared 16 clocks after the
first clock after the period's end in which both have finished (in clock L + P + 19 when
they had finished before). From that clock ``STATUS`` bit 0 is set (once it has crossed
to the ring), ``mv_ready`` is low and the next frame is a safe frame, and the datapath's
root clock gate closes one clock later with every SRAM deselected. A frame start in any
clock before idle is declared is taken as usual, since valid input ends the drain. Idle
discards the vector field in progress and any field not yet used. While display off is
set no frame is taken, including the frame start at which an update loads it. The idle
controller, the input valid sampler, the update handshake with the control shadows and
the ring node keep running.

The gate opens when valid input returns with display off clear, or when display off is
cleared by an update. Processing resumes at the next input frame start, which is a safe
frame and a scene cut. The gate enable includes ``rx_valid`` from the port, so the clock
that carries the waking frame start is itself registered and processed. The table shadows are clocked by their own gate from ahead of the
root gate, so an update taken while idle loads them too.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 7.8125 ns
     - everything but the ring node and register file
   * - ``ring_clk``
     - 37.037 ns, asynchronous
     - ring node and register file

In mode ``func`` both clocks run at their rates and ``scan_en`` is 0. In mode ``shift``
both clocks run at 25 MHz, ``scan_en`` is 1, clock gates pass the clock through their test
enable and the internal resets are held inactive.

No clock leaf drives more than Liberty's fanout limit of sinks (8 for the kit's cells), and
a leaf is not kept below it for a later change. A functional ECO adds no sink to a clock
leaf and no link to a scan chain. Each of its new registers takes an unused spare flop (see
Spare cells) on the clock branch that the register needs. A branch is the clock port, or the
clock gate, at the root of the register's clock net, and clock gates with the same enable
net on the same branch count as one. In the metal-only revision the spare flop becomes the
register. In the placement ECO the spare flop is removed, and the new register is placed
where it stood, on its clock leaf and in its scan-chain link, between the same scan input
net and the same scan loads. An ECO that finds no unused spare flop on a branch is not
built.

Spare cells
-----------

The base carries the spare cells that the fast-attack revision needs, so that the revision
is a change of the metal and via layers alone: the same cells in the same places, and every
base layer shared between the two revisions. The pool serves that change and nothing else,
and holds at least 1.5 times its need of each type in each region and on each clock
branch. Its types are these; a logic type that the change does not use is not kept, and
each pool keeps four delay cells and four antenna diodes for repair by metal:

- scan flops with reset of the type that the design's registers use, each a clocked sink of
  a named clock net whose enable covers every load of the register that it will hold (the
  ungated ring clock beside the register file, the shadow gate's output, and the root
  gate's output for the pass registers and the filter pipeline), never of another
  register's clock net, which can carry a narrower inferred gate, with the reset of its
  domain, on ``scan_en``, in a scan chain of its domain, and with its data input tied
  low;
- inverters, buffers of two strengths, NAND2, NOR2, AOI, OAI, XOR2, XNOR2, MUX2, delay
  cells and antenna diodes, each with every input tied low and its output open;
- tie cells of at most eight loads each, beside their loads.

Spares are named inside the unit that they serve (``u_regfile``, ``u_shadow``, ``u_map``,
``u_map.u_filter``), and stay out of the SRAMs' keep-outs, the rows of read-data registers at
each SRAM's pin edge and the row around each port register. The fast-attack revision adds, moves,
removes and resizes no cell: a new register is a spare flop, a new gate a spare gate, and a
base gate that the change no longer needs keeps its inputs on their nets. Its clock tree,
SRAMs, pins and outline are the base's, with no exception.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - update request toggle (ring)
     - core
     - two-flop synchronizer
   * - update acknowledge level (core)
     - ring
     - two-flop synchronizer
   * - register file (ring)
     - shadow copies (core)
     - qualified by the synchronized request. The file is held stable until the
       acknowledge returns.
   * - idle (core)
     - ring
     - two-flop synchronizer
   * - frame, overrun and geometry-error counts (core)
     - ring
     - Gray code through two-flop synchronizers
   * - each reset
     - the other domain
     - two-flop synchronizer on assertion and release

Structure
---------

The RTL is one module a file under ``rtl/``. Shared constants and the configuration
structure are in ``lde_pkg``. SRAMs, clock gates and synchronizers stand behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Content
   * - ``lde``
     - Top: port registers, clock gates, reset synchronizers, unit instances.
   * - ``lde_input_stage``
     - Input port registers, pixel position counters, frame state (safe, overrun, cut
       short, surplus), frame and error counts.
   * - ``lde_lanes``
     - ``LANES`` copies of ``lde_lane``, the line-buffer readers and ``lde_back_out``.
   * - ``lde_lane``
     - Three ``lde_decode``, peak, ``lde_recip``, three scale and clip stages, three
       ``lde_encode`` for the front.
   * - ``lde_decode``, ``lde_encode``
     - One table evaluation each, with segment select, slope multiply and add.
   * - ``lde_recip``
     - Pipelined normalize and restoring divider for ``rn`` and ``s``.
   * - ``lde_back_out``
     - Back-pixel counter, back-level interpolation and back gamma.
   * - ``lde_linebuf``
     - The two 256x32 line buffers with their write port and two read ports.
   * - ``lde_pool``
     - Block peaks by read-modify-write of the current bank, and the frame sum.
   * - ``lde_map_engine``
     - Pass sequencer, bank selection and the scene-cut decision.
   * - ``lde_filter``, ``lde_hblur``, ``lde_vblur``
     - The three passes.
   * - ``lde_vinterp``
     - Vertical interpolator and line-buffer writer.
   * - ``lde_mv_loader``
     - Vector stream, field marker and vector memory.
   * - ``lde_ring_node``
     - Ring byte pipeline and packet parser (ring domain).
   * - ``lde_regfile``
     - Register file, update toggle, hold and status (ring domain).
   * - ``lde_update``
     - Core side of the update handshake and the control shadows.
   * - ``lde_shadow``
     - Table and setting shadows on their own clock gate.
   * - ``lde_idle``
     - Idle controller and the datapath's root clock gate enable.
   * - ``lde_sram_sp``
     - Wrapper of the kit's single-port SRAMs, chosen by size.
   * - ``lde_clock_gate``
     - Wrapper of the kit's clock gate with test enable.
   * - ``lde_sync``, ``lde_reset_sync``, ``lde_reset_carry``
     - Two-flop synchronizer, reset synchronizer, and the synchronizer that carries each
       reset into the other domain.

Pipeline timing is counted in core clocks from the clock in which a pixel is on
``rx_pixel``. The input register holds it in clock 1, and the output register drives the
port in clock 20. Within the lanes the color path is decode (clocks 2 to 5), the wait for
the reciprocal, scale (3 clocks), clip (1 clock), encode (5 clocks) and the output
register. The back-level path starts from a prefetched line-buffer word, so its normalize
and divider stages run beside decode.

Settings in flight
------------------

A shadow load at a frame start is taken from the port in the clock of that frame start,
so the frame's first pixel is decoded with the new tables. Each gamma stage keeps its own
copy of its table, loaded when the frame's first pixel reaches it, so pixels of the
previous frame that are still in the lanes keep the previous frame's gamma tables even
when the next frame starts right behind them. The passes take their settings when pooling
of the frame completes, 14 clocks after the clock that carries its last valid pixel on
``rx_pixel``, and the vertical interpolator uses the settings in force. An update loaded
at a frame start 13 clocks or fewer after that clock therefore reaches that frame's
passes, and one loaded 14 clocks or more after it does not.
``WIDTH``, ``HEIGHT`` and ``MIN_LEVEL`` are therefore meant to change only while the
display is off, the block is idle, or the enable bit is clear. A change while video is
shown gives one frame whose back levels mix the settings of two frames, and the reference
model does not model that frame.

Budgets
-------

.. list-table:: Lane pipeline (clock in which a register's output is valid)
   :header-rows: 1

   * - Clock
     - Color path
     - Back-level path
   * - 1
     - input register
     - input register
   * - 2 to 5
     - decode
     - step and position product (2), back level (3), normalize (4)
   * - 6
     - peak, to pooling
     - divider (5 to 10), three quotient bits a stage
   * - 7 to 10
     - wait for the reciprocal
     -
   * - 11 to 13
     - scale, 16 x 18 bits
     -
   * - 14
     - shift and clip
     -
   * - 15 to 19
     - front gamma
     -
   * - 20
     - output register
     -

The back output computes its level and back gamma by clock 8 and waits to clock 20, so
front and back leave together.

The vertical blank at full size is 40 lines of 970 clocks, 38,800 clocks. The passes take
at most ``3 * W * HB + 400`` clocks, 24,880 at ``W`` = 120 and ``HB`` = 68, which leaves
13,920 clocks (36% of the blank) of margin. The shortest blank that the block accepts
without an overrun is therefore 26 lines of 970 clocks.

The read path of a 512x64 SRAM takes 6.43 ns of clock-to-output at the slow corner. Of
the 7.8125 ns period, 0.23 ns is setup uncertainty and about 0.4 ns the setup of a scan
flop, which leaves about 0.7 ns for the wire before the derate. The read data is
therefore registered in flops placed beside the macro's pin edge, with no logic before
them.

.. list-table:: Port budgets (delay outside the block, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``rx_*``
     - ``core_clk``
     - 3.1 ns
     -
   * - ``front_*``
     - ``core_clk``
     -
     - 3.5 ns
   * - ``back_*``
     - ``core_clk``
     -
     - 4.3 ns
   * - ``mv_*``
     - ``core_clk``
     - 3.9 ns
     - 3.9 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 15 ns
     - 15 ns
   * - ``scan_*`` (shift mode)
     - both, 40 ns
     - 8 ns
     - 8 ns

Every input is driven by a ``sg13g2_buf_4`` and every output carries 20 fF. Setup
uncertainty is 0.23 ns and hold uncertainty 0.05 ns on every clock, with 5% on-chip
variation, at the slow corner (1.08 V, 125 C) and the fast corner.

Port budgets count from the mean clock arrival at the block's registers, so clock
insertion delay, at most 3.0 ns at the slow corner with the root gate, does not reduce
them. A 3.1 ns pixel input leaves 4.48 ns for the wire to the input register, and a 4.3 ns
back-pixel output leaves 3.28 ns from the output register to the pin.

The floorplan document derives the die from the synthesized area at 62% starting
utilization.
