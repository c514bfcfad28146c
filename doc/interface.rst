======================
Beverley-GCE interface
======================

Beverley-GCE takes 64x32-pixel blocks of 8-bit 4:2:0 luma, chroma and alpha
from four decoder streams, composes them into one rotated, mirrored and
cropped canvas, and sends RGBA8888 pixels on two output streams. Software
sets it up through AHB-Lite registers. The streams run on ``core_clk``
(1.125 GHz) and the registers on ``fabric_clk`` (400 MHz), which is
asynchronous to it. All streams follow the AXI4-Stream handshake, and the bus
follows AHB-Lite.

This document gives everything that is seen at the ports and registers. The
structure, sizes and budgets behind it are in *Beverley-GCE specification*.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - register clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``decN_tvalid`` (N = 0 to 3)
     - in
     - 1
     - ``core_clk``
     - decoder N beat valid
   * - ``decN_tready``
     - out
     - 1
     - ``core_clk``
     - decoder N beat taken
   * - ``decN_tdata``
     - in
     - 128
     - ``core_clk``
     - decoder N beat (section Decoder stream)
   * - ``decN_tuser``
     - in
     - 21
     - ``core_clk``
     - block position, constant over a block
   * - ``decN_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a block
   * - ``rgbaM_tvalid`` (M = 0, 1)
     - out
     - 1
     - ``core_clk``
     - output M beat valid
   * - ``rgbaM_tready``
     - in
     - 1
     - ``core_clk``
     - output M beat taken
   * - ``rgbaM_tdata``
     - out
     - 256
     - ``core_clk``
     - eight pixels (section Output stream)
   * - ``rgbaM_tkeep``
     - out
     - 32
     - ``core_clk``
     - byte enables, whole pixels from pixel 0
   * - ``rgbaM_tid``
     - out
     - 3
     - ``core_clk``
     - slot that produced the beat
   * - ``rgbaM_tuser``
     - out
     - 28
     - ``core_clk``
     - image and canvas position of pixel 0
   * - ``rgbaM_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of an output block
   * - ``ahb_hresetn``
     - in
     - 1
     - ``fabric_clk``
     - register reset, synchronous, active low
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - write when 1
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - transfer size
   * - ``ahb_hburst``
     - in
     - 3
     - ``fabric_clk``
     - burst type, not used
   * - ``ahb_hprot``
     - in
     - 4
     - ``fabric_clk``
     - protection, not used
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - always 1
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - always 0 (OKAY)
   * - ``irq``
     - out
     - 1
     - ``fabric_clk``
     - interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, opens every clock gate
   * - ``scan_in``
     - in
     - 10
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - chain outputs

Chain ``j`` for ``j`` from 0 to 7 runs through slot ``j``, chain 8 through
the top's core flops and chain 9 through its fabric flops. In functional
mode ``scan_en`` and ``test_mode`` are 0.

Image geometry
--------------

Source grid and canvas
~~~~~~~~~~~~~~~~~~~~~~

The source image is a grid of ``GRID_COLS`` x ``GRID_ROWS`` tiles, each
between 1 and 16. Every tile is ``TILE_W`` x ``TILE_H`` pixels, each a
multiple of 16 between 16 and 1,024. The grid is cropped to a canvas of
``W`` x ``H`` pixels that keeps its top-left corner at (0, 0). ``W`` and
``H`` are even, with (``GRID_COLS`` - 1) x ``TILE_W`` < ``W`` <=
``GRID_COLS`` x ``TILE_W``, and likewise for ``H``, so every tile column and
row holds at least one canvas pixel.

The canvas is then rotated clockwise by ``ROTATE`` x 90 degrees and, when
``MIRROR`` is set, mirrored left to right in output coordinates, after the
rotation. The output canvas is ``Wo`` x ``Ho``, which is ``W`` x ``H`` at 0
and 180 degrees and ``H`` x ``W`` at 90 and 270 degrees. Source pixel
(``xs``, ``ys``) lands on output pixel (``xo``, ``yo``):

.. list-table::
   :header-rows: 1

   * - ``ROTATE``
     - ``xo``
     - ``yo``
   * - 0
     - ``xs``
     - ``ys``
   * - 1 (90 degrees)
     - ``H - 1 - ys``
     - ``xs``
   * - 2 (180 degrees)
     - ``W - 1 - xs``
     - ``H - 1 - ys``
   * - 3 (270 degrees)
     - ``ys``
     - ``W - 1 - xs``

With ``MIRROR`` set, ``xo`` is then replaced by ``Wo - 1 - xo``.

The engine does not check these rules. With a configuration that breaks them
the output is not specified.

Blocks
~~~~~~

