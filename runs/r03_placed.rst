r03: placement on the designed floorplan
========================================

The real RTL was placed on the floorplan of the specification, first at
the planned 2740 x 1830 um core, where it reached 52.5% utilization. The
core was then sized from the placed area to 2978.50 x 1985.60 um (730 rows
of 6475 sites). Global routing overflowed in the first runs at three
places, and each got a wider margin:

==============================  =========  ========  ====================
place                           planned    now       seen
==============================  =========  ========  ====================
channel between bank rows       300 um     330 um    1188 tracks, up to
                                                     1545 nets across
strip north of the upper banks  40 um      150 um    41% over capacity
gap between the bank columns    60 um      120 um    overflow in one run
==============================  =========  ========  ====================

Placed timing at ss_100C_1v60, with scan flops, clock gates, OCV and
uncertainty, ideal clocks:

.. code-block:: text

   worst slack  +0.183  u_coarse.ad_row[0] -> u_coarse.sum[75][15]   30 cells
                +0.264  u_rd.r_data_q[112] -> u_decim_in.part_bottom[13]
                +0.266  u_refine.window[20][0] -> u_refine.lane_diff[20][11]
   wns 0.00  tns 0.00  utilization 44.8%  cells 66,764 (52,505 taps apart)

The coarse search's four-input adds into 81 sums and the decimator's adds
straight from the AXI data flops are the longest paths; both meet the
period. The goal of this run, placed WNS within 5% of the period, is met
with positive slack.
