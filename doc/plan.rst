Apricot-TNR specification
=========================

Apricot-TNR removes film grain from one color plane of a 2048x1556 film scan
at 24 frames/s. For every 16x16 tile of the current frame it finds a motion
vector against the previous clean frame, blends each current pixel with its
motion-compensated prior pixel in a per-pixel Kalman-style filter, and adds a
scaled part of the removed grain back. The chip carries three copies, one per
color plane. The block is built in sky130 (sky130_fd_sc_hd cells and the
sky130 1RW+1R SRAM macros) for a core clock of 84 MHz (11.9 ns).

This document is the specification. Ports, registers and protocols are in
the interface description (doc/interface.rst). The reference model in
``model/`` follows this document bit for bit.

Frame and tile arithmetic
-------------------------

Pixels are 12 bits. A frame is ``TILES_X`` by ``TILES_Y`` tiles of 16x16
pixels, both set by register. The full film frame is 128 by 98 tiles (1556
rows padded to 1568 by the scan sequencer), or 12,544 tiles. Tiles are
numbered in raster order, ``t = ty * TILES_X + tx``.

The block finishes one tile every 256 core cycles in steady state. A full
frame then needs 12,544 x 256 = 3,211,264 cycles, plus four periods to fill
and drain the tile pipeline, which is 38.2 ms at 11.9 ns, or 26.2 frames/s.
The 24 frames/s target allows 41.7 ms, so 8.3% of the frame time is left for
memory stalls. From the cycle in which ``seq_start`` is seen high to
``seq_done``, a frame of ``N`` tiles takes ``N + 4`` periods and at most 64
core cycles more, at a read latency of up to 48 cycles and with write
responses within 16 cycles.

Every image in memory is tiled. The 256 pixels of a tile take 256 16-bit
slots (512 bytes, 32 beats of 128 bits) and tiles follow in raster order, so
tile ``t`` of a frame starts at ``BASE + 512 t``.

.. list-table:: Images in memory
   :header-rows: 1

   * - image
     - register
     - slot contents
     - order inside a tile
     - byte offset of pixel (x, y) in its tile
   * - current frame
     - ``CUR_BASE``
     - pixel in bits 11:0, bits 15:12 ignored
     - column order (a beat is eight vertically adjacent pixels)
     - ``32 x + 2 y``
   * - prior clean frame
     - ``PRIOR_BASE``
     - clean pixel in bits 11:0, variance state in 15:12
     - raster order (a beat is eight pixels of one row)
     - ``32 y + 2 x``
   * - new clean frame
     - ``CLEAN_BASE``
     - as the prior clean frame
     - raster order
     - ``32 y + 2 x``
   * - output frame
     - ``OUT_BASE``
     - output pixel in bits 11:0, bits 15:12 zero
     - raster order
     - ``32 y + 2 x``
   * - prior decimated frame
     - ``DPRIOR_BASE``
     - decimated pixel in bits 11:0, bits 15:12 zero
     - raster order, 4x4 slots (32 bytes, two beats)
     - ``8 j + 2 i`` for decimated pixel (i, j)
   * - new decimated frame
     - ``DCLEAN_BASE``
     - as the prior decimated frame
     - raster order, 4x4 slots
     - ``8 j + 2 i``

Decimated frames are stored tile column by tile column with a column pitch of
128 decimated tiles (4 KB): decimated tile (tx, ty) starts at
``BASE + 4096 tx + 32 ty``. Every base is 4 KB aligned (its low 12 bits read
as zero), so no burst crosses a 4 KB boundary. The current, clean and output
frames of the full film frame take 6.1 MB each.

The new clean and decimated frames of one run become the prior frames of the
next, so the host swaps ``PRIOR_BASE`` with ``CLEAN_BASE`` and
``DPRIOR_BASE`` with ``DCLEAN_BASE`` between frames. A run never writes a
buffer that it reads.

Arithmetic
----------

