k1 to k9: spare clusters placed among free-running leaves
=========================================================

Release 1.5 places the spare clusters of both levels again, so that every
spare flop can be clocked by the ECO stage (SPD-4), and enlarges the APB
group to hold a change of release 1.1's size. Every run started from commit
``837b9ef`` with the spare scripts of its step, built with
``FLOW_THREADS=3``, and ran ``make column-final`` and ``make top-final``
or the part of them that the step needed. Figures are the flow's own
timing at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) in ``func`` unless
marked.

Cause
-----

The ECO stage's clock check (``flow/eco/edit.tcl``) accepts a clock net for
a spare flop only if it reaches a clock port through buffers and inverters
alone and already has a flop clock pin within 22 um of the spare's own
clock pin. Release 1.3 put each cluster at the median of its unit's
registers, whatever their clock. At the top 4,140 of the 5,831
``core_clk`` flop clock pins are behind clock gates, so a median often
lands among gated flops or in empty rows. We measured the rule on k1, a
rebuild of ``837b9ef`` whose routed figures equal w1's, with the new spare
check:

::

    leaf depth0    spare_depth0_14_sdfstp_1   175.6 um to U_out_depth_module.U1_col_depth_merge_block.O_valid$_DFF_PP0_ on clknet_leaf_20_IO_core_clk
    leaf wrap0     spare_wrap0_14_sdfstp_1    198.6 um to U_out_depth_module.U_out_depth_beat_fifo.S_group_last\[0\]$_DFFE_PP0P_ on clknet_leaf_233_IO_core_clk
    FAIL spare_census2_13_sdfrtp_1: nearest free-running IO_core_clk flop lies 221.0 um away, over 22.0 um
    FAIL spare_msg_13_sdfrtp_1: nearest free-running I_core_clk flop lies 44.4 um away, over 22.0 um

Ten of the 20 general clusters had a spare flop beyond 22 um. The census
unit's free-running flops lie between x = 900 and 1,900 um, while most of
its gated registers lie east of them, up to 2,900 um. Each depth merge
station has a single free-running flop (its ``O_valid``). No top flop lies
near column 3's east link pins, where ``wrap0`` stood. The first
free-running flops along the wrap's route are those of column 3's
message-store merge station, where the wrap enters the north spine. In the
partition, ``phase`` and ``msg`` sat at the median of spread registers.

The APB group of release 1.3 held six ``sdfrtp_1`` and 40 small gates,
against the 12 flops and 68 small gates that release 1.1's interrupt needs
once mapped onto the spare kinds (integration notes, Worked example).

Fix
---

* Each cluster is anchored after global placement on a free-running flop
  of its unit, found by tracing every flop's clock net up to the port
  (``flow/common/spares.tcl``). A flop with at least two free-running
  neighbours within 15 um wins over a nearer lone one, and no two anchors
  lie within 40 um.
* The spare flops go into the rows just above and below the anchor, each
  centred on the anchor's clock pin, and the other spares into the rows
  beyond. The anchor's own row gets no spare.
* ``depth0`` and ``depth1`` sit at the ``O_valid`` flops of columns 1 and 3.
  ``wrap0`` sits at the eastern end of column 3's merge station, the first
  free-running flops on the wrap's route.
* The APB group has 117 cells (12 ``sdfrtp_1``, 6 ``sdfstp_1``, 10
  ``mux2_2``, 12 ``dlygate4sd3_1``, 33 ``nand2_2``, 13 ``nor2_2``, 10
  ``inv_2``, 4 each of ``xor2_2``, ``a21oi_2`` and ``o21ai_2``, 3 ``buf_4``,
  6 ``conb_1``) and is anchored on an ``apb_clk`` flop with ``core_clk``
  flops around it too.
* The spare check fails an unused spare flop whose nearest free-running flop
  clock pin of its cluster's clock lies over 22 um away, and the APB group
  if fewer than two of its flops have a ``core_clk`` one within 22 um. It
  runs after placement, the tree and routing as before.
* The spare report gives that nearest leaf for every spare flop, and
  follows the trees' ``bufbuf`` and ``bufinv`` stages, whose absence had
  stopped it on k1's top (``clknet_6_9_0_IO_core_clk is driven by ...
  bufbuf_8``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - k1
     - none, ``837b9ef`` rebuilt
     - w1's figures at both levels. Ten of 20 general clusters fail the
       new rule (table below).
   * - k2
     - anchor on the unit's free-running flop with most neighbours
     - The partition passes. At the top the census and pixel clusters
       moved up to 1,907 um to the same dense spots, and the top's global
       route ran 150 gcell edges over. Stopped at the fill step.
   * - k3
     - anchor nearest to the group's median, among the unit's free-running
       flops, preferring three neighbours
     - Placement check fails: a ``wrap1`` flop at 32.9 um, whose anchor had
       no free-running neighbour.
   * - k4
     - more neighbours, up to three, before distance
     - ``pix1`` at 23.9 um and ``wrap0`` at 26.1 um. The two flops of a
       cluster fell on two lines, 13 um apart.
   * - k5
     - flops in lines of their own, centred on the anchor's clock pin,
       two neighbours preferred
     - ``station2`` at 26.1 um. Detailed placement pushed the anchor, which
       the flops covered, 21 um along its row.
   * - k6
     - anchor's row left free of spares
     - ``station3`` at 22.1 um and ``wrap0`` at 29.4 um.
   * - k7
     - one flop to a line, one row below and one above the anchor
     - Every general cluster passes at placement, tree and routing. No
       APB group flop has a ``core_clk`` leaf within 22 um.
   * - k8
     - APB group anchored among both clocks' flops, with the second-clock
       rule
     - Passes at both levels. Built again after a comment change, with the
       same spare tables byte for byte. Flat timing, clock tree, floorplan
       and top checks pass.
   * - k9
     - the spare check on copies of k8's databases with one cluster moved,
       then one placement with the APB group wanting four neighbours of
       each clock
     - The check fails at placement, tree and routing (below). No APB
       flop had four of each clock within 15 um, so the anchor fell back
       to the nearest flop and the second-clock rule failed (0 of 18).
       k8's rule stays, and k8 was built again with the same tables.

