Bench at 10.416 and 11.904 ns
=============================

Release 1.5 moves ``core_clk`` from 11.904 ns (84 MHz) to 10.416 ns
(96 MHz), and ``apb_clk`` stays at 40 ns, so an APB cycle holds 3.84 core
cycles instead of 3.36. The bench must pass every sign-off run at both
periods, at both levels, before it is locked. Sign-off adds the design
description's first clock period to every run as ``+period_ns``. The
committed descriptions stay at 11.904 ns and the limits at 84 MHz.

At the start the ``resets`` run failed at 10.416 ns, which
``runs/spd1_resets_trace.rst`` traces to the bench. The other changes
below make the bench's edge counts follow the clock ratio, print the
simulated period, and give the random start a reset edge. Every figure
here is from this branch, at the commit named with it.

Running the bench at either period
----------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make bench``
     - the twelve sign-off runs at the first clock period of
       ``design.json`` (11.904 ns)
   * - ``make bench-other-period``
     - the same runs at the other period of the pair 10.416 and 11.904 ns
   * - ``make bench-signoff-other-period``
     - ``signoff run --only design,bench`` at the other period for
       ``castlegar_bpe_top`` and ``column_module``, from a design
       description and a sign-off configuration that
       ``scripts/period_variant.py`` writes under ``build/period-10.416``
       from the committed ones, with only the first clock's ``period_ns``
       and ``target_ns`` changed
   * - ``make bench-random``, ``make bench-random-other-period``
     - the ``resets`` run from a random two-state start in the four-state
       simulator, for the seeds in ``BENCH_RANDOM_SEEDS`` (1 to 15)

Results
-------

Every sign-off run passes at both periods and both levels with the bench
of ``f47a16d``, the last commit that changes the bench. The runs at
10.416 ns come from ``make bench-signoff-other-period`` and those at
11.904 ns from the committed configurations, each with ``--only
design,bench`` and four threads. Sign-off reads ``bench_core_period_ps``
from the ``workload`` run.

.. list-table::
   :header-rows: 1

   * - level
     - ``core_clk``
     - design
     - bench
     - ``bench_core_period_ps``
   * - ``castlegar_bpe_top``
     - 10.416 ns
     - pass, 14 of 14
     - pass, 16 of 16
     - 10416
   * - ``column_module``
     - 10.416 ns
     - pass, 14 of 14
     - pass, 15 of 15
     - 10416
   * - ``castlegar_bpe_top``
     - 11.904 ns
     - pass, 14 of 14
     - pass, 16 of 16
     - 11904
   * - ``column_module``
     - 11.904 ns
     - pass, 14 of 14
     - pass, 15 of 15
     - 11904

The bench of ``a33dbf7`` (before the order of the writes in
``reset_sweep`` changed) passed the same four, and ``make bench`` and
``make bench-other-period`` pass all twelve runs. The figures
``bench_tile_cycles`` (425), ``bench_turnaround_cycles`` (9) and
``bench_cycles`` (71,340) are the same at both periods, since they count
core cycles.

Changed checks and edge counts
------------------------------

The crossing model (``model/crossing_times.py``) now runs at both periods.
Every bound in APB edges comes out the same at both ratios (14 APB edges
from a core event to the STATUS read that returns it, 16 from a reset to
that read in the second transfer, 6 to 14 from the last beat of a frame to
``IO_apb_irq``, 13 for the loss window), so those checks are unchanged.
What moves is the number of core edges that a transfer takes, which the
bench used for three sweeps. They are now derived from ``+period_ns`` and
the APB period, with formulas that give the model's counts at both ratios
(specification, Clock ratio). None is looser than before at 11.904 ns.

.. list-table::
   :header-rows: 1

   * - check or count
     - old
     - new
     - reason
   * - ``resets``: beats dropped after a reset, up to core edge
     - 44
     - ``ceil(10 T_a / T_c) + 10``: 44 at 11.904 ns, 49 at 10.416 ns
     - the second status request after a reset rises by core edge 37 at
       84 MHz and 42 at 96 MHz, and the probes run 7 edges past it at both
   * - ``reset_sweep``: reset offsets after the dropped beat
     - 0 to 63 core cycles
     - ``2 + 2 (ceil(8 T_a / T_c) + 2) + 4``: 0 to 63 and 0 to 71
     - a status transfer takes up to 29 core edges at 84 MHz and 33 at
       96 MHz, so the transfer that carries the beat ends by core edge 60
       or 68 after it at worst, and 64 offsets fall short at 96 MHz
   * - ``reset_sweep``: order of the writes before the dropped beat
     - SMOOTH and COST, IRQ_ENABLE, IRQ_TEST
     - IRQ_ENABLE, IRQ_TEST, SMOOTH and COST
     - the transfer that carries the written set ended before the beat at
       10.416 ns, so no reset landed in it (below)
   * - ``apb``: random start of the beat in a force collision
     - 0 to 35 core edges
     - one status transfer and 7 edges: 0 to 35 and 0 to 39
     - the start must cover one status transfer at either ratio
   * - ``resets``: ``IO_depth_ready`` after the second APB reset in
       mid-frame
     - raised in the step that releases the reset
     - raised 1 ns after the next rising edge of ``core_clk``
     - at 10.416 ns the release fell between the sink's sample and the
       design's edge, and one beat went unrecorded (SPD-1)
   * - every run: ``IO_depth_ready`` against ``core_clk``
     - none
     - fails on a change of ``IO_depth_ready`` while ``core_clk`` is low
     - the sink samples at the falling edge and the design at the rising
       one, so such a change puts them on different beats
   * - every run: start
     - both resets for 120 ns from 0.5 ns
     - the same, then both again for 120 ns once every synchronizer has
       released (4 core edges and 2 APB edges)
     - see Random start
   * - ``workload``
     - none
     - prints ``FIGURE core_period_ps``, measured between two rising edges
     - sign-off reports it as ``bench_core_period_ps``

