r7: spare cells and the closing run of release 1.3
==================================================

Release 1.3 adds spare cells to both levels for later metal-only changes
and changes no function. The partition holds 68 spares (705.7 um2) in four
clusters and the top 352 (3,766.1 um2) in the APB group and 16 general
clusters (``doc/floorplan.rst``, Spare cells). Run r7 is the closing run.
We cloned commit ``2a1ddd2`` into an empty folder, linked an empty
``build/`` to it, and ran::

    make signoff SIGNOFF_FLAGS=--record

with the default eight threads for the flow and for sign-off. It took
2,560 s of wall time and no step failed:

::

    spares 68 cells, 8 flops, 705.7 um2 in 4 clusters
    PASS spares in build/column_module/orfs/results/sky130hd/column_module/base/6_final.odb
    spares 352 cells, 44 flops, 3766.1 um2 in 17 clusters
    PASS spares in build/castlegar_bpe_top/orfs/results/sky130hd/castlegar_bpe_top/base/6_final.odb
    PASS 163 signal pins at release 1.1's shapes
    SIGNOFF PASS column_module: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS castlegar_bpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff: every level and every check passed

``runs/signoff.csv`` and ``doc/bus_table.rst`` are the files that r7 wrote.
The pictures in ``runs/`` and the generated spare tables
(``doc/spares_column_module.rst``, ``doc/spares_castlegar_bpe_top.rst``)
were drawn from a build of the same commit in the working folder, whose
routed DEFs and SPEFs equal r7's by hash.

Trial builds
------------

Each trial build ran the flow from placement on the working tree, with the
project checks that the change touched.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - what it showed
   * - s1
     - spares at both levels, tie padding in the partition's detailed
       placement
     - Any padding changed how the whole partition legalized, and an
       east-edge port register landed 31.5 um from its pin (limit 30). The
       port cells are now legalized and held first. The hand-off budget
       check stopped with a domain error, since a spare flop's tied clock
       has an infinite arrival. The partition's first global route ran 281
       gcell edges over the adjusted capacity (41 in r6). The sign-off
       layout checks of the partition passed (24 checks).
   * - s2
     - four free sites after each partition spare instead of two
     - Partition global route 36 edges first and 20 last. Trial builds at
       global route alone gave 40 and 14 without spares, 49 and 25 with
       spares and no padding, 303 and 52 with the clusters in two wide
       rows. The top's latest ``core_clk`` pin came to 6.040 ns (late
       arrival at ss), over the 6.0 ns limit, on branches that cross a
       partition or run the length of the front-end channel.
   * - s3
     - late branches trimmed after the tree
     - The estimate after the tree showed a spread of 0.08 ns and nothing
       to trim. 6.018 ns.
   * - s4
     - trim on the global routes, ``buf_1`` and ``buf_2`` only
     - The latest flop's path stopped at its clock gate, and nothing was
       upsized. 6.040 ns.
   * - s5
     - trim through clock gates, one size step, 0.2 ns reserve
     - 2 buffers upsized, 5.877 ns and 0.385 ns of skew.
   * - s6
     - reserve 0.15 ns
     - 4 buffers upsized, 5.869 ns and 0.420 ns of skew. Sign-off layout
       checks of the top passed (14 checks run).

Figures
-------

