Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: budgets across boundaries and corners, area and pins against the
floorplan, the clock and power plans, and the block's own hazards. Each
finding below was shown with a failing case and changed the plan. The last
column names the bench run (``+test=NAME``), assertion or layout run that
covers it. A second review of the revised plan gave the findings R2-1 to
R2-6, and the first integration runs gave R3-1 to R3-3. The plan of release
1.2 (clock gating and a clock tree built around its gates) was reviewed in
the same way and gave DR-12 to DR-16, and the plan of release 1.3 (spare
cells in the base and both late changes as metal-only ECOs) gave DR-17 to
DR-21. Runs are named as in ``runs/README.rst``. Release 1.3's release run
is r26; its rows name the checks that cover each finding and what they
found.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The read channel was budgeted in beats. u_ctile and u_dwin take a
       beat as four 32-bit writes, so whole 16-beat bursts into one input
       register need 280 cycles a tile (23.9 frames/s with no stall).
     - Landing buffers, short bursts issued only into reserved space, and a
       budget in channel cycles (166 of 256).
     - ``workload``: ``FIGURE tile_cycles`` at most 256
   * - DR-2
     - high
     - Registering every AXI input takes an AR twice, because the flops
       have not yet seen ARREADY; on W a beat is written twice and WLAST
       slips.
     - Outputs from flops; a ready input only enables its channel's output
       and skid registers; each channel's pins and flops placed as a group.
     - ``backpressure``: every burst and beat counted once; port budgets in
       sign-off timing (run r08)
   * - DR-3
     - high
     - Decimated strips at a column pitch of 98 tiles cross 4 KB
       boundaries about 190 times a frame, and edge strips read outside the
       frame.
     - Column pitch of 128 decimated tiles, 4 KB aligned bases, only
       in-frame tiles fetched, a defined outcome for error responses.
     - bench assertions on every burst (4 KB, frame buffers); ``errors``
   * - DR-4
     - medium
     - The blend cannot start at the tile boundary, so lockstep stages need
       264 cycles a tile; with a plain skew the trailing u_ctile load had 36
       cycles for its last row pair.
     - Fixed stage offsets, buffers released by their last access, and the
       blend walking the tile in the refinement's column order.
     - ``workload`` tile cycles; image comparison in every run
   * - DR-5
     - medium
     - The SRAMs limit address and mask pins to 0.04 ns, which no cell meets
       at ss, so about 150 macro pins fail the slew check.
     - Strong drivers at the pins, an SDC transition they can hold, and the
       pins listed with that reason for sign-off.
     - sign-off electrical check at every corner (run r08)
   * - DR-6
     - medium
     - With three lane rows a tile moved by 2, 6, 10 or 14 rows is never
       matched, because coarse vectors step by four.
     - ``REFINE_ROWS`` from 4 to 7.
     - ``motion``: vertical motion of 2 and 6 rows
   * - DR-7
     - medium
     - A ring reset that ends inside a passing frame takes a data byte as the
       hop count, and a frame cut short puts the next block out of step.
     - Frames are unbroken runs with an idle cycle between them; a node
       leaving reset waits for an idle cycle and drops frames of the wrong
       length.
     - ``ring_reset``: release at each byte of a passing frame; ``ring``
   * - DR-8
     - medium
     - The north macro row took 2,709 of 2,741 um, leaving no room for pins
       and power rings, and did not fit at 12% less cell area.
     - Bank cluster at the west, u_ostage at the north-east, u_ctile and
       u_dwin south of the banks, pin sides 40 um from the core edge.
     - floorplan check in CI and on the final layout in ``make signoff``
       (run r08); placed layout picture
   * - DR-9
     - low
     - A coarse search that uses the whole period pushes the preload of the
       next tile's first window into its refinement.
     - Coarse vector due by phase 230.
     - ``workload``; image comparison
   * - DR-10
     - low
     - One decimator register set is overwritten by the next early fetch
       while the coarse search still reads it, and the decimated clean tile
       had no room in the staging buffer.
     - Two input decimator sets; the decimated clean tile leaves through its
       own registers.
     - ``workload``: vectors and decimated output against the model
   * - DR-11
     - low
     - At the end of a tile row the next row needs two strips in one period.
     - Strip numbers follow tile numbers, so the loader runs one strip ahead
       across the row end.
     - ``workload`` with two tile rows or more
   * - R2-1
     - medium
     - With one u_ctile landing buffer, throughput depends on read latency:
       at 30 cycles a tile takes 368 cycles.
     - Three landing buffers, each reserved when its burst is issued, and a
       stated read latency of 48 cycles, at which the workload runs.
     - ``workload`` at 48 cycles of latency
   * - R2-2
     - medium
     - A read stall froze a write burst half sent; a memory that serves one
       burst at a time then deadlocks.
     - An AW is issued only when all its beats are staged, and the write
       channel drains during a stall. The first late change makes bursts
       eight beats long.
     - ``backpressure``, also with eight-beat bursts in the first ECO's
       bench (r12)
   * - R2-3
     - medium
     - A settings copy between two ring writes gives a frame mixed settings;
       after a ring reset a frame copies reset values.
     - Pending and committed sets with a ``COMMIT`` write; a start after a
       ring reset waits for a commit.
     - ``commit``, ``ring_reset``
   * - R2-4
     - medium
     - After a core reset with ``seq_start`` high the block either hangs or
       runs a frame nobody requested.
     - The block starts only after it has seen ``seq_start`` low, in the
       core reset or after it; the sequencer lowers it during a core reset.
     - ``core_reset``
   * - R2-5
     - medium
     - The first frame has no prior frame, and zero memory looks like a good
       match for dark tiles.
     - ``NO_PRIOR`` setting: clean pixel equal to the current pixel, state 1.
     - first frame of every run
   * - R2-6
     - low
     - First-revision software writes the reserved bits as zero; on the
       second revision that could remove all grain, and a 6-bit limit in
       pixel steps cannot pass a grain of 100.
     - Limit 0 (the reset value) means no clamp; the unit is 8 pixel steps.
     - the second ECO's bench, with frames at limits of 1, 6 and 63
       (``eco/eco2.patch``)
   * - R3-1
     - high
     - The plan held each period at phase 255 until the drain of the tile
       before was complete, but the drain reads 256 words from a 32-bit port
       and starts only once the tile's first rows are staged, so every
       period lost about 30 cycles (285.5 cycles a tile).
     - Staging regions and decimator sets are checked where they are
       reused; the drain reads back to back through a four-place W path.
     - ``workload``: 256.00 cycles a tile (run r02)
   * - R3-2
     - medium
     - Four lane rows (``b`` from -2 to 1) are lopsided: a two-row motion
       whose coarse SAD ties between 0 and 4 resolves to 0, and +2 is then
       out of reach.
     - ``REFINE_ROWS`` stays at 5, although 4 would come nearer the planned
       size.
     - ``motion`` case generator check (run r01)
   * - R3-3
     - medium
     - Two units wrote one vector through several computed indices in one
       process; Yosys kept only part of it, so the mutation and
       equivalence checks saw a design that failed its own bench.
     - Those writes use indices fixed by the loop.
     - sign-off mutants: the bench passes on the RTL as Yosys reads it
   * - DR-12
     - high
     - The plan counted 8,307 flops (55%) behind the four gates by taking
       their units whole. The clock account gives 3,329 of 13,678, so
       10,349 core_clk flops are clocked every cycle, 4,978 of them inside
       the gated units, and the candidate groups left these out.
     - The baseline is 3,329 flops. Every ungated group of either clock is
       a candidate, judged by its measured enable activity.
     - run r19: enable activity of every register group and power by unit
       (``make measure-activity``, ``make report-power``)
   * - DR-13
     - high
     - A gate whose enable is delayed a cycle to ease its timing shifts the
       group and all that follows it, so the gated RTL no longer equals
       release 1.1's, the ECO patches no longer fit, and the read side has
       no cycle to give (256.28 cycles a tile at a read latency of 49).
     - No added latency. A registered enable is the same enable computed a
       cycle earlier, and the register's equality with the old enable is
       asserted or proved. A group without one stays ungated.
     - ``make equiv-release`` (gated netlist against release 1.1's RTL,
       gates read as load enables), inconclusive in run r20;
       ``make equiv-units`` (the 14 changed modules proved, run r20); the
       locked bench bit for bit at every level (run r23)
   * - DR-14
     - medium
     - A lower insertion delay moves the block's clock arrival at the
       reference register (4.836 ns at ss, 1.795 ns at ff in release 1.1),
       from which the port budgets count. In a chip balanced for release
       1.1 the registers would clock about 1.4 ns early and the AXI inputs
       would lose that time.
     - Drop-in means the footprint only (outline, pins, macros, grid and
       LEF pins). The timing views change, the integration notes give the
       new arrivals, and the chip's tree must balance them.
     - views read back by ``make handoff`` and every abstract's pins
       compared with release 1.1's (``scripts/check_lef_pins.py``); the
       arrival table of ``doc/integration.rst`` (run r23)
   * - DR-15
     - high
     - eco2 already takes 297 of its 300 cells, and the r14 clock-tree trial
       alone took it to 308. Remaking the ECOs only after the new freeze
       could force a second freeze. The rule that hangs a new flop on the
       leaf of its nearest register could put eco1's every-cycle flops
       behind a new gate.
     - Both ECOs are trial-built on the candidate base before the freeze.
       A new flop joins a leaf of the gate whose enable covers it, or an
       ungated leaf.
     - both ECOs' cell counts and scan shift on the candidate base, in the
       freeze's run record (runs r21 and r22); the ECO edit's clock-leaf
       check; the release run r23 (247, 241 and 220 cells)
   * - DR-16
     - medium
     - A power bound of 130 mW written as a sign-off goal would turn a
       missed target into an open sign-off and replace a signed-off
       release over a figure that the requirements do not set.
     - Power and its parts are recorded as goals without bounds. The
       130 mW and insertion targets are judged in the run record and the
       targets table of release 1.2 (``doc/releases.rst``, section
       *Release 1.2*).
     - the release run's record (run r23), the README's targets table and
       the targets table of release 1.2 (``doc/releases.rst``, section
       *Release 1.2*)
   * - DR-17
     - high
     - The grain limit's clamp path missed setup at ss before repair in
       every build (-3.12 ns in r09, -3.45 ns in r17, -8.6 ns before
       routing in r21). A metal-only change can neither size, buffer nor
       move, so a pool mapped from the unrepaired cones onto a few generic
       kinds cannot close it, and the pool cannot change once the base is
       out.
     - The pool follows release 1.2's routed and repaired ECO layouts
       (kinds, drive strengths and buffers, at their places), and all three
       revisions are bound, routed and extracted on the candidate base
       before the base freeze.
     - the pre-freeze trial: setup at ss, hold at ff, slew and antennas of
       each revision on sign-off's extraction. Run r24 (first attempt)
       bound eco1 and eco2 and routed eco2; on its extraction eco2 missed
       setup by 3.62 ns at u_grain's output register. Run r25 (second and
       third attempts) moved the pool with the logic it serves and added
       parts made from the trial's own placed and sized stand-ins; after
       binding, eco2 still misses by 1.41 ns and eco1 by 1.86 ns on
       placement estimates (b17), and neither routed clean. Not met at the
       base freeze (run r25). On the frozen base eco2 binds and routes and
       its repair with spares reaches -1.384 ns on its extraction, but the
       repair's route keeps two shorts; eco1 misses by 5.48 ns on
       estimates; eco1_eco2 was not tried in metal only. **Not met**:
       release 1.3's three ECO revisions are made with new cells and change
       every mask below via4 (run r26, where each meets setup at ss).
   * - DR-18
     - high
     - The grain limit's 18 new flops and eco1's ``aw_skid_len[3]`` are
       clocked through gates in the patched RTL. On an ungated spare only
       the data mux is left, so a GRAIN write for another block passing on
       the ring would load this block's pending limit, and the next COMMIT
       would apply it.
     - A register behind a gate takes a spare flop on an ungated leaf of the
       same root clock only with the gate's enable folded into its load by
       a spare hold mux; the binding refuses any other leaf.
     - the binding's refusal without the fold and the equivalence of the
       bound eco1 netlist with the gates read as enables (both run r24);
       ``grain_passing_check`` in the eco2 bench, which passes on the patched
       RTL of eco2 and eco1_eco2 and fails on an RTL copy that loads the
       pending limit on any frame for register 0x09; at gate level it
       passed in the sign-off bench (``gatesim``) of eco2 and eco1_eco2
       (run r26). Those revisions are made with new cells, whose new flops
       sit on the gates' own leaves, so the fold itself is not in a
       released netlist.
   * - DR-19
     - medium
     - With met4 and via3 held, a long ECO run stays on met3 and cannot be
       split by a jumper. A 300 um met3 run on one mux2 input reads 1.37
       times the antenna limit, and the router reads such nets up to four
       times more leniently than sign-off.
     - Spare diodes in every reserve cluster and spare buffers usable as
       repeaters; the router cures antennas with metal bridges on met1 to
       met3 alone; the repair with spares binds inserted diodes and
       buffers.
     - sign-off's antenna check on each revision: passed on release 1.3's
       revisions (run r26), which are made with new cells and route on
       met1 to met4, so the metal-only case was not signed off
   * - DR-20
     - medium
     - The ECO edit rerouted every net that gained or lost a pin, and the
       router also moved neighbouring nets and clock trunks. A changed net
       with met4 or via3 shapes then fails the held layers, and a moved
       clock wire shifts arrivals at ff.
     - Add-only routing in a scratch design: every existing wire of every
       net, clock nets included, is held as fixed special wiring; branches
       that led only to pins which left their nets are cut back on met1 to
       met3; the new branches are routed on met1 to met3 and spliced in.
     - sign-off's frozen check (base layers, met4, via3, met5 and via4) and
       ``scripts/compare_masks.py`` at each ECO level, and hold at ff at
       each level. The add-only route ran on the metal-only trials (runs
       r24 and r25); release 1.3's revisions are made with new cells and
       routed by the router, and their frozen check holds met5 and via4
       only (run r26)
   * - DR-21
     - low
     - The plan let a change use met4 after three failed routing attempts,
       but every ECO configuration holds met4, met5, via3 and via4, and the
       attempts would come after the base was out.
     - No fallback after the freeze. The attempts belong to the pre-freeze
       trial, where a miss changes the pool while cells can still be added.
     - the pre-freeze trial's record: runs r24 and r25, three attempts,
       then the base freeze in run r25 with the misses stated. No revision
       uses met4 for a metal-only change; the revisions that missed
       changed more masks instead, and their configurations and the
       integration notes name them (run r26)
