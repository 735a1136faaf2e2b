r08: make signoff from a clean checkout
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit b339548
with an empty build folder: synthesis, the whole layout flow to GDS, the own
checks on the final layout and netlist, then the whole sign-off run. It took
49.5 minutes on 8 layout threads, of which sign-off took about 45.

The layout is bit for bit the one of r07: the final DEF and the synthesized
netlist have the same checksums as those of the working tree
(``dfe95c0a...`` and ``982c6bb6...``), since seeds and thread counts are
fixed.

Own checks
----------

.. code-block:: text

   equiv place: PASS (exit 0, 17 s)
   equiv synth: PASS (exit 0, 13 s)
   scan-check: PASS (8 chains, 2 s)
   xcheck rtl: PASS (1 s)
   xcheck synth: PASS (0 s)
   floorplan targets met
   core_clk   ss_100C_1v60    13692     4.663     5.147     0.484 pass
   ring_clk   ss_100C_1v60     1511     2.899     2.951     0.052 pass
   core_clk   ff_n40C_1v95    13692     1.710     1.894     0.184 pass
   ring_clk   ff_n40C_1v95     1511     1.051     1.074     0.024 pass
   check-clock: PASS

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 321 s
   PASS  antenna      1 of 1 items passed, 161 s
   PASS  lvs          11 of 11 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 2686 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_cycles=256 synth_cells=57924 core_area_um2=5.9141e+06 cell_area_um2=8.7803e+05
            wire_length_um=4.8668e+06 power_mw=152.76 setup_slack_ns=0.2013 hold_slack_ns=0.063693
   SIGNOFF PASS apricot_tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   make signoff: every check passed

The lock check was not applicable in the clone, which stands alone; in the
working tree it passed in r07. ``runs/signoff.csv`` holds the recorded figures; the next run
compares its main figures with them within 2%.

Notes of the run: DRC checked no density; the SRAMs are black boxes in DRC
and LVS; 246 of 46,351 compare points of the ``rtl`` check rest on 20,000
random cycles (products in ``u_blend``), the rest are proved; IR drop is
static with ideal supplies at the 73 met5 straps of each rail.
