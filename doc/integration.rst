Integration notes
=================

Apricot-TNR is delivered as a hard block of 2998.5 x 2005.6 um (core
2978.50 x 1985.60 um) that the chip places three times, once for each color
plane. It comes in four revisions on the same macros, pins and power grid:
the frozen design, two functional ECOs made on its routed database, and a
fourth revision that carries both, its grain limit made on the first ECO's
routed database. The clock tree is the frozen one in all four, with the
ECOs' new registers on its existing leaves. This note lists what the chip team needs beyond the interface
description (Apricot-TNR interface), which specifies ports, registers and
protocols.

Views
-----

One call writes the views of all four revisions, reads each back as the
chip will read it, measures the clock trees and lists every file with its
size and SHA-256:

.. code-block:: text

   make handoff

Its prerequisites build any layout that is missing first, on the thread
count of ``LAYOUT_THREADS``. A layout repeats only at the same count, so the
default of 8, that of the release runs, is kept. In the release run r23
of release 1.2 it took 114 s after ``make signoff`` had built the layouts,
and its file list is the run record "Hand-off files, run r23", which gives
every file of release 1.2 with its size and SHA-256. Release 1.1's files
are listed in "Hand-off files, run r18", release 1.4's in "Hand-off files,
run r28", release 1.5's in "Hand-off files, run r29", release 1.6's in
"Hand-off files, run r30" (``make handoff`` at 3680d19, 5 min 19 s with the
layouts built) and release 1.7's in "Hand-off files, run r31" (at
42c3f74, 6 min 14 s; only eco1_eco2's files differ from run r30's). Every GDS is read back against its
DEF and every abstract's pins against the pin file (run r23, section
*Hand-off*).

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - folder
   * - base (releases 1.6 and 1.7)
     - none
     - ``build/apricot_tnr/views``
   * - first revision, eco1
     - write bursts of eight beats
     - ``build/apricot_tnr_eco1/views``
   * - second revision, eco2
     - grain limit in ``GRAIN`` bits 13:8
     - ``build/apricot_tnr_eco2/views``
   * - fourth revision, eco1_eco2
     - both
     - ``build/apricot_tnr_eco1_eco2/views``

Each folder holds the same 15 files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``apricot_tnr.gds``
     - layout with the cells' and SRAMs' layouts merged
   * - ``apricot_tnr.lef``
     - abstract: 410 signal pins, ``VPWR`` and ``VGND`` as 73 met5 straps
       each, every layer from li1 to met5 blocked over the outline
   * - ``apricot_tnr_ss_100C_1v60.lib``, ``apricot_tnr_ff_n40C_1v95.lib``
     - timing models of the functional mode, each written with only its own
       corner loaded
   * - ``apricot_tnr_<corner>_func.sdc``, ``apricot_tnr_<corner>_shift.sdc``
     - constraints of each mode for the model of that corner (four files)
   * - ``apricot_tnr.v``, ``apricot_tnr.pg.v``
     - netlist without and with supply pins, without fill, decap and taps
   * - ``apricot_tnr_ss_100C_1v60.spef``, ``apricot_tnr_ff_n40C_1v95.spef``
     - parasitics of the kit's maximum and minimum extraction rules
   * - ``apricot_tnr_func.sdc``, ``apricot_tnr_shift.sdc``
     - constraints of the block in each mode, with propagated clocks
   * - ``interface.rst``
     - interface description of that revision, with its ring register map

The abstract's size is 2998.62 x 2006.48 um, not the die's 2998.5 x
2005.6 um, because the die's lower-left corner lies at (0.12, 0.88) um in the
block's coordinates and the LEF counts from the origin. The GDS uses the
same coordinates, so the two line up as they are.

The GDS is streamed without the time of writing in its headers, so the
same layout always gives the same file and its SHA-256 in the file list can
be compared between builds. Until run r15 the headers carried that time.
Release 1.7's final DEFs are ``622213ce...`` (base), ``dfc59aa2...``
(eco1) and ``5a2b1757...`` (eco2), as in release 1.6 (run r30), and
``9b606801...`` (eco1_eco2, run r31); release 1.6's eco1_eco2 was
``63648024...``.
Release 1.5's were ``a6d06bad...``, ``3a84bb39...``, ``673c4e62...`` and
``0dcb2d68...`` (run r29); release 1.4's were the same but for eco2's
``799ba667...`` (run r28).
Release 1.2's final DEFs are ``4c32fcdb...`` (frozen), ``dc03f68c...``
(eco1), ``85f0c373...`` (eco2) and ``a0b8f1be...`` (eco1_eco2) in run r23.
Release 1.1's were ``dfe95c0a...``, ``e77a4af4...``, ``0a32d90f...`` and
``2a7f1f56...`` (runs r12, r17 and r18).