Distances
---------

Distance from a spare flop's clock pin to the nearest flop clock pin on a
free-running leaf of its clock, worst of the cluster's spare flops, on the
routed layouts (``spares.final.log``). Leaf names belong to each run's own
tree.

.. list-table::
   :header-rows: 1

   * - cluster
     - k1 leaf
     - k1 (um)
     - k8 leaf
     - k8 (um)
   * - ``phase``
     - ``clknet_leaf_19_I_core_clk``
     - 37.7
     - ``clknet_leaf_29_I_core_clk``
     - 9.7
   * - ``msg``
     - ``clknet_leaf_22_I_core_clk``
     - 44.4
     - ``clknet_leaf_33_I_core_clk``
     - 11.1
   * - ``load0``
     - ``clknet_leaf_15_I_core_clk``
     - 8.0
     - ``clknet_leaf_25_I_core_clk``
     - 6.3
   * - ``load1``
     - ``clknet_leaf_16_I_core_clk``
     - 8.6
     - ``clknet_leaf_26_I_core_clk``
     - 5.7
   * - ``apb`` (``apb_clk``)
     - ``clknet_leaf_10_IO_apb_clk``
     - 15.3 (6 flops)
     - ``clknet_leaf_9_IO_apb_clk``
     - 21.7 (18 flops)
   * - ``pix0``
     - ``clknet_leaf_146_IO_core_clk``
     - 12.2
     - ``clknet_leaf_131_IO_core_clk``
     - 10.5
   * - ``pix1``
     - ``clknet_leaf_218_IO_core_clk``
     - 64.8
     - ``clknet_leaf_151_IO_core_clk``
     - 8.9
   * - ``census0``
     - ``clknet_leaf_206_IO_core_clk``
     - 164.8
     - ``clknet_leaf_144_IO_core_clk``
     - 9.1
   * - ``census1``
     - ``clknet_leaf_216_IO_core_clk``
     - 85.8
     - ``clknet_leaf_103_IO_core_clk``
     - 11.0
   * - ``census2``
     - ``clknet_leaf_263_IO_core_clk``
     - 221.0
     - ``clknet_leaf_172_IO_core_clk``
     - 9.6
   * - ``seq``
     - ``clknet_leaf_119_IO_core_clk``
     - 17.5
     - ``clknet_leaf_92_IO_core_clk``
     - 10.2
   * - ``station0``
     - ``clknet_leaf_69_IO_core_clk``
     - 13.0
     - ``clknet_leaf_88_IO_core_clk``
     - 15.1
   * - ``station1``
     - ``clknet_leaf_124_IO_core_clk``
     - 16.5
     - ``clknet_leaf_80_IO_core_clk``
     - 8.2
   * - ``station2``
     - ``clknet_leaf_25_IO_core_clk``
     - 17.1
     - ``clknet_leaf_183_IO_core_clk``
     - 9.2
   * - ``station3``
     - ``clknet_leaf_251_IO_core_clk``
     - 12.4
     - ``clknet_leaf_206_IO_core_clk``
     - 11.6
   * - ``depth0``
     - ``clknet_leaf_20_IO_core_clk``
     - 175.6
     - ``clknet_leaf_55_IO_core_clk``
     - 11.1
   * - ``depth1``
     - ``clknet_leaf_237_IO_core_clk``
     - 155.3
     - ``clknet_leaf_227_IO_core_clk``
     - 9.1
   * - ``fifo``
     - ``clknet_leaf_231_IO_core_clk``
     - 79.6
     - ``clknet_leaf_223_IO_core_clk``
     - 11.9
   * - ``out``
     - ``clknet_leaf_231_IO_core_clk``
     - 5.8
     - ``clknet_leaf_230_IO_core_clk``
     - 6.4
   * - ``wrap0``
     - ``clknet_leaf_233_IO_core_clk``
     - 198.6
     - ``clknet_leaf_225_IO_core_clk``
     - 4.5
   * - ``wrap1``
     - ``clknet_leaf_34_IO_core_clk``
     - 16.6
     - ``clknet_leaf_48_IO_core_clk``
     - 9.2

