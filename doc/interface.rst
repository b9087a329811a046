Optical flow engine interface
=============================

This is what an integrator and a testbench see of ``ofe``: its ports, the beat
formats of its two streams, its registers, and its behaviour at resets, on errors
and wherever two requests meet on one address or resource. Function and arithmetic
are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - input stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a tile
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - descriptor beat (first beat of a tile)
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - output stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     -
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last pixel of a tile
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - first pixel of a tile
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, released synchronously to ``hclk`` as AHB
       requires
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs; ``hburst`` and ``hprot`` are not used
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: holds the internal resets inactive; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs; 0 in the RTL, connected by scan insertion

Both streams follow AXI4-Stream: a beat transfers on a rising ``clk`` edge where
``tvalid`` and ``tready`` are both 1. ``tready`` and ``tvalid`` of the engine
depend on no input in the same cycle.

Input stream
------------

A tile is a descriptor beat followed by three sections, each of a length that the
descriptor fixes. Bytes are little-endian: pixel ``8j + b`` of a row is byte ``b``
(bits ``8b + 7 : 8b``) of the row's word ``j``.

.. list-table::
   :header-rows: 1

   * - section
     - beats
     - contents
   * - descriptor
     - 1
     - ``s_axis_tuser`` = 1; fields below
   * - window
     - 968
     - the later frame's 88 x 88 window, 88 rows of 11 words
   * - flow
     - 200
     - coarse flow, 20 rows of 10 words; a word holds grid entries ``2j`` (bits
       31:0) and ``2j + 1`` (bits 63:32), each with ``u`` in bits 15:0 and ``v`` in
       bits 31:16 (S10.5)
   * - region
     - ``5 (H + 6)``
     - the earlier frame's region, ``H + 6`` rows of 5 words; bytes past ``W + 6``
       are ignored

Descriptor fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
   * - 5:0
     - ``W``, tile width
     - 1 to 32
   * - 13:8
     - ``H``, tile height
     - 1 to 32
   * - 21:16
     - ``wox``, window column of the region's corner
     - 0 to 50
   * - 29:24
     - ``woy``, window row of the region's corner
     - 0 to 50

All other bits are ignored. ``s_axis_tlast`` marks the last region beat.

Malformed tiles
~~~~~~~~~~~~~~~

A tile is dropped whole, with no output beat, when:

* a field of its descriptor is out of range;
* ``s_axis_tlast`` is 1 on any beat before the last region beat (early);
* the last region beat arrives with ``s_axis_tlast`` at 0 (late);
* ``s_axis_tuser`` is 1 on any beat after the descriptor.

Each dropped tile increments the dropped-tile count and sets ``IRQ_STATUS.DROPPED``.
After a drop the stream input discards beats up to the next beat with
``s_axis_tuser`` at 1, which starts a new tile. A beat with ``tuser`` inside a tile
is that next descriptor. Beats that arrive outside a tile without ``tuser`` are
discarded and not counted.

Flow control
~~~~~~~~~~~~

``s_axis_tready`` is 0 while the core is in reset and after a core reset until the
configuration bundle has arrived from the register block. Otherwise it is 1, except
that the stream input waits:

* at a descriptor (or while discarding) until the warp has finished the last tile
  accepted whole;
* at the first flow beat until the back end has finished the last tile accepted
  whole (its last pixel has been written into the output FIFO);
* at the first region beat for the same event;
* for up to two cycles after the beat in a tile's last region position, while that
  beat is checked.

A dropped tile reaches neither the warp nor the back end, and its set leaves
``SETS_IN_USE`` when it is dropped.

A tile's output never waits on the input stream, and the window section of the next
tile can stream in while a tile is filtered.

Output stream
-------------

One beat per output pixel, in raster order (``y`` outer, ``x`` inner).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``U``, flow along x, S10.5
   * - 31:16
     - ``V``, flow along y (down), S10.5
   * - 47:32
     - confidence ``K``, unsigned; 0 marks a singular system
   * - 52:48
     - ``x``
   * - 60:56
     - ``y``
   * - others
     - 0

``m_axis_tuser`` is 1 on a tile's first pixel and ``m_axis_tlast`` on its last.
Tiles leave in the order in which they arrived. The engine holds at most one tile
in its back end, and stalls it when ``m_axis_tready`` is held at 0 (the output FIFO
holds 16 beats). ``m_axis_tdata``, ``tuser`` and ``tlast`` hold while ``tvalid`` is 1
and ``tready`` 0.

Registers
---------

