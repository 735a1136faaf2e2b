r13: full-width workload run
============================

The bench's workload run measures four frames of 8x3 tiles, so a tile row
is eight tiles long and only one row of three has neighbours above and
below. This run takes the same four frames (the same motion steps, object,
match shifts, grain scales and tables) at the specification's width of
128 tiles and four tile rows, on the RTL, and checks every written image
beat against the model as the bench does for its own cases.

.. code-block:: sh

   make workload-full                   # 128x4 tiles, read latency 48
   make workload-full READ_LATENCY=N    # another read latency

For this run ``model/gen_cases.py`` gained ``--workload TXxTY`` (the
workload case alone, at that size; the committed cases are unchanged byte
for byte), and the bench an ``IMAGE_DEPTH`` parameter (16384 unless set),
a ``+watchdog_us`` plusarg and, with ``+trace_tiles``, a line of cycles for
each frame. Both ECO patches still apply without fuzz.

The target is outside ``make ci`` and ``make signoff``. It writes the case
with ``python3 model/gen_cases.py --workload 128x4`` into
``build/workload_full/128x4/tests/cases`` (218,112 image entries, 2,048
tiles) and runs ``tools/workload.sh``, which runs the bench in the simulator (4
threads) from that folder with ``+test=workload +latency=N``, the bench's
image depth set to the case's size and the bench's tile trace on. It fails
on an image beat that differs, on a missing ``FIGURE tile_cycles`` and on
anything else the bench fails, including a tile rate above 256 cycles.
Each latency has its own folder, ``latency_N``. The figures below are from
run r13, on commit b1a8d62 with the changes that add the target. From an
empty folder ``make workload-full`` took 9 s: 5 s for the case and 4 s for
the simulation.

At read latency 48
------------------

.. code-block:: text

   case workload: 4 frames, 218112 image entries
   [1592083000] frame 0: 512 tiles match the model, written every 256.0 cycles
   [3169273000] frame 1: 512 tiles match the model, written every 256.0 cycles
   [4746440000] frame 2: 512 tiles match the model, written every 256.0 cycles
   [6341528000] frame 3: 512 tiles match the model, written every 256.0 cycles
   FIGURE tile_cycles 256.00
   BENCH PASS
   frame start to first tile write 1067.0 cycles, last tile write to seq_done 268.0
   tile to tile 256.00 in the top row, 256.00 in the middle rows, 256.00 in the bottom row; 256.00 into a middle row, 256.00 into the bottom row
   128x98 tiles: 3212343 cycles from seq_start to seq_done (+1079 beyond 12544 x 256), 26.15 frames/s at 84 MHz
   workload: PASS (tile_cycles 256.00 at read latency 48, 4 s)

All 2,044 tile-to-tile steps of the four frames took exactly 256 cycles,
including the twelve at the start of a row: a new row costs nothing extra.
Every frame took 132,151 cycles from ``seq_start`` to ``seq_done``.

Frame rate for 128 x 98 tiles
-----------------------------

The bench traces the first write address of each tile and, per frame, the
cycles of ``seq_start``, the first tile's write, the last tile's write and
``seq_done``. ``tools/workload.sh`` builds a 128x98 frame from those
parts: the start (1,067 cycles to the first tile's write: the settings
copy and the pipeline fill), 127 steps in the top row, 96 middle rows of
127 steps, 127 steps in the bottom row, 96 starts of a middle row and one
of the bottom row, and the end (268 cycles from the last tile's write to
``seq_done``). At read
latency 48 every step is 256 cycles, so

   1,067 + 12,543 x 256 + 268 = 3,212,343 cycles = 38.24 ms at 84 MHz,
   or **26.15 frames/s** (26.16 at the 11.9 ns clock).

That is 1,079 cycles (0.03%) beyond 12,544 x 256 and 55 cycles beyond the
specification's estimate of four tile periods of fill and drain
(3,212,288 cycles, 26.2 frames/s). The time between ``seq_done`` and the
next ``seq_start`` is left out: the bench programs the next frame over the
ring in that gap (383 to 1,889 cycles here), which a sequencer can do while
the frame before runs. Counting the longest of those gaps as well still
gives 26.13 frames/s.

