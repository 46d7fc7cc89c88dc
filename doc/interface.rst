Interface
=========

The layer decomposition engine (``lde``) has two clock domains. Every port belongs to
one of them, except the scan ports, which are used only in shift mode. Pixel lane 0 is
the leftmost pixel of a clock, and each pixel is packed as {R, G, B} with 10 bits a
channel. The sizing parameter ``LANES`` is 4 in the delivered block and 2 in the 4K30
variant.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 
     - Core clock, 128 MHz (7.8125 ns).
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``ring_clk``
     - in
     - 
     - Ring clock, 27 MHz (37.037 ns), asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low.
   * - ``rx_valid``
     - in
     - core
     - The pixels on ``rx_pixel`` are valid in this clock.
   * - ``rx_frame_start``
     - in
     - core
     - With ``rx_valid``, marks the first pixel clock of a frame. Ignored without ``rx_valid``.
   * - ``rx_pixel[30*LANES-1:0]``
     - in
     - core
     - Input pixels. Lane ``i`` is ``rx_pixel[30*i +: 30]``.
   * - ``front_valid``
     - out
     - core
     - Front pixels are valid in this clock.
   * - ``front_frame_start``
     - out
     - core
     - With ``front_valid``, the first front pixel clock of a frame.
   * - ``front_pixel[30*LANES-1:0]``
     - out
     - core
     - Front panel pixels, packed as the input. Zero while ``front_valid`` is low.
   * - ``back_valid``
     - out
     - core
     - A back panel pixel is valid in this clock.
   * - ``back_frame_start``
     - out
     - core
     - With ``back_valid``, back pixel 0 of back row 0.
   * - ``back_pixel[9:0]``
     - out
     - core
     - Back panel pixel. Zero while ``back_valid`` is low.
   * - ``mv_valid``
     - in
     - core
     - A motion-vector word is offered.
   * - ``mv_data[15:0]``
     - in
     - core
     - ``{dy[7:0], dx[7:0]}``, signed, in blocks, or the field marker ``16'h8000``.
   * - ``mv_ready``
     - out
     - core
     - The block takes the word when ``mv_valid`` and ``mv_ready`` are both high.
   * - ``ring_in_frame``
     - in
     - ring
     - High with the header byte of a packet.
   * - ``ring_in_data[7:0]``
     - in
     - ring
     - Ring byte in.
   * - ``ring_out_frame``
     - out
     - ring
     - ``ring_in_frame`` delayed by one ring clock.
   * - ``ring_out_data[7:0]``
     - out
     - ring
     - Ring byte out, one ring clock after it arrived, changed only as described below.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[16:0]``
     - in
     - shift
     - Scan chain inputs. Chains 0 to 15 are in the core domain and chain 16 in the ring domain.
   * - ``scan_out[16:0]``
     - out
     - shift
     - Scan chain outputs. Tied low in the RTL, connected when the chains are stitched.

Port budgets are given in the specification, section Budgets. Input and output delays
count from the mean clock arrival at the block's registers.

Pixel stream
------------

The block counts pixels, not lines. A frame starts at a clock with ``rx_valid`` and
``rx_frame_start`` both high. Each later clock with ``rx_valid`` high carries the next
``LANES`` pixels in raster order. A line holds ``32*W/LANES`` valid clocks, where ``W`` is
the active width in blocks, and a frame holds ``H`` lines, where ``H`` is the active height
in lines. Gaps in ``rx_valid`` are allowed anywhere. A line that the source sends longer
or shorter than programmed therefore shifts the pixels that follow it into other
positions. It does not stop the block.

Valid clocks after the last pixel of the frame and before the next frame start are
dropped. They give no front output and are counted in the geometry error count. Valid
clocks before the first frame start after a core reset or after idle are dropped too, but
not counted. A frame start that arrives before the current frame is complete ends that
frame at once. Its map is not used, it is counted as a geometry error, and the new frame
is a safe frame. A frame that the idle period or a display-off load ends is not counted,
and the frame after it is a safe frame as well.

Every valid input clock gives exactly one front output clock, ``LATENCY`` = 20 clocks
later, with the same lane order. ``front_frame_start`` comes with the front output of the
frame's first input clock. A safe frame (see the specification) still gives front
output. An input clock that is dropped, or that arrives while the block is idle, gives no
output.

Back pixels are sent on valid input clocks, with the same latency. In line ``y`` of a
frame, the ``n``-th valid clock of the line (from 0) carries back pixel
``X = (y mod 2) * 32*W/LANES + n`` of back row ``y div 2``, if ``X < 16*W``. Otherwise
``back_valid`` stays low in that clock. With 4 lanes a back row is sent as two halves in
lines ``2Y`` and ``2Y+1``. With 2 lanes it is sent whole in line ``2Y``.

Motion-vector stream
--------------------

