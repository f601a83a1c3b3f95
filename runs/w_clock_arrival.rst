Latest core_clk arrival over w1 to w8
=====================================

``core_clk`` enters the top at ``IO_core_clk`` on the west edge. The top's
tree drives 5,831 to 5,907 top flops, the eight SRAM clock gates that
``flow/top/post_cts.tcl`` hangs on its leaves, and the four partition pins
``I_core_clk``. The tree builder delivers each of those pins early by the
insertion that the partition's timing view gives. ``make clock-tree`` times
both levels flat at ss and reports the latest late arrival (the rise arrival
with the 5% derate) over every flop and SRAM clock pin. Over the integration
builds of release 1.5 that figure read 4.862 (w1), 4.443 (w2), 5.570 (w6),
4.530 (w7) and 4.842 ns (w8), and none of the changes between them touched
the tree's settings (``runs/w_integration.rst``). This record traces which
sink set the figure in each build and what moved it.

What was run
------------

We rebuilt w1, w2, w6 and w7 from a clone of main at their commits. Each
build had an empty build folder of its own and ran ``make column-final``,
``make top-final`` and ``make clock-tree`` with ``FLOW_THREADS=4``. We took
w6 to be ``9ff9b52``, the merge of the top's flow on main. Every rebuild gave
the recorded figure to the last digit, although three of the recorded runs
used 6 or 8 threads. w8 was read from the build folder of the closing run r9
(``bc6fb06``). The rebuild in run r10 (``02b5c19``, the same layout inputs)
wrote a routed top netlist and slow SPEF that are byte for byte equal to
r9's, so r9's folder stands for w8.

::

    w2 c478364: FIGURE func slow core_clk clock insertion min 3.866 max 4.232 late 4.443 skew 0.365 ns over 23871 pins
    w6 9ff9b52: FIGURE func slow core_clk clock insertion min 4.947 max 5.304 late 5.570 skew 0.357 ns over 23947 pins

The traces ran in sessions of the router that load the routed netlists and
the slow SPEF of both levels as ``scripts/clock_tree.tcl`` does, with the
``func`` constraints of the build's own commit:

* the late and early arrival of every ``core_clk`` register clock pin
  (``get_property arrival_max_rise`` and ``arrival_min_rise``), grouped by
  level, with the latest and earliest pin of each group;
* the clock path to each of those pins with ``report_checks -from PIN
  -path_delay max -format full_clock_expanded -fields {fanout input_pin
  slew}``. An SRAM pin launches on the falling edge, so its rising arrival
  was read cell by cell along the same path;
* on the routed databases (``6_final.odb``) of both levels, a walk of the
  tree from its port that gives each sink's level count, the location of
  every tree cell and the routed length of every clock net;
* the partition view's ``min_clock_tree_path`` and ``max_clock_tree_path``
  at ``I_core_clk`` (``column_module_slow.lib``), and both paths at the
  pin's own slew from the top's clock report that ``make top-final``
  writes (``final/clocks.slow.log``).

The scripts of these sessions were written for this trace only and are not
in the repository.

Results by build
----------------

