Verification
============

The self-checking testbench (``tb/``) drives the ring, the frame handshake
and an AXI memory model, and compares every written image with the
bit-exact reference model (``model/``) in twelve runs. Sign-off runs the
bench with its coverage and its drawn mutants on the RTL and the netlists
of every level.

Each ECO's patch changes the bench and the model with the RTL, so each
revision runs the twelve runs with its own change in force. In the fourth
revision both are in force together: its workload's last frame sets a
grain limit of 8 steps below that frame's largest grain of 10 steps, so
that the limit clips 25 pixels above and 45 below while every clean record
and output pixel goes out in bursts of eight staged beats, and the bench
checks each image against the model with both changes and holds
``tile_cycles`` to 256 (run r17).

Own checks
----------

``make signoff`` runs the project's own checks on the final layout of each
level, ahead of its sign-off. The ECO levels run them through
``make eco1-checks`` and the like, where the four-state run takes the
patched RTL and the routed netlist.

.. list-table::
   :header-rows: 1

   * - check
     - make target
   * - equivalence of the routed and the synthesized netlist with the RTL
     - ``equiv``
   * - a shift through all eight scan chains
     - ``scan-check``
   * - a four-state run, with no unknown control output after reset
     - ``xcheck``
   * - the sequencer and register file against core and ring resets
       (``tests/reset_unit_tb.sv``, below)
     - ``reset-unit``
   * - the floorplan targets (``scripts/check_floorplan.py``)
     - ``check-floorplan``
   * - the clock-tree targets (``scripts/clock_tree.tcl``)
     - ``check-clock``

Resets
------

The bench's ``core_reset`` run covers the core reset at the ports: a start
held through it, in mid-frame and with ``seq_done`` high, runs no frame, and
STATUS keeps the last finished frame's value across it after one frame and
after two. The reset unit test (``make reset-unit``) drives ``tnr_seq`` and
``tnr_regs`` alone, with their reset synchronizers, through the cases that
the bench cannot place to the cycle. It runs one-tile frames in under a
second.

.. list-table:: Reset unit test
   :header-rows: 1

   * - check
     - case
     - must hold
   * - a
     - ``seq_start`` high through a 6-cycle core reset, in mid-frame and in
       the done state
     - no request for 500 cycles; a fall and rise then starts a frame
   * - b
     - ``seq_start`` low early in a 20-cycle core reset and high again
       before its end, alone and with ``ring_rst_n`` low for the same 20
       cycles (``seq_start`` low from the assertion and raised after 1, 4,
       7, 10, 13 or 16 cycles)
     - a frame starts after the release and completes (with the ring
       reset, once the settings are committed again)
   * - c
     - ``seq_start`` low in the reset and raised in the first cycle after
       ``core_rst_n`` rises, alone and with ``ring_rst_n`` released in the
       same cycle
     - a frame starts
   * - d
     - power-up from unknown state with both resets low for 8 cycles, with
       ``seq_start`` high and with it low
     - no unknown request, ``seq_done`` or STATUS. With it high, a fall and
       rise ahead of the first commit gives exactly one frame, whether or
       not the reset left a request. With it low and raised, a frame starts.
   * - e
     - core resets of 4 to 12 cycles at nine points from mid-frame to 300
       cycles after ``status_valid``, then a ring reset
     - STATUS holds the last finished frame's word (for a reset in the
       cycle of ``status_valid``, that or the one before, never a mix); the
       next frame shows FRAMES 1; the ring reset clears STATUS
   * - f
     - 4-cycle core resets while the ring side acknowledges a copy
     - the core loads its copy only after the acknowledge was seen low
       since the last load and the last core reset

Each check was seen to fail on a copy of the RTL with one fix taken out:
``start_q`` reset to 0 by the core reset (a), ``start_low`` reset to 0 by
the core reset (b, c, d and f), the status word and toggle on the core
reset (e), and the acknowledge synchronizer on the core reset (f). The
cases of b with both resets also fail when the ring reset clears the
record of a low ``seq_start`` and a second record keeps only the last four
edges of the core reset, because the low then falls outside both.

The unit test does not cover a core reset whose assertion meets a clock
edge of the status load or of the arming, where only the reasoning in the
RTL comments holds (no flop on the way into the status word has an
asynchronous core reset; the record of a low ``seq_start`` has no reset
and is cleared outside the core reset), because a simulation without
timing cannot place an asynchronous edge inside a flop's setup window.

Planted bugs
------------