Read latency
------------

The same target at other read latencies, two runs side by side. Every run
matched the model in all four frames; the runs above 48 fail only on the
bench's bound, ``tile_cycles ... above 256``. ``tile_cycles`` is the
bench's figure, the mean over all 2,044 steps; the middle-row step is the
mean inside rows 1 and 2, which read three prior tile rows where the top
and bottom rows read two, and which make up 96 of the 98 rows of a full
frame. The last two columns are the 128x98 frame built as above.

=======  ===========  ===============  =============  ========  =======
latency  tile_cycles  middle-row step  128x98 cycles  frames/s  bench
=======  ===========  ===============  =============  ========  =======
40       256.00       256.00           3,212,343      26.15     PASS
44       256.00       256.00           3,212,343      26.15     PASS
47       256.00       256.00           3,212,343      26.15     PASS
**48**   **256.00**   **256.00**       3,212,343      26.15     PASS
49       256.28       256.56           3,219,210      26.09     FAIL
50       256.28       256.56           3,219,214      26.09     FAIL
51       256.84       257.69           3,232,971      25.98     FAIL
52       257.13       258.25           3,239,852      25.93     FAIL
53       257.69       259.37           3,253,610      25.82     FAIL
54       257.69       259.37           3,253,625      25.82     FAIL
55       258.53       261.06           3,274,224      25.65     FAIL
56       258.97       261.91           3,284,769      25.57     FAIL
57       260.69       265.29           3,326,412      25.25     FAIL
58       261.91       267.70           3,355,992      25.03     FAIL
59       262.63       269.11           3,373,425      24.90     FAIL
60       264.42       272.63           3,416,675      24.59     FAIL
61       265.64       275.04           3,446,267      24.37     FAIL
62       267.14       278.00           3,482,748      24.12     FAIL
63       268.43       280.54           3,513,923      23.90     FAIL
64       269.93       283.51           3,550,356      23.66     FAIL
68       279.32       301.29           3,769,184      22.29     FAIL
72       289.30       313.15           3,916,994      21.45     FAIL
80       310.79       336.92           4,214,016      19.93     FAIL
96       353.89       382.58           4,785,693      17.55     FAIL
128      437.22       473.63           5,924,247      14.18     FAIL
=======  ===========  ===============  =============  ========  =======

The longest read latency at which a tile takes 256.00 cycles is **48**,
the specification's latency, so the latency margin is zero, as r02 found
on the 8x3 case: 47 and 48 give 256.00, 49 gives 256.28 (256.56 in the
middle rows). The committed 8x3 case at 49 gives 256.10, as it has fewer
middle rows. Above 48 the bench's figure from four rows understates a full
frame, since the top and bottom rows stay near 256 while the middle rows
slow down; the frame rates in the table use the middle-row step. Built
that way, a 128x98 frame still reaches the 24 frames/s film rate up to
read latency 62 (24.12) and misses it at 63 (23.90).

The runs repeat: the latencies that ran more than once (40 to 56 and 64 to
128 of the table) gave the same ``tile_cycles`` each time.

Not run
-------

* A whole 128x98 frame: the frame rate is built from the 128x4 run, which
  has every kind of row and row start a full frame has. A full frame's case
  would hold about 5.3 million image entries.
* The full-width case in Verilator: the target runs the project's simulator only. Verilator
  ran the twelve sign-off bench runs with the changed bench
  (``signoff run signoff/apricot_tnr.toml --only design,bench``: design
  14 of 14, bench 16 of 16 items passed).
* Backpressure, reordered or interleaved read data, or latencies that vary
  from burst to burst at full width: the memory model here answers every
  burst in order after the same latency, and is always ready.
* The ECOs at full width, and the netlists (gate simulation).
* The cost of the frame handshake itself between frames (see above).
