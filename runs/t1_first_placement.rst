t1, t2: first top-level placements
==================================

The top was placed with the partition's placed abstract. The runs that
decided the floorplan:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - trial route overflow
   * - free placement
     - none
     - +0.56
     - 495 tracks, 1.0% of the die
   * - cost unit and wrap file held in place
     - regions for both
     - -2.93
     - 21% of the die, failed
   * - wrap file only
     - region in the west strip
     - +0.76
     - 24 edges
   * - region released before legalization
     - as above
     - +0.98
     - 58 edges, 12 slew misses
   * - t1
     - scan ports constrained in ``func``
     - 0.000
     - 165 edges
   * - t2
     - depth ready registered, recut partition
     - +1.001
     - 0.2% of the die above 100%

Holding the cost unit in the front-end channel crowded it against the SRAM
pins, so it is left free, and it settles in the gap west of L1 and R1. In t1
the worst path ran from ``IO_depth_ready`` through the depth FIFO's pointers
into the frame counter, about 6 ns of logic after the 4.8 ns budget. A skid
register now takes the FIFO output, so the ready input only selects the two
output registers (t2).

In t2 the worst congestion is in the north spine, at 104% of what the router
can fill over 0.2% of the die. The die is 3584.96 x 1792.48 um, twice as
wide as tall, and the early sign-off passes its constraint and tap checks.

Not run: scan stitching of the top chains, clock tree, routing.
