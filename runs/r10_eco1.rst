r10: first ECO, write bursts of eight beats
===========================================

``make eco1`` applied ``eco/eco1.patch`` (``BURST_BEATS`` 16 to 8 in
``tnr_axi_wr``, with the bench's expected bursts and the documents) to a
copy of the sources and edited the frozen layout (commit 5616e6d).

First tries
-----------

The first edit took 101 cells, chosen by random simulation alone. The
equivalence check with the patched RTL then ended INCONCLUSIVE with 16
points that differ (``u_stage.beats[3]`` and its seven twins, data), and a
simulation on other random values showed 11 end points of the edited
netlist apart from the changed netlist. 47 nets of the routed design that
the edit had taken matched the wanted logic only on the random values, and
two end points that looked unchanged were not. With every taken net and
every such end point proved by ABC's ``cec``, the edit grew to 282 cells,
and the result proved equal on all 33,950 end points.

Two ways to shrink it were tried and dropped: mapping the new cones again
for area with ABC (274 cells became 312), and moving the loads of a single
net onto new logic (11 end points corrected, 5 cells saved, and two end
points broken that only a proof caught). Restricting the repair before
routing to sizing and pin swaps gave 354 cells against 355 in the flow's own count.

Sign-off
--------

.. code-block:: text

   end points that differ: 57
   registers added: 8
   new logic cells: 274
   PASS  bench        16 of 16 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  slack        42 of 42 items passed, 360 s
   PASS  frozen       5 of 5 items passed, 492 s
   PASS  drc          3 of 3 items passed, 2452 s
   OPEN  goals        2 of 3 items passed, 0 s
   figures: cells_added=350 cells_removed=80 cells_resized=0 cells_moved=2
            setup_slack_ns=0.29369 hold_slack_ns=0.06432 power_mw=152.9 eco_cells=352
   SIGNOFF OPEN apricot_tnr_eco1 (not signed off): 29 passed; open: goals

Every check but the cell limit passes. The ECO's own checks passed too:
the equivalence check against the patched RTL (equal in 12 s), the scan shift, the
floorplan and the clock trees.

The limit is missed by 52 cells. The eight new flops each sit behind an AND
of 32 mask bits, which the frozen design never built (it needed only
bit 4 of each staged-beat count), and the write control's state and
counters come from the changed synthesis, which structures them anew.
Repair after routing adds about 70 more (slew buffers, repeaters, diodes).
The miss stands in ``signoff/pending``.
