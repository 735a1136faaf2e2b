Integration notes
=================

Apricot-TNR is delivered as a hard block of 2998.5 x 2005.6 um (core
2978.50 x 1985.60 um) that the chip places three times, once for each color
plane. This note lists what the chip team needs beyond the interface
description (``doc/interface.rst``), which specifies ports, registers and
protocols.

Views
-----

``make views`` writes the views of the frozen block into
``build/apricot_tnr/views``, and ``make eco2-views`` those of the second
revision into ``build/apricot_tnr_eco2/views``, with that revision's
register map (``interface.rst``) beside them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``apricot_tnr.gds``
     - layout with the cells' and SRAMs' layouts merged
   * - ``apricot_tnr.lef``
     - abstract, 410 signal pins and the supply straps
   * - ``apricot_tnr_ss_100C_1v60.lib``, ``apricot_tnr_ff_n40C_1v95.lib``
     - timing models, each written with only its own corner loaded
   * - ``apricot_tnr.v``, ``apricot_tnr.pg.v``
     - netlist without and with supply pins
   * - ``apricot_tnr_ss_100C_1v60.spef``, ``apricot_tnr_ff_n40C_1v95.spef``
     - parasitics of the kit's maximum and minimum extraction rules
   * - ``apricot_tnr_func.sdc``, ``apricot_tnr_shift.sdc``
     - constraints of each mode with propagated clocks

The SRAM macros have typical timing views only, so every path through them
in these models is an estimate, taken with twice the block's derate (10%).

Pins and supplies
-----------------

The AXI4 pins are on the north edge (read channels west of write channels),
the handshake, ring input, ``ring_clk`` and ``ring_rst_n`` on the west,
the ring output on the east, and ``core_clk``, ``core_rst_n``, the scan pins
and ``test_mode`` on the south. Signal pins are on met2 (north and south)
and met3 (east and west). The supply pins are the met4 and met5 straps of
``VPWR`` and ``VGND``: the chip grid connects on met5, 73 straps of each
rail, 27.2 um apart. The block's own static drop is 0.04% with the supply
ideal at every met5 strap, so nearly all of the 3% budget is left to the
chip grid.

Clocks and budgets
------------------

.. list-table:: Clock insertion delay of the final layout
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - ff_n40C_1v95
   * - core_clk
     - 4.66 to 5.15 ns
     - 1.71 to 1.89 ns
   * - ring_clk
     - 2.90 to 2.95 ns
     - 1.05 to 1.07 ns

The port budgets of the specification (AXI4 7.7 ns outside, handshake
5.4 ns, ring 20 ns) count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's tree must therefore deliver
``core_clk`` to the fabric's registers as late as the block's mean insertion
delay, or the chip's timing must take the difference from those budgets.

Resets, test and scan
---------------------

Both resets are asynchronous and active low, and each must stay low for at
least four cycles of its own clock. ``test_mode`` is 0 in operation. In
test, ``test_mode`` at 1 holds the resets and SRAM selects inactive, and
``scan_en`` shifts eight chains at up to 25 MHz:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, frozen design
   * - 0 to 6
     - core_clk
     - 1954
   * - 7
     - ring_clk
     - 1511

The second revision lengthens chain 4 to 1960 and chain 7 to 1523 flops.
No chain ends on a synchronizer's first stage, and no lockup latch is
needed, since each chain stays on one clock.

Revisions
---------

The frozen design (RTL freeze at commit 33a203e) and both revisions are
signed off on the same macros, pins, power grid and clock tree, all three
by one ``make signoff`` from a clean checkout (run r12). The first revision
has write bursts of eight beats and adds 241 cells (``eco/README.rst``).
The second has the grain limit in ``GRAIN`` bits 13:8 and adds 297.
``make eco1-views`` and ``make eco2-views`` write each revision's hand-off
views with its register map.