Each tile is cut into 64x32 source blocks. Block (``bc``, ``br``) of tile
(``tc``, ``tr``) starts at source pixel ``xs0 = tc * TILE_W + bc * 64``,
``ys0 = tr * TILE_H + br * 32``. Its valid region is the part that lies inside
both its tile and the canvas, of width
``w = min(64, TILE_W - bc * 64, W - xs0)`` and height
``h = min(32, TILE_H - br * 32, H - ys0)``. A block at a tile's right or
bottom edge can be partial, and the decoder pads it with values that are
never used. ``xs0``, ``ys0``, ``w`` and ``h`` are always even.

A block with ``xs0 >= W`` or ``ys0 >= H`` lies wholly outside the canvas.
It never opens its image. The engine accepts all its beats and drops it as
soon as its image is open or no snapshot waits to be applied, even if its
image has already closed. It is never released, sends no seam and produces no
pixels, and it counts neither as a neighbour nor toward the completion of its
image. It has no other effect. Because the block is mapped with the
configuration in force when it arrives, software must not commit a new
configuration while any decoder still delivers blocks of an earlier image.

Block grid
~~~~~~~~~~

A tile has ``BPTW = ceil(TILE_W / 64)`` block columns and
``BPTH = ceil(TILE_H / 32)`` block rows. The global source block indices are
``gc = tc * BPTW + bc`` and ``gr = tr * BPTH + br``. The canvas holds ``NC``
block columns and ``NR`` block rows:

* ``NC = (GRID_COLS - 1) * BPTW + ceil((W - (GRID_COLS - 1) * TILE_W) / 64)``
* ``NR = (GRID_ROWS - 1) * BPTH + ceil((H - (GRID_ROWS - 1) * TILE_H) / 32)``

Each block inside the canvas becomes one output block, the image of its valid
region, with origin (``xo0``, ``yo0``) and size ``wo`` x ``ho``. The size is
``w`` x ``h`` at 0 and 180 degrees and ``h`` x ``w`` at 90 and 270 degrees.
The output block grid has ``NCo`` x ``NRo`` blocks, which is ``NC`` x ``NR``
at 0 and 180 degrees and ``NR`` x ``NC`` at 90 and 270 degrees. The output
block at row ``R`` and column ``C`` comes from source block (``gc``, ``gr``):

.. list-table::
   :header-rows: 1

   * - ``ROTATE``
     - ``R``
     - ``C``
   * - 0
     - ``gr``
     - ``gc``
   * - 1 (90 degrees)
     - ``gc``
     - ``NR - 1 - gr``
   * - 2 (180 degrees)
     - ``NR - 1 - gr``
     - ``NC - 1 - gc``
   * - 3 (270 degrees)
     - ``NC - 1 - gc``
     - ``gr``

With ``MIRROR`` set, ``C`` is then replaced by ``NCo - 1 - C``. All blocks of
one output column share ``xo0`` and ``wo``, and all blocks of one output row
share ``yo0`` and ``ho``. Output block (``R``, ``C``) is produced by slot
``C mod 8``.

The grid must satisfy ``NCo`` <= 64 and ``NRo`` <= 128, and ``W`` and ``H``
are at most 4,096. The first limit comes from the neighbour-line SRAM and is
derived in *Beverley-GCE specification*, section Memories. At 90 and 270
degrees it limits the source height to 2,048 pixels when tile heights are
multiples of 32. The output canvas is at most four tiles wide, that is
``GRID_COLS`` <= 4 at 0 and 180 degrees and ``GRID_ROWS`` <= 4 at 90 and 270
degrees, because the tiles of one output row must be delivered side by side
by the four decoders (section Delivery order).

Decoder stream
--------------

Block format
~~~~~~~~~~~~

A block is 320 beats of 128 bits. ``decN_tlast`` is 1 on beat 319 and on no
other beat, and ``decN_tuser`` is the same on every beat of the block. Byte
``i`` of a beat is ``decN_tdata[8i+7:8i]``.

.. list-table::
   :header-rows: 1

   * - Beats ``k``
     - Plane
     - Row
     - Byte ``i`` holds
   * - 0 to 127
     - luma
     - ``k >> 2``
     - pixel ``x = (k & 3) * 16 + i``
   * - 128 to 255
     - alpha
     - ``(k - 128) >> 2``
     - pixel ``x = (k & 3) * 16 + i``
   * - 256 to 287
     - Cb
     - ``(k - 256) >> 1``
     - sample ``p = ((k - 256) & 1) * 16 + i``
   * - 288 to 319
     - Cr
     - ``(k - 288) >> 1``
     - sample ``p = ((k - 288) & 1) * 16 + i``

Rows and pixels are in source orientation, relative to the block's origin.
Chroma sample (``p``, ``q``) covers source luma pixels ``2p`` and ``2p + 1``
of rows ``2q`` and ``2q + 1``. A decoder without alpha sends 0xFF in every
alpha byte.

.. list-table::
   :header-rows: 1

   * - ``decN_tuser`` bits
     - Field
     - Range
   * - [20:16]
     - block row ``br`` in the tile
     - 0 to 31
   * - [15:12]
     - block column ``bc`` in the tile
     - 0 to 15
   * - [11:8]
     - tile row ``tr``
     - 0 to 15
   * - [7:4]
     - tile column ``tc``
     - 0 to 15
   * - [3:0]
     - image number
     - 0 to 15

