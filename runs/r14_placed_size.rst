r14: placed size by kind of cell, and the clock trees
=====================================================

The specification planned about 37,000 placed cells. Synthesis gives
57,924, and the routed design holds 79,029 (taps, fill, decap and macros
not counted; the runs table last gave a routed count, 75,258, for r04 and
r05). This run traces every cell of the final layout to where it
came from, counts registers by unit, and writes the account of both clock
trees. It also tries other clock-tree options on the placed design.

The layout is that of runs r07, r08 and r12. After the refresh of
``build/apricot_tnr`` (``make final eco1 eco2``, ended ``done 0``), the
final DEF has the same checksum (``dfe95c0a...``). Two new make targets
give the figures, and both only read the build folder:

* ``make report-cells`` runs ``tools/cell_kinds.py``. It reads the
  synthesized netlist, the DEF and log of every stage, and the kit's LEFs
  for areas, and writes ``build/size_report/cell_kinds.rpt``.
* ``make report-clocks`` runs ``scripts/clock_account.tcl`` once for each
  corner in the layout tool, with that corner's Liberty and extraction
  alone, and ``scripts/clock_wires.py`` on the final DEF.

Cells by kind
-------------

A cell whose name is in ``synth/synth.v`` comes from synthesis. Any other
cell comes from the first stage DEF that holds it, and there from the step
that made it, by the prefix that the step gives its cells. The kinds add
up to the 414,020 components of the final DEF, and no cell is left
unexplained.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
     - made by
   * - synthesis, unchanged
     - 36,335
     - 257,891
     -
   * - synthesis, resized
     - 5,064
     - 53,817
     - every repair step
   * - synthesis flops as scan twins (1,564 of them also resized)
     - 15,189
     - 416,054
     - ``scan_swap.tcl``
   * - placement repair buffers (``rebuffer``, stage 3_3)
     - 10,995
     - 62,360
     - ``global_placement -timing_driven``
   * - port buffers (135 in, 240 out, ``scan_en``, ``test_mode``)
     - 377
     - 3,134
     - ``buffer_ports``, ``insert_buffer``
   * - tie cells (``conb_1``)
     - 32
     - 120
     - ``repair_design``
   * - design-rule buffers for slew (``load_slew``)
     - 587
     - 4,298
     - ``repair_design``
   * - design-rule buffers for capacitance (``max_cap``)
     - 21
     - 153
     - ``repair_design``
   * - design-rule buffers for wire length (``max_length``)
     - 28
     - 218
     - ``repair_design``
   * - design-rule buffers for fanout
     - 0
     - 0
     - no fanout limit is set
   * - setup buffers (1,601 ``rebuffer``, 69 ``load_slew``)
     - 1,670
     - 9,764
     - ``repair_timing -setup``
   * - setup repair, rebuilt logic (``remap``)
     - 4,025
     - 20,398
     - ``repair_timing -setup``
   * - clock-tree buffers (core_clk 1,019, ring_clk 133; no inverters, no
       gate copies)
     - 1,152
     - 25,033
     - ``clock_tree_synthesis``
   * - hold buffers, func mode (148 at CTS, 1,114 at global route, 227 at
       route repair)
     - 1,489
     - 6,827
     - ``repair_timing -hold``
   * - hold buffers, shift mode
     - 72
     - 384
     - ``shift_hold.tcl``
   * - antenna diodes
     - 944
     - 2,362
     - ``repair_antennas``, router
   * - antenna repeaters (``antbuf``)
     - 154
     - 3,899
     - ``repair_antennas``
   * - antenna load gates, open output (``antload``)
     - 895
     - 11,322
     - ``repair_antennas``, router
   * - **cells**
     - **79,029**
     - **878,033**
     -
   * - taps
     - 52,505
     - 65,694
     - ``tapcell``
   * - decap and fill
     - 282,479
     - 2,972,780
     - ``filler_placement``
   * - SRAM macros
     - 7
     - 1,804,117
     -