All quantities are unsigned unless marked signed. ``clamp(v)`` limits ``v``
to 0..4095. ``>>>`` is an arithmetic shift of a signed value (rounds toward
minus infinity).

Decimation
~~~~~~~~~~

A decimated pixel is the rounded mean of a 4x4 block:
``D(i, j) = (S + 8) >> 4``, where ``S`` is the 16-bit sum of the 16 pixels
of block (i, j). The input decimator applies it to the current tile, the
output decimator to the clean tile.

Coarse search
~~~~~~~~~~~~~

The coarse search compares the 4x4 decimated current tile ``Dc`` with the
prior decimated frame ``Dp`` at 81 candidates ``(u, v)``, each of ``u`` and
``v`` from -4 to 4 decimated pixels:

``SADc(u, v) = sum over i, j of |Dc(i, j) - Dp(4 tx + i + u, 4 ty + j + v)|``

A candidate is masked when its 4x4 block leaves the decimated frame, that is
unless ``0 <= 4 tx + u <= 4 TILES_X - 4`` and ``0 <= 4 ty + v <= 4 TILES_Y -
4``. The zero candidate is never masked. The winner has the least SAD; a tie
goes to the candidate with the least ``|u| + |v|``, then to the first in scan
order (``v`` ascending, then ``u`` ascending). The coarse vector is
``(cx, cy) = (4 u, 4 v)`` full-resolution pixels.

Refinement
~~~~~~~~~~

The refinement compares the current tile ``C`` with the prior clean frame
``P`` (its 12-bit clean pixels) at ``5 x REFINE_ROWS`` candidates
``(dx, dy) = (cx + a, cy + b)`` with ``a`` from -2 to 2 and ``b`` from
``-(REFINE_ROWS div 2)`` to ``REFINE_ROWS - 1 - (REFINE_ROWS div 2)``.
``REFINE_ROWS`` is a parameter from 4 to 7. It is 5 in this design (25
lanes), so ``b`` also runs from -2 to 2. The first synthesis gave 50,301
cells with 5 rows and 48,680 with 4. Four rows would come nearer the
planned size, but their window (``b`` from -2 to 1) is lopsided: a tile
moved down by two rows has a coarse SAD that ties between 0 and 4, the tie
goes to 0, and the refinement then cannot reach +2. Five rows cover two
rows either side of every coarse vector, so the design keeps them.

``SAD(dx, dy) = sum over x, y of |C(x, y) - P(16 tx + x + dx, 16 ty + y + dy)|``

which fits 20 bits. A candidate is masked when ``|dx| > 16``, ``|dy| > 16``,
or its 16x16 block leaves the frame (``0 <= 16 tx + dx <= 16 TILES_X - 16``
and the same for y). The coarse vector itself is never masked, so at least
one candidate survives. The winner has the least SAD; a tie goes to the least
``|a| + |b|``, then to the first in scan order (``b`` ascending, then ``a``
ascending). Its vector ``(vx, vy)`` and SAD ``best_sad`` go to the blend.

Blend
~~~~~

For each pixel (x, y) of tile t the blend reads the current pixel ``c`` and
the prior record at ``(16 tx + x + vx, 16 ty + y + vy)``: clean pixel ``p``
and variance state ``s`` (0 to 15). The grain table ``G`` has 64 entries of
8 bits; entry ``G[c >> 6]`` is the difference, in pixel steps, beyond which
the blend takes a pixel of density ``c`` as changed; for grain of standard
deviation σ at that density it is about 2σ. ``MATCH_SHIFT`` is set so that
the mean absolute difference of a still tile, shifted right by it, is at
most 1.

#. Tile match level: ``m = min(3, (best_sad >> 8) >> MATCH_SHIFT)``, where
   ``best_sad >> 8`` is the mean absolute difference of the tile and
   ``MATCH_SHIFT`` (0 to 7) is a register field. The state cap is
   ``cap = 15 >> m`` (15, 7, 3 or 1).
