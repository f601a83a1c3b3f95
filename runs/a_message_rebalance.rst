a1 to a9: message stages rebalanced at 96 MHz
=============================================

At 10.416 ns the seven message stages of ``column_module`` were unbalanced
by 2.2 ns at placement, and trial v1 (*v1, v2: trial of release 1.4's
sources at 96 MHz through placement*, message unit by stage) showed stages
1, 3 and 7 as the short ones. We moved logic out of those stages, split the
fanouts that the trial showed, and judged each step at placement before
routing the partition. T stays at 9 cycles and the arithmetic is unchanged.

Cause
-----

a1 and a2 are ``make trial`` and ``make column-final`` on the unchanged
sources (commit ``837b9ef``). a1 gave the figures of v1 again (stage
table, path classes, top and flat WNS). After routing, stage 1 was the
partition's worst message path at +0.340 ns, under the 0.5 ns that we aim
for, and stage 7 the next at +0.592 ns (a2)::

    FIGURE func slow setup WNS 0.262 TNS 0.000 hold WNS 0.614 TNS 0.000 ns
    S_cfg_slope_buf[3]$_DFF_PP0_/SCD (sky130_fd_sc_hd__sdfrtp_1)   11.65   11.39    0.26 (MET)
    U_unit_column_msg_block.A_sum[13][5]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   11.93   11.59    0.34 (MET)

The routed figures per stage of a2 and a4 were read with the script that
``make column-stages`` now runs, which was committed after them.

* Stage 1 spent 1.72 ns in the buffer tree of the read select (four copies
  for five banks, up to 128 loads each), then the mask of the target's own
  message and a sum built as two 4-bit adds followed by a three-operand add.
* Stage 3 held the last minimum level, the pick's fanout of 31 and the clamp
  mux behind it.
* Stage 7 held the distance-8 step and the minimum of both passes in one
  three-way step, with the step registers driving 15 loads over 1.67 ns of
  repeaters.

The partition's worst path in a2 was not a message stage but the scan
input ``I_scan_in[1]`` in ``func``. After its 7.9 ns outside budget it
passes a port buffer and a hold delay cell (0.54 ns) into a scan data pin
whose setup is 0.80 ns at ss.

Fix
---

One commit each, every one checked as described below:

* ``1ecaa9a``: the phase sequencer registers a one-hot row select for each
  register file, in two copies of eight labels, with the target's own
  message and the inactive cost bank already cleared, so stage 1 has no
  mask and starts at a flop of its own bank (a3 placed, a4 routed).
* ``b44f777``: stage 6 keeps the minimum of both passes of every label and
  the eight far terms, so stage 7 is a single relaxation step. The distance-8
  step has one copy for each group of four labels (a5).
* ``0a4c8c1``: stage 3 keeps the picked difference and a flag for a label
  above the minimum plus ``trunc``, and stage 4 applies the clamp (a6).
* ``a118205``: stage 7 tests the carry of a 5-bit sum in place of the limit,
  which removes its limit registers (a7). This brought placed utilization
  back from 50.11% to 49.89%.
* ``da39338``: stage 1 adds its five words in one expression, so synthesis
  builds one carry-save tree with a single carry chain (a8).
* ``72011a6``: four copies of every read select in place of two. a8 still
  had stage 1 at +0.406 ns after routing, with each select flop driving 23
  loads through a repeater (a9).

We did not move part of the sum into stage 2. Registering a partial sum
takes 48 more flops, and its carry chain would sit in front of stage 2's
compares, which had 1.4 ns to spare after routing in a8. The single
carry-save tree gave stage 1 about 0.37 ns at placement without any area.

Results
-------

Setup slack in ns at ss_100C_1v60 in ``func``, worst endpoint of each stage.
Placement figures are ``make trial`` (ideal clocks, estimated wires), routed
figures ``make column-stages`` after ``make column-final``.

