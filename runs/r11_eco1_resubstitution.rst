r11: first ECO, cones from the routed design's own terms
=======================================================

Run r10 left the first ECO 52 cells over its limit, and its report showed
why: 166 of its 274 new logic cells fed the eight new flops of bit 3 of the
staged-beat counts, 17 to 23 cells each. The changed synthesis builds that
bit from a fresh 64-flag AND tree, although the condition it needs is only
an AND of the region's first 32 written flags, and the frozen layout
already holds most of that AND as four-flag terms, and the rest of it in
the D input of the bit-4 flop.

``eco/cones.py`` now uses both (``--resubstitute``, first ECO only,
commit fcb52f4). A net of the changed logic that is an AND of register
outputs is covered by the routed design's AND terms, and one input of a
gate may be taken from a routed net that carries the same values wherever
that input decides the gate. The latter is found by simulating with the
other inputs' terms held true, or on random values where they are not
terms. Since both are chosen by simulation, the edited netlist is now
proved by ABC's ``cec`` against the changed netlist at every end point the
edit drives, before the edit is written.

That proof failed twice on the first edit, so it was seen to catch a bad
rewrite:

.. code-block:: text

   edit differs at 3 end points; dropping 10 rewrites
     u_wr.w_step[0]$_DFFE_PP0P_/D
     u_wr.w_step[1]$_DFFE_PP0P_/D
     u_wr.w_step[2]$_DFFE_PP0P_/D
   edit differs at 1 end points; dropping 9 rewrites
     u_wr.w_step[2]$_DFFE_PP0P_/D
   new logic cells: 164
   AND terms built from the routed design's terms: 13
   gate inputs taken from routed nets: 11
   edit proved equal to the changed netlist at every end point it drives

An earlier form of the search took two inputs of one gate from the routed
design, each valid only with the other input as it was, and the proof
failed on six of the eight new flops. One input a gate is now the rule.
Random values that hardly vary on the care set matched unrelated nets, so
a candidate must now show at least 32 ones and 32 zeros there.

Sign-off
--------

The whole run of ``signoff/apricot_tnr_eco1.toml`` at commit fcb52f4
passed every check and met the cell limit, and failed only on the pending
row that r10 had left, which no longer matched a miss:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 250 s
   PASS  slack        42 of 42 items passed, 311 s
   PASS  frozen       5 of 5 items passed, 474 s
   PASS  lvs          11 of 11 items passed, 1499 s
   PASS  drc          3 of 3 items passed, 2520 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/eco_cells: nothing fails under the pending row apricot_tnr_eco1:goals:eco_cells: remove the row
   figures: ... power_mw=152.88 setup_slack_ns=0.19745 hold_slack_ns=0.063849 ... eco_cells=241
   SIGNOFF FAIL apricot_tnr_eco1 (not signed off): 29 passed; failed: goals

The row was removed in commit ff080ae, and the sign-off of record for this
ECO is the clean-checkout ``make signoff`` of run r12.

.. list-table:: First ECO before and after
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - new logic cells (edit)
     - 274
     - 164
   * - cells for the eight new flops' inputs
     - 166
     - 52
   * - cells added or moved (sign-off)
     - 352
     - 241 (limit 300)
   * - other cells added (repair buffers, rebuilt cells, diodes)
     - about 70
     - 74
   * - setup at ss, sign-off
     - +0.294 ns
     - +0.197 ns
   * - hold, sign-off
     - +0.064 ns
     - +0.064 ns

The worst setup path is a frozen one, ``u_seq.phase[1]`` to
``u_blend.g1[6]`` (+0.201 ns in r08), and not in the edit. The write
control's state and counters are still rebuilt from the changed synthesis
(112 cells). Moving the loads of the routed design's own burst-issue and
burst-end nets to new logic would keep most of that logic, and was not
tried.
