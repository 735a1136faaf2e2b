Functional ECOs
===============

The two late changes are made on a routed design, not by a new run of the
flow. The frozen RTL, constraints and flow scripts stay as they are, so
``make final`` still rebuilds the frozen database, and each change lives
here as a patch that ``make`` applies to a copy of the sources. Each change
has a revision of its own on the frozen database, and a fourth revision
carries both: the grain limit made on the first revision's routed database.

.. list-table::
   :header-rows: 1

   * - ECO
     - change
     - patch
     - sign-off
   * - eco1
     - write bursts of 8 beats, issued once 8 beats are staged
     - ``eco1.patch``: RTL, testbench, interface and plan
     - ``signoff/apricot_tnr_eco1.toml``
   * - eco2
     - grain limit in bits 13:8 of ``GRAIN``
     - ``eco2.patch``: RTL, model, case generator, testbench, documents
     - ``signoff/apricot_tnr_eco2.toml``
   * - eco1_eco2
     - both, the grain limit made on eco1's routed database
     - ``eco1.patch``, ``eco2.patch``, then ``eco1_eco2.patch``: a grain
       limit on the workload's last frame
     - ``signoff/apricot_tnr_eco1_eco2.toml``

Two methods
-----------

A revision is made by one of two methods, set in the Makefile
(``ECO_METHOD``, or ``ECO_METHOD_<name>`` for one revision):

* ``spares``, metal only: the changed logic is bound to the base's spare
  cells and routed add-only on met1 to met3 (steps 4 to 6 below). No cell
  is added, removed, sized or moved, and only mcon, met1, via, met2, via2
  and met3 change. This is what release 1.3 set out to do.
* ``cells``, release 1.2's method: the changed logic is placed as new cells
  among the locked cells of the start, routed by the router on met1 to
  met4, and repaired with new and sized cells on its own extraction
  (``flow/eco_place.tcl``, ``flow/eco_repair.tcl``). It changes every mask
  below via4: the base layers, met1 to met4 and their vias. Only met5 and
  via4 stay as in the start. The spares of the base stay unused.

No revision closed in metal only on release 1.3's base (runs r25 and r26,
*Limits* below), so all three are made with new cells (``ECO_METHOD`` is
``cells``). The metal-only steps stay in the tree for a later revision,
outside ``make signoff`` and CI. They last ran at commit 59360bd, on base
b19 (run r25), and have not been run on the current base. The masks that
each changes are named in ``ECO_MASKS_<name>``,
which ``make eco1-checks`` hands to the mask comparison, and in the
``[frozen]`` table of its sign-off configuration, which keeps only met5 and
via4 of the layers.

How an ECO is made
------------------

``make eco1`` (or ``eco2``, ``eco1_eco2``) runs these steps in
``build/apricot_tnr_eco1``. Each revision starts from a base, the frozen
design by default (``build/apricot_tnr``, stage ``6_final``). The fourth
starts from the first revision (``build/apricot_tnr_eco1``, stage
``7_4_eco_final``), whose synthesized netlist, routed netlist and DEF then
take the frozen design's place below.

1. The sources are copied to ``src/`` and the patches are applied. Where the
   patch changes the case generator, the cases are generated again there.