Arrivals are late arrivals at ss_100C_1v60 in ``func``, as ``make
clock-tree`` reports them. Levels count every buffer, inverter and clock gate
from the port to the pin. Locations are in um on the top's die. The SRAM
arrivals rest on the macro's typical view for the pin load, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - latest sink
     - arrival (ns)
     - branch and levels
     - what moved
   * - w1
     - ``837b9ef``
     - top flop ``U_img_linebuf_module.O_read_right_data[0]`` in the
       front-end channel (2137, 1321)
     - 4.862
     - 13 levels in mixed cells (``buf``, ``clkbuf``, ``inv``, ``clkinv``,
       ``bufbuf``). The branch runs east through ``clkbuf_1_0_0``,
       ``clkbuf_2_0_0`` and ``clkbuf_4_1_0``, whose input net is 1,793 um,
       into the channel, then through ``U_return_cell_clkgate``
       (``sdlclkp_2`` at 1972, 1477) and its own three-level subtree, whose
       leaf is fed by a 1,285 um net
     - reference build
   * - w2
     - ``c478364``
     - top flop ``G_bank[1].U_left_linebuf_512x32_dpram.S_web`` (L1's
       launch register, 1983, 1416)
     - 4.443
     - 13 levels without a gate, inverters to level 6 and ``clkbuf``
       cells below, through ``clkbuf_6_3_0`` (1,418 um net) and
       ``clkbuf_leaf_7`` (876 um)
     - partition flow merged. The top's trunk to the partition pins went
       from 5 mixed levels to 6 inverters, and the pins from 2.04 to 2.11 ns
       to 1.64 to 1.80 ns. The partition view moved by under 0.1 ns
   * - w6
     - ``9ff9b52``
     - SRAM M1 ``U_high_msgstore_512x32_dpram.M_store_sram/clk0`` (229,
       1222)
     - 5.570
     - 17 levels, every cell a ``buf``. The branch runs from the port east
       to (1375, 748) and back west to (104, 1363), 4.4 mm from cell to cell
       for a pin 170 um from the root, ``clkbuf_9_0_0`` to
       ``clkbuf_12_0__f`` are four stages within 15 um of each other near
       (110, 1370), and the SRAM's gate (``sdlclkp_4`` at 205, 1221) hangs
       on the 545 um input net of the leaf it replaced. The top flops on
       the sibling leaf ``clkbuf_leaf_133`` arrive at 5.554 ns
     - top flow merged, after w3 to w5. The whole top tree was built in
       ``buf`` cells, and the trunk to the partition pins took 7 levels and
       2.82 to 2.84 ns (+1.04 ns). The partition view was unchanged
   * - w7
     - ``1b8b5ae``
     - SRAM R0 ``G_bank[0].U_right_linebuf_512x32_dpram.M_buffer_sram/clk0``
       (1130, 1222)
     - 4.530
     - 15 levels in ``buf`` and ``inv`` cells. The trunk runs east to (2013,
       699) and back west to (817, 661), ``clkbuf_7_4_0`` is an ``inv_1`` on
       a 1,150 um net, and the SRAM's gate (``sdlclkp_4`` at 1098, 1224)
       hangs on a 497 um net
     - message unit merged, partition at 815.12 um. The partition's tree
       was built in ``clkbuf`` and ``inv`` cells and its view fell by
       0.43 ns at zero slew. The top's trunk took 8 levels, and the pins fell
       to 2.20 to 2.23 ns (-0.60 ns)
   * - w8
     - ``bc6fb06``
     - top flop ``U_tile_sequencer_module.S_copy_flag`` in the south spine
       (1567, 86)
     - 4.842
     - 14 levels in ``clkbuf`` and ``inv`` cells. Below ``clkbuf_7_2_0`` the
       branch crosses partition U1 three times, to ``clkbuf_8_3_0`` at the
       south edge (1,351 um net), back to ``clkbuf_9_6_0`` in the north
       spine (1,447 um) and down to ``clkbuf_10_5_0`` in the south spine
       (1,836 um). Those three stages take 1.71 ns
     - south spine density only, partition equal to w7's. The top tree
       was built in ``clkbuf`` and ``inv`` cells with 9 trunk levels, and
       the pins rose to 2.54 to 2.61 ns (+0.38 ns)

The three stages of w8's branch, from the trace of its latest pin::

          0.305    0.038    2.286 ^ clkbuf_8_3_0_IO_core_clk/A (sky130_fd_sc_hd__clkbuf_16)
     2    0.342    0.511    2.797 ^ clkbuf_8_3_0_IO_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
          0.404    0.115    2.912 ^ clkbuf_9_6_0_IO_core_clk/A (sky130_fd_sc_hd__clkbuf_16)
     2    0.417    0.641    3.553 ^ clkbuf_9_6_0_IO_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
          0.429    0.060    3.613 ^ clkbuf_10_5_0_IO_core_clk/A (sky130_fd_sc_hd__clkbuf_4)
     1    0.053    0.384    3.997 ^ clkbuf_10_5_0_IO_core_clk/X (sky130_fd_sc_hd__clkbuf_4)

The next table splits each figure into the top's arrival at the partition
pins, the partition's own tree, and what the latest sink lies after the
latest partition flop. The view's tree paths are the top clock report's, at
the slew of the partition pin.

