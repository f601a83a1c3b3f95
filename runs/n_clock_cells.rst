n1 to n5: clock trees of named cells
====================================

Up to release 1.5.1 the tree builder picked its own cells at both levels.
r10's partition tree mixed ``clkbuf_1`` to ``clkbuf_16`` with ``inv_4`` to
``inv_16``, and its top tree ``clkbuf_1`` to ``clkbuf_16`` with ``inv_1``
to ``inv_16``. Release 1.6 names the cells: ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16`` with a ``clkbuf_16`` root at both levels,
64 sinks within 500 um a leaf in the partition and 32 within 300 um at the
top (``doc/clocking.rst``, Clock tree cells). The top's clock trim now
upsizes within that family and fails the global-route stage where the tree
cannot meet its targets (same document, Clock trim).

What was run
------------

* n1: the tree stage alone on r10's placed databases (``3_place.odb`` of
  both levels, copied out of r10's build) with r10's partition views, for
  the named cells against r10's tree, for ``buf`` in the same sizes, and
  for several leaf bounds. The figures come from the partition's stage
  timing script, the top's clock report at ss and ff and ``make
  power-estimate``, each pointed at the run's ``4_cts.odb``.
* n2: the new trim on r10's top tree, global route only, to read r10's
  global-route skew over both levels.
* n3: both levels through routing in the project build with ``make
  column-final`` and ``make top-final`` (``FLOW_THREADS=8``), the top at the
  partition's leaf bounds, then ``make clock-tree``.
* n4: the same build with the top at 32 sinks within 300 um, then ``make
  clock-tree``, ``make flat-timing``, ``make spare-report``, ``make
  bus-table`` and sign-off's timing and clock checks at both levels. The
  build was made again at ``c76faf3`` with no uncommitted source, and every
  figure above came out the same. ``make exceptions``, ``check-floorplan``,
  ``top-check``, ``power-feeds-check``, ``scan-shift`` and ``four-state``
  pass on it. A clean clone of ``9a68e1a`` with an empty build folder
  (``make column-final``, ``make top-final``, ``make clock-tree``) gave
  routed DEFs of both levels byte for byte equal to n4's.
* n5: the trim on two bad inputs.

Placement did not change in the partition: its ``3_place.odb`` in n3 and
n4 is byte for byte r10's. The top was synthesized and placed again,
because its synthesis reads the partition's new timing view.

Tree stage on release 1.5's placements (n1)
-------------------------------------------

.. list-table:: Partition, r10's ``3_place.odb``
   :header-rows: 1

   * - figure
     - r10's tree
     - ``clkbuf`` 4, 8, 16
   * - tree cells
     - 475 (``clkbuf`` 1 to 16, ``inv`` 4 to 16)
     - 560 (74 ``clkbuf_16``, 349 ``clkbuf_8``, 137 ``clkbuf_4``)
   * - leaves, flops a leaf
     - 394, 12.0
     - 482, 9.8
   * - insertion at ss (ns)
     - 1.902 to 1.999
     - 2.324 to 2.458
   * - skew at ss / ff (ns)
     - 0.097 / 0.060
     - 0.134 / 0.064
   * - clock power (mW)
     - 3.16
     - 3.14
   * - hold buffers after the tree
     - 265
     - 261

.. list-table:: Top, r10's ``3_place.odb`` and partition views
   :header-rows: 1

   * - figure
     - r10's tree
     - ``clkbuf`` 4, 8, 16
   * - tree cells
     - 801 (``clkbuf`` 1 to 16, ``inv`` 1 to 16)
     - 767 (245 ``clkbuf_16``, 437 ``clkbuf_8``, 85 ``clkbuf_4``)
   * - insertion at ss, both levels (ns)
     - 4.479 to 4.711
     - 4.930 to 5.312
   * - skew over both levels at ss / ff (ns)
     - 0.232 / 0.136
     - 0.382 / 0.204
   * - clock power of the top's own cells (mW)
     - 10.16
     - 9.71
   * - hold buffers after the tree
     - 95
     - 169

Insertion and skew at the top are the clock report's, middle of early and
late arrival, with the partitions' flops placed through the view's tree
paths. Clock power is ``make power-estimate`` at the typical corner on
estimated wires. The cells named from the RTL take the activity of r10's
sign-off workload run, and every clock pin and clock net takes the clock's
own activity from the constraints, passed through each gate by its enable.

The named cells cost 0.42 to 0.46 ns of partition insertion and add a few
hundredths of skew. r10's inverters are faster per stage than ``clkbuf``
cells, and even in r10 the tree builder reported that its choice of
families added 13% to the partition's latency. Clock power and hold buffers stay at
r10's in the partition and fall and rise at the top. The comparison with
``buf`` and the leaf bounds that were tried are in the clocking notes
(Clock tree cells). One of them, 24 sinks within 70 um in the partition,
gave 1,000 leaves of 4.7 flops, 2.49 to 2.67 ns with 0.181 ns of skew, and
515 hold buffers.