Delivery order
~~~~~~~~~~~~~~

The decoders must keep to this order, and the engine relies on it.

* One decoder delivers the whole of a tile.
* The tiles that lie side by side in one row of the output canvas are
  delivered by different decoders, and none of these decoders waits for
  another to finish its tile before it starts its own. A block at the right
  edge of a tile is released only while the block to its right is offered
  (section Release), so a decoder that delivered both would wait for itself.
  The output canvas is therefore at most four tiles wide. Beyond this, which
  decoder takes which tile is free.
* A decoder delivers the blocks of a tile in the output raster order of that
  tile, row by row of the rotated and mirrored canvas, with blocks that lie
  outside the canvas delivered in their places.
* A decoder delivers its tiles of one image in the output raster order of the
  tiles, and all its blocks of image ``k`` before any block of image ``k + 1``.
* Image numbers run 0 to 15 and then from 0 again, and start at 0 after
  every core reset.
* A decoder delivers no block of image ``k + 16`` before image ``k`` has
  closed, because the two have the same number.
* A decoder may pause at any beat.

The raster order of a tile's blocks, in the tile's block indices, is:

.. list-table::
   :header-rows: 1

   * - ``ROTATE``
     - ``MIRROR`` = 0, outer then inner loop
     - ``MIRROR`` = 1, outer then inner loop
   * - 0
     - ``br`` rising, ``bc`` rising
     - ``br`` rising, ``bc`` falling
   * - 1 (90 degrees)
     - ``bc`` rising, ``br`` falling
     - ``bc`` rising, ``br`` rising
   * - 2 (180 degrees)
     - ``br`` falling, ``bc`` falling
     - ``br`` falling, ``bc`` rising
   * - 3 (270 degrees)
     - ``bc`` falling, ``br`` rising
     - ``bc`` falling, ``br`` falling

The order of a decoder's tiles follows the same table with ``tr`` and ``tc``
in place of ``br`` and ``bc``. Once a block is released, its beats are taken
at up to one a cycle for luma and alpha and one every two cycles for Cb and
Cr.

Output stream
-------------

Beat order
~~~~~~~~~~

Slots 0 to 3 send their pixels on ``rgba0`` and slots 4 to 7 on ``rgba1``. A
slot sends its output blocks in the order in which they were released to it.
Within an output block it walks 8x8-pixel tiles that start at the block's
origin (``xo0``, ``yo0``), in raster order over the block, and within each
tile the rows from top to bottom. Each row of a tile is one beat. Rows with
``y >= yo0 + ho`` are left out, and a beat holds only the pixels with
``x < xo0 + wo``, so a block of ``wo`` x ``ho`` pixels takes
``ceil(wo / 8) * ho`` beats.

Beats of different slots are interleaved on one output, and the order between
them is free. The beats of one slot keep the order above. A checker should
therefore identify each beat by its TID and TUSER.

Beat fields
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``rgbaM_tdata``
     - pixel ``k`` (0 to 7) at bits ``[32k+31:32k]``, pixel 0 leftmost
   * - ``rgbaM_tkeep``
     - bits ``[4n-1:0]`` set for a beat of ``n`` pixels, the rest clear
   * - ``rgbaM_tid``
     - slot number, ``C mod 8`` of the block
   * - ``rgbaM_tuser``
     - [27:26] low two bits of the image number, [25:13] ``y``, [12:0] ``x``
       of pixel 0 in the output canvas
   * - ``rgbaM_tlast``
     - 1 on the last beat of an output block

``n`` is at least 2 and always even. Bytes outside ``rgbaM_tkeep`` carry no
meaning. Pixel ``k`` of a beat sits at (``x + k``, ``y``). An image opens
only once every block of the image four numbers before it has sent its last
pixel from its slot (section Release rule, Images), and a slot sends its
blocks in release order, so the beats of one TID that carry the same low two
bits belong to one image until its last block has left. Beats of the older
image can still wait in the output registers while the newer image's beats
leave on other TIDs.

Pixel word
~~~~~~~~~~

A pixel is 32 bits: A in [31:24], B in [23:16], G in [15:8] and R in [7:0].

Pixel arithmetic
----------------

Every step is exact integer arithmetic, given here bit for bit.

Chroma upsampling
~~~~~~~~~~~~~~~~~

The four luma pixels of a source chroma sample map onto a 2x2 quad of the
output canvas, because the canvas, the tiles and the blocks start on even
coordinates. The output canvas therefore has a chroma grid ``c(I, J)`` for
each of Cb and Cr, where sample (``I``, ``J``) belongs to output pixels
``2I`` and ``2I + 1`` of rows ``2J`` and ``2J + 1``. Indices below 0 are
clamped: ``c(-1, J) = c(0, J)``, ``c(I, -1) = c(I, 0)`` and
``c(-1, -1) = c(0, 0)``.

