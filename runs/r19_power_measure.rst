r19: power and enable activity of release 1.1, before the gating
=================================================================

Run on commit b54b67a, on release 1.1's final layouts (the four final DEFs
of r18, MD5 dfe95c0a, e77a4af4, 0a32d90f and 2a7f1f56), before any change
to the RTL or the flow. Power comes from sign-off's power check alone
(``signoff run signoff/<level>.toml --only power``), on its own workload,
window, mode and corner: the bench's ``workload`` test on the final
netlist with extracted parasitics, ``func`` mode, tt_025C_1v80, 396.9 us
of simulated time. ``make report-power`` splits it by part and by unit.
Enable activity comes from ``make measure-activity`` on the same
workload, run on the release 1.1 RTL. This run is the reason for the RTL
change of release 1.2.

Power by part
-------------

The frozen level gives 152.76 mW, as in r18 to the last digit.

===================  ===========  ================  ================  =====================
part (mW)            apricot_tnr  apricot_tnr_eco1  apricot_tnr_eco2  apricot_tnr_eco1_eco2
===================  ===========  ================  ================  =====================
clock                29.07        29.10             29.09             29.11
sequential           46.31        46.35             46.34             46.39
combinational        19.46        19.50             19.52             19.53
macro                57.92        57.92             57.92             57.92
leakage              0.11         0.11              0.11              0.11
total                152.76       152.88            152.88            152.95
===================  ===========  ================  ================  =====================

The leakage is part of the other four. The macro part holds the seven
macros' locked 4 mW each (28.00 mW), which sign-off adds to their Liberty
power, and 29.92 mW from that Liberty. The macros' Liberty charges 13.8
(pJ) on every edge of each port clock, selected or not, so a macro costs
the same whether it is read or idle.

Power by unit
-------------

Synthesis flattens the hierarchy, so only registers, gates and macros keep
their unit's name in the instance table. Frozen level, from
``power/instances.tsv``:

==============================  =======  ======
unit or kind                    cells    mW
==============================  =======  ======
clock, delay and hold buffers   4,738    30.82
other logic and buffers         58,122   17.69
u_refine                        3,291    12.57
u_rd                            2,535    8.72
u_bank0 to u_bank3              343      20.14
u_ostage                        70       4.94
u_coarse                        2,160    4.06
u_wr                            1,040    3.67
u_ctile, u_dwin                 109      6.88
u_blend                         817      2.94
u_stage                         640      2.54
u_regs                          2,043    2.18
u_decim_out                     514      2.04
u_window                        565      1.93
u_decim_in                      548      1.85
u_seq                           269      1.07
u_grain                         118      0.51
u_ring                          164      0.18
==============================  =======  ======

The 15,189 flops take 46.3 mW, 2.95 uW each on average for a
sdfxtp_1, and nearly all of it is the clock pin's own energy, spent
whether the flop loads or not.

Enable activity
---------------

``scripts/enable_activity.py`` reads the RTL in Yosys, flattens it and
folds every hold multiplexer into a load enable. Flops that share a clock
and an enable form a register group: 4,112 groups, many of them single
words of register arrays. Each enable gets a probe, and the bench's
workload runs on that netlist (it passes, with ``FIGURE tile_cycles
256.00``) while a monitor counts the cycles in which each enable is high,
on 33,352 core_clk and 9,922 ring_clk cycles. The RTL has 13,826 flops on
core_clk and 1,511 on ring_clk (the netlist 13,678 and 1,511, because
synthesis merges some constant and equal registers). The whole list is
committed as ``runs/r19_enable_activity.txt``.

==============  ========  =====  ============  ================  =========  ===========
unit            clock     flops  behind gate   ungated, enable   enable     every cycle
                                               (flops)           duty
==============  ========  =====  ============  ================  =========  ===========
u_refine        core_clk  3,276  1,149         1,277             0.096      850
u_rd            core_clk  2,242  0             2,211             0.013      31
u_coarse        core_clk  2,139  1,296         843               0.169      0
top wires       core_clk  1,923  549           957               0.469      417
u_regs          ring_clk  1,346  0             1,340             0.005      6
u_wr            core_clk  850    0             806               0.042      44
u_blend         core_clk  741    339           390               0.093      12
u_window        core_clk  580    0             576               0.044      4
u_stage         core_clk  573    0             60                0.368      513
u_decim_in      core_clk  548    0             547               0.011      1
u_decim_out     core_clk  512    0             512               0.025      0
u_ring          ring_clk  154    0             144               0.071      10
u_seq           core_clk  120    0             116               0.004      4
others          both      333    0             238               0.008      95
==============  ========  =====  ============  ================  =========  ===========

"top wires" are registers that Yosys names after the top-level net they
drive (such as ``bank_p1_rdata`` or ``m_axi_wdata``); they belong to the
units around them. 3,333 flops sit behind the four gates, whose enables
are high in 86.0% (u_blend, u_refine), 16.1% (u_coarse) and 0.01%
(u_regs' grain table) of the cycles. Of the rest, 10,017 flops hold on an
enable that is high in 9.0% of the cycles, weighted by flops, and 1,987
load every cycle. The largest quiet families are:

=======================  ========  =====  =========================
registers                clock     flops  enable duty
=======================  ========  =====  =========================
u_rd.land_data           core_clk  1,536  0.008 a word
u_refine.node            core_clk  725    0.003 a word
u_regs.comm_table        ring_clk  541    0.0004 (commit)
u_window.queue           core_clk  556    0.043 a word
u_decim_in.block_sum     core_clk  512    0.006 a word
u_regs.pend_table        ring_clk  512    0.012 a word
u_decim_out.sums         core_clk  512    0.025
u_coarse.ad              core_clk  432    0.161 a word
u_refine.shadow          core_clk  300    0.003 a word
u_rd.dland_data          core_clk  256    0.007 a word
u_blend.prior            core_clk  256    0.046 a word
skid1 of six SRAM wraps  core_clk  192    0.0002
u_wr.hold_data           core_clk  192    0.003
u_seq tile registers     core_clk  161    0.004
u_regs configuration     core_clk  148    0.0001
u_wr queues and skid     core_clk  387    0.000
=======================  ========  =====  =========================

The SRAM selects are active in this share of the cycles: bank port 0
0.359, port 1 0.860; u_ctile 0.368 and 0.935; u_dwin 0.054 and 0.207;
u_ostage 0.737 on both ports.

What it means
-------------

Gating every quiet group would stop the clock of some 9,100 of the
10,017 ungated enabled flops in an average cycle, about 27 mW of their
sequential power at 2.95 uW each, and the leaf nets of the clock tree
below them would switch as rarely. That is enough for the 130 mW target
on its own, so release 1.2 gates the large quiet groups in the RTL.
The macros' Liberty power (29.9 mW) does not fall with register gating,
because it is charged on every clock edge; gating the macro clocks by
their selects would save up to about 12 mW at the measured selects, and
is kept as the second step if register gating falls short.

Not run
-------

The activity run reads the RTL, not the final netlist, so its groups are
Yosys's and not synthesis's. The power check ran at the typical corner
only, as sign-off defines it, and nothing here was run at ss or ff.
