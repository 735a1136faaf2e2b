Apricot-TNR units
=================

This note describes how the units of the block work together, cycle by
cycle, as seen at the signals between them. The top level
(``rtl/apricot_tnr.v``) gives every signal and its width. Each unit is one
module ``tnr_NAME`` in ``rtl/tnr_NAME.v``. The specification
(doc/plan.rst) gives the arithmetic, formats and period schedule.

Common signals
--------------

All core units run on ``core_clk`` with the synchronized active-low reset
``rst_n`` (asynchronous assertion). ``scan_en`` drives the test enable of
every clock gate. Settings ``cfg_*`` come from the core copy in u_regs and
stay constant from ``frame_begin`` to the end of the frame.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``run``
     - u_seq (flop)
     - the pipeline advances at the end of this cycle. Every scheduled unit
       (u_refine, u_coarse, u_blend and the phase counter) changes its
       scheduled state, issues SRAM reads and emits results only in cycles
       with ``run`` high. The AXI engines, landing buffers, window write
       path, grain, staging, output decimator and drain run free.
   * - ``phase[7:0]``
     - u_seq
     - cycle of the period, 0 to 255; advances when ``run`` is high
   * - ``period_next``
     - u_seq
     - ``run`` high at phase 255: the period ends with this cycle
   * - ``frame_begin``
     - u_seq
     - one-cycle pulse after the settings copy and before phase 0 of period
       -3; every unit clears its frame state
   * - ``tile_valid[o]``, ``tile_x[7o+6:7o]``, ``tile_y[7o+6:7o]``,
       ``tile_num[14o+13:14o]``, ``tile_mod5[3o+2:3o]``
     - u_seq
     - the tile ``b - 1 + o`` (o = 0 to 5, so tiles b-1 to b+4) of the
       current period b: in the frame or not, its column, row, number and
       number modulo 5. They change in the first cycle of each period.

Stall conditions
----------------

u_seq computes ``run`` one cycle ahead from registered inputs. The phase
holds (``run`` low) in these cases, named by the phase at which the
pipeline would otherwise continue:

* leaving phase 255 of period b: ``early_done`` low (early fetch of tile b+3
  not complete) or ``dstrip_done`` low; for b = N also
  ``tiles_drained < N`` or ``wr_idle`` low;
* leaving phase 15 into 16: tile b valid and ``dclean_ready[h]`` high with
  ``h = tile_num[0]`` of tile b (the set still holds tile b-2);
* leaving phase 239: ``strip_done`` low (window strip b+3 not complete);
* leaving phase ``32 k - 1`` into ``32 k`` (k = 0 to 7): the refinement
  tile b+1 is valid and ``ctile_full[8 h + k]`` is low, with ``h = (b+1) mod
  2``;