For output pixel (``X``, ``Y``), with ``I = X >> 1`` and ``J = Y >> 1``, each
chroma plane is:

.. list-table::
   :header-rows: 1

   * - ``X``
     - ``Y``
     - Chroma value
   * - odd
     - odd
     - ``c(I, J)``
   * - even
     - odd
     - ``(c(I-1, J) + c(I, J) + 1) >> 1``
   * - odd
     - even
     - ``(c(I, J-1) + c(I, J) + 1) >> 1``
   * - even
     - even
     - ``(c(I-1, J-1) + c(I, J-1) + c(I-1, J) + c(I, J) + 2) >> 2``

A pixel thus uses its own chroma sample and those to its left, above and
above left, in output orientation. At a block seam these come from the left
block's last valid chroma column, the upper block's last valid chroma row and
the bottom right sample of the block above left. Samples outside the canvas,
such as the padding of a partial block, are never used.

Matrix
~~~~~~

The luma sample ``Y`` of the pixel and its upsampled ``Cb`` and ``Cr`` are
offset by the sign-extended 9-bit fields of ``CSC_OFFSET``:

* ``y = Y + OFF_Y``
* ``u = Cb + OFF_CB``
* ``v = Cr + OFF_CR``

For each output channel ``k`` (0 for R, 1 for G, 2 for B), with the
sign-extended 13-bit coefficients ``M[k][j]`` of ``CSC_COEF(3k + j)`` in units
of 1/1024:

* ``acc = M[k][0] * y + M[k][1] * u + M[k][2] * v + 512``
* ``out = clamp(acc >>> 10, 0, 255)``

``>>>`` is an arithmetic shift, that is, the floor of ``acc / 1024``. The sum
is formed without overflow (24 bits with sign are enough).

Blend
~~~~~

When ``CTRL.BLEND`` is 1, each matrix output ``c`` of R, G and B is blended
with the pixel's alpha sample ``a`` over the matching channel ``bg`` of
``BACKGROUND``:

* ``t = a * c + (255 - a) * bg + 128``
* ``out = (t + (t >> 8)) >> 8``

and A is 255. When ``CTRL.BLEND`` is 0, R, G and B are the matrix outputs and
A is the alpha sample of the pixel.

Release rule
------------

The rule below decides when a block's beats can pass into a slot. The first
three beats of a block are taken into the engine's input registers before its
release, so that the block can be mapped and offered. A decoder whose block
is not released then sees ``tready`` low from the fourth beat on. Outside a
core reset and the fetch after it, the three beats are taken at most 6
``core_clk`` cycles after the decoder's previous block has been taken whole,
when that block was dropped or its slot has no other block outstanding.
Otherwise that slot's chroma reads for its other blocks go ahead of the load,
and no bound is promised.

Images
~~~~~~

At most two images are open, and they are consecutive. A block of image
``k`` that lies inside the canvas opens it when all of these hold:

* ``k`` is the next image number
* image ``k - 2`` has closed
* every block of image ``k - 4`` is complete and has sent its last pixel
  from its slot, since the slots name an image by the number's low two bits
* no configuration snapshot is pending in the core

Otherwise the block waits. A block that lies wholly outside the canvas
never opens an image (section Image geometry, Blocks). The engine compares all
four bits of the image number when it decides whether an offered block belongs
to an open image, opens the next image or waits, and in the tile edge
rendezvous. An image closes when all its blocks inside the canvas are
complete.

Release
~~~~~~~

Block (``R``, ``C``) of an open image is released to slot ``s = C mod 8``,
which connects its decoder to that slot for the whole block, when all of
these hold:

* the slot has a free bank, its block input is not connected to another
  decoder, and every beat of the block before has entered the slot (its
  landing buffer is empty and its credits are home, three cycles after the
  last beat left the decoder at the earliest)
* ``R = 0`` or block (``R - 1``, ``C``) of the same image is complete
* ``C = 0`` or block (``R``, ``C - 1``) of the same image is complete
* ``C = NCo - 1`` or slot ``(s + 1) mod 8`` has a seam credit, which the
  release takes
* ``C = NCo - 1``, or block (``R``, ``C + 1``) lies in the same source tile,
  or another decoder offers block (``R``, ``C + 1``) of the same image (the
  tile edge rendezvous)

A slot has a free bank when fewer than two of the blocks released to it are
outstanding. A block is outstanding until it is complete and has sent its last
pixel, whichever comes last. Normally the block completes long before its last
pixel, but a block only a few rows high can send its last pixel first while
its seam waits on the link.