Routed builds (n3, n4)
----------------------

n3 built the top at the partition's bounds of 64 sinks within 500 um. It
routed with every stage check passing, and the clock report passed on
middle arrivals (5.728 ns), but ``make clock-tree`` failed on the late
arrival::

    FIGURE func slow core_clk clock insertion min 5.294 max 5.728 late 6.015 skew 0.434 ns over 24635 pins
    FAIL func slow core_clk insertion 6.015 ns over 6.0 ns

The trunk took both the latest branch and the pin of ``U0`` through a
branch point at x = 1862 um, east of both, and back west, and the builder
balanced the whole tree to its latest branch, a gated one behind
``U_root_cell_clkgate``, at 5.92 ns at the tree stage. The same bounds gave
5.04 ns on the new top placement with r10's view and 5.12 ns on r10's
placement with the new view. On the new placement and view, 16, 24, 32 and
48 sinks gave 5.36 to 5.45 ns. We took 32
sinks within 300 um for n4. Its tree stage on the new placement and views
reads 5.026 to 5.363 ns over both levels, skew 0.338 ns at ss and 0.232 ns
at ff, 785 tree cells, 9.72 mW of the top's clock power and 263 hold
buffers.

n4 against r10, both levels routed:

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - n4
     - cause
   * - partition setup at ss, flow (ns)
     - 0.657
     - 0.450
     - port path ``I_scan_in[1]`` to a register-file word's scan input; the
       input counts from the mean arrival (2.639 ns, late) and the word
       flop is clocked at 2.425 ns (early). Not traced further
   * - partition hold at ss / ff, flow (ns)
     - 0.603 / 0.135
     - 0.578 / 0.135
     -
   * - partition sign-off setup / hold (ns)
     - 0.671 / 0.126
     - 0.446 / 0.138
     - as the flow's setup
   * - partition insertion at ss, routed (ns)
     - 1.926 to 2.102
     - 2.432 to 2.617
     - ``clkbuf`` stages are slower than r10's inverters
   * - partition skew at ss / ff (ns)
     - 0.176 / 0.055
     - 0.185 / 0.067
     -
   * - top setup at ss, flow (ns)
     - 0.502
     - 0.531
     -
   * - top sign-off setup / hold (ns)
     - 0.517 / 0.122
     - 0.590 / 0.137
     -
   * - top hold at ss / ff, flow (ns)
     - 0.526 / 0.153
     - 0.539 / 0.119
     - path from ``O_read_word[3]`` to the scan input of
       ``A_fifo_right[0][24]`` in ``census_module`` at ff, 0.031 ns under
       the flow's hold margin
   * - flat setup at ss / hold at ff (ns)
     - 0.561 / 0.143
     - 0.542 / 0.119
     - as above
   * - latest pin, late at ss (ns)
     - 4.842, ``S_copy_flag``
     - 5.370, ``U_left_wrap_module`` word 2
     - partition insertion, carried at the top's partition pins, and the
       slower top trunk
   * - insertion, middle at ss (ns)
     - 4.611
     - 5.114
     - as above
   * - skew over both levels at ss / ff (ns)
     - 0.354 / 0.127
     - 0.348 / 0.127
     -
   * - clock tree slew at ss, largest (ns)
     - 0.429
     - 0.420
     -
   * - hold buffers, partition tree / global route
     - 265 / 16
     - 261 / 113
     - 0.244 ns of partition skew on the global routes, against 0.195
   * - hold buffers, top tree / global route
     - 95 / 724
     - 263 / 673
     - the top's skew at the tree stage, 0.338 against 0.232 ns
   * - partition global route, edges over capacity
     - 7
     - 10
     - not traced; the tree has 1 km more wire at the tree stage and the
       global route 97 more hold buffers
   * - top global route, edges over capacity
     - 1
     - 10 (9 in the front-end channel, 1 north)
     - mostly the new top placement: the top's named cells and bounds on
       r10's placement gave 2
   * - router DRC, both levels
     - 0
     - 0
     -
   * - cell area without macros, fill and taps (um2)
     - 213,442 / 379,346
     - 215,663 / 369,572
     - partition: tree cells and hold buffers; top: synthesized again
       against the new partition view, with fewer tree cells and global
       route hold buffers

The flow's figures are the stage timing logs at ``final`` and ``make
top-final``'s timing. Flat figures are ``make flat-timing`` and ``make
clock-tree``, which pass in both modes at both corners::

    FIGURE func slow core_clk clock insertion min 4.766 max 5.114 late 5.370 skew 0.348 ns over 24635 pins
    PASS func slow clock insertion and skew
    FIGURE func fast core_clk clock insertion min 1.749 max 1.877 late 1.970 skew 0.127 ns over 24635 pins
    FIGURE func slow setup WNS 0.542 TNS 0.000 ns, 0 failing endpoints
    FIGURE func fast hold WNS 0.119 TNS 0.000 ns, 0 failing endpoints

