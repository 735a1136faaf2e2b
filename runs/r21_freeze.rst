r21: the clock tree around the gates, ECO trials and the release 1.2 freeze
============================================================================

The freeze declared here was withdrawn in run r22: this layout had moved
402 of release 1.1's 412 pin entries. The figures below are those of the
layout with the moved pins.

Run on commit 649b5d8, at 8 layout threads for the frozen design and 4 for
the ECOs. The gated RTL of r20 needed a clock tree that both clocks' checks
pass, and before the freeze both ECOs had to be built on the candidate base
and stay within 300 cells each. This run settles the tree, trial-builds the
ECOs and runs a whole sign-off of the frozen level. With that, the RTL
freeze of release 1.2 is declared at commit 649b5d8. Its reason is run r19:
10,017 flops on quiet load enables and 152.76 mW.

Clock tree
----------

Three attempts were made at a tree built around the gates, each read from
the clock account (``make report-clocks``) and judged first on placement
estimates, then routed:

#. Gates disconnected, the ungated tree built from the pin, each gate hung
   on the trunk net whose arrival suited it. On the release 1.1 design,
   core_clk came to 4.49 to 5.11 ns at ss with 0.64 ns of slew at the gate
   pins, worse than the stock tree (4.64 to 4.79 ns on estimates).
#. The same with a feeder buffer beside each gate and the root buffer moved
   to the pin: 3.57 to 4.08 ns on the release 1.1 design, but on the gated
   design its ungated tree alone was 4.8 ns deep for 2,907 sinks, and the
   routed spread came to 0.913 ns (core_clk) and 1.219 ns (ring_clk).
#. The builder committed in ``flow/clock_tree.tcl``: drivers beside every
   gate and SRAM clock pin, the trees behind the gates built innermost
   first, then the trunks, which the tree builder balances against the
   time behind each driver, and a trim of early leaves. Eleven settings
   were tried on the gated design, and the routed spread ranged from 0.42
   to 0.71 ns between neighbouring ones.

===========================  =======================  =======================
figure (routed, extracted)   release 1.1 (r14, r18)   freeze candidate
===========================  =======================  =======================
core_clk at ss               4.663 to 5.147 (0.484)   5.114 to 5.596 (0.482)
core_clk at ff               1.710 to 1.894 (0.184)   1.844 to 2.047 (0.204)
ring_clk at ss               2.899 to 2.951 (0.052)   4.663 to 4.865 (0.202)
ring_clk at ff               1.051 to 1.074 (0.024)   1.664 to 1.750 (0.085)
mean core_clk arrival,       4.639, 2.588, 1.721      5.125, 2.822, 1.869
ss, tt, ff (sign-off)
clock slew at tt (sign-off)  140.6 ps                 111.6 ps
tree depth, core_clk         13 to 16 cells           11 to 16 cells
delay cells, core_clk        91, 23.0 ns              155, 44.2 ns
gate and SRAM pin drivers    none                     68, 17.0 ns
worst sink slew at ss        0.238 ns                 0.177 ns
clock tree cells             1,152                    1,957
===========================  =======================  =======================

Both clocks pass the project's clock check at both corners, which neither
the stock call (core_clk 6.04 ns at ss, over the 6.0 ns limit) nor the
second attempt did. The release 1.2 targets for the tree are missed:
insertion 5.60 ns against 3.5 ns, and 44.2 ns of delay cells against 5 ns.
What limits it is the trunk. The core_clk pin stands on the south edge,
1.28 mm from the sinks' centroid, the trunk's first net runs 1.8 mm, and
the branches behind the gates took 1.7 to 2.7 ns from their drivers in the
second attempt, so every branch waits for the slowest one through
padding. The ring_clk tree
grew by 1.7 ns, because its three gates now sit behind it.

The picture ``runs/apricot_tnr_clock_tree.png`` (``make picture-clock``)
draws the trunks in blue, the gates and the wires behind them in red and
the leaf buffers in green.

Frozen design
-------------

