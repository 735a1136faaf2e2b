r23: release run of release 1.2, four levels
============================================

Commit 6b83743 was cloned into a folder beside the project checkout, where
the locked limits lie, and given an empty build folder. Two make calls ran
in it, one after the other, on the default 8 layout threads:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record
   make handoff HANDOFF_RUN=r23

Commit 6b83743 holds the RTL, constraints and flow of the release 1.2
freeze at 3d4eb65 (run r22); the commit between them changed only the
README, the integration notes, run records and pictures. The first call
rebuilt the frozen design from the RTL to GDS, ran the own checks on its
final layout and its sign-off, then built both ECOs on its routed database
and the fourth revision on the first ECO's, each with its own checks and
sign-off. It ended ``make signoff: every check passed`` after 3 hours 12
minutes (11,528 s). The second wrote, read back and listed the views of
all four revisions in 114 s.

The final DEFs of all four revisions are bit for bit those of the working
builds of run r22 (MD5 ``4c32fcdb...``, ``dc03f68c...``, ``85f0c373...``
and ``a0b8f1be...``), so the ECO trials of r22 at 4 layout threads made the
same layouts as the release run at 8.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS apricot_tnr: 30 passed; not applicable: frozen, rebuilt, levels, record
   eco1 checks: PASS
   SIGNOFF PASS apricot_tnr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   eco2 checks: PASS
   SIGNOFF PASS apricot_tnr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   eco1_eco2 checks: PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 309 s
   PASS  frozen       5 of 5 items passed, 452 s
   PASS  clocks       16 of 16 items passed, 477 s
   PASS  power        4 of 4 items passed, 513 s
   PASS  ir           2 of 2 items passed, 603 s
   PASS  rtl          7 of 7 items passed, 1062 s
   PASS  lvs          11 of 11 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 2452 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_cycles=256 synth_cells=58142 ... power_mw=112.77 ... setup_slack_ns=0.14543 hold_slack_ns=0.024458 ...
   SIGNOFF PASS apricot_tnr_eco1_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: every check passed

``lock`` and ``goals`` passed at every level. The frozen level's nine
planted faults were each caught (``faults``). ``--record`` wrote the
figures of all four levels to ``runs/signoff.csv`` in place of release
1.1's.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup at ss
     - hold
     - cells added or moved (limit 300)
     - power
     - coverage, lines and branches
   * - apricot_tnr
     - SIGNOFF PASS, 30 checks
     - +0.144 ns
     - +0.101 ns
     - n/a
     - 112.62 mW
     - 99.6%, 99.0%
   * - apricot_tnr_eco1
     - SIGNOFF PASS, 30 checks
     - +0.144 ns
     - +0.027 ns
     - 247
     - 112.74 mW
     - 99.8%, 99.2%
   * - apricot_tnr_eco2
     - SIGNOFF PASS, 30 checks
     - +0.145 ns
     - +0.101 ns
     - 241
     - 112.65 mW
     - 99.6%, 99.0%
   * - apricot_tnr_eco1_eco2
     - SIGNOFF PASS, 30 checks
     - +0.145 ns
     - +0.024 ns
     - 220 against eco1
     - 112.77 mW
     - 99.8%, 99.2%

Release 1.1 (run r18) had setup +0.201, +0.197, +0.295 and +0.196 ns and
hold +0.064, +0.064, +0.063 and +0.064 ns at the four levels, and its ECOs
took 241, 297 and 241 cells. Release 1.2 has less setup slack (0.05 ns less
at the frozen level) and more hold slack at the frozen level and eco2,
less at eco1 and eco1_eco2, and every figure stays inside its limit.