The stream carries one field of 510 vectors a frame, one for each region of 4x4 blocks in
region raster order (30 regions a row, 17 rows). Each field begins with the marker word
``16'h8000``, which returns the write address to 0. The next 510 words are written to
addresses 0 to 509. Words after the 510th and before the next marker are taken and
dropped, and so are words taken before the first marker after a core reset or idle. A
marker in the middle of a field starts a new field.

A field is used by the first temporal filter pass that starts after all its 510 vectors
have been written, and only if the vector enable bit is set. That pass consumes the field
even when the bit is clear. A complete field that is followed by the next field's marker
before that pass is not used, and the pass uses zero vectors. Every other pass uses zero
vectors. Idle discards the field.

``mv_ready`` is low while the core domain is in reset, from the second clock after the
clock that carries the last pixel of a pooled frame until its temporal filter pass ends,
and while the block is idle. It is high otherwise. A word taken in the clock after the
last pixel still belongs to the field of that frame's pass. A source that starts each
field after the previous frame's last pixel therefore never reaches the memory before
the pass of the previous frame has read its field, even when the next frame starts at
once.

Configuration ring
------------------

The ring carries one byte and one frame flag each ring clock. Every byte and flag leaves
the node one ring clock after it arrived. A packet is four bytes: a header, the address
high byte, the address low byte and the data byte. ``ring_in_frame`` is high with the
header only. A frame flag during bytes 1 to 3 abandons the packet in progress, which is
then passed on unchanged, and starts a new packet.

.. list-table:: Header byte
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7
     - write
     - 1 for a write, 0 for a read.
   * - 6
     - ack
     - Set by the node that served the packet.
   * - 5:0
     - hop
     - Number of nodes still to pass before the target.

The node acts on the header as follows.

.. list-table::
   :header-rows: 1

   * - Header in
     - Header out
     - Action
   * - ack = 1
     - unchanged
     - None. The rest of the packet passes unchanged.
   * - ack = 0, hop > 0
     - hop - 1
     - None. The rest of the packet passes unchanged.
   * - ack = 0, hop = 0
     - ack set
     - Served. A write stores the data byte at the address. A read replaces the data byte
       with the register's value. Unmapped addresses are served too: writes are dropped
       and reads return 0.

A write that is served while the register file is held (below) is not stored. The packet
is still acknowledged, so that no later node takes it, and the sticky write-rejected bit
in ``STATUS`` is set. This holds for every address, ``STATUS`` and reserved or unmapped
addresses included, so a write of 1 to ``STATUS`` bit 1 during a hold sets the bit. While ``ring_rst_n`` is low, or the ring domain has not yet left
reset, ``ring_out_frame`` and ``ring_out_data`` are 0 and no packet is served.

Registers
---------

Registers are one byte wide and live in the ring domain. The datapath uses shadow copies,
which are loaded together when software writes ``UPDATE`` (see "Updates" below).
Multi-byte fields are little-endian. Bits that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``CONTROL``
     - RW
     - 0x01
     - Bit 0 enable, bit 1 vector enable, bit 2 display off. With the enable bit clear
       the back level is at full scale, and pooling and the passes run as usual.
   * - 0x0001
     - ``UPDATE``
     - RW
     - 0x00
     - Writing 1 to bit 0 requests a shadow load. Bit 0 reads 1 while the request is
       pending, from the write until the core's acknowledge is seen.
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0x00
     - Bit 0 idle, bit 1 write rejected (sticky, cleared by writing 1).
   * - 0x0003
     - ``FRAME_COUNT``
     - R
     - 0x00
     - Input frame starts taken, modulo 256.
   * - 0x0004
     - ``OVERRUN_COUNT``
     - R
     - 0x00
     - Frames that started before the map passes of the previous frame ended, modulo 256.
   * - 0x0005
     - ``GEOMETRY_ERRORS``
     - R
     - 0x00
     - Frames cut short by a frame start or followed by surplus valid clocks, modulo 256.
   * - 0x0010
     - ``WIDTH``
     - RW
     - 120
     - Active width in blocks of 32 pixels. The block uses 1 for 0 and 120 above 120.
   * - 0x0011, 0x0012
     - ``HEIGHT``
     - RW
     - 2160
     - Active height in lines, 12 bits. The block uses the value with bit 0 cleared, at
       least 2 and at most 2160.
   * - 0x0020
     - ``ATTACK``
     - RW
     - 64
     - Attack rate in 1/256.
   * - 0x0021
     - ``RELEASE``
     - RW
     - 16
     - Release rate in 1/256.
   * - 0x0022
     - ``HOLD``
     - RW
     - 4
     - Hold length in frames, bits 3:0.
   * - 0x0023, 0x0024
     - ``CUT_THRESHOLD``
     - RW
     - 256
     - Scene-cut threshold on the frame mean, 12 bits, in level units.
   * - 0x0025, 0x0026
     - ``FAST_THRESHOLD``
     - RW
     - 4095
     - Fast-attack threshold, 12 bits, in level units (ECO revision). In the base
       revision the address is reserved, reads 0 and ignores writes.
   * - 0x0030 to 0x0034
     - ``BLUR0`` to ``BLUR4``
     - RW
     - 60, 50, 30, 14, 4
     - Blur coefficients c0 to c4. Software keeps c0 + 2(c1 + c2 + c3 + c4) = 256.
   * - 0x0038, 0x0039
     - ``MIN_LEVEL``
     - RW
     - 32
     - Minimum back level, 12 bits. The block uses 1 for 0.
   * - 0x0100 to 0x0121
     - ``DECODE_KNOT0`` to ``16``
     - RW
     - see below
     - Decode knots, 16 bits each, knot k at 0x0100 + 2k.
   * - 0x0140 to 0x0161
     - ``FRONT_KNOT0`` to ``16``
     - RW
     - see below
     - Front gamma knots, 12 bits each, knot k at 0x0140 + 2k.
   * - 0x0180 to 0x01A1
     - ``BACK_KNOT0`` to ``16``
     - RW
     - see below
     - Back gamma knots, 12 bits each, knot k at 0x0180 + 2k.

