b1 to b8: logic depth in the top's counters, cost unit and line buffer
======================================================================

The 96 MHz trial (``runs/trial_96mhz.rst``, run v1) found three classes at
the top whose worst path was logic depth in the top's own RTL: the
performance counters (-0.996 ns, the trial's worst path), the census cost
unit (+0.640 ns) and the line buffer (+0.435 ns). We changed the RTL of
each at the cause that the trial named, judged every change with the trial
at 10.416 ns, and then routed both levels once. No constraint, flow setting
or partition source was changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - what was run
   * - b1
     - ``837b9ef``, unchanged
     - ``make trial TRIAL_PERIOD_NS=10.416 FLOW_THREADS=3``
   * - b2
     - the three changes, with the line buffer's distance written as a
       prefix network in a function
     - ``make trial``, as b1
   * - b3
     - ``0b9ec9b``, the three commits below
     - ``make trial``, as b1
   * - b4
     - ``0b9ec9b``
     - ``make column-final``, ``make top-final``, ``make flat-timing`` and
       ``make clock-tree``, all with ``FLOW_THREADS=3``
   * - b5
     - ``837b9ef``, an export of the commit in a folder of its own
     - the same targets as b4, with ``FLOW_THREADS=2``
   * - b6, b7, b8
     - ``0b9ec9b``, b4's layout and netlist
     - ``signoff run signoff/castlegar_bpe_top.toml`` with ``--only
       slack,electrical`` (b6), ``--only equiv,rtl`` (b7) and ``--only
       lock,design,bench`` (b8), each with ``-j 3`` and an output folder of
       its own

b1 gave every figure and class of v1 again. b5 routes the sources of
``837b9ef`` as they stand, so b1 and b5 are the before case here.

Performance counters
--------------------

The depth FIFO registers ``O_frame_done``, which then crosses the die to
``perf_module``. Synthesis folded the counter's enable into the increment
as its carry in (the top maps no flops with an enable pin), so the strobe
rippled through all 16 bits of ``O_frames`` (b1, flat)::

    0.695 ^ U_out_depth_module.U_out_depth_beat_fifo.O_frame_done$_DFF_PP0_/Q
    4.910 ^ load_slew11934/X (sky130_fd_sc_hd__buf_2)
    5.194 v _12640_/Y (sky130_fd_sc_hd__nand2_1)
    ...
   10.408 v U_stat_perf_module.O_frames[15]$_DFFE_PP0P_/D
   -0.996   slack (VIOLATED)

``perf_module`` now holds the count plus one in a register of its own
(``S_frames_plus``), loaded from ``O_frames`` in every cycle, and the strobe
only selects it. The register is one cycle behind ``O_frames`` after each
count, which is safe because two frame-done pulses are at least a tile's
four beats apart. Two assertions in ``perf_module`` check the spacing of
the pulses and that every pulse raises ``O_frames`` by exactly one.
``O_frames`` changes in the same cycle as before, so no register of
``doc/interface.rst`` moves and that document is unchanged.

Census cost unit
----------------

``S_scale`` fed all 16 lanes' products, 64 loads over six buffers (2.74 ns
of the path in v1) before the three full adders of the scaled cost. The
scale is a frame parameter, so ``census_module`` now keeps one copy per lane
(``A_scale``), loaded together at the frame's first tile, and each copy
drives only its own lane's product. That costs 60 more flops.

Line buffer
-----------

The slot test compares the distance from the free row, ``S_write_seq -
I_free_seq`` modulo 512, with 18. Synthesis built the difference as a
ripple of full adders (``fa_1``, about 0.92 ns each at ss). A distance
written as a parallel prefix network in a function (b2) did not help,
because synthesis folded it back into seven full adders (b2, flat)::

    1.249 v _21919_/Y (sky130_fd_sc_hd__nand2_1)
    2.276 v _21920_/COUT (sky130_fd_sc_hd__fa_1)
    ...
    6.779 ^ _21932_/COUT (sky130_fd_sc_hd__fa_1)
    8.867 ^ U_img_linebuf_module.S_row_free$_DFF_PP0_/D

In ``0b9ec9b`` each level of the prefix network is a wire with the
``keep`` attribute, so synthesis must keep every level as written. The
test for the row after the current one keeps the old result where the
distance is 511 (the distance plus one wraps to 0). An assertion checks the
distance against the plain difference in every cycle.

Results
-------

Setup at ss_100C_1v60 in ``func``. The trial figures are at placement with
ideal clocks, flat view. The routed figures are the top's final timing
with extracted parasitics and the built tree. Classes are sorted by the
trial alone, so the routed columns give the paths only.

.. list-table::
   :header-rows: 1

   * - path or class (ns)
     - v1
     - b1
     - b3
     - b5, routed
     - b4, routed
   * - frame count, ``O_frame_done`` to ``O_frames``
     - -0.996
     - -0.996
     - +3.450
     - +2.029
     - +2.861
   * - class performance counters
     - -0.996 (3 endpoints)
     - -0.996 (3 endpoints)
     - +2.780 (turnaround pair to peak)
     -
     -
   * - cost stage, into ``O_data``
     - +0.640
     - +0.640
     - +1.879 (from ``A_ham``)
     - +1.070 (from ``S_scale``)
     - +1.765 (from ``A_ham``)
   * - class census cost unit
     - +0.640
     - +0.640
     - +1.055 (tile row count to free slot)
     -
     -
   * - slot test, into ``S_row_free``
     - +0.435
     - +0.435
     - +4.453
     - +1.370
     - +4.498
   * - class line buffer
     - +0.435
     - +0.435
     - +1.402 (write slot to bank address)
     -
     -