At every level 27 of 30 drawn mutants and 20 of 20 in control were caught;
the survivors are the three of ``doc/verification.rst``. At every level
sign-off compared the netlists with the RTL with ``scan_en`` and
``test_mode`` at 0, and left the products of u_blend to random cycles
(20,000 of them), not to a proof: 18 of 46,076 compare points (frozen),
18 of 46,100 (eco1), 18 of 46,130 (eco2) and 17 of 46,154 (eco1_eco2),
against 246 to 247 in release 1.1 (run r18).

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of run r18, its power by part and unit
those of run r19 (sign-off's power check on r18's final layouts), and its
clock and cell accounts were measured again by this run on r18's final
layout of the frozen design with the same scripts (``make report-clocks``
and ``make report-cells`` with ``BUILD_DIR`` set to that layout). Power is
sign-off's power check, on its default workload, window, mode and corner
in both releases: the bench's ``workload`` test on the final netlist with
extracted parasitics, ``func`` mode, tt_025C_1v80, 396.9 us of simulated
time.

Power by part, mW:

.. list-table::
   :header-rows: 1

   * - part
     - frozen, r18
     - frozen, 1.2
     - eco1, r18
     - eco1, 1.2
     - eco2, r18
     - eco2, 1.2
     - eco1_eco2, r18
     - eco1_eco2, 1.2
   * - clock
     - 29.07
     - 16.36
     - 29.10
     - 16.39
     - 29.09
     - 16.37
     - 29.11
     - 16.40
   * - sequential
     - 46.31
     - 20.74
     - 46.35
     - 20.79
     - 46.34
     - 20.75
     - 46.39
     - 20.80
   * - combinational
     - 19.46
     - 17.56
     - 19.50
     - 17.60
     - 19.52
     - 17.59
     - 19.53
     - 17.63
   * - macro
     - 57.92
     - 57.94
     - 57.92
     - 57.94
     - 57.92
     - 57.94
     - 57.92
     - 57.94
   * - leakage (inside the four above)
     - 0.11
     - 0.11
     - 0.11
     - 0.11
     - 0.11
     - 0.11
     - 0.11
     - 0.11
   * - total
     - 152.76
     - 112.62
     - 152.88
     - 112.74
     - 152.88
     - 112.65
     - 152.95
     - 112.77