The register block is an AHB-Lite slave with 32-bit registers at word addresses
(``haddr[1:0]`` is ignored). Only 32-bit transfers (``hsize`` = 2) are supported.
A transfer is answered with zero wait states, except a write of ``hsize`` 2 to
``CONTROL`` while ``APPLY_PENDING`` is 1, and one to ``COEF_CMD`` while
``COEF_PENDING`` is 0 and any bit of ``SETS_IN_USE`` is 1. Those have one wait
state, because their outcome depends on the written data, which arrives too late in
the data phase to decide the response in the same cycle. The outcome is decided on
``APPLY_PENDING`` and ``SETS_IN_USE`` as they stand at the end of the wait state.
An ERROR response takes the usual two cycles. A transfer with ``hsize`` other than
2 gets an ERROR response and changes nothing. A read of an unmapped address, of
``CONTROL`` or of ``COEF_CMD`` returns 0, and a write to an unmapped address or to
``ID``, ``STATUS`` or ``TILE_COUNT`` is ignored, all with OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F464531
     - identification
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x00000100
     - 15:0 ``THRESHOLD`` (magnitude threshold ``T``), 17:16 ``COEF_SET``
   * - 0x008
     - ``CONTROL``
     - WO
     -
     - 0 ``APPLY``: writing 1 sends ``CONFIG`` to the core; reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - 0 ``CORE_READY``, 1 ``APPLY_PENDING``, 2 ``COEF_PENDING``, 3 ``BUSY``,
       5:4 ``ACTIVE_SET``, 6 ``ACTIVE_VALID``, 11:8 ``SETS_IN_USE``
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 ``TILE_DONE``, 1 ``DROPPED``, 2 ``COEF_DONE``
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x018
     - ``TILE_COUNT``
     - RO
     - 0
     - 15:0 tiles completed, 31:16 tiles dropped (each wraps)
   * - 0x020 to 0x03C
     - ``COEF_DATA0`` to ``COEF_DATA7``
     - RW
     - none
     - coefficient word bits ``32n + 31 : 32n``; ``COEF_DATA7`` holds bits 249:224
       in its bits 25:0
   * - 0x040
     - ``COEF_CMD``
     - WO
     -
     - 5:0 ``ADDRESS``, 8 ``WRITE`` (1 write, 0 read); writing posts a command

Bits outside the listed fields read 0 and are ignored on write.

``irq`` is 1 while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both 1.
``TILE_DONE`` is set and the completed count advances when a tile's last pixel is
written into the output FIFO, which can be before it leaves the port. ``DROPPED``
and the dropped count follow each dropped tile, and ``COEF_DONE`` each finished
coefficient command.

STATUS fields:

* ``CORE_READY``: the core is out of reset and holds a configuration bundle
  received since. The register block sends the bundle whenever this is 0.
* ``APPLY_PENDING``: a bundle is on its way to the core.
* ``COEF_PENDING``: a coefficient command is posted and not finished.
* ``BUSY``: a tile is in reception (from its descriptor to its last beat or its
  drop), in the warp or in the back end, or the output FIFO holds a beat.
* ``ACTIVE_SET``, ``ACTIVE_VALID``: the coefficient set of the tile in the back end.
* ``SETS_IN_USE``: bit ``s`` is 1 while a tile that uses set ``s`` is between its
  descriptor and leaving the filter.

``CORE_READY``, ``BUSY``, ``ACTIVE_SET``, ``ACTIVE_VALID`` and ``SETS_IN_USE`` are
synchronized levels. A change of what one of them shows, in the core or at the
ports, is seen by every read whose address phase comes 2 ``hclk`` and 3 ``clk``
cycles or more after it (7 ``clk`` cycles for ``ACTIVE_SET`` and ``ACTIVE_VALID``),
and by no read whose address phase comes before it.

Configuration
~~~~~~~~~~~~~

Writing ``CONTROL.APPLY`` copies ``CONFIG`` into a held bundle and sends it to the
core. ``APPLY_PENDING`` is 1 until the core acknowledges it. A write of
``APPLY`` = 1 while ``APPLY_PENDING`` is 1 gets an ERROR response and changes
nothing. A bundle that the register block sends again on its own (after a reset of
either side) does not show in ``APPLY_PENDING``, and an ``APPLY`` written during
one is sent after it. The held bundle changes only while its handshake is idle, so the core
never samples it half changed.

The core asks for a bundle with a level that it holds from its reset until a bundle
has arrived, and the register block sends one whenever it sees that level and no
handshake is in progress. A core reset therefore gets the bundle again, also one
shorter than an ``hclk`` period. A bundle takes effect from the ``clk`` cycle after
it arrives: a descriptor accepted on the same edge uses the previous bundle.
``CONFIG`` itself can be written at any time and changes nothing in the core until
the next ``APPLY``. The core takes ``THRESHOLD`` and ``COEF_SET`` from its copy of
the last bundle when it accepts a tile's descriptor, and the tile uses them to its
end.

Coefficient commands
~~~~~~~~~~~~~~~~~~~~

A write to ``COEF_CMD`` posts a command and is answered at once. The core performs
it in a free cycle of the coefficient memory (see the specification), then
``COEF_PENDING`` falls and ``IRQ_STATUS.COEF_DONE`` is set. A read command leaves
the word in ``COEF_DATA0`` to ``COEF_DATA7``; a read of those registers while
``COEF_PENDING`` is 1 may return old or new bits, so software reads them after
``COEF_PENDING`` falls. The following get an ERROR response and change nothing:

* a write to ``COEF_CMD`` or to ``COEF_DATA0`` to ``COEF_DATA7`` while
  ``COEF_PENDING`` is 1;
* a write command (``WRITE`` = 1) whose set (``ADDRESS[5:4]``) has its bit set in
  ``SETS_IN_USE``.

Because ``SETS_IN_USE`` is a few cycles late, a write command can pass that check
just as a tile that uses its set is accepted. The core then performs the write
before the tile enters the filter if the memory has a free cycle, and the tile uses
the new word; otherwise the write waits until the tile has left the filter. A posted
write is never performed while a tile that uses its set is in the filter, so a tile
never sees a word change during its filtering. The check covers only sets of
tiles already accepted, so a set is updated atomically only when software writes a
set that is not applied and then applies it. A write to the applied set while the
DMA streams tiles can give a tile a mix of old and new words; the ERROR response to
one of the writes tells software that this happened.

The command's address, data and write flag are held unchanged from the post until
the core acknowledges it, and a register-block reset does not clear them. The core
performs a command only while its request is still up, so a command abandoned by a
register-block reset is either performed before the core sees the request fall or
not at all, and the register block posts no new command until the core's
acknowledge of the old one has fallen.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low (core reset)
     - ``rst_n`` must stay low over at least five rising ``clk`` edges. The tiles in
       reception, warp and back end are discarded. The stream input discards to the
       next ``tuser`` after the reset. ``s_axis_tready`` and
       ``m_axis_tvalid`` fall within 3 to 5 ``clk`` edges after ``rst_n`` falls and stay 0
       until the reset has been released and the configuration bundle has arrived.
       Beats taken before ``s_axis_tready`` falls belong to a tile that the reset
       discards, and a drop that they cause may or may not be counted.
       The coefficient memory keeps its contents: no write is performed while the
       core is in reset, and a posted command stays pending and is performed after
       the core leaves reset. A beat offered on ``m_axis`` is withdrawn without a
       handshake and the tile in flight ends without ``tlast``, so the sink must be
       reset with the core (``rst_n`` is the stream's reset). The register block keeps its registers; ``CORE_READY``
       and ``BUSY`` fall, and the register block sends the configuration bundle
       again once it sees the core leave reset.
   * - ``hresetn`` low (register-block reset)
     - All registers but ``COEF_DATA0`` to ``COEF_DATA7`` return to their reset
       values and ``irq`` falls. The core
       finishes the tiles it holds with the configuration it shadowed. Events
       (tiles completed or dropped) from ``hresetn`` falling until the register
       block is out of reset are not counted, except that those of the last 2
       ``hclk`` and 3 ``clk`` cycles before it may be. Once ``hresetn`` is high
       again, the register block sends the default configuration bundle to the
       core, which uses it from the first descriptor accepted after it arrives. A
       coefficient command that was posted before the reset may or may not have
       been performed. If its request was up, ``COEF_PENDING`` can stay 1 for a few
       cycles after the reset, until the core is seen to take no more commands.
   * - both
     - As both rows, after which the core waits for the default bundle.

While ``hresetn`` is low, ``hreadyout`` is 1 and no transfer is taken (AHB masters
drive IDLE during reset). The address phase of a transfer is captured by flip-flops
that are held clear only while ``hresetn`` is low, not by the block's synchronized
reset. A transfer whose address phase comes in the first cycle after ``hresetn``
rises, or any cycle before the synchronized reset is released, is therefore held
with ``hreadyout`` at 0 in its data phase until the register block is out of reset,
and then performed as usual. No transfer is lost or answered from registers that
are still in reset.

After ``rst_n`` rises, the first input beat can be accepted only once the bundle has
arrived, which is about 5 ``hclk`` and 3 ``clk`` cycles later. A descriptor that
waits with ``tvalid`` high is accepted then, and uses the applied configuration.

Resources that requests meet on
-------------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - later-frame banks
     - stream input writes, warp reads
     - never together: a descriptor waits until the previous warp has finished
   * - flow buffer
     - stream input writes, warp reads, velocity reads
     - never together: the flow section waits until the back end has finished the
       previous tile; the warp of a tile ends before its back end starts
   * - line buffer 0
     - stream input writes, window reads
     - never together: the region section waits for the same event
   * - line buffer 1
     - warp writes, window reads
     - never together: the warp starts after the region section
   * - coefficient memory
     - filter reads, bus commands
     - the filter has priority; a command takes a free cycle, and a write to the
       set of the tile in the filter waits until that tile leaves the filter
   * - configuration
     - ``APPLY`` and a descriptor
     - a descriptor accepted before the bundle arrives uses the previous bundle,
       one accepted after it the new one
   * - ``COEF_CMD``
     - a second command while one is pending
     - ERROR, the first command stands
   * - ``IRQ_STATUS``
     - a write-one-to-clear and a new event in the same cycle
     - the event wins: the bit stays 1
   * - ``TILE_COUNT``
     - a tile completes and one is dropped in the same cycle
     - both counts advance
