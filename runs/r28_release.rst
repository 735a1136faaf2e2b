r28: release run of release 1.4, four levels
============================================

Commit 579a0b9 was cloned into a folder beside the project checkout, where
the locked limits lie, and given an empty build folder. ``make signoff
SIGNOFF_ARGS=--record`` ran in it on the default 8 layout threads. It
rebuilt the base from the RTL to GDS, ran the own checks on its final
layout and its sign-off, then built each ECO revision with its own checks
and sign-off.

Sign-off's ``drc`` group took 81 minutes a level on this machine (38 in
run r26), so the four levels one after the other would have taken about
six hours. A second clone of 579a0b9, with an empty build folder of its
own, therefore ran ``make eco1_eco2-signoff SIGNOFF_ARGS=--record`` beside
the first, which rebuilt the base and eco1 and made, checked and signed
off the fourth revision. Two whole sign-offs side by side overran the
machine's 47 GB: the kernel killed the first clone's sign-off of eco1
after its ``routing`` group and that of eco2 after its ``placement``
group (``Out of memory: Killed process ... (python3)``, about 15 GB
each). The first clone's make call was then stopped, and eco1's sign-off
ran there again (``make eco1-signoff SIGNOFF_ARGS=--record``), with eco2's
beside it and the kernel told to take eco2's first
(``oom_score_adj`` 1000). eco2's was killed again after ``structure``.
eco1's passed 26 groups, ``frozen``, ``clocks``, ``power``, ``ir`` and
``routing`` among them, and was stopped unfinished, before ``rtl``,
``lvs``, ``drc`` and ``goals``, so that the session could end with its
results committed (*Not run*). All own checks of all four levels ran in
the first clone and passed.

Both clones rebuilt the same layouts: each final DEF of the two clones and
of the working builds of run r27 is bit for bit the same (MD5
``a6d06bad...`` base, ``3a84bb39...`` eco1, ``799ba667...`` eco2,
``0dcb2d68...`` eco1_eco2), and so are the base's GDS (``1af1e344...``).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS apricot_tnr: 30 passed; not applicable: frozen, rebuilt, levels, record
   eco1 checks: PASS
   PASS  routing      6 of 6 items passed, 1754 s
   Killed                                    (eco1, first clone; 24 groups had passed)
   eco2 checks: PASS
   PASS  placement    4 of 4 items passed, 850 s
   Killed                                    (eco2, first clone; 18 groups had passed)
   eco1_eco2 checks: PASS                    (first clone)
   eco1_eco2 checks: FAIL                    (second clone: compare_masks: FAIL (no file build/apricot_tnr_eco1/final/apricot_tnr.gds))
   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/apricot_tnr_eco1/final/apricot_tnr.def
   PASS  drc          3 of 3 items passed, 5967 s
   figures: ... power_mw=115.75 period_ns=11.9 setup_slack_ns=0.17749 hold_slack_ns=0.11015 ...
   SIGNOFF FAIL apricot_tnr_eco1_eco2 (not signed off): 28 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults, record
   eco1 checks: PASS                         (eco1, run again in the first clone)
   PASS  frozen ... PASS  ir ... PASS  routing      6 of 6 items passed, 1455 s
                                             (26 groups passed, stopped before rtl, lvs, drc and goals)
   PASS  structure    7 of 7 items passed, 117 s
   Killed                                    (eco2, run again beside it)

At the base level every group passed, ``lock`` and ``goals`` among them,
and the ten planted faults were each caught (``faults``). In the second
clone, ``make eco1_eco2-signoff`` built eco1's database but not its final
DEF and GDS, which the fourth revision's mask comparison and ``frozen``
read as their start, so both failed on a missing file and ``goals`` could
not count its cells; 2cb8859 makes the start's GDS a prerequisite of the
ECO checks. ``make eco1`` then wrote those files from the same database,
and ``frozen`` ran again alone on the fourth revision: it passed, with
``eco_cells=300``, at its limit.
``make signoff`` built eco1 first, so the first clone's checks of the
fourth revision passed.