Revisions
---------

Release 1.6 is built on a base that carries a pool of spare cells
(``doc/plan.rst``, section *Spare cells*). Its abstract's pins and supply
shapes equal release 1.3's in all four revisions (``make handoff`` with
``LEF_REF_DIR``, run r30), so the block
drops into the same place, and the outline, pins, power grid and clock tree
are the base's in all four. Its placement, clock trees and routing are new,
since the sequencer's RTL changed and the block was laid out again from
synthesis (run r30). The two late changes are made with new cells, as in
releases 1.2 to 1.5. What differs is listed below (cells from sign-off's
frozen check, chain lengths from the scan shift of ``make eco1-checks``
and the base level's own checks; run r30).

.. list-table::
   :header-rows: 1

   * - revision
     - interface description
     - scan chains 0 to 7
     - cells added or moved (limit 300)
     - masks changed against its start
   * - base
     - the released one
     - 1964 flops each in chains 0 to 5, 1962 in chain 6, 1572 in chain 7
     - n/a
     - n/a
   * - eco1
     - clean records and output pixels go in bursts of 8 beats, at
       ``CLEAN_BASE`` or ``OUT_BASE`` + 512 t + 128 h (h = 0 to 3), and the
       register map is unchanged
     - chain 4 1971, chain 5 1965, the others as the base
     - 265 (1 more resized)
     - every mask below via4
   * - eco2
     - ``GRAIN`` bits 13:8 are ``GRAIN_LIMIT`` (reserved before), in steps
       of 8, 0 for none
     - chain 4 1970, chain 7 1584, the others as the base
     - 271 (none of the base's cells moved or resized)
     - every mask below via4
   * - eco1_eco2
     - both of the above
     - chain 4 1977, chain 5 1965, chain 7 1584, the others as the base
     - 262 against eco1 (252 added, 10 moved; 1 more resized)
     - every mask below via4, against eco1 and against the base

The chip's scan patterns must be generated for the revision that is placed,
since the chains of the ECOs are longer.

Masks
~~~~~

All four revisions share the masks of met5 and via4 (the power straps
and the block's supply pins) and the masks that no changed cell draws
(dnwell, tap, hvtp and the identification layers but the antenna diodes'
marker); mask comparison of each revision's GDS with its start's
(``scripts/compare_masks.py``, run r30) found them unchanged. Every other
mask differs between any two revisions: nwell, pwell, diff, poly, licon1,
li1, mcon, met1, via, met2, via2, met3, via3, met4, nsdm, psdm and npc,
since each ECO adds, removes and sizes cells and the router rebuilt the
nets that changed on met1 to met4. The antenna diodes that the ECOs'
repairs add also change the marker layer areaid.diode. A chip
that switches from one revision to another therefore re-spins all of
those masks, not only the lower metal that the spare pool was planned
for. The ECO configurations name them (``ECO_MASKS_<name>`` in the
Makefile, and ``[frozen]`` in each revision's sign-off configuration,
which holds met5 and via4 only).

Spare inventory
~~~~~~~~~~~~~~~

The base holds 4,091 spare cells: 3,652 logic cells and flops
(30,624 um2) and 439 tie cells for their inputs, plus 29 clock-leaf
buffers for spare flops. The pool follows its plan, but the kinds and
counts placed with each anchor follow the placement: the logic cells are
release 1.4's by cell, and they differ from release 1.3's (3,672 and
278). The pool by cell with its area, and the spares used and free by
each revision over the core and in each region of a 4 x 4 grid, are in
``runs/r30_spares.txt`` (``scripts/spare_report.py --lef`` on run r30's
final DEFs; ``make eco1-checks`` writes the same to each revision's
``checks/spares.rpt``).
Since all three ECOs were made with new cells, none of them took a spare:
each revision leaves all 3,652 free.

A later fix can use the pool in any of the four revisions with the
binding method of the Makefile (``ECO_METHOD_<name> = spares``,
``eco/README.rst``): it binds the fix's logic to spares near its loads,
folds a clock gate's enable into a spare flop's load where the register
was gated, routes add-only on met1 to met3 and changes only mcon, met1,
via, met2, via2 and met3. Runs r24 to r26 found its limits: a spare is
where the pool put it, so a path that crosses the block between spares
misses setup by one to five nanoseconds at ss, and the add-only route
can leave faults in the held metal. On release 1.4's base, eco2 by this
method left route faults and then found no free spare of one of its cells
near its cone (run r28). Such a fix suits slow logic, control
and ties; a fast datapath change needs new cells.

Timing models and constraints
-----------------------------

The block's SDC counts each port budget from the clock arrival at one
register near the mean of the tree (``-reference_pin``). That register is
inside the block, so the block's SDC reads with the netlist and SPEF but
stops at its first budget on the model. Each model therefore comes with its
own SDC for each mode, in which that register's arrival at the model's
corner is added to every port delay and whatever names an object inside the
block is left out. With these, the models reproduced the netlist's worst
port slacks to within 0.006 ns in run r15 (frozen design at ss_100C_1v60,
setup +0.612 ns on the model against +0.606 ns on the netlist, hold +0.616
against +0.612 ns), the model being the more optimistic. In release 1.2 they came within
0.010 ns at ss_100C_1v60 and 0.003 ns at ff_n40C_1v95 in every revision
(run r23, section *Hand-off*). Output budgets on
the model are pessimistic by the block's common clock path credit, which
came to up to 0.16 ns at ss_100C_1v60 on the frozen design's netlist.

The models are of the functional mode, where ``scan_en`` and ``test_mode``
are held by case analysis. They have no arcs on ``scan_en``, so the worst
shift-mode path at the pins, from ``scan_en`` into the scan enables at
+4.52 ns at ss_100C_1v60 (run r15, netlist and SPEF), does not appear on the
model. The chip's shift-mode timing of ``scan_en`` must keep to the block's
budget of 20 ns at 25 MHz.

No timing arc of the models passes through an SRAM (the cones of all 408
signal pins were traced in runs r15 and r23, 0 with an SRAM in their cone),
so none rests on the SRAMs' typical-only views. In release 1.1 the slow
model's latest ``core_clk`` clock tree path ended at the clock pin of
u_dwin's SRAM, whose load comes from the typical view, so that figure was an
estimate; in release 1.2 the latest arrival at ss_100C_1v60 is at a
register (``u_rd.dwin_wdata[25]``).

Pins and supplies
-----------------

The AXI4 pins are on the north edge (read channels west of write channels),
the handshake, ring input, ``ring_clk`` and ``ring_rst_n`` on the west,
the ring output on the east, and ``core_clk``, ``core_rst_n``, the scan pins
and ``test_mode`` on the south. Signal pins are on met2 (north and south,
388 pins) and met3 (east and west, 22 pins). The supply pins are the met5
straps of ``VPWR`` and ``VGND``, 73 of each rail, 27.2 um apart, and the chip
grid connects there.

Sign-off measures the static IR drop with the supply ideal at those met5
pins, at the workload's power (112.6 mW at tt_025C_1v80 in release 1.2,
153 mW in release 1.1) with each SRAM taken at 4 mW. The specification allows 3% per rail, so the chip's grid may lose
the rest up to the block's met5 pins:

.. list-table:: Static IR drop inside the block, run r23
   :header-rows: 1

   * - rail
     - worst drop
     - of 1.80 V
     - left to the chip's grid
   * - ``VPWR``
     - 0.72 mV
     - 0.04%
     - 53.3 mV (2.96%)
   * - ``VGND``
     - 0.76 mV
     - 0.04%
     - 53.2 mV (2.96%)

The four revisions read the same worst drops (run r23), and release 1.1
read the same to 0.01 mV (runs r12 and r18): the worst drops sit beside
SRAMs (u_ostage's for ``VGND``, u_bank2's for ``VPWR``), whose fixed 4 mW
each did not change. The SRAMs' power is an
estimate, so these drops are estimates too.

Clocks
------

Release 1.6 laid the block out again from synthesis, so its clock arrivals
differ from those of earlier releases. The footprint stays the same
(outline, pins and their order, macros and power grid), so the block drops
into the same place, but a chip balanced for an earlier release must
balance the block's clock pins again to the arrivals below.

Each revision's clock trees were measured on its final layout by the
project's clock check (``make handoff``, ``make eco1-checks`` and the base
level's own checks: latest arrival at every register and SRAM clock pin,
one corner at a time, with the block's 5% derate and the ``buf_2`` driver
of its SDC). Arrivals are in ns, earliest to latest, with the spread in
parentheses.

.. list-table:: Clock insertion delay, releases 1.6 and 1.7 (runs r30 and r31, which give eco1_eco2 the same figures)
   :header-rows: 1

   * - clock
     - corner
     - base
     - eco1
     - eco2
     - eco1_eco2
   * - core_clk
     - ss_100C_1v60
     - 4.590 to 5.142 (0.552)
     - 4.590 to 5.142 (0.552)
     - 4.590 to 5.142 (0.552)
     - 4.590 to 5.142 (0.552)
   * - core_clk
     - ff_n40C_1v95
     - 1.665 to 1.880 (0.215)
     - 1.666 to 1.880 (0.214)
     - 1.666 to 1.880 (0.215)
     - 1.666 to 1.880 (0.214)
   * - ring_clk
     - ss_100C_1v60
     - 4.057 to 4.419 (0.362)
     - 4.060 to 4.426 (0.366)
     - 4.059 to 4.434 (0.375)
     - 4.063 to 4.445 (0.382)
   * - ring_clk
     - ff_n40C_1v95
     - 1.463 to 1.603 (0.141)
     - 1.465 to 1.605 (0.140)
     - 1.465 to 1.607 (0.143)
     - 1.466 to 1.610 (0.144)

The port budgets of the specification (AXI4 7.7 ns outside, handshake
5.4 ns, ring 20 ns) count from the clock arrival at a reference register,
``u_stage.even_output[0]`` for ``core_clk`` and ``u_regs.pend_table[20][0]``
for ``ring_clk`` (``u_regs.pend_table[12][0]`` in eco2 and eco1_eco2), which
the models' SDC carry. The figures below are midway between the early
arrival, which the models' SDC add to the minimum budgets, and the late
one, added to the maximum budgets: each is a port delay of
``m_axi_arready`` or ``ring_in_data[0]`` in the model's SDC of that corner
less its budget in the block's SDC.

.. list-table:: Arrival at the reference register in ns, midway between early and late (views of run r30; run r31's models' SDC are the same files)
   :header-rows: 1

   * - clock
     - corner
     - base
     - eco1
     - eco2
     - eco1_eco2
   * - core_clk
     - ss_100C_1v60
     - 4.612
     - 4.618
     - 4.614
     - 4.620
   * - core_clk
     - ff_n40C_1v95
     - 1.683
     - 1.685
     - 1.684
     - 1.685
   * - ring_clk
     - ss_100C_1v60
     - 3.872
     - 3.876
     - 3.874
     - 3.878
   * - ring_clk
     - ff_n40C_1v95
     - 1.398
     - 1.399
     - 1.399
     - 1.400

The chip's tree must balance each clock pin of the block as a sink with
that insertion delay, so it delivers ``core_clk`` to the pin earlier than
to the fabric's registers by about 4.62 ns at ss_100C_1v60 and 1.68 ns at
ff_n40C_1v95, and ``ring_clk`` earlier by about 3.87 ns and 1.40 ns.
Sign-off's mean arrivals at the base are ``core_clk`` 4.727, 2.613 and
1.740 ns at ss, tt and ff, and ``ring_clk`` 4.003, 2.218 and 1.468 ns (run
r30), so the reference registers lie 0.06 to 0.13 ns before the mean of
their trees.
The spread of the block's own tree, up to 0.552 ns, is inside the block's
timing and needs nothing from the chip. Where the chip's tree cannot
deliver the pin that early, the difference comes out of the port budgets.
The models carry the trees as clock tree path arcs, which come out lower
than the figures above because they leave out the derate and the driver's
slope.

Resets, test and scan
---------------------

Both resets are asynchronous and active low, and each must stay low for at
least four cycles of its own clock. A core reset leaves the registers and
STATUS as they are: the core-side flops of the register crossings are
reset with the ring, through a reset synchronizer of ``ring_rst_n`` on
``core_clk``. ``test_mode`` is 0 in operation. In
test, ``test_mode`` at 1 holds the resets and SRAM selects inactive, and
``scan_en`` shifts eight chains at up to 25 MHz, seven on ``core_clk`` and
chain 7 on ``ring_clk`` (lengths under Revisions). No chain ends on a
synchronizer's first stage, and no lockup latch is needed, since each chain
stays on one clock.
