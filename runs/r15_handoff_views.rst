r15: hand-off views of every revision, read back
================================================

``make handoff LAYOUT_THREADS=4`` ran in the working tree at commit 7173373
with the hand-off changes of this run (the view script, the Makefile's views
and hand-off rules, the read-back script and the file list script), after
``make final eco1 eco2`` had refreshed the three layouts. It took 1 minute
38 seconds (4 minutes 5 seconds of CPU). No layout stage was redone, as
``make -n final eco1 eco2`` had nothing to do, and the final DEFs are bit
for bit those of run r12 (MD5 ``dfe95c0a...``, ``e77a4af4...``,
``0a32d90f...``).

The call writes the views of the frozen design, eco1 and eco2, reads each
revision's views back in the layout tool and the timer, measures the clock
trees of each final layout at both corners, and lists every view file with
its size and SHA-256 (the record "Hand-off files, run r15").

What the read-back found
------------------------

The first read of a timing model with the block's SDC stopped at the first
port budget:

.. code-block:: text

   [WARNING STA-0363] pin 'u_rd.ctile_wdata[19]$_DFFE_PP_/CLK' not found.
   [ERROR STA-0130] set_input_delay: -reference_pin names nothing.
   Error: apricot_tnr_func.sdc, 18 STA-0130

The block's SDC counts every port budget from the clock arrival at a
register inside the block (740 delays on ``core_clk``, 36 on ``ring_clk`` in
the functional mode), which the model does not have. The view script now
also writes, for each model, an SDC of each mode in which that register's
arrival at the model's corner is added to the port delays and whatever names
an object inside the block is left out. On the frozen design's netlist the
two forms gave the same input slacks to 0.0001 ns. Output budgets take the
register's early arrival for setup and its late one for hold, which leaves
them pessimistic by the common clock path credit (up to 0.157 ns at
ss_100C_1v60).

Two smaller gaps were closed. The frozen design's views had no interface
description, and now every revision's folder has its own. The SDC and netlist
runs of the view script took the flow's 8 threads from the setup script,
whatever the command line said. The first call of ``make handoff`` still ran
them on 8 threads, and the second, recorded here, on 4. All 45 files came
out with the same SHA-256 both times.

.. list-table::
   :header-rows: 1

   * -
     - before (``make views``, ``make eco2-views``)
     - after (``make handoff``)
   * - files in each views folder
     - 10 (frozen), 11 (eco2), none for eco1
     - 15 in each of the three
   * - model with an SDC in the timer
     - stops at line 18 (STA-0130)
     - reads at both corners in both modes
   * - interface description of the frozen design
     - missing
     - ``interface.rst``
   * - threads of the SDC and netlist runs
     - 8
     - ``LAYOUT_THREADS``

Read-back
---------

Each revision was read in eight runs of the layout tool. The abstract was
linked with the kit's technology and cell LEFs and the slow model into a
one-instance wrapper. The netlist with supplies was linked with the kit's
LEFs. The netlist was linked with the kit's LEFs and Liberty and the SRAMs'
typical views, with the SPEF of both corners and the block's SDC of each
mode. Each model was linked into a one-instance wrapper with its own SDC of
each mode. The lines of the frozen design:

.. code-block:: text

   abstract                   apricot_tnr.lef                    macro apricot_tnr BLOCK 2998.62 x 2006.48 um, pins: 2 clock, 408 signal, 1 power, 1 ground; signal pins on 388 met2, 22 met3; 146 supply shapes; obstructions on 8 layers; warnings 0
   abstract                   abstract_wrapper.v                 linked apricot_tnr_chip, 1 instance of apricot_tnr, 410 pins connected; warnings 0
   supplies                   apricot_tnr.pg.v                   linked apricot_tnr, 79036 instances, 412 ports; supplies VPWR 158065 pins, VGND 158065 pins; warnings 0
   netlist func               apricot_tnr.v                      linked apricot_tnr, 79036 instances (7 macros), 79458 nets, 410 ports; warnings 0
   netlist func               apricot_tnr_ss_100C_1v60.spef      parasitics on every driver with a load at ss_100C_1v60, 1753 outputs without a load; warnings 0
   netlist func               apricot_tnr_func.sdc               2 clocks, setup 0.152 ns at ss_100C_1v60, hold 0.132 ns at ff_n40C_1v95; at the ports setup 0.606, hold 0.612 at ss_100C_1v60; setup 2.728, hold 0.187 at ff_n40C_1v95; warnings 1 ("There are 10 unconstrained endpoints" x1)
   netlist func               apricot_tnr.v                      408 signal ports traced, 0 with an SRAM in their cone; warnings 0
   model ss_100C_1v60 func    apricot_tnr_ss_100C_1v60.lib       cell apricot_tnr, 410 pins, 810 arc sets (480 delays, 330 checks); warnings 1 (LPN-0068 x1)
   model ss_100C_1v60 func    apricot_tnr_ss_100C_1v60_func.sdc  on the ss_100C_1v60 model: 2 clocks, setup 0.612, hold 0.616; warnings 3 ("There are 10 input ports missing set_input_delay" x1, "There are 8 output ports missing set_output_delay" x1, "There are 10 unconstrained endpoints" x1)

