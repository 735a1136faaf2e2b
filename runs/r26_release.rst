r26: release run of release 1.3, four levels
============================================

Commit 6e729f1 was cloned into a folder beside the project checkout, where
the locked limits lie, and given an empty build folder. Two make calls ran
in it, one after the other, on the default 8 layout threads:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record
   make handoff HANDOFF_RUN=r26 LEF_REF_DIR=<run r23's build folder>

Commit 6e729f1 holds the frozen base of run r25 (the flow and settings of
8c8d1aa and later, RTL of 3d4eb65) and makes the three ECO revisions with
new cells (``ECO_METHOD_<name> = cells`` in the Makefile), since none of
them closed in metal only on the frozen base (run r25; *Metal only*
below). The first call rebuilt the frozen base from the RTL to GDS, ran the
own checks on its final layout and its sign-off, then built both ECOs on
its routed database and the fourth revision on the first ECO's, each with
its own checks and sign-off. It ended ``make signoff: FAIL`` after 2 hours 42 minutes (9,732 s): sign-off passed at every level, and the own clock check failed at every level. The second first stopped after 113 s, before
listing the views: the frozen base's clock check, which the handoff runs
again, failed and its exit ended the recipe. The handoff target was then
changed so that each clock check runs in its own shell and the listing is
written (commit cfeb65d, a change of that target only), the clone was
brought to that commit, and ``make handoff`` ran again: it wrote, read back
and listed the views of all four revisions in 113 s and ended with
``handoff: the views are listed, but a clock tree misses its target``.

The frozen base's final DEF and GDS are bit for bit those of trial base
b19 (MD5 ``7b717619...`` and ``01a6a789...``, run r25), and the three ECO
revisions' final DEFs are bit for bit those of the working builds made at
7 layout threads before the run (``70f1aee8...``, ``f99bf3c5...`` and
``7212fb15...``), from which the figures below marked "working build"
come.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS apricot_tnr: 30 passed; not applicable: frozen, rebuilt, levels, record
   eco1 checks: FAIL
   SIGNOFF PASS apricot_tnr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   eco2 checks: FAIL
   SIGNOFF PASS apricot_tnr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   eco1_eco2 checks: FAIL
   PASS  drc          3 of 3 items passed, 2282 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_cycles=256 synth_cells=58142 ... power_mw=114.86 ... setup_slack_ns=0.23164 hold_slack_ns=0.088214 ... eco_cells=248
   SIGNOFF PASS apricot_tnr_eco1_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: FAIL

``lock`` and ``goals`` passed at every level, and the frozen level's nine
planted faults were each caught (``faults``). ``--record`` wrote the
figures of all four levels to ``runs/signoff.csv`` in place of release
1.2's. Every own check passed at every level but one: ``check-clock``
failed at all four, since core_clk's latest arrival at ss is 6.123 ns on
the frozen base and 6.124 ns at the ECO levels, over the project's own
6.0 ns (*Clock trees*). So ``make signoff`` ended with FAIL although
sign-off passed at every level. The own checks' lines of the frozen level:

.. code-block:: text

   equiv: PASS
   scan-check: PASS (8 chains, 1 s)
   xcheck: PASS
   pass  utilization 46.8% (82355 cells without taps, 965754 um2 of cells and 1804117 um2 of macros; target 45 +- 2)
   core_clk   ss_100C_1v60    13758     5.630     6.123     0.493 FAIL
   check-clock: FAIL

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup at ss
     - hold
     - cells added, removed, resized, moved
     - nets rerouted
     - power
   * - apricot_tnr
     - SIGNOFF PASS, 30 checks
     - +0.212 ns
     - +0.088 ns
     - n/a
     - n/a
     - 114.70 mW
   * - apricot_tnr_eco1
     - SIGNOFF PASS, 30 checks
     - +0.233 ns
     - +0.089 ns
     - 248, 74, 5, 5 (253 added or moved, limit 300)
     - 882
     - 114.82 mW
   * - apricot_tnr_eco2
     - SIGNOFF PASS, 30 checks
     - +0.253 ns
     - +0.089 ns
     - 295, 59, 2, 2 (297)
     - 700
     - 114.76 mW
   * - apricot_tnr_eco1_eco2, against eco1
     - SIGNOFF PASS, 30 checks
     - +0.232
     - +0.088
     - 244, 61, 0, 4 (248)
     - 602
     - 114.86

At every level 27 of 30 drawn mutants and 20 of 20 in control were
caught, and the lines and branches covered were 99.6% and 99.0% at the
frozen level and 99.8% and 99.2% at eco1 and eco1_eco2 (99.6% and 99.0% at eco2). Sign-off compared the netlists with the RTL with
``scan_en`` and ``test_mode`` at 0, and left the products of u_blend to
random cycles, not to a proof: 18 of 46,100 for eco1, 18 of 46,130 for eco2 and 18 of 46,154 for eco1_eco2.

