Partition testbench
===================

Release 1.6 gives ``column_module`` a testbench at its own ports,
``tb/column_module_tb.sv``, which replaces the top bench as the partition's
sign-off bench (``designs/column_module.json``). The RTL is that of release
1.5.1. The bench instantiates the column once as ``dut`` with its default 16
lanes and drives it by the rules of the specification (Partition behaviour,
Port timing, Reset and storage). Expected messages, down messages and
decisions come from ``model/gen_column_cases.py``, which plays one column
phase by phase with the column model of ``model/castlegar_model.py``
(tests/cases/README.rst, Partition cases).

What the bench does
-------------------

Every input event of a tile is placed in a schedule by cycle when the tile
starts, together with every output event that follows from it. In every
cycle the bench compares:

* ``O_left_*`` and ``O_right_*`` with the model's message and row in the
  cycle of each valid, and with the last message shown (0 after a reset) in
  every other cycle;
* ``O_perf_read`` with one pulse a phase in phase cycle 4, and
  ``O_perf_write`` with one pulse two cycles after the first L write of a
  phase at the port, or none in a phase without one;
* ``O_depth_valid`` and ``O_down_valid`` with cycle 413, and
  ``O_depth_data`` and ``O_down_msg`` with the model only there;
* every valid, strobe and link output with its reset value 1 ns after
  ``I_rst_n`` falls, and until the first event after the release.

``O_scan_out`` is never read, and nothing is judged before the first reset
or during a scan shift. A run ends with BENCH FAIL when a count of checked
beats or resets differs from what it scheduled, and a watchdog ends it after
5 ms of simulated time. A tile with its banks not yet loaded (a start at edge
1 to 3 after a release) has its rows and valids checked but not its data.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - core cycles
   * - ``test=workload,seed=1``
     - column 0's traffic of the top's ``workload`` case, 160 tiles at the
       top's pace at full input rate (425 cycles, 422 at the first tile of a
       tile row) after a lead-in of 2,880 idle cycles, cost words every
       fourth cycle as the cost unit sends them, inputs held between valids
     - 70,892
   * - ``test=tiles,seed=2,parity=0``
     - 32 random tiles of the even column: random fields while the valids
       are low, random parameters outside the start cycle, loads at random
       cycles after junk words and ignored kinds, wrap copies with repeated
       rows up to the start cycle, gaps of 0 to 40 cycles between tiles
     - 13,772
   * - ``test=tiles,seed=3,parity=1``
     - the same for the odd column
     - 13,779
   * - ``test=reset_sweep,seed=4,parity=0``
     - a reset in every cycle 0 to 414 of a tile, functional mode, each
       followed by a reload and a checked tile up to the next reset
     - 93,803
   * - ``test=reset_sweep,mode=test,seed=5,parity=1``
     - the same in test mode (``I_scan_mode`` 1)
     - 92,973
   * - ``test=reset_edges,seed=6``
     - tile starts at edges 1, 2 and 3 after a release in both modes (a
       dropped start followed by a checked tile), a scan shift of 200 cycles
       with random chain data, then checked tiles in both modes
     - 2,331

The runs hold 287,500 core cycles. In sign-off's bench check at ``030a42a``
(q1) they took 1.89 s together (``rtl_simulation_s``), and the whole check
45 s with the build. At 11.904 ns, from the copies that
``scripts/period_variant.py`` writes (q5), every run passes in 1.59 s.
``make column-bench`` and ``make column-bench-other-period`` run the same
list in 1.70 s and 1.84 s, and the target failed as it should with a
planted fault behind its executable.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        9 of 9 items passed, 45 s
    figures: bench_core_period_ps=10416 bench_turnaround_cycles=9

The workload run prints ``FIGURE core_period_ps 10416`` and ``FIGURE
turnaround_cycles 9``, the turnaround measured at the ports from
``O_perf_read`` to the cycle after ``O_right_valid``.

Specification found silent or wrong
-----------------------------------

The bench found these gaps before it asserted on them, and the
specification now states them:

* Port timing gave the link windows as the cycles of the write inside the
  column. At the port a valid comes one cycle earlier (phase cycles 10, 14,
  18 and 22 for L, 9, 13, 17 and 21 for R).
* Partition behaviour allowed link writes "at any time". They come only in
  the link cycles and into rows of the inactive colour.
* Idle L writes after a reset, and in the cycle of the next tile start,
  were not stated. A tile that follows a wrap copy of eight rows starts 421
  cycles after the one before, and 414 cycles without one.
* The RTL's checks accept a tile start and idle L writes from cycle 412, one
  cycle before ``O_depth_valid``, where the specification said that the RTL
  asserts its rule from cycle 414.
* Nothing said what ``O_left_*`` and ``O_right_*`` do between valids, which
  edge after a release takes the first transfer in each mode, or how long
  the reset must be. The turnaround check of the column looks back 6
  cycles, so a test-mode reset of fewer than 6 edges would fire it after
  the release. The specification now asks for 8 edges.