#. Pixel difference: ``e = c - p`` (signed, 13 bits), ``g = G[c >> 6]``.
#. Effective state: ``s1 = 0`` if ``|e| > 2 g``; ``s1 = s >> 1`` if
   ``g < |e| <= 2 g``; else ``s1 = s``. Then ``s2 = min(s1, cap)``. When the
   ``NO_PRIOR`` setting is 1, ``s2 = 0``.
#. Gain: ``k = K[s2]`` with
   ``K = 16, 8, 5, 4, 3, 3, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1`` for
   ``s2 = 0 .. 15`` (about ``16 / (s2 + 1)``).
#. Clean pixel: ``q = clamp(p + ((e k + 8) >>> 4))``, with ``e k`` signed.
   For ``k = 16`` this gives ``q = c`` exactly.
#. New variance state: ``s' = min(15, s2 + 1)``.

The clean record ``{s', q}`` is written to the new clean frame. With
``NO_PRIOR`` set, ``q = c`` and ``s' = 1`` for every pixel, and prior data
has no effect on any image (the prior buffers are still read, so they must
lie at readable addresses).

Grain
~~~~~

The removed grain is ``r = c - q`` (signed, 13 bits). The re-injected grain
is ``n = (r * GRAIN_SCALE + 32) >>> 6``, with ``GRAIN_SCALE`` an 8-bit
register field (64 is unity, 255 almost four times). The output pixel is
``o = clamp(q + n)``. The output decimator works on ``q``, not on ``o``.

Six reserved bits beside ``GRAIN_SCALE`` read as zero in this revision.
A later revision uses them for a grain limit ``L``: ``n`` is then clamped to
``-8 L .. 8 L`` pixel steps, and ``L = 0``, the reset value and the value
that software of this revision writes, means no limit.

Motion vectors and the first frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After power-up no prior frame exists. The host runs the first frame with
``NO_PRIOR`` set, which makes the clean frame equal to the current frame with
every variance state at 1, and the decimated clean frame its 4x4 means. The
next frame can then use both as its priors.

Tile pipeline
-------------

Five stages run side by side, each on another tile, in periods of 256
cycles. A phase counter (0 to 255) gives the cycle in the period. The period
in which the blend works on tile ``b`` is called period ``b``; a frame of
``N`` tiles runs periods -3 to ``N``, so ``N + 4`` periods.

.. list-table:: Work in period b
   :header-rows: 1

   * - stage
     - tile
     - work
     - phases
   * - D
     - b + 3
     - early fetch of the current tile (32 beats, column order) through the
       input decimator into decimator register set ``(b+3) mod 2``
     - any
   * - C
     - b + 2
     - coarse search against u_dwin, vector ready by phase 230; load of the
       current tile into u_ctile half ``b mod 2``, trailing the blend;
       decimated strip ``b + 4`` into u_dwin
     - 0 to 230; load any
   * - R
     - b + 1
     - refinement scan of 256 pixels, one a cycle; first window of tile
       ``b + 2`` preloaded into the shadow set
     - scan 0 to 255, preload from 240
   * - B
     - b
     - blend and grain, one pixel a cycle, in 2x4 blocks
     - 16 to 271 (ends at phase 15 of period b + 1)
   * - W
     - b - 1
     - drain of output staging half ``(b-1) mod 2`` and of the decimated
       clean tile
     - from phase 8, about 256 cycles
   * - window
     - strip b + 3
     - up to 96 beats into window slot ``(b+3) mod 5``
     - from phase 16, complete by 240

Stage offsets
~~~~~~~~~~~~~

The refinement scans pixel ``i`` of tile ``b + 1`` at phase ``i``, so its
lane sums are complete a few cycles after the end of period ``b``. The
minimum tree delivers the vector and SAD by phase 12 of period ``b + 1``, and
the blend of that tile starts at phase 16. The blend therefore ends 16 cycles
into the next period, and every buffer that it reads is released by its last
read, not by the period boundary. The drain follows the blend by about one
period and starts at phase 8, which is after the blend's last write to the
first rows of each stream.

Stall
~~~~~

A stall holds every stage: the phase counter and every scheduled unit keep
their state, and SRAM read wrappers repeat their last read and keep their
data, so the pipeline resumes where it stopped. The AXI engines, the landing
buffers, the window write path and the drain keep working during a stall.
The pipeline stalls while any of these holds:

* at phase 255, the early fetch of tile ``b + 3`` or the decimated strip
  ``b + 4`` is not complete, or, in the last period, a tile is not yet
  drained or a write response is outstanding;
* at phase 15, the output decimator set of tile ``b`` still holds the
  decimated tile ``b - 2``, which the write engine has not yet taken;
* at phase 240, window strip ``b + 3`` is not complete;
* at phase ``32 k`` (k = 0 to 7), column pair ``k`` of tile ``b + 1`` is not
  yet in u_ctile;
* at the start of a blend block, a staging region that the block writes has
  not been drained.

The drain of tile ``b - 1`` takes the whole of period ``b`` and a few cycles
of the next, because it starts once the first rows of the tile are complete.
It is therefore not checked at the period boundary. The staging regions and
the output decimator sets are checked where they are reused instead, so a
long write stall holds the pipeline at the next blend that needs its
space.

Rows of tiles
~~~~~~~~~~~~~

A window strip ``k`` is the column of up to three prior clean tiles centered
on tile ``k``: tiles ``(tx, ty - 1)``, ``(tx, ty)`` and ``(tx, ty + 1)`` of
tile ``k = ty * TILES_X + tx``, where tiles outside the frame are not
fetched. Strip ``k`` is loaded in period ``k - 3`` into slot ``k mod 5``.
The refinement and blend of tile ``t`` read strips ``t - 1``, ``t`` and
``t + 1`` when those lie in the same tile row. Because strip numbers follow
tile numbers, the loader runs one strip ahead across the end of a tile row:
at the last tile of a row it loads the first strip of the next row, and the
row change needs no second strip in one period. Decimated strips follow the
same rule with four slots (``k mod 4``), and decimated strip ``k`` is loaded
in period ``k - 4``. Period -3 loads decimated strips 0 and 1, since strip 0
has no period -4.

Memories
--------

All seven are sky130 1RW+1R macros behind the wrapper ``tnr_sram_1rw1r``.
Port 0 reads or writes, port 1 reads. Read data appears after the falling
edge that follows the clock edge which takes the address, and the wrapper
registers it at the next rising edge, so read data is at the wrapper's output
two cycles after the address leaves its flop. In test mode every chip select
is held inactive.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents and word layout
     - port 0
     - port 1
   * - u_bank0 .. u_bank3
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - five strip slots of 96 words; a word holds the records of pixels
       (2c, yy) and (2c+1, yy) of a strip (bits 15:0 the even pixel); bank
       ``(c + yy) mod 4``, address ``96 slot + 2 yy + (c >> 2)``, with
       ``yy`` from 0 to 47 the row in the strip and ``c`` from 0 to 7
     - AXI beat writes (one word in each bank), blend reads, preload reads
     - refinement reads
   * - u_dwin
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - four decimated strip slots of 32 words; word ``32 slot + 8 row + 2 j
       + (i >> 1)`` holds decimated pixels (i, j) and (i+1, j) of tile row
       ``row`` (0 to 2) of the strip
     - landing buffer writes
     - coarse search reads
   * - u_ctile
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - two halves of 128 words; word ``128 half + 8 x + (y >> 1)`` holds
       pixels (x, y) and (x, y+1) for even y (bits 15:0 the even row)
     - landing buffer writes
     - refinement reads on even phases, blend reads on odd phases
   * - u_ostage
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - eight regions of 64 words (16 beats); tile ``b`` uses regions
       ``4 (b mod 2)`` + 0: clean rows 0-7, 1: clean rows 8-15,
       2: output rows 0-7, 3: output rows 8-15; word ``8 y' + (x >> 1)``
       of a region holds pixels (x, y) and (x+1, y) for even x, with
       ``y' = y mod 8``
     - blend writes
     - drain reads

The four banks together deliver eight horizontally adjacent records of one
row in one cycle, because four consecutive words of a row lie in four
different banks. An AXI beat of window data is one word for each bank.

Refinement
~~~~~~~~~~

The lanes form a window five pixels wide and ``REFINE_ROWS`` tall around the
coarse vector; lane (a, b) holds the reference pixel for candidate
``(cx + a, cy + b)``. The current pixel is broadcast to all lanes, and each
lane adds ``|C - ref|`` to its 20-bit sum. The scan runs down column 0, up
column 1 and so on (snake order). A vertical step shifts the window by one
row and takes one new row of five reference pixels, read as eight records
from the four banks on port 1 and aligned to the lanes by the row rotator in
the same cycle. A column turn shifts the window by one column and takes a new
column of ``REFINE_ROWS`` pixels. Five adjacent records lie in three words,
so the fourth bank read on port 1 at each vertical step is spare: it brings
the pixel of the next column for rows 4 and below during the column before
the turn, and column turns need no port-0 read. The
first window of the next tile is preloaded through port 0 into a shadow set
of window registers from phase 240, so the coarse vector changes at the tile
boundary without a lost cycle. Masked lanes are forced to the largest sum
before the minimum tree.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - core_clk
     - 11.9 ns
     - 40 ns
   * - ring_clk
     - 40 ns, asynchronous to core_clk
     - 40 ns

Setup uncertainty is 0.36 ns and hold uncertainty 0.05 ns in both modes.
Each tree must reach all its register and SRAM clock pins within 6.0 ns at
ss_100C_1v60, half the core period, so that the chip's tree can balance the
block against its neighbours, and the latest arrivals at one corner must
lie within 0.6 ns of each other, 5% of the core period. In
the ``shift`` mode ``test_mode`` is 1 and ``scan_en`` is an input timed at
25 MHz, so shift and capture are both timed. Every flop is a scan flop, on
eight chains: seven on core_clk and one on ring_clk. The clock gates are
``tnr_clock_gate`` (sky130 sdlclkp, test enable from ``scan_en``). Release
1.0 and 1.1 gate the lanes, the coarse search, the blend and the core copy
of the grain table. Release 1.2 gates every large register group whose
load enable is quiet, 54 gates in all, listed in ``doc/units.rst``
(section *Clock gating*).

Register settings live in the ring domain. Ring writes go to a pending set,
and a write to ``COMMIT`` copies the pending set into the committed set. At
each frame start the core requests the committed set through a four-phase
request and acknowledge crossing and keeps its own copy, including the grain
table, for the whole frame. Status returns the same way at the end of a
frame.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
released through ``tnr_reset_sync`` in its own domain, and each is held
inactive in test mode. The minimum length of either is four cycles of its
own clock. What each reset does alone is given in the interface description.

Floorplan and margins
---------------------

Utilization counts standard cells (taps, buffers and clock tree included,
fill and decap not) and macros over the core. The seven macros take
5 x 683.1 x 416.54 + 2 x 479.78 x 397.5 = 1,804,100 um2. With about
0.45 mm2 of standard cells, 45% gives a core of about 5.0 mm2, or
2740 x 1830 um at 3:2. The full RTL placed with about 835,000 um2 of cells
and taps, 52.5% of that core, so the core is (1,804,100 + 835,000) / 0.45
= 5.86 mm2: 730 rows of 6475 sites, or 2978.50 x 1985.60 um. The outline is
fixed from the placed area at RTL freeze. There the design placed with
880,300 um2 of standard cells and taps beside the macros' 1,804,100 um2,
which at 45% and 3:2 gives 5.97 mm2, or 2991 x 1994 um. The core above
comes to 45.4% with that area, within the 2-point tolerance, so it stands.

The four banks form a 2x2 cluster at the west with the refinement array in a
channel 330 um tall between the two rows. At 300 um the channel carried
1188 routing tracks across where up to 1545 nets had to pass. The bank
columns stand 120 um apart, because the upper banks' port-0 data crosses
between them to the channel, and the upper row stands 150 um below the
north edge, where the AXI read pins share the strip with port 0. The upper pair is mirrored
(MX), so its port-0 pins face the AXI read pins on the north edge and its
port-1 pins face the array. The lower pair is unmirrored, so its port 1 also
faces the array. The output staging buffer stands unmirrored in the
north-east corner, with its drain port towards the write-channel pins and
its write port towards the blend. u_ctile and u_dwin stand south of the
lower bank row with port 1 up, and the coarse search beside them. The ring
node, the register file and the tile sequencer sit at the west and
south-west. No macro is rotated. Macros keep at least 60 um apart, and a
macro side with pins keeps at least 40 um from the core edge. Soft
blockages keep logic out of the channels between macros where the data
flow does not need it.

Signals route on met1 to met4. The power grid has met4 and met5 straps over
the met1 rails, with a ring around each macro, and the supply pins are the
met5 straps. Static IR drop must stay within 3% per rail with each macro at
4 mW.

Spare cells
~~~~~~~~~~~

Both late changes (the eight-beat write bursts and the grain limit) are
still waiting for approval. If one is approved after the base layers are
taped out, it can only be made in metal, so from release 1.3 the base holds
a pool of spare cells and every ECO binds its new logic to them and changes
only mcon, met1, via, met2, via2 and met3. No cell can be added, sized or
moved later, so the pool must hold every kind that an ECO needs, near where
it needs it, including the cells that timing repair, hold and antenna
fixing would otherwise add.

Outcome (runs r25 and r26): the pool is in the frozen base, but neither
change closed in metal only on it, so release 1.3's three ECO revisions
are made with new cells and change every mask below via4
(``eco/README.rst``, section *Limits*). The pool stays in the base, unused,
for a later fix (``doc/integration.rst``, section *Spare inventory*).

The pool has two parts. The first follows release 1.2's routed and
repaired ECO layouts (run r23): every cell that eco1, eco2 and eco1_eco2
added there, of the same kind and drive strength and at the same place,
buffers and repair cells included. The grain limit's clamp path missed
setup at ss by 3.1 to 8.6 ns before repair in every earlier build (runs
r09, r17 and r21), so a pool mapped from the unrepaired cones onto a few
generic kinds would not close it. Every region must still hold free, after
eco1_eco2, as many spares of each family as eco1_eco2 used there, so
eco1's and eco1_eco2's logic cells are placed three times and their flops
twice. With two copies of each, eco1 alone left six families short in one
region in the first trial base (run r24), because its cones on the new
base differ a little from release 1.2's. Beside each flop that stood
behind a clock gate in release 1.2 there is a mux2_2 and an and2_2 for
folding the gate's enable into the flop's load (see ``eco/README.rst``).
``flow/spare_pool.txt`` lists this part, written by ``flow/spare_pool.py``
from run r23's DEFs.

Each pool entry also names its anchors: the eight cells nearest it in
release 1.2's layout whose names come from synthesis, so that every build
of the same netlist has them. ``flow/spare_plan.py`` places the entry at
the centre of its anchors in the first global placement, not at release
1.2's coordinates, and before detailed placement ``flow/spare_moves.tcl``
moves each cluster on by the mean distance its anchors have moved, since
the timing-driven placement after scan stitching places every cell anew
(it moved u_stage's and u_regs's cells by 150 to 200 um on the median in
run r25).

The trial before the base freeze (run r25) added a second part of the same
kind: the stand-ins of eco1 and eco2 as their ECO stages placed and sized
them on a trial base before binding, eco1's once and eco2's twice (for eco2
and for eco1_eco2). Bound to release 1.2's cells alone, eco2's grain clamp
path missed setup by 3.3 ns and eco1's write control by 2.6 ns on placement
estimates, where the stand-ins themselves met it, because the cells of the
kinds and sizes that the cones now take stood too far apart.

The second part is a general reserve for fixes not yet known. The core is
split into 16 regions (4 x 4), and each region gets 1.5% of its placed
cells as spares, in clusters of 20 spread with the logic:

* inv_2, inv_4, buf_2, buf_4 and buf_8, which also serve as repeaters
* nand2_2, nor2_2, and2_2, or2_2, a21oi_2, o21ai_2, a22o_2, mux2_2, xor2_2
  and xnor2_2
* two dlygate4sd3_1 for hold and two diode_2 for antennas
* one scan flop, with reset (sdfrtp_2) and without (sdfxtp_2) in turn

Spare flops are scan flops of the clock of their register (core_clk
beside the datapath units, ring_clk beside u_regs and u_ring). A pool flop
stands among its anchors, where its register was, and a reserve flop next
to the existing flop that no gate clocks nearest its cluster; all join the
scan chains. The tree is built without them: as sinks of the tree builder
they deepened the core_clk trunk by two to three levels and made it 0.4 to
0.6 ns later (run r24). Then a spare within 80 um of an ungated leaf's
driver joins the leaf whose driver is nearest, a leaf counting 25 um
farther for each spare it took already, and the spares farther out are
grouped within 60 um of each other, each group on a leaf of its own: a
driver of the kind of the nearest ungated leaf driver, fed from the net
that feeds that driver, so that it stands at the leaves' level. Joined to
the leaf of the nearest sink, or to the nearest leaf at any distance,
spares hung at the far ends of long wires and broke the clock slew limit at
tt on 37 and 111 pins (runs r24 and r25). Each such driver, the driver of
the net that feeds it and the other leaves on that net are then sized up
through the clock buffers until their loads see the tree's sink slew,
because a group of 19 ring_clk spares on a clkbuf_4, and the leaves beside
such groups, broke the limit at tt on 37 pins of a later base (run r27). A used spare flop is therefore
already clocked and scanned, and a spare flop never sits on a gated leaf.

Every input of a spare is tied and every output is open. The spares within
one 25 um square share a conb_1 tie cell, which keeps an empty site on each
side because it breaks npc.2 when it abuts some cells. Active-low resets
are tied high and other inputs low, except on full and half adders: their
inputs lie 0.34 um apart, and where two of them shared a tie net the router
set their mcons 0.17 um apart, against the 0.19 um of rule ct.2, without
flagging it. Each input of an adder therefore takes a net of its own, low
and high of its own tie cell and then of the next nearest. Other cells keep
one net for all inputs, since a foreign tie net beside a pin closes it to
the add-only route of a later ECO (run r25). Spares are named ``spare_<n>_<cell>`` and tie
cells ``spare_tie_<n>``. ``flow/spares.tcl`` creates them after the first
global placement, before scan stitching and the clock tree, on free sites
found by ``flow/spare_plan.py``, and fixes their places. The combinational
spares and tie nets are dont_touch; flops are left free for the tree
builder.

.. list-table:: Spare pool of the frozen base (spare plan of run r25's base b19)
   :header-rows: 1

   * - part
     - cells
   * - eco1's cells of release 1.2, logic three times and flops twice
     - 734
   * - eco2's cells of release 1.2
     - 238
   * - eco1_eco2's cells of release 1.2, logic three times and flops twice
     - 663
   * - eco1's stand-ins of the trial (base b15), once
     - 275
   * - eco2's stand-ins of the trial (base b15), twice
     - 790
   * - hold muxes and AND gates beside formerly gated flops
     - 112
   * - general reserve
     - 860
   * - tie cells
     - 278
   * - all (160 of them flops)
     - 3,950, or 31,861 um2

Size
~~~~

The plan estimated about 37,000 placed cells, or 0.45 mm2 of standard
cells, from which the outline above started. That estimate stands here as
the plan's. The design came out larger at each step. Cells count
everything placed except taps, fill, decap and the macros, and run r14
traces every cell of the final layout to synthesis or to the layout step
that made it (``make report-cells``).

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - registers
     - cause
   * - plan
     - about 37,000
     -
     -
   * - first synthesis (r01)
     - 50,301
     - 14,092
     - the register file's three copies of the settings and grain table,
       the u_ctile landing buffers, the coarse search's 81 sums and the 25
       lanes
   * - synthesis at RTL freeze (r07)
     - 57,924
     - 15,189, and 4 clock gates
     - RTL changes up to the freeze, and synthesis for timing, where r01
       ran without it; r14 lists registers by unit but does not split this
       growth
   * - placed (r07)
     - 72,564
     - 15,189
     - timing-driven placement and repair (below)
   * - routed, final (r14)
     - 79,029 (878,000 um2)
     - 15,189
     - clock trees, hold and antenna repair (below)

Layout adds 22,441 cells and removes 1,336 synthesized ones, most of them
buffers and inverters. Every flop becomes its scan twin, which adds no
cell. The added cells are:

* 10,995 buffers that timing-driven global placement inserts and keeps.
  1,040 of them form the scan_en tree to the 15,193 scan-enable pins, and
  the rest buffer flop and logic outputs with long or heavy loads.
* 4,025 gates of logic that setup repair rebuilt, and 1,670 setup buffers.
* 1,561 hold buffers, 72 of them for the shift mode.
* 1,152 clock-tree buffers.
* 1,993 antenna cells: 944 diodes, 154 repeaters and 895 load gates.
* 636 buffers for slew, load and wire length, 377 port buffers and 32 tie
  cells.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay
     - inside the block
   * - AXI4 manager
     - core_clk
     - 7.7 ns (65%)
     - 4.2 ns less uncertainty, on every channel, ready included
   * - handshake
     - core_clk
     - 5.4 ns
     - 6.5 ns
   * - ring in and out
     - ring_clk
     - 20 ns
     - 20 ns
   * - scan
     - core_clk or ring_clk at 25 MHz
     - 20 ns
     - 20 ns

Every AXI output comes from a flop, and every AXI input other than a ready
goes straight into a flop. A ready input only enables the loading of its
channel's output and skid registers, so 4.2 ns covers the pin, the enable
and the register setup.

Read channel budget
~~~~~~~~~~~~~~~~~~~

u_ctile and u_dwin take a 128-bit beat as four 32-bit writes, so their data
goes through landing buffers: three of four beats for u_ctile and one of two
beats for u_dwin. A burst is issued only when a landing buffer is reserved
for it. The channel then carries each beat in one cycle.

.. list-table::
   :header-rows: 1

   * - read stream
     - ID
     - bursts per tile
     - beats per tile
   * - window strip
     - 0
     - 6 of 16
     - 96
   * - early fetch
     - 1
     - 2 of 16
     - 32
   * - current tile into u_ctile
     - 2
     - 8 of 4
     - 32
   * - decimated strip into u_dwin
     - 3
     - 3 of 2
     - 6
   * - total
     -
     -
     - 166 of 256 cycles (65%)

The write channel carries 66 beats a tile (32 clean, 32 output and 2
decimated, in bursts of 16, 16, 16, 16 and 2, IDs 0, 0, 1, 1 and 2), 26% of
its capacity. A write burst is issued only when all its beats are staged, so
a burst once started never waits for the blend. The block sustains one tile
every 256 cycles for a read latency of up to 48 cycles from AR to the first
beat.
