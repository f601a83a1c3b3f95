g2 to g8: the partition's flow at 96 MHz
========================================

These runs take ``column_module`` through the layout at 10.416 ns with the
limits of release 1.5. They build the partition's reset as a tree of its
own, write its timing views so that the top sees its reset as flat timing
does, try a wider outline, and compare the flow's slack with sign-off's on
the routed layout (SPD-5). The RTL, the constraints used by sign-off and the
top's flow are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - command
   * - g2
     - the main line rebuilt, as baseline w1
     - ``make column-final``, ``signoff run ... --only slack`` (``g2_slack``)
   * - g3
     - the reset tree, held against repair
     - ``make column-final``, ``signoff run ... --only slack`` (``g_slack``)
   * - g4, g5
     - both levels at placement with the new views, by hand-merged views
       (g4) and by the committed rule (g5)
     - ``make trial TRIAL_PERIOD_NS=10.416``
   * - g6
     - the partition alone at 815.12 um
     - ``make column-final BUILD=build/g6-wide COLUMN_WIDTH=815.12``
   * - g7
     - g3's sources with the final configuration, the last check
     - ``make column-final``, ``check-floorplan``, ``column-early``,
       ``signoff run ... --only electrical``
   * - g8
     - the reset tree released to repair from the clock tree on
     - ``make column-final``

Every run used ``FLOW_THREADS=3`` and sign-off ``-j 3``. The routed DEF of
g7 is equal by hash to that of g3, so g3's sign-off run serves both.

Reset in shift mode
-------------------

In shift mode ``I_scan_mode`` bypasses the reset synchronizer, and the path
from the top's ``IO_core_rst_n`` through the partition pin ``I_rst_n`` to
every register reset is bounded to one core period. The trial v1 failed it
flat by 0.803 ns at placement, with 5.3 ns of repeaters in each level. In
g2 the partition's half took 6.15 ns once routed:

::

    I_rst_n (in)                         2.540
    input297/X (buf_1)         0.238     2.779
    _09479_/X (mux2_2)         0.771     3.550
    rebuffer1756/X (buf_4)     0.756     4.307
    ...                                          seven buffers in series
    rebuffer1729/X (buf_2)     0.875     8.680
    U_unit_column_msg_block.A_bwd_mid[9][1]$_DFFE_PP0P_/RESET_B   8.687

The cause is repair. Placement repair split the net for slew and for
crosstalk ahead of reset pins, and timing repair rebuffered it, into a
chain up to eleven buffers deep. The partition's own bound left it 1.96 ns
of slack, so nothing pulled it back, and the top's half is outside what
the partition sees.

``flow/column/reset_tree.tcl`` now rebuilds the net after global placement
as a four-level tree from a ``buf_16`` root at the north pin, and holds it
against repair. In g8 the tree was released from the clock tree on, and
repair sized the root down to ``buf_2`` and regrouped the upper levels, so
the half took 4.48 ns. Held (g3), it takes 3.29 ns:

::

    I_rst_n (in)                         2.633
    input297/X (buf_1)         0.289     2.923
    _09479_/X (mux2_1)         0.459     3.382
    reset_tree_root/X (buf_16) 0.464     3.846
    reset_tree_2_1/X (buf_8)   0.621     4.466
    reset_tree_1_7/X (buf_4)   0.684     5.151
    reset_tree_0_30/X (buf_4)  0.765     5.916
    S_cost_bank$_DFF_PP0_/RESET_B                 5.923

At placement the trial g5 times the whole shift path flat at +1.949 ns
into ``U2_col_column_module``, where v1 failed 58 endpoints. The flat worst
of the trial's ``shift`` reset class is now +0.111 ns, a path inside the
top to its depth FIFO.

Reset in the partition's views
------------------------------

The top's view of v1 gave -0.924 ns at ``I_rst_n`` in ``func`` where flat
timing met. Two things caused it:

* The timing model leaves out exceptions given with ``-to``, with a
  warning in each view's log.
* The views were written with ``I_scan_mode`` free, so the arc at
  ``I_rst_n`` was the bypass tree's even in ``func``, where the top holds
  it at 0 and the pin reaches the synchronizer alone.

Giving the bound from ``I_rst_n`` alone removes the warning and the hold
arc, but not the setup arc. With the bound set to 8.0 ns instead of
10.416 ns the arc stayed at 3.633 ns, so the model does not take the
bound's value. Each corner is therefore written twice, with ``I_scan_mode``
at 0 on the propagated clock and at 1 with ideal clocks, and the two arcs
at ``I_rst_n`` are joined under ``when`` conditions on ``I_scan_mode``.
The merge stops on bad input, and it was seen to fail on a view that was
already merged, on a view with a hold arc at ``I_rst_n``, and on a view
without that pin. Synthesis reads the merged view.

At placement (g4 and g5, the same figures), worst slack into each partition
copy's ``I_rst_n`` at ss:

