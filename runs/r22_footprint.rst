r22: release 1.1's pins kept, slew held to 0.9 ns, the freeze moved to 3d4eb65
==================================================================================

Run on commit 3d4eb65, at 8 layout threads for the frozen design and 4 for
the ECOs. After run r21 declared the freeze at 649b5d8, a comparison of its
final DEF with release 1.1's (run r18) showed that the footprint had not
held: 402 of the 412 pin entries had moved. The die, the seven macros, the
1,857 rows and the 695 met4 and met5 straps of the power grid were the same.
The freeze of r21 is therefore withdrawn, and this run takes its place.

Pins
----

The flow placed the signal pins with the pin placer, by interface and edge,
and the placer follows the netlist and the first placement. On the gated
design it moved core_clk by 34 um along the south edge and most AXI pins
along the north edge. ``flow/pin_places.txt`` now holds every signal pin's
layer and shape, written by ``scripts/pin_places.py`` from release 1.1's
final DEF (commit a7723f1, run r18), and ``flow/pins.tcl`` creates exactly
those shapes, fixed, in place of the placer. A first try with the layout
tool's ``place_pin`` rounded each met2 pin to 0.49 um, 2 nm below the die.
The floorplan check (``make check-floorplan``, also in ``make signoff``)
now compares every signal pin with the file, and was seen failing on a DEF
with core_clk moved:

.. code-block:: text

   FAIL  410 signal pins with the layer and shape of pin_places.txt: 1 differ, such as ['core_clk']

On the new layout all 412 pin entries of the final DEF equal r18's, the
supply pins with them. The planted fault for the pin edge check moved a
pin through the placer's constraints, which no longer apply, so it now moves
``core_rst_n`` to the west edge in the pin file.

Slew
----

A whole sign-off of the layout with the kept pins failed its electrical
check beside the record: three pins at 1.004 ns against the 1.0 ns limit,
all on one 1 mm net (an antenna load gate and a buffer behind an inv_2)
that the flow had held inside the limit. A wider margin in the routed
repair left two pins at 1.002 ns, and a second repair after the antenna
step left eight at up to 1.044 ns, since sign-off's extraction reads such
nets a few percent slower than the flow's. The flow now holds every net to
0.9 ns (``max_slew`` in ``flow/settings.tcl``), and sign-off's electrical
check passes, 19 of 19 items.

The new base
------------

========================================  ========================  ========================
figure                                    r21                       r22
========================================  ========================  ========================
pin entries equal to release 1.1's        10 of 412                 412 of 412
setup at ss, flow                         +0.263                    +0.121
hold at ff, flow                          +0.130                    +0.123
core_clk at ss (spread)                   5.114 to 5.596 (0.482)    5.115 to 5.573 (0.458)
core_clk at ff (spread)                   1.844 to 2.047 (0.204)    1.833 to 2.019 (0.186)
ring_clk at ss (spread)                   4.663 to 4.865 (0.202)    3.995 to 4.119 (0.124)
ring_clk at ff (spread)                   1.664 to 1.750 (0.085)    1.428 to 1.497 (0.069)
========================================  ========================  ========================

ring_clk is 0.7 ns earlier because its pin is back at release 1.1's place
on the west edge, closer to u_regs and u_ring.

ECO trials on the new base
--------------------------

=====================  ======  =====  ==============  =============  ==========
revision               base    cells  setup ss, flow  hold ff, flow  own checks
=====================  ======  =====  ==============  =============  ==========
apricot_tnr_eco1       frozen  247    +0.120          +0.024         pass
apricot_tnr_eco2       frozen  241    +0.089          +0.123         pass
apricot_tnr_eco1_eco2  eco1    220    +0.100          +0.024         pass
=====================  ======  =====  ==============  =============  ==========

Cells are added plus moved against the base, as sign-off's frozen check
counts them (each passed it). The own checks are the equivalence of the
routed netlist with the patched RTL, the shift through all eight chains,
the four-state reset run, the floorplan (with the pins) and the clock trees.

Whole sign-off of the frozen level
----------------------------------

One ``signoff run signoff/apricot_tnr.toml`` on the new base, without
``--record``, took 37 min and passed every check but the record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 236 s
   PASS  lvs          11 of 11 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 2150 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 87 s
   FAIL  record       12 of 16 items passed, 0 s
   SIGNOFF FAIL apricot_tnr (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

=====================================  ===============  ===============
figure (sign-off)                      r18 (1.1)        r22
=====================================  ===============  ===============
power (mW)                             152.76           112.62
clock, sequential, combinational       29.07, 46.31,    16.36, 20.74,
power (mW)                             19.46            17.56
setup at ss, hold (ns)                 +0.201, +0.064   +0.144, +0.101
clock slew at tt (ps)                  140.6            123.1
mean core_clk arrival ss, tt, ff (ns)  4.639, 2.588,    5.196, 2.861,
                                       1.721            1.891
mean ring_clk arrival ss, tt, ff (ns)  2.858, 1.596,    3.934, 2.182,
                                       1.059            1.440
=====================================  ===============  ===============

The record fails on power, wire length, cell area and the count of excepted
endpoints, all moved by the gating, and the release run records them.

Not run
-------

The ECO levels' whole sign-off runs, the record of the new figures and the
hand-off views are left to the release run.