Of the 57,924 synthesized cells, the layout removed 1,336: 672 in
timing-driven placement, 399 in the placement repair and 265 in the repair
after global routing, mostly buffers (501) and inverters (259). It resized
6,628 of the kept cells, 1,564 of them scan flops. It added 22,441 cells,
and 6,308 of these were resized after the step that made them. So the
79,029 cells are 56,588 from synthesis and 22,441 added.

How each count was derived
--------------------------

* Scan twins, resized and unchanged cells compare each synthesized cell's
  master with its master in the final DEF. A scan twin is ``df*`` become
  ``sdf*``. A resized cell keeps its function (``inv`` and ``clkinv``, and
  ``buf`` and ``clkbuf``, count as one function). No cell changed its
  function.
* Placement repair buffers are the ``rebuffer`` cells that first appear in
  ``3_3_place_global.def``. Its log names no step. It gives only the area
  that the placer's repair put in (+10.08% and +0.53% of area, in two
  messages that ``tools/README.rst`` quotes, one of which names buffers and
  sizes for the clock and for limits of slew, load and fanout). That stage
  added 13,042 buffers, and 10,995 of them are in the final DEF.
* Design-rule buffers are named by reason: ``load_slew``, ``max_cap``,
  ``max_length``. The logs give the violations found (at placement repair
  944 slew, 362 capacitance and 214 long wires) and the buffers put in
  (RSZ-0038: 1,133, 32, 25, 5 and 1 at the five stages that repair).
  Setup repair at the clock-tree stage and after global routing also names
  some of its buffers ``load_slew``. The name counter tells them apart,
  because ``repair_design`` runs first and its buffers take the stage's
  first counters, as many as its RSZ-0038 count: 53 of the 84 at the
  clock-tree stage and 16 of the 41 after global routing are setup buffers.
  The placement repair's setup step removed 2,603 buffers (RSZ-0059), and
  only 575 of its own design-rule buffers survived it.
* Setup buffers are ``rebuffer`` cells made after stage 3_3 and the
  ``load_slew`` cells above (RSZ-0040: 1,512, 53 and 249 put in). Rebuilt
  logic is the ``remap`` cells of setup repair (691 and 583 cones), which
  replaced synthesized gates.
* Hold buffers are the ``hold`` cells, by the stage that made them. In each
  stage they equal the log's RSZ-0032 count (1 + 147, 2 + 1,112, 227, and
  72 in the shift mode).
* Antenna cells go by prefix (``ANTENNA_``, ``antbuf``, ``antload``).
  GRT-0015 counts diodes before the antenna repair puts repeaters and load gates in
  place of some of them. Diodes inserted, less repeaters and load gates,
  equal the diodes that each stage's DEF gained: 911 - 154 - 591 = 166
  after global routing, 25 - 12 = 13 in routing, 1,040 - 292 = 748 in route
  repair and 17 in the shift-mode repair.
* The script checks that each stage log names the DEF beside it with that
  DEF's checksum. It also checks that clock, port, hold and antenna cells
  agree between each stage's DEF and its log, and that every count adds up.
  It fails otherwise.

Synthesized and placed counts
-----------------------------

Cells without taps, fill, decap and macros, from each stage's DEF:

==================================  ========
stage                               cells
==================================  ========
synthesis, floorplan, scan swap     57,924
timing-driven global placement      70,294
placement repair                    72,564
clock tree, setup and hold repair   73,949
global route repair and antennas    77,642
routing                             77,667
route repair                        78,939
shift-mode hold repair, final       79,029
==================================  ========

Registers by unit
-----------------

Registers are flip-flops (there are no latches) and count by the unit in
their name. The layout neither copies nor removes a register, so every unit
has the same count in synthesis and in the final DEF. Only the total is
known for the first synthesis (r01): 14,092.