.. list-table::
   :header-rows: 1

   * - copy
     - ``func``, old view
     - ``func``, new view
     - ``func``, flat
     - ``shift``, old view
     - ``shift``, new view
     - ``shift``, flat
   * - ``U2_col_column_module``
     - +1.64
     - +4.47
     - +4.47
     - +1.94
     - +1.95
     - +1.95
   * - ``U3_col_column_module``
     - +2.16
     - +4.98
     - +4.98
     - +2.46
     - +2.46
     - 
   * - ``U1_col_column_module``
     - +3.30
     - +6.12
     - 
     - +3.60
     - +3.60
     - 
   * - ``U0_col_column_module``
     - +5.09
     - +7.91
     - 
     - +5.39
     - +5.39
     - 

The flat session reports the worst four endpoints, which lie in U2 and U3
in ``func`` and in U2 alone in ``shift``. The old view is the same placed
partition written without the view constraints. It differs from v1's
-0.924 ns because the partition now has its tree.

Outline
-------

On this branch the partition places at 49.92% with its spares (g7),
within the 50%, against 49.96% in g2. The tree has 85 buffers of 741 um2
against the 114 of 903 um2 that repair had put on the net, so the outline
stays 800.40 um wide. The smallest width with room for 2% more cells is
815.12 um (1,748 core sites). At that width g6 placed at 49.04% and routed
with no violation:

.. list-table::
   :header-rows: 1

   * - item
     - g7, 800.40 um
     - g6, 815.12 um
   * - placed utilization
     - 49.92%
     - 49.04%
   * - setup ss / hold ff, routed (ns)
     - +0.387 / +0.138
     - +0.423 / +0.136
   * - global route at the end
     - 31 tracks on 29 edges over
     - 22 tracks on 22 edges over
   * - detailed route, antenna violations
     - 0, 0
     - 0, 0

The outline for a given width, the limit of 838.58 um that the top's strips
of at least 100 um allow, and what the top must change are derived in the
floorplan notes (Column partition, Width at 96 MHz).

Flow against sign-off (SPD-5)
-----------------------------

``make column-slack-gap`` times the routed partition with the flow's own
parasitics and reads sign-off's slack for each of its 40 worst endpoints.
The gap is the flow's slack less sign-off's:

.. list-table::
   :header-rows: 1

   * - check
     - g2: flow / sign-off worst (ns)
     - g2: gap on 40 endpoints (ns)
     - g3: flow / sign-off worst (ns)
     - g3: gap on 40 endpoints (ns)
   * - setup, ss, ``func``
     - +0.262 / +0.290
     - -0.235 to +0.027
     - +0.387 / +0.451
     - -0.214 to +0.023
   * - hold, ff, ``func``
     - +0.127 / +0.115
     - -0.007 to +0.018
     - +0.138 / +0.132
     - -0.000 to +0.011

The worst setup endpoint in g2 is the same in both, ``I_scan_in[1]`` to
``S_cfg_slope_buf[3]$_DFF_PP0_/SCD``, where sign-off reads the capture
clock 24 ps later than the flow. In g3 the flow's worst is
``U_unit_column_msg_block.A_sum[5][5]`` at +0.387 ns, which sign-off reads
at +0.553 ns, and sign-off's worst is the scan input again. The worst hold
endpoint is ``I_left_msg[50]`` to ``S_left_msg_buf[50]``, where sign-off
reads both clock arrivals later (the capture by 24 ps, the reference by
15 ps).

Sign-off is at most 27 ps under the flow in setup and 18 ps in hold. From
repair to the routed layout the flow lost at most 38 ps of setup (g2) and
23 ps of hold (g2), so the margins must cover 65 ps and 41 ps. The
repair margins of 0.3 ns and 0.15 ns cover both, and they stay.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - w1 (g2)
     - g7
   * - setup, ss, routed
     - +0.262 ns
     - +0.387 ns
   * - hold, ff, routed
     - +0.127 ns
     - +0.138 ns
   * - sign-off setup / hold
     - +0.290 / +0.115 ns
     - +0.451 / +0.132 ns
   * - shift, worst in the partition alone (reset bypass)
     - +1.798 ns
     - +4.719 ns
   * - ``I_rst_n`` to the reset pins, routed, ss
     - 6.15 ns
     - 3.29 ns
   * - clock insertion, ss, min / max / skew
     - 2.436 / 2.622 / 0.186 ns
     - 2.374 / 2.557 / 0.182 ns
   * - placed utilization
     - 49.96%
     - 49.92%

In g7 ``make check-floorplan`` and ``make column-checks`` pass every
check, the placed netlist is proved equal to the RTL (``make
column-equiv``), ``make column-early``
passes lock, placement, exceptions, constrained and sdc, and sign-off's
electrical check passes 13 of 13 items. The partition's port budgets in
the integration notes were written again by ``scripts/handoff/budgets.tcl``
from g7's routed partition.

Not checked
-----------

* The routed views at the top: neither ``make top-final`` nor ``make
  flat-timing`` was run with them, so the agreement of the top view and
  flat timing is shown at placement only. The bypass arc at routed stage is
  3.10 ns at ss.
* The whole shift path after both levels are routed. The top's half is
  built elsewhere, and the path fits one period only if the top's half
  stays under about 7.3 ns at ss.
* Sign-off checks other than slack, electrical and the early ones, and the
  bench.
* The widened outline at the top. g6 built the partition alone, and its
  views were not read by any top.
