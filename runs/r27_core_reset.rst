r27: the core reset mended, and bases b20 to b24
=================================================

Run on the commits from b55e5f2 to 40c1342, at 8 layout threads for every
base and 4 for the ECO steps. The locked testbench's ``core_reset`` run
now holds ``seq_start`` high through a core reset and reads STATUS across
one, and the RTL of release 1.3 failed it. This run mends the RTL, lays the
block out again from synthesis, and mends the clock tree where the new
placement broke sign-off's clock slew limit. The release run of the result
is r28.

Cause and fix
-------------

``tnr_seq`` took the reset value 0 of ``start_q`` as ``seq_start`` seen
low, so a start held high through a core reset ran a frame, and the flop
that was to remember a low ``seq_start`` in the reset kept only its last
sample. ``start_q`` now has no reset, and two records, cleared outside the
reset, keep a low seen at any edge of the reset and in its last four edges.
``tnr_regs`` cleared ``status_held`` and ``status_toggle`` on the core
reset, so STATUS was cleared after an odd frame count and could tear after
an even one. Both are now reset with the ring side, by a third
``tnr_reset_sync`` that releases ``ring_rst_n`` on core_clk, and nothing on
their way in has an asynchronous core reset. The same review found the
acknowledge synchronizer of the copy handshake on the core reset, whose
reset value stood in for a low acknowledge; it is now reset with the ring
side too.

A first version flipped the toggle a cycle after the load, from a flop
that the core reset cleared. The reset unit test (``make reset-unit``,
new in this run) showed that a core reset in the cycle after
``status_valid`` then lost a finished frame's STATUS (0x01d1 kept where
0x0241 was due), so the toggle flips with the load again and the sources
of the word lost their asynchronous reset instead.

.. code-block:: text

   release 1.3 RTL, locked testbench:
   FAIL  bench        15 of 16 items passed, 35 s
         fail run/test=core_reset: BENCH FAIL 52 errors, first: AR at 0040a000 while no frame may run
   mended RTL (5a2f1a9):
   PASS  bench        16 of 16 items passed, 40 s
   reset_unit: PASS
   PASS  faults       10 of 10 items passed, 318 s

Bases
-----

The mended RTL was laid out from synthesis. Release 1.3's base, rebuilt
from 3aef269 on this machine, equals b19 bit for bit (MD5 ``7b717619...``
of the final DEF). Own clock check at ss (limits 6.0 ns and 0.6 ns), and
setup at ss and hold at ff on the flow's extraction:

=====  ==============================================  ======================  ======================  ======  =======
base   change                                          core_clk (spread)       ring_clk (spread)       setup   hold ff
=====  ==============================================  ======================  ======================  ======  =======
b19    release 1.3 (3aef269, rebuilt)                  5.630-6.123 (0.493)     4.366-4.614 (0.248)     +0.029  +0.130
b20    first RTL mend                                  5.187-5.809 (0.622)     3.908-5.318 (1.410)     +0.150  +0.119
b21    RTL mend, ring spares as tree sinks, trim       6.146-6.783 (0.637)     3.678-3.907 (0.229)     +0.117  +0.100
       margin 0.05 ns
b22    RTL mend (5a2f1a9), flow of release 1.3         4.743-5.301 (0.558)     4.404-4.872 (0.467)     +0.028  +0.091
b23    own leaves and their feeding nets sized         4.764-5.299 (0.535)     4.424-4.729 (0.305)     +0.222  +0.121
b24    b23 and the leaves beside own leaves (40c1342)  4.607-5.152 (0.545)     4.421-4.641 (0.220)     +0.008  +0.119
=====  ==============================================  ======================  ======================  ======  =======

On b20, ring_clk's spread came from the spares: the few ungated ring_clk
leaves gave seven own leaves of far spares one feeding net, which made it
1.1 ns later than the tree was balanced for, and ``u_ring_rst.stage2`` on
the same branch read 5.20 ns. b21 took the ring spares into the tree
builder and trimmed leaves to 0.05 ns below the mean. The ring tree came
out tight, but the builder then made core_clk 0.8 ns later (mean 6.21 ns
on estimates against 5.44 ns on b20), and the trim chased its own mean
(436 trim cells in three passes). A build with the ring spares in the
builder and the old trim margin (e2) gave the same core_clk tree on
estimates and was stopped at the tree stage. Neither change was kept.

b22 is the mended RTL on release 1.3's flow. Its own clock check passed,
the core_clk insertion 0.8 ns inside the limit that release 1.3 missed.
Its whole sign-off was stopped after the ``rtl`` group, when every group
but ``clocks`` had passed (``drc``, ``lvs``, ``goals`` and ``record`` were
not run):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 988 s
         fail slew/func/tt_025C_1v80: 215.12 ps (at most 150), spare_1577_sdfrtp_2/CLK; 37 of 15322 pins over

All 37 pins are on ring_clk: 19 on an own leaf of 19 spares driven by a
clkbuf_4, and the rest on three of the builder's leaves that share a
feeding net with own leaves (166 ps worst). b23 sized each own leaf's
driver and the driver of its feeding net up until their loads see the
builder's sink slew on estimates (0.21 ns at ss); the three leaves still
read 156 to 180 ps at tt on the flow's slow extraction. b24 sizes the
leaves on those nets as well (28 drivers in two passes), and no clock pin
then reads over 150 ps at tt on that extraction. b24 is the base of
release 1.4.

Not run or not kept
-------------------

* The whole sign-off of b23 and b24 was not run here; r28 runs it on b24.
* b22's ECO revisions were built and dropped with b22. The metal-only ECO
  steps were not run on any of these bases.