Release 1.2 draws 40.1 mW (26%) less at the frozen level: 12.7 mW of clock
tree, 25.6 mW of flops and 1.9 mW of other logic. The macro part (28 mW
locked for the seven SRAMs, and their Liberty's power on every clock edge)
is the same.

Power by unit at the frozen level (``make report-power``, from sign-off's
instance table). Synthesis flattens the hierarchy, so only registers,
clock gates and macros keep their unit's name; the macros' fixed 28 mW is
not in the table, and the rows of each SRAM's unit hold its macro's Liberty
power.

.. list-table::
   :header-rows: 1

   * - unit or kind
     - cells, r18
     - mW, r18
     - cells, 1.2
     - mW, 1.2
   * - clock, delay and hold buffers
     - 4,738
     - 30.82
     - 5,463
     - 17.28
   * - other logic and buffers
     - 58,122
     - 17.69
     - 55,502
     - 16.46
   * - u_refine
     - 3,291
     - 12.57
     - 3,340
     - 8.49
   * - u_rd
     - 2,535
     - 8.72
     - 2,543
     - 1.76
   * - u_bank0 to u_bank3
     - 343
     - 20.14
     - 348
     - 19.83
   * - u_ostage
     - 70
     - 4.94
     - 37
     - 4.82
   * - u_ctile, u_dwin
     - 109
     - 6.88
     - 111
     - 6.74
   * - u_coarse
     - 2,160
     - 4.06
     - 2,164
     - 1.92
   * - u_wr
     - 1,040
     - 3.67
     - 1,047
     - 1.46
   * - u_blend
     - 817
     - 2.94
     - 825
     - 1.56
   * - u_stage
     - 640
     - 2.54
     - 640
     - 2.53
   * - u_regs
     - 2,043
     - 2.18
     - 2,048
     - 0.10
   * - u_decim_out
     - 514
     - 2.04
     - 518
     - 0.43
   * - u_window
     - 565
     - 1.93
     - 566
     - 0.41
   * - u_decim_in
     - 548
     - 1.85
     - 551
     - 0.12
   * - u_seq
     - 269
     - 1.07
     - 271
     - 0.11
   * - u_grain
     - 118
     - 0.51
     - 118
     - 0.50
   * - u_ring
     - 164
     - 0.18
     - 165
     - 0.09

u_stage and u_grain kept their power: their registers load nearly every
cycle or sit in no gated group (``doc/units.rst``, section *Clock gating*).

Clock trees and gates at the frozen level (``make report-clocks``, routed
and extracted, each corner on its own; arrivals earliest to latest with
the spread in parentheses, in ns):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r18 layout)
     - release 1.2
   * - clock gates
     - 4
     - 54 (51 on core_clk, 3 on ring_clk)
   * - core_clk flops behind a gate
     - 3,329 of 13,678
     - 10,752 of 13,645
   * - ring_clk flops behind a gate
     - 0 of 1,511
     - 1,416 of 1,511
   * - core_clk at ss_100C_1v60
     - 4.663 to 5.147 (0.484)
     - 5.115 to 5.573 (0.458)
   * - core_clk at ff_n40C_1v95
     - 1.710 to 1.894 (0.184)
     - 1.833 to 2.019 (0.186)
   * - ring_clk at ss_100C_1v60
     - 2.899 to 2.951 (0.052)
     - 3.995 to 4.119 (0.124)
   * - ring_clk at ff_n40C_1v95
     - 1.051 to 1.074 (0.024)
     - 1.428 to 1.497 (0.069)
   * - delay cells (one load, under 200 um of wire), core_clk, at ss
     - 91, 22.96 ns
     - 176, 48.36 ns
   * - delay cells, ring_clk, at ss
     - 5, 1.46 ns
     - 12, 3.12 ns
   * - drivers at gate and SRAM clock pins, core_clk, at ss
     - none
     - 65, 16.92 ns
   * - clock tree cells, core_clk and ring_clk
     - 1,023 and 133
     - 1,737 and 173
   * - worst clock slew at the sinks, ss and ff (account)
     - 0.263 and 0.111 ns
     - 0.187 and 0.086 ns
   * - sign-off's clock slew, tt_025C_1v80 (limit 150 ps)
     - 140.6 ps
     - 123.1 ps
   * - sign-off's mean core_clk arrival, ss, tt, ff
     - 4.639, 2.588, 1.721
     - 5.196, 2.861, 1.891
   * - sign-off's mean ring_clk arrival, ss, tt, ff
     - 2.858, 1.596, 1.059
     - 3.934, 2.182, 1.440

Sign-off measures the clock slew at tt_025C_1v80 alone; the account's
worst sink slew at ss and ff is given beside it and is not held to that
limit. The ECO levels' trees differ only by the new flops on existing
leaves: sign-off's frozen check found 0 changes to the tree beyond the
new registers that each ECO's configuration lists (10 at eco1, 18 at eco2
and at eco1_eco2), and their arrivals are in the hand-off below.

Cells the layout adds, by kind (``make report-cells``), frozen level:

.. list-table::
   :header-rows: 1

   * - kind
     - r14, r18
     - release 1.2
   * - placement repair buffers (kept)
     - 10,995
     - 9,982
   * - port buffers
     - 377
     - 402
   * - tie cells
     - 32
     - 81
   * - design-rule buffers (slew, capacitance, wire length)
     - 636
     - 412
   * - setup buffers
     - 1,670
     - 1,405
   * - setup repair, rebuilt logic
     - 4,025
     - 2,224
   * - clock tree buffers, drivers and trims
     - 1,152
     - 1,856
   * - hold buffers, functional mode
     - 1,489
     - 2,514
   * - hold buffers, shift mode
     - 72
     - 98
   * - antenna diodes, repeaters and load gates
     - 1,993
     - 1,237
   * - added by the layout in all
     - 22,441
     - 20,211
   * - placed cells (no taps, fill, decap, macros)
     - 79,029
     - 76,692
   * - cell area (um2)
     - 878,033
     - 851,982
   * - utilization (``make check-floorplan``)
     - 46.5%
     - 46.0%