A decoder offers a block from the time the engine has taken its first beat
and mapped it, a few cycles after the beat is valid at the port in the
mapping order of section Requests that meet, until the block is released. The
block to the right of a tile edge cannot be released before the edge block is
complete, so it stays offered for as long as the edge block waits for it.
The rendezvous keeps a decoder that runs ahead from filling a seam store with
seams for rows that the decoder of the next tile reaches much later. Without
it the credits can run out for good, at any store depth, once a tile is at
least as wide as the ring of eight slots (*Beverley-GCE specification*,
section Protocol around the ring).

The grant is decided in one cycle. The loop from a slot's ``done`` pulse to
the next block valid at a slot that waited for it is at most four cycles.

Completion and credits
~~~~~~~~~~~~~~~~~~~~~~

A block is complete when its slot pulses ``done`` for it. That happens when
its load has ended and its right seam, if it has one, has been stored by the
next slot. A slot completes its blocks in release order. Each slot has
``SEAM_DEPTH`` seam credits (*Beverley-GCE specification*, section Memories).
A credit of slot ``s`` returns when a block with ``C`` other than 0 has sent
its last pixel from slot ``s``.

Order fault
~~~~~~~~~~~

A counter of ``core_clk`` cycles runs while every slot is idle and at least
one offered block of an open image waits for a neighbour that lies in its own
source tile. A slot is idle when no block released to it is outstanding
(section Release), that is every such block is complete and has sent its last
pixel. A block whose pixels have left but whose seam has not yet been stored
keeps its slot busy, since its right neighbour rightly waits for it. The
counter clears as soon as the condition is no longer true. When it reaches
``FAULT_LIMIT`` (other than 0) it sets ``STATUS.ORDER_FAULT`` once, and then
holds until it clears.
Output backpressure, a stalled decoder, a decoder that is late with a
neighbouring tile and a wait at a tile edge for the block to the right
therefore never raise the fault.

The counter can start once the waiting block is offered. While every slot is
idle and no configuration is being applied, a block is offered at most 35
``core_clk`` cycles after its first beat is valid at the port, or 11 cycles
when no block of another decoder is being mapped or waits to be mapped.
``STATUS.ORDER_FAULT`` reads 1 and ``irq`` is 1 (with ``IRQ_ENABLE[0]`` set)
at most 2 ``core_clk`` cycles and then 4 ``fabric_clk`` cycles after the
counter reaches ``FAULT_LIMIT``. This holds outside a fabric reset and the six
cycles after it, and while no earlier fault is still crossing.

Registers
---------

Register map
~~~~~~~~~~~~

The registers are 32-bit words on AHB-Lite in the fabric domain, at byte
offsets ``ahb_haddr[11:0]``. ``ahb_haddr[1:0]`` is not decoded.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x00
     - ID
     - RO
     - [31:0] 0x4743_4501
     - 0x4743_4501
   * - 0x04
     - CTRL
     - RW
     - [1:0] ROTATE, [2] MIRROR, [3] BLEND
     - 0x0000_0000
   * - 0x08
     - GRID
     - RW
     - [3:0] ``GRID_COLS`` - 1, [11:8] ``GRID_ROWS`` - 1
     - 0x0000_0000
   * - 0x0C
     - TILE
     - RW
     - [10:0] ``TILE_W``, [26:16] ``TILE_H``
     - 0x0100_0100
   * - 0x10
     - CANVAS
     - RW
     - [12:0] ``W``, [28:16] ``H``
     - 0x0100_0100
   * - 0x14
     - BACKGROUND
     - RW
     - [7:0] R, [15:8] G, [23:16] B
     - 0x0000_0000
   * - 0x18
     - CSC_OFFSET
     - RW
     - [8:0] OFF_Y, [17:9] OFF_CB, [26:18] OFF_CR
     - 0x0603_01F0 (-16, -128, -128)
   * - 0x1C + 4i
     - CSC_COEF0 to CSC_COEF8
     - RW
     - [12:0] ``M[i / 3][i mod 3]``
     - see below
   * - 0x40
     - FAULT_LIMIT
     - RW
     - [23:0] cycles, 0 disables the fault
     - 0x0001_0000
   * - 0x44
     - COMMIT
     - WO
     - [0] write 1 to commit
     - reads 0
   * - 0x48
     - STATUS
     - RO, W1C
     - [0] COMMIT_PENDING (RO), [1] ORDER_FAULT (W1C)
     - 0x0000_0000
   * - 0x4C
     - IRQ_ENABLE
     - RW
     - [0] ORDER_FAULT
     - 0x0000_0000

The coefficients reset to the BT.601 limited-range matrix:

.. list-table::
   :header-rows: 1

   * - Register
     - Coefficient
     - Reset value
     - Reads as
   * - CSC_COEF0, 3, 6
     - ``M[0][0]``, ``M[1][0]``, ``M[2][0]``
     - 1192
     - 0x0000_04A8
   * - CSC_COEF1
     - ``M[0][1]``
     - 0
     - 0x0000_0000
   * - CSC_COEF2
     - ``M[0][2]``
     - 1634
     - 0x0000_0662
   * - CSC_COEF4
     - ``M[1][1]``
     - -401
     - 0x0000_1E6F
   * - CSC_COEF5
     - ``M[1][2]``
     - -832
     - 0x0000_1CC0
   * - CSC_COEF7
     - ``M[2][1]``
     - 2066
     - 0x0000_0812
   * - CSC_COEF8
     - ``M[2][2]``
     - 0
     - 0x0000_0000

