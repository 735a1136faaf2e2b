Releases
========

Apricot-TNR has had eight releases, 1.0 (commit 1fa64e3), 1.1 (a7723f1),
1.2 (6b83743), 1.3 (6e729f1), 1.4 (579a0b9), 1.5 (10b0db0), 1.6
(3680d19) and 1.7 (42c3f74). Releases 1.0 to 1.4 were each built from a
clean clone in a release run; releases 1.0 to 1.3, 1.5 and 1.7 are
signed off at every revision, release 1.6 at three of its four (its
eco1_eco2 failed on clock slew), and release 1.4 at its base only, as
its release run r28 records. Releases 1.5 to 1.7 were signed off level
by level on working builds (runs r29, r30 and r31). A release is a
commit of this repository, named by its hash. Changes of behaviour after
the RTL freeze are ECOs on a routed database (``eco/``), each a patch of
the RTL and its tests that ``make`` applies to a copy, with its own
sign-off configuration (``eco/README.rst``). The README holds the
targets table with release 1.7's figures (section *Targets*) and the
commands that rebuild each release (section *Rebuilding a release*).

Release 1.7
-----------

Release 1.7 is built from commit 42c3f74 (run r31,
``runs/r31_eco_clock_slew.rst``). It adds one stage to the ECO flow and
changes nothing else:

* Every ECO times its repaired layout at tt_025C_1v80, where sign-off's
  clock slew limit of 150 ps binds, and sizes up each clock buffer whose
  clock pins read over 148 ps (``flow/eco_clock_slew.tcl``). In run r30
  eco1_eco2 failed sign-off on the ten clock pins of one leaf, at
  150.41 ps; the stage sizes that leaf's driver from ``clkbuf_4`` to
  ``clkbuf_8``.
* The base, eco1 and eco2 pass through the stage unchanged. Their final
  DEFs are release 1.6's bit for bit, and so are their run r30
  sign-offs.