Sign-off's timing and clock checks on each routed level (``signoff run
signoff/LEVEL.toml --only timing,clocks -j 8``, with ``--out
build/signoff/n-col`` and ``build/signoff/n-top``) pass every check that
they run::

    PASS  slack        39 of 39 items passed, 28 s
    PASS  clocks       10 of 10 items passed, 62 s
    figures: period_ns=10.416 setup_slack_ns=0.44603 hold_slack_ns=0.13848 timed_endpoints=22528 exceptions=8 excepted_endpoints=3220 max_delays_ns=10.416
    PASS  slack        45 of 45 items passed, 69 s
    PASS  clocks       16 of 16 items passed, 125 s
    figures: period_ns=10.416 setup_slack_ns=0.58957 hold_slack_ns=0.13653 timed_endpoints=39672 exceptions=20 excepted_endpoints=13378 max_delays_ns=10.416

Clock trim
----------

On r10's top tree (n2) the trim read r10's figures and then upsized 33
cells. It stopped where the rest of the path was r10's inverters::

    clock trim: 5907 top flops, median 4.934 ns, latest 5.300 ns, aim 5.084 ns, skew over both levels 0.628 ns at ss
    clock trim: stopped at U_tile_sequencer_module.S_copy_flag$_DFFE_PP1P_/CLK, 5.093 ns: no buffer of sky130_fd_sc_hd__clkbuf below sky130_fd_sc_hd__clkbuf_16 on its path, and clkbuf_1_0_0_IO_core_clk (sky130_fd_sc_hd__inv_16), ... outside the family

In n4 the trim had nothing to do::

    clock trim: 5907 top flops, median 5.617 ns, latest 5.740 ns, aim 5.767 ns, skew over both levels 0.440 ns at ss
    clock trim: upsizing within sky130_fd_sc_hd__clkbuf, sizes 1 2 4 8 16
    clock trim: aim reached
    clock trim: latest top flop 5.740 ns, stage limit 6.351 ns; skew over both levels 0.440 ns, stage limit 0.892 ns

In n3 it upsized 10 cells and stopped with every cell on the latest path at
``clkbuf_16``. The gaps between these global-route figures and the routed
ones set the stage limits (clocking notes, Clock trim).

Error on a bad input (n5)
-------------------------

n3's tree, built again from its bounds on n4's placement and views and
taken through global routing with the final limits, stops the stage. That
tree missed 6.0 ns by 0.015 ns once routed in n3::

    clock trim: stopped at U_tile_sequencer_module.U2_col_sequencer_station_block.O_load_data[7]$_DFFE_PP0P_/CLK, 6.364 ns: every buffer on its path at sky130_fd_sc_hd__clkbuf_16, the largest size
    clock trim: latest top flop 6.366 ns, stage limit 6.351 ns; skew over both levels 0.551 ns, stage limit 0.892 ns
    Error: global_route.tcl, 121 clock trim: the tree cannot meet its targets once routed: latest top flop 6.366 ns over 6.351 ns (6.0 ns less the gap of -0.351 ns)

A top tree of ``clkbuf_1`` and ``clkbuf_2`` alone fails both limits::

    clock trim: latest top flop 21.106 ns, stage limit 6.370 ns; skew over both levels 1.622 ns, stage limit 0.892 ns
    Error: global_route.tcl, 121 clock trim: the tree cannot meet its targets once routed: latest top flop 21.106 ns over 6.370 ns (6.0 ns less the gap of -0.370 ns); skew over both levels 1.622 ns over 0.892 ns (0.8 ns less the gap of -0.092 ns)

That run used n4's insertion gap, before n3's smaller one replaced it.

Tree cells in the scripts
-------------------------

Every driver of a clock net on the routed databases of n4, apart from the
clock gates and macros, is a ``clkbuf_4``, ``clkbuf_8`` or ``clkbuf_16``
(560 cells in the partition, 785 at the top). We tested each of those
masters against the cell patterns of ``flow/common/spares.tcl``,
``flow/eco/edit.tcl``, ``flow/top/bus_plan.tcl``, ``flow/top/post_cts.tcl``
and ``scripts/spare_report.tcl``, and every pattern takes all three. The
clock report groups pins by clock and does not match cell names. ``make
spare-report`` on n4 passes at both levels and regenerates the spare
tables in ``doc/``::

    PASS column_module: 68 spares in 4 clusters, 0 used, 52.08% to 52.24%, 0 without a leaf within 100 um, 0 with a spare flop beyond 22 um of a free-running leaf
    PASS castlegar_bpe_top: 389 spares in 17 clusters, 0 used, 17.34% to 17.52%, 0 without a leaf within 100 um, 0 with a spare flop beyond 22 um of a free-running leaf

Not run
-------

* No whole sign-off of either level, and no ``make signoff``. IR, the IR
  sum and power by unit need the whole sign-off runs and were not run on
  n4.
* ``buf`` was compared at the tree stage only.
* The partition's lower setup slack was not traced beyond its worst path.
* The stage limits rest on three builds. A tree whose global-route figures
  read less late than n3's and n4's would get more credit than it earns.
