# Layout settings of apricot_tnr, by stage

# run
set design apricot_tnr
set threads 8
set seed 1

# corners
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# floorplan
# The core is sized from the placed area of the full RTL, which filled the
# plan's 673 rows of 5969 sites to 52.5%. flow/README.rst derives it.
set site unithd
set site_width 0.46
set row_height 2.72
set core_rows 730
set core_sites 6475
set core_margin 10.0
set utilization_target 45.0
set utilization_tolerance 2.0
set aspect_ratio 1.5

# macros
set macro_spacing 60.0
set macro_edge_margin 40.0
set macro_halo 12.0
# At 300 um the channel between the bank rows carried 1188 tracks across,
# where 1428 to 1545 nets had to pass in two of four global routes.
set bank_channel 330.0
# The AXI read pins and the upper banks' port 0 share the strip north of
# the banks, which at 40 um overflowed global routing by 41%.
set bank_north_margin 150.0
# The upper banks' port-0 read data crosses from the north strip to the
# refinement channel between the two bank columns, which at 60 um
# overflowed global routing.
set bank_column_gap 120.0
set bank_orientations {u_bank0 MX u_bank1 MX u_bank2 R0 u_bank3 R0}
set other_orientations {u_ostage R0 u_ctile R0 u_dwin R0}

# routing
set min_routing_layer met1
set max_routing_layer met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2
set macro_ring_width 2.0
set macro_ring_spacing 1.6
set macro_ring_offset 2.0

# pins
# place of every signal pin, from release 1.1's final layout (written by
# scripts/pin_places.py); empty for the pin placer
set pin_places_file pin_places.txt

# placement
set place_density 0.55
# Timing-driven placement keeps the buffers of its own repair passes, about
# 11,000 of them in release 1.1 (run r14). With 0 the placed netlist is left
# alone and the repair stage buffers it instead.
set place_keep_repair 1
set tap_distance 14.0

# spares
# The pool holds the cells that release 1.2's ECOs added, where they placed
# them (spare_pool.txt), a hold mux and an AND gate beside each flop that
# stood behind a clock gate, and a reserve of generic clusters. eco1's and
# eco1_eco2's logic cells stand there three times, so that every region
# keeps free after eco1_eco2 what it used: with two copies, eco1 alone left
# six families short in one region, since its cones on the new base differ
# a little from release 1.2's. Their flops stand twice, which is enough.
# The trial parts are the stand-ins of eco1 and eco2 as their ECO stages
# placed and sized them on trial base b13 before binding (run r25): bound
# to release 1.2's cells alone, eco2's grain clamp path missed setup by
# 3.3 ns and eco1's by 2.6 ns on placement estimates, where the stand-ins
# had met it. eco2's stand in twice, once for eco2 and once for
# eco1_eco2, which makes the grain limit again on eco1.
set spare_pool_file spare_pool.txt
set spare_copies {eco1=3 eco2=1 eco1_eco2=3 eco1_trial=1 eco2_trial=2}
set spare_flop_copies 2
set spare_fold_cells {mux2_2 and2_2}
set spare_reserve_cells {inv_2 inv_4 buf_2 buf_4 buf_8 nand2_2 nor2_2 and2_2 or2_2 a21oi_2 o21ai_2 a22o_2 mux2_2 xor2_2 xnor2_2 dlygate4sd3_1 dlygate4sd3_1 diode_2 diode_2}
set spare_reserve_flops {sdfrtp_2 sdfxtp_2}
set spare_reserve_share 0.015
set spare_regions {4 4}
set spare_cluster_pitch 25.0
# stable cells near each spare, whose moves the spare follows
# (spare_plan.py, spare_moves.tcl)
set spare_anchors 8
set spare_tie_cell conb_1
# cells whose inputs each take a tie net of their own (spare_ties.tcl):
# the router set mcons 0.17 um apart on full adders' inputs (trial base b8)
# and on xor2_2's A and B (three times on trial base b15) where they shared
# a net
set spare_split_tie_cells {fa fah ha xor2 xnor2 xor3 xnor3}

# repair
set setup_margin 0.0
set hold_margin 0.10
set slew_margin 10
set cap_margin 10
# Sign-off's extraction reads the slew of long routed nets higher than the
# flow's: 1.004 ns against the 1.0 ns limit where the flow held the net to
# 0.9 ns, first in release 1.0 and again at three pins of trial base b15
# (run r25), one of them behind an antenna load gate. The flow holds every
# net to 0.85 ns.
set max_slew 0.85
# The flow's timer reads the slew at the far end of a long wire lower than
# sign-off does (0.41 against 1.14 ns on a 2 mm net), so repair also cuts
# every unrouted net longer than this.
set max_wire_length 1000

# clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# stock: one call of the tree builder. gated: the trees behind the gates
# first, then the trunks (flow/README.rst, Clock trees).
set clock_tree_builder gated
# The builder keeps back about 0.5 ns of this limit for what legalizing and
# routing may add. Below that it padded the core_clk trunk to 15 to 21
# levels and 6.2 ns on estimates (base b25), so the limit is the spread
# target, and the trim below evens out the leaves.
set clock_max_skew 0.6
# The limit is 0.15 ns at every corner and binds at tt, where the same tree
# shows about 1/1.55 of its slew at ss. Sinks aim at 0.21 ns at ss.
set clock_sink_slew 0.21
# drivers beside each gate and each SRAM clock pin
set clock_gate_driver sky130_fd_sc_hd__clkbuf_8
set clock_macro_driver sky130_fd_sc_hd__clkbuf_16
# A leaf whose earliest sink comes more than clock_trim_margin before the
# mean of its clock gets a clock_trim_cell in front, about clock_trim_delay
# at ss.
set clock_trim_cell sky130_fd_sc_hd__clkbuf_4
set clock_trim_delay 0.21
# Routing widens the spread by about 0.15 ns over the estimates, so the
# margin is tight. Each pass takes the mean anew, and the mean climbs as
# leaves are trimmed (790 cells on base b26).
set clock_trim_margin 0.05
# A spare flop joins an ungated leaf whose driver is within this many um;
# spares farther out get leaves of their own, one to a group of spares
# within the group reach of each other (flow/cts.tcl).
set spare_leaf_reach 80.0
set spare_group_reach 60.0
# targets on the routed design, at each corner
set clock_insertion_target 6.0
set clock_skew_target 0.6

# routing stage
set layer_adjustment 0.2
set antenna_diode sky130_fd_sc_hd__diode_2
# The router's antenna check reads long nets on met3 and met4 up to four
# times more leniently than OpenROAD's. At a margin of 30, 61 nets passed
# the first and broke the second, and at 75 none did.
set antenna_margin 75
# After routing, hold is repaired only to a small margin, because the
# margin of the earlier stages would add some 2000 buffers here.
set route_hold_margin 0.05
# Sign-off read the worst setup path 0.04 ns slower than the flow's own
# extraction did, so setup is repaired after routing with a margin.
set route_setup_margin 0.1

# ECOs
# An ECO after the base freeze changes only connections. A new cell takes
# a free spare of its kind within the reach, a new register a spare flop
# within the flop reach, since spare flops stand beside ungated flops.
set eco_spare_reach 300.0
set eco_flop_reach 500.0
set eco_fold_gates 1
set eco_fold_cell sky130_fd_sc_hd__mux2_2

# fill
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
                sky130_fd_sc_hd__fill_1}
