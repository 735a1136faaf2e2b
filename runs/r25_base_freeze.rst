r25: the second and third trial attempts, and the release 1.3 base freeze
=========================================================================

Run on the commits from e9795f5 to the commit that records it, at 8 layout
threads for every base and 4 for the ECO steps. Run r24 was the first
attempt of the trial that issue 20 asks for before the base freeze: bind,
route and extract eco1, eco2 and eco1_eco2 on the candidate base, and
change the pool's kinds, counts or places where they miss. This run holds
the second and third attempts, eleven trial bases (b9 to b19), and the
freeze of base b19. None of the three revisions bound, routed and met
timing on any trial base; the misses and their causes are below, and they
stay open after the freeze.

Attempts
--------

#. Run r24 (base b8): release 1.2's ECO cells at release 1.2's places,
   bound one stand-in at a time to the nearest spare of its family. eco2
   missed setup by 3.62 ns on its extraction; eco1 left 3 shorts.
#. Bases b9 to b13 (commits e9795f5 and 567c1e0). Spares follow their
   logic: each pool entry stands at the centre of its anchors, cells of the
   base with synthesis names, and each cluster moves with its anchors
   before detailed placement, because the timing-driven placement after
   scan stitching places every cell anew (u_stage's and u_regs's cells by
   150 and 200 um on the median). The binding went timing-driven (least
   slack first, a drive penalty, a twin kind and an inverter where a kind
   is missing, an improvement pass on estimates). On b13, eco2 still
   missed setup by 4.64 ns on placement estimates after binding (3.29 ns
   after the improvement pass) and eco1 by 2.60 ns, where their stand-ins
   had met it. The cause: the cones that synthesis and the cone tool now
   give differ from release 1.2's, and the spares of the kinds and sizes
   they take stood up to 200 um apart along the grain limit's path.
#. Bases b14 to b19 (commits c61468c to 8c8d1aa). Two parts of the pool
   were made from the trial's own stand-ins, placed and sized on trial base
   b15 without binding (``ECO_STANDINS_ONLY=1``): eco1's 275 once and
   eco2's 377 twice (for eco2 and eco1_eco2). Anchors became the connected
   cells, since placement moved whole units between builds (the grain
   limit's logic stood near (2000, 1500) um on b13 and near (1450, 650) um
   on b15). Pool flops stand among their anchors and get leaves of their
   own where no ungated leaf driver is near. On b17, eco2 missed by 1.41 ns
   and eco1 by 1.86 ns on estimates after binding; on b18, eco1 by 5.75 ns.

Trial bases
-----------

Flow's own figures of each whole base build: insertion delay and spread at
ss, the project's limits 6.0 ns and 0.6 ns; setup at ss and hold at ff on
the flow's extraction.

=====  ==================================================  ======================  ======================  ======  =======
base   change                                              core_clk (spread)       ring_clk (spread)       setup   hold ff
=====  ==================================================  ======================  ======================  ======  =======
b8     run r24's candidate                                 4.836-5.449 (0.613)     4.714-4.983 (0.269)     +0.087  +0.129
b9     tie inputs alternate, flops join leaf by driver     5.111-5.645 (0.533)     4.313-4.497 (0.184)     +0.082  +0.113
b11    adders' inputs split, case ports timed in repair    4.658-5.401 (0.743)     3.858-4.070 (0.213)     -0.325  +0.044
b12    adders' inputs on three tie nets                    5.334-5.848 (0.513)     3.923-4.112 (0.189)     +0.114  +0.125
b13    anchors and moves, new nets' parasitics             4.894-5.421 (0.527)     3.986-4.222 (0.236)     +0.073  +0.130
b14    trial parts from b13's stand-ins                    5.529-6.048 (0.519)     not read                +0.105  +0.123
b15    pool flops among their anchors                      4.515-4.940 (0.425)     4.071-4.388 (0.317)     +0.102  +0.125
b16    trial parts from b15, connected anchors             5.632-6.319 (0.686)     not read                +0.038  +0.126
b17    own leaves for far spare flops, xor inputs split    6.133-6.657 (0.524)     4.193-4.462 (0.269)     +0.401  +0.123
b18    free site beside each spare, repair after antenna   5.630-6.124 (0.494)     4.366-4.614 (0.248)     +0.029  +0.130
b19    limits repaired on the final route (5_5)            5.630-6.123 (0.493)     4.366-4.614 (0.248)     +0.029  +0.130
=====  ==================================================  ======================  ======================  ======  =======

