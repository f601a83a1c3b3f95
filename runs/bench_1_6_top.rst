Top-level bench of release 1.6
==============================

The top-level testbench of release 1.5.1 left 13 survivors of the top's six
mutant draws that need a check it lacks (mutant notes, Release 1.5.1, Top
survivors of release 1.5). Release 1.6 adds those checks without a new
sign-off run, since sign-off allows twelve and the top has twelve. The RTL
is unchanged, and every figure here is from this branch at 10.416 ns unless
a row says otherwise. Runs that decided something are named d1 to d12.

Added checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - run
     - what it holds
   * - tile timing at full rate
     - ``workload``
     - every tile interval at the depth port is 425 cycles within a tile row
       and 422 from tile 79 to tile 0 of the next, and TILE_LAST and TILE_MAX
       read 425 (specification, Sequencer)
   * - steep messages with a high trunc, and input slower than the engine
       after tile row 0
     - ``messages``, which now plays ``messages`` and then ``messages_steep``
     - all 640 beats of tile rows 0 and 1 at slope 6, trunc 15, cost_scale 3
       and cost_cap 13. Row 16 is held back until tile row 0 is done and then
       comes at 14 core cycles a pixel, so the first tile of tile row 1
       starts as soon as its messages from above are loaded
   * - figure reads at the APB edge after a commit, after an APB reset alone
     - ``resets`` (TURN_MAX), ``early_rows`` (FRAMES)
     - a read whose setup phase ends at APB edge 8 after the release, the edge
       after the first commit (Castlegar-BPE interface, Crossing times),
       returns the core's figure: TURN_MAX as read before the reset, and
       FRAMES 1
   * - start sweep over a status period for the wrap link's TURN_MAX
     - ``reset_sweep``
     - each step starts its tile row ``offset`` core cycles later (0 to 71,
       over two status periods of 33 edges for each kind of reset), TURN_MAX
       is read back to back until the step's 8 beats are in, and reads only
       0, T - 1 and T in rising order. Some step must read T - 1
       (specification, Performance figures)
   * - depth stall moved in the early rows
     - ``early_rows``
     - ``IO_depth_ready`` is held low for 2,000 cycles after beat 9,592, with
       the last two tiles in the depth FIFO while frame 2 has begun. FRAMES
       and the bench's own frame count must stay at 1. The stall before the
       last beat stays as it was
   * - STATUS cleared before line 240, and a second frame
     - ``lines_past``, new in ``make bench-frames``
     - frame 1 of ``errors`` with STATUS cleared before the line start of
       line 240, so that lines 240 to 249 must leave bits 0 and 3 and never
       bit 1. Both frames of the case are compared, and frame 2 starts in
       line-buffer slot 6
   * - ``frame_loss`` in time
     - ``frame_loss`` in ``make bench-frames``
     - its 18 core resets are asserted 0 to 476 ns after the edge that takes
       the last beat, at the first core edge after that time, so every reset
       falls inside the 520 ns loss window at both periods

The specification now states the tile period at full input rate once, in
Sequencer, with its derivation from the column's ``O_depth_valid`` in cycle
413 (Port timing) through the wrap copy, the copy flag, the launch register
and the station to the next ``I_tile_start`` in cycle 425. It also states
the hand-over of 422 cycles after tile index 79, where no copy follows and
the down-message flag sets the start. Performance figures now says that the
wrap link counts T - 1 and completes one cycle before the other links. A
scratch copy of the RTL with a trace in the sequencer (d4) printed the
cycles of the derivation on ``workload``: beats reported in cycle 418, down
messages in 419, copy done in 422 and the start condition in 423, and after
tile 79 copy done in 414 and the start condition in 420.

Changed lines of the old bench files
------------------------------------