The bounds within one clock (ready and first access after each reset, the
steps of the parameter handshake in ``param_probe``) do not depend on the
ratio and are unchanged. The ``frame_loss`` run of ``make bench-frames``
still asserts its core resets at 0 to 51 core edges after the last beat in
steps of 3. That reaches 607 ns at 11.904 ns and 532 ns at 10.416 ns, so
three resets fall after the 520 ns loss window at 84 MHz and only one at
96 MHz. It is not a sign-off run and we left it as it is, but its offsets
should come from the periods too. This is open.

Reset offsets in the transfers
------------------------------

A scratch copy of the bench (not committed) printed the state of both
handshakes as each reset of ``reset_sweep`` (seed 6) was asserted, and we
sorted the steps by the phase in which the reset landed. Each step starts
at its own phase of the two clocks, so the offsets that hit one phase
overlap. The table gives the offsets of the core resets alone (kind 0). The
APB resets alone hit the same phases within one offset, and both resets
together (every eighth offset) hit every phase of the status transfer and
the parameter transfer's acknowledge.

.. list-table::
   :header-rows: 1

   * - phase at the reset
     - 11.904 ns, offsets
     - 10.416 ns, offsets
   * - parameter set written, waiting for the handshake to go idle
     - 17 to 19
     - 19 to 22
   * - parameter request up, not yet synchronized in the core
     - 20
     - 23
   * - parameter request synchronized, set being sampled
     - 21 to 23
     - 24 to 25
   * - set taken, acknowledge up, request still up
     - 0 to 33
     - 0 to 37
   * - parameter request down, acknowledge falling
     - 10 to 40
     - 12 to 45
   * - parameter handshake idle after the written set
     - 41 to 63
     - 46 to 71
   * - beat taken, event not yet pending
     - 0 to 1
     - 0 to 1
   * - event pending in the core
     - 2 to 11
     - 2 to 16
   * - status request up with the event
     - 12 to 26
     - 17 to 33
   * - event committed into STATUS, request still up
     - 27 to 30
     - 34 to 35
   * - status request down, acknowledge falling
     - 29 to 37
     - 36 to 47
   * - event delivered, later transfers
     - 38 to 63
     - 48 to 71

So every phase of both transfers takes a reset at both ratios, and the last
26 and 24 offsets fall after the status transfer that carries the beat.
With the old order of the writes the transfer that carries SMOOTH and COST
ended before the beat at 10.416 ns (no reset landed while its request was
up), while at 11.904 ns offsets 6 to 19 hit it in the steps where COST
went with a later transfer. Now the transfer that carries SMOOTH has taken
its set as the beat is dropped, and COST follows in the next transfer,
which the offsets cover from its start at both ratios.

Run times
---------

The twelve runs cost the same number of core cycles as before at
11.904 ns (2,267,613 against 2,267,414, the second reset at the start) and
3.9% more at 10.416 ns (2,356,642), nearly all of it in ``reset_sweep``
(72 offsets instead of 64, 78,557 cycles more) and in the APB waits of
``apb``, which are set in nanoseconds. The run time follows the cycles.

The machine was shared with three other jobs throughout: mutant runs of
this bench with their builds and proofs, a layout probe at four threads,
and sign-off runs of other branches, at a load of 3 to 9 on 15 cores. The
same binary varied by up to 7 s between runs (the bench of ``73b8d91``
took 34.8 to 41.7 s), so we timed the runs one after another in turn (``+period_ns``
on the bench's own build, which sign-off's matches, sum of the runs' wall
times):

.. list-table::
   :header-rows: 1

   * - when, load
     - bench of ``73b8d91``, 11.904 ns
     - this bench, 11.904 ns
     - this bench, 10.416 ns
   * - 10:14 to 10:18, load 4.2 to 6.9, bench of ``a33dbf7``
     - 37.83, 34.78 s
     - 37.24, 35.52 s
     - 36.07, 36.38 s
   * - 10:36 to 10:40, load 3.0 to 3.2, bench of ``f47a16d``
     - 37.19, 41.72 s
     - 38.73, 39.19 s
     - 41.44, 39.13 s
   * - ``make bench``, ``make bench-other-period``, bench of ``f47a16d``,
       load 3.5 to 4.9
     -
     - 42.63 s
     - 38.47 s