.. list-table::
   :header-rows: 1

   * - stage
     - v1, placed
     - a1, placed
     - a9, placed
     - a2, routed
     - a9, routed
   * - 1
     - +1.099
     - +1.099
     - +1.477
     - +0.340
     - +0.695
   * - 2
     - +2.486
     - +2.486
     - +2.313
     - +1.895
     - +1.681
   * - 3
     - +1.660
     - +1.660
     - +2.108
     - +1.482
     - +1.824
   * - 4
     - +2.636
     - +2.636
     - +1.918
     - +2.548
     - +1.098
   * - 5
     - +3.314
     - +3.314
     - +3.074
     - +2.919
     - +2.577
   * - 6
     - +3.071
     - +3.071
     - +1.015
     - +2.727
     - +0.548
   * - 7
     - +1.178
     - +1.178
     - +2.153
     - +0.592
     - +1.960
   * - spread
     - 2.215
     - 2.215
     - 2.059
     - 2.579
     - 2.029

The steps in between, at placement (make trial):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - worst stage
     - stage 1
     - stage 6
     - stage 7
     - placed utilization
   * - a3
     - ``1ecaa9a``
     - 1, +1.102
     - +1.102
     - +2.994
     - +1.239
     - 49.80%
   * - a5
     - ``b44f777``
     - 1, +1.329
     - +1.329
     - +1.338
     - +2.580
     - 49.92%
   * - a6
     - ``0a4c8c1``
     - 1, +1.225
     - +1.225
     - +1.303
     - +3.024
     - 50.11%
   * - a7
     - ``a118205``
     - 6, +1.046
     - +1.061
     - +1.046
     - +1.969
     - 49.89%
   * - a8
     - ``da39338``
     - 6, +1.397
     - +1.430
     - +1.397
     - +1.676
     - 49.83%
   * - a9
     - ``72011a6``
     - 6, +1.015
     - +1.477
     - +1.015
     - +2.153
     - 50.57%

Placement moves each stage by up to 0.4 ns from one netlist to the next, so
a single placed figure decides little by itself. The routed runs:

.. list-table::
   :header-rows: 1

   * - partition, routed
     - a2
     - a4
     - a8
     - a9
   * - setup at ss, flow (ns)
     - +0.262, scan input
     - +0.443, scan input
     - +0.406, stage 1
     - +0.540, scan input
   * - worst message stage (ns)
     - +0.340, stage 1
     - +0.678, stage 1
     - +0.406, stage 1
     - +0.548, stage 6
   * - hold at ff (ns)
     - +0.127
     - +0.130
     - +0.124
     - +0.125
   * - flops
     - 4,508
     - 4,570
     - 4,586
     - 4,680

a9 after routing::

    FIGURE func slow setup WNS 0.540 TNS 0.000 hold WNS 0.549 TNS 0.000 ns
    FIGURE func fast setup WNS 1.675 TNS 0.000 hold WNS 0.125 TNS 0.000 ns
    S_load_valid_buf$_DFF_PP0_/SCD (sky130_fd_sc_hd__sdfrtp_1)   11.67   11.13    0.54 (MET)
    U_unit_column_msg_block.G_finish_full.A_pass_min[7][1]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   11.99   11.45    0.55 (MET)

Sign-off's ``slack`` and ``electrical`` checks pass on a9's routed
partition (``--only slack,electrical``). Sign-off reads setup +0.532 ns
(worst from ``I_scan_in[0]``, stage 6 at +0.677 ns) and hold +0.125 ns,
8 ps under the flow's setup figure.

With a9's partition the top was routed as well (``make top-final``), and
flat timing and the clock tree were read across both levels:

.. list-table::
   :header-rows: 1

   * - a9, routed
     - figure
   * - top, setup at ss / hold at ff (ns)
     - +0.549 / +0.130
   * - flat ``func``, setup at ss (ns)
     - +0.548
   * - flat ``func``, hold at ss / ff (ns)
     - +0.424 / +0.135
   * - flat ``shift``, setup at ss (ns)
     - +1.204
   * - ``core_clk`` insertion at ss, min / max / late (ns)
     - 4.175 / 4.516 / 4.742
   * - ``core_clk`` skew at ss (ns)
     - 0.341

