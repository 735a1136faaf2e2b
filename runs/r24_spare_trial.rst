r24: spare pool in the base and the first metal-only trial (release 1.3, in progress)
=====================================================================================

Run on the working tree between commits a89c794 and the commit that records
it, at 8 layout threads for the bases and 4 for the ECO steps. Release 1.3
keeps release 1.2's RTL, constraints, outline, pins, macros and power grid,
adds a designed pool of spare cells to the base, and makes eco1, eco2 and
eco1_eco2 again as metal-only changes. This run covers the pool, the base
builds that led to the current candidate, and the first binding and routing
trial. It is not the trial that the base freeze needs, and no base is
frozen.

Pool
----

``flow/spares.tcl`` places the pool after the first global placement, on
free sites found by ``flow/spare_plan.py`` (the plan is in
``doc/plan.rst``, section *Spare cells*). The current candidate (trial base
b8 below) holds 2,814 spares in 245 clusters, 23,332 um2, of which 115 are
flops (78 on core_clk, 37 on ring_clk) and 245 are tie cells.

Bases
-----

Each row is a whole build of the base from the same RTL, at the flow's own
extraction. Insertion delay and spread are at ss, the project's limits
6.0 ns and 0.6 ns.

====  ===============================================  =======================  =======================  =======  =======
base  change                                           core_clk (spread)        ring_clk (spread)        setup    hold ff
====  ===============================================  =======================  =======================  =======  =======
r23   release 1.2, no spares                           5.115 to 5.573 (0.458)   3.995 to 4.119 (0.124)   +0.144   +0.101
b0    spare flops where their logic is                 5.387 to 6.121 (0.734)   3.715 to 3.876 (0.162)   +0.277   +0.121
b1    spare flops beside the nearest ungated flop      5.499 to 5.964 (0.465)   4.458 to 4.616 (0.158)   +0.253   +0.117
b2    eco1's and eco1_eco2's logic three times         5.713 to 6.167 (0.454)   3.876 to 4.005 (0.130)   -0.007   +0.116
b3    as b2, no spare flops (an experiment)            5.164 to 5.713 (0.549)   4.887 to 5.059 (0.173)   +0.100   +0.124
b4    as b2, spare flops beside busy ungated leaves    5.835 to 6.365 (0.530)   3.910 to 4.097 (0.187)   -0.034   +0.128
b5    as b4, spare flops join leaves after the tree    4.683 to 5.271 (0.588)   4.236 to 4.401 (0.164)   +0.156   +0.125
b8    as b5, spare flops beside the nearest ungated    4.836 to 5.449 (0.613)   4.714 to 4.983 (0.269)   +0.087   +0.129
====  ===============================================  =======================  =======================  =======  =======

The r23 row is sign-off's. Setup and hold of the trial bases are the
flow's own (``reports/final_summary.rpt``).

The spare flops were the cause of the late trees. As sinks of the tree
builder, 116 to 152 of them deepened the core_clk trunk from 11 to 14
levels to 13 to 17 and put the gates three levels lower (b1, b2, b4). With
none (b3) the trunk came back to 12 to 16 levels. Placing them beside
ungated flops that already had company (b4) did not help. The tree is now
built without them, and each then joins the ungated leaf of its clock whose
sink is nearest (``flow/cts.tcl``), which gave 11 to 14 levels again (b5
and b8). In b5 the spare flops stood far from their logic, and eco2 could
not bind its core-side flops within 400 um, so b8 puts them back beside the
nearest ungated flop.

b8 misses the spread by 13 ps at ss (0.613 ns). Its earliest sink is
u_refine.leaf[18][23] at 4.836 ns and its latest the clock pin of
u_bank2's SRAM at 5.449 ns, neither of them a spare. A trim margin of
0.05 ns in place of 0.10 ns brought it to 0.585 ns but added 862 trim
buffers, so it was not kept. The spread is open.

Binding trial on b8
-------------------

========================  ============  =============  ============  ===========
revision                  stand-ins     spares bound   cells freed   nets touched
========================  ============  =============  ============  ===========
eco1                      201           244            80            632
eco2                      199           226            57            391
========================  ============  =============  ============  ===========

Both bind fully. 28 of eco1's spares are of another drive strength than
the stand-in, as the family rule allows. After eco1 every region keeps free
at least what eco1 used of every family (``scripts/spare_report.py``). On
b4, with reaches of 200 um and 400 um, eco1 was refused a nor3_4 at
(2166.7, 1316.9) and eco2 a core_clk sdfrtp at (1600.4, 1274.2); the
reaches are now 300 um and 500 um.

The binding refuses where it should. With a reach of 20 um it stopped at
eco1's first nand4_1 (``ECO_SPARE_REACH=20``), and without the fold of the
gate enable it refused the spare flop for ``u_wr.aw_skid_len[3]``
(``ECO_FOLD_GATES=0``):

.. code-block:: text

   ECO: refused spare_379_sdfxtp_1 for u_wr.aw_skid_len\[3\]$_SDFFE_PP0P_: its clock comes
   from port core_clk, the register's from gate u_wr.u_aw_skid_gate.u_gate and no fold is made

The equivalence check proved the bound eco1 netlist of b1 equal to eco1's
RTL with the clock gates read as enables (exit 0, 142 s). With the fold mux
taken out of that netlist by hand, the same check failed (exit 2, no
answer, 849 s), and its diagnosis named ``u_wr.aw_skid_len[3]``.

Sign-off of the candidate base
------------------------------