``--record`` wrote ``runs/signoff.csv``: the base's row from the first
clone, eco1_eco2's from the second (without ``eco_cells``, which that run
did not count) and no row of eco1, whose run again had not finished. eco2 has no row, since no whole sign-off of it
finished.

Figures
-------

=====================================  ===========  ===========  ===========  ===========
figure                                 base         eco1         eco2         eco1_eco2
=====================================  ===========  ===========  ===========  ===========
setup slack at ss (ns)                 +0.031       +0.177 (w)   +0.140 (w)   +0.177
hold slack (ns)                        +0.110       +0.110 (w)   +0.110 (w)   +0.110
power at tt (mW)                       115.58       not run        not run      115.75
cells added or moved (limit 300)       n/a          242 (w)      309 (w)      300 (w)
clock slew at tt (ps, limit 150)       116.2        116.2 (w)    120.1 (w)    116.6 (w)
=====================================  ===========  ===========  ===========  ===========

The base level's other figures: 57,380 synthesized cells, 82,162 placed
(46.6% utilization, floorplan check), cell area 888,971 um2, wire 4.45 m,
IR drop 0.042%, coverage 99.58% of lines and 98.98% of branches, 27 of 30
mutants and 20 of 20 in control caught (the same three survivors as in
release 1.3), 17 of 46,097 compare points of ``rtl`` on random cycles
only. Against release 1.3 (run r26): setup +0.031 against +0.212 ns, hold
+0.110 against +0.088 ns, power 115.58 against 114.70 mW, core_clk
insertion 5.152 against 6.123 ns.

(w): from partial sign-off runs (``frozen``, ``electrical``, ``slack``,
``clocks``, ``corners``) on run r27's working builds, whose final DEFs
equal this run's.

Own clock check of every level in the first clone (latest arrival at
every register and SRAM clock pin, earliest to latest, spread in
parentheses, ns):

=========  ==================  ==================  ==================  ==================
clock      base                eco1                eco2                eco1_eco2
=========  ==================  ==================  ==================  ==================
core ss    4.607-5.152 (0.545)  4.608-5.153 (0.545)  4.608-5.153 (0.545)  4.608-5.153 (0.545)
core ff    1.680-1.860 (0.180)  1.680-1.860 (0.180)  1.680-1.860 (0.180)  1.680-1.860 (0.180)
ring ss    4.421-4.641 (0.220)  4.421-4.647 (0.226)  4.430-4.646 (0.216)  4.428-4.656 (0.228)
ring ff    1.580-1.656 (0.076)  1.580-1.657 (0.077)  1.581-1.658 (0.077)  1.581-1.660 (0.079)
=========  ==================  ==================  ==================  ==================

eco2 goes over its limit of 300 by 9: it adds 280 cells (153 of the cone,
85 of logic that the placement step's timing repair rebuilt for a miss of
1.0 ns on estimates, 18 registers, 24 buffers) and moves 29, one site or
so beside rebuilt and resized cells, in that same step. A trial with the
routed repair told not to move cells gave the same 280 and 29, so the
moves come from the placement step; no other cure was tried.

The fourth revision against the base
-------------------------------------

Sign-off counts an ECO against the revision it starts from. The fourth
revision's configuration was copied outside the project with the base's
DEF as its start and eco1's registers added to the new sinks it allows,
and run with ``--only frozen,goals`` on the working build (the same final
DEF):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 222 s
           note: clock_tree: frozen.except allows 28 changes
   FAIL  goals        0 of 10 items passed, 0 s
           fail eco_cells: 542 (at most 300)
   figures: eco_cells=542

Its figures: 493 cells added, 135 removed, 13 resized, 49 moved and 1,830
nets rerouted (release 1.3: 501). The other goals fail there only because
a partial run measures no other figure.

