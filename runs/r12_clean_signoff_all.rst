r12: make signoff from a clean checkout, every level
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ff080ae
with an empty build folder. Since that commit, ``make signoff`` also builds
both ECOs on the frozen layout and runs their own checks and sign-off, so
this one call covered the frozen design, eco1 and eco2. It took 2 hours 38
minutes on 8 layout threads, of which the three sign-off runs took
about 2 hours 20.

The frozen layout is bit for bit that of r07 and r08 (final DEF
``dfe95c0a...``). The first ECO's edit and final DEF have the same
checksums as those of run r11 (``c1f9a0ba...`` and ``e77a4af4...``), and
the second ECO's final DEF those of run r09 (``0a32d90f...``).
The lock check is not applicable in a clone that has no lock beside it.

Frozen design
-------------

.. code-block:: text

   equiv place: PASS (exit 0, 16 s)
   equiv synth: PASS (exit 0, 13 s)
   scan-check: PASS (8 chains, 1 s)
   xcheck: PASS
   floorplan targets met
   check-clock: PASS
   PASS  slack        42 of 42 items passed, 316 s
   PASS  lvs          11 of 11 items passed, 1566 s
   PASS  drc          3 of 3 items passed, 2643 s
   figures: ... power_mw=152.76 setup_slack_ns=0.2013 hold_slack_ns=0.063693 ...
   SIGNOFF PASS apricot_tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

First ECO, write bursts of eight beats
--------------------------------------

.. code-block:: text

   eco1 checks: PASS
   PASS  bench        16 of 16 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  slack        42 of 42 items passed, 341 s
   PASS  frozen       5 of 5 items passed, 547 s
   PASS  drc          3 of 3 items passed, 3095 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=152.88 setup_slack_ns=0.19745 hold_slack_ns=0.063849 ... eco_cells=241
   SIGNOFF PASS apricot_tnr_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Second ECO, grain limit
-----------------------

.. code-block:: text

   eco2 checks: PASS
   PASS  bench        16 of 16 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  slack        42 of 42 items passed, 333 s
   PASS  frozen       5 of 5 items passed, 496 s
   PASS  drc          3 of 3 items passed, 2669 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=152.88 setup_slack_ns=0.29514 hold_slack_ns=0.063397 ... eco_cells=297
   SIGNOFF PASS apricot_tnr_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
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
     - SIGNOFF PASS, 28 checks
     - +0.201 ns
     - +0.064 ns
     - n/a
     - 152.76 mW
   * - apricot_tnr_eco1
     - SIGNOFF PASS, 29 checks
     - +0.197 ns
     - +0.064 ns
     - 241
     - 152.88 mW
   * - apricot_tnr_eco2
     - SIGNOFF PASS, 29 checks
     - +0.295 ns
     - +0.063 ns
     - 297
     - 152.88 mW

The four mutants that survive the bench (listed in the README) survive in
all three runs, within the bars of 26 of 30 and 14 of 20 (27 and 19 were
caught).