Sign-off's ``rtl_simulation_s`` (``--only design,bench``, four threads) gave:

.. list-table::
   :header-rows: 1

   * - bench
     - level
     - 11.904 ns
     - 10.416 ns
   * - ``73b8d91``
     - top
     -
     - 39.3 s (``resets`` fails)
   * - ``a33dbf7``, 09:51 to 10:12, load 6 to 9
     - top, partition
     - 38.6, 41.0 s
     - 35.6, 44.7 s
   * - ``f47a16d``, 10:40 to 10:58, load 2.6 to 6.5
     - top, partition
     - 50.6, 39.8 s
     - 42.0, 46.2 s

Sign-off runs four of the twelve at once at ``-j 4`` and adds their wall
times, so the figure also rises with the contention between its own runs:
the same ``early_rows`` took 16.1 to 19.5 s alone and 21.8 s in the top's
run at 11.904 ns. The runs at both levels are the same twelve runs on the
same bench and sources.

On a quiet machine r8 measured 35.8 s at 11.904 ns. With the mutant
tests merged and the second power-on reset limited to random starts
(commit ``c2a6417``), ``make bench`` and ``make bench-other-period``
ran one after another, alternating, with nothing else on the machine (load
about 1), gave:

.. list-table::
   :header-rows: 1

   * - pass
     - 11.904 ns
     - 10.416 ns
   * - first
     - 36.53 s
     - 36.56 s
   * - second
     - 36.91 s
     - 40.21 s

The same machine ran the unchanged bench of ``73b8d91`` in 42.1 to 46.5 s
in the same hour, so its times vary by several seconds from one pass to
the next. The twelve runs stay near the 40 s limit at both periods, and
one pass at 10.416 ns went over it.

Random start
------------

The four-state simulator can start the design from random two-state values
(``make bench-random``, ``BENCH_RANDOM_SEEDS``). The ``resets`` run from such
a start failed for 6 of 15 seeds at either period, always the same seeds.
Seed 7 read TILE_LAST and TILE_MAX at start values after both resets::

   BENCH FAIL  1024.867 ns after both resets from the start state: register 020 reads 00006b14, expected 00000000
   BENCH FAIL  1144.867 ns after both resets from the start state: register 024 reads 0000a701, expected 00000000

and the others sent wrong depth beats in the first tiles, for example seed
1 at 11.904 ns::

   BENCH FAIL 48318.336 ns workload beat 0 (tile row 0, tile 0, column 0): got 133375911, expected 100000000

The simulator clears an RTL flop with an asynchronous reset on the falling
edge of its reset. Where a reset synchronizer starts at 0, the port's reset
gives its output no edge, and a flop on a free-running clock is still
cleared at its next clock edge, while a flop behind a shut clock gate is
not. TILE_LAST and TILE_MAX are such flops, behind
``U_record_cell_clkgate`` of ``perf_module``. We did not trace the wrong
depth beats of the other seeds to a register. The netlist's cells clear on the reset's level, so this
is the simulator's event order and not a fault of the design, and the RTL
is unchanged.

The bench's start first applied both resets a second time in every run
once every synchronizer had released (commit ``a33dbf7``), so that every
synchronized reset falls. That left no run that checks a single power-on
reset, in the simulator or in sign-off's gate-level runs from random
starts, which use the same bench. Holding ``IO_scan_en`` high inside a
single power-on reset also cleared the flops behind the gates, but a
non-constant ``IO_scan_en`` reaches every clock gate and made the twelve
runs about 10% slower. The second reset is now applied only in runs from a
random start, which the random-start targets mark with ``+random_start``.
Every sign-off run keeps a single power-on reset. Without the plusarg,
seeds 4 and 7 fail again.

.. list-table::
   :header-rows: 1

   * - ``resets``, random start, seeds 1 to 15
     - 11.904 ns
     - 10.416 ns
   * - bench of ``23d2a3e``, one reset at the start
     - 9 pass, seeds 1, 4, 7, 8, 11 and 13 fail
     - 9 pass, seeds 1, 4, 7, 8, 11 and 13 fail
   * - bench of ``a33dbf7``, the second reset in every run
     - 15 pass
     - 15 pass
   * - bench on main with the mutant tests, the second reset only with
       ``+random_start`` (``make bench-random``, ``make
       bench-random-other-period``)
     - 15 pass (265 s)
     - 15 pass (258 s)

Other runs at both periods
--------------------------

After the last change to the bench (``f47a16d``) we also ran:

* ``make bench-4state``, every sign-off run in the four-state simulator and
  ``resets`` and ``reset_sweep`` from a random start (seeds 11 and 12): all
  14 pass at 11.904 ns and, with ``BENCH_PERIOD_NS=10.416``, at 10.416 ns.
* ``make bench-frames`` at 10.416 ns: the six whole-frame runs pass.
  ``frame_loss`` saw both a lost and a reported frame, as it must.

Not run
-------

* ``make bench-frames`` at 11.904 ns after these changes.
* ``reset_sweep`` from a random start with more than one seed.