The worst endpoint of each of the three modules after routing:

.. list-table::
   :header-rows: 1

   * - module (ns)
     - b5
     - b4
   * - ``perf_module``
     - +1.137 (scan input into the tile counter)
     - +1.073 (reset recovery at the turnaround peak)
   * - ``census_module``
     - +1.070 (``S_scale`` into the cost stage)
     - +0.899 (``O_row`` of the cost stage into ``S_free_seq``)
   * - ``linebuf_module``
     - +1.370 (the slot test)
     - +0.852 (``S_write_slot`` into a bank address)

The new worst paths of ``census_module`` and ``linebuf_module`` were not
changed, and both stood above those figures in b5. They moved with the new
placement.

Both levels, routed:

.. list-table::
   :header-rows: 1

   * - figure
     - b5
     - b4
   * - partition setup at ss / hold at ff (ns)
     - +0.262 / +0.127
     - +0.262 / +0.127
   * - top setup at ss / hold at ff (ns)
     - +0.561 / +0.111
     - +0.590 / +0.107
   * - top global route, gcell edges over capacity at the end
     - 1
     - 1
   * - top router violations
     - 0
     - 0
   * - flat ``func`` setup, hold at ss / ff (ns)
     - +0.329, +0.353 / +0.111
     - +0.329, +0.389 / +0.107
   * - flat ``shift`` setup (ns)
     - +1.529
     - +1.463
   * - ``core_clk`` insertion at ss, min / max / late (ns)
     - 4.322 / 4.630 / 4.862
     - 3.929 / 4.367 / 4.585
   * - ``core_clk`` skew at ss (ns), sinks
     - 0.308, 23,871
     - 0.438, 23,947
   * - top synthesis: cells, registers, area (um2)
     - 16,179, 6,108, 3,352,560
     - 16,469, 6,184, 3,355,597

The top's worst routed path is the pixel input in both runs, and the flat
worst in ``func`` is the partition's register-file read, the same path at
the same slack. Skew grew by 0.130 ns, from the depth merge stations'
registers (3.929 ns) to the wrap register file (4.367 ns). None of the 76
new registers is at either end, and the limits of 6.0 and 0.8 ns hold.

At placement the rest of the trial moved more than these classes. In b3
the top misses on 2 endpoints (scan output 3 at -0.489 ns, the reset into
column 3's ``I_rst_n`` at -0.096 ns in the top view) against 9 in b1. In b2
the reset tree of the top came out 7.14 ns long and 344 reset endpoints
failed in the top view (-3.745 ns), from a netlist that differs from b3's
only inside the line buffer's slot test. Those classes belong to the scan
ports and the reset tree, which this change does not touch, and their
placement figures are not a verdict on it.

Checks
------

* ``make bench`` and ``make bench-other-period`` passed all twelve runs on
  ``0b9ec9b``, and ``make bench-frames`` its six whole-frame runs. The same
  targets passed on b2's sources.
* ``make bench-4state`` passed its twelve runs and two runs from a random
  start in the four-state simulator, which checks the concurrent
  assertions.
* The distance and both slot tests were compared with the plain difference
  for all 262,144 pairs of sequence numbers in a one-off simulation, with
  no mismatch. With the carry in of the negation removed, 131,072 pairs
  failed.
* Each new assertion was seen to fail in the four-state simulator on a
  copy of the sources with one fault:

  .. list-table::
     :header-rows: 1

     * - fault
       - run
       - result
     * - prefix network without its carry in
       - ``workload``
       - ``a_seq_distance`` fails from 140.6 us on, and the run stops at its
         watchdog
     * - ``S_frames_plus`` loaded with ``O_frames + 2``
       - ``errors``
       - ``a_frame_count_step`` fails, and the bench reads FRAMES 2 where
         it expects 1
     * - ``O_frame_done`` two cycles long
       - ``errors``
       - ``a_frame_strobe_apart`` and ``a_frame_count_step`` fail. The bench
         alone prints BENCH PASS, because FRAMES still reads 1
* ``make top-check`` passed on b4's top (floorplan, pins, spares and scan
  chains).
* Sign-off's checks on b4's top, run alone:

  .. list-table::
     :header-rows: 1

     * - run
       - checks
       - result
     * - b6
       - slack, electrical
       - PASS, 45 and 19 items. Setup +0.549 ns, hold +0.113 ns
     * - b7
       - equiv, rtl
       - PASS, 6 and 6 items, with the scan inputs at 0 and the scan
         outputs not compared
     * - b8
       - lock, design, bench
       - PASS, 3, 14 and 16 items. The workload took 71,340 cycles at a
         10,416 ps period, 425 cycles a tile and a turnaround of 9

Not checked
-----------

* Sign-off's mutant draws, its coverage and the checks that b6 to b8 left
  out. The partition was not checked again, since its sources did not
  change and b4 rebuilt it to the figures of b5.
* Power. The change adds 76 flops on ``core_clk``, 16 of them without an
  enable (``S_frames_plus``).
* Hold of the new paths was read only as part of the level figures.
