Bench run time of the sign-off list
===================================

The top-level bench has twelve sign-off runs, which must finish within 40 s
together. In the closing run r1 they took 39 s to 46 s on a loaded machine
and 33.9 s on a quiet one. Sign-off builds the bench once and then starts
each run, and its ``rtl_simulation_s`` figure is the sum of the runs' wall
times, so the build (more than a minute) is not part of the limit.

Where the time goes
-------------------

Two runs take 70% of the total. ``early_rows`` runs one whole frame, 2,400
tiles at 425 cycles, which is 1.03 million core cycles. ``reset_sweep`` has
136 reset steps that each stream image rows 0 to 8 and wait for 8 depth
beats, 0.58 million cycles. The other ten runs hold 0.5 million cycles
together.

The simulator's cost per core cycle is set by the RTL. The per-word clock
gates of the register files put most of the column logic into every time
step of the simulator, at about 5 us per time step in sign-off's build. A copy of the
bench without the port checker ran no faster, and the bench's own functions
are a few percent of a profile. The figure that the bench controls is the
number of time steps per core cycle. The core clock gives two, and the APB
clock 0.6 more, so 2.6 is the least. We counted the model's evaluations with
a probe on its evaluation function:

.. list-table::
   :header-rows: 1

   * - run
     - time steps per core cycle, before
     - after
   * - ``reset_sweep``
     - 3.49
     - 2.61
   * - ``backpressure``
     - 3.56
     - 2.70
   * - ``workload``
     - 2.74
     - 2.60
   * - ``early_rows``
     - 2.69
     - 2.60

The extra steps came from the bench, which drove every pixel beat and the
random ``IO_depth_ready`` pattern 1 ns after the rising edge, and took a
1 ns step every 16 cycles in its long waits. ``make bench`` also compiled
the model at the compiler's ``-Os``, while sign-off compiles at ``-O1``. The
twelve runs took 42.9 s in the ``-Os`` build of ``make bench`` (load 1.2 to
1.7) and 32.1 s in sign-off's build (load 1.1 to 1.2).

Changes
-------

* A pixel beat that has another one right behind it (``play_records`` and
  ``send_extra_rows``) now returns at the rising edge that took it, and the
  next beat is driven there with nonblocking assignments. The first pixel's
  cycle is taken from the falling-edge sample, so the figure ``cycles``
  stays at 71,340.
* ``wait_for_beats`` waits on rising edges alone, counts the idle cycles
  itself and takes the 1 ns step once at the end.
* The stall check of ``early_rows`` reads ``IO_pix_ready`` at the falling
  edge after every 16th rising edge instead of 1 ns after it.
* ``IO_depth_ready`` is driven at the rising edge with nonblocking
  assignments.
* ``make bench`` compiles the model at ``-O1``.

No check, comparison or run was removed, and every run has the same number
of core cycles as before. To compare the stimulus, a scratch copy of both
benches (not committed) hashed every port at each falling edge of both
clocks. Eleven runs give the same hash as the bench of release 1.0. In
``resets`` a forked step asserts the APB reset once 1,500 pixel beats have
been taken, and the old bench updated that count in the same time step as
the step read it, so the order of two processes decided the cycle. The
count is now updated one step earlier, and the run's hash differs. It still
passes with the same cycle count.

The two rewritten waits still fail where they should. Mutant 5 of the
mutant check below (``S_row_cnt[3]`` stuck at 1 in ``pixel_module``) trips
the stall check of ``early_rows`` at the same beat count as in
``runs/bench_mutants.rst``, now at the falling edge, and then the idle limit
of ``wait_for_beats``:

::

    BENCH FAIL 5348883.840 ns pixel input ready after 4184 depth beats, before the copies of the early frame end
    BENCH FAIL 7508942.016 ns early_rows frame 1: 4480 of 9600 depth beats, then none for 150000 cycles

Results
-------

