r02: tile throughput
====================

The workload run (four frames of 8x3 tiles, read latency 48) must show at
most 256 cycles a tile. The first integrated RTL gave 285.5.

Cause 1: the sequencer held every period at phase 255 until the drain of
the previous tile was complete. The drain reads 256 words from u_ostage's
32-bit port and can only start once the first rows of the tile are staged,
so it always ends a few cycles into the next period. The check moved to
where the space is reused: a blend block waits for its staging regions,
and the blend start waits for its output decimator set, which the write
engine now copies out as soon as it is ready. This gave 260.2.

Cause 2: a stall census (a bind probe on the sequencer, not committed)
showed 56 stalls of about 5 cycles at phase 32, where block 2 waits for
region 3 of tile b-2, and 11 stalls of 9 to 13 cycles at phase 239, where
the window strip was late. The drain lost about 5 cycles a tile to gaps
between regions and to the decimated beats, and rready was low for about
27% of the blend because of port-0 turn reads in the refinement.

Fix: the write engine reads back to back through a four-place W path, and
the refinement fetches the turn columns through the spare fourth bank on
port 1. Both stalls disappeared.

==========================  ============  ===========
stage of the fix            tile cycles   stall cycles
==========================  ============  ===========
first integration           285.5         n/a
drain check moved           260.2         606
both fixes                  256.00        120
==========================  ============  ===========

The remaining 120 stall cycles fall at frame starts and ends, outside the
measured span. The margin is zero, so any new per-tile loss fails the run.