b10 was built at 4 threads by mistake (core_clk 6.179 to 6.651 ns) and is
not counted. b11 missed setup where the shift mode's hold repair had made
an AXI input's buffer a delay cell on a tree that spread 0.743 ns.

The insertion delay and the spread of core_clk moved by up to 1.7 ns and
0.3 ns between bases that differed in small ways. The core_clk trunk is
balanced against the slowest tree behind a clock gate (1.7 to 1.9 ns, for
groups of 41 to 1,296 registers spread over the die), and its depth and the
length of its wires follow the placement. No change to the tree was made
for it in this run.

Sign-off on the trial bases
---------------------------

Sign-off ran with every group of the frozen level but the bench, the
faults, the lock and the record (``--only``) on b9, b12, b15, b17 and b18,
from ``signoff/apricot_tnr.toml`` with the build folder pointing at each
base. What failed, and the fix that the next base took:

=====  ==========================================================  ======================================================
base   failed                                                      fixed by
=====  ==========================================================  ======================================================
b9     electrical: 1.289 ns on a 1.7 mm test_mode net, untimed     ``repair_limits`` times the case-analysis ports
       in the flow under case analysis; routing: one ct.2
b12    electrical: hold cells at 3.45 ns (new nets without         post-route repairs take new nets' parasitics from
       parasitics); clocks: tt slew 157.9 ps on spare flops        the global routes; flops join leaves by driver
b15    clocks: tt slew 223.8 ps on 111 spare flop pins far from    spare flops far from a leaf get leaves of their own;
       any leaf; routing: 4 mcon spacing on xor2_2 tie nets;       xor cells' inputs on tie nets of their own;
       electrical: 1.004 ns                                        the flow holds nets to 0.85 ns
b17    parasitics: 13 spare leaves read as open (net and cell      the leaf's net is named apart from its driver;
       shared a name); electrical: 1.06 ns behind an antenna       limits repaired again after the antenna repair
       load gate
b18    electrical: 1.039 ns at a hold cell's net                   stage ``5_5_route_limits`` on the final route
=====  ==========================================================  ======================================================

On b12, lvs and drc passed, with the adders' inputs on their own tie nets;
on b17, lvs and drc passed.

Freeze
------

The base freeze of release 1.3 is declared with this record, at the
commit that records it. The base is built by ``make final`` from that
commit and equals trial base b19: a fresh clone of 8c8d1aa, built at 8
threads into an empty build folder, gave a 6_final DEF and a GDS equal to
b19's byte for byte (md5 7b71761... and 01a6a78...). The commits after
8c8d1aa change only the ECO steps, the documents and the records.

The whole sign-off of the frozen level ran on b19 twice. Without
``--record`` every group passed but ``record``, whose figures were release
1.2's (cell area 900,059 against 851,982 um2, wire 4.42 against 4.30 m,
2,749 against 2,745 excepted end points): the spares account for those.
Run again with ``--record``, which writes ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, design, size, bench, structure, equiv, crossings, antenna,
         grid, parasitics, electrical, slack, placement, corners, coverage,
         macros, gatesim, power, constrained, exceptions, clocks, sdc,
         routing, ir, mutants, rtl, lvs, drc, goals, faults
   figures: bench_tile_cycles=256 synth_cells=57509 cell_area_um2=9.0006e+05
         wire_length_um=4.4188e+06 power_mw=114.7 setup_slack_ns=0.21229
         hold_slack_ns=0.088371 timed_endpoints=80023
   SIGNOFF PASS apricot_tnr: 30 passed; not applicable: frozen, rebuilt, levels, record

The frozen level is so signed off. Release 1.3 as a whole is not: no
metal-only revision has passed.

Base b19 against release 1.2:

===============================  =========================  =========================
figure                           release 1.2 (r23)          release 1.3 base (b19)
===============================  =========================  =========================
spare cells                      none                       3,950 (278 ties), 31,861 um2
  logic                                                     2,417 cells, 19,780 um2
  buffers and inverters                                     923 cells, 5,025 um2
  flops                                                     160 cells, 4,936 um2
  delay cells, diodes                                       86 and 86, 861 and 215 um2