The global routers' last congestion lines, total for the top and the
partition::

    Total          2051719        423498           20.64%             1 /  0 /  6
    Total           241005        120044           49.81%             2 /  3 / 38

Eighth stage
------------

Every message stage keeps positive setup slack at placement in a9, with
scan flops, clock gates, OCV and uncertainty in, and the worst is stage 6
at +1.015 ns. As the design review decided for the speed grade (SPD-3), no
eighth stage is added. T stays at 9, a phase at 25 cycles.

Checks
------

After each of the six commits:

* ``make bench`` and ``make bench-other-period`` passed all twelve runs at
  10.416 and 11.904 ns. At both periods the bench printed
  ``FIGURE tile_cycles 425``, ``FIGURE turnaround_cycles 9`` and
  ``FIGURE cycles 71340``. T did not move, and the workload's cycle count is
  the one of trial v1's power run.
* ``make column-equiv`` proved the placed netlist equal to the RTL.
* The model was not changed. The bench checks every message and depth beat
  against it.

Before the bench, each version of ``column_msg_block`` was compared with the
unit of ``837b9ef`` in a random simulation of 400,000 cycles at 16 and at 8
lanes, the old unit given unmasked words and the new one the masked words
that the sequencer now supplies. Every message and decision agreed. The
comparison failed on a unit whose clamp took ``slope`` for ``trunc``. It is
not kept in the repository.

``make column-stages`` was seen to fail on a9's layout with a limit of
1.0 ns, where it found two stages and not seven.

Open
----

* Placed utilization is 50.57% in a9, 0.57 points over the 50% that the
  floorplan check allows, because of the 94 flops of the four select copies.
  At the present height the core must be about 798.4 um wide for 50%, so
  the partition about 809.4 um wide (438,100 um2, within the 454,900 um2 of
  the specification). ``make check-floorplan`` fails until then.
* The partition's worst setup path after routing is the scan input in
  ``func`` (+0.540 ns flow, +0.532 ns sign-off in a9), which the message
  unit does not reach. Stage 6 is next at +0.548 ns.
* Synthesis's own estimate has stage 6 at -0.352 ns (a9), where placement
  gives +1.015 ns and routing +0.548 ns. Synthesis maps the pass minimum as a
  chain of majority cells behind the distance-4 step.
* At placement the top's worst path moved between -0.537 and -1.636 ns
  over a3 to a9 (reset tree, scan ports, pixel input, performance counters)
  with its sources unchanged. We take the partition's views, which change
  with each netlist, to be the cause, but did not trace it. The top was
  routed only in a9, where it closes.
* Hold was read at ff after routing only. The shift mode was timed by the
  flow (a9: setup +1.723 ns, hold +0.125 ns at ff) but not at placement
  stage by stage.
* The 8-lane unit was checked only by the random comparison. It was not
  synthesized, placed or timed.
* Sign-off ran only its ``slack`` and ``electrical`` checks, on the
  partition alone. The top's sign-off was not run.

Commands
--------

::

    make trial TRIAL_PERIOD_NS=10.416 FLOW_THREADS=3
    make column-final FLOW_THREADS=3
    make column-stages FLOW_THREADS=3
    make check-floorplan FLOW_THREADS=3
    make bench
    make bench-other-period
    make column-equiv FLOW_THREADS=3
    signoff run signoff/column_module.toml --only slack,electrical --out build/signoff/a9_slack -j 3
    make top-final FLOW_THREADS=3
    make flat-timing FLOW_THREADS=3
    make clock-tree FLOW_THREADS=3

The trial took 50 to 70 s, the routed partition 42 to 72 s and the routed
top 99 s, with other jobs on the machine.