No check of release 1.5.1's bench was removed, loosened or made
conditional. Lines of the old files that changed:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - reason
   * - ``castlegar_bpe_tb.sv``, ``predict_status``
     - a last argument ``cleared`` (default 0) at whose record both sets
       start again
     - ``lines_past`` predicts the bits set after its write to STATUS. With
       the default the sets start where they always did
   * - ``castlegar_bpe_tb.sv``, ``sweep_step``
     - ``core_wait(1)`` before the tile row is now ``core_wait(1 + offset)``,
       and the tile row and the wait for its beats run beside
       ``watch_turnaround``
     - the start sweep. The beats, the comparison and the mismatch report
       are the same, and the step ends when both are done
   * - ``castlegar_bpe_tb.sv``, ``test_early_rows``
     - a stall of 2,000 cycles after beat 9,592 ahead of the
       ``wait_for_beats(C_FRAME_BEATS - 1)`` of the last-beat stall
     - the moved stall. The last-beat stall, the frame flag and every later
       check follow as before
   * - ``castlegar_bpe_tb.sv``, ``test_resets``
     - a TURN_MAX read before ``depth_mode = 2`` and a TURN_MAX read at APB
       edge 8 between the CTRL write and its read-back after the second APB
       reset in mid-frame
     - the figure read. The depth stall and the second APB reset come three
       APB cycles later, and the CTRL read-back completes at APB edge 12
       instead of 8. It reads the same enable
   * - ``castlegar_bpe_tb.sv``, ``irq_after_frame``
     - a FRAMES read at APB edge 8 after the STATUS read that follows the
       APB reset
     - the figure read. The IRQ_ENABLE write after it starts two APB edges
       later
   * - ``castlegar_bpe_tb.sv``, ``test_frame_loss``
     - plusargs ``loss_first`` and ``loss_step`` (core edges) replaced by
       ``loss_first_ns`` and ``loss_step_ns`` (0 and 28 ns), and the wait
       after the last beat counts time from the accepting edge
     - resets in time. The loss-window checks are the same
   * - ``castlegar_bpe_tb.sv``, test selection
     - ``messages`` runs ``test_cases`` of ``messages`` and
       ``messages_steep``, ``messages_steep`` and ``lines_past`` are new
       names
     - the joined case and the new frame run. The ``messages`` case is
       played as before, after its own power-on reset
   * - ``bench.mk``
     - ``lines_past:15`` in ``BENCH_FRAME_RUNS``, and the core cycles of the
       sign-off runs beside the run list
     - the new frame run and the budget

``model/gen_cases.py`` gained ``gap`` (idle cycles after each pixel) in
``Stream.line``, whose default leaves every other case as it was, and the
case ``messages_steep``. Written again into a scratch folder, all eleven
cases are byte for byte the committed ones.

One fault of our own was found on the way (d3): the first TURN_MAX read at
edge 8 waited on the APB edge and then read the edge counter, which the
counter's own process may not have taken yet, so the read went one edge late
and the check failed on correct RTL. The edges are now counted 1 ns after an
edge.

The first ``messages_steep`` pair (seed 823, cost_scale 1, cost_cap 15)
caught the message faults but none of the load-timing faults (d5). The
reference model showed why: zero messages from above in columns 2 and 3 of
tile (1, 0) changed no pixel of tiles (1, 0) and (1, 1). The generator now
asserts that they do, and the pair of seed 838 with cost_scale 3 and
cost_cap 13 changes 37 pixels either way.

Time
----

The budget is counted in core cycles, because the simulator's time follows
them. The runs print their own counts:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.5.1
     - release 1.6
     - change
   * - ``workload``
     - 75,806
     - 75,806
     - 0
   * - ``wrap``
     - 41,368
     - 41,368
     - 0
   * - ``backpressure``
     - 95,535
     - 95,535
     - 0
   * - ``apb``
     - 66,998
     - 66,998
     - 0
   * - ``resets``
     - 138,593
     - 138,593
     - 0 (the reads run beside the tile row)
   * - ``reset_sweep``
     - 662,153
     - 668,875
     - +6,722 (start sweep)
   * - ``params_tile_row``
     - 41,796
     - 41,796
     - 0
   * - ``errors_tile_row``
     - 42,442
     - 42,442
     - 0
   * - ``disable_tile_row``
     - 47,006
     - 47,006
     - 0
   * - ``messages``
     - 41,590
     - 122,642
     - +81,052 (``messages_steep``)
   * - ``messages_odd_flat``
     - 83,169
     - 83,169
     - 0
   * - ``early_rows``
     - 1,031,159
     - 1,032,326
     - +1,167 (moved stall)
   * - total
     - 2,367,615
     - 2,456,556
     - +88,941 (+3.8%)