Bus behaviour
~~~~~~~~~~~~~

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and
``ahb_hready`` are 1 in its address phase. Write data is taken in the data
phase that follows. ``ahb_hreadyout`` is always 1, so there are no wait
states, and ``ahb_hresp`` is always OKAY. Only word writes (``ahb_hsize`` =
2) change a register. Writes of other sizes are ignored, and reads of every
size return the whole word. ``ahb_hburst`` and ``ahb_hprot`` have no effect.
Offsets that are not listed read 0 and ignore writes, reserved bits read 0,
and writes to RO fields are ignored.

``irq`` is ``STATUS.ORDER_FAULT`` and ``IRQ_ENABLE[0]``. Writing 1 to
``STATUS[1]`` clears the fault, and a write to IRQ_ENABLE acts at once.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

The configuration registers are CTRL, GRID, TILE, CANVAS, BACKGROUND,
CSC_OFFSET, CSC_COEF0 to CSC_COEF8 and FAULT_LIMIT. A write to one of them
changes only the fabric register. The engine goes on with the configuration it
has until the next commit is applied.

#. Software writes 1 to ``COMMIT[0]``. The register block copies every
   configuration register into a snapshot, with every write that completed
   before the COMMIT write, and sets ``STATUS.COMMIT_PENDING``.
#. The snapshot crosses into the core domain. From then on the core opens no
   new image.
#. When no image is open and every slot is idle, the core loads the snapshot
   and sends the slot words to every slot.
#. ``STATUS.COMMIT_PENDING`` clears. The next image to open uses the new
   configuration.

Software must commit before it starts the decoders of the image that uses the
new configuration. The core learns of a commit only after the crossing, so
software starts those decoders once ``COMMIT_PENDING`` reads 0. Two images in
flight therefore always share one configuration. At the rated clocks, when
``COMMIT_PENDING`` has read 0 before the COMMIT write, no image is open and
every slot is idle, a STATUS read whose address phase is 15 ``fabric_clk``
cycles or more after that of the write returns ``COMMIT_PENDING`` 0.

Resets
------

Core reset
~~~~~~~~~~

A core reset returns all core logic, the slots included, to reset. Every
block and image in flight is lost, including output blocks that have been
partly sent, and the next image number is 0. The fabric registers, STATUS
and ``irq`` are not touched.

Every ``decN_tready`` and every ``rgbaM_tvalid`` is 0 from the sixth rising
edge of ``core_clk`` after ``core_rst_n`` falls, or the seventh when the
synchronizer takes the fall one edge late, until one cycle after the core
logic leaves reset. That edge is one cycle before the core logic enters
reset, so no transfer is taken while the logic behind a port is in reset. The
internal reset follows ``core_rst_n`` through a two-stage synchronizer on both
edges. After the reset, ``decN_tready`` stays 0 until the core has fetched
the last committed snapshot from the fabric registers (the reset values if
there has been no commit since the last fabric reset) and sent it to every
slot. If the fabric side is in reset at that time, the fetch waits until it
leaves. From then on the release rule decides when each block is taken.

The decoders must start again with image 0 and a new block at beat 0, so
they are reset together with the core. A decoder reset with the core raises
``tvalid`` no earlier than the seventh rising edge of ``core_clk`` after
``core_rst_n`` falls, because a beat taken at the sixth is lost with the
reset when the synchronizer takes the fall late. The scaler sees the output
blocks that were in flight cut short.

Fabric reset
~~~~~~~~~~~~

While ``ahb_hresetn`` is low, every register, STATUS and ``irq`` return to
their reset values, and transfers on the bus are ignored. The core keeps its
configuration and its traffic goes on. An address phase at the first rising
edge of ``fabric_clk`` at which ``ahb_hresetn`` is sampled high is taken, for
a write and for a read.

In the first six ``fabric_clk`` cycles after ``ahb_hresetn`` rises the
register block takes no order fault from the core, because its reset is still
returning the core's side of the fault crossing to idle, and a fault that
reaches its limit in that time is recorded afterwards.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum time low
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
   * - ``ahb_hresetn``
     - 2 ``fabric_clk`` cycles

