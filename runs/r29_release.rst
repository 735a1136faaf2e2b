r29: release 1.5, every level signed off
========================================

Release 1.4's release run r28 signed off the base but none of the three
ECO levels: eco1's and eco2's whole sign-offs were killed for memory or
stopped, eco1_eco2's failed on a start file that its make target left
unbuilt, and eco2 took 309 cells against sign-off's 300. This run mends
eco2's count and signs off each ECO level, one whole sign-off at a time on
the working builds, since two side by side overran the machine's 47 GB in
run r28.

eco2's cell count
-----------------

In run r28 eco2 added 280 cells and moved 29 old ones against the base.
Comparing the stages' DEFs of the working build showed where the moves
came from: 19 in the placement step (``7_1_eco_edit``), whose timing
repair on placement estimates had the old cells only under
``set_dont_touch`` and shifted neighbours by a site while it rebuilt the
grain limit's cones (the legalization after it, with the old cells locked,
moved nothing), and 11 in the routed repair (``7_2_eco_repair``), which
sized old cells and moved them and their neighbours; one of the 30 is an
antenna diode, and sign-off counted 29. Three trials ran in
a clone of c7c6cec on a copy of the base's database, at 8 layout threads,
each from the stage that changed:

=====================================================  =====  =====  ===============
trial                                                  added  moved  setup, flow
=====================================================  =====  =====  ===============
release 1.4 (run r28)                                  280    29     +0.128 (+0.114)
old cells locked through both repairs, margin 0.1 ns   304    0      +0.128
the same, routed repair's setup margin 0 ns            294    0      +0.024 (+0.008)
=====================================================  =====  =====  ===============

Setup is the routed repair's own reading at ss after its last round, in
ns, and in parentheses the flow's final report, where it was kept.

The first lock, set before ``remove_fillers``, held the fill too, and the
routed repair could place none of its buffers (detailed placement failed,
and the round was undone); the lock now follows ``remove_fillers``. With the old cells locked the
placement step's repair rebuilt 97 cells of logic in place of 85 and moved
nothing. The routed repair's setup margin of 0.1 ns then cost 10 buffers
on paths that met already (+0.024 ns on the repair's extraction before it
ran); at 0 ns the routed repair mends only slew and load (27 buffers).
The flow's final report reads +0.008 ns at ss, the base's own figure in
the flow (run r27, b24). In run r28 the routed repair had started from
-0.161 ns and lifted every path below 0.1 ns, base paths too, which is
where it sized and moved old cells. Sign-off's
``frozen`` group alone on that DEF counted 294 added, 0 moved, 0 resized,
54 removed and 617 nets rerouted, and ``make eco2-checks`` passed. The
settings went in as ``ECO_KEEP_PLACES_eco2`` and ``ECO_SETUP_MARGIN_eco2``
(685b46b); eco1 and eco1_eco2 keep the defaults, and in the clone they
rebuilt bit for bit as in run r28 (final DEFs ``3a84bb39...`` and
``0dcb2d68...``).

Sign-off
--------

Each whole sign-off ran by its make target (``make eco1-signoff
SIGNOFF_ARGS=--record`` and likewise), which first made the revision
again where its inputs had changed, ran its own checks and then the
sign-off, alone on the machine but for layout and check runs of a few GB
that were told to give way first (``oom_score_adj`` 1000):

* eco1 at c7c6cec, 17:42 to 19:05 (83 min): the make target first made
  eco1 again (the documents it copies had changed), with run r28's final
  DEF (``3a84bb39...``); own checks passed; SIGNOFF PASS.
* eco2 at 10b0db0, 19:06 to 20:31 (85 min): made again with its new
  settings (final DEF ``673c4e62...``, as in the clone); own checks
  passed; SIGNOFF PASS.
* eco1_eco2 at 10b0db0, with eco2's new rows of ``runs/signoff.csv`` not
  yet committed, 20:31 to 21:38 (67 min): its layouts, made again at
  10b0db0 beside eco2's sign-off, had run r28's final DEFs (``3a84bb39...``
  for eco1, ``0dcb2d68...``); own checks passed; SIGNOFF PASS.