Metal only
----------

No revision of release 1.3 is made in metal only. On the frozen base the
metal-only method (bind to spares, add-only route on met1 to met3, repair
with spares) reached, in run r25:

* eco2: bound (243 spares) and routed add-only; the repair with spares
  bound 160 buffers and reached -1.384 ns at ss on its own extraction
  (12 end points, the worst ``u_grain.o3[8]``), and the add-only route of
  that repair stopped in the splice on a 13 nm met3 piece that the
  cut-back left in the held tie net ``spare_tie_1827_lo``.
* eco1: -5.48 ns on placement estimates after binding, the data path
  ending on a weak spare far from the new registers; after three binding
  rounds its route left one fault, a 0.067 um2 met1 pad in a held net.
* eco1_eco2: not tried, since it starts from eco1.

The base was frozen, so the pool could not change, and the Makefile's
method for all three became ``cells``: release 1.2's ECO with new cells,
placed among the locked cells, routed by the router on met1 to met4 and
repaired on its own extraction. Each revision's configuration now keeps
the clock tree, pins, pin order, outline and ports and holds met5 and via4,
with at most 300 cells added or moved, and ``make eco1-checks`` compares
the masks against ``ECO_MASKS_<name>``. The mask comparison of each
revision with its start (``checks/compare_masks.rpt``):

.. code-block:: text

   eco1:      Changed masks: nwell pwell diff poly licon1 li1 mcon met1 via met2 via2 met3 via3 met4 nsdm psdm npc unnamed 236/0
              instances: 573 added, 489 removed, 4 moved, 153 replaced (fill among them)
   eco2:      Changed masks: the same
              instances: 542 added, 409 removed, 2 moved, 104 replaced
   eco1_eco2: Changed masks: the same, against eco1
   compare_masks: PASS (each, with ECO_MASKS_<name> and cells allowed to change)

met5 and via4 are unchanged in all three, and sign-off's frozen check held
them (``layers``).

Changed nets with met4 or via3 shapes
-------------------------------------