Reset knot values approximate gamma 2.2 and are given with the tables in the
specification. ``STATUS``, ``FRAME_COUNT``, ``OVERRUN_COUNT`` and ``GEOMETRY_ERRORS``
come from the core domain through synchronizers and read the last value seen. The counts
cross in Gray code. After a core reset they read 0 once the reset has crossed.

Updates
-------

Writing ``UPDATE`` bit 0 flips the update request toggle and holds the register file
from that write until the core's acknowledge returns. The core sees the request through a
two-flop synchronizer and loads every shadow copy in one core clock:

- at once, if the block is idle, has taken no frame start since its reset, or has not
  loaded since its core reset,
- otherwise at the next input frame start, before that frame's first pixel is processed,
  or when the block becomes idle, whichever comes first.

The core then returns the request's level as its acknowledge. Control bits, geometry,
tables, filter and blur settings therefore change only between frames. A write of
``UPDATE`` while a request is pending is rejected like any other write during a hold.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its
own domain. Each reset is also carried into the other domain through a two-flop
synchronizer of that domain's clock, on assertion as well as release, so the other domain
sees it two or three of its clocks later.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 160 ns
     - Clears the core domain: pipelines, counters, the map state, the vector field and
       every shadow copy, which returns to its register's reset value. Outputs
       ``front_valid``, ``back_valid`` and ``mv_ready`` are low. The ring node goes on
       passing bytes, and holds the register file from the time it sees the reset until
       the core's first load is acknowledged. After the release the core loads every
       shadow from the register file at once. A frame start in the first core clock after
       ``core_rst_n`` rises is dropped and one in the second is taken, and vector words
       are taken from the third. The first frame is a safe frame.
   * - ``ring_rst_n`` alone
     - 160 ns
     - Clears the ring node. Its outputs are 0 while in reset. The register file and the
       update toggle are cleared synchronously, two ring clocks after the reset is seen
       in the ring domain. The core sees the reset within three core clocks and starts no
       load after that, so a load never reads changing data. The core keeps running with
       its shadows. After the release has crossed, the core takes the toggle's level as
       its reference without loading. A packet whose header comes in the first ring
       clock after ``ring_rst_n`` rises is not served, and one in the second is.
   * - both together
     - 160 ns
     - Both domains clear. The shadows and the register file hold reset values. The
       core's first load comes once both domains are out of reset, in whichever order
       they are released, and ends the hold.

The minimum length is at least four ring clocks with both clocks running. In shift mode
every internal reset is held inactive.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Ring write and shadow load
     - The register file is held from the ``UPDATE`` write to the acknowledge, so a load
       never sees a write. A write in that time is rejected, acknowledged and reported in
       ``STATUS``.
   * - Vector stream and filter pass, on the vector memory
     - ``mv_ready`` is low from the second clock after the frame's last pixel to the end
       of the filter pass. The stream waits.
   * - Status read during an update
     - The read returns the status last synchronized. The order is free.
   * - Pooling and the filter, on a map bank
     - Pooling writes the bank of the current frame. The filter reads and writes the bank
       of the previous frame and reads the other bank, and runs only in the vertical
       blank. A frame that starts while the passes run does no pooling (an overrun), so the
       two never meet on one bank.
   * - The two line-buffer readers
     - The lanes and the back output read the active line buffer through one port. Each
       holds a prefetched word, so neither ever waits and the order of their reads is free.
   * - Vertical interpolator and readers, on the line buffers
     - The interpolator writes only the buffer that no reader uses.