Both columns are the sign-off build of each bench, with the runs one after
another from ``build/h_speed``. The load is ``uptime``'s one-minute average
at the start and end of each set.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - before (s)
     - after (s)
   * - ``workload``
     - 75,433
     - 1.12
     - 1.03
   * - ``wrap``
     - 41,002
     - 0.63
     - 0.56
   * - ``backpressure``
     - 95,509
     - 1.75
     - 1.25
   * - ``apb``
     - 24,288
     - 0.33
     - 0.32
   * - ``resets``
     - 118,863
     - 1.67
     - 1.65
   * - ``reset_sweep``
     - 580,850
     - 8.30
     - 7.45
   * - ``params_tile_row``
     - 41,383
     - 0.62
     - 0.59
   * - ``errors_tile_row``
     - 42,083
     - 0.61
     - 0.57
   * - ``disable_tile_row``
     - 46,628
     - 0.75
     - 0.62
   * - ``messages``
     - 41,199
     - 0.61
     - 0.54
   * - ``messages_odd_flat``
     - 82,393
     - 1.29
     - 1.08
   * - ``early_rows``
     - 1,028,578
     - 14.39
     - 13.90
   * - total
     - 2,218,209
     - 32.07 (load 1.05 to 1.19)
     - 29.57 (load 1.19 to 1.40)

The twelve runs of ``make bench`` pass with the new bench in 30.4 s (load
4.9 to 5.0). ``make bench-4state`` passes them and the two random-start runs
in the four-state simulator, each with the core cycle count of the Verilator
run.

Sign-off
--------

``signoff run signoff/castlegar_bpe_top.toml --only bench`` passes before
and after, 16 of 16 items, with ``bench_cycles`` at 71,340 in both. Its
``rtl_simulation_s`` figure adds up run times measured while several runs
share the machine:

.. list-table::
   :header-rows: 1

   * - cores given to sign-off
     - before (s)
     - after (s)
   * - default
     - 31.6 (load 1.7 to 3.7)
     - 33.1 (load 3.6 to 2.6)
   * - ``-j 4``
     - not run
     - 31.8 (load 1.4 to 2.7)
   * - ``-j 1``
     - not run
     - 31.0 (load 5.0 to 4.9)

The mutant check on the new bench, ``signoff run
signoff/castlegar_bpe_top.toml --only mutants -j 4``, took 795 s and keeps
the score of r1:

::

    PASS  mutants      2 of 2 items passed, 795 s
    all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
    control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The partition's bench is built from the same files. ``signoff run
signoff/column_module.toml --only bench -j 4`` passes its 15 items with
``rtl_simulation_s`` at 36.6 s (load 2.7). The partition's mutants were not
run again.

Open and unchecked
------------------

* ``early_rows`` is 14 s of the total and is bound by the design's tile
  rate. It cannot get shorter while it checks the whole frame.
* The 3,000-cycle drain after each compare window (eleven windows) and the
  10 us STATUS settle after it were kept. Together they are about 45,000
  cycles, or 0.6 s.
* The gain is 2.5 s, or 8%, when the runs go one after another. The sign-off
  figure moves by a few seconds with the load and with ``-j``, so its
  before and after values do not show the gain, and none of them is below
  30 s.
* ``make bench-frames`` and the gate-level runs were not repeated with this
  bench.

Rising-edge drives withdrawn
----------------------------

The sign-off power check of the ECO's configuration runs the ``workload``
test on the routed netlist, with every flop starting at 0 and no cell
delays, to get the activity. With the pixel beats and ``IO_depth_ready``
driven at the rising edge, that run failed from the first tile:

.. code-block:: text

   BENCH FAIL 48734.976 ns workload beat 1 (tile row 0, tile 0, column 1): got 011111111, expected 000000000

In a netlist without delays the clock reaches the flops through the clock
tree's buffers, and the simulator let a flop behind that tree take a value
driven at the same edge. The RTL runs and the gate-level runs with random
start states had passed. The two drives are back at 1 ns after the rising
edge, as in release 1.0, and the wait and early_rows changes stay.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make bench`` (released bench, load about 5)
     - all twelve pass, 32.5 s
   * - sign-off ``power`` of ``castlegar_bpe_top.toml`` on the routed top
     - PASS, 4 of 4
   * - sign-off ``bench`` of the ECO's configuration (``-j 4``)
     - 16 of 16, ``rtl_simulation_s`` 31.95 s

This gives back about 1.5 s of the gain above. The twelve runs stay under
40 s, with about 8 s in hand under load, but not at the 30 s aimed at. The
idle time after the change was not measured again.
