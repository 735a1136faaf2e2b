r01: first synthesis and the lane count
=======================================

The first synthesis of the whole RTL, without timing, gave 50,301 cells
(14,092 registers) with ``REFINE_ROWS`` at 5 and 48,680 cells (13,755
registers) at 4. Both are well above the planned 37,000, mostly because of
the register file's three copies of the settings and grain table, the
u_ctile landing buffers, the coarse search's 81 sums and the lanes.

Four rows would come nearer the planned size, but their window runs from
``b = -2`` to ``+1``. With four rows the motion case's generator found the
scene vector in only 5 of 8 tiles: a tile moved down by two rows gives a
coarse SAD that ties between 0 and 4 decimated rows, the tie goes to 0, and
the refinement cannot reach +2. The design keeps 5 rows; the specification records
both counts and the reason.

==============  ==========  ===========
REFINE_ROWS     cells       registers
==============  ==========  ===========
5               50,301      14,092
4               48,680      13,755
==============  ==========  ===========

Not checked: placed counts at 4 rows.