In k8, 16 of the APB group's 18 spare flops also have a ``core_clk`` flop
clock pin on a free-running leaf within 22 um. The worst ``apb_clk``
distance, 21.7 um at ``spare_apb_16_sdfstp_1`` in the group's outermost
flop row, leaves 0.3 um of the reach, so a later build may stop at the
placement check on it.

Utilization and timing
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - w1
     - k8
   * - partition placed utilization, spares counted (limit 50%)
     - 50.0%
     - 49.96%
   * - partition setup / hold at ff, routed (ns)
     - +0.262 / +0.127
     - +0.469 / +0.120
   * - partition global route, gcell edges over at the end
     - 23 to 31
     - 23
   * - top setup / hold at ff, routed (ns)
     - +0.561 / +0.111
     - +0.494 / +0.126
   * - top global route, gcell edges over at the end
     - 1
     - 1
   * - flat ``func`` setup, hold at ss / ff (ns)
     - +0.329, +0.353 / +0.111
     - +0.461, +0.560 / +0.126
   * - flat ``shift`` setup (ns)
     - +1.529
     - +1.677
   * - ``core_clk`` insertion at ss: min, max, late, skew (ns)
     - 4.322, 4.630, 4.862, 0.308
     - 4.204, 4.472, 4.695, 0.268
   * - top spares, cells and area
     - 352, 3,766.1 um2
     - 389, 4,139.0 um2
   * - top rows filled, routed, without / with spares
     - not recorded
     - 16.77% / 16.95%

The partition's spare mix is unchanged, so its placed utilization stays at
49.96%. Both levels routed with no detailed routing violation. Sign-off's
``slack`` and ``electrical`` checks pass on k8's layouts at both levels
(``signoff run ... --only slack,electrical``, folders ``k8-column`` and
``k8-top``):

::

    column_module:
    PASS  electrical   13 of 13 items passed, 44 s
    PASS  slack        39 of 39 items passed, 44 s
    figures: period_ns=10.416 setup_slack_ns=0.50129 hold_slack_ns=0.11982
    castlegar_bpe_top:
    PASS  electrical   19 of 19 items passed, 93 s
    PASS  slack        45 of 45 items passed, 93 s
    figures: period_ns=10.416 setup_slack_ns=0.5187 hold_slack_ns=0.13289

The trees vary more between builds than these figures do. k7's top came
out with ``core_clk`` at 5.287 ns of insertion (skew 0.377 ns) and
``apb_clk`` at 1.174 ns, and k8, whose top differs from k7's only in the
APB group's place, gave 4.472 and 0.935 ns. We read this as the tree
builder's variation, since spare flops are no sinks and both runs have
5,835 ``core_clk`` sinks at the top. The top's worst setup path in k8 is
the pixel input (``IO_pix_valid`` to ``U_pix_pixel_module.S_skid_beat[17]``),
whose capture clock arrives 0.455 ns before the reference arrival of the
input delay, and k7 gave +0.527 ns on the same layout of the other clusters.
Hold at ff in the partition is 7 ps below w1, and flat hold is above it.

Checks seen to fail
-------------------

k9 moved one cluster 40 um north in copies of k8's databases and ran
``scripts/spare_check.tcl`` on each, with the committed plans:

::

    column_module 3_place, 4_cts, 6_final (msg moved):
    FAIL spare_msg_13_sdfrtp_1: nearest free-running I_core_clk flop lies 36.3 um away, over 22.0 um
    FAIL spare_msg_14_sdfstp_1: nearest free-running I_core_clk flop lies 37.6 um away, over 22.0 um
    castlegar_bpe_top 3_place, 4_cts, 6_final (depth0 moved):
    FAIL spare_depth0_13_sdfrtp_1: nearest free-running IO_core_clk flop lies 43.4 um away, over 22.0 um
    FAIL spare_depth0_14_sdfstp_1: nearest free-running IO_core_clk flop lies 51.1 um away, over 22.0 um

The APB group moved 250 um north in a copy of the routed top gave the
second-clock rule's fault among others:

::

    FAIL apb: 0 spare flops within 22.0 um of a free-running IO_core_clk flop, fewer than 2

Moved 40 um east, the group still passed, because the APB block's flops of
both clocks extend that far.

Not checked
-----------

* Of the sign-off command's checks only ``slack`` and ``electrical`` were
  run. Equivalence, the bench, routing, antenna, DRC, LVS and the rest were
  not run on k8's layouts, and neither was ``make signoff``.
* The ECO stage was not run on a release 1.5 layout, so its clock check was
  not exercised on k8's leaves. Its pattern of buffer cells has no
  ``bufinv``, which k1's top tree used at the ``core_clk`` port
  (``clkbuf_0_IO_core_clk``, ``bufinv_16``), so on such a tree it would
  refuse every top ``core_clk`` leaf. k8's trees use no such cell.
* The 22 um reach was kept. It was not derived again from the leaves' drive
  and hold at ff.
* The spare pictures (``make spare-pictures``) were not drawn again.