Probes
------

Each check was seen to fail once. The planted faults are in a scratch copy
of the RTL, one switched on at a time, and the wrong values in a scratch
copy of ``column_tiles``.

.. list-table::
   :header-rows: 1

   * - probe
     - bad input
     - first failure
   * - q2a
     - one label of an expected leftward message changed
     - ``tiles``: ``O_left`` row 3, then the held value in the next cycles
   * - q2b
     - the row of an expected rightward message changed
     - ``tiles``: ``O_right`` row 5, expected row 7
   * - q2c
     - an expected ``O_depth_data`` changed
     - ``tiles``: ``O_depth_data`` and the count of checked beats
   * - q2d
     - an expected ``O_down_msg`` changed
     - ``tiles``: ``O_down_msg``
   * - q2e
     - ``+cases`` naming a folder without the tiles
     - every run: cannot open the tile file
   * - q2f
     - ``+watchdog_us=100`` on ``reset_sweep``
     - watchdog
   * - q2g
     - the bench's first tile figure, 414 cycles to ``O_depth_valid``
       where the specification gives 413
     - every run: ``O_depth_valid`` one cycle early
   * - q2h
     - the column model with ``trunc + 1`` in its rightward messages
     - the generator: tile (0, 4) differs from the top's case
   * - q3
     - 14 planted faults, the release 1.5.1 survivors (table in
       tb/mutants.rst, Release 1.6, partition bench)
     - each fails at least one run, none passes all six

Coverage, mutants and gate-level runs
-------------------------------------

With this bench alone (q4, at ``f5680fc``), sign-off's coverage check gives
408 of 408 lines and 124 of 124 branches of the partition (100%), with no
exclusion.

Sign-off's draw (q8, at ``f5680fc``) gives 30 of 30 and 20 of 20 in control
logic. The draws of seeds 1 to 5 leave 17 survivors, each a mutant that
release 1.5.1 answered as equivalent in the same draw. The 14 survivors of
release 1.5.1 that needed a check are all caught (tb/mutants.rst, Release
1.6, partition bench). Draws of seeds 0 to 5 made earlier, on the bench
before its dropped-start follow-up, gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - 0 (sign-off's)
     - 30 of 30
     - 20 of 20
     - 0
   * - 1
     - 30 of 30
     - 17 of 20
     - 3
   * - 2
     - 29 of 30
     - 19 of 20
     - 2
   * - 3
     - 28 of 30
     - 19 of 20
     - 3
   * - 4
     - 26 of 30
     - 18 of 20
     - 6
   * - 5
     - 28 of 30
     - 19 of 20
     - 3

Sign-off's gatesim check (q6) passes every run on r10's synthesized and
final netlists, copied into the build folder, from three random starts and
from all ones, in 231 s (at ``f5680fc``).

Power
-----

Sign-off's power check on r10's final netlist and parasitics (q7, at
``f5680fc``) first gave 10.24 mW on the workload run, against r10's 9.50 mW
for ``U0_col_column_module`` in the top's workload run. That run started
each tile as soon as the column's ports allowed it, 414 or 421 cycles
apart, and started the first tile right after the reset. The top's
workload does neither. Its sequencer starts a tile every 425 cycles, 422
at the first tile of a tile row (Sequencer), and the column idles while
image rows 0 to 8 arrive. The workload run now keeps both: the top's pace
(q9) and a lead-in of 2,880 cycles, nine image rows at one pixel a cycle,
before the first load (q10). The figures, all on r10's partition layout:

.. list-table::
   :header-rows: 1

   * - figure
     - r10, top bench
     - q7, ports' pace
     - q9, top's pace
     - q10, top's pace and lead-in
   * - power (mW)
     - 9.50
     - 10.24
     - 10.18
     - 9.91
   * - clock power (mW)
     - 3.02
     - 3.17
     - 3.15
     - 3.10
   * - window (ns)
     - 789,598
     - 701,730
     - 708,400
     - 738,410
   * - energy (nJ)
     - 7,501
     - 7,184
     - 7,208
     - 7,316

The 160 tiles take the same energy in every run, within 1.5%. The power
follows the window, and the column draws about 3.6 mW while it idles
(the clock tree and the ungated flops). The top's run is still 51 us
longer than q10, for its reset, the 2 us parameter write, the cost unit's
first load and the depth port's tail, which the partition bench does not
copy. So the workload run reads 9.91 mW against the partition's goal of at
most 10.0 mW, and r10's 9.50 mW is the same energy over the longer window.
The margin is small. Back to back at the top's pace without the lead-in
(q9) the column draws 10.18 mW, so a workload with no idle rows at the
start of a frame would be over the goal. The goal is unchanged.

Not run
-------

* The power of the new layout, which the closing run builds.
* ``make bench-signoff-other-period`` as a whole. Its top half is the top
  bench's, and we ran the partition half (q5).
* A bench at 8 lanes. The bench follows the 16-lane timing, which is the
  only one synthesized.
