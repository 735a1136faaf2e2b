Apricot-TNR interface
=====================

The block has an AXI4 manager port to the memory fabric, a start and done
handshake with the scan sequencer, a node on the chip's register ring, and
scan ports. This page gives what is seen at each of them, enough to verify
the block from its ports. The arithmetic and image formats are in the
specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - core_clk
     - in
     - 1
     -
     - core clock, 84 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 25 MHz
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - seq_start
     - in
     - 1
     - core_clk
     - frame request from the scan sequencer
   * - seq_done
     - out
     - 1
     - core_clk
     - frame finished
   * - ring_in_valid, ring_in_data
     - in
     - 1, 8
     - ring_clk
     - register ring input
   * - ring_out_valid, ring_out_data
     - out
     - 1, 8
     - ring_clk
     - register ring output
   * - m_axi_ar*: arid, araddr, arlen, arvalid, arready
     - out (arready in)
     - 4, 32, 8, 1, 1
     - core_clk
     - read address
   * - m_axi_r*: rid, rdata, rresp, rlast, rvalid, rready
     - in (rready out)
     - 4, 128, 2, 1, 1, 1
     - core_clk
     - read data
   * - m_axi_aw*: awid, awaddr, awlen, awvalid, awready
     - out (awready in)
     - 4, 32, 8, 1, 1
     - core_clk
     - write address
   * - m_axi_w*: wdata, wlast, wvalid, wready
     - out (wready in)
     - 128, 1, 1, 1
     - core_clk
     - write data
   * - m_axi_b*: bid, bresp, bvalid, bready
     - in (bready out)
     - 4, 2, 1, 1
     - core_clk
     - write response
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - core_clk (chains 0-6), ring_clk (chain 7)
     - scan chains
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - test_mode
     - in
     - 1
     - static
     - holds resets and SRAM selects inactive

The AXI4 signals that the block does not drive take their default values at
the fabric port: every transfer is 16 bytes wide (AxSIZE 4), incrementing
(AxBURST INCR), with all write strobes set. Addresses are 16-byte aligned, so
``araddr[3:0]`` and ``awaddr[3:0]`` are always zero, and no burst is longer
than 16 beats.

Frame handshake
---------------

The handshake is four-phase: the sequencer raises ``seq_start``, the block
runs one frame and raises ``seq_done`` once every write of the frame has had
its response, the sequencer lowers ``seq_start``, and the block lowers
``seq_done`` within two core_clk cycles. A frame starts on the first cycle in which ``seq_start`` is
seen high after it was seen low, so after a core reset the block waits for
``seq_start`` low before it accepts a start. The sequencer must lower
``seq_start`` while ``core_rst_n`` is low. The block samples ``seq_start``
during the reset as well, so a sequencer that lowers it there may raise it
again in the first cycle after the reset ends; one that holds it high
through the reset gets no frame until it lowers and raises it. A low seen
at any core_clk edge of the core reset counts, whether or not
``ring_rst_n`` is low at the same time. A rise of ``seq_start`` while a
frame runs, or before ``seq_done`` has fallen, is not a request.

The block has no record of ``seq_start`` at power-up until it sees it low
in the reset. A sequencer that breaks the rule above and holds
``seq_start`` high through the whole power-up reset may therefore get a
frame without lowering it first, or may not.

At the start of a frame the core takes the committed register set (see
below). If no commit has been made since the last ring reset, the frame
waits until one is made.

AXI streams
-----------

Reads carry four streams, told apart by ``arid``. Bursts of one ID complete
in the order issued; the fabric may return bursts of different IDs in any
order and may interleave their beats. ``rready`` comes from a flop and may be
low in any cycle. It is raised for a beat only when the window banks have a
free write slot, so every beat of window data is written to its bank within
four cycles of its transfer.

.. list-table:: Read bursts, for tile t = (tx, ty)
   :header-rows: 1

   * - stream
     - arid
     - burst
     - address
   * - window strip t
     - 0
     - 16 beats
     - ``PRIOR_BASE + 512 u + 256 h`` for each in-frame tile u of (tx, ty-1),
       (tx, ty), (tx, ty+1) in that order, h = 0, 1
   * - early fetch of tile t
     - 1
     - 16 beats
     - ``CUR_BASE + 512 t + 256 h``, h = 0, 1
   * - current tile t into u_ctile
     - 2
     - 4 beats
     - ``CUR_BASE + 512 t + 64 k``, k = 0 to 7 (column pairs)
   * - decimated strip t
     - 3
     - 2 beats
     - ``DPRIOR_BASE + 4096 tx + 32 v`` for each in-frame v of ty-1, ty, ty+1

Writes carry three streams. For each tile, in tile order, the block writes
the clean records, the output pixels and the decimated clean tile. An AW is
issued only when all beats of its burst are staged, and W beats follow AW
order. After a burst's AW and the previous beat, ``wvalid`` is low in at
most 8 cycles before the burst's first beat and in at most 4 between its
beats, because the block reads the staging buffer one 32-bit word a cycle.

.. list-table:: Write bursts, for tile t = (tx, ty)
   :header-rows: 1

   * - stream
     - awid
     - burst
     - address
   * - clean records
     - 0
     - 16 beats
     - ``CLEAN_BASE + 512 t + 256 h``, h = 0, 1
   * - output pixels
     - 1
     - 16 beats
     - ``OUT_BASE + 512 t + 256 h``, h = 0, 1
   * - decimated clean tile
     - 2
     - 2 beats
     - ``DCLEAN_BASE + 4096 tx + 32 ty``

Every burst lies inside one tile (or one decimated tile), so none crosses a
4 KB boundary, and no address leaves the six frame buffers.