The reasons for each length are given in *Beverley-GCE specification*,
section Resets. Either reset can be applied alone, both can overlap in any
way, and either can be applied at any cycle of a transfer between the clocks.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as below,
or the order is free as stated.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Blocks of several decoders wait to be mapped
     - Blocks are mapped one at a time, and a block asks for its slot once it
       is mapped. The next block mapped is that of the first waiting decoder
       after the decoder mapped last, counting 0 to 3 and round. After a core
       reset the search starts at decoder 0.
   * - Two or more mapped blocks can be released to one slot in the same
       cycle
     - Round robin per slot. The grant goes to the first such decoder after
       the one last granted that slot, counting 0 to 3 and round. After a
       core reset the search starts at decoder 0.
   * - A decoder offers a block for a slot that is connected to another
       decoder
     - The block waits with ``tready`` 0 until that load has ended and the
       release rule holds.
   * - A configuration register is written while images are in flight
     - Only the fabric register changes. It takes effect at the next commit,
       which is applied at an image boundary with every slot idle.
   * - COMMIT is written while ``COMMIT_PENDING`` is 1
     - The write is ignored. Register writes made meanwhile are not in the
       pending snapshot and need another commit after ``COMMIT_PENDING``
       clears. A COMMIT write whose data phase falls in the ``fabric_clk``
       cycle in which ``COMMIT_PENDING`` clears is taken as a new commit, so
       the bit stays 1.
   * - A block of a new image is offered while a snapshot is pending
     - The image does not open until the snapshot has been applied.
   * - A block of a third image is offered while two are open
     - It waits until the older image closes and its own image is the next
       to open.
   * - An AHB write to STATUS clears ``ORDER_FAULT`` in the cycle in which
       the core's fault event sets it
     - Both are applied and the set wins, so the bit reads 1.
   * - A STATUS read whose address phase falls in the cycle in which a bit
       changes, or in the data phase of the COMMIT write
     - Either the old or the new value is returned. Every later read returns
       the new one.
   * - The Cb/Cr SRAM is read for the block in process and written for the
       block in load in the same cycle
     - The read goes first and the write waits. This is seen only as a slower
       chroma load, that is, as decoder backpressure.
   * - Left seams reach a slot in another order than the slot uses them
     - Each seam is stored by its tag (low two bits of the image number,
       row, column of the consumer) and read by that tag, so the arrival
       order is free. The seam credits keep a free entry for every seam in
       flight.
   * - Two open images use one column of the neighbour-line SRAM
     - The images have different parity and use different entries. A block
       reads its entry before it overwrites it.
   * - Several slots offer beats to one output
     - The order between slots is free. Each slot's own beats keep their
       order.
   * - The core is reset during a snapshot transfer, or while a snapshot is
       pending
     - The core drops it. The fetch after the reset brings the last committed
       snapshot, which is the pending one, and ``COMMIT_PENDING`` clears when
       it has been applied.
   * - The fabric is reset during a snapshot transfer
     - Either the core applies the snapshot that was committed or the transfer
       is abandoned and the core keeps its configuration. ``COMMIT_PENDING``
       reads 0 after the reset in both cases.
   * - An order fault reaches its limit while the fabric is in reset, or
       while its event crosses when the core is reset
     - The fault may be recorded or lost.

Slot partition
--------------

These notes describe the ports of ``gce_slot`` and the seam link between
slots, for the top's integration of the eight copies. Every slot port is
registered inside the slot, with no path from an input port to an output
port. The pins and budgets are in *Beverley-GCE specification*, sections
Floorplan and Budgets.

Slot ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset tree
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs
   * - ``blk_tvalid``, ``blk_tlast``
     - in
     - 1
     - decoder beats, in the block format of section Decoder stream
   * - ``blk_tready``
     - out
     - 1
     - one luma or alpha beat a cycle, one chroma beat every two cycles
   * - ``blk_tdata``
     - in
     - 128
     - decoder beat
   * - ``blk_tuser``
     - in
     - 59
     - block descriptor, constant over the block
   * - ``pix_tvalid``
     - out
     - 1
     - pixel transfer valid
   * - ``pix_tready``
     - in
     - 1
     - pixel transfer taken
   * - ``pix_tdata``
     - out
     - 32 x ``LANES``
     - lane ``l`` at ``[32l+31:32l]``, lane 0 leftmost
   * - ``pix_tuser``
     - out
     - 29
     - [28] last transfer of a tile row, [27:26] low two bits of the image
       number, [25:13] ``y``, [12:0] ``x`` of lane 0
   * - ``pix_tlast``
     - out
     - 1
     - last transfer of the block
   * - ``done``
     - out
     - 1
     - one-cycle pulse per completed block, in release order
   * - ``cfg_valid``
     - in
     - 1
     - configuration write
   * - ``cfg_addr``
     - in
     - 4
     - slot configuration word
   * - ``cfg_data``
     - in
     - 32
     - configuration data
   * - ``seam_in_valid``, ``seam_in_data``
     - in
     - 1, 32
     - seam words from slot ``s - 1``
   * - ``seam_in_ready``
     - out
     - 1
     - seam word taken
   * - ``seam_out_valid``, ``seam_out_data``
     - out
     - 1, 32
     - seam words to slot ``s + 1``
   * - ``seam_out_ready``
     - in
     - 1
     - seam word taken