``scripts/changed_nets.py`` counts, from the frozen base's DEF, the nets
whose connections a revision changes and which of them already carry met4
or via3 shapes there (7,845 of the base's 80,391 nets do). For the
metal-only method it reads the bound DEFs of run r25's trial on the frozen
base (before any route), for the revisions made with new cells their final
DEFs (``runs/r26_changed_nets.txt``):

.. code-block:: text

   eco1 bound to spares: 473 nets of the base changed, 29 of them carry met4 or via3 in the base; 208 new nets
   eco2 bound to spares: 241 nets of the base changed, 25 of them carry met4 or via3 in the base; 228 new nets
   eco1 (new cells):     404 nets of the base changed, 43 of them carry met4 or via3 in the base; 247 new nets
   eco2 (new cells):     199 nets of the base changed, 38 of them carry met4 or via3 in the base; 297 new nets

A metal-only revision keeps those nets' upper shapes and adds branches
below them; the add-only route held them in runs r24 and r25. The count
fails on a DEF it cannot read (seen with ``/dev/null`` as the revision).

The fourth revision against the frozen base
-------------------------------------------

Sign-off counts an ECO against the revision it starts from. To count the
fourth revision against the frozen base, its configuration was copied
outside the project with the frozen DEF as the start and eco1's registers
(``u_stage.beats*``, ``u_wr.aw_skid_len[3]*``) added to the new sinks it
allows, and run with ``--only frozen,goals`` on the working build (the same
final DEF):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 107 s
           note: clock_tree: frozen.except allows 28 changes
   FAIL  goals        0 of 10 items passed, 0 s
           fail eco_cells: 501 (at most 300)
   figures: eco_cells=501

Its figures: 492 cells added, 135 removed, 5 resized, 9 moved and 1,481
nets rerouted. The other goals fail there only because a partial run
measures no other figure. ``scripts/compare_masks.py`` of the fourth
revision's GDS against the frozen base's: 959 instances added, 857
removed, 8 moved and 217 replaced, and the same masks changed as each step
(every mask below via4). Release 1.1's fourth revision took 482 against
its frozen design (run r18).

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are run r23's. Release 1.3's cells by kind are
``make report-cells`` and its clock trees ``make report-clocks`` on this
run's frozen base; spares by ``scripts/spare_report.py --lef`` on the
frozen base's DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r23)
     - release 1.3 (r26)
   * - spare cells
     - none
     - 3,672 (30,817 um2), 278 ties (1,044 um2), 17 leaf buffers (425 um2)
   * - spares used by eco1, eco2, eco1_eco2
     - n/a
     - 0, 0, 0 (all three made with new cells)
   * - layers changed by eco1, eco2, eco1_eco2
     - every mask below via4 (ECOs with new cells)
     - every mask below via4; met5 and via4 unchanged
   * - nets rerouted by eco1, eco2, eco1_eco2
     - not counted
     - 882, 700, 602 (eco1_eco2 against eco1; 1,481 against the base)
   * - cells added or moved by eco1, eco2, eco1_eco2
     - 247, 241, 220
     - 253, 297, 248
   * - power at the four levels
     - 112.62, 112.74, 112.65, 112.77 mW
     - 114.70, 114.82, 114.76, 114.86 mW (the pool 0.70 mW)
   * - setup at ss at the four levels
     - +0.144, +0.144, +0.145, +0.145 ns
     - +0.212, +0.233, +0.253, +0.232 ns
   * - hold at the four levels
     - +0.101, +0.027, +0.101, +0.024 ns
     - +0.088, +0.089, +0.089, +0.088 ns
   * - core_clk at ss, earliest to latest (spread)
     - 5.115 to 5.573 (0.458) ns
     - 5.630 to 6.123 (0.493) ns; 6.124 ns latest at the ECO levels
   * - core_clk at ff
     - 1.833 to 2.019 (0.186) ns
     - 2.021 to 2.242 (0.221) ns
   * - ring_clk at ss
     - 3.995 to 4.119 (0.124) ns
     - 4.366 to 4.614 (0.248) ns; up to 4.626 ns at the ECO levels
   * - ring_clk at ff
     - 1.428 to 1.497 (0.069) ns
     - 1.557 to 1.677 (0.120) ns
   * - clock tree cells, core_clk and ring_clk
     - 1,737 and 173
     - 1,511 and 234
   * - delay cells in the trees (one load), core_clk and ring_clk, at ss
     - 176 (48.36 ns) and 12 (3.12 ns)
     - 126 (35.12 ns) and 27 (6.99 ns)
   * - placement repair buffers (kept)
     - 9,982
     - 11,078
   * - port buffers
     - 402
     - 401
   * - tie cells (not counting the spares')
     - 81
     - 82
   * - design-rule buffers (slew, capacitance, wire length)
     - 412
     - 547
   * - setup buffers
     - 1,405
     - 934
   * - setup repair, rebuilt logic
     - 2,224
     - 2,673
   * - clock tree buffers, drivers and trims
     - 1,856
     - 1,674
   * - hold buffers, functional mode
     - 2,514
     - 3,470
   * - hold buffers, shift mode
     - 98
     - 146
   * - antenna diodes, repeaters and load gates
     - 1,237
     - 1,302
   * - added by the layout in all (spares included)
     - 20,211
     - 26,274
   * - placed cells (no taps, fill, decap, macros)
     - 76,692
     - 82,355
   * - cell area
     - 851,982 um2
     - 900,059 um2
   * - utilization (``make check-floorplan``)
     - 46.0%
     - 46.8%

The pool adds 3,967 cells and 32,286 um2 with its ties and leaf buffers.
The rest of the growth, 2,096 cells, is in the base's own repair: its
placement differs from release 1.2's, since the spares sit among the
logic, and it needed 956 more hold buffers and 1,096 more kept placement
buffers, against 471 fewer setup buffers. The spare flops' leaves take
delay cells to meet the tree's arrivals: the earliest core_clk sink
without its delay cells is ``spare_36_sdfrtp_2`` (4.051 ns at ss, 1.685 ns
of delay cells). The slowest clock input in the tree is that of the
spares' leaf buffer ``clkspare_core_clk_6``, 0.507 ns at ss, within the
design's 1.0 ns.

The pool by kind (families, all sizes together; ``runs/r26_spares.txt``
lists every cell and size with its area, and each revision's spares used
and free by region, from this run's final DEFs): 160 scan flops (106 ``sdfrtp`` with
reset, 54 ``sdfxtp``), 385 buffers and 40 clock buffers, 498 inverters,
86 delay cells, 86 diodes, 157 and2, 136 mux2, and the rest logic kinds of
release 1.2's ECO cones (nand, nor, and-or and or-and gates, xor and xnor,
23 full adders).

Clock trees
-----------

``make report-clocks`` on the frozen base, at ss (``clock_account``):

.. code-block:: text

   core_clk arrivals: earliest 5.630 ns at u_coarse.sum[36][12]$_DFFE_PP_/CLK, latest 6.123 ns at u_rd.r_data_q[31]$_DFF_P_/CLK, spread 0.493 ns
   ring_clk arrivals: earliest 4.366 ns at u_regs.pend_table[11][0]$_DFFE_PP0P_/CLK, latest 4.614 ns at u_regs.toggle_last$_DFF_PP0_/CLK, spread 0.248 ns

The trunk is balanced to the slowest tree behind a clock gate; core_clk's
insertion is 0.55 ns over release 1.2's and 0.123 ns over the project's
6.0 ns. It is a stated miss of release 1.3: the base is frozen, and the
ECO revisions keep its tree.

Release 1.3's targets
---------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.3 (r26)
     - judged
   * - SIGNOFF PASS at all four levels, with lock and goals
     - SIGNOFF PASS at apricot_tnr, apricot_tnr_eco1, apricot_tnr_eco2 and apricot_tnr_eco1_eco2, each with 30 checks passed, ``lock`` and ``goals`` among them
     - met
   * - power at most 130 mW at every level
     - 114.70, 114.82, 114.76, 114.86 mW
     - met
   * - setup at ss and hold at every corner at least 0, both modes, every level
     - table above
     - met
   * - core_clk and ring_clk insertion at most 6.0 ns, spread at most 0.6 ns
     - core_clk 6.123 ns (6.124 ns at the ECO levels), spread 0.493 ns;
       ring_clk 4.626 ns, 0.256 ns
     - **missed** (core_clk insertion)
   * - metal-only ECOs: 0 cells added, removed, resized or moved; base
       layers, met4, met5, via3 and via4 unchanged
     - each revision adds, removes, sizes and moves cells and changes every
       mask below via4; met5 and via4 unchanged
     - **missed**
   * - every region keeps the reserve after eco1_eco2
     - no spare used
     - met
   * - locked bench bit for bit, ``FIGURE tile_cycles`` 256.00
     - ``FIGURE tile_cycles`` 256.00 and the bench passed at every level (``bench_tile_cycles`` 256)
     - met
   * - pins and supplies of each abstract equal release 1.2's
     - 410 signal pins and both supplies (146 shapes) equal to run r23's abstract of the same revision, in all four (``check_lef_pins.py``)
     - met

``signoff lock``
----------------

``signoff lock`` passed (``LOCK PASS``) on clones of 6e729f1 (this run's
clone), 6b83743, a7723f1 and 1fa64e3 beside the locked files, so releases
1.0 to 1.3 stay buildable from their commits.

Hand-off
--------

The views of each revision are listed with their sizes and SHA-256 in
``runs/r26_release_files.rst`` (written by ``scripts/release_files.py``).
Each was read back in the layout tool and the timer; the netlists link
with 82,362 instances at the frozen level, 82,536 at eco1, 82,598 at eco2
and 82,719 at eco1_eco2 (7 macros each, no warnings). Each GDS was read
back against its DEF:

.. code-block:: text

   check_gds: PASS build/apricot_tnr/views/apricot_tnr.gds: top cell apricot_tnr, bbox (0.120, 0.880) to (2998.620, 2006.480) um, ... 11 of 11 routing layers
   (the same for eco1, eco2 and eco1_eco2)

and each LEF abstract against the pin file and run r23's abstract of the
same revision (``LEF_REF_DIR``):

.. code-block:: text

   PASS  lef pins of build/apricot_tnr/views/apricot_tnr.lef
     410 signal pins of the pin file compared with the abstract's 410: 410 equal in layer and box
     against .../apricot_tnr/views/apricot_tnr.lef: macro apricot_tnr size 2998.62 by 2006.48, 412 pins
     (410 signal, 2 supply with 146 shapes) compared in order, direction, use and shapes; antenna lines
     counted only (82 pins with another count)
   (PASS likewise for eco1, eco2 and eco1_eco2)

The handoff's clock check measured the same arrivals as ``make signoff``
at every revision: core_clk 5.630 to 6.123 ns at ss on the frozen base and
5.631 to 6.124 ns at the ECO levels (FAIL against 6.0 ns), ring_clk within
its limits.

Misses and weaknesses
---------------------

* No revision is metal-only; the issue's main aim for release 1.3 is
  missed (*Metal only*). The pool of 3,950 spares is unused.
* core_clk insertion 6.123 ns (6.124 ns at the ECO levels) against the
  project's 6.0 ns; ``make signoff`` and ``make handoff`` fail on it.
* The fourth revision takes 501 cells against the frozen base, over the 300
  that each step is held to.
* eco2 takes 297 cells against its limit of 300.
* The spare flops' leaf buffer ``clkspare_core_clk_6`` sees a 0.507 ns
  input slew at ss, the slowest in the tree; within the 1.0 ns limit, but
  three times the sinks' worst (0.199 ns).
* The frozen level's power rose by 2.08 mW over release 1.2's, of which
  the pool takes 0.70 mW.

Landing checks
--------------

``.ci/run`` in a fresh clone of ac17674 (the commit that records this run)
with an empty HOME: ``checks: 5 passed, 0 failed`` in 300 s.