The r18 layout's account equals r14's in every kind. Release 1.2 adds
2,230 fewer cells: fewer kept placement buffers, setup repairs and antenna
cells, against 704 more clock tree cells and 1,051 more hold buffers. The
hold buffers close hold at ff over the new tree's branch differences. The
cut of the kept placement repair was judged on the new tree in run r20 and
gave 2,073 more cells and failing setup, so the kept repair stays. The
footprint is unchanged, and utilization fell by half a point; nothing was
padded.

Targets of release 1.2
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2 (r23)
     - judged
   * - ``power_mw`` at most 130 mW at every level
     - 112.62, 112.74, 112.65, 112.77 mW
     - met
   * - setup at ss and hold at every corner, both modes, every level
     - setup +0.144 ns or more; hold +0.024 ns or more (eco1_eco2 at
       ff_n40C_1v95, eco1 +0.027 ns)
     - met
   * - static IR drop within 3% per rail
     - 0.042% (VGND), 0.040% (VPWR) at every level
     - met
   * - every ECO at most 300 cells against its base
     - 247, 241, 220 (eco1_eco2 against eco1)
     - met
   * - core_clk insertion at most 3.5 ns at ss
     - 5.573 ns
     - missed, after three attempts (run r21)
   * - arrival spread at most 0.6 ns at each corner
     - 0.458 ns (core_clk, ss), 0.186 ns (ff); ring_clk 0.124, 0.069 ns
     - met
   * - cells that only delay a branch at most 5 ns in all
     - 48.4 ns on core_clk and 3.1 ns on ring_clk at ss
     - missed (23.0 ns in release 1.1)
   * - sign-off's clock slew, tt included
     - 123.1 ps at tt_025C_1v80 at every level (limit 150 ps)
     - met
   * - footprint: outline, die, pins and pin order, macros, power grid
     - die and outline equal (``frozen`` 0 changes at the ECO levels, the
       floorplan check at each level); every LEF abstract's pins equal to
       release 1.1's (below)
     - met

The two missed targets are those of run r21. What limits them: the
core_clk pin stands on the south edge, 1,228 um (Manhattan) from the
centroid of its 13,659 sinks, the trunk's first nets run 770 to 1,100 um,
and every branch behind a gate is padded to the slowest one. Release 1.2
is better than release 1.1 in power (112.62 against 152.76 mW) and no
worse in anything that sign-off judges: every level passed all its checks.

Hand-off
--------

``make handoff`` wrote 15 view files for each revision, read each back in
eight runs of the layout tool, read each GDS back in KLayout against its
DEF, measured the clock trees again and wrote the file list, committed as
``runs/r23_release_files.rst``. Every GDS read back with its top cell
``apricot_tnr``, its outline equal to the DEF's die, (0.120, 0.880) to
(2998.620, 2006.480) um, and all 11 routing layers (li1, mcon, met1 to
met5, via to via4):

.. code-block:: text

   check_gds: PASS build/apricot_tnr_eco1_eco2/views/apricot_tnr.gds: top cell apricot_tnr,
     bbox (0.120, 0.880) to (2998.620, 2006.480) um, die (0.120, 0.880) to (2998.620, 2006.480) um,
     11 of 11 routing layers found (li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5)

.. list-table::
   :header-rows: 1

   * -
     - frozen
     - eco1
     - eco2
     - eco1_eco2
   * - netlist instances, nets
     - 76,699, 78,033
     - 76,866, 78,200
     - 76,879, 78,206
     - 77,021, 78,349
   * - supply pins per rail
     - 153,391
     - 153,725
     - 153,751
     - 154,035
   * - netlist and SPEF, func: setup at ss, hold at ff
     - +0.121, +0.123 ns
     - +0.120, +0.024 ns
     - +0.089, +0.123 ns
     - +0.100, +0.024 ns
   * - port setup at ss, netlist and model
     - +0.404, +0.414 ns
     - +0.346, +0.355 ns
     - +0.401, +0.410 ns
     - +0.343, +0.352 ns
   * - port hold at ff, netlist and model
     - +0.182, +0.185 ns
     - +0.024, +0.027 ns
     - +0.183, +0.186 ns
     - +0.024, +0.027 ns
   * - core_clk at ss, earliest to latest
     - 5.115 to 5.573 ns
     - 5.115 to 5.574 ns
     - 5.115 to 5.574 ns
     - 5.115 to 5.574 ns
   * - ring_clk at ss, earliest to latest
     - 3.995 to 4.119 ns
     - 3.996 to 4.120 ns
     - 4.002 to 4.133 ns
     - 4.003 to 4.137 ns

