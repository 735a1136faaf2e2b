r04: routed design and GDS
==========================

``make final`` takes the RTL to a routed, filled GDS in about 3.5 minutes on
8 threads: clock tree, global route, detailed route on met1 to met4, a
repair step on the routed design's own extraction, and a KLayout stream
with the kit's cell and SRAM layouts.

Antennas: the SRAM LEFs carry no gate area, so the flow uses run-time
copies with ``ANTENNAGATEAREA 0.06`` on every input. With a repair margin of
30, the router's check reported no violation, but the sign-off check found
61 nets over the side-area rule on met3 and met4 (worst 2.08 times the
limit), because the router reads long nets about four times more leniently.
At a margin of 75, with repeaters and load gates allowed, both report 0.

SRAM address pins: after routing a few read 0.11 to 0.17 ns against the
SDC's 0.10 ns. The SRAM Liberty measures slew from 10 to 90% and the cells
from 20 to 80%, and repair had fed a strong inverter from a clkbuf_1. The
route repair step sizes up the stage ahead of any address driver still
over the limit.

Hold: a 0.10 ns hold margin after routing added 2,052 buffers to a design
that already met hold; at 0.05 ns it adds about 200.

.. code-block:: text

   ss_100C_1v60  setup +0.269  hold +0.427
   ff_n40C_1v95  setup +2.844  hold +0.133
   detailed route: 0 violations left
   ANT-0002 Found 0 net violations.  ANT-0001 Found 0 pin violations.
   GRT-9010 294 gcell edges exceed the adjusted capacity by 298 tracks; all have free tracks.
   Design area 2731358 um^2 46% utilization.

=====================  ==========
cells by kind          count
=====================  ==========
logic, buffers, tree   75,258
antenna load gates     704
diodes                 414
taps                   52,505
decap and fill         286,673
SRAM macros            7
=====================  ==========

These figures are the flow's own extraction; sign-off extracts again (r05).
The shift mode is not timed by the flow.