===========  =========  ======  ===========
unit         synthesis  final   clock gates
===========  =========  ======  ===========
u_bank0      81         81
u_bank1      81         81
u_bank2      81         81
u_bank3      81         81
u_blend      816        816     1
u_coarse     2,159      2,159   1
u_core_rst   2          2
u_ctile      49         49
u_decim_in   548        548
u_decim_out  514        514
u_dwin       49         49
u_grain      118        118
u_ostage     65         65
u_rd         2,535      2,535
u_refine     3,290      3,290   1
u_regs       2,042      2,042   1
u_ring       163        163
u_ring_rst   2          2
u_seq        269        269
u_stage      640        640
u_window     565        565
u_wr         1,039      1,039
total        15,189     15,189  4
===========  =========  ======  ===========

Open point: placement repair buffers
------------------------------------

The largest kind of added cell is the 10,995 buffers that timing-driven
global placement puts in and keeps: half of all added cells and 7% of the
cell area. The placer of this flow repairs while it places and by default
keeps that repair (the option is named in ``tools/README.rst``). It
also drops 672 synthesized buffers and inverters. Of the surviving
buffers, 1,040 form the scan_en tree to its 15,193 scan-enable pins (the
whole tree has 1,169 cells), 3,759 buffer flop outputs, 5,994 logic
outputs and 202 other input ports.

Placement without its kept repair leaves the netlist alone during
placement, and ``repair.tcl`` then buffers the placed
netlist. A trial in ``build/size_report/gpl_try`` ran the placement
stages with it and the committed stages after them (4 threads):

=================================  ==========  =====================
figure                             committed   repair not kept
=================================  ==========  =====================
cells after placement              72,564      68,894
placement WNS / TNS (flow, ss)     -0.28 /     0.00 / 0.00 ns
                                   -0.37 ns
design-rule buffers at placement   1,133       7,611
cells, final                       79,029      75,823
design area, final (um2)           2,747,845   2,751,277
core_clk spread at ss, routed      0.484 ns    0.706 ns (over 0.6)
hold at ff, flow                   +0.132 ns   -0.064 ns
=================================  ==========  =====================

It saves about 3,200 cells but not area, since ``repair_design`` uses
larger buffers, and the routed trial broke the clock spread target and
hold. A cut of this kind needs its own closure work before it could
replace the current setting. The frozen layout does not change for it.

Clock trees
-----------

``flow/README.rst`` (section *Clock trees*) gives the account in full.
``make check-clock`` passes after the refresh with the figures of r12. In
short, at ss: core_clk reaches its 13,692 sinks 4.66 to 5.15 ns after
the pin, 13 to 16 cells deep. The trunk costs 0.58 ns to the first
branching at the core centre. Of the latest path's 5.15 ns, cells take
4.88 ns and wires 0.27 ns. The branch behind u_blend's clock gate sets the latency. The gate is
reached at level 8, and its 372 sinks lie over 1.3 by 0.9 mm. Every
other branch is padded to it by 91 delay cells (23 ns in all). ring_clk
reaches its 1,511 sinks 2.90 to 2.95 ns after the pin, on the west edge,
2.1 mm from its sinks. The SRAM read ports' clock pins arrive within
0.39 ns of the flops that capture their data.

Tried at the clock-tree stage
-----------------------------

Each try ran ``flow/cts.tcl`` with options added to
``clock_tree_synthesis`` on a copy of ``3_5_place_detail.odb`` in
``build/cts_try/<try>`` (4 threads;
``build/cts_try/run.sh``). The unmodified run gives the same DEF as
``build/apricot_tnr/4_1_cts.def``, at 4 threads as at 8. Latencies are the
account's on placement estimates after the stage's own repairs. Every try
ends with WNS 0.00 ns and hold +0.10 ns, which the repairs restore.

=======================================  =====  ======  ===============  ===============  ============  ====
options                                  clock  levels  core_clk ss      core_clk ff      ring_clk ss   hold
                                         bufs           latest / spread  latest / spread  latest        bufs