The netlist slacks are on the flow's own extraction, which the SPEF views
carry, so they differ from sign-off's. The models again come out slightly
more optimistic than the netlist at the ports, by 0.003 to 0.010 ns. Each
timing model was written in a run of the layout tool of its own, one
corner loaded (``flow/views.tcl``), so the fast model carries the fast
corner's delays. The clock arrivals at the reference register and the
trees of all four revisions are in ``doc/integration.rst``.

The abstracts' pins
~~~~~~~~~~~~~~~~~~~

After the release run, ``scripts/check_lef_pins.py`` (commit 474a041,
which adds it to ``make handoff`` for later runs) compared each revision's
LEF abstract with the pin file and with release 1.1's abstract of the same
revision from run r18:

.. code-block:: text

   PASS  lef pins of build/apricot_tnr/views/apricot_tnr.lef
     410 signal pins of the pin file compared with the abstract's 410: 410 equal in layer and box
     against <r18 build>/apricot_tnr/views/apricot_tnr.lef: macro apricot_tnr size 2998.62 by 2006.48,
     412 pins (410 signal, 2 supply with 146 shapes) compared in order, direction, use and shapes;
     antenna lines counted only (99 pins with another count)

The other three revisions gave the same lines. The release clone was then
moved to commit e0c3b9b, and one ``make handoff HANDOFF_RUN=r23check
LEF_REF_DIR=<r18 build>`` ran the check inside the hand-off: all four
revisions passed. The ECO levels were rebuilt first, since their source
copies follow the files under ``doc/``, which had changed, and their final
DEFs came out bit for bit those above. The pins, their order,
direction, use and shapes, the supply straps and the macro's size equal
release 1.1's in all four abstracts. The antenna figures of 99 pins
differ, since the cells behind those pins changed; they are not part of
the footprint.

Other checks of this release
----------------------------

``make workload-full`` ran on commit b7aee00, whose RTL is that of the
freeze, on the workload at 128 x 4 tiles, four frames (6 s):

.. code-block:: text

   FIGURE tile_cycles 256.00
   BENCH PASS
   128x98 tiles: 3212343 cycles from seq_start to seq_done (+1079 beyond 12544 x 256), 26.15 frames/s at 84 MHz
   workload: PASS (tile_cycles 256.00 at read latency 48, 6 s)

All four frames match the model, and every figure equals release 1.0's of
run r13, including the frame rate of 26.15 frames/s. At read latency 49 the
tile takes 256.28 cycles and the target fails, as in r13, so the margin of
the read latency stays 0 cycles.

Not run, or not read
--------------------

* ``faults`` ran at the frozen level only, where the own checks are
  planted. The ECO levels run the same checks through their own make
  targets.
* Paths through the SRAMs, their power and so the IR drop are estimates,
  since the SRAMs have typical views only. Sign-off notes this at each
  level.
* The whole-design equivalence of the gated RTL with release 1.1's stays
  undecided (``make equiv-units`` proves the 14 changed modules, run r20);
  it is not part of ``make signoff``.
* The interface descriptions were only copied and listed.
* The full-width workload ran on the frozen RTL only, not with the ECO
  patches.
* The slew at the SRAM address and mask pins, which the flow holds to
  0.10 ns, was not read again (0.080 ns at ss in run r18).
* The ECO levels were not counted against the frozen design as a whole;
  sign-off counts each against the revision it starts from.

The landing checks (``.ci/run``) were run once in a fresh clone of 8615b1d,
the commit that records this run, with an empty HOME: 5 checks passed in
269 s.
