Runs
====

Every layout run that decided something, at both levels. Slack is at
ss_100C_1v60 (setup) and ss_100C_1v60 / ff_n40C_1v95 (hold) in ``func``,
from the flow's own timing. Placement-stage figures use ideal clocks and
estimated wires, so they are estimates. Paths to and from the SRAMs are
timed with their typical view and a 10% derate, so every slack on such a
path is an estimate as well. Overflow is the trial global route's count of
gcell edges over capacity. DRC is the router's count. A figure marked
sign-off is the sign-off command's own, and flat figures time both levels
together. Runs from v1 on are at 10.416 ns unless marked.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold ss / ff (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - c1
     - column_module
     - placement, trial route
     - +1.205
     - 0
     - +0.310 / +0.055
     - 2 edges
     - not run
     - 185,543 (47.3%)
     - :doc:`c1_first_placement`
   * - c2
     - column_module
     - placement
     - +1.658
     - 0
     - +0.309 / +0.054
     - not run
     - not run
     - 198,500 (50.5%)
     - :doc:`c2_seven_stages`
   * - c3
     - column_module
     - placement
     - +1.388
     - 0
     - +0.307 / +0.053
     - not run
     - not run
     - 198,558 (47.4%)
     - :doc:`c2_seven_stages`
   * - t1
     - castlegar_bpe_top
     - placement, trial route
     - 0.000
     - 0
     - not run
     - 165 edges
     - not run
     - 341,417 (16.8% of rows)
     - :doc:`t1_first_placement`
   * - t2
     - castlegar_bpe_top
     - placement, trial route
     - +1.001
     - 0
     - not run
     - 0.2% of the die above 100%
     - not run
     - 4,356,209 with macros (69%)
     - :doc:`t1_first_placement`
   * - c4
     - column_module
     - GDS
     - +0.889
     - 0
     - +0.505 / +0.120
     - 12 edges, free tracks
     - 0
     - 201,531 (49.81%)
     - :doc:`c4_routed_partition`
   * - c5
     - column_module
     - GDS, sign-off
     - +0.911
     - 0
     - +0.602 / +0.142
     - not recounted
     - 0
     - 203,235
     - :doc:`c4_routed_partition`
   * - t3
     - castlegar_bpe_top
     - GDS
     - +1.39
     - 0
     - +0.36 / +0.11
     - 6 edges, free tracks
     - 0
     - not recounted
     - :doc:`t3_routed_top`
   * - t4
     - castlegar_bpe_top
     - GDS, sign-off
     - +1.72
     - 0
     - +0.33 / +0.10
     - 196 edges, free tracks
     - 0
     - not recounted
     - :doc:`t3_routed_top`
   * - t5
     - castlegar_bpe_top
     - GDS
     - +1.015
     - 0
     - +0.351 / +0.014
     - 0 edges (23 in the trial route at placement)
     - 0
     - 4,396,135 with macros (67%)
     - :doc:`t5_buses`
   * - r1
     - column_module
     - GDS, sign-off, from a clean clone
     - +0.785
     - 0
     - +0.607 / +0.140
     - 1 edge, free tracks
     - 0
     - 202,741 (50.1%)
     - :doc:`r1_closing_run`
   * - r1
     - castlegar_bpe_top
     - GDS, sign-off, from a clean clone
     - +0.863
     - 0
     - +0.503 / +0.094
     - 1 edge, free tracks
     - 0
     - 4,357,301 with macros (66.6%)
     - :doc:`r1_closing_run`
   * - r2
     - column_module
     - GDS, sign-off, from a clean clone
     - +0.785
     - 0
     - +0.607 / +0.140
     - 1 edge, free tracks
     - 0
     - 202,741 (50.1%)
     - :doc:`r2_closing_run`
   * - r2
     - castlegar_bpe_top
     - GDS, sign-off, from a clean clone
     - +0.863
     - 0
     - +0.503 / +0.094
     - 1 edge, free tracks
     - 0
     - 4,357,301 with macros (66.6%)
     - :doc:`r2_closing_run`
   * - e1
     - castlegar_bpe_top, ECO
     - GDS; flat timing
     - -2.195 (flat)
     - -11.972
     - +0.498 / +0.087 (flat)
     - 0 edges
     - 0
     - r1 + 65 cells
     - :doc:`eco_1_1`
   * - e2
     - castlegar_bpe_top, ECO
     - GDS; flat timing
     - -2.062 (flat)
     - -2.062
     - +0.503 / +0.116 (flat)
     - 0 edges
     - 0
     - r1 + 70 cells
     - :doc:`eco_1_1`
   * - e3
     - castlegar_bpe_top, ECO
     - GDS, sign-off of the ECO configuration
     - +0.863 (flat)
     - 0
     - +0.503 / +0.116 (flat)
     - 0 edges
     - 0
     - r1 + 66 cells
     - :doc:`eco_1_1`
   * - r2
     - castlegar_bpe_top, ECO
     - GDS, sign-off of the ECO configuration, from a clean clone
     - +0.863 (flat)
     - 0
     - +0.503 / +0.116 (flat)
     - 1 edge, free tracks (release 1.0's)
     - 0
     - r2 + 66 cells
     - :doc:`r2_closing_run`
   * - r3
     - column_module
     - GDS, sign-off, from a clean clone
     - +0.785
     - 0
     - +0.607 / +0.140
     - 6 edges, free tracks
     - 0
     - 202,741 (50.1%)
     - :doc:`r3_folded_run`
   * - r3
     - castlegar_bpe_top
     - GDS, sign-off, from a clean clone
     - +1.188 (flat)
     - 0
     - +0.492 / +0.118 (flat)
     - 1 edge, free tracks
     - 0
     - 351,123 without macros (66.6%)
     - :doc:`r3_folded_run`
   * - p1
     - column_module
     - GDS, sign-off, trial build
     - +0.810
     - 0
     - +0.615 / +0.136
     - 7 edges, free tracks
     - 0
     - 199,440 (49.3%)
     - :doc:`power_1_2`
   * - p1
     - castlegar_bpe_top
     - GDS, sign-off, trial build
     - +0.810 (flat)
     - 0
     - +0.403 / +0.136 (flat)
     - 5 edges, free tracks
     - 0
     - 352,883 without macros (66.6%)
     - :doc:`power_1_2`
   * - p2
     - column_module
     - GDS, sign-off power only, trial build
     - +0.685
     - 0
     - +0.554 / +0.126
     - 41 edges, free tracks
     - 0
     - 210,642 (52.0%)
     - :doc:`power_1_2`
   * - r4
     - both levels
     - GDS, stopped after the hand-off failed
     - as r5
     - 0
     - as r5
     - as r5
     - 0
     - as r5
     - :doc:`r6_closing_run`
   * - r5
     - column_module
     - GDS, sign-off, from a clean clone
     - +0.685
     - 0
     - +0.554 / +0.126
     - 41 edges, free tracks
     - 0
     - 210,642 (52.0%)
     - :doc:`r6_closing_run`
   * - r5
     - castlegar_bpe_top
     - GDS, sign-off (antenna failed), from a clean clone
     - +0.685 (flat)
     - 0
     - +0.497 / +0.119 (flat)
     - 1 edge, free tracks
     - 0
     - 357,294 without macros (66.7%)
     - :doc:`r6_closing_run`
   * - r6
     - column_module
     - GDS, sign-off, from a clean clone
     - +0.685
     - 0
     - +0.554 / +0.126
     - 41 edges, free tracks
     - 0
     - 210,642 (52.0%)
     - :doc:`r6_closing_run`
   * - r6
     - castlegar_bpe_top
     - GDS, sign-off, from a clean clone
     - +0.685 (flat)
     - 0
     - +0.489 / +0.118 (flat)
     - 1 edge, free tracks
     - 0
     - 357,293 without macros (66.7%)
     - :doc:`r6_closing_run`

   * - s1
     - column_module
     - GDS, trial with spares
     - +0.652
     - 0
     - +0.503 / +0.119
     - 52 edges, free tracks
     - 0
     - not recorded
     - :doc:`r7_closing_run`
   * - s1
     - castlegar_bpe_top
     - GDS, trial with spares
     - +1.155
     - 0
     - +0.564 / +0.133
     - 3 edges, free tracks
     - 0
     - not recorded
     - :doc:`r7_closing_run`
   * - s2
     - column_module
     - GDS, trial, four free sites per spare
     - +0.694
     - 0
     - +0.569 / +0.139
     - 20 edges, free tracks
     - 0
     - not recorded
     - :doc:`r7_closing_run`
   * - s6
     - castlegar_bpe_top
     - GDS, trial, clock trim
     - +0.830
     - 0
     - +0.422 / +0.101
     - 44 edges, free tracks
     - 0
     - not recorded
     - :doc:`r7_closing_run`
   * - r7
     - column_module
     - GDS, sign-off, from a clean clone
     - +0.694
     - 0
     - +0.569 / +0.139
     - 20 edges, free tracks
     - 0
     - 211,141 (52.1%)
     - :doc:`r7_closing_run`
   * - r7
     - castlegar_bpe_top
     - GDS, sign-off, from a clean clone
     - +0.922 (flat)
     - 0
     - +0.505 / +0.101 (flat)
     - 44 edges, free tracks
     - 0
     - 360,487 without macros (66.8%)
     - :doc:`r7_closing_run`
   * - m1
     - castlegar_bpe_top, release 1.4 change
     - metal-only change, sign-off
     - +1.039 (sign-off)
     - 0
     - +0.405 / +0.027 (sign-off)
     - not run (touched nets only)
     - 0
     - 360,487 without macros, 0 cells added
     - :doc:`eco_1_4`
   * - m2
     - castlegar_bpe_top, release 1.4 change
     - metal-only change, sign-off of the changed checks
     - +0.922 (flat)
     - 0
     - +0.505 / +0.101 (flat)
     - not run (touched nets only)
     - 0
     - 360,487 without macros, 0 cells added
     - :doc:`eco_1_4`
   * - r8
     - column_module, castlegar_bpe_top
     - GDS, sign-off, from a clean clone
     - as r7
     - 0
     - as r7
     - as r7
     - 0
     - as r7
     - :doc:`r8_closing_run`
   * - r8
     - castlegar_bpe_top, release 1.4 change
     - metal-only change, sign-off, from a clean clone
     - +0.922 (flat)
     - 0
     - +0.505 / +0.101 (flat)
     - not run (touched nets only)
     - 0
     - 360,487 without macros, 0 cells added
     - :doc:`r8_closing_run`
   * - g1
     - castlegar_bpe_top, release 1.4 change on the generic stage
     - metal-only change, project checks, hand-off
     - +0.922 (flat)
     - 0
     - +0.505 / +0.101 (flat)
     - not run (touched nets only)
     - 0
     - 360,487 without macros, 0 cells added
     - :doc:`eco_stage_generic`
   * - v1
     - column_module
     - placement, trial at 10.416 ns
     - +0.947
     - 0
     - not timed
     - not run
     - not run
     - 209,163 (49.96%)
     - :doc:`trial_96mhz`
   * - v1
     - castlegar_bpe_top
     - placement, trial at 10.416 ns
     - -0.996, flat -0.996
     - -5.028, flat -2.893
     - not timed
     - not run
     - not run
     - 338,497 without macros and taps
     - :doc:`trial_96mhz`
   * - v2
     - column_module
     - placement, trial at 11.904 ns
     - +1.290
     - 0
     - not timed
     - not run
     - not run
     - 208,783 (49.87%)
     - :doc:`trial_96mhz`
   * - v2
     - castlegar_bpe_top
     - placement, trial at 11.904 ns
     - +0.104, flat +0.102
     - 0
     - not timed
     - not run
     - not run
     - 337,128 without macros and taps
     - :doc:`trial_96mhz`
   * - g2
     - column_module
     - routed, main line rebuilt as w1
     - +0.262
     - 0
     - +0.614 / +0.127
     - not read
     - 0
     - placed at 49.96%
     - :doc:`g_column_flow`
   * - g3, g7
     - column_module
     - routed, reset tree
     - +0.387
     - 0
     - +0.568 / +0.138
     - 29 edges
     - 0
     - placed at 49.92%
     - :doc:`g_column_flow`
   * - g5
     - both levels
     - placement, trial at 10.416 ns with the new views
     - +0.947, top -0.874, flat -0.876
     - -0.874 (top)
     - not timed
     - not run
     - not run
     - not read
     - :doc:`g_column_flow`
   * - g6
     - column_module
     - routed at 815.12 um wide
     - +0.423
     - 0
     - +0.591 / +0.136
     - 22 edges
     - 0
     - placed at 49.04%
     - :doc:`g_column_flow`
   * - k1
     - both levels
     - routed, 837b9ef rebuilt, 10 of 20 general spare clusters beyond 22 um
     - as w1
     - 0
     - as w1
     - as w1
     - as w1
     - as w1
     - :doc:`k_spares`
   * - k2
     - both levels
     - column_module passes the spare check, castlegar_bpe_top stopped at the
       fill step
     - not recorded
     - not recorded
     - not recorded
     - 150 edges (top)
     - not run
     - not recorded
     - :doc:`k_spares`
   * - k3 to k6
     - castlegar_bpe_top
     - placement, stopped at the spare check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`k_spares`
   * - k7
     - both levels
     - routed, every general cluster within 22 um
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`k_spares`
   * - k8
     - column_module
     - routed, sign-off slack and electrical
     - +0.469, sign-off +0.501
     - 0
     - not recorded / +0.120, sign-off +0.120
     - 23 edges
     - 0
     - placed at 49.96%
     - :doc:`k_spares`
   * - k8
     - castlegar_bpe_top
     - routed, sign-off slack and electrical
     - +0.494, flat +0.461, sign-off +0.519
     - 0
     - +0.560 / +0.126 (flat), sign-off +0.133
     - 1 edge
     - 0
     - 16.95% of the rows, routed, spares 4,139.0
     - :doc:`k_spares`
   * - k9
     - both levels
     - spare check on copies of k8 with one cluster moved (fails as it should),
       one placement of the APB group
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`k_spares`
   * - b1
     - both levels
     - placement, trial at 10.416 ns, 837b9ef
     - as v1
     - as v1
     - not timed
     - not run
     - not run
     - as v1
     - :doc:`b_top_logic`
   * - b2
     - both levels
     - placement, trial at 10.416 ns, line buffer distance as a function
     - top -3.745 (top view, 344 reset endpoints)
     - not recorded
     - not timed
     - not run
     - not run
     - not recorded
     - :doc:`b_top_logic`
   * - b3
     - both levels
     - placement, trial at 10.416 ns, 0b9ec9b
     - top -0.489 (top view, 2 endpoints)
     - -0.585 (top view)
     - not timed
     - not run
     - not run
     - not recorded
     - :doc:`b_top_logic`
   * - b4
     - column_module
     - routed, 0b9ec9b
     - +0.262
     - 0
     - not recorded / +0.127
     - not recorded
     - not recorded
     - not recorded
     - :doc:`b_top_logic`
   * - b4
     - castlegar_bpe_top
     - routed, 0b9ec9b
     - +0.590, flat +0.329
     - 0
     - +0.389 / +0.107 (flat)
     - 1 edge
     - 0
     - 3,355,597 in synthesis
     - :doc:`b_top_logic`
   * - b5
     - column_module
     - routed, 837b9ef
     - +0.262
     - 0
     - not recorded / +0.127
     - not recorded
     - not recorded
     - not recorded
     - :doc:`b_top_logic`
   * - b5
     - castlegar_bpe_top
     - routed, 837b9ef
     - +0.561, flat +0.329
     - 0
     - +0.353 / +0.111 (flat)
     - 1 edge
     - 0
     - 3,352,560 in synthesis
     - :doc:`b_top_logic`
   * - b6
     - castlegar_bpe_top
     - sign-off slack and electrical on b4, passed
     - +0.549 (sign-off)
     - 0
     - +0.113 (sign-off)
     - as b4
     - as b4
     - as b4
     - :doc:`b_top_logic`
   * - b7, b8
     - castlegar_bpe_top
     - sign-off equiv and rtl (b7), lock, design and bench (b8) on b4, passed
     - not timed
     - not timed
     - not timed
     - as b4
     - as b4
     - as b4
     - :doc:`b_top_logic`
   * - f1
     - castlegar_bpe_top
     - routed, sign-off slack, 837b9ef
     - +0.561, flat +0.329, sign-off +0.500
     - 0
     - +0.353 / +0.111, sign-off +0.105
     - 1 edge
     - 0
     - not recorded
     - :doc:`f_top_flow`
   * - f2
     - both levels
     - placement, trial at 10.416 ns, 837b9ef
     - flat -0.996 (6 endpoints)
     - as v1
     - not timed
     - not run
     - not run
     - as v1
     - :doc:`f_top_flow`
   * - f3
     - castlegar_bpe_top
     - placement, trial at 10.416 ns
     - not recorded
     - not recorded
     - not timed
     - not recorded
     - not run
     - not recorded
     - :doc:`f_top_flow`
   * - f4
     - castlegar_bpe_top
     - routed
     - not recorded, ``IO_scan_out[7]`` -0.014
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`f_top_flow`
   * - f5
     - castlegar_bpe_top
     - routed
     - not recorded, ``IO_scan_in[7]`` +0.235
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`f_top_flow`
   * - f6
     - castlegar_bpe_top
     - placement, trial at 10.416 ns, and routed
     - not recorded
     - not recorded
     - not recorded
     - 2 tracks at the channel corner west of L1
     - not recorded
     - not recorded
     - :doc:`f_top_flow`
   * - f7
     - castlegar_bpe_top
     - global route, two variants, then routed
     - not recorded
     - not recorded
     - not recorded
     - 1 track at that corner (9 edges with empty rows)
     - not recorded
     - not recorded
     - :doc:`f_top_flow`
   * - f8
     - castlegar_bpe_top
     - routed three times, sign-off slack on the last
     - not recorded
     - not recorded
     - not recorded
     - varied by up to 17 edges
     - not recorded
     - not recorded
     - :doc:`f_top_flow`
   * - f9
     - castlegar_bpe_top
     - routed, sign-off slack
     - +0.347, flat +0.329, sign-off +0.242
     - 0
     - +0.512 / +0.129, flat ff +0.123, sign-off +0.135
     - 8 edges (9 tracks)
     - 0
     - not recorded
     - :doc:`f_top_flow`
   * - w1
     - column_module
     - routed, sign-off slack, main 837b9ef
     - +0.262, sign-off +0.290
     - 0
     - +0.614 / +0.127, sign-off +0.115
     - not recorded
     - not recorded
     - 219,064 (52% routed)
     - :doc:`w_integration`
   * - w1
     - castlegar_bpe_top
     - routed, sign-off slack, main 837b9ef
     - +0.561, sign-off +0.500
     - 0
     - +0.353 / +0.111, sign-off +0.105
     - 1 edge
     - 0
     - not recorded
     - :doc:`w_integration`
   * - w2
     - column_module
     - routed, partition flow merged
     - +0.387
     - 0
     - not recorded / +0.138
     - not recorded
     - not recorded
     - not recorded
     - :doc:`w_integration`
   * - w2
     - castlegar_bpe_top
     - routed, sign-off electrical failed (``port_buffers``, ``IO_pix_valid``)
     - +0.789, flat +0.373, flat shift +1.641
     - 0
     - +0.479 / +0.112
     - not recorded
     - not recorded
     - not recorded
     - :doc:`w_integration`
   * - w3
     - castlegar_bpe_top
     - routed, port buffers kept, sign-off electrical passed
     - flat +0.222, flat shift +2.116
     - 0
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`w_integration`
   * - w4
     - castlegar_bpe_top
     - placement, stopped at the spare check (``station1`` flop 25.4 um from
       its leaf)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`w_integration`
   * - w5
     - column_module
     - routed, spare flops held beside their leaves
     - +0.464
     - 0
     - not recorded / +0.122
     - not recorded
     - not recorded
     - not recorded
     - :doc:`w_integration`
   * - w5
     - castlegar_bpe_top
     - routed, spare flops held beside their leaves, top logic fixes merged
     - +0.324, flat +0.381, flat shift +2.439
     - 0
     - +0.475 / not recorded
     - 11 edges
     - not recorded
     - not recorded
     - :doc:`w_integration`
   * - w6
     - column_module
     - routed, top flow merged
     - +0.464
     - 0
     - +0.565 / +0.122
     - not recorded
     - not recorded
     - not recorded
     - :doc:`w_integration`
   * - w6
     - castlegar_bpe_top
     - routed, top flow merged, sign-off slack, electrical and clocks passed
     - +0.519, flat +0.464, flat shift +2.246, sign-off +0.476
     - 0
     - +0.507 / +0.136, flat +0.530 / +0.122, sign-off +0.099
     - 7 edges over the adjusted capacity, free tracks
     - 0
     - not recorded
     - :doc:`w_integration`
   * - a9
     - column_module
     - routed, rebalanced message unit (a1 to a8 in the record)
     - +0.540, sign-off +0.532
     - 0
     - not recorded / +0.125
     - not recorded
     - not recorded
     - placed 50.57% of 800.40 um
     - :doc:`a_message_rebalance`
   * - h1
     - castlegar_bpe_top
     - routed, main at 9ff9b52 rebuilt
     - +0.519
     - 0
     - +0.507 / +0.136
     - 5 edges at the end of the stage
     - 0
     - not recorded
     - :doc:`h_top_route`
   * - h6
     - castlegar_bpe_top
     - routed, south spine at 30% density (h2, h3, h5 rejected)
     - +0.546
     - 0
     - +0.488 / +0.130
     - 3 edges at the end of the stage
     - 0
     - not recorded
     - :doc:`h_top_route`
   * - w7
     - column_module
     - routed, message unit merged, widened to 815.12 um
     - +0.657, sign-off +0.671
     - 0
     - +0.603 / +0.135, sign-off +0.126
     - not recorded
     - not recorded
     - placed 49.85%
     - :doc:`w_integration`
   * - w7
     - castlegar_bpe_top
     - routed, sign-off slack and electrical passed
     - +0.641, flat +0.682, flat shift +1.680, sign-off +0.536
     - 0
     - +0.453 / +0.132, flat +0.453 / +0.132, sign-off +0.103
     - 8 edges over the adjusted capacity, free tracks
     - not recorded
     - not recorded
     - :doc:`w_integration`
   * - w8
     - castlegar_bpe_top
     - routed, south spine density merged (commit ``bc6fb06``, the closing run's)
     - +0.502, flat +0.561, flat shift +1.513
     - 0
     - +0.526 / +0.153, flat +0.526 / +0.143
     - 1 edge over the adjusted capacity, free tracks
     - not recorded
     - not recorded
     - :doc:`w_integration`
   * - r9
     - column_module
     - GDS, sign-off PASS, from a clean clone (``bc6fb06``), release run PASS
     - +0.671
     - 0
     - +0.582 / +0.126
     - 7 edges, free tracks
     - 0
     - 213,442 (49.85% placed)
     - :doc:`r9_closing_run`
   * - r9
     - castlegar_bpe_top
     - GDS, sign-off open on the locked workload goal (``234e479``)
     - +0.517, flat +0.561, flat shift +1.513
     - 0
     - +0.122 at ff, flat +0.526 / +0.143
     - 1 edge, free tracks
     - 0
     - 379,346 without macros
     - :doc:`r9_closing_run`
   * - r10
     - column_module
     - GDS, sign-off PASS, from a clean clone (``02b5c19``), release run PASS, layout equal to r9's
     - +0.671
     - 0
     - +0.582 / +0.126
     - 7 edges, free tracks
     - 0
     - 213,442 (49.85% placed)
     - :doc:`r10_closing_run`
   * - r10
     - castlegar_bpe_top
     - GDS, sign-off PASS, from a clean clone (``02b5c19``), release run PASS, layout equal to r9's
     - +0.517, flat +0.561, flat shift +1.513
     - 0
     - +0.122 at ff, flat +0.526 / +0.143
     - 1 edge, free tracks
     - 0
     - 379,346 without macros
     - :doc:`r10_closing_run`
   * - n3
     - castlegar_bpe_top
     - routed with ``clkbuf`` trees at the partition's leaf bounds; ``make
       clock-tree`` failed, latest pin 6.015 ns over 6.0 ns
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`n_clock_cells`
   * - n4
     - column_module
     - routed with ``clkbuf`` trees, sign-off timing and clocks only
     - +0.450, sign-off +0.446
     - 0
     - +0.578 / +0.135
     - 10 edges, free tracks
     - 0
     - 215,663
     - :doc:`n_clock_cells`
   * - n4
     - castlegar_bpe_top
     - routed with ``clkbuf`` trees, 32 sinks within 300 um a leaf
     - +0.531, sign-off +0.590, flat +0.542
     - 0
     - +0.539 / +0.119, flat +0.539 / +0.119
     - 10 edges, free tracks
     - 0
     - 369,572 without macros
     - :doc:`n_clock_cells`
   * - r11
     - column_module
     - GDS, sign-off PASS on its own bench, from a clean clone
       (``8304b16``), release run PASS, layout figures equal to n4's
     - +0.446
     - 0
     - +0.581 / +0.138
     - 10 edges, free tracks
     - 0
     - 215,663
     - :doc:`r11_closing_run`
   * - r11
     - castlegar_bpe_top
     - GDS, sign-off FAIL on the mutant draw alone (25 of 30) from a clean
       clone (``8304b16``), release run PASS (26 of 30)
     - +0.590, flat +0.542, flat shift +2.070
     - 0
     - +0.562 / +0.137, flat +0.539 / +0.119
     - 10 edges, free tracks
     - 0
     - 369,572 without macros
     - :doc:`r11_closing_run`
   * - r12
     - column_module
     - r11 repeated from a clean clone (``9d764d8``) on the third host:
       GDS, sign-off PASS, release run PASS, figures equal to r11's
     - +0.446
     - 0
     - +0.581 / +0.138
     - 10 edges, free tracks
     - 0
     - 215,663
     - :doc:`r12_repeat_run`
   * - r12
     - castlegar_bpe_top
     - r11 repeated: GDS, sign-off OPEN on the mutant draw alone (25 of
       30), release run FAIL on it, figures equal to r11's
     - +0.590, flat +0.542, flat shift +2.070
     - 0
     - +0.562 / +0.137, flat +0.539 / +0.119
     - 10 edges, free tracks
     - 0
     - 369,572 without macros
     - :doc:`r12_repeat_run`
   * - r13
     - column_module
     - release 1.6.1 from a clean clone (``6e16166``) on a fourth host:
       GDS, sign-off PASS with the draw at 30 of 30, release run PASS, layout equal to
       r12's
     - +0.446
     - 0
     - +0.581 / +0.138
     - 10 edges, free tracks
     - 0
     - 215,663
     - :doc:`r13_closing_run`
   * - r13
     - castlegar_bpe_top
     - release 1.6.1, the CTRL write mend laid out anew: GDS, sign-off PASS with
       the draw at 26 of 30, release
       run PASS
     - +0.564, flat +0.542, flat shift +3.174
     - 0
     - +0.529 / +0.142, flat +0.518 / +0.128
     - 3 edges, free tracks
     - 0
     - 371,235 without macros
     - :doc:`r13_closing_run`
   * - r14
     - column_module
     - release 1.6.2 from a clean clone (``cedd755``): sign-off PASS with the
       draw at 30 of 30, release run PASS, layout equal to r13's
     - +0.446
     - 0
     - +0.581 / +0.138
     - 10 edges, free tracks
     - 0
     - 215,663
     - :doc:`r14_closing_run`
   * - r14
     - castlegar_bpe_top
     - release 1.6.2, the TILE_MAX checks in the bench: sign-off PASS with
       the draw at 26 of 30, layout equal to r13's
     - +0.564, flat +0.542, flat shift +3.174
     - 0
     - +0.529 / +0.142, flat +0.518 / +0.128
     - 3 edges, free tracks
     - 0
     - 371,235 without macros
     - :doc:`r14_closing_run`

Other records:

* :doc:`synthesis`: both levels' synthesis and the cell counts of r1.
* :doc:`signoff_column_module` and :doc:`signoff_castlegar_bpe_top`: the
  whole sign-off runs before r1.
* :doc:`bench_mutants`: the bench changes that took the top's mutant score
  from 23 to 26 of 30.
* :doc:`bench_time`: the bench's twelve sign-off runs from 32.1 s to 29.6 s
  one after another, with the mutant score kept at 26 of 30.
* :doc:`ir_feed_points`: IR drop fed over every strap against the stated
  feed points.
* :doc:`eco_1_1`: release 1.1's ECO on the routed top, runs e1 to e3.
* :doc:`r2_closing_run`: the closing run of release 1.1.
* :doc:`r3_folded_run`: release 1.2's folded tree before any power measure.
* :doc:`power_1_2`: where the power went, the measures and what was
  dropped, with the trial builds p1 and p2.
* :doc:`r6_closing_run`: the closing run of release 1.2, with r4 and r5.
* :doc:`r7_closing_run`: the spare cells of release 1.3, with the trial
  builds s1 to s6, and its closing run.
* :doc:`eco_1_4`: release 1.4's metal-only change on the spares, builds
  m1 and m2, with the cause of the top's hold gap between the flow and
  sign-off.
* :doc:`r8_closing_run`: the closing run of release 1.4.
* :doc:`fold_1_4`: release 1.4's change folded into the sources, its
  synthesis equal to the patched synthesis.
* :doc:`spd1_resets_trace`: the ``resets`` run at 10.416 ns traced to the
  bench, with the run at 28 periods before and after the fix.
* :doc:`bench_two_periods`: the bench at 10.416 and 11.904 ns, the checks
  derived from both periods, the random start and the run times.
* :doc:`eco_stage_generic`: the ECO stage made generic after the fold of
  release 1.4, and run g1, which rebuilds release 1.4's changed DEF from
  release 1.3's routed top and ``eco_1_4.changes``.
* :doc:`trial_96mhz`: both levels of release 1.4's sources placed at
  10.416 ns (v1) and 11.904 ns (v2), with the failing paths by class and the
  power estimate at 96 MHz from the workload traced on the placed netlists.
* :doc:`g_column_flow`: the partition at 96 MHz, with its reset tree, its
  views' reset arcs, a wider outline and the flow against sign-off, runs g2
  to g8.
* :doc:`k_spares`: the spare clusters anchored on free-running leaves
  within the ECO stage's 22 um, runs k1 to k9.
* :doc:`b_top_logic`: the top's frame count, cost scale and slot test
  fixed at their logic depth, runs b1 to b8.
* :doc:`f_top_flow`: the top's flow at 96 MHz (SRAM capture band, scan port
  chains, reset trees, repair margins), runs f1 to f9.
* :doc:`w_integration`: main built at each merge of release 1.5, runs w1 to
  w6.
* :doc:`r9_closing_run`: the closing run of release 1.5, its top run at
  ``234e479`` with the workload goal open, the release runs and the mutant
  draws of seeds 1 to 5.
* :doc:`a_message_rebalance`: the message stages rebalanced at T = 9 and
  the registered read selects, runs a1 to a9.
* :doc:`h_top_route`: the top's global route at 96 MHz, runs h1 to h6,
  with the cost unit kept out of the south spine and the 3 edges that stay
  over west of L1.
* :doc:`w_clock_arrival`: the latest ``core_clk`` pin of builds w1, w2,
  w6, w7 and w8 traced to its branch, and the cell families that moved it,
  with two probes on w6.
* :doc:`r10_closing_run`: the closing run of release 1.5.1, with both
  levels signed off under the renamed workload goal and the release runs.
* :doc:`partition_bench`: the partition's own testbench, runs q1 to q10,
  with its coverage, draws, gate-level runs and power.
* :doc:`bench_1_6_top`: the top testbench's new checks of release 1.6,
  runs d1 to d16, with the probes, the core-cycle budget and the times.
* :doc:`n_clock_cells`: clock trees of named ``clkbuf`` cells, runs n1 to
  n5, against r10's trees, with the trim's error on bad inputs.
* :doc:`r11_closing_run`: the closing run of release 1.6, with the release
  runs and CI.
* :doc:`r12_repeat_run`: r11 repeated on a third host, with its release
  runs, the top's mutant item tried again, and CI.
* :doc:`r13_closing_run`: the closing run of release 1.6.1, with the CTRL
  write mend laid out anew, the release runs and the delay of the mend's
  asynchronous path.
* :doc:`r14_closing_run`: the closing run of release 1.6.2, whose bench
  reads TILE_LAST and TILE_MAX during ``workload`` and bounds TILE_MAX in
  ``backpressure``, with the release runs and CI.
* ``signoff.csv``: the sign-off figures recorded by r14.