Sign-off ran on b8 with every group of the frozen level except those of the
function bench, the planted faults, the lock and the record, from a
configuration that differs from ``signoff/apricot_tnr.toml`` only in its
build folder. It was not committed.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer1307/A 1.033 ns (at most 1)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 218.32 ps (at most 150), spare_500_sdfxtp_4/CLK; 37 of 15271 pins over
   FAIL  routing      5 of 6 items passed
           fail rules/Cut_Spacing/mcon: 16 in violations.txt: spare_tie_1212_lo at 2070.400 1475.770 um, ...
   FAIL  drc          3 of 4 items passed
           fail rule/ct.2: 16 of 'ct.2 : min. mcon spacing : 0.19um' at (2063.04, 1492.09) in apricot_tnr, ...
   figures: ... power_mw=115.16 period_ns=11.9 setup_slack_ns=0.071543 hold_slack_ns=0.11334 ...

Size, structure, antenna, grid, equiv, rtl, crossings, macros, parasitics,
slack (42 of 42), corners, gatesim (24 of 24), placement, power, lvs,
constrained, exceptions, sdc and ir passed. Power at the workload is
115.16 mW against release 1.2's 112.62 mW (``make report-power``):

=============  ===========  ===========
part           r23 (mW)     b8 (mW)
=============  ===========  ===========
clock          16.36        18.44
sequential     20.74        21.12
combinational  17.56        17.65
macro          57.94        57.94
=============  ===========  ===========

The pool costs 2.54 mW, most of it on the clock, which now also drives the
115 spare flops and the longer leaves they join.

Three faults of the base follow from it:

* Clock slew. A spare flop is placed beside the nearest ungated flop of the
  first global placement, but that flop moves in the later placement while
  the spare stays, and after the tree the spare joins the leaf whose sink
  is nearest, which can be far from the leaf's driver. 37 clock pins, all
  on such leaves, see up to 218 ps at tt.
* mcon spacing on spare tie nets, 16 markers, where one tie net reaches
  several inputs of neighbouring spares. The flow's router did not report
  them.
* Slew at four pins of 1.021 to 1.033 ns, on nets that the flow holds to
  0.9 ns.

Routing trial
-------------

With the routing tool as first committed (7e09e8d), eco2 on b8 routed with
no router violation, but the spliced design held 4 shorts, 3 opens and 22
overlaps against none on the base, and extraction stopped on 8 faults.
The cause was the net that lost a pin: its own met1 still ran over the pin
after the cut, so a branch of the pin's new net had no clean way in. On the
first trial base (b1), eco1 found no access to 89 pins for the same reason.

The tool now cuts a net's own met1 and met2 back over each pin it lost
(0.34 um around it), joins the pieces again with a branch of its own, and
accepts a router violation only between a branch and its own net where the
spliced metal covers it (6cc9e55). Results, from the tool's own checks and
the router's check of the whole spliced design:

=========================  ====================  ====================
figure                     eco2 on b8            eco1 on b1
=========================  ====================  ====================
nets that lost pins        171                   250
pins cut free              260 in 38 nets        231 in 86 nets
nets split and joined      38                    85
branch and new nets        95 and 211            258 and 213
router faults left         0 (one retry)         3 shorts
changed nets whole         434 of 434            703 of 703
layers changed             met1 to met3, mcon,   met1 to met3, mcon,
                           via, via2             via, via2
=========================  ====================  ====================

li1 differs only by the mcon pads of new vias (25 um2), all inside the
cells' own li1, and via3, met4, via4 and met5 are unchanged. eco1's three
shorts are at spare_1509_nor2_1, whose input A other nets' metal boxes in
on every side, and at spare_1276_sdfrtp_2/D. The tool's ``blocked`` list
finds 37 spare cells of b1 with a pin that has no contact site or no way
out, but the binding does not avoid them yet.
eco2 through the repair
-----------------------

``make build/apricot_tnr_eco2/7_4_eco_final.odb`` on b8, after 6cc9e55,
bound eco2 (226 spares), routed it add-only (one retry, one own-net
violation filled by the splice) and read it back. The repair with spares
then ran on its own extraction:

.. code-block:: text

   [INFO RSZ-0034] Found 27 slew violations.
   [INFO RSZ-0038] Inserted 30 buffers in 28 nets.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   -3.624 |      -37.7 |     12 | u_grain.o3\[11\]$_DFF_P_/D
   [INFO RSZ-0033] No hold violations found.

The 30 buffers were bound to spares, but the scratch route of their
branches overflowed global routing on met1 to met3 (GRT-0116), so the step
stopped there. The retry that follows a failed route expects a violation
report, which a global-route failure does not write, so it failed too.

The grain limit's clamp path misses setup at ss by 3.62 ns with 14
endpoints, ending at u_grain's output register. This is the miss that
DR-17 foresaw: the stand-ins were sized on placement estimates, then bound
to spares up to 300 um away, and a metal-only step cannot size or move
them afterwards. The next attempt must change the pool or the binding for
that path, for instance spares of the repaired drive strengths placed on
the path's own span and a shorter reach for cells on it, while cells can
still be added.

Not run
-------

* eco1_eco2, the repair with spares, extraction and sign-off of any ECO
  level, and the mask comparison of any metal-only revision.
* The whole sign-off of the candidate base (the function bench, faults,
  lock and record were left out above). On b1, with its 2,353 spares,
  sign-off's structure, equiv, rtl, placement, electrical and size checks
  passed.

The landing checks (``.ci/run`` in a fresh clone of 737f689, empty HOME)
passed, 5 checks in 273 s. Their first run, on 7e09e8d, had found the
spares' supply pins open after global placement, which a8564c6 fixed.