.. list-table::
   :header-rows: 1

   * - build
     - top tree cells
     - partition tree cells
     - levels to ``I_core_clk``
     - ``I_core_clk`` (ns)
     - view tree paths (ns)
     - latest partition flop (ns)
     - latest sink after it (ns)
     - clock trim
   * - w1
     - mixed
     - ``clkbuf``
     - 5
     - 2.036 to 2.109
     - 2.384 to 2.570
     - 4.782
     - +0.080
     - 7 upsized
   * - w2
     - ``clkbuf``, ``inv``
     - ``buf``
     - 6
     - 1.639 to 1.797
     - 2.314 to 2.496
     - 4.396
     - +0.047
     - none
   * - w6
     - ``buf``
     - ``buf``
     - 7
     - 2.815 to 2.836
     - 2.269 to 2.494
     - 5.455
     - +0.115
     - 21 upsized
   * - w7
     - ``buf``, ``inv``
     - ``clkbuf``, ``inv``
     - 8
     - 2.199 to 2.233
     - 1.859 to 2.035
     - 4.369
     - +0.161
     - 8 upsized
   * - w8
     - ``clkbuf``, ``inv``
     - ``clkbuf``, ``inv``
     - 9
     - 2.537 to 2.614
     - 1.851 to 2.027
     - 4.728
     - +0.114
     - none

Against w8, each figure splits into the change at the pin of the latest
partition flop's copy, the change inside the partition and the change in
the tail after it:

.. list-table::
   :header-rows: 1

   * - build
     - against w8 (ns)
     - at ``I_core_clk`` (ns)
     - inside the partition (ns)
     - tail (ns)
   * - w1
     - +0.020
     - -0.505
     - +0.559
     - -0.034
   * - w2
     - -0.399
     - -0.839
     - +0.507
     - -0.067
   * - w6
     - +0.728
     - +0.222
     - +0.505
     - +0.001
   * - w7
     - -0.312
     - -0.381
     - +0.022
     - +0.047

The latest partition flop is a register-file word behind its word gate in
w1 and w2, ``U_unit_column_msg_block.S_minimum_open`` in w6 and
``U_unit_column_msg_block.S_stage_valid[1]`` in w7 and w8. Its path inside
the partition has 6 or 7 levels in every build. The earliest pin of each
build is a partition flop:

.. list-table::
   :header-rows: 1

   * - build
     - earliest sink
     - middle arrival (ns)
   * - w1
     - ``U2_col_column_module/S_next_msg[44]``
     - 4.322
   * - w2
     - ``U3_col_column_module/S_load_valid_buf``
     - 3.866
   * - w6
     - ``U2_col_column_module/S_load_row_buf[2]``
     - 4.947
   * - w7
     - ``U0_col_column_module/U_phase_column_seq_block.O_left_select[25]``
     - 3.948
   * - w8
     - ``U0_col_column_module/U_phase_column_seq_block.O_left_select[25]``
     - 4.257

The routed length of the top's clock nets stayed between 172.6 and
186.2 mm and does not follow the figure.

Probes on w6
------------

Two probes took copies of w6's build folder and gave the tree builder a
list of cells, ``clkbuf_1`` to ``clkbuf_16`` and ``inv_1`` to ``inv_16``,
through ``TOP_CTS_ARGS`` or ``COLUMN_CTS_ARGS`` with ``-buf_list`` on the
make command line. Nothing in the repository changed. Probe p1 rebuilt the
top from its clock tree (``make top-final clock-tree``), and probe p2 the
partition from its clock tree (``make column-final``).

.. list-table::
   :header-rows: 1

   * - probe
     - figure
     - w6
     - probe
   * - p1
     - levels to ``I_core_clk``, arrival there (ns)
     - 7, 2.815 to 2.836
     - 5, 1.915 to 1.962
   * - p1
     - latest partition flop (ns)
     - 5.455
     - 4.543
   * - p1
     - latest sink (ns)
     - 5.570, SRAM M1
     - 5.036, top flop ``G_bank[1].U_left_linebuf_512x32_dpram.S_addr[1]``
   * - p1
     - skew over both levels (ns)
     - 0.357
     - 0.712
   * - p2
     - view ``max_clock_tree_path`` / ``min_clock_tree_path`` at zero
       slew (ns)
     - 2.420 / 2.194
     - 2.050 / 1.831

In p1 the top flops no longer followed the partitions down. The latest one
sits 0.49 ns after the latest partition flop, behind ``clkbuf_10_19__f``, a
``clkbuf_1`` that drives a 305 um net in 0.607 ns, and the clock trim
upsized nothing.