Hand-off
--------

``make handoff HANDOFF_RUN=r28 LEF_REF_DIR=<release 1.3's build folder>``
ran in the first clone after its ECO layouts were built (5 min 47 s). It
wrote the views of all four revisions, read each back, found every GDS
equal to its DEF in outline and routing layers, and every abstract's 410
signal pins equal to the pin file and its 412 pins and supply shapes equal
to release 1.3's abstract of the same revision (rebuilt from 3aef269,
whose base equals b19). Its clock checks passed, and the file list is
``runs/r28_release_files.rst``.

.. code-block:: text

   check_gds: PASS build/apricot_tnr/views/apricot_tnr.gds: top cell apricot_tnr, bbox (0.120, 0.880) to (2998.620, 2006.480) um, ...
   PASS  lef pins of build/apricot_tnr/views/apricot_tnr.lef
     410 signal pins of the pin file compared with the abstract's 410: 410 equal in layer and box
   check-clock: PASS
   release files: 4 revisions listed in build/handoff/release_files.rst

Other checks of this release
----------------------------

``make workload-full`` ran on commit b4bc3cb, whose RTL is that of
579a0b9, on the workload at 128 x 4 tiles, four frames:

.. code-block:: text

   BENCH PASS
   128x98 tiles: 3212343 cycles from seq_start to seq_done (+1079 beyond 12544 x 256), 26.15 frames/s at 84 MHz
   workload: images match the model in 4 of 4 frames
   workload: PASS (tile_cycles 256.00 at read latency 48, 14 s)

At read latency 49 the tile takes 256.28 cycles and the target fails, as in
runs r13 and r23. From ``seq_start`` to ``seq_done`` the frame takes 55
cycles more than its N + 4 periods.

``signoff lock`` passes on a clone of 579a0b9. On clones of 6e729f1,
6b83743, a7723f1 and 1fa64e3 it fails on ``tb/apricot_tnr_tb.sv`` alone
(``fail files: 1 of 20 locked files are missing or changed``), since the
locked testbench now holds the core reset cases that their RTL fails.

``.ci/run`` passed 6 checks in 557 s in a fresh clone of b4bc3cb with an
empty HOME, the reset unit test among them.

The metal-only steps on the new base
------------------------------------

``make eco2 ECO_METHOD=spares`` ran on a copy of the base in a clone of
b4bc3cb, at 4 layout threads. It bound eco2's cones to spares and routed
them add-only, with 3 violations left after the first binding round and 2
after the second, and in the third round, with the spares near those
violations passed over, it found no free spare of one cell:

.. code-block:: text

   eco route: FAIL, the router left 2 violations, see build/apricot_tnr_eco2/reports/7_1_eco_edit_route_drc.rpt
   eco_route crowded: 16 cells within 3.0 um of 2 violations
   Error: eco_edit.tcl, 436 ECO: refused, no free spare of sky130_fd_sc_hd__a41o_1 within 300 um of (2167.6, 1472.2)

Its timing was not reached. eco1 and eco1_eco2 were not tried that way.

Not run, or not read
--------------------

* eco1's whole sign-off: stopped after 26 groups; ``rtl``, ``lvs``,
  ``drc`` and ``goals`` were not run on it, and its power figure was not
  read.
* eco2's whole sign-off: killed for memory after ``placement``; ``rtl``,
  ``lvs``, ``drc``, ``power``, ``ir``, ``routing``, ``frozen``, ``clocks``,
  ``exceptions``, ``constrained``, ``sdc`` and ``goals`` were not run on
  it in this run (``frozen``, ``electrical``, ``slack`` and ``clocks`` passed
  in run r27's partial run on the same DEF). Its goal of 300 cells fails
  in any case.
* ``faults`` ran at the base level only, where the own checks are planted.
* The power report by part and unit (``make report-power``) was not run on
  this release.