2. The copy is synthesized with the frozen synthesis script.
3. ``cones.py`` reads the frozen and the changed netlists and the routed
   netlist, and simulates all three on the same 4096 random values at their
   leaves (register, clock gate and macro outputs, ports, constants). Every
   register, clock gate and macro input and every output port whose values
   differ between the two synthesized netlists takes the changed netlist's
   logic cone, and so does every one that ABC's ``cec`` proves different
   although it simulates alike. A cone stops wherever the routed design
   already carries the same logic, taking the copy of that signal nearest to
   the end point, and each net so taken is proved equal by ``cec`` too; one
   that differs on rare inputs is built from the cone instead. The result is
   ``edit.tcl``, a list of new cells and reconnections.
   Every ECO runs ``cones.py`` with ``--resubstitute`` (the first one
   since release 1.0, the grain limit's since release 1.2), which
   makes the cones smaller in two ways. A net of the changed logic that is
   an AND of register outputs (a staged-beat count, for example, which is
   an AND of 32 written flags) is built from the AND terms that the routed
   design already has, plus the flags left over. And one input of a gate
   may be taken from a routed net that carries the same values wherever
   that input decides the gate's output. Both are chosen on random values
   (biased so that wide AND terms are seen true), so the edited netlist is
   then proved by ``cec`` against the changed netlist at every end point
   that the edit drives, and a rewrite that fails the proof is dropped.
   In the first ECO the proof failed twice, at three and then one end
   point of the write control's step counter, and the gate inputs taken
   on random values in those cones were dropped.
4. With the method ``cells``, ``flow/eco_place.tcl`` applies the edit as
   new cells, removes the logic that no longer drives anything, puts each
   new register on the clock leaf and into the scan chain of the nearest
   register of its clock (refusing a leaf whose clock comes from another
   gate or port), places the new cells at the centre of what they connect
   to, sizes up those on long nets, repairs setup on placement estimates
   with the old cells held, legalizes with the old cells locked and routes
   the nets that changed. ``flow/eco_repair.tcl`` then repairs setup, hold
   and limits on the ECO's own extraction in rounds of repair, extraction
   and route, and the scan paths' hold in the shift mode; steps 5 and 6 are
   left out. Two settings of the Makefile may differ by revision. With
   ``ECO_KEEP_PLACES_<name>`` at 1 the old cells stay locked through both
   repairs as well, so the rebuilt, sized and new cells take free sites
   and no old cell moves or changes size; at 0 the placement step's repair
   may shift an old neighbour by a site, and the routed repair may size an
   old cell and move it. ``ECO_SETUP_MARGIN_<name>`` sets the setup
   margin of the routed repair in ns (the flow's ``route_setup_margin``,
   0.1 ns, where it is unset). eco2 takes 1 and 0 ns, so that it stays
   within the 300 cells that sign-off allows a step; eco1 and eco1_eco2
   take the defaults.
   With the method ``spares``, ``flow/eco_edit.tcl`` applies the edit to the base's database with
   stand-in cells. No cell of the base is removed, added, sized or moved:
   the logic that no longer drives anything is freed instead, its outputs
   disconnected and its inputs tied, and it counts as spare from then on.
   The stand-ins are placed near the cells they connect to and sized for
   setup on placement estimates while every cell of the base is held.
   ``flow/eco_bind.tcl`` then gives each stand-in's connections to a free
   spare of its family (a clock buffer counts as a buffer) within 300 um,
   and deletes the stand-in. The stand-ins are bound in the order of their
   slack on those estimates, the least first, each at the centre of what it
   connects to by then. A spare costs its distance plus 40 um for each
   halving of the drive below the stand-in's (150 um for a stand-in within
   0.5 ns of the margin) and 5 um for each doubling above, and the cheapest
   is taken. Where no spare of the family is in reach, the stand-in takes
   two: a spare of the family with the opposite output (``o22ai`` for
   ``o22a``, ``nand2`` for ``and2``, ``inv`` for ``buf`` and the reverse)
   and an inverter behind it. Where neither is in reach, the step stops
   with "refused" and names the cell and the place (seen with a reach of
   20 um, for a nand4_1 of eco1). Spares that the route tool's ``blocked``
   list names for the start's DEF, a pin that other nets' metal leaves no
   contact site or no way out, are not taken.
   A new register takes the spare flop of the same reset kind nearest the
   centre of its loads, within 500 um, and its reset from the copy of the
   buffered reset whose driver stands nearest that spare. A ``_0`` size
   counts as half a ``_1`` in the drive penalty.
   Spare flops stand on ungated leaves, and the binding traces each
   candidate's clock up through the tree's buffers to the clock port. It
   accepts a spare only if that source is the one that clocks the register
   in the patched netlist, or, for a register behind a clock gate, the port
   above that gate, and then only with the gate's enable folded into the
   register's load: a spare mux2 holds the flop's output while the gate's
   enable (the net at the gate's ``GATE`` pin) is low, which is what the
   gate did to its clock. Without the fold a spare on an ungated leaf would
   load on every edge, so the binding refuses it (seen with the fold turned
   off, for eco1's ``u_wr.aw_skid_len[3]``). The spare keeps its clock and
   its place in the scan chain, and its output net, the chain's, takes the
   register's loads. The equivalence check proves the fold with each clock
   gate read as the enable of its flops.
5. The changed connections are routed add-only (``flow/eco_route.py`` and
   ``flow/eco_route.tcl``). Branches that led only to pins which left their
   nets are cut back on met1 to met3, every existing wire of every net,
   clock nets included, is held as fixed special wiring in a scratch
   design, and the new branches are routed there on met1 to met3 and
   spliced into the DEF. Antennas are cured with metal bridges on those
   layers. A cut never leaves a via3's pad with less than the minimum area
   of its layer. A slit that the cuts leave inside one held net, narrower
   than the layer's width and bounded by the net's metal on two sides, is
   closed with a patch in the splice; the router reports it as spacing, a
   hole or narrow metal within that net. ``flow/eco_read.tcl`` reads the
   result back into a database. Where the route leaves other violations,
   the spares within 1 um of them are passed over and the edit is bound and
   routed again, up to three rounds; the repairs with spares run in rounds
   the same way.
6. ``flow/eco_spare_repair.tcl`` repairs slew, load, setup and hold on the
   ECO's own extraction, then the scan paths' hold in the shift mode, with
   every cell of the base held but the spares that the ECO took, so that
   the repair can only insert buffers, delay cells and diodes and size
   those spares; it may move or remove nothing. A sized spare takes its own
   size back and hands its connections to a free spare of the new size or
   stronger within 60 um, and is tied as a free spare again, or keeps its
   size where none is near. Each inserted cell is bound to a spare and
   routed add-only as above. The global route of the branches may end with
   overflow, since the held metal leaves it little room where the detailed
   router still finds a way; the detailed router's violations decide.
7. ``flow/eco_clock_slew.tcl`` times the repaired layout at
   tt_025C_1v80 alone, on the kit's nominal extraction rules, where
   sign-off's clock slew limit of 150 ps binds. Every clock buffer whose
   clock pins (of registers, clock gates and macros) read over 148 ps is
   listed in ``reports/clock_slew.txt`` and takes the next size of clock
   buffer; it is legalized with every other cell locked, and its two nets
   are routed again. With an empty list the layout passes on unchanged.
   The ECO's routing adds coupling to clock leaves beside its changed
   nets, and the base's leaves that took spare flops after the tree was
   built have the least slew to spare. The margin of 2 ps is thin: this
   timing read the worst clock pins 1.1 to 2.0 ps below sign-off's on the
   three ECO layouts of run r31's table. In eco1_eco2 the stage sizes
   ``clkbuf_leaf_348_core_clk``; in eco1 and eco2 it changes nothing.
   ``flow/eco_final.tcl`` then extracts both corners and writes the
   reports.
8. The GDS is streamed as for the frozen design. ``make eco1-views`` writes
   the hand-off views with the patched register map.

The equivalence of each result is then checked three ways: ``cec`` against
the changed netlist on every end point, the equivalence check against the
patched RTL (``make eco1-checks``, and the sign-off's ``equiv`` and ``rtl``
checks), and the patched bench at gate level in sign-off. ``make
eco1-checks`` also shifts through every scan chain, runs the four-state
reset run on the patched RTL and the routed netlist, and checks the
floorplan and the clock trees.

Results
-------

Releases 1.6 and 1.7 (runs r30 and r31), on release 1.6's base, with new
cells; the figures are sign-off's ``frozen`` check against each
revision's start:

.. list-table::
   :header-rows: 1

   * - ECO
     - cells added
     - moved
     - removed
     - resized
     - added or moved (limit 300)
     - nets rerouted
     - setup at ss
     - hold
   * - eco1
     - 265
     - 0
     - 88
     - 1
     - 265
     - 788
     - +0.284 ns
     - +0.068 ns
   * - eco2
     - 271
     - 0
     - 81
     - 0
     - 271
     - 663
     - +0.229 ns
     - +0.098 ns
   * - eco1_eco2, against eco1 (release 1.7, run r31)
     - 252
     - 11
     - 74
     - 2
     - 263
     - 649
     - +0.284 ns
     - +0.082 ns

eco1_eco2's figures include the clock leaf driver that the clock slew
stage (step 7) sized, once as moved and once as resized. eco1 and eco2
are the same in releases 1.6 and 1.7.

The settings of release 1.5 are kept: eco2 keeps its start's cells locked
through both repairs and repairs its routed setup to 0 ns of margin (*How
an ECO is made*, step 4), and eco1 and eco1_eco2 take the defaults. On
release 1.5's base the same revisions took 242, 294 and 300 cells (run
r29), and in release 1.4 eco2 took 309 with the defaults (run r28).

Release 1.3 (run r26), on the frozen base with its spare pool, with new
cells:

.. list-table::
   :header-rows: 1

   * - ECO
     - cells added, edit and repair
     - removed as unloaded
     - cells added or moved (sign-off)
     - nets rerouted (sign-off)
     - setup at ss
     - hold
   * - eco1
     - 203 and 70
     - 73
     - 253
     - 882
     - +0.233 ns
     - +0.089 ns
   * - eco2
     - 201 and 23
     - 59
     - 297
     - 700
     - +0.253 ns
     - +0.089 ns
   * - eco1_eco2, against eco1
     - 198 and 4
     - 61
     - 248
     - 602
     - +0.232 ns
     - +0.088 ns

Against the frozen design the fourth revision adds 492 cells, moves 9,
removes 135 and resizes 5 (501 added or moved), and reroutes 1,481 nets
(sign-off's frozen check with the frozen DEF as its start, run r26). Its
masks differ from the frozen design's in every layer below via4, as each
step's do.

The metal-only method's best figures on the frozen base (run r25) were:
eco2 bound and routed add-only, and its repair with spares reached
-1.384 ns at ss on its own extraction (12 end points, the worst
``u_grain.o3[8]``), with 160 buffers bound, but the route of that repair
stopped in the splice on a 13 nm met3 piece that the cut-back left in a
held tie net; eco1 missed setup by 5.48 ns on placement estimates after
binding, its data path ending on a weak spare far from the new registers,
and its route left one fault, a 0.067 um2 met1 pad in a held net, after
three binding rounds. eco1_eco2 was not made that way.

Release 1.1's figures (runs r17 and r18), made with new cells on the
routed database:

.. list-table::
   :header-rows: 1

   * - ECO
     - end points changed
     - new flops
     - new logic cells
     - cells added, all told
     - setup at ss
     - equivalence
   * - eco1
     - 57
     - 8
     - 164
     - 241 (sign-off)
     - +0.197 ns (sign-off)
     - proved (equivalence check and cec)
   * - eco2
     - 66
     - 18
     - 204 before repair, 177 after
     - 297 (sign-off)
     - +0.295 ns (sign-off)
     - proved (equivalence check and cec)
   * - eco1_eco2, against eco1
     - 66
     - 18
     - 202
     - 241 (sign-off)
     - +0.196 ns (sign-off)
     - proved (equivalence check and cec)

The fourth revision's figures are from the sign-off of run r17, and equal
in run r18. Against the frozen design it adds 469 cells and moves 13, 482
in all, the sum of the two steps (sign-off's frozen check with the frozen
DEF as its start, run r18).
The grain limit took 56 cells fewer on the first revision's database than
on the frozen one, because the setup repair before routing found its logic
fast enough there and added no buffers (run r17, where the cause is left
open). The other order, the write bursts on the second revision's database,
took 244 cells by the same comparison, so the change that was asked for
second is made second.

Most of the first ECO's logic is bit 3 of each region's staged-beat count,
which the frozen design never needed, so it adds eight flops. They are now
fed by 52 cells, five to nine each: an AND of the region's first 32 written
flags, made mostly of the frozen design's own four-flag terms, and a gate
that takes the rest of the condition from the net that feeds the bit-4
flop's D input, which already holds the AND of all 64 flags. Built straight
from the changed netlist, each took 17 to 23 cells, and the whole edit took
274 new logic cells and 352 cells added or moved (run r10). The rest of the
edit rebuilds the write control's state and counters from the changed
synthesis.

Limits
------

Release 1.3 set out to make every ECO in metal only: no cell added,
removed, sized or moved against the revision it starts from, fill
included, and only mcon, met1, via, met2, via2 and met3 changed, with a
``[frozen]`` table that keeps the base layers, clock tree, pins, pin
order, outline and ports, holds met4, via3, met5 and via4, and a goal of 0
cells. No revision met that on the frozen base (*Results*), and the base
could not change after its freeze, so each revision is made with new cells
(method ``cells``). Its configuration's ``[frozen]`` table keeps the clock
tree, pins, pin order, outline and ports and holds met5 and via4, with the
new registers allowed as new sinks on existing leaves, and its goal allows
at most 300 cells added or moved, as in releases 1.0 to 1.2. ``make
eco1-checks`` compares the revision's GDS with its start's mask by mask
(``scripts/compare_masks.py``), allowing the masks that
``ECO_MASKS_<name>`` names and, for the method ``cells``, changed cells,
and lists the spares used and left by region (``scripts/spare_report.py``).
After eco1_eco2, every region must keep free at least as many spares of
each family as eco1_eco2 used there, which holds trivially when it used
none.

The cone builder holds ``scan_en`` and ``test_mode`` at 0, as the
equivalence check does, so two nets that differ only in test mode look
equal there. A trial of a different clock tree (run r14) showed the risk:
the builder tied the new flops' reset pins to the core reset
synchronizer's output ahead of the test-mode gate, and the ECOs' own scan
shift failed in chain 4. The builder therefore simulates the changed and
the routed netlist a second time with both mode inputs free, and refuses a
routed net that matches a net of the cone only with them at 0. The nets
that it reuses are proved equal with the mode inputs free, and so is the
whole edit with ``--resubstitute``. On the trial's layout it now refuses
the ungated reset and takes the gated one (run r17). On the frozen layout
the edits of both ECOs are the same as before, byte for byte.