Each of these checks, and the landing checks of ``make ci``, has been seen
to fail on a planted bug. Sign-off's ``faults`` check applies each patch
under ``tests/faults/`` to a copy of the project and runs the check's make
target there. It passes only when the target passes on a clean copy and
fails with the patch, printing the expected line. The clock-tree check
failed as it should with its spread target set to 0.1 ns
(``flow/README.rst``).

.. list-table:: Planted bugs (``signoff run --only faults``)
   :header-rows: 1

   * - patch
     - check, make target
     - the check reports
   * - ``scan_flops_swapped``: two scan flops trade their scan inputs in
       the written netlist
     - scan shift, ``scan-check``
     - 1 of 8 chains failed
   * - ``arvalid_without_reset``: the AR valid flop loses its reset
     - four-state run, ``xcheck``
     - ``m_axi_arvalid`` unknown after reset (RTL)
   * - ``macro_in_keepout``: u_dwin 20 um from u_ctile
     - floorplan, ``check-floorplan``
     - macros closer than 60 um
   * - ``pin_on_wrong_edge``: ``core_rst_n`` on the west edge
     - floorplan, ``check-floorplan``
     - pin on the wrong edge
   * - ``utilization_off_target``: a core of 800 rows of 7096 sites
     - floorplan, ``check-floorplan``
     - utilization outside 45 +- 2%
   * - ``sdc_pattern_typo``: ``m_axi_r_data*`` in the AXI input list
     - landing checks, ``ci-flow``
     - SDC query matches nothing
   * - ``unconstrained_output``: no output delay on ``seq_done``
     - landing checks, ``ci-flow``
     - one unconstrained endpoint
   * - ``open_supply_pin``: the n-well pins left off ``VPWR``
     - landing checks, ``ci-flow``
     - pins not on a supply net
   * - ``gate_changed``: a NAND near the outputs becomes a NOR
     - equivalence, ``equiv``
     - the placed netlist differs from the RTL
   * - ``start_low_from_reset``: the sampled ``seq_start`` takes its reset
       value 0 as a low seen in the core reset
     - reset unit test, ``reset-unit``
     - check a fails (a start held through a core reset runs a frame)

Before the SDC typo was planted, the landing check counted a query as
unmatched only when the whole list matched nothing, so the typo showed only
through the 128 endpoints it left open. It now looks up every pattern of a
list alone, which also catches a typo that leaves no endpoint open (in an
exception, say).

The equivalence fault was first planted in the first NAND gate of the
database, in the part counter of u_decim_in. The equivalence check found no
answer there within 865 s (exit 2), which the check counts as a failure,
not a pass, and with the resets named in the job it still had none after
900 s. A change that shows only after a long sequence of inputs is so
caught only as an undecided proof, and the planted gate was moved to the
output cones, where the check reports the difference in 7 s.

Surviving mutants
-----------------

Four of sign-off's drawn mutants survive every run, and no short test was
found that shows them at the ports. Each was traced through the RTL and
run against eight more stress runs (other backpressure seeds, read
latencies of 10 to 200 cycles, address stalls and a core reset), which all
passed with the mutant in place.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - mutant
     - why no run shows it
   * - ``u_window.ready_last`` stuck at 0
     - It only raises ``m_axi_rready`` more often, which the interface
       allows. The window queue peaked at 2 of 4 beats and landings at the
       documented 4 cycles, since bank reads never come closer than 4
       cycles apart.
   * - ``&mask[4*b +: 4]`` stuck at 1 in ``u_stage.beats``
     - It raises one region's count for two cycles a tile, while the
       frozen write engine only acts on a full count of 16 beats. Only a
       look at the internal count would show it.
   * - ``u_refine.t1_valid`` loses its reset
     - It samples ``refine_rd_en``, whose sources are held in the same
       reset, so it is 0 after the first clock edge of any reset. Its only
       reader is held in reset until then.
   * - the load condition of ``u_blend.tile_cap`` stuck at 1
     - Its inputs change only at phase 11 of a tile period, and it is read
       between that and phase 11 of the next period, so a reload in every
       cycle gives the same value at each read.

The draw follows the text of the RTL, so the gated RTL of release 1.2 drew
another set (run r21, the frozen candidate's sign-off). The first three
mutants above survive it again, as mutants 5, 9 and 22, and the fourth is
not drawn: ``u_blend.tile_cap`` now loads on ``u_tile_gate``, with no load
condition left in its block. 27 of 30 and 20 of 20 in control logic are
caught.