.. code-block:: text

   eco1 checks: PASS                         (eco1, c7c6cec)
   PASS  frozen       8 of 8 items passed, 773 s
   PASS  rtl          7 of 7 items passed, 1778 s
   PASS  lvs          11 of 11 items passed, 2438 s
   PASS  drc          3 of 3 items passed, 4370 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=115.69 period_ns=11.9 setup_slack_ns=0.17737 hold_slack_ns=0.11015 ... eco_cells=242
   SIGNOFF PASS apricot_tnr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   eco2 checks: PASS                         (eco2, 10b0db0)
   PASS  frozen       8 of 8 items passed, 857 s
   PASS  rtl          7 of 7 items passed, 1853 s
   PASS  lvs          11 of 11 items passed, 2608 s
   PASS  drc          3 of 3 items passed, 4235 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=115.64 period_ns=11.9 setup_slack_ns=0.030811 hold_slack_ns=0.11015 ... eco_cells=294
   SIGNOFF PASS apricot_tnr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   eco1_eco2 checks: PASS                    (eco1_eco2, 10b0db0)
   PASS  frozen       8 of 8 items passed, 702 s
   PASS  rtl          7 of 7 items passed, 1561 s
   PASS  lvs          11 of 11 items passed, 2226 s
   PASS  drc          3 of 3 items passed, 3800 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=115.75 period_ns=11.9 setup_slack_ns=0.17749 hold_slack_ns=0.11015 ... eco_cells=300
   SIGNOFF PASS apricot_tnr_eco1_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Times after a group are seconds from the start of that sign-off. At each
level ``rtl`` left some compare points of u_blend's and u_grain's products
on 20,000 random cycles, not a proof (table below), and compared only with
``scan_en`` and ``test_mode`` at 0. ``drc`` checked no density and left the
SRAMs as black boxes, as in earlier runs.

Figures
-------

=====================================  ============  ============  ============  ============
figure                                 base (r28)    eco1          eco2          eco1_eco2
=====================================  ============  ============  ============  ============
setup slack at ss (ns)                 +0.031        +0.177        +0.031        +0.177
hold slack (ns)                        +0.110        +0.110        +0.110        +0.110
power at tt (mW)                       115.58        115.69        115.64        115.75
cells added or moved (limit 300)       n/a           242           294           300
nets rerouted                          n/a           1,066         617           768
compare points on random cycles        17/46,097     17/46,121     16/46,151     15/46,175
clock slew at tt (ps, limit 150)       116.2         116.2         119.9         116.6
placed cells                           82,162        82,318        82,402        82,520
=====================================  ============  ============  ============  ============

The base's column is release 1.4's release run r28 at 579a0b9; release
1.5 keeps that layout bit for bit. ``--record`` wrote eco1's, eco2's and
eco1_eco2's rows of ``runs/signoff.csv``; the base's row is run r28's.

Hand-off
--------

``make handoff HANDOFF_RUN=r29 LEF_REF_DIR=<release 1.3's build folder>``
ran at 10b0db0 in the working tree after the layouts were built, beside
eco2's sign-off (6 min 26 s). It wrote the views of all four revisions,
read each back, found every GDS equal to its DEF in outline and routing
layers, and every abstract's 410 signal pins equal to the pin file and its
412 pins and supply shapes equal to release 1.3's abstract of the same
revision. Its clock checks passed. The base's, eco1's and eco1_eco2's
view files are byte for byte those of run r28; eco2's are new. The file
list is ``runs/r29_release_files.rst``.

.. code-block:: text

   check_gds: PASS build/apricot_tnr_eco2/views/apricot_tnr.gds: top cell apricot_tnr, bbox (0.120, 0.880) to (2998.620, 2006.480) um, ...
   PASS  lef pins of build/apricot_tnr_eco2/views/apricot_tnr.lef
     410 signal pins of the pin file compared with the abstract's 410: 410 equal in layer and box
   check-clock: PASS
   release files: 4 revisions listed in build/handoff/release_files.rst

Other checks
------------

``.ci/run`` passed 6 checks in 528 s in a fresh clone of 10b0db0, run
with an empty environment but ``PATH`` and ``PDK_ROOT`` and an empty
``HOME``. ``signoff lock`` passed at 10b0db0 beside the locked files
(``LOCK PASS``, 0 of 20 locked files missing or changed).

Not run, or not read
--------------------

* No release run from an empty build folder: each level was signed off on
  a working build, and the base not again at all (run r28 signed it off
  at 579a0b9, and no input of its stages changed after that commit).
* ``faults`` runs at the base level only, where the own checks are
  planted, so it did not run in this run.
* ``make workload-full`` and the power report by part and unit (``make
  report-power``) were not run; the RTL is release 1.4's.
* The metal-only steps were not run.