Where the time goes. ``early_rows`` (one whole frame, 2,400 tiles) and
``reset_sweep`` (153 reset steps, each streaming image rows 0 to 8 for 8
beats) hold 71% of the cycles. A profile of ``reset_sweep`` with ``perf``
on the bench's own build (d2) puts 40% of the time in the simulator's
scheduler (trigger and region evaluation), 39% in the four copies of
``column_module``, 15% in the rest of the design together with the bench,
and 4% in the simulator's runtime. Reading the case files and scanning them
takes 0.02 to 0.07 s a run. The bench's code is therefore not where the time
goes, and the cost of a run follows its core cycles at about 60,000 a second
on a quiet machine.

What was given back. We found no stimulus in the twelve runs that repeats
what another run checks: the tile-row runs play different cases, the reset
steps each hit their own phase of the transfers, and the long waits (the
3,000-cycle drain after a case, the settle before a STATUS read) are parts
of checks. So the time was given back in the new checks, against the
estimates of the mutant notes (Release 1.5.1, groups of the top's
survivors), which add up to about 5 s:

* The paced case plays rows 0 to 15 at full rate, holds row 16 back for
  32,760 cycles while tile row 0 runs, and paces only row 16. The estimate
  paced all 17 rows at 21 cycles a pixel (152,930 cycles, 2.6 s).
* The steep slopes and the high trunc use the same case, so they cost no
  tile row of their own (0.7 s in the estimate).
* The start sweep uses the 153 resets that ``reset_sweep`` already makes,
  with one more core cycle of delay per step, instead of about 120,000
  cycles of resets and tile rows of its own.

The new checks cost 88,941 core cycles, about 1.5 s at 60,000 cycles a
second, instead of about 5 s.

Measured times. d1, d9 and d10 ran on the first host, which was shared
with other sessions' builds and mutant runs (load 5 to 8 on 15 cores),
each while our own other runs were idle. The project then moved to a
second host with slower cores, where d14 to d16 ran:

.. list-table::
   :header-rows: 1

   * - run
     - host
     - bench
     - load
     - time of the twelve runs
   * - d1, ``make bench``
     - first
     - release 1.5.1
     - 1.4 to 1.6
     - 39.20 s
   * - d10, sign-off's bench check (``rtl_simulation_s``)
     - first
     - release 1.6
     - 3.4 to 5.2
     - 51.4 s
   * - d9, ``make bench``
     - first
     - release 1.6
     - 8.0 to 8.2
     - 50.30 s
   * - d14, ``make bench``, nothing else running
     - second
     - release 1.6
     - 0.9 to 1.0
     - 59.81 s
   * - d15, ``make bench`` of both benches side by side
     - second
     - release 1.5.1 / 1.6
     - about 15
     - 68.06 s / 73.89 s
   * - d16, sign-off's bench check in r11
     - second
     - release 1.6
     - about 14
     - 68.1 s

Under the same load the new bench takes 8.6% longer than release 1.5.1's
(d15), against 3.8% more core cycles. Most of the difference is in
``messages`` (1.24 s to 3.81 s, the ``messages_steep`` case), whose cycles
run at about half the bench's average rate. On the first host's quiet 39.20 s
that ratio gives about 42.6 s, an estimate. The only quiet measurement of
release 1.6 is d14, 59.81 s on the second host. The twelve runs do not fit
40 s on either host, and we do not claim it. The time is taken by
``early_rows`` (25.6 s in d14) and ``reset_sweep`` (15.3 s), whose cycles
are set by one whole frame and by 153 resets that each need a tile row's
first two tiles.

Probes
------