r6 is the closing run of release 1.2. Setup and hold are sign-off's, at
ss_100C_1v60 and ff_n40C_1v95 in ``func``; flat timing, clock insertion and
skew are ``make flat-timing`` and ``make clock-tree``; global-route overflow
is the last global route of the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - r6, ``column_module``
     - r7, ``column_module``
     - r6, ``castlegar_bpe_top``
     - r7, ``castlegar_bpe_top``
   * - synthesized cells
     - 13,157
     - 13,157
     - 16,222
     - 16,218
   * - placed cells (sign-off)
     - 15,565
     - 15,764
     - 27,968
     - 28,273
   * - spares, cells and area
     - none
     - 68, 705.7 um2
     - none
     - 352, 3,766.1 um2
   * - cell area (sign-off)
     - 210,642 um2
     - 211,141 um2
     - 357,293 um2
     - 360,487 um2
   * - utilization
     - 49.7% placed, 52.0% routed
     - 49.87% placed, 52.11% routed
     - 66.7% with macros
     - 66.8% with macros
   * - setup at ss (ns)
     - +0.738
     - +0.719
     - +1.208
     - +1.039
   * - hold at ss / ff (ns)
     - +0.524 / +0.117
     - +0.541 / +0.129
     - +0.443 / +0.132
     - +0.405 / +0.027
   * - flat timing, setup func / shift, hold ss / ff (ns)
     -
     -
     - +0.685 / +2.216, +0.489 / +0.118
     - +0.922 / +1.819, +0.505 / +0.101
   * - ``core_clk`` insertion at ss, midway and late (ns)
     -
     -
     - 5.506, 5.782
     - 5.589, 5.869
   * - ``core_clk`` skew over both levels, ss / ff (ns)
     -
     -
     - 0.504 / 0.250
     - 0.420 / 0.177
   * - global route, edges over the adjusted capacity
     - 27, free tracks
     - 20, free tracks
     - 3, free tracks
     - 44, free tracks
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - power on the workload (mW)
     - 7.310
     - 7.274
     - 78.49
     - 78.22
   * - IR drop, worst rail
     - 0.0065%
     - 0.0059%
     - 0.21%, 0.217% summed
     - 0.21%, 0.214% summed
   * - bench, twelve runs (s)
     - not recorded
     - 34.3
     - 34.1
     - 38.1
   * - mutants, all / control logic
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20

The top synthesizes against the partition's slow timing view, so the new
partition layout took the top's netlist from 16,222 to 16,218 cells and
moved its placement. The top's global route then ended with 44 gcell edges
one track over the adjusted capacity, against 3 in r6, all with free tracks
and none within 100 um of a spare cluster. They lie in the front-end
channel between x 2,025 and 2,460 um, at the pixel write and line buffer
registers, the area that held the overflow of run t4. Detailed routing
ended with 0 violations at both levels.

The top's hold at ff fell from +0.132 to +0.027 ns in sign-off. The
worst path is the scan link from ``O_data[0]`` to ``O_valid`` of
``U2_col_depth_merge_block``, which launches from a gated leaf and captures
on a free-running one. The flow's own timing gives it +0.101 ns, so
sign-off's extraction costs it 0.07 ns. It was +0.019 ns in s2, before the
clock trim. Scan shift passed through all ten chains (8 x 2,254, 5,831
and 276 flops), the four-state check passed on RTL and netlist, and
``IO_apb_irq`` keeps +15.31 ns of setup and +1.49 ns of hold at ss in
``func`` against its 20 ns budget (hand-off netlist, SPEF and resolved
SDC).

Spare counts
------------

``scripts/spare_check.tcl`` found every spare present, unresized, placed
and tied at each stage of r7:

.. list-table::
   :header-rows: 1

   * - level
     - placement
     - clock tree
     - routed
     - farthest from its region
   * - ``column_module``
     - 68
     - 68
     - 68
     - 17.9 um (``msg``)
   * - ``castlegar_bpe_top``
     - 352
     - 352
     - 352
     - 15.1 um from an APB register (``apb``), 35.9 um (``wrap0``)

``make spare-pictures`` draws each level's placed spares with the macros
alone (``runs/column_module_spares.png``,
``runs/castlegar_bpe_top_spares.png``).

.. image:: castlegar_bpe_top_spares.png
   :width: 700
   :alt: the top's spare clusters among its SRAMs and partitions

Every partition cluster has a free-running ``core_clk`` leaf within 10 um.
At the top ``wrap0`` has no leaf within 100 um (the nearest is 181.4 um
away), and the nearest free-running ``core_clk`` leaf lies 266.2, 132.7 and
163.9 um from ``census2``, ``depth0`` and ``depth1``, which have gated
leaves only within reach.

Release runs
------------

We then ran ``signoff run --release`` on the build of r7, one level after
the other, with nothing else running:

::

    SIGNOFF PASS column_module: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS castlegar_bpe_top: 31 passed; not applicable: frozen, rebuilt, faults

They took 1,058 and 1,265 s. The ``record`` check compared each with the
figures that r7 had recorded, and the bench's twelve runs took 35.4 and
37.3 s.

Not checked
-----------

* The APB group was worked against release 1.1's interrupt on paper only
  (integration notes, Metal-only changes). No metal-only change was made
  on the spares, so no ECO route over them has been run.
* The spare flops are unclocked, so no timing, power or simulation covers
  them. Sign-off's equivalence compares them with nothing.
