r20: clock gating in the RTL, first layouts of the gated design
================================================================

Run on commit 23ffd28 (the gated RTL), with the layout scripts of the
working tree at that time, at 8 layout threads. Run r19 found 10,017
ungated flops on load enables that are high 9.0% of the time. This run
gates them in the RTL, checks that the function and cycle timing did not
move, and takes the design to routed layouts with the two tree builders of
the flow, to see what the gates bring before the clock tree is settled.

The change
----------

50 new ``tnr_clock_gate`` instances join the four of release 1.1, one for
each large and quiet register group, as ``doc/units.rst`` (section *Clock
gating*) lists them. Each gate replaces the load enable of its group, with
the enable of release 1.1 in the same cycle, so no latency was added and no
enable had to be taken from a register a cycle earlier. Arrays that two
gates write are split per gate, five gates also open during reset (for the
two-state simulator, see the same section), and u_ostage, whose port 1 is
never held, lost its skid.

========================================  =============  ==============
figure                                    release 1.1    gated
========================================  =============  ==============
clock gates                               4              54
RTL flops behind a gate (both clocks)     3,333          12,038 of 15,083
netlist core_clk flops behind a gate      3,329          10,752 of 13,645
netlist ring_clk flops behind a gate      0              1,416 of 1,511
synthesized cells                         57,924         57,516
registers                                 15,189         15,156
synthesized area (um2)                    2,445,496      2,429,158
========================================  =============  ==============

The netlist counts come from the clock account (``make report-clocks``):
2,893 core_clk flops and 95 ring_clk flops are still on ungated leaves.
Among the gated groups, the ungated flops that hold on an enable fell from
10,017 to 1,085, and their enables are now high 59% of the time: what is
left is busy.

Function
--------

All of these ran on the gated RTL or its netlists:

=========================================  ================================
check                                      result
=========================================  ================================
locked bench, twelve runs                  pass, ``FIGURE tile_cycles``
                                           256.00
coverage                                   pass (90% of lines and
                                           branches needed)
mutants                                    27 of 30 and 20 of 20 (at least
                                           26 and 14); survivors
                                           ``u_window.ready_last`` stuck at
                                           0, u_stage's beat mask, and
                                           ``u_refine.t1_valid`` without
                                           reset
``make equiv`` (netlist against its RTL)   pass, synthesized and placed
``make scan-check``                        pass, 8 chains
``make xcheck`` (four-state reset run)     pass, RTL and netlist
sign-off gatesim, equiv, rtl, structure,   pass
crossings, sdc, constrained, exceptions
``make equiv-release`` (netlist against    INCONCLUSIVE (exit 2) after 6
release 1.1's RTL, gates as enables)       minutes: 5,898 registers found
                                           no partner
=========================================  ================================

A first mutant run failed the draw at 25 of 30. Three arrays were then
written on several gated clocks, and Yosys kept them as memories that the
mutant prover cannot model, so no survivor could be set aside. Splitting
the arrays per gate fixed that; the bench and the draw were not touched.

Power
-----

Sign-off's power check (``--only power``), on its workload, window, mode and
corner as in r19 (bench ``workload``, ``func``, tt_025C_1v80, 396.9 us),
on two routed layouts of the gated design that differ only in the tree
builder:

=================  ===========  ==================  ==================
part (mW)          r19 (1.1)    gated, stock tree   gated, gated tree
=================  ===========  ==================  ==================
clock              29.07        17.18               17.29
sequential         46.31        21.06               21.06
combinational      19.46        18.14               18.33
macro              57.92        57.93               57.93
leakage            0.11         0.11                0.11
total              152.76       114.31              114.61
=================  ===========  ==================  ==================

The gates take 38.4 mW off, 25%, and the total is under the 130 mW target
with either tree. By unit, u_refine falls from 12.57 to 8.74 mW (its lane
datapath still runs 86% of the time), u_rd from 8.72 to 1.75, u_coarse
from 4.06 to 1.88 and the clock, delay and hold buffers from 30.82 to
18.87 mW. The macros do not move: their Liberty charges every clock edge.

Clock trees
-----------

Neither tree builder meets the targets on the gated design
(``make check-clock``, routed and extracted):

=================  ======================  ======================
tree               core_clk ss (spread)    ring_clk ss (spread)
=================  ======================  ======================
stock builder      5.748 to 6.043 (0.295)  4.140 to 4.183 (0.043)
gated builder      4.243 to 5.156 (0.913)  3.020 to 4.239 (1.219)
=================  ======================  ======================

The stock builder hangs the gates at levels 9 to 15 of a 17-level tree and
pads the other branches with 175 delay cells (48.8 ns), which puts the
latest sink over the 6.0 ns limit. The gated builder of ``flow/clock_tree.tcl``
feeds each gate from the trunk, but its ungated tree from the pin is 4.8 ns
deep for only 2,907 sinks, and its spread breaks the 0.6 ns target on both
clocks. The tree is the next step. Setup and hold were met by the flow on
both (+0.184 and +0.098 ns at ss, +0.129 and +0.119 ns hold at ff).

Placement without its kept repair
---------------------------------

The trial of r14 was repeated on the gated design with the gated builder
(setting ``place_keep_repair 0``): 81,756 cells against 79,683, and setup
-0.159 ns at ss against +0.098 ns. The kept placement repair stays.

Not run
-------

The equivalence with release 1.1's RTL is undecided at the top. GDS, DRC,
LVS and the ECOs were not part of this run.