Each new check was seen to fail on a bad input. The faults were planted in
a scratch copy of the RTL outside the repository, each behind a plusarg of
its own, and run on the committed bench and cases (d6). The RTL assertions
stay in the scratch build, and two of them caught the load-timing faults
first. Those runs were repeated with the assertion switched off, as the
mutant draw leaves the assertions out.

.. list-table::
   :header-rows: 1

   * - planted fault
     - run
     - first failure
   * - column 3's station valid inverted (``sequencer_station_block.sv``)
     - ``messages``
     - ``messages_steep`` beat 320 (tile row 1, tile 0, column 0): got
       000000000, expected 000000111
   * - next tile reported loaded after column 1's word
       (``msgstore_module.sv``)
     - ``messages``
     - the same beat
   * - ``S_load_valid_buf`` inverted (``column_module.sv``)
     - ``messages``
     - the same beat
   * - bit 2 of the backward distance-2 limit stuck at 1
       (``column_msg_block.sv``)
     - ``messages``
     - ``messages_steep`` beat 1 (tile row 0, tile 0, column 1): got
       000000000, expected 011110000
   * - bit 0 of label 14's held sum stuck at 0 in the compare with group
       3's minimum plus trunc (``column_msg_block.sv``)
     - ``messages``
     - ``messages_steep`` beat 94 (tile row 0, tile 23, column 2)
   * - the downs flag toggles while it holds (``sequencer_module.sv``)
     - ``workload``
     - tile 1 of tile row 0 starts 426 cycles after the tile before at the
       depth port, expected 425
   * - the downs flag set at a tile start (``sequencer_module.sv``)
     - ``workload``
     - tile 0 of tile row 1 starts 421 cycles after the tile before,
       expected 422
   * - the APB copy of TURN_MAX loads without a commit and holds at it
       (``apb_slave_block.sv``)
     - ``resets``
     - TURN_MAX after an APB reset in mid-frame: reads 00000000 with its
       setup phase ending at APB edge 8, expected 00000009
   * - the same for the copy of FRAMES
     - ``early_rows``
     - FRAMES after an APB reset: reads 00000000 at APB edge 8, expected
       00000001
   * - the wrap link's valid stuck at 0 (``perf_module.sv``)
     - ``reset_sweep``
     - TURN_MAX never read 8 before 9 over tile starts swept across 72 core
       cycles (0 of 153 steps)
   * - the other group's last-tile flag written in every cycle
       (``depth_beat_fifo.sv``)
     - ``early_rows``
     - ``IO_apb_irq`` rose at APB edge 4 after the last depth beat, and FRAMES
       reads 2
   * - ``S_extra_line`` never set (``pixel_module.sv``)
     - ``lines_past``
     - lines 240 to 249 of errors frame 1: STATUS reads 0b, bits 09 must be
       set and only 39 may be
   * - bit 1 of the held read slot stuck at 0 (``census_module.sv``)
     - ``lines_past``
     - errors beat 9,601 (frame 2, tile row 0, tile 0, column 1)

Without a plusarg the scratch build passed ``workload`` and ``messages``.
The change to ``frame_loss`` adds no check, so no fault was planted for it.
It ran at both periods (d7): at 10.416 ns the resets fell 1 to 480 ns after
the last beat (17 frames lost, 1 set bit 5), at 11.904 ns 1 to 477 ns (14
lost, 4 set), and both runs passed. ``lines_past`` passed at both periods
(d8, 1,096,133 core cycles, 24 s).

Results on the final bench
--------------------------

* d9: ``make bench`` and ``make bench-other-period`` pass all twelve runs.
  ``reset_sweep`` read T - 1 in 5 of 153 steps at 10.416 ns and 7 of 136 at
  11.904 ns, and ``workload`` printed 0 of 159 tile intervals off 425 and
  422 at both.
* d10: ``signoff run signoff/castlegar_bpe_top.toml --only
  lock,design,bench --out build/signoff/top-bench -j 3``::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  design       14 of 14 items passed, 2 s
      PASS  bench        16 of 16 items passed, 478 s
              note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
      figures: bench_core_period_ps=10416 bench_tile_cycles=425 bench_turnaround_cycles=9 bench_cycles=71340

