h1 to h6: the top's global route
================================

The top's global route at 10.416 ns ended with gcell edges over the
router's adjusted capacity in every run of the main line. We traced the
edges of the rebuilt main line to the nets and cells under them, tried four
changes in the top's layout scripts and settings, and kept one. The RTL,
the constraints, the partition and the limits are unchanged.

Every run used ``FLOW_THREADS=6`` or 3 on the routed partition of the main
line (setup +0.464 ns at ss, hold +0.122 ns at ff). Figures are the flow's
own timing.

Runs
----

* h1: commit 9ff9b52 as it stands, ``make top-final``. It was built a
  second time in a copy of the worktree with its own build folder for
  ``make flat-timing clock-tree``, with the same top figures.
* h2: the cost unit held in a placement region north of the north spine.
* h3: the load stations in the first 40.8 um of the north spine and the
  merge stations from there to 80 um, instead of both sharing 8.16 to 80 um.
* h4: the south spine held to 30% cell density during global placement.
* h5: met5 given its whole global-route capacity (adjustment 0.0 instead
  of the platform's 0.2).
* h6: h4 with the comment reworded, ``make top-final``, ``flat-timing``,
  ``clock-tree`` and ``top-check``. It ran from the working tree just
  before commit 9b15cb9, whose ``flow/top/macro_place.tcl`` is the one it
  used. Its figures equal h4's.

h2 to h5 ran from uncommitted changes, h3 and h5 in the copy of the
worktree, and each was judged on ``make top-final``.

Cause
-----

In h1 the route ends 5 edges over, each by one track, and every one has
free tracks on another layer. At the first route 6 of its 7 edges were over
on met3 and one on met4. Four of the last 5 lie in the first two gcell rows
of the north spine (y 655.5 to 676.2 um) and one in the front-end channel
beside L1::

    capacity:15 usage:15 congestion:1  (1807.8000, 662.4000) - (1814.7000, 669.3000)
    capacity:19 usage:19 congestion:1  (2539.2000, 662.4000) - (2546.1000, 669.3000)
    capacity:15 usage:16 congestion:1  (2021.7000, 1380.0000) - (2028.6000, 1386.9000)

The nets on the spine edges are repair's repeater chains between the merge
and load stations, which sit at the bottom of their regions beside the
partition pins, and the wrap, held to met3 and met4 (16 of the 28 nets on
met3 there). Each of the four edges lies at or beside a met4 strap, whose
vias to the rails block met3 tracks in every other row. At x 1,807.8 um,
above the channel between columns 1 and 2, four more nets come up the
channel from the south spine.

Those nets belong to the cost unit. After global placement about 250 of
its cells (``A_history`` registers and their multiplexers) lay in the south
spine at x 1,500 to 2,100 um, under columns 1 and 2, which the floorplan
gives to the depth chain. The north spine and the front-end channel were
held to 30% during global placement and the south spine was not, so the
unit spilled through the channel into it.

Fix
---

``flow/top/macro_place.tcl`` holds the south spine over the partitions to
30% during global placement, as it does the north spine, and the limit is
dropped after global placement with the others. The fix changes placement
alone, and the router's layer adjustments are those of h1. In h6 six cells
of the cost unit stay in the south spine, both spines end clear, and ``make
top-check`` passes.

Three edges stay, in the channel just west of L1's south-west corner
(x 2,021.7 to 2,028.6 um, y 1,338.6 to 1,386.9 um)::

    capacity:18 usage:19 congestion:1  (2021.7000, 1338.6000) - (2028.6000, 1345.5000)
    capacity:16 usage:17 congestion:1  (2021.7000, 1359.3000) - (2028.6000, 1366.2000)
    capacity:15 usage:16 congestion:1  (2021.7000, 1380.0000) - (2028.6000, 1386.9000)

Repair's chains of the line buffer's read data and of the pixel module's
write data run along the channel's top rows there, into read multiplexers
(``O_read_left_data``, ``S_copy_left_data``) in the rows west of L1. In a
200 um square around the corner, 270 of its cells are repair's repeaters.
The first route of h6 has 5 edges there against 1 in h1. The cost unit's
cells that left the south spine went north (96 in the channel against 67),
so the corner may have gained from the fix as well as kept its own cause.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (ns unless marked)
     - h1
     - h6
   * - global route, edges over at the first route
     - 7 (south 1, north 5, channel 1)
     - 5 (channel 5)
   * - global route, edges over at the end of the stage
     - 5, 5 tracks (north 4, channel 1)
     - 3, 3 tracks (channel 3)
   * - top setup ss ``func`` / ``shift``
     - +0.519 / +2.246
     - +0.546 / +2.167
   * - top hold ss / ff
     - +0.507 / +0.136
     - +0.488 / +0.130
   * - flat ``func`` setup, hold ss / ff
     - +0.464, +0.530 / +0.122
     - +0.464, +0.488 / +0.122
   * - ``core_clk`` flat at ss: min, max, late, skew
     - 4.947, 5.304, 5.570, 0.357
     - 3.804, 4.227, 4.439, 0.423
   * - clock trim on the global routes
     - 21 buffers upsized, latest top flop 5.994 against 5.862
     - 6 buffers, 4.730 against 4.731
   * - detailed route violations
     - 0
     - 0

The flat worst setup and fast hold are inside the partitions in both runs.
The top's own hold at ff is 6 ps lower and its ``shift`` setup 79 ps lower,
both with wide margins. The whole tree is about 1.1 ns earlier, and the
median top flop on the global routes moves from 5.712 to 4.581 ns. We did
not trace which sinks set the depth of h1's tree.

Attempts that did not help
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges over at the end
     - top setup ss
   * - h2
     - cost unit in a region north of the north spine
     - route stopped
     - not reached
   * - h3
     - load and merge stations in separate bands
     - 13, all in the north spine, y 655.5 to 745.2 um
     - +0.381
   * - h5
     - met5 adjustment 0.0
     - 7
     - +0.478

* h2: the region took 2,469 named cells and 5,178 gates that drive only
  them. Global placement then put about 6,400 cells into the south spine,
  against 2,377 in h1, the wire grew from 3.51 m to 6.40 m, and the global
  route stopped with tens of thousands of edges over capacity.
* h3: the two bands spread the chains over more rows and more edges
  overflowed.
* h5 moves the yardstick. It was tried on the idea that the reserve of 20%
  rounds met5's two tracks in a gcell down to one, but met5's capacity rose
  from 108,650 to 144,690, a third and not double, so the reserve was not
  lost to rounding. It did not lower the count and was dropped.

Not checked
-----------

* The target of no gcell edge over capacity is not met: h6 ends 3 edges
  over, each with free tracks on another layer. Having tried four changes,
  we stopped. A density limit on the rows west of L1 and the channel's top
  rows around its south-west corner, or a region for the line buffer's read
  multiplexers, would be the next attempt. Neither was run.
* A global route that differs by a few edges from run to run under small
  changes elsewhere, as seen in run f8, was not measured here. h4 and h6
  gave equal figures.
* Sign-off's slack check, the bench, the scan-shift simulation, the
  equivalence check, the trial congestion map (``make top-congestion``)
  and power, on h6.
* The runs table in ``runs/README.rst``.

Commands
--------

::

    make top-final FLOW_THREADS=6
    make flat-timing clock-tree top-check FLOW_THREADS=6

h2 to h5 ran ``make top-final`` with ``FLOW_THREADS=3``, two at a time.
On this machine ``make top-final`` took about 2 minutes and flat timing
with the clock tree 30 s.
