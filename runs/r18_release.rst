r18: release run of release 1.1, four levels
============================================

Commit a7723f1 was cloned into a folder beside the project checkout, where
the locked limits lie, and given an empty build folder. Two make calls ran
in it, one after the other, on the default 8 layout threads:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record
   make handoff HANDOFF_RUN=r18

The first rebuilt the frozen design from the RTL to GDS, ran the own checks
on its final layout and its sign-off, then built both ECOs on its routed
database and the fourth revision on the first ECO's, each with its own
checks and sign-off. It ended ``make signoff: every check passed`` after
3 hours 18 minutes (11,874 s). The second wrote, read back and listed the
views of all four revisions in 85 s. The commits after a7723f1 change only
documents and run records.

The final DEFs of the first three levels are bit for bit those of run r16
(MD5 ``dfe95c0a...``, ``e77a4af4...``, ``0a32d90f...``), and the fourth's
equals that of the working build of run r17 (``2a7f1f56...``).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS apricot_tnr: 30 passed; not applicable: frozen, rebuilt, levels, record
   eco1 checks: PASS
   SIGNOFF PASS apricot_tnr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   eco2 checks: PASS
   SIGNOFF PASS apricot_tnr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   equiv equiv: PASS (exit 0, 14 s)
   scan-check: PASS (8 chains, 1 s)
   xcheck rtl: PASS (0 s)
   xcheck netlist: PASS (1 s)
   pass  utilization 46.5% (79338 cells without taps, 946192 um2 of cells and 1804117 um2 of macros; target 45 +- 2)
   check-clock: PASS
   eco1_eco2 checks: PASS
   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 276 s
   PASS  frozen       5 of 5 items passed, 484 s
   PASS  rtl          7 of 7 items passed, 1103 s
   PASS  lvs          11 of 11 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_cycles=256 synth_cells=58003 ... power_mw=152.95 ... setup_slack_ns=0.1964 hold_slack_ns=0.06399 ... eco_cells=241
   SIGNOFF PASS apricot_tnr_eco1_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: every check passed

``lock`` and ``goals`` passed at every level, and the frozen level's nine
planted faults were each caught (``faults``, 87 s). The ECO levels now also
run the four-state reset run on their patched RTL and routed netlist.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup at ss
     - hold
     - cells added or moved (limit 300)
     - power
     - coverage, lines and branches
   * - apricot_tnr
     - SIGNOFF PASS, 30 checks
     - +0.201 ns
     - +0.064 ns
     - n/a
     - 152.76 mW
     - 99.6%, 99.2%
   * - apricot_tnr_eco1
     - SIGNOFF PASS, 30 checks
     - +0.197 ns
     - +0.064 ns
     - 241
     - 152.88 mW
     - 99.8%, 99.5%
   * - apricot_tnr_eco2
     - SIGNOFF PASS, 30 checks
     - +0.295 ns
     - +0.063 ns
     - 297
     - 152.88 mW
     - 99.6%, 99.2%
   * - apricot_tnr_eco1_eco2
     - SIGNOFF PASS, 30 checks
     - +0.196 ns
     - +0.064 ns
     - 241 against eco1
     - 152.95 mW
     - 99.8%, 99.5%

The first three levels' figures equal those of run r16, and ``--record``
added the fourth level's 15 rows to ``runs/signoff.csv`` and changed no
other row. At every level 27 of 30 drawn mutants and 19 of 20 in control
were caught, and the survivors are the four of ``doc/verification.rst``.
At every level sign-off compared the netlists with the RTL with
``scan_en`` and ``test_mode`` at 0, and left the products of u_blend to
random cycles: 246 of 46,351 compare points (frozen), 246 of 46,375 (eco1),
247 of 46,405 (eco2) and 247 of 46,429 (eco1_eco2).

The fourth revision against the frozen design
---------------------------------------------

Sign-off counts an ECO against the revision it starts from. To count the
fourth revision against the frozen design, its configuration was copied
outside the project with the frozen DEF as the start and ``u_stage.beats*``
added to the registers allowed as new sinks, and run with
``--only frozen,goals`` on the working build (the same final DEF):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 163 s
           note: clock_tree: frozen.except allows 26 changes
   FAIL  goals        0 of 4 items passed, 0 s
           fail eco_cells: 482 (at most 300)
   figures: eco_cells=482

The frozen check's report gives 469 cells added and 13 moved, with 161
removed and 9 resized. The other goals failed only because the partial run
measured none of their figures. The 482 cells are the sum of the two steps,
each within its own limit of 300.

Hand-off
--------

``make handoff`` wrote 15 view files for each revision, read each back in
eight runs of the layout tool, measured the clock trees again and wrote the
file list, committed as ``runs/r18_release_files.rst``. The 45 files of the
first three revisions have the same SHA-256 as in run r16. The fourth
revision's register map shows ``GRAIN`` bits 13:8 as ``GRAIN_LIMIT`` and the
clean records and output pixels in bursts of 8 beats.

.. list-table::
   :header-rows: 1

   * -
     - frozen
     - eco1
     - eco2
     - eco1_eco2
   * - netlist instances, nets
     - 79,036, 79,458
     - 79,197, 79,617
     - 79,253, 79,664
     - 79,345, 79,758
   * - supply pins per rail
     - 158,065
     - 158,387
     - 158,499
     - 158,683
   * - netlist and SPEF, func: setup at ss, hold at ff
     - +0.152, +0.132 ns
     - +0.150, +0.132 ns
     - +0.198, +0.132 ns
     - +0.068, +0.132 ns
   * - port setup at ss, netlist and model
     - +0.606, +0.612 ns
     - +0.367, +0.373 ns
     - +0.605, +0.611 ns
     - +0.368, +0.374 ns
   * - ring_clk at ss, earliest to latest
     - 2.899 to 2.951 ns
     - 2.903 to 2.951 ns
     - 2.903 to 3.004 ns
     - 2.904 to 2.981 ns

core_clk reads 4.663 to 5.147 ns at ss in all four. The netlist slacks are
on the flow's own extraction, which the SPEF views carry, so they differ
from sign-off's. The fourth revision's ring_clk arrival at the reference
register (2.783 ns at ss, 1.016 ns at ff, in ``doc/integration.rst``) was
taken from its models' SDC: the ring input delays there exceed the frozen
design's by 0.0051 to 0.0055 ns at ss and 0.0017 to 0.0019 ns at ff, which
is added to the frozen design's arrival of run r15.

What was not run or read
------------------------

* The GDS of each revision was written and listed but not read back.
* The interface descriptions were only copied and listed, apart from the
  look at the fourth's register map above.
* ``faults`` ran at the frozen level only, where the own checks are
  planted. The ECO levels run the same checks through their own make
  targets.
* Paths through the SRAMs, their power and so the IR drop are estimates,
  since the SRAMs have typical views only. Sign-off notes this at each
  level.
* ``make workload-full`` (run r13) is outside ``make signoff`` and was not
  run again, and the full-width workload was not run with both changes.
* The landing checks were run once in a fresh clone of 7c4b53e with an
  empty HOME (5 checks passed, 7 min 25 s), before this run ended.