A response other than OKAY (``rresp`` or ``bresp`` bit 1 set) sets the
error flag of its channel and, for the first error of the frame, records its
ID. The read data is used as returned, and the frame completes. The flags
reach the ``STATUS`` register at the end of the frame.

Register ring
-------------

The ring carries byte frames on ``ring_in_valid`` and ``ring_in_data``. A
frame is one unbroken run of exactly six cycles with ``ring_in_valid`` high,
and at least one idle cycle separates frames.

.. list-table:: Ring frame
   :header-rows: 1

   * - byte
     - bits
     - contents
   * - 0
     - 7
     - done: set by the node that executed the frame
   * - 0
     - 6:0
     - hop count
   * - 1
     - 7
     - 1 write, 0 read
   * - 1
     - 6:0
     - register address
   * - 2 to 5
     -
     - data, most significant byte first

Each node receives a whole frame and acts on it after the idle cycle that
ends it:

* a frame whose length is not six bytes is dropped;
* a frame with done set is passed on unchanged;
* a frame with done clear and a hop count above zero is passed on with the
  hop count less one;
* a frame with done clear and hop count zero is executed and passed on with
  done set. A write stores the data into the register (an unmapped or
  read-only address ignores it); a read replaces the data bytes with the
  register's value (zero for an unmapped address).

A node sends each frame on ``ring_out_valid`` and ``ring_out_data`` as six
consecutive bytes followed by at least one idle cycle, and keeps up with
frames that arrive with one idle cycle between them. A node starts sending
a frame at most three ring_clk cycles after the idle cycle that ends it. A
node leaving ring reset ignores its input for four ring_clk cycles after
``ring_rst_n`` rises, and then until it has seen one idle cycle, so it never
takes the tail of a passing frame as a new one.

Registers
---------

Registers are 32 bits. Writes go to the pending set; a write to ``COMMIT``
copies the whole pending set, the grain table included, into the committed
set, which the core copies at each frame start. Reads return the pending
set.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
     - meaning
   * - 0x00
     - ID
     - 31:0
     - 0x41544E52
     - read
     - block identifier
   * - 0x01
     - CONTROL
     - 0: NO_PRIOR; 6:4: MATCH_SHIFT; others read 0
     - 0x00000021
     - read, write
     - first-frame mode; tile match level shift
   * - 0x02
     - FRAME
     - 7:0: TILES_X (1 to 128); 23:16: TILES_Y (1 to 98); others read 0
     - 0x00620080
     - read, write
     - frame size in tiles
   * - 0x03 to 0x08
     - CUR_BASE, PRIOR_BASE, CLEAN_BASE, OUT_BASE, DPRIOR_BASE, DCLEAN_BASE
     - 31:12: base; 11:0 read 0
     - 0
     - read, write
     - frame buffer bases, 4 KB aligned
   * - 0x09
     - GRAIN
     - 7:0: GRAIN_SCALE; 13:8: reserved, read 0; others read 0
     - 0x00000040
     - read, write
     - re-injected grain, 64 for unity
   * - 0x0A
     - COMMIT
     - 0: COMMITTED
     - 0
     - read, write
     - a write commits the pending set; COMMITTED is 1 once a commit has
       been made since the ring reset
   * - 0x0B
     - STATUS
     - 0: RD_ERR; 1: WR_ERR; 7:4: ERR_ID; 15:8: FRAMES
     - 0
     - read
     - errors of the last finished frame, the ID of its first error
       response (0 when the frame had none), frames finished from the core
       reset to that frame's end (modulo 256). A core reset leaves STATUS
       unchanged until the next frame ends, which shows FRAMES 1.
   * - 0x40 to 0x7F
     - GRAIN_TABLE[0..63]
     - 7:0: change threshold for density index ``c >> 6``
     - 0x00000008
     - read, write
     - grain table

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write during a frame
     - goes to the pending set; the running frame keeps its copy
   * - COMMIT during a frame
     - updates the committed set; the running frame keeps its copy, and the
       next frame start takes the new set
   * - COMMIT while the core is taking its copy
     - takes effect after the copy, which gets the set from before the
       commit
   * - grain table write while the blend reads the table
     - no conflict: the blend reads the core copy, which changes only at a
       frame start
   * - two writes that must land together (for example swapped bases)
     - both take effect at the next commit, so a frame never sees one
       without the other
   * - read responses of different IDs
     - the order is free
   * - error response
     - flag and first ID recorded; data used; the frame completes
   * - seq_start raised before a commit since ring reset
     - the frame waits for the commit
   * - STATUS read as a frame ends
     - a read whose frame ends four or more ring_clk cycles after
       ``seq_done`` rises returns the finished frame's status; an earlier
       one may return the previous frame's

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while low
     - after release
   * - core_rst_n alone
     - 4 core_clk cycles
     - every AXI valid and ready output is low, ``seq_done`` is low, the
       frame in progress is abandoned; the ring and all registers keep
       working
     - the block waits for ``seq_start`` low before it accepts a start;
       STATUS is unchanged until the next frame ends, which shows FRAMES 1
   * - ring_rst_n alone
     - 4 ring_clk cycles
     - ``ring_out_valid`` is low, input is ignored, registers return to
       their reset values and COMMITTED is cleared; a frame in progress
       completes with its copied settings
     - input is ignored for four ring_clk cycles after ``ring_rst_n``
       rises, and then until an idle cycle is seen; a frame start waits
       for a commit
   * - both
     - as above for each
     - as above
     - as above

The fabric port of the block shares ``core_rst_n``, so transfers in flight
at a core reset are abandoned on both sides. In test mode both resets are
held inactive.
