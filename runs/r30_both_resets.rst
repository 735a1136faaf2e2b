r30: a low seq_start kept through both resets, bases b25 and b26
=================================================================

Run on commits 12e9b61 and 3680d19, at 8 layout threads for every base,
trial and ECO step. The locked testbench's ``both_resets`` run now lowers
``seq_start`` for the first 2 or 8 of 20 cycles in which both resets are
low, raises it inside the resets and commits the settings after them. The
RTL of release 1.5 failed it. This run mends the RTL, lays the block out
again from synthesis, and mends the clock tree where the new placement
broke the insertion and spread targets.

Cause and fix
-------------

``tnr_seq`` kept its record of a low ``seq_start`` in the core reset in a
flop that the ring reset, released on core_clk, held at 0. A second record
kept only the last four edges of the synchronized core reset, which end up
to two cycles after ``core_rst_n`` rises. With both resets low together, a
low seen earlier was forgotten, the block waited for ``seq_start`` to fall
and the sequencer waited for ``seq_done``. The sequencer now keeps one
record, ``start_low``, with no reset: a low at any edge of the core reset
sets it and every edge outside the reset clears it. The four-edge record
and the sequencer's ring reset input are gone, and the interface states
that the record is undefined at power-up until the first low in the reset.

No other register of the core records an input while a reset of the other
domain can hold it. The acknowledge flag of the settings copy
(``ack_low_seen``) is cleared by the core reset, but its input stays low
from the end of that reset until the next request, so it is set by a real
sample. The status word is cleared by the ring reset as every register is.

.. code-block:: text

   release 1.5 RTL, locked testbench:
   FAIL  bench        15 of 16 items passed
         fail run/test=both_resets: BENCH FAIL 1 errors, first: frame 1: no seq_done (0 of 13 AR, 0 of 5 AW, 0 B)
   mended RTL (12e9b61):
   PASS  bench        16 of 16 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 238 s

The reset unit test (``make reset-unit``) runs the same case with
``seq_start`` raised after 1, 4, 7, 10, 13 and 16 of the 20 cycles. On the
release 1.5 sequencer its check b fails (``no cfg_req within 20 core cycles``,
18 errors); with ``start_low`` reset by the core reset, checks b, c, d and f
fail; the planted ``start_low_from_reset`` fault fails check a.

Clock trees
-----------

The mended RTL laid out on release 1.5's flow (base b25) met timing, but
the tree builder padded the core_clk trunk to 15 to 21 cells (10 to 14 in
release 1.5) and 6.0 to 6.2 ns on estimates, against the limit of 0.05 ns
that it reported as taken up by its own reserve of 0.50 ns. Each trial
below was laid out to the final layout from b25's placement. Own clock
check at ss (limits 6.0 ns and 0.6 ns), and setup at ss and hold at ff on
the flow's extraction:

=====  =================================================  ===================  ===================  ==========  ======  =======
build  change                                             core_clk (spread)    ring_clk (spread)    trim cells  setup   hold ff
=====  =================================================  ===================  ===================  ==========  ======  =======
b25    RTL mend, flow of release 1.5                      6.008-6.878 (0.870)  3.989-4.264 (0.276)  36          +0.069  +0.117
t1     skew limit 0.6 ns                                  4.441-5.183 (0.742)  3.976-4.330 (0.353)  56          +0.234  +0.113
t2     t1, the router's own evening of the tree, on the   4.441-5.183 (0.742)  3.976-4.330 (0.353)  56          +0.234  +0.113
       estimates of the tree stage (no cell changed)
t3     t1, leaf clusters at most 400 um across            5.076-5.806 (0.730)  3.897-4.144 (0.247)  185         -0.049  +0.116
t4     t1, the router's own evening after global routing  4.611-5.288 (0.677)  3.991-4.238 (0.247)  56          +0.182  +0.118
t5     skew limit 0.3 ns (the same layout as t1)          4.441-5.183 (0.742)  3.976-4.330 (0.353)  56          +0.234  +0.113
t6     t1, trim margin 0.05 ns against the first pass's   4.523-5.122 (0.600)  3.974-4.328 (0.353)  230         +0.105  +0.117
       mean
b26    t1, trim margin 0.05 ns (3680d19)                  4.590-5.142 (0.552)  4.057-4.419 (0.362)  790         +0.202  +0.102
=====  =================================================  ===================  ===================  ==========  ======  =======

On t1 the latest sinks were the SRAM clock pins: the builder hung both
clock drivers of u_ctile, 870 um apart, on one leaf 1.2 mm across, and
they read 5.16 to 5.18 ns against a median of 4.71. The earliest were 140
sinks on 31 small leaves at 4.44 to 4.58 ns that the trim had left,
because routing widened the spread by about 0.15 ns over the estimates
it judges on. With a margin of 0.05 ns the trim takes the mean anew in
each pass, and the mean climbs (4.707, 4.741, 4.785 ns), so three passes
trim most leaves below it. That costs 790 ``clkbuf_4`` cells and lifts
the early tail above 4.59 ns; against a fixed mean (t6) the spread ended
exactly at 0.600 ns. b26 is kept: 0.048 ns inside the spread target.

Sign-off's ``slack``, ``electrical`` and ``clocks`` groups passed on b26
before it was committed:

.. code-block:: text

   PASS  slack, electrical, clocks (16 of 16 items, 565 s)
   figures: period_ns=11.9 setup_slack_ns=0.28048 hold_slack_ns=0.098265

b26 rebuilt at 3680d19 gives the trial's final DEF bit for bit
(``622213ce...``).

Own checks and ECO revisions
----------------------------

On b26 the base level's own checks passed: equivalence of the placed and
synthesized netlists with the RTL, the scan shift of all eight chains, the
four-state reset run of the RTL and the synthesized netlist, the reset
unit test, the floorplan check and the clock check. The three ECO
revisions were made on b26 with release 1.5's ECO settings, and ``make
eco1-checks``, ``eco2-checks`` and ``eco1_eco2-checks`` passed. Cells from
sign-off's ``frozen`` check against each revision's start:

=========  ===========  =====  =======  =======  ========================
revision   cells added  moved  removed  resized  added or moved (of 300)
=========  ===========  =====  =======  =======  ========================
eco1       265          0      88       1        265 (242 in run r29)
eco2       271          0      81       0        271 (294)
eco1_eco2  252          10     74       1        262 against eco1 (300)
=========  ===========  =====  =======  =======  ========================

``make handoff HANDOFF_RUN=r30`` then wrote, read back and listed the
views of all four revisions in 5 min 19 s (``r30_release_files.rst``).
Every GDS matched its DEF, every abstract's pins and supplies matched
release 1.3's (``LEF_REF_DIR``), and every clock tree met 6.0 ns and
0.6 ns at both corners. The workload at 128 tiles a row gave 256.00
cycles a tile at a read latency of 48 and 256.28 at 49, and 26.15
frames/s, as in run r28. ``r30_spares.txt`` lists the spare pool, unused
by all three ECOs.

Sign-off
--------

Each level's whole sign-off ran alone, one after the other, with
``--record``, on the working build of 3680d19. The base:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1949 s
   PASS  lvs          11 of 11 items passed, 2882 s
   PASS  drc          3 of 3 items passed, 5446 s
   PASS  faults       10 of 10 items passed, 204 s
   figures: ... power_mw=115.14 period_ns=11.9 setup_slack_ns=0.28048 hold_slack_ns=0.098265 ...
   SIGNOFF PASS apricot_tnr: 30 passed; not applicable: frozen, rebuilt, levels, record

The base's sign-off took 95 minutes. Setup at ss is +0.280 ns against
release 1.5's +0.031 ns, hold +0.098 ns against +0.110 ns, and power
115.14 mW against 115.58 mW, the 790 trim cells included.

eco2, the next level, took 100 minutes:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  lvs          11 of 11 items passed, 3474 s
   PASS  drc          3 of 3 items passed, 5935 s
   figures: ... power_mw=115.19 setup_slack_ns=0.229 hold_slack_ns=0.098 clock_slew_ps=148.4 ...
   SIGNOFF PASS apricot_tnr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

eco1 followed in 95 minutes:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2971 s
   PASS  drc          3 of 3 items passed, 5667 s
   figures: ... power_mw=115.27 setup_slack_ns=0.284 hold_slack_ns=0.068 clock_slew_ps=146.8 ...
   SIGNOFF PASS apricot_tnr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

eco1_eco2, the fourth level, ran last, at 39c6d49 (documents only
after 3680d19) on the same working build, and failed on one check in
112 minutes (a clean rebuild ran beside it for its first 37 minutes):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1193 s
         fail slew/func/tt_025C_1v80: 150.41 ps (at most 150), spare_1883_sdfrtp_1/CLK; 10 of 15344 pins over
         fail slew/shift/tt_025C_1v80: 150.41 ps (at most 150), spare_1883_sdfrtp_1/CLK; 10 of 15344 pins over
   PASS  lvs          11 of 11 items passed, 3610 s
   figures: ... power_mw=115.32 setup_slack_ns=0.28426 hold_slack_ns=0.081847 ... eco_cells=262
   SIGNOFF FAIL apricot_tnr_eco1_eco2 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The ten pins over are all the sinks of one leaf, ``clknet_leaf_348_core_clk``
(a ``clkbuf_4``, two spare flops and eight u_grain registers). Timed at
tt_025C_1v80 on each level's sign-off extraction, its sinks read 146.8 ps
on eco1 (and the base), 148.4 ps on eco2 and 150.4 ps on eco1_eco2. The
leaf's wires are the same in all three (131.7 um); its wire capacitance
rose from 26.5 to 27.8 fF, the coupling of the grain limit's new nets
routed beside it. The base's tree sizes only the spare flops' own leaves
to its sink slew; this leaf took two spare flops after the tree was built.
Its figures are not in ``signoff.csv``, which keeps release 1.5's row for
eco1_eco2 until a run signs it off.

The same working build was rebuilt from an empty folder in a clone of
39c6d49 (``make final eco1 eco2 eco1_eco2``, 8 layout threads, 36 min 33
s). All four final DEFs, GDS files and synthesized netlists equal the
working build's bit for bit (DEF ``622213ce...``, ``dfc59aa2...``,
``5a2b1757...``, ``63648024...``).

Not run
-------

* No level was signed off in one ``make signoff`` from an empty folder;
  the clean rebuild above made the layouts but ran no sign-off.
* The metal-only ECO steps were not run on b26.