===========================================  ============  ===============
figure                                       r14, r18      freeze candidate
===========================================  ============  ===============
setup at ss, flow                            +0.152        +0.263
hold at ff, flow                             +0.132        +0.130
setup at ss, sign-off                        +0.201        +0.279
hold, sign-off (ff)                          +0.064        +0.105
power, sign-off (mW)                         152.76        116.40
clock power (mW)                             29.07         19.04
sequential power (mW)                        46.31         21.11
placed cells (no taps, fill, decap, macros)  79,029        78,897
design area (um2)                            2,747,845     2,742,007
===========================================  ============  ===============

The 116.40 mW is sign-off's power check on the same workload, window, mode
and corner as r19 (``--only power``). It is 2.1 mW more than on r20's
layouts, since the new tree's drivers and trims switch every cycle, and
24 mW under the 130 mW target.

Cells by kind (``make report-cells``) against run r14:

==============================================  ======  ======
kind                                            r14     r21
==============================================  ======  ======
placement repair buffers (kept)                 10,995  9,608
port buffers                                    377     392
tie cells                                       32      93
design-rule buffers                             636     450
setup buffers                                   1,670   1,820
setup repair, rebuilt logic                     4,025   1,952
clock tree buffers, drivers and trims           1,152   1,957
hold buffers, functional mode                   1,489   4,113
hold buffers, shift mode                        72      158
antenna diodes, repeaters and load gates        1,993   1,804
added by the layout in all                      22,441  22,347
==============================================  ======  ======

The hold buffers almost tripled: the branches of the new tree differ by up
to 0.48 ns at ss and 0.20 ns at ff, and the functional repair closes hold
at the fast corner over those differences. Placement without its kept
repair was tried again in r20 and gave 2,073 more cells and failing setup,
so the setting stays. The rebuilt logic fell by half, since setup met
sooner with the gated registers' muxes gone.

ECO trials on the candidate base
--------------------------------

The patches were rebased onto the gated RTL with the same changed lines,
and each ECO was built by ``make`` on the candidate's routed database:

==================  ===========  ===========  =======  =======  ============
revision            cells added  cells moved  total    setup    own checks
                                                       (flow)
==================  ===========  ===========  =======  =======  ============
apricot_tnr_eco1    274          3            277      +0.145   pass
apricot_tnr_eco2    260          7            267      +0.263   pass
==================  ===========  ===========  =======  =======  ============

Hold is +0.130 ns at ff on both. The own checks are the equivalence of the
routed netlist with the patched RTL, a shift through all eight chains, the
four-state reset run on the patched RTL and the netlist, the floorplan and
the clock trees. The grain limit's new flops joined the leaves of u_regs'
copy gate, whose enable loads them, and eco1's staged-beat flops the
ungated leaves, as the edit's clock-source check requires.

The first trial of eco2 took 403 cells. Its logic was placed around the
new registers before they moved to their leaves, so a cone ended 490 um
from its register, the limit's paths read 8.6 ns short before routing, and
the repair added 230 cells. Placing the logic again once the registers
stand, and building the cones from the routed design's terms, brought it
to 267. Trials with a weaker repair (setup -0.68 ns after routing), larger
first sizes (341 cells) and the tree's 0.15 ns skew setting (316 cells)
did not.

Whole sign-off of the frozen level
----------------------------------

One ``signoff run signoff/apricot_tnr.toml`` on the candidate, without
``--record``, took 35 min. Every check passed but ``record``, 30 in all,
with DRC (2,021 s), LVS and the planted faults among them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2021 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 76 s
   FAIL  record       13 of 16 items passed, 0 s
           fail excepted_endpoints: 2747, recorded as 2748 (within 0.02)
           fail power_mw: 116.4, recorded as 152.76 (within 3.06)
           fail wire_length_um: 4.5711e+06, recorded as 4.8668e+06 (within 9.73e+04)
   SIGNOFF FAIL apricot_tnr (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The record fails as it must, since the figures of ``runs/signoff.csv`` are
release 1.1's. The release run records the new ones. Its ``rtl`` check now
rests only 18 of 46,076 compare points on random cycles, against 246 of
46,351 in release 1.1.

Not run
-------

eco1_eco2 on the new eco1 was built (253 cells against eco1, setup +0.145
ns) but not yet checked here, the sign-off runs of the ECO levels, the
hand-off views and the full-width workload are left to the release run.