* d11: ``make bench-4state``, the twelve runs and the two random-start runs
  in the four-state simulator, pinned to one core, all pass (220.5 s).
* d12: the coverage check, and sign-off's mutant draw, which the closing
  run r11 made (below). Coverage
  (``--only design,coverage --out build/signoff/top-cov``) passes with
  99.105% of lines (1,550 of 1,564) and 97.354% of branches (552 of 567),
  the same as r10::

      PASS  coverage     3 of 3 items passed, 562 s

* d13: the other whole-frame runs of ``make bench-frames`` pass at
  10.416 ns. They were not run at 11.904 ns.

Mutant draws
------------

Before and after, sign-off's draw of seed 0 on the top:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
   * - release 1.5.1, r10
     - 26 of 30
     - 16 of 20
   * - release 1.6, this bench (r11)
     - 25 of 30
     - 17 of 20

The control draw gains ``rtl/apb_slave_block.sv:258`` (the APB copy of
FRAMES) and ``rtl/depth_beat_fifo.sv:100``, both caught by ``early_rows``.
The all-modules draw keeps release 1.5.1's four survivors and adds
``rtl/perf_module.sv:116``, an equivalent mutant whose proof ended at the
command's time limit in r11 and was replaced in r10 (mutant notes, Release
1.6, top bench). The draws of seeds 1 to 5 on this bench catch 27, 26, 26,
25 and 26 of 30 and 19, 17, 19, 18 and 19 of 20, against 24, 25, 25, 25 and
25 and 18, 16, 18, 18 and 17 on release 1.5.1's bench, so no check was
lost. Every survivor is answered in the mutant notes.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - d1
     - ``make bench`` on release 1.5.1's bench, our other runs idle
     - 12 of 12 pass, 39.20 s, 2,367,615 core cycles
   * - d2
     - ``perf record`` of ``reset_sweep`` on that build, and each run stopped
       after 1 us of simulated time
     - the profile above, case loading 0.02 to 0.07 s a run
   * - d3
     - ``make bench`` on the first build of the new bench
     - ``resets`` failed on the bench's own edge count, fixed
   * - d4
     - ``workload`` on the scratch build with the sequencer trace
     - the cycles of the derivation, as stated
   * - d5
     - the load-timing faults on the first ``messages_steep`` pair
     - all three passed, the pair replaced
   * - d6
     - the planted faults of the probe table
     - every one fails its run, the scratch build passes without them
   * - d7
     - ``frame_loss`` at 10.416 and 11.904 ns
     - both pass, every reset inside the window
   * - d8
     - ``lines_past`` at 10.416 and 11.904 ns
     - both pass
   * - d9
     - ``make bench`` and ``make bench-other-period``
     - 12 of 12 pass at each period
   * - d10
     - sign-off's lock, design and bench checks
     - pass, 51.4 s of runs
   * - d11
     - ``make bench-4state``
     - 14 of 14 pass, 220.5 s
   * - d12
     - sign-off's coverage check
     - pass, as r10
   * - d13
     - ``make bench-frames`` with ``params``, ``errors``, ``early_frame``,
       ``disable`` and ``frames_irq`` (``frame_loss`` and ``lines_past`` in
       d7 and d8)
     - 5 of 5 pass, 179.6 s
   * - d14
     - ``make bench`` on ``8304b16``, second host, nothing else running
     - 12 of 12 pass, 59.81 s
   * - d15
     - ``make bench`` of ``dbeee60`` and ``8304b16`` side by side, second
       host, beside r11 and two mutant draws
     - 12 of 12 pass in each, 68.06 s and 73.89 s
   * - d16
     - sign-off's bench check in r11 (``runs/r11_closing_run.rst``)
     - 16 of 16 pass, 68.1 s of runs

Not run
-------

* A quiet measurement of release 1.5.1's bench on the second host.
* The sixteen-frame run that FRAMES bit 4 needs (release 1.5.1's survivor
  of seed 0), and any check of the first tile's latency after a frame
  start, which the specification does not state.
