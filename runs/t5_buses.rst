t5: long-bus plan and the top's global-route overflow
=====================================================

We rebuilt the top in ``build/h_bus`` from synthesis, first at commit
4f21b10 (SRAM port-1 clocks tied low) as a baseline, then through a series
of trials judged at global route, and last from the committed flow with
``make BUILD=build/h_bus top-final``, ``flat-timing`` and ``bus-table``.
Run t5 is that last build, at 681188e and again at 2ec770f, and a build
from synthesis in an empty folder at f7aaf87 gave the same figures and
the same parasitics.

Cause
-----

Run t4 ended its global route with 196 gcell edges 207 tracks over the
adjusted capacity. The baseline gave 147 edges after the first route and
146 (150 tracks) at the end of the stage, so tying clk1 low did not change
it. Rebuilding run t3's commit with the present tools gave 142 edges, in the
same place, so the rise from the 6 edges recorded for t3 did not come from
a change between the two runs.

The congestion report puts the overflow in the front-end channel where it
meets L1 and R1. From t4's report:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:13 usage:17 congestion:4
       bbox = (2021.7000, 1380.0000) - (2028.6000, 1386.9000) on Layer -
   [INFO GRT-9011] Tightest area (2028.6, 1269.6) (2056.2, 1297.2) um: 110% of what detailed routing can fill; 0.4% of the die is above 100%.

Summed by band with the present ``spines.tcl``, t4's report gives 172
tracks over on 130 edges in the front-end channel, 8 on 8 in the north
spine and none in the south spine. Of the baseline's 154 tracks over
capacity after the first route, 151 lay at x 2,000 to 2,200 um and y 1,263
to 1,385 um. The nets there are the
line buffer's read, copy and write data (``O_read_*``, ``S_copy_*``,
``S_write_*``) and their repair buffers. The placer had packed the SRAM
data registers and read multiplexers of all three banks at 50 to 60%
density right at the channel's meeting with L1 and R1, where the port-0
data of L1, R1, L2 and R2 also passes. ``spines.tcl`` reported all of it
as "other", since it summed the spines alone.

Fix
---

Each idea was judged on the global route of a full build (about two
minutes here). The overflow moved as each hot spot cleared:

.. list-table::
   :header-rows: 1

   * - change
     - edges over, first route / end of stage
     - where the rest lay
   * - baseline (4f21b10)
     - 147 / 146
     - front-end channel at L1 and R1
   * - channel beside the SRAMs held to 30% density
     - 27 / 81
     - north spine at the stations, west strip
   * - twelve stations placed across from their pins
     - 12 / 25
     - north spine bottom rows, west strip
   * - north spine over the partitions held to 30%
     - 51 / 59
     - south-west corner, under the wrap register file
   * - wrap file from column 0's link pins up, not the whole strip
     - 6 / 7
     - north spine bottom rows
   * - wrap file box held to 30%
     - 7 / 2
     - wrap file bottom edge, station rows
   * - buses held to their planned layers
     - 0 / 0
     - none, but one antenna violation at R0 ``addr0[8]``
   * - SRAM launch registers west of their SRAM
     - 10 / 6
     - wrap file bottom edge
   * - gates that only load the wrap file join its group
     - 0 / 1
     - channel corner at L1
   * - whole channel at 30%, depth FIFO in the east strip, only runs over
       100 um held
     - 0 / 1
     - one clock net in the bottom rows of the north spine
   * - stations three rows from the partition edge
     - 0 / 0
     - none

Two readings shaped the fixes. First, the wrap file's multiplexers carry no
module name after synthesis, so they were not in its region, and the
placer kept them out of the region's box. They piled up under its bottom
edge, where every word's bit crossed. With 80 um deep station regions and
the multiplexers outside, one trial went from 6 to 177 edges. Second, R0's
address registers had been drawn to the line buffer's logic east of R0,
and their nets crossed the macro on met5 and broke the via4 antenna ratio.

Two changes did not help and were taken out: a longer last incremental
route (the router keeps its three passes) and a full route of the repaired
netlist at the end of the stage (the same count as the first route).

In an early trial, holding all four northern buses to met3 and met4 left
832 edges over after the first route, so the plan gives met3 to the wrap
alone, as derived in the floorplan notes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - t4
     - t5
   * - global route over capacity, end of stage
     - 196 edges, 207 tracks
     - 0 edges
   * - setup at ss, func / shift (ns)
     - +1.72 / not rerun
     - +1.015 / +1.424
   * - hold at ss / ff (ns)
     - +0.33 / +0.10
     - +0.351 / +0.014
   * - flat setup at ss, func (ns)
     - +0.937
     - +1.015
   * - flat hold at ss / ff (ns)
     - +0.331 / +0.096
     - +0.249 / +0.002
   * - insertion at ss, skew over both levels (ns)
     - 4.71, 0.555
     - 4.32, 0.285
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - wrap layers
     - met1 55%, met3 28%, met2 11%, met4 6%
     - met3 84%, met4 15%
   * - load layers
     - met1 47%, met3 33%, met2 16%, met4 3%
     - met1 73%, met2 27%
   * - bottom-row message layers
     - met1 48%, met3 31%, met2 19%, met4 2%
     - met1 81%, met2 18%
   * - depth layers
     - met1 46%, met3 41%, met2 9%, met4 2%
     - met3 79%, met4 17%, met1 3%
   * - design area with macros
     - not recounted
     - 4,396,135 um2 (67%)

The t5 layer shares are over the runs from the plan's drivers to the next
register. t4's are over the nets at the partition pins, which were the long
runs while the stations sat near the middle of the die. Both come from
``doc/bus_table.rst`` of their run.

From t5's logs:

.. code-block:: text

   [INFO GRT-9011] Tightest area (897.0, 1228.2) (924.6, 1255.8) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   FIGURE func slow setup 1.015 ns, TNS 0.000 ns, hold 0.351 ns, hold TNS 0.000 ns
   FIGURE func fast setup 4.475 ns, TNS 0.000 ns, hold 0.014 ns, hold TNS 0.000 ns

Open and unchecked
------------------

* The worst hold at ff is thin: +0.014 ns on the top's own timing and
  +0.002 ns in the flat run, from ``IO_scan_in[8]`` to the first flop of
  chain 8 (``U_stat_perf_module.O_frames[6]``), whose clock arrives 0.18 ns
  after the port's reference. Repair holds 0.15 ns on estimated wires, and
  the routed clock took it back. No hold repair runs after routing. A
  second hold repair on the global routes, with the constraints read again,
  left the path at +0.013 ns and was taken out.
* Sign-off was not run on this layout, since its configuration reads the
  main build.
* Repeaters follow repair, not the plan: 14 in series on a typical wrap
  bit against 10 planned.
* The bus table names the commit of the top's final views. The partition's
  views carry no such stamp.
* The trial route at placement (``make top-congestion``) still leaves 23
  edges, because it routes before the clock tree and the repairs.
* The global route answers strongly to placement: a single change of region
  depth once moved it from 6 to 177 edges.