Cause
-----

The latest pin follows the partitions. In every build the tree builder put
the four ``I_core_clk`` pins on the shortest branches of the top tree (5 to
9 levels) and padded the top flops and SRAM gates (11 to 17 levels) until
they met the partition flops as the view predicts them, within its 0.3 ns
skew limit. The latest pin then lies 0.05 to 0.16 ns after the latest
partition flop. That flop is the sum of two delays that the builder sets
for itself from the placement: the top's trunk from the west-edge port
through the middle of the die to the partition pins (1.64 to 2.84 ns), and
the partition's own tree (longest view path 2.03 to 2.57 ns). The settings
bound neither of them. They give a skew limit and a slew aim but no latency
goal and no list of cells, so the builder picks the cell families of each
tree on its own, and the choice flips between builds with the placement
(``buf`` at the top in w6, ``clkbuf`` and ``inv`` in w2 and w8). From w7 to
w8 only the top's placement density changed, and the top tree went from
``buf`` and ``inv`` cells to ``clkbuf`` and ``inv`` cells. The probes
put 0.87 ns of w6's trunk and 0.37 ns of w6's partition view on that choice
alone. The number of trunk levels and the detours of long branches around
the partitions move the rest.

This is the expected behaviour of a builder that balances to a target that
it derives itself, made larger by the open choice of cells. It is not a
fault of the hooks. ``flow/top/pre_cts.tcl`` and ``flow/top/post_cts.tcl``
touch only the SRAM entries, which arrived within 0.06 ns of the flops on
their sibling leaves (w6 +0.016 ns, w7 +0.055 ns). The partition's hooks
(``flow/common/pre_cts.tcl`` and ``post_cts.tcl``) leave its tree as built,
and its view gives that tree faithfully: in w8 the longest view path is
2.027 ns and the flat partition adds 2.114 ns late, close to the view with
the 5% derate (2.128 ns).

We found one fault in a tree script, which mattered little in these builds.
``flow/top/clock_trim.tcl`` upsizes only cells whose master is
``sky130_fd_sc_hd__buf_N``. When the builder uses ``clkbuf`` and ``inv``
cells, as in w2 and w8 (and w3 and w5, by their make logs), it finds nothing
to upsize, says that no buffer is left, and ends above its own limit without
a failure or a warning::

    clock trim: 5907 top flops, median 4.934 ns, latest 5.300 ns, limit 5.084 ns
    clock trim: U_tile_sequencer_module.S_copy_flag$_DFFE_PP1P_/CLK at 5.300 ns has no buffer left to upsize on its path
    clock trim: 0 buffers upsized, latest top flop 5.300 ns against 5.084 ns

In w8 this left the latest top flop 0.114 ns after the latest partition
flop, which bounds what the trim could have won there. In p1 it left 0.49
ns. The trim also measures against the median of the top flops, so even
when it works it bounds the tail and not the insertion.

Items for the next release
--------------------------

* ``flow/top/clock_trim.tcl``: take the cells that the tree is built from
  (``clkbuf_N``, ``inv_N`` and ``buf_N``) as upsizing candidates, and fail
  or warn when the latest top flop ends above the limit.
* Tree settings of both levels: name the clock cells for the builder, so
  that a change of family cannot move the insertion by up to 0.9 ns between
  builds, and measure the latest pin again with them. The builder's log
  already gives the latency that its own choice of cells adds (18% for w6's
  top tree and 33% for w6's partition tree).

Not run
-------

* w3, w4 and w5 were not rebuilt. w4 stopped at the top's placement check
  in its own run. Their cell choices and trim results were read from their
  make logs only.
* Only ``func`` at ss was traced. ``make clock-tree`` ran both modes at ss
  and ff in every rebuild and passed, but the shift and ff paths were not
  traced.
* Sign-off was not run on any rebuild or probe, and the probes' data timing
  was not looked at. The probes were measured with ``make clock-tree`` and
  the trace sessions above.
* A trim that accepts ``clkbuf`` and ``inv`` cells was not tried, since that
  is a script change. Its gain in w8 is bounded by reasoning (0.114 ns), not
  measured.
* Why the builder picks a family in a given build is not visible to us.
  Only its result in the database and its log line were read.