* ``blend_wait`` high (u_blend's own registered request).

SRAM ports
----------

``tnr_sram_1rw1r`` gives read data two cycles after the address is on its
inputs: an address in cycle n gives data on ``p*_rdata`` in cycle n+2. Port 1
has ``hold1``, tied to ``~run`` for the units that stall: while it is high
the reader keeps its address and enable, and the data sequence seen by the
reader in ``run`` cycles is exactly that of a pipeline without the stall.
Port 0 has no hold. A unit that reads through port 0 captures the data in the
cycle it arrives, whatever ``run`` is, into a register of its own, and uses
it later.

.. list-table:: Port use
   :header-rows: 1

   * - macro
     - port 0
     - port 1
   * - u_bank0 .. u_bank3
     - u_window: window writes; refinement preload reads (``refine_rd_*``)
       only at phases not divisible by 4; blend reads (``blend_rd_*``) only at
       phases divisible by 4
     - u_refine
   * - u_ctile
     - u_rd writes
     - u_refine at even phases, u_blend at odd phases (muxed at the top)
   * - u_dwin
     - u_rd writes
     - u_coarse
   * - u_ostage
     - u_stage writes
     - u_wr drain reads, never held

Read engine and its targets
---------------------------

u_rd issues every read burst, and routes each beat by ``rid``. Its
``m_axi_rready`` is a flop that is high only when ``win_ready_next`` was high
in the previous cycle, since any beat may be window data; every other
target reserves its space when the burst is issued.

* Window strip: in period b, strip b+3 (if valid) into slot
  ``tile_mod5`` of offset 4, issued from phase 16 (the blend of tile b-1 has
  then finished with that slot). Each beat goes to u_window with its slot,
  row ``win_row`` (0 to 47 in the strip) and ``win_half`` (0 for strip
  columns 0-7, 1 for 8-15); ``win_last`` marks the last beat of the strip.
* Early fetch: in period b, tile b+3, 32 beats to u_decim_in with
  ``early_beat`` (beat index in the tile, column order). u_decim_in fills
  the register set ``tile_num[0]`` of tile b+3, raises ``early_done`` after
  the last beat of the period's tile (or at once if tile b+3 is not valid),
  and drives ``dec_pixels`` from the set of tile b+2 (16 pixels of 12 bits,
  pixel (i, j) at bits ``12 (4 j + i)``).
* Current tile: in period b, tile b+2 into half ``h = tile_num[0]`` of
  u_ctile, eight bursts of four beats (column pairs), through three landing
  buffers. Column pair k may be written only while ``ctile_full[8 h + k]``
  is low; u_rd sets that flag after the last word of the pair, and clears it
  at ``ctile_release`` from u_blend for that half and pair. All flags clear
  at ``frame_begin``.
* Decimated strip: in period b, strip b+4 (if valid) into u_dwin slot
  ``tile_num[1:0]`` of offset 5, through the landing buffer;
  ``dstrip_done`` rises after its last word (or at once if invalid) and
  falls at ``period_next``.

u_window writes each window beat into the four banks through port 0 as four
words, bank ``(w + win_row) mod 4`` taking word w, at address
``96 slot + 2 win_row + win_half``, within four cycles of the beat's
transfer on the AXI port. Reads from u_refine and u_blend take port 0 in the
cycle they are requested (they never meet), and ``*_rd_ahead`` tells
u_window that such a read can come within the next three cycles, so that it
holds ``win_ready_next`` low in time. ``strip_done`` rises after the bank
write of the beat marked ``win_last`` (or at once if strip b+3 is not
valid) and falls at ``period_next``.

Coarse search and refinement
----------------------------

u_coarse searches tile b+2 in period b and raises ``coarse_valid`` with the
vector ``coarse_x``, ``coarse_y`` (signed, pixels, multiples of 4) by phase
230; they hold until the end of the period and drop at ``period_next``.

u_refine scans tile b+1 in period b. It reads u_ctile at even phases (word
of pixels (x, y) and (x, y+1)) and the banks on port 1 for every step,
including the column-turn pixels of rows 4 and below, and port 0 only for
the preload of the first window of tile b+2 from phase 240, using the coarse vector of tile b+2. It raises ``best_valid``
with ``best_x``, ``best_y`` (signed) and ``best_sad`` of tile b+1 by phase
12 of period b+1, and holds them until phase 12 of the period after.

Blend, grain and staging
------------------------

u_blend works on tile b from phase 16 of period b to phase 15 of period b+1
in 32 blocks of 2x4 pixels: column pairs 0 to 7, and in each pair rows 0-3,
4-7, 8-11 and 12-15. Block j starts at phase ``16 + 8 j``. Each block has
two prior read slots on bank port 0 (phases ``16 + 8 j`` and
``20 + 8 j``), the second used only when ``x + vx`` is odd, and four
u_ctile reads at odd phases. After its last u_ctile read of a column pair it
pulses ``ctile_release`` for that pair and the tile's half. Its pixels leave
on ``pix_*`` in the order (x0, y0), (x0+1, y0), (x0, y0+1), ... one per
``run`` cycle, with ``pix_half = tile_num[0]`` of the tile.

u_grain adds the re-injected grain with a fixed latency and passes the
pixel on ``out_*``. u_stage pairs horizontally adjacent pixels and writes
one clean word and one output word for each pair into the regions of
``out_half``. ``staged_beats[5r+4:5r]`` counts, for region r, the beats
from the start of the region (in address order) whose four words are all
written, 0 to 16; it returns to 0 at ``region_release[r]``.
``region_free[r]`` is high while region r holds no data waiting to be
drained. u_blend raises ``blend_wait`` before a block whose regions are not
free, and holds it until they are.

u_decim_out sums the clean pixels of each tile into set ``out_half``,
raises ``dclean_ready`` for the set after the tile's last pixel, and drops
it at ``dclean_release``.

u_wr drains the tiles in order. For tile t it issues the bursts clean rows
0-7, clean rows 8-15, output rows 0-7, output rows 8-15 (regions
``4 (t mod 2)`` + 0 to 3), each once its 16 beats are staged, then the
decimated tile. It copies a decimated set into a holding register of its
own as soon as ``dclean_ready`` is set and the register is free, and pulses
``dclean_release`` then, so the set is free again long before the blend of
tile t+2 needs it. It reads the staging buffer one word a cycle, back to
back across regions and tiles, into a W path of four places (output flop,
skid and a two-entry queue), so that the decimated beats never pause the
reads. It pulses ``region_release`` after the last read of a region, and
counts finished tiles in ``tiles_drained``. ``wr_idle`` is high
when every issued burst has had its response.

Registers and crossings
-----------------------

u_ring turns ring frames into register accesses: ``reg_wr`` pulses with
``reg_addr`` and ``reg_wdata`` for a write; for a read it presents
``reg_addr`` and takes ``reg_rdata`` (combinational in u_regs) in the same
cycle. u_regs holds the pending and committed sets in the ring domain and
the core copy. u_seq raises ``cfg_req`` and holds it until ``cfg_ack``;
u_regs fills the core copy and raises ``cfg_ack`` once the copy is in place;
u_seq then drops ``cfg_req`` and u_regs drops ``cfg_ack``. ``rd_err`` and
``wr_err`` are one-cycle pulses with the ID of the failing response; u_regs
keeps the frame's flags and first ID from ``frame_begin`` and, at
``status_valid``, sends them with the frame count to the ring domain.

Both crossings must survive a core reset while the ring side keeps running.
The core-side flops that hold crossing state, the status word and its
toggle and the acknowledge synchronizer, are therefore reset by the ring
reset, released on ``core_clk`` by its own ``tnr_reset_sync``, and not by
the core reset. Nothing on the way into the status word and its toggle has
an asynchronous core reset either: ``status_valid`` and the frame's flags
and count have none (the flags are cleared at ``frame_begin``, the count at
the first ``frame_begin`` after a core reset), so a core reset cannot tear
the word as it is loaded. A frame whose ``seq_done`` has risen is handed
over whatever reset follows. u_seq samples ``seq_start`` in every cycle of a
core reset as well. One flop without a reset remembers a low seen at any
edge of the reset, and the first start after the reset is armed from it.
No reset touches that record, so a ring reset in the same cycles cannot
clear it, and it is cleared at every edge outside the core reset.

Clock gating
------------

Every register group that holds its value on a shared load enable, and is
large and quiet enough to pay for a gate, is clocked through a
``tnr_clock_gate`` (sky130 sdlclkp, test enable ``scan_en``). The gate
replaces the load enable: the group's flops sit in an always block on the
gated clock without the enable's ``if``, and only the selects between the
words that share a gate stay inside. As a rule a group gets a gate with at
least 16 flops and an enable that is high in at most half of the cycles,
because a gate and its share of the tree cost about as much clock power as
six to eight flops. Each enable is the very condition that loaded the group
in release 1.1, in the same cycle, and comes from flops through shallow
logic. None comes from an input port or from SRAM read data, so no enable
had to be moved a cycle earlier and no latency was added.

Five gates (u_regs' copy and status gates and its pending set, u_seq's two
gates) are also open while their domain's reset is asserted, the status gate
while the ring reset is. The flops
behind them have asynchronous resets, and a two-state simulator that starts
with the reset already low sees no reset edge, so it loads the reset value
only on a clock edge. Opening the gate during reset gives those flops the
edges they had in release 1.1. Arrays that several gates write are split
into one array per gate (u_rd's landing buffers, the decimator sums,
u_wr's assembly words), so that no variable is written on two clocks.

The table lists the gates with the share of workload cycles in which each
is open (``make measure-activity``, run r20). u_blend's even and odd gates
sit behind its pipeline gate.

.. list-table:: Clock gates
   :header-rows: 1

   * - unit
     - gate
     - flops
     - open
     - registers
   * - u_rd
     - ``g_land[0..2].u_land_gate``
     - 3 x 512
     - 0.031 each
     - ``land_data``, one landing buffer each
   * - u_rd
     - ``u_dland_gate``, ``u_job_gate``
     - 256, 296
     - 0.013, 0.010
     - ``dland_data``; strip, window and tile bases
   * - u_rd
     - ``u_ctile_write_gate``, ``u_dwin_write_gate``
     - 41, 40
     - 0.368, 0.054
     - u_ctile and u_dwin write data and address
   * - u_window
     - ``u_queue_gate``
     - 568
     - 0.174
     - ``queue``
   * - u_decim_in
     - ``g_set[0..1].u_block_gate``, ``u_part_gate``
     - 2 x 256, 34
     - 0.046 each, 0.092
     - ``block_sum`` of each set; partial sums
   * - u_decim_out
     - ``g_band[0..3].u_sums_gate``
     - 4 x 128
     - 0.186 each
     - ``sums``, two block rows of a set each
   * - u_coarse
     - ``u_acc_gate`` (release 1.1), ``u_difference_gate``
     - 1,296, 432
     - 0.161, 0.161
     - ``sum``; ``ad``
   * - u_coarse
     - ``u_row_gate``, ``u_stage_gate``, ``u_winner_gate``
     - 192, 120, 52
     - 0.202, 0.202, 0.274
     - ``row_pixel`` and ``cur_column``; ``row_stage``; pick and best
   * - u_refine
     - ``u_lane_gate`` (release 1.1)
     - 1,149
     - 0.860
     - lane datapath
   * - u_refine
     - ``u_leaf_gate``, ``u_shadow_gate``
     - 500, 300
     - 0.003, 0.014
     - first level of the minimum tree (``leaf``); ``shadow``
   * - u_refine
     - ``u_vector_gate``, ``u_base_gate``, ``u_result_gate``
     - 75, 27, 32
     - 0.007, 0.003, 0.003
     - scan and next vectors; ``scan_base``; best vector and SAD
   * - u_blend
     - ``u_pipe_gate`` (release 1.1)
     - 280
     - 0.860
     - blend pipeline
   * - u_blend
     - ``u_even_gate``, ``u_odd_gate``
     - 48, 48
     - 0.218, 0.215
     - ``cur_a`` and ``cur_c``; ``cur_b`` and ``cur_d``
   * - u_blend
     - ``u_prior_gate``, ``u_read_gate``
     - 256, 94
     - 0.130, 0.215
     - ``prior``; read address and slot
   * - u_blend
     - ``u_plan_gate``, ``u_tile_gate``
     - 40, 20
     - 0.215, 0.003
     - pair plan; tile vector and slot
   * - u_wr
     - ``u_hold_gate``, ``u_queue_gate``, ``u_w_skid_gate``
     - 192, 258, 129
     - 0.003, 0.000, 0.190
     - decimated holding register; W queue; W skid
   * - u_wr
     - ``u_aw_skid_gate``, ``g_assembly[0..2].u_word_gate``
     - 44, 3 x 32
     - 0.014, 0.184 each
     - AW skid; assembly words
   * - u_seq
     - ``u_tile_gate``, ``u_count_gate``
     - 161, 111
     - 0.005, 0.006
     - tile offsets; frame size, generator and period
   * - u_regs
     - ``u_table_gate`` (release 1.1), ``u_copy_gate``, ``u_status_gate``
     - 512, 148, 23
     - 0.000, 0.001, 0.001
     - core copy of the grain table; core copy of the settings; status
   * - u_regs (ring_clk)
     - ``u_pend_gate``, ``u_commit_gate``
     - 660, 660
     - 0.016, 0.000
     - pending set; committed set
   * - u_ring (ring_clk)
     - ``u_receive_gate``
     - 96
     - 0.112
     - received bytes and held hop
   * - SRAM wrappers
     - ``g_skid.u_skid_gate`` in six of the seven
     - 6 x 32
     - 0.000
     - ``skid1`` (u_ostage's port 1 is never held, so it has no skid)

The W skid gate opens on ``~w_skid_valid & wvalid`` and the AW skid gate on
the same condition for AW, because the loads themselves also depend on the
ready inputs, which arrive late. The ready terms stay inside as selects,
so the flops load in exactly the cycles they did before.

These large groups stay ungated:

.. list-table:: Groups without a gate
   :header-rows: 1

   * - registers
     - flops
     - reason
   * - u_refine ``node`` levels 1 to 5, u_stage ``written``, pin registers
       of u_rd, u_grain, SRAM ``rdata0``
     - 783, 512, about 200, 94, 224
     - load every cycle
   * - u_refine ``window``, ``pb_addr``, ``qb_addr``; SRAM ``rdata1``
     - 300, 36, 36, 224
     - enables high in 86% or more of the cycles
   * - u_rd skid and AR output registers
     - 44, 45
     - the load depends on ``m_axi_arready`` and no register holds it a
       cycle earlier
   * - u_wr AW and W output registers
     - 45, 130
     - enables high every cycle, with the ready inputs in them
   * - u_stage output and even-record registers
     - 32, 28
     - high in 37% of the cycles, so a gate saves about a dozen flops'
       worth
   * - u_stage write address and data
     - 41
     - high in 74% of the cycles
   * - u_coarse ``sum`` rows (behind ``u_acc_gate``)
     - 1,296
     - a gate for each row would take nine more gates for little gain
   * - u_ring ``tx_rest``, u_regs ring ``status``
     - 40, 16
     - ring_clk at 25 MHz, a few flops' worth each