core_clk at ss                   5.115 to 5.573 (0.458)     5.630 to 6.123 (0.493)
ring_clk at ss                   3.995 to 4.119 (0.124)     4.366 to 4.614 (0.248)
setup, hold (sign-off)           +0.144, +0.101             +0.212, +0.088
power (tt, workload)             112.62 mW                  114.7 mW (+2.1 mW; no split by part was read)
pins and pin order, supplies     410 signal pins            equal (``check_lef_pins.py`` against r23's abstract)
===============================  =========================  =========================

Insertion and spread are the project's own check (``make check-clock``)
on the flow's extraction. The core_clk insertion delay of 6.123 ns misses
the project's limit of 6.0 ns by 0.123 ns; the best trial base reached
4.940 ns (b15). Its cause is above. Sign-off's own clock checks pass.

After the freeze
----------------

Work on the ECO steps went on after the freeze, metal only, on the frozen
base (commits 171f6c5 and 31ab135):

* The prune's slits inside held nets are closed with patches in the
  splice, and a wire beside a via3 stays while the pad would fall short of
  met3's minimum area. eco2 then bound and routed add-only in its first
  round, 243 spares bound, 377 nets wired, none open, with three slits
  patched.
* A new register takes the spare flop nearest its loads: eco2's binding
  then misses by 2.41 ns on estimates, against 4.41 ns before.
* eco2's repair with spares, on its own extraction, inserted 160 buffers
  bound to spares and reached -1.384 ns (12 end points, at
  ``u_grain.o3[8]``), but the route of those branches left two shorts
  between a branch of ``_002189_`` and the repair's new net ``net44`` in
  each of three rounds: both meet the pins of ``rebuffer11138``, a buf_1
  of the base that eco2 freed and its repair took again, which the crowded
  list then skipped, since it named ``spare_`` cells alone. With every cell
  listed (the route tool's change after 783fd02), the second round's route
  passed the router's check, and the splice then
  refused a 13 nm wide piece of met3 in the held tie net
  ``spare_tie_1827_lo`` that lies beside no slit: a fault of the prune,
  open.
* eco1 misses by 5.48 ns on estimates after binding: its new registers'
  data path ends on a weak spare far from them, which the improvement
  pass does not move. Its route stopped in every round with DRT-0073 at
  ``_052134_/D``, a pin of the base whose net gains a branch anchored on
  that pin, under the net's own held metal. With that metal left out of
  the held wiring where it lies within 0.5 um of such an anchor pin (the
  route tool's change after 783fd02), the first round routed with 4
  violations: two minimum-area pads in held nets and two shorts between
  new branches; the second and third rounds left one, a met1 pad of
  0.067 um2 in the held net ``_002849_``. Two trials to patch such pads
  were not kept: patching every via pad left alone under minimum area
  patched stacked vias all over (3,103 faults), and patching only pads
  beside metal that the pin cuts removed did not reach these two.

Misses at the freeze
--------------------

* core_clk insertion delay 6.123 ns at ss, over the project's 6.0 ns.
* No revision bound, routed and met timing in metal only on any trial
  base. The best figures, on placement estimates after binding: eco2
  -1.41 ns (b17), eco1 -1.86 ns (b17). Routing: eco1 on b17 left 12
  violations in each of three binding rounds, and on b18 the router found
  no access to the base pin ``_052134_/D`` that the edit reconnects
  (DRT-0073) in each round; eco2 on b17 went from 42 to 13 to 1 violations
  in three rounds, the last a minimum-area fault that the route tool's
  prune made (fixed in 8c8d1aa), and on b18 from 19 to 8 to 8. The repair
  with spares, the extraction and the sign-off of any ECO level did not
  run, nor eco1_eco2.
* Since no cell can be added after the freeze, a revision that cannot
  meet timing in metal only will have to change more masks, and its
  configuration and the integration notes will name them.

Landing checks
--------------

``.ci/run`` in a fresh clone with an empty HOME passed its 5 checks in
284 s on 783fd02 and in 266 s on 312580b.

Not run
-------

eco1_eco2; the repair, extraction, mask comparison and sign-off of any
metal-only revision; the release run (``make signoff
SIGNOFF_ARGS=--record`` and ``make handoff``).