=======================================  =====  ======  ===============  ===============  ============  ====
none (committed)                         1152   16      4.785 / 0.141    1.911 / 0.100    2.979         148
gate copies (3 copies)                   1210   16      4.724 / 0.132    1.893 / 0.128    2.977         235
-apply_ndr full                          1152   16      4.753 / 0.139    1.896 / 0.094    2.943         148
-apply_ndr none                          1152   16      4.786 / 0.125    1.924 / 0.102    3.036         151
-distance_between_buffers 400            1001   22      6.557 / 0.143    2.627 / 0.153    5.008         251
-sink_clustering_size 30                 1098   11      5.012 / 0.380    2.006 / 0.169    4.082         31
-sink_clustering_size 36                 930    18      6.149 / 0.225    2.430 / 0.112    3.483         203
-sink_clustering_size 40                 704    13      4.349 / 0.235    1.772 / 0.135    2.959         68
-sink_clustering_size 44                 627    11      4.774 / 0.244    1.949 / 0.148    3.537         61
size 40, max diameter 150                826    14      4.447 / 0.205    1.801 / 0.151    2.876         113
size 40, max diameter 200                754    13      5.556 / 0.195    2.218 / 0.103    4.160         69
size 50, max diameter 200                757    14      5.868 / 0.283    2.347 / 0.142    3.443         80
leaf slew 0.18                           1107   12      5.075 / 0.159    2.045 / 0.079    3.671         48
leaf slew 0.19                           1367   13      5.239 / 0.123    2.131 / 0.111    3.870         74
leaf slew 0.2                            1314   13      4.164 / 0.112    1.680 / 0.094    2.895         60
leaf slew 0.21                           1318   14      4.434 / 0.153    1.803 / 0.113    2.888         107
leaf slew 0.22                           863    11      4.171 / 0.148    1.687 / 0.096    2.948         85
leaf slew 0.25                           987    12      4.421 / 0.246    1.800 / 0.139    2.770         34
leaf slew 0.3                            634    10      4.665 / 0.304    1.899 / 0.173    3.525         33
leaf slew 0.2 -apply_ndr full            1314   13      4.134 / 0.121    1.666 / 0.092    2.882         57
leaf slew 0.2, size 36, 40 or 44         1319   13      4.134 / 0.128    1.667 / 0.098    2.678         80
=======================================  =====  ======  ===============  ===============  ============  ====

The tree answers these options unevenly. Sink clustering moves the latency
by up to 1.8 ns between neighbouring sizes (36 and 40), and a longer
distance between buffers adds 1.8 ns. Gate copies (the tool copied
u_regs' gate, not u_blend's) and a rule on all levels gain at most 0.06 ns.
Moving the clock pin was not tried. The trunk costs 0.58 ns, and the
nearest edge to the core_clk sinks' centroid, the north edge, is taken by
the AXI pins.

One setting helps every figure: leaves aimed at 0.2 ns of slew
(a leaf slew target of 0.2 ns; the default aims at 0.182 ns from the
libraries).
Slews of 0.2 to 0.3 ns all came in under the committed 4.785 ns, and 0.18
and 0.19 came in over it. The tree has 13 levels instead of 16, three of
its four gates hang at level 7 instead of 8 to 10, and the routed tree
carries 65 delay cells (16.9 ns) instead of 91 (23.0 ns). Carried through the
committed routing stages in the same folder, with the unmodified run
beside it (which again gave the final DEF ``dfe95c0a...``):

