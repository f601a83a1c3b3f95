w1 to w8: release 1.5 integrated on main
========================================

Each w run builds main through routing at both levels, with
``make column-final``, ``make top-final`` and ``make flat-timing
clock-tree``, after a merge or a fix. The figures are the flow's own timing
at ss_100C_1v60 (setup) and ss / ff_n40C_1v95 (hold) in ``func``, unless
sign-off is named, in which case they come from ``signoff run --only`` on
the same layout. SRAM paths rest on the typical view and are estimates.

w1 is main at ``837b9ef`` with the clock at 10.416 ns and no change for
speed. The repair after the tree rebuilt the repeater chains that failed at
placement in trial v1 (``runs/trial_96mhz.rst``), and both levels met
timing once routed. The worst flat path was stage 1 of the message unit,
from the phase sequencer's read select to ``A_sum`` (+0.329 ns)::

    Startpoint: U3_col_column_module/U_phase_column_seq_block.O_read_select[7]$_DFF_PP0_
    Endpoint: U3_col_column_module/U_unit_column_msg_block.A_sum[13][5]$_DFFE_PP0P_
    0.329   slack (MET)

So the fixes of release 1.5 are judged by the margin that they leave, not by
failures.

Failures met on the way
-----------------------

* w2, after the partition's flow was merged: sign-off ``electrical``
  failed at the top with ``1 ports meet logic with no buffer or pad
  between: IO_pix_valid``. Repair after the tree had folded the port
  buffer into a ``nand2_4`` (``remap15076``). Every buffer next to a port
  is now ``dont_touch`` once the port buffers are placed
  (``flow/common/post_cts.tcl``), and w3 passes ``electrical``.
* w4, after the spares were merged: the top stopped at its placement spare
  check, ``spare_station1_13_sdfrtp_1: nearest free-running IO_core_clk
  flop lies 25.4 um away, over 22.0 um``. Legalization had pushed the flop
  away in a crowded area. Making the spares and their anchors FIRM at
  creation failed (w5's first attempt), since they then overlapped well
  taps (``DPL-0033``). After detailed placement, a spare flop that lies
  over 18 um from the nearest free-running flop of its cluster's clock is
  now put in the row next to that flop and legalized again, and then each
  spare flop and that flop are made FIRM (``flow/common/spare_hold.tcl``).
  In w5 that moved depth0's and wrap0's flops, and the spare checks pass
  at placement, the tree and the end at both levels.
* w5: flat timing stopped on ``2 drivers without parasitics are of no
  named kind``, two full-adder carries that repair's rebuild of an adder
  left without a load. The check now counts an open output of a
  two-output cell as a kind of its own (``scripts/annotation.tcl``).
* w7, after the message unit was merged: the partition placed at 50.57% in
  800.40 um. It is widened to 815.12 um (441,208 um2, limit 454,900 um2),
  as the floorplan notes derive, and places at 49.85%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run, what was added
     - partition setup / hold ff (ns)
     - top setup / hold ff (ns)
     - flat setup func / shift, hold ff (ns)
     - ``core_clk`` latest at ss (ns)
     - top global route at the end
   * - w1, clock at 10.416 ns
     - +0.262 / +0.127
     - +0.561 / +0.111
     - +0.329 / +1.529, +0.111
     - 4.862
     - 1 edge
   * - w2, partition's flow
     - +0.387 / +0.138
     - +0.789 / +0.112
     - +0.373 / +1.641, +0.112
     - 4.443
     - not recorded
   * - w3, port buffers kept
     - +0.387 / +0.138
     - not recorded
     - +0.222 / +2.116, not recorded
     - not recorded
     - not recorded
   * - w5, spares held and the top's logic fixes
     - +0.464 / +0.122
     - +0.324 / not recorded
     - +0.381 / +2.439, +0.122
     - not recorded
     - 11 edges
   * - w6, the top's flow
     - +0.464 / +0.122
     - +0.519 / +0.136
     - +0.464 / +2.246, +0.122
     - 5.570
     - 7 edges
   * - w7, message unit, partition at 815.12 um
     - +0.657 / +0.135
     - +0.641 / +0.132
     - +0.682 / +1.680, +0.132
     - 4.530
     - 8 edges
   * - w8, south spine density (``bc6fb06``)
     - +0.657 / +0.135
     - +0.502 / +0.153
     - +0.561 / +1.513, +0.143
     - 4.842
     - 1 edge

Every edge counted above exceeds the router's adjusted capacity by one
track and has free tracks. Sign-off's slack check on w1 gave +0.290 /
+0.115 ns in the partition and +0.500 / +0.105 ns at the top, on w6 +0.476
/ +0.099 ns at the top, and on w7 +0.671 / +0.126 ns in the partition and
+0.536 / +0.103 ns at the top.

The latest ``core_clk`` pin moved between 4.44 and 5.57 ns over these
builds with changes that do not touch the tree's settings. Every build kept
it under the 6.0 ns budget and the skew under 0.8 ns. The trace in
``runs/w_clock_arrival.rst`` (release 1.5.1) finds that the latest pin
follows the partitions' flops, whose arrival is set by the cell family that
the tree builder picks at each level and by the top trunk's depth, and that
the top's clock trim upsizes only ``buf`` cells.

Not run on the w builds: the rest of sign-off, power and IR drop, DRC and
LVS, the scan-shift and four-state simulations except on w6 (both passed,
with ``make check-floorplan``, ``top-check`` and ``exceptions``), and the
bench except on w7 (twelve runs at both periods, passed).
