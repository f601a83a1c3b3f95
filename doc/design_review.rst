Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. A second
reading of the plan added cases R2-1 to R2-3, and a review of the routed
design before closure added DR-12 to DR-22. Release 1.1 added the interrupt
and the frame-completed status as an ECO on release 1.0's routed top, and
DR-23 to DR-30 are the cases that the change names and the failures of its
layout runs e1 to e3. Release 1.2 folds that change into the sources and
cuts the power on the workload, and its review added PWR-1 to PWR-5.
Release 1.3 adds spare cells at both levels, and the review of its plan
added SPR-1 to SPR-7. Release 1.4 is the first metal-only change on those
spares, and the review of its plan added MOC-1 to MOC-3. Release 1.5 is
to close the block at 96 MHz, and the review of its plan added SPD-1 to
SPD-6. Its groundwork (the bench at both core periods and a trial of the
folded sources at 96 MHz through placement) covered SPD-1, and release
1.5 itself covers SPD-2 to SPD-6. Release 1.6 adds a testbench of the
partition at its own ports, the top bench's missing checks and clock trees
of named cells, and the review of its plan added REL6-1 to REL6-5. The
bench checks of DR-23 to DR-30 came with release 1.1's testbench change and
are part of the testbench from release 1.2 on. Each finding below has its
failing case, the change made, and the test or run that covers it. Test
names are bench runs (``+test=NAME`` of ``tb/castlegar_bpe_tb.sv``) unless a
flow run or script is named. The last column says what has been run on the
design as it stands and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Four load buses and four result buses in one 80 um channel beside the
       north SRAM row: about 430 nets cross the cut between columns 2 and 3
       against about 200 usable tracks. One shared load bus with one valid
       would load every column with the same costs.
     - high
     - One shared load bus with a valid per column. Down messages and depth
       on shared buses with a merge station per column. SRAMs in two rows
       facing one front-end channel. Spines sized from net counts per cut.
     - Per-cut net and track count in :doc:`floorplan`. Top global route:
       5 tracks over on 5 edges of the north spine and 1 in the south
       spine, all with free tracks, so not yet zero (open). ``workload``
       (a different disparity in each column): passes.
   * - DR-2
     - The message store was read at tile start. The words pass two
       stations and arrive 8 to 10 cycles in, after phase 1 has used a zero
       message from above, so tile rows 1 to 29 differ from the model.
     - high
     - Read tile t+1's words during tile t into a next-tile register. Write
       tile t's words after it, reads first. Force zero in tile row 0.
     - ``workload`` (two tile rows against the model): passes. RTL
       assertion that the next-tile register is loaded before every tile
       start, in every run: holds.
   * - DR-3
     - The wrap passed three stations and a buffer and reached column 0
       after its WTA, 20 to 35 cycles after the read, over the 13-cycle
       turnaround.
     - high
     - One cycle with repeaters and no station into a wrap register file
       beside column 0, which is column 0's next-tile left storage.
     - ``wrap`` (column 3's final messages change column 0's decision in
       9 of the 10 tiles built for it): passes. ``workload`` prints the
       largest turnaround, wrap included: 9 cycles.
   * - DR-4
     - A frame start at row 100 maps the new row 0 onto a slot that tile
       row 11 still needs. Input and sequencer wait on each other until
       reset. A 640-pixel line wraps the address onto live rows.
     - high
     - The frame is fixed at 320 x 240. Input is dropped until a frame
       start. Extra pixels and lines are dropped. Short lines and
       early-ended frames are completed with repeats. Sticky status bits.
     - ``errors_tile_row``, ``disable_tile_row`` and ``resets`` in the
       sign-off list, and the whole-frame runs ``errors`` and
       ``early_frame`` of ``make bench-frames``: all pass. Frame starts
       after rows 100 and 239 are covered there. ``early_rows`` in the
       sign-off list ends a frame after row 0 and checks the whole frame
       against the model, the input held until the copy of row 239 is
       written, and FRAMES. ``resets`` ends a frame after row 7 and checks
       tile rows 0 and 1: both pass.
   * - DR-5
     - After a core reset alone the core's copies return to reset values
       while the APB registers keep the written ones. An APB reset inside
       the core's capture window hands the core a mix of bits. A write in
       phase 7 applies new parameters to half a tile.
     - high
     - Parameters shadowed and applied per frame. The core requests the
       whole set after its reset. Core captures qualified. Enable cleared
       by either reset.
     - ``resets`` and ``reset_sweep`` (64 core-cycle offsets of each
       reset alone across the parameter and status transfers, every 8th
       for both together), ``params_tile_row``, and ``params`` of
       ``make bench-frames``: all pass.
   * - DR-6
     - With slot = row mod 18 and 240 mod 18 = 6, the next frame's rows 0
       to 8 map onto slots still needed by tile row 29.
     - medium
     - A row pointer that runs on across frames, with frame and row tags.
     - ``params`` and ``early_frame`` of ``make bench-frames``
       (back-to-back frames against the model): pass. They are outside
       the sign-off list because each holds two frames, about 45 s.
   * - DR-7
     - 4,900 scan flops and the 320-bit read mux alone take 149,000 of the
       180,000 um2 planned for a partition.
     - medium
     - Partition estimate raised to 220,000 um2 of cells in 440,000 um2.
       Outline fixed from the first scan-inserted synthesis.
     - Cell area of each synthesis in ``runs/synthesis.rst``. CI
       floorplan check of utilization: 47.4% placed, 49.81% routed.
   * - DR-8
     - SRAM port-0 clock, chip select, write enable and upper address pins
       sit on the west edge, 40 to 185 um from the corner.
     - medium
     - About 60 um of cell rows west of every SRAM, port-1 ties from
       neighbouring cells, a routing margin at the core edge.
     - Top floorplan check of orientation and west clearance (186 um):
       passes. Top detailed route: 0 violations. Four-state check: port-1
       chip select high on every SRAM edge. Port 1's clock pin runs on the
       core clock, because a tied clock pin is an unclocked register pin
       for timing.
   * - DR-9
     - The SRAM view limits address and mask slew to 0.04 ns, which no cell
       meets at the slow corner, and stops the flow's repair.
     - medium
     - Pins listed as macro pins with that reason, a run-time copy of the
       view without the limit for the flow, a max transition in the SDC,
       launch registers beside the pins.
     - Top sign-off ``slack`` and ``electrical`` with the pins listed
       under ``[[timing.macro_pin]]``: the SRAM pins hold the SDC's 0.75
       ns limit.
   * - DR-10
     - Four minimum-tree levels take 9.6 to 10.4 ns against about 9.7 ns
       usable, while each prefix stage held one short level.
     - medium
     - Pipeline rebalanced into seven stages: a prefix step or a four-way
       minimum level each take about 5 ns at ss, so the work does not fit
       six. The turnaround is 9 cycles and a tile about 425.
     - Partition synthesis at ss with the slack of each stage (at least
       2.0 ns, :doc:`specification`, message pipeline).
   * - DR-11
     - Result pins lie 0 to 3 stations from the depth FIFO, so beats leave
       as 3, 2, 1, 0, and the turnaround count of columns 0 and 1 reads one
       high. A 2-cycle skew in tile start lets a neighbour's last write land
       as the next phase reads.
     - medium
     - Control and load reach every column with equal latency. The FIFO is
       written by column index. The counter removes the strobes' fixed
       latencies, checked by an RTL assertion.
     - ``workload`` (beat order per column, 136 of 160 tiles differ from
       the reversed order): passes. RTL assertion on the turnaround count
       in every run: holds.
   * - R2-1
     - Frames N and N+1 back to back with a parameter write during N. N+1's
       frame start arrives with 80 tiles of N still to run, so a switch at
       the frame start applies N+1's set to those tiles, and a switch at
       N+1's first tile misses the costs computed during N's last tile.
     - medium
     - The set is captured with the frame-start beat and kept with the
       frame. The cost unit switches when it begins that frame's first
       tile, the columns at that tile's start.
     - ``params_tile_row``, and ``params`` of ``make bench-frames``
       (a write during frame 1 applies from frame 2 only): pass.
   * - R2-2
     - Enable cleared, or the APB domain reset, after line 99: lines 100 to
       239 are dropped and the sequencer waits for line 104.
     - medium
     - Enable is sampled only at a frame start. An accepted frame is taken
       and finished whatever enable does. Only a core reset aborts it.
     - ``disable_tile_row``, and ``disable`` of ``make bench-frames``
       (enable cleared in mid-frame, the frame still finishes): pass.
   * - R2-3
     - Software writes enable in the first APB cycle after a core reset
       ends, while the reset's clear of enable is still active in the APB
       domain. The write completes and is lost.
     - medium
     - ``IO_apb_pready`` is held low for a CTRL write until the clear has
       been released in the ``apb_clk`` domain, and falls again when a core
       reset is asserted in the write's access phase.
     - ``resets`` (an enable write in the first APB cycle after a core
       reset ends takes effect, and a CTRL write whose access phase meets
       the assertion at ten offsets waits and completes at APB edge 5
       after the release): passes.
   * - DR-12
     - The chip's ring meets the top only at the die edge, and each
       partition only draws through the top's met5 vias. Both IR figures fed
       every strap over its whole length (partition 0.005%, top 0.04%), so
       the drop along the 65 ohm met5 straps was never counted.
     - medium
     - Feed points derived from the routed layouts into ``[power] sources``
       of both levels (``make power-feeds``), and the levels' drops added
       per rail against 3% (``make ir-sum``). The grid is unchanged.
     - IR runs ir1 (every strap) and ir2 (feed points) on c5 and t4,
       ``runs/ir_feed_points.rst``: partition 0.006%, top 0.48%, sum 0.49%
       on ``VSS``, all pass. ``make power-feeds-check``: passes. To be
       repeated on the rebuilt top.
   * - DR-13
     - Sign-off counted 13,838 excepted endpoints of 39,073 timed at the
       top (35%) and 2,868 of 21,455 in the partition. The crossing bounds,
       written from clock to clock, also took in the reset ports' paths into
       the other domain (646 endpoints), and the reset bounds ended at the
       scan bypass muxes' inputs as well (16).
     - low
     - The crossing bounds start at the registers of each domain. The reset
       bounds end at the rising edge of the reset pins. The reasons name
       every domain that each reset port reaches. The shift-mode reset
       bypass (12,826 at the top, 2,862 in the partition) stays, because
       sign-off requires a bound with the hold cut on an asynchronous input.
     - ``make exceptions``: no exception covers a path between registers of
       one clock, in either mode or in the flows' constraints (passes).
       Sign-off ``sdc``, ``constrained``, ``exceptions``, ``slack`` and
       ``crossings`` on the current layouts: pass, with 13,178 and 2,866
       excepted endpoints. Breakdown in :doc:`clocking`.
   * - DR-14
     - Port 1 of every SRAM is unused, but its ``clk1`` ran on the core
       clock. In run t3 the far ``clk1`` pins of L2 and R2 arrived at 5.26
       and 5.14 ns against 4.48 ns for the latest top flop, and the skew over
       both levels was 1.267 ns.
     - medium
     - ``clk1`` is tied low in both SRAM wrappers, with ``csb1`` high. The
       clock tree hooks hang only ``clk0`` on the register tree. The static
       timer sees the tied pin as constant, and ``check_setup`` reports no
       unclocked pin.
     - ``make four-state``: the port 1 monitor checks ``clk1`` low and
       ``csb1`` high in every core cycle at all eight SRAMs (passes, and
       fails when ``clk1`` is put back on the core clock). ``make
       clock-tree`` on the closing run.
   * - DR-15
     - The hand-off budget check found the top taking 8.49 ns of the
       partition's 8.3 ns input budget at ``U3_col_column_module/I_scan_in[0]``
       in functional mode. The net crosses the die from the west-edge scan
       pins to the east copy. Flat slack on the path was +1.404 ns, so only
       the split was missed.
     - low
     - Scan ports carry no data in functional mode and each is one flop
       from its pin, so their outside share is 9.0 ns of the 11.904 ns
       period. The partition's repair keeps 0.3 ns of setup in hand, since
       the change alone moved its routed worst slack from +0.91 to +0.16 ns.
     - ``make handoff`` (budgets at the four copies) and the partition's
       sign-off on the closing run.
   * - DR-16
     - The interface notes gave no number for ready after a reset, for the
       age of STATUS or for the time a parameter write takes, and left the
       depth and APB outputs outside a transfer open. A bench that reads
       STATUS 10 us after an event, or waits 64 cycles for ready, passes a
       design whose acknowledge is a one-cycle pulse.
     - medium
     - Edge counts from the synchronizer depths in :doc:`interface` (times
       after reset, crossing times, worst cases from
       ``model/crossing_times.py``). Depth data held while not valid, APB
       read data loaded only at the end of a setup or wait cycle, both taken
       from the RTL.
     - ``apb``, ``resets`` and ``reset_sweep`` assert each count at its
       edge, and the port checker holds the outputs in every cycle of every
       run: all pass. Each assertion fails when its count is made one edge
       shorter.
   * - DR-17
     - The long buses took whatever layers the router left: the column
       wrap ran 55% on met1 over about 3.3 mm, the load bus 47%, the
       bottom-row messages 48% and the depth bus 46% on met1.
     - medium
     - A plan per bus (layer pair, tracks per spine, repeater distance for
       the slew limit at ss, stations) in :doc:`floorplan`, held in the flow
       by ``flow/top/bus_plan.tcl`` and ``flow/top/bus_layers.tcl``. The bus
       table shows the planned and the routed layers and repeaters.
     - ``make bus-table`` on t5 and on the closing run r1: wrap met3 84%,
       load bus met1 73%, bottom-row messages met1 81%, depth met3 79%.
       Repair places more repeaters than planned (14 against 10 on a wrap
       bit), which the floorplan notes list.
   * - DR-18
     - The top's global route rose from 6 edges over the adjusted capacity
       in t3 to 196 edges (207 tracks) in t4, and nobody had looked at it.
       151 of 154 tracks over lay where the front-end channel meets L1 and
       R1, under line-buffer registers packed at 50 to 60% density.
     - medium
     - Density held to 30% in the channel, the north spine and the wrap
       file's box, stations and launch registers placed by query beside
       their pins, buses held to their layers (``runs/t5_buses.rst``).
       ``flow/top/spines.tcl`` reports the channel as a band of its own.
     - ``make top-grt``: 0 edges in t5. In the closing run r1, after the
       hold fix of DR-20, 1 edge is 1 track over in the north spine above
       U2's merge station, with free tracks. Detailed routing: 0
       violations in both. The single edge stays open.
   * - DR-19
     - The notes gave 14,449 placed cells per partition and 27,239 at the
       top but 63,902 at all levels, which do not add up, because the last
       figure counts synthesized cells.
     - low
     - One table per level in ``runs/synthesis.rst`` and the README, from
       the sign-off reports: synthesized cells, placed cells without taps
       and fill, taps, and all levels. The plan's estimates are corrected
       there with the reasons.
     - Closing run r1, sign-off figures ``synth_cells``, ``placed_cells``
       and ``all_levels_cells`` of both levels.
   * - DR-20
     - The top's routed hold at ff was +0.014 ns on ``IO_scan_in[8]`` to
       the first flop of chain 8 (t5). That flop is clocked 0.18 ns after
       the mean arrival that the port delay counts from, and the path had
       the full 0.15 ns margin at the tree stage.
     - medium
     - After repair, the flow puts a delay cell in front of every load
       whose path from an input port keeps less than 0.35 ns of hold at ff
       and at least 2 ns of setup at ss (``flow/common/post_cts.tcl``, 92
       loads at the top, none in the partition).
     - Closing run r1: the top's flow timing gives +0.094 ns of hold at ff.
       Sign-off and flat timing figures in ``runs/r1_closing_run.rst``.
   * - DR-21
     - The top's mutant score was 23 of 30 against 26. Early frame ends
       after rows 1 and 8 were uncovered, and the parameter handshake had
       no stated time.
     - medium
     - ``early_rows`` run, exact crossing times in :doc:`interface`,
       ``messages_odd`` and ``messages_flat`` merged into one run
       (``runs/bench_mutants.rst``).
     - Sign-off ``mutants`` of the closing run r1. The survivors and their
       reasons are in ``tb/mutants.rst``.
   * - DR-22
     - The outlines were frozen without a bound that fails when they grow.
     - low
     - The locked limits hold ``die_area_um2`` goals of 433,300 um2 for
       ``column_module`` and 6,722,000 um2 for ``castlegar_bpe_top``.
     - Sign-off ``goals`` of the closing run r1: 433,241 and 6,721,831
       um2, both pass.
   * - DR-23
     - Frame completion must reach STATUS from core_clk. Taken from the APB
       copy of FRAMES, it would be set by the release of an APB reset
       alone, since that copy restarts at 0 while the core's count does
       not. A one-cycle pulse sampled in the APB domain can be missed.
     - high
     - The frame-done pulse joins the five status events as bit 5 of the
       status handshake (``S_event_pending[5]``, bit 61 of the figure
       set), under the same two-sample agreement. Times in
       :doc:`interface`, derived by ``model/crossing_times.py``: 13 APB
       edges to STATUS, 14 to ``IO_apb_irq``.
     - ``early_rows`` checks bit 5 and ``IO_apb_irq`` on its whole frame
       against the stated counts, ``frames_irq`` (``make bench-frames``)
       on back-to-back frames. Sign-off ``equiv`` and ``rtl`` proved the
       ECO layout equal to release 1.1's RTL (run e3). On release 1.2's
       layout they run in r3 (open).
   * - DR-24
     - An APB reset alone, mid-frame, with ``IO_apb_irq`` high: the port
       must fall at once, STATUS and IRQ_ENABLE must read 0 after it, and
       its release must not set bit 5.
     - medium
     - STATUS, IRQ_ENABLE and the interrupt register are cleared
       asynchronously by the APB reset. Bit 5 is set only by a committed
       event, never from FRAMES.
     - ``resets``: APB reset in mid-frame with the interrupt high, and an
       access in the first cycle after it.
   * - DR-25
     - A core reset alone, mid-frame, clears the status handshake. It must
       not set bit 5 and must keep IRQ_ENABLE.
     - medium
     - IRQ_ENABLE is cleared by the APB reset only. The handshake restarts
       empty from the link reset.
     - ``resets``: core reset in mid-frame, IRQ_ENABLE read back and
       ``IO_apb_irq`` still high for the bit that stays set.
       ``reset_sweep`` and the four-state check with ``IO_apb_irq`` among
       the control outputs cover the resets at their minimum length, alone
       and together. From release 1.3 the ``resets`` run also drops a beat
       in the first status transfers after each reset and reads STATUS at
       the bound that the interface notes state (Crossing times): 41 probes
       after a core reset, 11 after an APB reset and 11 after both, which
       pass in r7.
   * - DR-26
     - A write of 1 to a STATUS bit and a new event for that bit at one
       edge, and a write to IRQ_ENABLE at the edge of an event, have no
       stated outcome.
     - medium
     - The event wins over the write of 1, so the bit stays set. The
       interrupt register follows STATUS and IRQ_ENABLE one edge later, so
       the write's outcome comes first and the event's next.
     - ``apb``: collisions in each order that the crossing can produce,
       and the rise and fall of ``IO_apb_irq`` for every source with its
       enable set and clear.
   * - DR-27
     - A frame that completes shortly before a reset can be lost or, if a
       handshake restarts badly, reported twice.
     - medium
     - Stated as a loss window of 520 ns (13 APB edges) before either
       reset is asserted, as for bits 0 to 4.
     - ``frame_loss`` (``make bench-frames``): a core reset after a
       frame's last beat at each of 18 offsets through the window; each
       event is lost or reported once, never twice.
   * - DR-28
     - New flops put into any chain can mix clocks in one chain, and put at
       the head of a chain they take over the scan input's port path, whose
       delay cells were fitted to the first flop (run e2: -2.062 ns flat
       setup after four more delay cells).
     - medium
     - The two core_clk flops join chain 8 and the ten apb_clk flops chain
       9, after each chain's first flop. From release 1.2 on, the top flow
       stitches every chain by location from the folded netlist, one clock
       to a chain, and fits the scan inputs' delay cells in the same run
       (DR-20).
     - ``make scan-shift`` on the ECO netlist: chains 8 and 9 at 5,826 and
       276 flops. Flat timing of run e3 equals release 1.0's. On release
       1.2, ``make scan-shift`` measures every chain of r3 and its run
       record holds the lengths (open).
   * - DR-29
     - Taken at the frame-done register on the east edge, the event needs
       a wire across the die, and the new load cost FRAMES 3 ns (run e1:
       -2.195 ns flat setup).
     - high
     - The event is taken from the copy of frame-done that repair already
       runs to FRAMES beside the status block, found by following the
       register's inverter chain. From release 1.2 on, the RTL takes it
       from ``S_frame_done``, and the layout flow places and repairs
       that load with the rest.
     - Flat timing of run e3: +0.863 ns in func, as in release 1.0. Flat
       timing of release 1.2 in r3 (open).
   * - DR-30
     - An ECO that moves released cells or removes more than the change
       needs would no longer be release 1.0's layout.
     - medium
     - The ECO configuration keeps outline and placement frozen against
       release 1.0's routed top. New cells take only the room of fill,
       which the frozen check does not count, so no exception is listed.
       Release 1.2 builds a new layout and has no ECO configuration. Its
       pins stay on release 1.1's shapes (PWR-3).
     - Sign-off ``frozen`` and ``goals`` of the ECO configuration (run e3):
       0 changes in outline and placement, 66 cells added (at most 200),
       0 moved, 0 removed, 144 nets rerouted (at most 150).
   * - PWR-1
     - Each SRAM's 2.34 mW on the workload was read as access power. The
       typical view charges 13.81 pJ at both edges of ``clk0`` whatever
       ``csb0`` and ``web0`` hold, so the figure is 2 x 13.81 pJ x 84 MHz
       plus leakage, while port 0 is accessed in about 1.5% of cycles. The
       top's power target was derived without this share.
     - high
     - ``clk0`` of every SRAM is gated through the library's integrated
       gate, enabled by the register that drives the chip select. The top's
       goal is derived from the breakdown: 128.9 mW in r2, less 18.2 mW of
       SRAM clocks (8 x 2.28 mW), 2.7 mW from the four partitions at 10.0 mW
       and 4.0 mW of the top's own 35.5 mW (11%), gives 104.0 mW.
     - Sign-off goals ``power_mw`` of both levels. r3 measured 129.49 and
       10.655 mW on the folded tree, and ``make power-table``
       (``scripts/power_table.py``) split them by unit and group
       (``runs/r3_folded_run.rst``). With the SRAM clock gates the SRAMs'
       Liberty power fell from 18.70 to 0.38 mW in p1. The closing run r6
       measured 78.49 mW at the top and 7.31 mW in the partition, and
       both goals pass (``runs/power_1_2.rst``).
   * - PWR-2
     - The locked testbench always instantiates the interrupt checker, but
       release 1.1's ECO added it only to the top's design description. The
       partition's bench, gate simulation, coverage, mutants and power
       would not elaborate, the top's ``levels`` check would fail with
       them, and so would CI at the first landing of the fold.
     - high
     - ``tb/castlegar_bpe_irq_checker.sv`` joins the partition's bench list
       (``designs/column_module.json``) and ``tb/bench.mk`` in the commit
       that folds the sources. Both configurations must pass the function
       checks before the first layout run. The power goals stay in
       ``signoff/pending`` until a layout meets them.
     - ``signoff run --only lock,design,bench`` on the folded tree passes
       for both configurations: the top with 16 of 16 bench items
       (workload 71,340 core cycles, tile 425 cycles, turnaround 9), the
       partition with 15 of 15. CI's function checks (``make
       signoff-function``) run them on every landing.
   * - PWR-3
     - ``IO_apb_irq`` was missing from the pin script's APB list, and only
       the ECO stage placed it (met3, west edge, y = 1,685.23 um). A top
       rebuilt from the folded sources would move it and could move other
       APB pins, while the chip routes to release 1.1's pins.
     - medium
     - ``flow/top/pins.tcl`` places all 163 signal pins on their release
       1.1 shapes from ``flow/top/pin_table.tcl``, which
       ``scripts/handoff/pin_table.py`` wrote from release 1.1's top LEF.
     - ``make handoff`` compares every signal pin of the new top LEF with
       release 1.1's shapes (``scripts/handoff/pin_check.tcl``) and fails
       on any difference. It was seen to fail on a LEF with
       ``IO_apb_paddr[0]`` moved by 0.14 um and on release 1.0's LEF,
       which lacks ``IO_apb_irq``. It passed on release 1.2's layouts in
       p1, r5 and r6: 163 signal pins at release 1.1's shapes.
   * - PWR-4
     - The twelve sign-off runs of the bench took 32 to 41 s under load in
       release 1.1's runs, against 40 s. The register-file gates already
       set the simulator's time steps, so more gated clocks slow the runs
       further, and the locked bench cannot be shortened.
     - medium
     - One unit is gated first and the bench is timed before more gate
       groups follow. A gate group is left out when the bench time that
       it adds outweighs the power that it saves. The 40 s limit stays.
     - The twelve runs took 30.0 to 31.9 s before the gates, 31.6 to
       33.5 s with the top's 17 gates and 31.9 to 32.6 s with the
       partition's, each set timed against the unmodified tree under the
       same load. A gate per station and per message stage cost more than
       it saved and was merged (``runs/power_1_2.rst``). Sign-off
       ``bench`` measured 34.1 s in the top's run of r6 and 34.2 and
       38.2 s in its release runs, against 40 s.
   * - PWR-5
     - The top catches 26 of 30 mutants against a bar of 26, and 15 of 20
       in control logic against 14. Gate enables change the set of
       mutants, a mutant that holds a gate open changes no output, and the
       locked bench can take no new test.
     - medium
     - Every gated register keeps its own load condition, so a gate saves
       only clock power. A gate held open then changes no output and is
       left to the proof, and one held closed is caught by the runs that
       load the register.
     - Sign-off ``mutants`` on the gated RTL before the layouts: the top
       caught 26 of 30 (15 of 20 in control logic), the partition 28 of 30
       (18 of 20). In the top's draw an enable held open was proved
       equivalent and enables held shut were caught. The closing run r6
       gives 26 of 30 (15 of 20 in control logic) at the top and 28 of 30 (18 of 20) in the partition, with the survivors listed in
       ``tb/mutants.rst``. CI's function checks run the top's mutants on
       every landing.
   * - SPR-1
     - Spare scan flops break the scan stitch at both levels. The top's
       stitch traces each flop's clock to a port and stops on a tied one,
       the partition's takes every ``sdf*`` flop into its chains, and the
       floorplan check wants every ``sdf*`` flop on a chain.
     - high
     - Spares are created after the stitch in the post-placement hooks.
       Both stitches skip ``spare_*`` flops and count them, and the
       floorplan and top checks count spare flops on a line of their own
       and still fail on any other flop off a chain.
     - Scratch copies of r6 with spares: the release 1.2 scripts put 4
       spares into the partition's chains and stopped the top's stitch
       (``spare_apb_8_sdfrtp_1 is clocked from ''``). The new checks fail
       on ``extra_0_sdfrtp_1`` off a chain (``FAIL 4508 of 4509 scan flops
       in chains``) and pass in the closing run r7 (``SPARES 8 spare flops,
       kept off the chains``, 44 at the top). ``make scan-shift`` in r7:
       every chain at its release 1.2 length.
   * - SPR-2
     - Tied spare clocks and open spare outputs fail the flow's setup
       check, the clock tree reports and flat timing's annotation check.
     - high
     - Each of these scripts treats ``spare_*`` as a kind of its own,
       prints its count and still fails on any other instance.
     - Each failed once on a non-spare instance of the same sort
       (``extra_0_sdfrtp_1`` with a tied clock, ``extra_1_nand2_2`` with an
       open output), as listed in the commit that changed them. In r7:
       ``SPARES 8 spare flop pins left out of check_setup``, flat timing
       with ``spare 591, other 0`` drivers without parasitics, and the
       hand-off budgets with 8 spare clock pins left out per copy.
   * - SPR-3
     - A dont-touch spare flop stops the clock tree builder, and the
       partition's detailed placement had no ``conb_1`` padding.
     - high
     - Dont-touch on the logic spares, the ties and the tie nets only.
       The partition's detailed placement sets the tie padding, after its
       port cells are legalized and held.
     - ``scripts/spare_check.tcl`` after placement, the tree and the final
       stage at both levels, in r7: 68 and 352 spares present, unresized
       and tied at each stage. It fails on a removed, resized, rewired or
       unplanned spare (commit of the spare cells).
   * - SPR-4
     - A used spare flop on its nearest leaf lands behind the wrong gate or
       on the wrong clock.
     - medium
     - The partition's clusters sit at registers on the clock port's own
       net. The integration notes give the rule and list, for each
       cluster, the leaves of each clock and gate within 100 um with
       distance and arrival at ss, generated by ``make spare-report``.
     - ``doc/spares_column_module.rst`` and
       ``doc/spares_castlegar_bpe_top.rst``. Every partition cluster has a
       free-running leaf within 10 um (r7). At the top ``wrap0`` has no
       leaf within 100 um (the nearest 181.4 um away), and ``census2``,
       ``depth0`` and ``depth1`` have only gated ``core_clk`` leaves within
       it, with a free-running one 133 to 266 um away (open, in the
       integration notes).
   * - SPR-5
     - No spare flop resets to 1, and storing the complement fails
       sign-off's equivalence.
     - medium
     - Each cluster holds one ``sdfrtp_1`` and one ``sdfstp_1``, and the
       APB group six of each.
     - Spare count in r7: 22 ``sdfstp_1`` at the top and 4 in the
       partition, each with ``SET_B`` on its tie's high output.
   * - SPR-6
     - The planned APB clusters could not hold a change of release 1.1's
       size.
     - medium
     - The APB group of 80 cells (943.4 um2) within 60 um of the APB
       registers: 12 flops of both reset values, 10 muxes, 12 delay cells,
       40 small gates, 2 ``buf_4`` and 4 ties.
     - Spare count in r7: the farthest spare 15.1 um from an APB register.
       The worked example in the integration notes maps release 1.1's
       interrupt onto the group. Its 12 flops all reset to 0, and its 32
       gates other than muxes take 79 spare cells of the group's kinds, so
       the change fits only in part (6 ``sdfrtp_1`` and about 28 small
       gates short). This stays open.
   * - SPR-7
     - The wrap's clusters were placed in the south spine, away from the
       wrap's route.
     - medium
     - ``wrap0`` stands beside column 3's east link pins and ``wrap1`` at
       the wrap register file in the west strip. The region names follow
       the floorplan notes of release 1.2.
     - Spare count in r7: ``wrap0`` within 35.9 um of column 3's
       ``O_right_*`` pins and ``wrap1`` within 13.3 um of the wrap file's
       registers.
   * - MOC-1
     - The ECO stage cannot connect a spare pin, because release 1.3 marks
       the logic spares and every tie net dont-touch and the database
       refuses a connection on either.
     - high
     - The stage clears the mark on the listed spares and their tie nets,
       makes the connections and marks the tie nets again. The spare count
       of the changed top wants no mark on a used spare and the mark on
       every tie net.
     - The stage's log in r8 (each clear, connection and mark). The spare
       count on the changed top (``make eco-checks``), seen to fail on a
       spare changed outside the list and on a tie net without its mark.
   * - MOC-2
     - Rerouting the touched nets on the whole database moves neighbours
       and clock trunks onto held masks, as release 1.1's ECO rerouted 144
       nets for 121 touched.
     - high
     - The touched nets are routed in a scratch session from the DEF in
       which every other net is special wiring, and their wiring is spliced
       back. A net that only gains pins keeps its wiring and gains a branch.
       The sign-off goal on rerouted nets equals the touched-net count.
     - r8: 29 nets rerouted for 29 touched, every untouched net's wiring
       equal to release 1.3's, via4 and met5 held by the frozen check. li1
       changes at every new pin, and ``net11155`` (the chain 9 link that is
       cut) loses its met4 route. The clock report and hold at ff after the
       change (``runs/eco_1_4.rst``).
   * - MOC-3
     - The integration notes' worked example names clock leaves of another
       build, so a list written from it clocks the flop far away or on the
       wrong clock.
     - medium
     - The list takes its nets from the table generated from the start
       database. The stage checks each clock net (it exists, traces to
       ``IO_apb_clk`` through no gate, lies within 22 um of its spare) and
       stops otherwise. The worked example is corrected from r7's table.
     - The stage's check, seen to fail on ``clknet_leaf_71_IO_core_clk``
       and on ``clknet_leaf_11_IO_apb_clk`` (39.2 um). Sign-off
       ``crossings`` on the changed top in r8.
   * - SPD-1
     - The bench's reset and crossing cases count offsets in core cycles
       and some bounds in edges of one clock, sized at 84 MHz. At 10.416 ns
       the ``resets`` run lost one depth beat from the bench's view (34
       mismatches from beat 117 of the params case), and the other eleven
       runs passed.
     - high
     - Traced to the bench: after an APB reset alone it raised
       ``IO_depth_ready`` between the sink's falling-edge sample and the
       design's rising edge, so the design took a beat that the sink did
       not record. Ready now follows a core edge, and a new check fails on
       any change of ready while ``core_clk`` is low. Offsets into a
       transfer and bounds across the clocks are derived from the run's two
       periods, and no check is loosened. No RTL line changed.
     - ``runs/spd1_resets_trace.rst`` (the trace, and the ``resets`` run at
       28 periods from 10.0 to 12.5 ns before and after the fix).
       ``runs/bench_two_periods.rst``: the twelve sign-off runs of both
       levels at 10.416 and 11.904 ns, ``make bench`` and ``make
       bench-other-period``, both in CI.
   * - SPD-2
     - The bench's clock comes from the design description, which is not
       locked, so a workload run left at 11.904 ns would read switching
       power 12.5% low and exercise the crossings at the old ratio.
     - medium
     - The bench prints the simulated ``core_clk`` period, measured between
       two edges of the workload run, as ``FIGURE core_period_ps``.
       Release 1.5's limits hold it at 10.416 ns.
     - The figure ``bench_core_period_ps`` in the sign-off runs at both
       periods (``runs/bench_two_periods.rst``). Release 1.5's limits hold
       it at 10416 ps in both configurations, and sign-off ``goals`` checks
       it in the closing run r9.
   * - SPD-3
     - An eighth message stage was to be added only if the rebalanced
       pipeline missed 5% of the period at placement, which lets a
       negative message path go into routing with the RTL frozen.
     - medium
     - The eighth stage is added unless every message stage keeps
       non-negative setup slack at placement at ss, with scan flops, clock
       gates, OCV and uncertainty in.
     - Trial v1 (``runs/trial_96mhz.rst``): each of the seven stages keeps
       positive slack at placement at 10.416 ns before any rebalancing
       (stage 1 worst at +1.099 ns). On the rebalanced pipeline, run a9
       (``runs/a_message_rebalance.rst``) places every stage at +1.015 ns
       or better (stage 6 worst) and routes every stage at +0.548 ns or
       better, so no eighth stage was added and T stays 9. ``make
       column-stages`` gives the routed table.
   * - SPD-4
     - Re-placed spare clusters were to get a free-running leaf within
       100 um, but the ECO stage's clock check accepts a net within 22 um
       of its spare, and spare flops were counted as new sinks.
     - medium
     - Each cluster sits among the flops of a free-running leaf of its
       clock, within the reach that the ECO stage checks, or the reach is
       derived again and the check follows it. Spares are not sinks.
     - Runs k1 to k9 (``runs/k_spares.rst``): in k1, 10 of the 20
       general clusters had no free-running flop within 22 um; in k8 every
       spare flop at both levels has one (farthest 15.1 um in a general
       cluster, 21.7 um in the APB group), and the spare check failed on
       clusters moved 40 um away (k9). Run w4 showed that legalization can
       still push a flop out of reach, so spare flops are pulled back and
       held after detailed placement (``runs/w_integration.rst``). The
       APB group holds 117 cells, sized from release 1.1's interrupt in the
       integration notes. ``make spare-report`` on the closing run r9.
   * - SPD-5
     - The flow repairs hold to a margin for sign-off's extraction, but
       setup has none, so a long top net closed near zero in the flow can
       fail in sign-off.
     - low
     - The flow's and sign-off's setup and hold are compared on the worst
       routed paths of each level, and the repair margins are set from the
       gaps.
     - Partition, runs g2 and g3 (``runs/g_column_flow.rst``): over
       sign-off's 40 worst endpoints the flow's setup reads 214 ps low to
       27 ps high against sign-off's, and hold 0 to 18 ps high. Top, runs
       f1 to f9 (``runs/f_top_flow.rst``): setup gaps up to 0.242 ns on
       port and partition-pin paths, hold gaps up to 0.053 ns. The repair
       margins are 0.3 ns setup and 0.15 ns hold in the partition, and
       0.15 ns setup and 0.15 ns hold at the top. The closing run r9
       compares both levels again (``runs/r9_closing_run.rst``).
   * - SPD-6
     - The throughput bound called 96/84 a 14.3% gain in time. It is 14.3%
       in rate and 12.5% in time.
     - low
     - Wording corrected. The bound of 786,000 ns stands (75,460 cycles at
       10.416 ns, one added message stage and about 1,560 cycles more).
     - Sign-off ``goals`` of the closing run r10, locked goal
       ``workload_time_ns``: the workload takes 71,340 cycles at 10.416 ns,
       743,077 ns against 786,000 ns (``runs/r10_closing_run.rst``). In r9
       the limits named the formula ``workload_ns``, which the command
       already uses for a figure of its own, so a copy of the goal in the
       configuration checked it (``runs/r9_closing_run.rst``). The specification and the clocking
       notes state the grade as 14.3% more clock rate and 12.5% less
       period.   * - REL6-1
     - The top's clock trim was to fail whenever it ends above its own aim,
       the median plus 0.15 ns, which is the flow's aim and no target. On
       r10's inputs it ends at 5.300 ns against 5.084 ns behind two
       ``clkbuf_16`` stages, so the closing run would stop with no routed
       top, while r10 signs off at 4.842 ns insertion and 0.354 ns skew. Its
       size list had 6 and 12, which ``clkbuf`` lacks.
     - high
     - The trim keeps its aim, steps through the family's own sizes (1, 2,
       4, 8, 16) one at a time, and prints the pin where it stops and why.
       The stage fails only when the latest top flop on the global routes
       is later than 6.0 ns less the gap to the routed figure (limit 6.351
       ns), or the skew over both levels is above 0.8 ns less its gap
       (limit 0.892 ns), the gaps measured on r10, n3 and n4 (clocking
       notes, Clock trim).
     - The trim's error on two bad inputs, and its log on r10's and n4's
       trees (``runs/n_clock_cells.rst``, n2 and n5). In the closing run r11
       the trim reached its aim with nothing upsized, latest top flop 5.740
       ns against the stage limit of 6.351 ns, and ``make clock-tree``
       passed at ss and ff (latest pin 5.370 ns, skew 0.348 and 0.127 ns,
       ``runs/r11_closing_run.rst``).
   * - REL6-2
     - Sign-off takes twelve bench runs at most and the top has twelve, at
       36.5 to 40.2 s on a quiet machine in release 1.5.1. The new checks
       add about 5 s by estimate, so no run can be added and 40 s cannot be
       reached while no check is shortened.
     - high
     - The new checks join existing runs. The bench states its budget in
       core cycles, and time is given back in the new checks themselves
       (one paced tile row instead of a whole paced case, the steep
       messages in the same case, the start sweep on the resets that
       ``reset_sweep`` already makes). The measured time is recorded and
       40 s is not claimed.
     - ``runs/bench_1_6_top.rst``: 2,456,556 core cycles against 2,367,615
       (+3.8%), with the profile of where the time goes, 59.8 s on a quiet
       host and 68.1 s in r11's bench check, 8.6% over release 1.5.1's
       bench under the same load, and 113 s in r12's on the third host
       (``runs/r12_repeat_run.rst``). 40 s is not claimed. The draws of seeds 1
       to 5 catch 25 to 27 of 30 against 24 to 25 before
       (``tb/mutants.rst``, Release 1.6, top bench).
   * - REL6-3
     - "Every port register at its reset value until its first valid"
       fails on correct RTL: ``O_depth_data`` and ``O_down_msg`` load while
       their valid is 0, as Port timing allows, and in the netlist
       ``O_scan_out`` follows the chain while the RTL ties it low.
     - medium
     - The partition bench holds the valids, ``O_perf_*``, ``O_left_*`` and
       ``O_right_*`` at their reset values until their first valid, compares
       ``O_depth_data`` and ``O_down_msg`` only with their valid, and never
       reads ``O_scan_out``.
     - The partition bench's ``reset_sweep`` runs (a reset in every cycle
       of a tile in both modes) and ``reset_edges``, on the RTL
       (``runs/partition_bench.rst``) and on r10's netlists in
       ``gatesim`` (q6 of the same record). Sign-off's ``gatesim`` on r11's
       netlists passes 12 of 12 at the partition
       (``runs/r11_closing_run.rst``).
   * - REL6-4
     - Two of the twelve partition-only survivors of release 1.5.1 are
       missed by the planned stimulus: ``O_depth_valid`` never reset
       (``rtl/column_module.sv:518``) shows only with a reset in cycle 413,
       and ``rtl/column_seq_block.sv:214`` needs a wrap copy followed by L
       writes in one column, which no top column makes.
     - medium
     - The reset sweep covers every cycle 0 to 414 of a tile in both modes,
       and the bench drives the rules of Partition behaviour, with a wrap
       copy followed by a phase of L writes and both values of
       ``I_column_odd``.
     - The partition draws of seeds 0 to 5 (``tb/mutants.rst``, Release
       1.6, partition bench): ``O_depth_valid`` never reset is caught in D5
       by the test-mode ``reset_sweep``, and the ``S_left_seen`` clear of
       ``rtl/column_seq_block.sv:214`` in r11's control draw by
       ``reset_edges``. Each was also planted by hand
       and caught (``runs/partition_bench.rst``, q3).
   * - REL6-5
     - Sign-off takes a level's power from the run named ``*workload*``,
       else the first run, so the partition's locked ``power_mw`` (at most
       10.0 mW) would come from a reset sweep or from random traffic. r10
       read 9.50 mW through the partition in the top's workload run.
     - medium
     - A partition run named ``workload`` plays column 0's port traffic of
       the top's workload at the top's pace, with inputs held between
       valids as the stations hold them, prints the simulated period, and
       is named in ``[power]``.
     - Sign-off ``goals`` at the partition in r11 (9.87 mW), and the power
       table of ``runs/partition_bench.rst`` (9.91 mW on r10's layout, q10,
       with the cause of the difference from 9.50 mW).