==================================  ===================  ===================
figure (flow's own extraction)      committed            leaf slew 0.2
==================================  ===================  ===================
core_clk at ss                      4.663 to 5.147 ns    4.090 to 4.379 ns
core_clk spread ss / ff             0.484 / 0.184 ns     0.289 / 0.100 ns
core_clk at ff                      1.710 to 1.894 ns    1.503 to 1.603 ns
ring_clk at ss, spread ss / ff      2.951 ns, 0.052 /    2.977 ns, 0.156 /
                                    0.024 ns             0.056 ns
setup at ss, hold at ff             +0.152, +0.132 ns    +0.189, +0.128 ns
clock buffers, hold buffers         1152, 1561           1314, 1031
cells, design area                  79,029, 2,747,845    76,939, 2,735,363
                                    um2                  um2
routing violations left             0                    0
==================================  ===================  ===================

A leaf slew target of 0.22 ns routed to 4.016 to 4.522 ns with a spread of 0.506 ns,
and setup +0.472 ns and hold +0.085 ns, so 0.2 is the better of the two.
The candidate change is a new setting, ``clock_max_slew 0.2`` in
``settings.tcl`` beside ``clock_max_skew``, passed to the tree builder
with the clock-tree options of the layout hooks (``tools/``).

``settings.tcl`` is a prerequisite of every stage, so the change would
rebuild the layout from the floorplan. The stages before the clock tree
repeat bit for bit (the placement trial above gave the committed
``3_5_place_detail.def``).

It is not committed. The frozen layout meets its clock targets with
0.85 ns and 0.12 ns to spare, and a change to it needs a whole sign-off and
both ECOs again. A later trial carried the change through a clone of commit
3a580a8: the frozen flow, both ECOs on it, their own checks and sign-off
runs of slack, electrical, antenna, routing, placement and clocks (frozen)
and of frozen, slack, electrical, antenna and routing (ECOs). DRC, LVS, the
bench and whole sign-off runs were not run on it.

=====================================  ===========  ==================
figure (sign-off)                      committed    leaf slew 0.2
=====================================  ===========  ==================
setup at ss, hold at ff                +0.201,      +0.257, +0.118 ns
                                       +0.064 ns
clock slew at tt_025C_1v80, worst      140.6 ps     158.7 ps (limit 150,
                                                    3 pins over)
eco1 cells added or moved              241          255
eco2 cells added or moved (limit 300)  297          308
core_clk at ss, spread                 4.66 to      4.09 to 4.38 ns,
                                       5.15 ns,     0.29 ns
                                       0.48 ns
=====================================  ===========  ==================

The tree fails sign-off's clock slew at the typical corner, and the second
ECO's setup repair on it needs 62 buffers where 38 served before, which
takes the ECO over its cell limit. The frozen tree is kept.

The trial also showed a weakness of the ECO cone builder. In both ECOs the
new flops' reset pins were tied to the core reset synchronizer's output
ahead of the gate that holds reset off in test mode, because the builder
holds ``scan_en`` and ``test_mode`` at 0 and sees the two nets as equal.
The ECOs' own scan shift then failed in chain 4 (102 errors), since the
reset follows the data of the chain during shift. On the committed layout
the builder picked the gated net and the scan shift passes, but nothing in
the builder prevents the choice.

Checks of the scripts
---------------------

``tools/cell_kinds.py`` failed, as it should, on bad input in
``build/size_report/bad`` (links to the real files, one replaced each
time):

.. code-block:: text

   final DEF cut inside COMPONENTS:  cell kinds: FAIL: .../6_final.def: 105917 components read, 414020 declared
   final DEF cut after COMPONENTS:   cell kinds: FAIL: .../6_final.log wrote 6_final.def with another checksum than .../6_final.def has
   CTS log replaced by a line:       cell kinds: FAIL: .../4_1_cts.log: names no 4_1_cts.def that it wrote
   CTS log without its hold lines:   cell kinds: FAIL: stage DEFs and logs differ: 4_1_cts hold buffers: DEF 148, log 0
   all files restored:               exit 0

``scripts/clock_account.tcl`` stops with ORD-0007 on a missing database,
and ``scripts/clock_wires.py`` fails on a DEF without routed clock nets
(``3_5_place_detail.def``). ``make report-cells`` takes 28 s and ``make
report-clocks`` 9 s.

Not run
-------

The first synthesis cannot be split by unit: r01 kept only its totals.
The r14 trials (leaf slew 0.2 ns, placement repair not kept)
were not signed off, and neither ECO was rebuilt on them.
