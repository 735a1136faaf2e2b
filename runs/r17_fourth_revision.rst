r17: the fourth revision, both changes on one layout
====================================================

Release 1.0 carries each late change in a revision of its own. If both are
approved, the chip needs one layout with both, so this run builds a fourth
level, ``apricot_tnr_eco1_eco2``. Its RTL is the frozen RTL with
``eco1.patch``, ``eco2.patch`` and ``eco1_eco2.patch`` applied in that
order, and the second change is made as an ECO on the routed database of
the first revision. The run also changes the ECO cone builder so that it
refuses a net that matches only in operation, and tries the builder on the
clock-tree trial of run r14, where the old builder had taken such a net.

The records below come from the working build at commits c3a217d and
31a68e6. Every layout step ran on 8 threads.

Joining the patches
-------------------

The two patches apply to a copy in either order, with offsets but no
conflict, and give the same sources both ways. The bench, model and
documents of the two changes don't meet, so the joining patch
``eco1_eco2.patch`` only gives the workload's last frame a grain limit.
That frame's re-injected grain reaches 10 steps, and a limit of 1 (8
steps) clips 25 pixels above and 45 below of 6,144, while the writes go out
in bursts of eight staged beats:

.. code-block:: text

   workload frame 3: GRAIN_LIMIT 1 clips 25 high and 45 low of 6144 pixels
   [394586000] frame 3: 24 tiles match the model, written every 256.0 cycles
   FIGURE tile_cycles 256.00
   workload: PASS (tile_cycles 256.00 at read latency 48, 0 s)

(the case generator of the joined copy, and ``tools/workload.sh`` on its RTL
with the simulator). The same frame runs at gate level in sign-off.

Which change goes second
------------------------

Both orders were built up to the final stage, each on its base's routed
database. Cells were counted here by comparing component names and places
of the final DEF with the base's, without taps, fill and decap, a count
that read 243 and 299 for the two released ECOs where sign-off gives 241
and 297.

.. list-table::
   :header-rows: 1

   * - order
     - new logic cells (cone builder)
     - cells added and moved (own count)
     - setup at ss (flow's extraction)
   * - grain limit on the first revision's database
     - 202, 18 new flops
     - 241
     - +0.068 ns
   * - write bursts on the second revision's database
     - 189, 8 new flops (with resubstitution)
     - 244
     - +0.215 ns

The cell counts are within three of each other, and both meet setup, so
the order stays as the change was asked for: the grain limit goes onto the
first revision. Sign-off of that order measured +0.196 ns (below). On the
frozen database the grain limit took 297 cells, because the setup repair
before routing started from -3.45 ns at ``u_grain.o3[6]`` and inserted 38
buffers and sized 144 cells. On the first revision's database the same
repair started from -0.418 ns at a frozen end point (``u_blend.g1[3]``)
and changed nothing, and no new cell drove a net long enough to be sized
up (27 were on the frozen database). The new cells stand in the same area
in both (x 1895 to 2186 um, y 1137 to 1540 um). Why the new logic reads
so much slower on the frozen database before routing was not traced.

The cone builder and the mode inputs
------------------------------------

The builder matches the changed netlist's nets with routed nets on random
values, with ``scan_en`` and ``test_mode`` held at 0 as in the equivalence
check. On the clock-tree trial of run r14 (``build/cts_try/s200``) that
let it tie the reset of the six new ``u_regs.cfg_grain_limit`` flops to
``net17784``, two buffers behind ``u_core_rst.stage2``, ahead of the gate
that holds the reset off in test mode. The scan shift of that trial then
failed.

The builder now simulates the changed and routed netlists a second time
with both mode inputs free and refuses a routed net whose values differ
there. The nets it reuses, and with ``--resubstitute`` the whole edit, are
proved by ``cec`` with the mode inputs free. Run again on the same trial
layout and the second change, the new builder refused the ungated reset
nets and took ``net18060``, the end of the gated reset tree:

.. code-block:: text

   old builder  eco_reconnect {u_regs.cfg_grain_limit[0]$_DFFE_PP0P_} RESET_B [eco_find_net {net17784}]
   new builder  eco_reconnect {u_regs.cfg_grain_limit[0]$_DFFE_PP0P_} RESET_B [eco_find_net {net18060}]
   nets whose routed matches were refused as alike only with scan_en and test_mode at 0: 7
     _016668_: net17784, net17785, net22053, net2868 ...

The other six refusals are nets that are constant in operation, where
nets of the scan-enable tree and similar match only with the mode inputs at
0. The trial's edit was not placed and routed again, so its scan shift was
not run with the new builder. On the frozen layout the new builder gives
the same edits as before, byte for byte (eco1 ``c1f9a0ba...``, eco2
``8fc50da6...``), and on the first revision's layout it refused the same
kinds of nets (7) for the fourth revision.

Own checks and sign-off of the fourth revision
----------------------------------------------

``make eco1_eco2-checks``, which now also runs the four-state reset run on
the patched RTL and the routed netlist, passed:

.. code-block:: text

   equiv equiv: PASS (exit 0, 15 s)
   scan shift: all 8 chains passed
   xcheck rtl: PASS (0 s)
   xcheck netlist: PASS (1 s)
   pass  utilization 46.5% (79338 cells without taps, 946192 um2 of cells and 1804117 um2 of macros; target 45 +- 2)
   ring_clk   ss_100C_1v60     1523     2.904     2.981     0.078 pass
   check-clock: PASS
   eco1_eco2 checks: PASS

The chains are 1954 flops each but chain 4 (1955) and chain 5 (1967), and
chain 7 has 1523. A whole sign-off of the level (48 minutes) passed 30
checks and failed only ``record``, since ``runs/signoff.csv`` had no row
for the new level yet:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 577 s
           note: clock_tree: frozen.except allows 18 changes
   PASS  slack        42 of 42 items passed, 401 s
   PASS  rtl          7 of 7 items passed, 1195 s
           note: not a full proof: 247 of 46429 compare points rest on 20000 random cycles (u_blend.prod4[10], ...)
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.1964 hold_slack_ns=0.06399 ... eco_cells=241
   SIGNOFF FAIL apricot_tnr_eco1_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The release run r18 then wrote that row. The four drawn mutants that
survive at the other levels (6, 9, 22 and 99) survive here too.

The early sign-off on a level's synthesized netlist
---------------------------------------------------

The landing checks run the early sign-off on the frozen level's placed
design only. Tried on the fourth revision's synthesized netlist, it failed
its ``exceptions`` item, because the scan-port bounds of the SDC match no
path before the chains are stitched:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 51 s
           fail paths: 2 of 15 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:58, set_max_delay at constraints/func.sdc:60

So the ECO levels have no early run in the landing checks, and their SDC is
held to the limits by ``make signoff`` alone.