.. list-table:: Read-back counts (slacks in ns)
   :header-rows: 1

   * -
     - frozen
     - eco1
     - eco2
   * - netlist instances, nets
     - 79,036, 79,458
     - 79,197, 79,617
     - 79,253, 79,664
   * - supply pins on each rail
     - 158,065
     - 158,387
     - 158,499
   * - outputs without a load (no parasitics)
     - 1,753
     - 1,754
     - 1,752
   * - netlist and SPEF, functional, setup ss / hold ff
     - +0.152 / +0.132
     - +0.150 / +0.132
     - +0.198 / +0.132
   * - netlist and SPEF, shift, setup ss / hold ff
     - +4.516 / +0.132
     - +4.512 / +0.132
     - +4.511 / +0.132
   * - ports on the netlist, setup / hold at ss
     - +0.606 / +0.612
     - +0.367 / +0.612
     - +0.605 / +0.612
   * - ports on the slow model, setup / hold
     - +0.612 / +0.616
     - +0.373 / +0.616
     - +0.611 / +0.616
   * - ports on the netlist, setup / hold at ff
     - +2.728 / +0.187
     - +2.729 / +0.187
     - +2.728 / +0.187
   * - ports on the fast model, setup / hold
     - +2.731 / +0.193
     - +2.731 / +0.193
     - +2.730 / +0.193

The abstract (same SHA-256 in all three), the pin counts and layers, and the
model's pins and arc sets are the same in every revision. The netlist slacks
are those of the flow's own final reports, since the views carry the flow's
extraction, and they stay below sign-off's (+0.201, +0.197 and +0.295 ns at
ss in run r12). The models come within 0.006 ns of the netlist at the ports,
always on the optimistic side. The first revision's port setup slack at ss
is 0.24 ns lower than the others, and still positive.

The warnings were these, in every revision:

* STA-1140 on the second read of each SRAM typical view, which serves both
  corners.
* A warning on each model link that the cell has no LEF beside it and is
  for timing only.
* In the functional mode, 10 unconstrained endpoints on the netlist, and on
  the models 10 inputs without an input delay (``core_rst_n``,
  ``ring_rst_n``, ``scan_in``) and 8 outputs without an output delay
  (``scan_out``). The SDC bounds these with ``set_max_delay`` only.
* In the shift mode, 2 inputs without an input delay on the models
  (``core_rst_n`` and ``ring_rst_n``, which ``test_mode`` holds).

In the shift mode the models give +13.207 ns (ss) where the netlist gives
+4.516 ns, because the models are of the functional mode and have no arcs on
``scan_en``. The worst shift path at the pins runs from ``scan_en`` into the
scan enables of u_refine.

The cones of all 408 signal ports end at registers of the block, so no model
arc passes through an SRAM. The slow model's latest ``core_clk`` clock tree
path (4.795 ns for a sharp edge) ends at ``u_dwin.g_256.u_macro/clk0``,
which a run without derate and driver confirmed, so the file list marks it as
an estimate.

Clock trees
-----------

.. code-block:: text

   clock trees of build/apricot_tnr_eco2
   core_clk   ss_100C_1v60    13698     4.663     5.147     0.484 pass
   ring_clk   ss_100C_1v60     1523     2.903     3.004     0.101 pass
   core_clk   ff_n40C_1v95    13698     1.711     1.894     0.183 pass
   ring_clk   ff_n40C_1v95     1523     1.051     1.104     0.053 pass
   check-clock: PASS

All three revisions passed, with the figures of run r12 (Integration
notes, Clocks, gives them all). These reports were written again into each
revision's ``reports`` folder.

Not read or not run
-------------------

* The GDS was not read back. It is the stream of the refreshed final DEF,
  but its header carries the time of streaming, so its SHA-256 is not that
  of the stream that sign-off read in run r12.
* The interface descriptions were only copied and checksummed.
* The block's SDC was not read with the models. It names registers inside
  the block, and the first read above shows where it stops.
* The models have no shift-mode arcs on ``scan_en``. The chip's shift timing
  of that pin is not covered by these views.
* ``make handoff`` was not run from a clean checkout. Its prerequisites are
  the existing layout targets.
* The static IR drop was not measured again. The integration notes take it
  from the sign-off of run r12.
