r07: the last sign-off misses closed, RTL freeze
================================================

The misses of r05 and r06 came from three places where the flow judged the
layout more leniently than sign-off does. Each was found in sign-off's own
reports and fixed in the flow (commits bd2dcdc and 6b9b2b6). The RTL did not
change.

npc.2
-----

All 72 markers lie at an edge of ``and2_0``. Of the 72, 68 have a decap cell
as the neighbour, three an ``o21ai_0`` and one a ``buf_1``. ``and2_0`` is now
barred in synthesis and layout. Sign-off counts 57,924 synthesized cells,
against 57,958 before.

.. code-block:: text

   before  FAIL  drc   rule/npc.2: 72 markers at (1942.04, 659.76), (1917.66, 915.44) and 70 more
   after   PASS  drc   (whole run of commit 1c297c7, 2528 s)

Antenna
-------

The one net over the rule (net8806 into ``u_bank1`` din0[20]) read 3206.27
against 3203.96 at sign-off and passed the flow's own check. The kit's cell
LEF gives the pin of ``diode_2`` a gate area of 0.4347 beside its diffusion,
while sign-off reads the diode as diffusion alone, so the flow counted more
gate area on every protected net. The flow now reads a copy of the cell LEF
without that gate area, and its antenna repair then judges nets as sign-off
does.

.. code-block:: text

   before  FAIL  antenna  nets: net8806 on met4 (ratio 3206.27, at most 3203.96)
   after   PASS  antenna  1 of 1 items passed

Slew on long wires
------------------

The four pins over the 1.0 ns limit were the loads of one net, a 2 mm wire
(431 fF) from ``rebuffer1217`` (``inv_8``), which setup repair had made at
placement. On the same parasitics the flow's timer read 0.41 ns at the far
load and sign-off's 1.14 ns, so no repair saw it. Every ``repair_design``
now also cuts unrouted nets longer than 1000 um, and the route repair runs
``repair_design`` again after its setup repair.

.. code-block:: text

   before  FAIL  electrical  slew/func/ss_100C_1v60: 4 pins over; worst _059653_/A 1.14 ns (at most 1)
   after   PASS  electrical  19 of 19 items passed

Setup margin after routing
--------------------------

With the wire-length cuts, the flow's own extraction read +0.026 ns at ss and
sign-off read -0.016 ns (``u_seq.phase[1]`` to ``u_blend.g1[6]``, one
endpoint). The route repair now repairs setup to 0.10 ns. The flow then read
+0.152 ns, and sign-off +0.201 ns.

Whole run
---------

The whole run of commit 1c297c7 (42 minutes) passed 28 checks. It failed
only ``drc`` on the pending row for npc.2, which no longer had a marker to
cover, and left ``record`` open. Both rows were removed.

.. code-block:: text

   figures: bench_tile_cycles=256 synth_cells=57924 core_area_um2=5.9141e+06 cell_area_um2=8.7803e+05
            wire_length_um=4.8668e+06 power_mw=152.76 setup_slack_ns=0.2013 hold_slack_ns=0.063693
   SIGNOFF FAIL apricot_tnr (not signed off): 28 passed; failed: drc; open: record

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r05 (b75e77c)
     - r07 (1c297c7)
   * - setup, sign-off
     - +0.334 ns
     - +0.201 ns
   * - hold, sign-off
     - +0.004 ns
     - +0.064 ns
   * - DRC markers
     - 72
     - 0
   * - antenna nets
     - 1
     - 0
   * - slew pins over 1.0 ns
     - 4 (r06)
     - 0
   * - power
     - 149 mW
     - 153 mW
   * - wire length
     - 4.48 m
     - 4.87 m

The wire length grew by 9% with the cuts of long nets. Global routing reads
2249 gcell edges over their adjusted capacity, all with free tracks left, and
detailed routing ends with 0 violations.

RTL freeze
----------

The RTL is frozen at commit 33a203e, the last commit that changed ``rtl/``
or ``design.json``. At freeze the design placed (``3_5_place_detail``) with
these areas:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - standard cells and taps (72,564 cells without taps)
     - 880,323 um2
   * - macros (seven SRAMs)
     - 1,804,117 um2
   * - core at 45% and 3:2 from these areas
     - 5,965,422 um2, 2991 x 1994 um
   * - core as laid out
     - 5,914,110 um2, 2978.50 x 1985.60 um, 45.4%

The core as laid out is within the 2-point tolerance of 45%, so the outline
stands. Coverage at freeze is 99.6% of lines and 99.2% of branches, and the
coverage check runs in CI from here on.