.. list-table:: Revisions of release 1.7
   :header-rows: 1

   * - revision
     - sign-off, run, commit of the build
     - cells added or moved (limit 300)
     - setup at ss
     - hold
     - power
   * - apricot_tnr, the base
     - SIGNOFF PASS, 30 checks, r30, 3680d19
     - n/a
     - +0.280 ns
     - +0.098 ns
     - 115.14 mW
   * - apricot_tnr_eco1
     - SIGNOFF PASS, 30 checks, r30, 3680d19
     - 265
     - +0.284 ns
     - +0.068 ns
     - 115.27 mW
   * - apricot_tnr_eco2
     - SIGNOFF PASS, 30 checks, r30, 3680d19
     - 271 (none of the base's moved or resized)
     - +0.229 ns
     - +0.098 ns
     - 115.19 mW
   * - apricot_tnr_eco1_eco2
     - SIGNOFF PASS, 30 checks, r31, 42c3f74
     - 263 against apricot_tnr_eco1
     - +0.284 ns
     - +0.082 ns
     - 115.33 mW

Release 1.7's own target, and how it came out:

* Every level signed off, each ECO within 300 cells added or moved: met
  (table above).

Release 1.6
-----------

Release 1.6 is built from commit 3680d19 (run r30,
``runs/r30_both_resets.rst``). It changes the sequencer's RTL and the
flow's clock tree settings, and lays the block out again from synthesis:

* With both resets low together, a low ``seq_start`` seen early in the
  core reset was forgotten, because the ring reset held the sequencer's
  record of it at 0, and a second record kept only the last four edges of
  the core reset. The sequencer now keeps one record with no reset, set by
  a low at any edge of the core reset and cleared at every edge outside
  it. At power-up the record is undefined until the first low in the
  reset, and the interface description states what that means for a
  sequencer that holds ``seq_start`` high through the power-up reset.
* The tree builder's skew limit is 0.6 ns, the spread target, and the
  trim margin 0.05 ns. With release 1.5's 0.05 ns and 0.10 ns, the new
  placement gave a core_clk tree of 6.008 to 6.878 ns at ss.

Constraints, outline, pins, macro placement, power grid, the spare pool's
plan and the ECO settings are release 1.5's.

.. list-table:: Revisions of release 1.6 (run r30, on the build of 3680d19)
   :header-rows: 1

   * - revision
     - sign-off
     - cells added or moved (limit 300)
     - setup at ss
     - hold
     - power
   * - apricot_tnr, the base
     - SIGNOFF PASS, 30 checks
     - n/a
     - +0.280 ns
     - +0.098 ns
     - 115.14 mW
   * - apricot_tnr_eco1
     - SIGNOFF PASS, 30 checks
     - 265
     - +0.284 ns
     - +0.068 ns
     - 115.27 mW
   * - apricot_tnr_eco2
     - SIGNOFF PASS, 30 checks
     - 271 (none of the base's moved or resized)
     - +0.229 ns
     - +0.098 ns
     - 115.19 mW
   * - apricot_tnr_eco1_eco2
     - SIGNOFF FAIL, 29 of 30 checks: clock slew 150.41 ps at tt (run at
       39c6d49 on the build of 3680d19)
     - 262 against apricot_tnr_eco1
     - +0.284 ns
     - +0.082 ns
     - 115.32 mW

Release 1.5
-----------

Release 1.5 is built from commit 10b0db0 (run r29, ``runs/r29_release.rst``).
Its RTL, constraints, base layout, eco1 and eco1_eco2 are release 1.4's;
the base's, eco1's and eco1_eco2's final DEFs are bit for bit those of
run r28. Only eco2 is made again. In release 1.4 it took 309 cells against
sign-off's 300: its placement step's timing repair shifted 19 old cells by
a site or so beside the grain limit's rebuilt cones, and its routed repair
sized and moved 11 more (one an antenna diode, which sign-off does not
count). eco2 now keeps every cell of its start
locked through both repairs, and its routed repair aims at a setup margin
of 0 ns in place of the flow's 0.1 ns, since with the cells locked that
margin cost 10 buffers on paths that already met
(``ECO_KEEP_PLACES_eco2`` and ``ECO_SETUP_MARGIN_eco2``,
``eco/README.rst``).

.. list-table:: Revisions of release 1.5 (run r29 unless named)
   :header-rows: 1

   * - revision
     - sign-off, commit
     - cells added or moved (limit 300)
     - setup at ss
     - hold
     - power
   * - apricot_tnr, the base
     - SIGNOFF PASS, 30 checks, 579a0b9 (run r28)
     - n/a
     - +0.031 ns
     - +0.110 ns
     - 115.58 mW
   * - apricot_tnr_eco1
     - SIGNOFF PASS, 30 checks, c7c6cec
     - 242
     - +0.177 ns
     - +0.110 ns
     - 115.69 mW
   * - apricot_tnr_eco2
     - SIGNOFF PASS, 30 checks, 10b0db0
     - 294 (none of the base's moved or resized)
     - +0.031 ns
     - +0.110 ns
     - 115.64 mW
   * - apricot_tnr_eco1_eco2
     - SIGNOFF PASS, 30 checks, 10b0db0
     - 300 against apricot_tnr_eco1, 542 against the base
     - +0.177 ns
     - +0.110 ns
     - 115.75 mW

Release 1.5's own target, and how it came out:

* Every level signed off, each ECO within 300 cells added or moved: met
  (table above).

Release 1.4
-----------

Release 1.4 is built from commit 579a0b9 in the release run r28
(``runs/r28_release.rst``). It changes the RTL of the core reset in
``tnr_seq``, ``tnr_regs`` and the top level, and nothing else of the
design:

* A start held high through a core reset no longer runs a frame. The
  sampled ``seq_start`` has no reset, and two records, cleared outside the
  reset, keep a low seen at any edge of it and in its last four edges. The
  second counts a low just before the release when the ring reset ends in
  the same cycle, since the ring reset holds the first at 0.
* STATUS keeps the last finished frame's word through a core reset, and the
  next frame shows FRAMES 1. The status word and its toggle are reset with
  the ring side, by a third ``tnr_reset_sync`` that releases ``ring_rst_n``
  on core_clk, and nothing on the word's way in has an asynchronous core
  reset, so a core reset can neither clear nor tear it.
* The acknowledge synchronizer of the settings copy is reset with the ring
  side too, so after a core reset the core waits for a real low
  acknowledge, as it was meant to.

The interface description now states these, and what it left open at the
ports: the grain table's meaning and how to set ``MATCH_SHIFT``, the ring
node's delays after ring reset and per frame, ``ERR_ID`` without an error,
a STATUS read as a frame ends, the fall of ``seq_done``, the frame time
with the settings copy, the W timing and the current frame's upper bits.

The block was laid out again from synthesis (run r27). Constraints,
outline, pins, macro placement, power grid and the spare pool's plan are
release 1.3's. Two layout changes came with it: the clock step sizes the
spare flops' own leaves, the nets that feed them and the leaves beside
them to the tree's sink slew (a far group of 19 ring_clk spares had broken
sign-off's tt clock slew limit on 37 pins), and the ECO mask list names the
antenna diodes' marker layer. The three ECO revisions are made on the new
base with new cells, as in release 1.3.

.. list-table:: Revisions of release 1.4 (run r28, commit 579a0b9)
   :header-rows: 1

   * - revision
     - change
     - sign-off
     - cells added or moved (limit 300)
     - setup at ss
     - hold
     - power
   * - apricot_tnr, the base
     - none (core reset mended), spare pool
     - SIGNOFF PASS, 30 checks
     - n/a
     - +0.031 ns
     - +0.110 ns
     - 115.58 mW
   * - apricot_tnr_eco1
     - write bursts of eight beats
     - not complete: 26 groups passed, ``rtl``, ``lvs``, ``drc`` and
       ``goals`` not run
     - 242
     - +0.177 ns
     - +0.110 ns
     - not measured
   * - apricot_tnr_eco2
     - grain limit in ``GRAIN`` bits 13:8
     - not complete (killed for memory after ``placement``); ``goals``
       fails on 309 cells
     - 309
     - +0.140 ns
     - +0.110 ns
     - not measured
   * - apricot_tnr_eco1_eco2
     - both, the grain limit on eco1's database
     - 28 checks passed; ``frozen`` and ``goals`` could not read eco1's
       DEF, which that make target left unbuilt; ``frozen`` passed when run
       again alone on the same DEF (300 cells)
     - 300 against apricot_tnr_eco1, 542 against the base
     - +0.177 ns
     - +0.110 ns
     - 115.75 mW

The ECO levels' setup and hold and eco1's and eco2's cell counts are those
of partial sign-off runs (``frozen``, ``electrical``, ``slack``,
``clocks``) on run r27's working builds, whose final DEFs equal the release
run's bit for bit.

Release 1.4's own targets, and how each came out (run r28 unless named):

* The locked bench, with its core reset cases, passes at every level:
  met where the bench ran (base, eco1, eco2 and eco1_eco2 in run r28,
  ``bench`` 16 of 16 each).
* Every clock tree within 6.0 ns of insertion and 0.6 ns of spread at ss
  and ff at every level: met, core_clk 4.607 to 5.152 ns at ss on the base
  (release 1.3: 5.630 to 6.123 ns) and ring_clk 4.421 to 4.641 ns
  (ring_clk up to 4.656 ns and core_clk up to 5.153 ns at the ECO levels, spread at most 0.545 ns).
* Setup at ss and hold at every corner at least 0 in both modes at every
  level: met (table above). The base's setup slack is +0.031 ns against
  release 1.3's +0.212 ns.
* Power at most 130 mW at every level: met, 115.58 mW at the base and 115.75 mW at eco1_eco2 (release 1.3: 114.70 mW); eco1 and eco2 not measured.
* Each ECO within 300 cells added or moved: **missed** by eco2 (309);
  eco1 242, eco1_eco2 300.
* Metal-only ECOs: **missed**, as in release 1.3 (README, *Open points*).

Release 1.3
-----------

Release 1.3 is built from commit 6e729f1 in the release run r26
(``runs/r26_release.rst``). Its RTL (``rtl/`` equal to 3d4eb65),
constraints, outline, pins and pin order, macro placement and power grid
are release 1.2's, and each revision's abstract has release 1.2's pins and
supply shapes (``make handoff`` with ``LEF_REF_DIR``, run r26).

The base carries a pool of 3,950 spare cells, made after the first global
placement by ``flow/spares.tcl`` and planned in ``doc/plan.rst`` (section
*Spare cells*): 3,672 logic cells and flops of 30,817 um2 and 278 tie
cells of 1,044 um2, with 17 buffers for the leaves of spare flops. Part of
the pool is derived from release 1.2's routed and repaired ECO netlists
and stands where those ECOs placed their cells, beside u_wr, u_stage,
u_regs, u_ring and u_grain; the rest is a reserve spread with the logic
of each placement region. It holds 160 scan flops (106 with reset) on
ungated leaves of both clocks and in the scan chains, 385 buffers and 40
clock buffers, 86 delay cells, 86 antenna diodes, 157 AND2 cells for
folding gate enables, 136 mux2 cells and the logic kinds of the two
changes' cones. The pool by cell is in ``runs/r26_spares.txt``.

The pool was trialled before the base freeze in three attempts (runs r24
and r25): all three revisions were to be bound to spares, routed add-only
on met1 to met3 and extracted on each candidate base. None met setup at
ss in that trial, and the base was frozen at b19 with the misses stated
(run r25, DR-17 and DR-21). After the freeze the metal-only revisions
still missed (eco2 -1.384 ns at ss after repair with spares, eco1 -5.48 ns
after binding), so release 1.3 makes all three ECO revisions with new
cells, as release 1.2 did, and they change every mask below via4
(``doc/integration.rst``, section *Masks*).

.. list-table:: Revisions of release 1.3 (run r26, commit 6e729f1)
   :header-rows: 1

   * - revision
     - change
     - sign-off
     - cells added or moved (limit 300)
     - setup at ss
     - hold
     - power
   * - apricot_tnr, the frozen base
     - none (RTL frozen at 3d4eb65), spare pool
     - SIGNOFF PASS, 30 checks
     - n/a
     - +0.212 ns
     - +0.088 ns
     - 114.70 mW
   * - apricot_tnr_eco1
     - write bursts of eight beats
     - SIGNOFF PASS, 30 checks
     - 253
     - +0.233 ns
     - +0.089 ns
     - 114.82 mW
   * - apricot_tnr_eco2
     - grain limit in ``GRAIN`` bits 13:8
     - SIGNOFF PASS, 30 checks
     - 297
     - +0.253 ns
     - +0.089 ns
     - 114.76 mW
   * - apricot_tnr_eco1_eco2
     - both, the grain limit on eco1's database
     - SIGNOFF PASS, 30 checks
     - 248 against apricot_tnr_eco1, 501 against the frozen base
     - +0.232
     - +0.088
     - 114.86

Release 1.3's own targets, and how each came out (run r26 unless named):

* SIGNOFF PASS at all four levels with ``lock`` and ``goals``: SIGNOFF PASS at apricot_tnr, apricot_tnr_eco1, apricot_tnr_eco2 and apricot_tnr_eco1_eco2, each with 30 checks passed, ``lock`` and ``goals`` among them
* Power at most 130 mW at every level: met, 114.70 to 114.86 mW, against
  release 1.2's 112.62 mW. The pool's share, its 3,672 spares, 278 ties
  and 17 leaf buffers, is 0.70 mW at the frozen level: 0.445 mW in the
  160 clocked spare flops and 0.254 mW in their 17 leaf buffers, while the
  tied logic spares read 0.000 mW (``make report-power`` on run r26's
  sign-off). The rest of the 2.08 mW rise lies in the base's other cells,
  whose placement, tree and repair differ from release 1.2's.
* Setup at ss and hold at every corner at least 0 in both modes at every
  level: met (table above).
* core_clk and ring_clk insertion within 6.0 ns and spread within 0.6 ns:
  **missed** for core_clk insertion, 6.123 ns at ss on the frozen base and
  6.124 ns at the ECO levels (release 1.2: 5.574 ns); spread 0.493 ns at
  ss, and ring_clk 4.614 to 4.626 ns with 0.25 ns of spread (release 1.2:
  4.137 ns, 0.134 ns).
* The base's IR drop within 3% per rail: 0.042%.
* Metal-only ECOs (0 cells added, removed, resized or moved; only mcon to
  met3 changed; add-only routing): **missed**; each revision changes every
  mask below via4 and is held to release 1.2's limit of 300 cells.
* After eco1_eco2 every region keeps the reserve: met, trivially, as no
  revision uses a spare.
* The locked bench passes bit for bit with ``FIGURE tile_cycles`` 256.00 at
  every level: ``FIGURE tile_cycles`` 256.00 and the bench passed at every level (``bench_tile_cycles`` 256)

Release 1.2
-----------

Release 1.2 is built from commit 6b83743, whose RTL, constraints and flow
are those of the freeze at 3d4eb65 (run r22). It recovers power at the same
function, cycle timing and footprint, and its four revisions are each
**signed off** in the release run r23 (``runs/r23_release.rst``). Run r19
measured release 1.1 (152.76 mW, 10,017 ungated flops on load enables that
are high 9.0% of the time), and the RTL now clocks every large and quiet
register group through a ``tnr_clock_gate`` in place of its load enable: 54
gates, listed in ``doc/units.rst`` (section *Clock gating*). The clock tree
is built around the gates (``flow/clock_tree.tcl``, run r21). A first
freeze at 649b5d8 (run r21) was withdrawn, because its layout had moved
release 1.1's pins; the pins now come from ``flow/pin_places.txt``, and the
floorplan check and the abstracts' check hold them to it.

.. list-table:: Revisions of release 1.2 (run r23, commit 6b83743)
   :header-rows: 1

   * - revision
     - change
     - sign-off
     - cells added or moved (limit 300)
     - setup at ss
     - hold
     - power
   * - apricot_tnr, the frozen design
     - none (RTL frozen at 3d4eb65)
     - SIGNOFF PASS, 30 checks
     - n/a
     - +0.144 ns
     - +0.101 ns
     - 112.62 mW
   * - apricot_tnr_eco1
     - write bursts of eight beats
     - SIGNOFF PASS, 30 checks
     - 247
     - +0.144 ns
     - +0.027 ns
     - 112.74 mW
   * - apricot_tnr_eco2
     - grain limit in ``GRAIN`` bits 13:8
     - SIGNOFF PASS, 30 checks
     - 241
     - +0.145 ns
     - +0.101 ns
     - 112.65 mW
   * - apricot_tnr_eco1_eco2
     - both, the grain limit on apricot_tnr_eco1
     - SIGNOFF PASS, 30 checks
     - 220 against apricot_tnr_eco1
     - +0.145 ns
     - +0.024 ns
     - 112.77 mW

``lock`` and ``goals`` passed at every level, and ``signoff/pending`` is
empty. The release's own targets, against release 1.1:

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - target
     - release 1.1 (r18)
     - release 1.2 (r23, 6b83743)
   * - ``power_mw`` at most 130 mW at every level, sign-off's workload at
       tt_025C_1v80
     - 152.76 mW (frozen)
     - 112.62 to 112.77 mW (met): clock 16.36, sequential 20.74,
       combinational 17.56, macro 57.94 mW at the frozen level
   * - flops behind a gate (netlist)
     - 3,329 of core_clk's 13,678, none of ring_clk's 1,511
     - 10,752 of 13,645, and 1,416 of ring_clk's 1,511
   * - function and cycle timing unchanged
     - n/a
     - locked bench bit for bit at every level, ``FIGURE tile_cycles``
       256.00; every changed module proved equal to release 1.1's with
       gates read as enables (``make equiv-units``, run r20), the whole
       design undecided
   * - footprint: outline, die, pins and pin order, macros, power grid
     - n/a
     - equal: every abstract's 412 pins and supply shapes equal release
       1.1's (met)
   * - setup at ss and hold at every corner, both modes, every level
     - +0.196 to +0.295, +0.063 to +0.064 ns
     - +0.144 to +0.145, +0.024 to +0.101 ns (met)
   * - each ECO at most 300 cells against its base
     - 241, 297, 241
     - 247, 241, 220 (met)
   * - static IR drop within 3% per rail
     - 0.04%
     - 0.042% (met)
   * - core_clk insertion at most 3.5 ns at ss
     - 5.147 ns
     - 5.573 ns (missed after three attempts, run r21)
   * - arrival spread at most 0.6 ns at each corner
     - 0.484 ns
     - 0.458 ns ss, 0.186 ns ff (core_clk); 0.124, 0.069 ns (ring_clk)
       (met)
   * - cells that only delay a branch, at most 5 ns in all
     - 23.0 ns
     - 48.4 ns on core_clk, 3.1 ns on ring_clk, at ss (missed)
   * - sign-off's clock slew at every level, tt included
     - 140.6 ps
     - 123.1 ps at tt_025C_1v80, the corner sign-off measures (met)
   * - cells the layout adds (``make report-cells``)
     - 22,441 (r14)
     - 20,211

Two targets are missed: the core_clk insertion and the delay cells. The
core_clk pin stands on the south edge, 1,228 um from the centroid of its
sinks, and every branch behind a gate is padded to the slowest one; the
three tree builds and their figures are in run r21 (section *Clock
tree*), and the tree passes the project's own limits of 6.0 ns and 0.6 ns.
The release goes on because it is better than release 1.1 in power
(40.1 mW, 26% less) and no worse in anything that sign-off judges: every
level passed all of its checks. The new clock arrivals at the reference
register, from which the port budgets count, are in
``doc/integration.rst`` (section *Clocks*); the chip's tree must balance
them.

Layout of release 1.2
~~~~~~~~~~~~~~~~~~~~~

.. image:: ../runs/apricot_tnr_routed.png
   :width: 1000

Routed layout of release 1.2, drawn without its routing by ``make
picture-routed`` from run r22's build at 3d4eb65, whose final DEF is bit
for bit that of the release run r23 (commit 6b83743). Release 1.1's
layout (runs r16 and r18) has the same floorplan, macros and pins. The AXI
read pins on the north edge feed the read engine (u_rd) and the window
writer (u_window), which now sit in the channel between the bank rows and
fill the four window banks. The refinement (u_refine) lies east of the
banks, the coarse search (u_coarse) south of it with the decimators beside
u_ctile and u_dwin, and the blend (u_blend) at the mouth of the channel
passes its pixels to u_stage, which fills the output staging buffer
u_ostage at the north-east. The write engine (u_wr) drains u_ostage to the
AXI write pins beside it. In release 1.1 u_refine ran in the channel and
u_rd east of it; the macros, pins and grid are the same. Cells are shaded
by the unit in their name. Synthesis flattens the hierarchy, so only
registers carry a unit name, and the rest of the logic, the repair buffers
and the clock trees are grey.

.. image:: ../runs/apricot_tnr_clock_tree.png
   :width: 1000

The clock trees of the same layout after the tree stage (``make
picture-clock``): trunks in blue, the 54 clock gates and the wires behind
them in red, leaf buffers in green. core_clk enters at the middle of the
south edge.

Release 1.1
-----------

Release 1.1 is built from commit a7723f1 (run r18). It holds four
revisions of the block, each a hard view on the same macros, pins and power
grid, and each **signed off**. The first three are those of release 1.0,
bit for bit. The fourth carries both late changes, the grain limit made as
an ECO on the first revision's routed database, so that one layout serves
if both are approved.

.. list-table:: Revisions of release 1.1 (run r18, commit a7723f1)
   :header-rows: 1

   * - revision
     - change
     - sign-off
     - cells added or moved (limit 300)
     - setup at ss
     - hold
   * - apricot_tnr, the frozen design
     - none (RTL frozen at 33a203e)
     - SIGNOFF PASS, 30 checks
     - n/a
     - +0.201 ns
     - +0.064 ns
   * - apricot_tnr_eco1
     - write bursts of eight beats
     - SIGNOFF PASS, 30 checks
     - 241
     - +0.197 ns
     - +0.064 ns
   * - apricot_tnr_eco2
     - grain limit in ``GRAIN`` bits 13:8
     - SIGNOFF PASS, 30 checks
     - 297
     - +0.295 ns
     - +0.063 ns
   * - apricot_tnr_eco1_eco2
     - both, the grain limit on apricot_tnr_eco1
     - SIGNOFF PASS, 30 checks
     - 241 against apricot_tnr_eco1, 482 against the frozen design
     - +0.196 ns
     - +0.064 ns

Release 1.0 (commit 1fa64e3, run r16 at b601bf6) holds the first three
revisions with release 1.1's figures.

Release runs
------------

Each release run was one ``make signoff SIGNOFF_ARGS=--record`` and one
``make handoff`` in a clean clone beside a checkout that holds the locked
limits, on the default 8 layout threads. It rebuilt the frozen design from
the RTL, the two ECOs on its routed database, the fourth revision on the
first ECO's, and every own check. The release runs are r16 for release
1.0, r18 for release 1.1, r23 for release 1.2, r26 for release 1.3 and r28
for release 1.4 (``runs/r16_release.rst``, ``runs/r18_release.rst``,
``runs/r23_release.rst``, ``runs/r26_release.rst``,
``runs/r28_release.rst``); those up to r26 passed ``lock`` and ``goals``
at each level, and r28 at the base only. Release 1.5 had no such run: its
ECO levels were signed off one by one on working builds in run r29
(``runs/r29_release.rst``). The commands that rebuild a release from its
commit are in the README (section *Rebuilding a release*).

``signoff lock`` passes at 10b0db0 (run r29) and on a clone of 579a0b9
beside the locked files (run r28). On the commits of releases 1.0 to 1.3 it fails on
``tb/apricot_tnr_tb.sv`` alone, since the locked testbench now holds the
core reset cases that their RTL fails (run r28).
Sign-off holds each ECO to 300 cells against the revision it starts from.
The figures of releases 1.4 and 1.5 are in ``runs/signoff.csv``: eco2's
rows are release 1.5's alone, and the other levels' hold for both.

Hand-off
--------

``make handoff`` writes the views of each revision to its ``views`` folder
(``build/apricot_tnr_eco1_eco2/views`` for the fourth), reads each back in
the layout tool and the timer, measures the clock trees again and lists
every file with its size and SHA-256 (``runs/r23_release_files.rst``;
``runs/r18_release_files.rst`` for release 1.1). The views are the GDS,
the LEF abstract, Liberty models at ss_100C_1v60 and ff_n40C_1v95, the
netlist, SPEF, the SDC of each mode and the interface description with
that revision's register map. ``doc/integration.rst`` says what differs
between the revisions and what the chip must do with the clock insertion
delays and the IR budget.

The GDS in each ``views`` folder is also read back in KLayout
(``scripts/check_gds.py``) and compared with the routed DEF it was streamed
from. It must hold one top cell, named ``apricot_tnr``, whose outline is
the DEF's ``DIEAREA`` to within one database unit (1 nm). Every layer that
the DEF's wires and vias use (li1, mcon, met1 to met5, via to via4) must
carry shapes in the top cell or its via cells, found under the GDS numbers
of the platform's ``.lyt`` layer map. The cells' and SRAMs' own layouts are
not counted, because they carry li1 to met4 as well. A failed read-back
fails ``make handoff``, and each revision's result is in
``build/handoff/<revision>/check_gds.log``. ``make check-gds`` runs the same
check on ``build/apricot_tnr/final/apricot_tnr.gds`` alone.

Each LEF abstract is also compared with the pin file
(``scripts/check_lef_pins.py``): the same 410 signal pins, in the file's
order, each one rectangle on its layer and box. With ``LEF_REF_DIR`` set to
an earlier release's build folder, every pin, signal and supply, must also
equal that release's abstract of the same revision in order, direction, use
and shapes, and the macro in name, class and size; antenna figures are
counted, not compared. A difference or an unparsed line fails, and the result
is in ``build/handoff/<revision>/check_lef_pins.log``. ``make check-lef-pins``
runs it on the views as they stand.

Open points
-----------

Of release 1.6: see the README (section *Open points*).

Of release 1.5, where release 1.6 differs: with both resets low together
the block forgot a low ``seq_start`` seen early in the core reset and lost
the start after the reset (mended in release 1.6). No revision was made
in metal only, eco2 took 294 cells of its 300 and the fourth revision 300
against eco1, the four levels were signed off at three commits on
working builds rather than in one release run, and base setup at
sign-off was +0.031 ns (run r29).

Of release 1.4, mended in release 1.5: eco2 took 309 cells against the
limit of 300, and no ECO level's whole sign-off was complete (run r28).

Of release 1.3: no revision is made in metal only, core_clk insertion
missed the project's 6.0 ns (6.123 ns at ss), and the fourth revision took
501 cells against the frozen base (run r26).

Of release 1.2:

* core_clk insertion is 5.573 ns at ss against the 3.5 ns target, and
  cells that only delay a branch total 48.4 ns against 5 ns (run r23;
  three attempts in run r21). See *Release 1.2*.
* The hold buffers grew from 1,561 to 2,612 over the new tree's branch
  differences, and the kept placement repair stays at 9,982 buffers, since
  placement without it gave more cells and failing setup on the new tree
  (runs r20 and r23).
* eco1 and eco1_eco2 close hold at ff_n40C_1v95 with only +0.027 and
  +0.024 ns (sign-off, run r23).
* The equivalence of the whole gated design with release 1.1's stays
  undecided; only the 14 changed modules are proved (``make equiv-units``,
  run r20). The proof of u_regs holds with a clear taken as settled at the
  clock edge (``race: hold``), because five gates open during reset, and
  rests on the removal checks of the flops behind them, which sign-off's
  slack check includes.
* Three drawn mutants survive every bench run at all four levels (27 of
  30 and 20 of 20 in control logic are caught, against bars of 26 and 14):
  ``u_window.ready_last`` stuck at 0, u_stage's beat mask and
  ``u_refine.t1_valid`` without its reset. The reason for each is given
  in ``doc/verification.rst``.

Carried over from earlier releases:

* The SRAMs have typical timing views only, so every path through an SRAM,
  the SRAM setup and hold, and the IR drop that rests on their power are
  estimates, with twice the block's derate on the SRAM cells.
* The flow holds the SRAM address and mask pins to 0.10 ns of slew, while
  sign-off holds them only to the design limit of 1.0 ns, since the
  macros' own 0.04 ns is beyond any cell at ss. The worst read 0.080 ns
  at ss in release 1.1 (run r18); it was not read again in release 1.2.
* The read latency has no margin, since at 49 cycles a tile takes 256.28
  cycles (runs r13 and r23).
* The equivalence check decides a change deep in a sequence (the first
  NAND of u_decim_in's counter) only as an undecided proof, which counts as
  a failure (``doc/verification.rst``).
* The landing checks run the early sign-off on the frozen level only. On
  an ECO level's synthesized netlist it fails, since the scan-port bounds
  match no path before the chains are stitched (run r17), so the ECO
  levels' constraints are held to the limits by ``make signoff`` alone.
* The ECO cone builder refused the ungated core reset on the clock-tree
  trial's layout of release 1.1, but that trial's edit was not routed
  again, so the scan shift was not run on it with that builder (run r17).
