r16: release run, make signoff with the lock compared and make handoff
======================================================================

Commit b601bf6 was cloned into a folder beside the project checkout, where
the locked limits lie, given an empty build folder, and two make calls ran
in it, one after the other:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record
   make handoff HANDOFF_RUN=r16

The first rebuilt the frozen design from the RTL to GDS, ran the own checks
on its final layout and its sign-off, then built both ECOs on the routed
database and ran their own checks and sign-off. It took 2 hours 44 minutes (9,846 s) on
8 layout threads. The second wrote, read back and listed the views of all
three revisions in 59 s. This is the closure run of the locked
outline and the release run of release 1.0. The commits after b601bf6
change only documents and run records.

Since run r12 the locked limits carry the outline as a goal on die area,
the block's sign-off plants nine faults in the own checks, the flow calls
the layout tool's own steps through a hook file, and the GDS is streamed
without timestamps. None of these changed the layouts: the final DEFs are
bit for bit those of r12 (``dfe95c0a...``, ``e77a4af4...`` for eco1 with
its edit ``c1f9a0ba...``, ``0a32d90f...`` for eco2).

Frozen design
-------------

.. code-block:: text

   equiv place: PASS (exit 0, 18 s)
   equiv synth: PASS (exit 0, 12 s)
   scan-check: PASS (8 chains, 1 s)
   xcheck: PASS
   pass  utilization 46.5% (79029 cells without taps, 943728 um2 of cells and 1804117 um2 of macros; target 45 +- 2)
   floorplan targets met
   check-clock: PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 471 s
   PASS  lvs          11 of 11 items passed, 1620 s
   PASS  drc          3 of 3 items passed, 2901 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 102 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_cycles=256 synth_cells=57924 die_area_um2=6.0138e+06 ... power_mw=152.76 setup_slack_ns=0.2013 hold_slack_ns=0.063693 ...
   SIGNOFF PASS apricot_tnr: 30 passed; not applicable: frozen, rebuilt, levels, record

The die is 6,013,800 um2, inside the locked goal of 5,935,000 to
6,066,000 um2. The nine faults each turned their own check from pass to
fail, as in the README's table.

First ECO, write bursts of eight beats
--------------------------------------

.. code-block:: text

   eco1 checks: PASS
   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 342 s
   PASS  frozen       5 of 5 items passed, 524 s
   PASS  drc          3 of 3 items passed, 2932 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_tile_cycles=256 synth_cells=58006 ... power_mw=152.88 setup_slack_ns=0.19745 hold_slack_ns=0.063849 ... eco_cells=241
   SIGNOFF PASS apricot_tnr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Second ECO, grain limit
-----------------------

.. code-block:: text

   eco2 checks: PASS
   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 298 s
   PASS  frozen       5 of 5 items passed, 537 s
   PASS  drc          3 of 3 items passed, 2852 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_tile_cycles=256 synth_cells=59607 ... power_mw=152.88 setup_slack_ns=0.29514 hold_slack_ns=0.063397 ... eco_cells=297
   SIGNOFF PASS apricot_tnr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: every check passed

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup at ss
     - hold
     - cells added or moved (limit 300)
     - power
   * - apricot_tnr
     - SIGNOFF PASS, 30 checks
     - +0.201 ns
     - +0.064 ns
     - n/a
     - 152.76 mW
   * - apricot_tnr_eco1
     - SIGNOFF PASS, 30 checks
     - +0.197 ns
     - +0.064 ns
     - 241
     - 152.88 mW
   * - apricot_tnr_eco2
     - SIGNOFF PASS, 30 checks
     - +0.295 ns
     - +0.063 ns
     - 297
     - 152.88 mW

Every figure equals that of run r12, and ``--record`` wrote a
``runs/signoff.csv`` identical to the committed one. The four mutants that
survive the bench (listed in the README) survive at all three levels, within
the bars.

Hand-off
--------

``make handoff`` wrote 15 view files for each revision, read each
revision back in eight runs of the layout tool, measured the clock trees
again and wrote the file list, committed as ``runs/r16_release_files.rst``
(every file with its size and SHA-256). The read-back found every file and
linked every view:

.. list-table::
   :header-rows: 1

   * -
     - frozen
     - eco1
     - eco2
   * - netlist instances, nets
     - 79,036, 79,458
     - 79,197, 79,617
     - 79,253, 79,664
   * - supply pins per rail (netlist with supplies)
     - 158,065
     - 158,387
     - 158,499
   * - netlist and SPEF, func: setup at ss, hold at ff
     - +0.152, +0.132 ns
     - +0.150, +0.132 ns
     - +0.198, +0.132 ns
   * - port setup at ss, netlist and model
     - +0.606, +0.612 ns
     - +0.367, +0.373 ns
     - +0.605, +0.611 ns
   * - core_clk at ss, earliest to latest
     - 4.663 to 5.147 ns
     - 4.663 to 5.147 ns
     - 4.663 to 5.147 ns
   * - ring_clk at ss, earliest to latest
     - 2.899 to 2.951 ns
     - 2.903 to 2.951 ns
     - 2.903 to 3.004 ns

The netlist slacks are on the flow's own extraction, which the SPEF views
carry, so they differ from sign-off's. The warnings are those of run r15:
the second read of each SRAM typical view, a model linked without a LEF,
and the ports that the SDC bounds only with ``set_max_delay`` (resets and
scan pins), which the timer lists as missing port delays.

What was not run or read
------------------------

* The GDS of each revision was written and listed but not read back.
* The interface descriptions were only copied and listed.
* The block's SDC was read with the netlist, not with the timing models,
  which take their own SDC of each mode.
* ``faults`` ran at the frozen level only, where the own checks are
  planted. The ECOs run the same checks through ``eco1-checks`` and
  ``eco2-checks``.
* Paths through the SRAMs, their power and so the IR drop are estimates,
  since the SRAMs have typical views only. Sign-off notes this at each
  level.
* ``make workload-full`` (run r13) is outside ``make signoff`` and was not
  run again.