The slot has no index of its own. Everything that differs between the
locations travels in ``blk_tuser``, so the eight copies are identical. A slot
sees only the low two bits of the image number. Its seam tags name an image
by those two bits and its neighbour-line entries by the lowest. This is safe
because only blocks of the two open images, which are consecutive, are
released, and an image opens only once no slot holds a block of the image
four numbers before it (section Release rule, Images).

Block descriptor
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``blk_tuser`` bits
     - Field
   * - [58]
     - ``last_row``, ``R = NRo - 1``
   * - [57]
     - ``last_col``, ``C = NCo - 1``
   * - [56]
     - ``first_row``, ``R = 0``
   * - [55]
     - ``first_col``, ``C = 0``
   * - [54:48]
     - ``ho``, 2 to 64, even
   * - [47:41]
     - ``wo``, 2 to 64, even
   * - [40:28]
     - ``yo0``
   * - [27:15]
     - ``xo0``
   * - [14:9]
     - ``C``
   * - [8:2]
     - ``R``
   * - [1:0]
     - low two bits of the image number

The valid source size follows from ``wo``, ``ho`` and ``ROTATE``. The slot
walks the output block in local coordinates (``u``, ``v``), with ``u`` below
``wo`` and ``v`` below ``ho``, and reads source pixel (``bx``, ``by``) of the
block. With ``MIRROR`` set, ``u`` is first replaced by ``wo - 1 - u``.

.. list-table::
   :header-rows: 1

   * - ``ROTATE``
     - ``bx``
     - ``by``
   * - 0
     - ``u``
     - ``v``
   * - 1 (90 degrees)
     - ``v``
     - ``h - 1 - u``
   * - 2 (180 degrees)
     - ``w - 1 - u``
     - ``h - 1 - v``
   * - 3 (270 degrees)
     - ``w - 1 - v``
     - ``u``

The slot sends its pixels in the order of section Output stream, ``LANES``
pixels a transfer. Every tile row has an even number of pixels, so every
transfer is full at ``LANES`` = 2. The gather packs one tile row into one
output beat and copies ``pix_tlast`` to TLAST.

Configuration bus
~~~~~~~~~~~~~~~~~

Each cycle with ``cfg_valid`` set writes ``cfg_data`` into slot word
``cfg_addr``. Word 0 is CTRL, 1 BACKGROUND, 2 CSC_OFFSET and 3 to 11
CSC_COEF0 to CSC_COEF8, in the layout of the registers. The top sends all
twelve words to every slot after each applied snapshot, only while every slot
is idle, and after every core reset before any decoder ``tready`` rises.

Seam link
~~~~~~~~~

A block that is not on the last output column sends its right seam to the
next slot while it loads. A seam is 17 words:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - header naming the consuming block: [31:15] zero, [14:9] its column
       (the producer's ``C + 1``), [8:2] its row ``R``, [1:0] low two bits
       of the image number
   * - 1 to 8
     - Cb samples ``k`` = 0 to 31 of the producer's last valid chroma column,
       top to bottom in output orientation, sample ``k`` in byte ``k mod 4``
       of word ``1 + k / 4``
   * - 9 to 16
     - Cr samples in the same layout, from word 9

Bytes for ``k >= ho / 2`` are zero. The receiving slot stores the seam in a
free entry of its seam store, tagged by the header, reads it when it
processes the consuming block and frees the entry when that block has sent its
last pixel. ``seam_in_ready`` is 0 only while no entry is free, which the
seam credits prevent. The hop from one slot's ``seam_out`` ports through the
top to the next slot's ``seam_in`` ports takes at most four cycles. The ring
includes the hop from slot 7 to slot 0.

Upper seams
~~~~~~~~~~~

A block that is not on the last output row writes its last valid chroma row
(``wo / 2`` samples each of Cb and Cr) into the entry ``{image[0], C[5:3]}``
of the neighbour-line SRAM, at addresses ``{image[0], C[5:3], word[2:0]}``.
The entry is eight 64-bit words, words 0 to 3 for Cb and 4 to 7 for Cr,
sample ``k`` in byte ``k mod 8`` of word ``k / 8`` of its plane. With it goes
the corner sample for the block below, which is the last sample of the
block's own left seam or, when ``first_col`` is set, the first sample of the
row it writes. A block that is not on the first row reads
the same entry before it overwrites it.

Known limits
------------

* The order fault covers a wait inside one tile. A circular wait between
  tiles of different decoders, which only a decoder that breaks the delivery
  order can cause, is not detected, and only a core reset ends it.
* The engine does not check the geometry rules or the block format. A
  configuration or a block that breaks them gives output that is not
  specified.
* A commit waits until every slot is idle, so images with different
  configurations do not overlap and the throughput falls between them.
* The output block grid is at most 64 columns by 128 rows (section Image
  geometry).
* A core reset loses every image in flight. The decoders and the scaler must
  be reset or restarted with it.
