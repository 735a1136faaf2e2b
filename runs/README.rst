Runs
====

One row for each run that decided something, oldest first. Setup is at
ss_100C_1v60 and hold at ff_n40C_1v95, with 5% OCV, 10% on the SRAMs and
the specification's uncertainty. Figures before sign-off come from the
flow's own reports and extraction. Cells count everything placed except
taps, fill, decap and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - utilization
   * - `r01 first synthesis <r01_first_synthesis.rst>`_
     - a252efb
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 50,301 (5 rows), 48,680 (4 rows)
     - n/a
   * - `r02 throughput <r02_throughput.rst>`_
     - 2ead4ea
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r03 placed <r03_placed.rst>`_
     - 73e6fda
     - detailed placement
     - +0.18
     - 0
     - +0.10 (ideal clocks)
     - n/a
     - n/a
     - 66,764
     - 44.8%
   * - `r04 routed <r04_routed.rst>`_
     - d0d569b
     - GDS
     - +0.27
     - 0
     - +0.13
     - 0
     - 0
     - 75,258
     - 46%
   * - `r05 first sign-off <r05_first_signoff.rst>`_
     - b75e77c
     - whole sign-off run
     - +0.334
     - 0
     - +0.004
     - 0
     - 72 npc.2
     - 75,258
     - 46%
   * - `r05 slew repair (r06) <r05_first_signoff.rst>`_
     - 0fb7e21
     - partial sign-off run
     - +0.27 (flow)
     - 0
     - +0.13 (flow)
     - 0
     - not run
     - not counted
     - 46%
   * - `r07 rules closed <r07_rules_closed.rst>`_
     - 1c297c7
     - whole sign-off run
     - +0.201
     - 0
     - +0.064
     - 0
     - 0
     - 57,924 synthesized
     - 45.4% placed, 46.2% final
   * - `r08 clean checkout <r08_clean_signoff.rst>`_
     - b339548
     - make signoff, SIGNOFF PASS
     - +0.201
     - 0
     - +0.064
     - 0
     - 0
     - 57,924 synthesized
     - 46.2% final
   * - `r09 second ECO <r09_eco2.rst>`_
     - 5616e6d
     - ECO sign-off, SIGNOFF PASS
     - +0.295
     - 0
     - +0.063
     - 0
     - 0
     - 297 added (limit 300)
     - 46.5% final
   * - `r10 first ECO <r10_eco1.rst>`_
     - 5616e6d
     - ECO sign-off, SIGNOFF OPEN (cell limit)
     - +0.294
     - 0
     - +0.064
     - 0
     - 0
     - 352 added or moved (limit 300)
     - 46.5% final
   * - `r11 first ECO, routed terms <r11_eco1_resubstitution.rst>`_
     - fcb52f4
     - ECO sign-off, every check passed, FAIL on a stale pending row
     - +0.197
     - 0
     - +0.064
     - 0
     - 0
     - 241 added or moved (limit 300)
     - 46.5% final
   * - `r12 clean checkout, every level <r12_clean_signoff_all.rst>`_
     - ff080ae
     - make signoff, SIGNOFF PASS at all three levels
     - +0.201, +0.197, +0.295
     - 0
     - +0.064, +0.064, +0.063
     - 0
     - 0
     - 57,924 synthesized; 241 and 297 added or moved
     - 46.2% final (block)
   * - `r13 full-width workload <r13_full_width_workload.rst>`_
     - 7173373
     - RTL bench, 128x4 tiles: 256.00 cycles a tile at read latency 48
       (49 gives 256.28), 26.15 frames/s for 128x98
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r15 hand-off views <r15_handoff_views.rst>`_
     - 43fb60c
     - views of all three revisions written and read back
     - +0.152, +0.150, +0.198 (flow extraction)
     - 0
     - +0.132 (flow extraction)
     - n/a
     - n/a
     - 79,036, 79,197, 79,253 netlist instances
     - n/a
   * - `r14 placed size and clock trees <r14_placed_size.rst>`_
     - 7173373
     - cells of the final layout by kind; clock-tree trials to global route
     - +0.152 (flow), +0.189 in the trial with leaves at 0.2 ns slew
     - 0
     - +0.132 (flow), +0.128 trial
     - n/a
     - 0 routing violations
     - 79,029 (56,588 from synthesis, 22,441 added)
     - n/a
   * - `r16 release run <r16_release.rst>`_
     - b601bf6
     - make signoff with the lock compared and make handoff, SIGNOFF PASS
       at all three levels
     - +0.201, +0.197, +0.295
     - 0
     - +0.064, +0.064, +0.063
     - 0
     - 0
     - 57,924 synthesized, 79,029 placed; 241 and 297 added or moved
     - 46.5% final (floorplan check)
   * - `r17 fourth revision <r17_fourth_revision.rst>`_
     - 31a68e6
     - the grain limit as an ECO on the first revision, both orders to the
       final stage; its own checks and sign-off (30 passed, record not yet
       written); the cone builder refusing a test-mode-only match
     - +0.196 (sign-off), +0.068 flow; other order +0.215 flow
     - 0
     - +0.064 (sign-off)
     - n/a
     - 0
     - 58,003 synthesized, 79,338 placed; 241 added or moved against the
       first revision
     - 46.5% final (floorplan check)
   * - `r18 release run <r18_release.rst>`_
     - a7723f1
     - make signoff with the lock compared and make handoff, SIGNOFF PASS
       at all four levels
     - +0.201, +0.197, +0.295, +0.196
     - 0
     - +0.064, +0.064, +0.063, +0.064
     - 0
     - 0
     - 57,924 synthesized, 79,029 placed; 241, 297 and 241 added or moved
     - 46.5% final (floorplan check)
   * - `r19 power and enable activity <r19_power_measure.rst>`_
     - b54b67a
     - sign-off power check on release 1.1's four final layouts; enable
       activity of every register group on the workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 152.76, 152.88, 152.88 and 152.95 mW; 3,333 of 13,826 core_clk
       flops of the RTL behind a gate, 10,017 ungated on enables high
       9.0% of the time
     - n/a
   * - `r20 clock gating <r20_clock_gating.rst>`_
     - 23ffd28
     - gated RTL to routed layouts with both tree builders; sign-off
       power, gatesim, equiv, rtl, crossings and timing checks
     - +0.184 (stock tree), +0.098 (gated tree)
     - 0
     - +0.129, +0.119
     - 0
     - n/a
     - 57,516 synthesized; 77,127 and 79,683 placed; 114.31 and 114.61 mW
     - 46%
   * - `r21 freeze <r21_freeze.rst>`_
     - 649b5d8
     - clock tree around the gates, whole sign-off of the frozen level (30
       checks pass, record open), ECO trials; release 1.2 freeze
     - +0.279 (sign-off)
     - 0
     - +0.105 (sign-off)
     - 0
     - 0
     - 57,509 synthesized, 78,897 placed; 277 and 267 added or moved;
       116.40 mW
     - 46%
   * - `r22 footprint and freeze <r22_footprint.rst>`_
     - 3d4eb65
     - release 1.1's pins restored, slew held to 0.9 ns, whole sign-off of
       the frozen level (30 checks pass, record open), ECO trials; release
       1.2 freeze
     - +0.144 (sign-off)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0
     - 57,509 synthesized; 247, 241 and 220 added or moved; 112.62 mW
     - 46%
   * - `r23 release run <r23_release.rst>`_
     - 6b83743
     - make signoff with the lock compared and make handoff, SIGNOFF PASS
       at all four levels; release 1.2
     - +0.144, +0.144, +0.145, +0.145
     - 0
     - +0.101, +0.027, +0.101, +0.024
     - 0
     - 0
     - 57,509 synthesized, 76,692 placed; 247, 241 and 220 added or moved;
       112.62 to 112.77 mW
     - 46.0% final (floorplan check)
   * - `r24 spare trial <r24_spare_trial.rst>`_
     - 576b7a8 and later (working tree)
     - release 1.3 in progress: spare pool in the base (2,814 cells), seven
       trial bases, eco1 and eco2 bound to spares, eco2 routed add-only;
       no sign-off
     - +0.087 (flow, base b8)
     - 0
     - +0.129 (flow, base b8)
     - 0
     - 4 shorts and 3 opens on eco2 after the splice
     - 2,814 spares; 244 and 226 bound by eco1 and eco2
     - not measured
   * - `r25 base freeze <r25_base_freeze.rst>`_
     - e9795f5 to the commit that records it
     - release 1.3: trial attempts two and three (bases b9 to b19), base
       freeze of b19; whole sign-off of the frozen level, SIGNOFF PASS recorded;
       eco2 bound and routed add-only on the frozen base; no ECO level
       signed off
     - +0.212 (sign-off, b19)
     - 0
     - +0.088 (sign-off, b19)
     - 0
     - 0 (sign-off drc and routing, b19)
     - 3,950 spares (31,861 um2); 114.7 mW
     - not measured

   * - `r26 release run <r26_release.rst>`_
     - 6e729f1
     - make signoff with the lock compared and make handoff; release 1.3,
       the three ECO revisions made with new cells (not metal-only);
       SIGNOFF PASS at all four levels; make signoff FAIL on the own clock check (core_clk insertion 6.123 ns)
     - +0.212, +0.233, +0.253, +0.232
     - 0
     - +0.088, +0.089, +0.089, +0.088
     - 0
     - 0
     - 82,355 placed (3,967 spare pool); 253, 297 and 248 added or moved;
       114.70 to 114.86 mW
     - 46.8% final (floorplan check)
   * - `r27 core reset <r27_core_reset.rst>`_
     - b55e5f2 to 40c1342
     - the core reset mended in the RTL; bases b20 to b24 laid out from
       synthesis; the clock tree's own leaves sized to the sink slew;
       whole sign-off of b22 stopped after ``rtl`` with ``clocks`` failed
       (tt clock slew 215 ps on 37 ring_clk pins); no ECO level signed off
     - +0.008 (flow, b24)
     - 0
     - +0.119 (flow, b24)
     - 0
     - not run on b24
     - not counted
     - not measured
   * - `r28 release run <r28_release.rst>`_
     - 579a0b9
     - make signoff with the lock compared and make handoff; release 1.4;
       SIGNOFF PASS at the base level; every own check passed at all four
       levels; ECO levels not signed off: eco1 stopped after 26 passed
       groups, eco2 killed for memory, eco1_eco2 28 groups passed and two
       failed on a start file that its make target left unbuilt; eco2 over
       its 300 cells (309)
     - +0.031, +0.177, +0.140, +0.177
     - 0
     - +0.110 at every level
     - 0
     - 0 (base and eco1_eco2)
     - 82,162 placed (4,105 spare pool); 242, 309 and 300 added or moved;
       115.58 mW (base)
     - 46.6% final (floorplan check)
   * - `r29 release 1.5 <r29_release.rst>`_
     - c7c6cec, 685b46b, 10b0db0
     - eco2 made again with its old cells locked through both repairs and
       its routed setup repaired to 0 ns (309 to 294 cells); whole
       sign-offs of eco1 (c7c6cec), eco2 and eco1_eco2 (10b0db0), one at a
       time: SIGNOFF PASS at each, 30 checks; make handoff; release 1.5
     - +0.177, +0.031, +0.177
     - 0
     - +0.110, +0.110, +0.110
     - 0
     - 0 at every ECO level
     - 242, 294 and 300 added or moved
     - 46.7% final (floorplan check, eco2)
   * - `r30 both resets <r30_both_resets.rst>`_
     - 12e9b61, 3680d19
     - sequencer's record of a low seq_start freed from every reset; base
       laid out again (b26) with a skew limit of 0.6 ns and a trim margin
       of 0.05 ns; ECOs made again; whole sign-offs one level at a time:
       SIGNOFF PASS, 30 checks, at the base, eco1 and eco2; make
       handoff; release 1.6; eco1_eco2's sign-off (at 39c6d49) SIGNOFF
       FAIL on clock slew, 150.41 ps at tt; clean rebuild of every layout
       from an empty folder, bit for bit
     - +0.280 (base), +0.284 (eco1), +0.229 (eco2)
     - 0
     - +0.098, +0.068, +0.098
     - 0
     - 0 at every level
     - 84,359 (base); 265, 271 and 262 added or moved
     - 46.8% final (floorplan check, base)
   * - `r31 ECO clock slew <r31_eco_clock_slew.rst>`_
     - 42c3f74
     - ECO clock slew stage; eco1_eco2's leaf driver sized to clkbuf_8,
       eco1 and eco2 unchanged; own checks, make handoff; whole sign-off
       of eco1_eco2: SIGNOFF PASS, 30 checks; release 1.7
     - +0.284 (eco1_eco2)
     - 0
     - +0.082
     - 0
     - 0
     - 263 added or moved against eco1
     - 46.9% final (floorplan check, eco1_eco2)
