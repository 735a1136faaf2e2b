r09: second ECO, grain limit
============================

``make eco2`` applied ``eco/eco2.patch`` to a copy of the sources (commit
5616e6d): the grain limit ``L`` in ``GRAIN`` bits 13:8 through the pending,
committed and core copies, and the clamp of ``n`` to ``-8 L .. 8 L`` in
``tnr_grain``. The patch also brings the model, the case generator (frames
at limits of 1, 6 and 63, each clipping pixels on both sides), the bench
(case folder by plusarg, the register's new bits) and the documents.

Edit
----

.. code-block:: text

   end points that differ: 66
   registers added: 18
   new logic cells: 204
   end points that looked unchanged but were proved different: 6
   nets of the routed design that looked alike but were proved different: 19
   ECO: 222 cells added, 82 cells removed as unloaded

The first layout of this edit missed setup by 3.12 ns at ss, from
``u_regs.cfg_grain_limit[0]`` through 25 new cells to ``u_grain.o3[6]``:
the new clamp, adder and output clamp, all at the sizes and in the places
that the edit gave them. A repair of setup on placement estimates before
routing, with every old cell kept untouched and no buffers added, rebuilt
that logic (204 cells became 177 and 46 rebuilt ones) and the flow then
read +0.198 ns.

Sign-off
--------

The whole run of ``signoff/apricot_tnr_eco2.toml`` (43 minutes) passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
   PASS  crossings    9 of 9 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  slack        42 of 42 items passed, 330 s
   PASS  frozen       5 of 5 items passed, 495 s
   PASS  rtl          7 of 7 items passed, 1045 s
   PASS  drc          3 of 3 items passed, 2541 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: cells_added=297 cells_removed=82 cells_resized=0 cells_moved=0 nets_rerouted=735
            synth_cells=59607 power_mw=152.88 setup_slack_ns=0.29514 hold_slack_ns=0.063397
   SIGNOFF PASS apricot_tnr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's own checks passed too: the equivalence check against the patched RTL (equal
in 17 s), the scan shift through all eight chains (chain 7 now 1523 flops,
chain 4 1960), the floorplan and the clock trees (ring_clk spread 0.101 ns at
ss with the twelve new ring-side flops).

.. list-table:: Frozen design and second ECO
   :header-rows: 1

   * - figure
     - r08 (frozen)
     - r09 (eco2)
   * - setup, sign-off
     - +0.201 ns
     - +0.295 ns
   * - hold, sign-off
     - +0.064 ns
     - +0.063 ns
   * - power
     - 152.76 mW
     - 152.88 mW
   * - cells added or moved
     - n/a
     - 297 (limit 300)

297 of 300 leaves little room: a third of the added cells are the repair's
rebuilt logic and buffers, and another repair would likely go over.
