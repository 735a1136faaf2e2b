r31: eco1_eco2's clock leaf sized up, release 1.7
=================================================

Run on commit 42c3f74, at 8 layout threads. Run r30 signed off the base,
eco1 and eco2 of release 1.6, and eco1_eco2's whole sign-off failed on
the clock slew at tt_025C_1v80: the ten clock pins of
``clknet_leaf_348_core_clk`` read 150.41 ps against 150 ps
(``r30_both_resets.rst``, section *Sign-off*). This run adds an ECO stage
that sizes such a leaf up and signs eco1_eco2 off.

The ECO clock slew stage
------------------------

``flow/eco_clock_slew.tcl`` runs between the shift-mode repair and the
final extraction of every ECO (stage ``7_3_eco_clock``). It times the
layout at tt_025C_1v80 alone on the kit's nominal extraction rules, and
lists each clock buffer whose clock pins read over 148 ps with the next
size up (``reports/clock_slew.txt``). A listed buffer is sized,
legalized with every other cell locked and its nets routed again; with
nothing listed the stage passes the layout on unchanged.

This extraction reads lower than sign-off's. On the layouts of run r30,
the worst clock pins at tt:

=========  ===================  ==================  ==========
level      this stage's timing  sign-off (run r30)  difference
=========  ===================  ==================  ==========
eco1       144.8 ps             146.8 ps            2.0 ps
eco2       147.3 ps             148.4 ps            1.1 ps
eco1_eco2  149.1 ps             150.4 ps            1.3 ps
=========  ===================  ==================  ==========

The target of 148 ps therefore keeps 2 ps. eco1 and eco2 stay under it
and pass through unchanged: rebuilt at 42c3f74, their final DEFs are run
r30's bit for bit (``dfc59aa2...``, ``5a2b1757...``), as is the base's
(``622213ce...``), so their sign-offs in run r30 stand.

In eco1_eco2 the stage sized ``clkbuf_leaf_348_core_clk`` from
``clkbuf_4`` to ``clkbuf_8``. With the other cells locked, the legalizer
found room for the wider cell 24 um east, at (2081.04, 1485.12), at the
east end of its ten sinks. The stage took 8 min 31 s of the rebuild,
most of it the detailed route (0 violations, 0 antenna violations). The
worst clock pin of the result reads 126.9 ps on the stage's timing. The
flow's own final report gives setup +0.160 ns at ss (+0.155 ns before)
and hold +0.075 ns at ff (unchanged).

Sign-off's ``frozen`` check counts the resize as a change of the clock
tree (run with ``--only frozen``: "1 changes: clkbuf_leaf_348_core_clk
(was sky130_fd_sc_hd__clkbuf_4 ... is sky130_fd_sc_hd__clkbuf_8 ...)").
eco1_eco2's sign-off configuration lists that buffer among the frozen
clock tree's exceptions, with the reason.

Own checks and hand-off
-----------------------

``make eco1_eco2-checks`` passed in 6 min 35 s: equivalence with the
patched RTL, the shift of all eight chains, the four-state reset runs,
the floorplan check, the clock check (core_clk 4.590 to 5.142 ns at ss,
ring_clk 4.063 to 4.445 ns, as in run r30), the mask comparison and the
spare reserve. ``make handoff HANDOFF_RUN=r31`` wrote, read back and
listed the views of all four revisions in 6 min 14 s
(``r31_release_files.rst``). Every GDS matched its DEF, every abstract's
pins and supplies matched release 1.3's, and every clock tree met its
targets. Against run r30's listing only eco1_eco2's files differ.

Sign-off
--------

eco1_eco2's whole sign-off ran alone with ``--record``, at 42c3f74 on
the build above, in 108 minutes:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 1007 s
         note: clock_tree: frozen.except allows 19 changes
   PASS  clocks       16 of 16 items passed, 1179 s
   PASS  rtl          7 of 7 items passed, 2388 s
         note: not a full proof: 17 of 46163 compare points rest on 20000 random cycles (u_blend.prod4[10], ...)
   PASS  lvs          11 of 11 items passed, 3432 s
   PASS  drc          3 of 3 items passed, 6410 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=115.33 period_ns=11.9 setup_slack_ns=0.28428 hold_slack_ns=0.081847 ... eco_cells=263
   SIGNOFF PASS apricot_tnr_eco1_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Against run r30's failing run of the same level, the worst clock pin at
tt fell from 150.41 to 142.56 ps (now on another leaf); setup stayed at
+0.284 ns at ss and hold at +0.082 ns, and power rose from 115.32 to
115.33 mW. Sign-off's ``frozen`` check against eco1 counts 252 cells
added, 11 moved, 74 removed, 2 resized and 649 nets rerouted (run r30:
252, 10, 74, 1 and 648), so the clock leaf counts once as moved and
once as resized: 263 of the 300 cells allowed.

``.ci/run`` passed 6 of 6 checks at 42c3f74 in 10 min 48 s, in a fresh
clone with an empty HOME, while the sign-off ran. ``signoff lock``
passed there: no locked file is missing or changed.

Not run
-------

* The base, eco1 and eco2 were not signed off again: their layouts are
  run r30's bit for bit.
* No level was signed off in one ``make signoff`` from an empty folder.
