Floorplan
=========

Top level
---------

``castlegar_bpe_top`` holds the four copies of ``column_module``, the eight
SRAMs and about 15,600 cells of its own logic. Pixels enter on the west
edge and flow through the line buffers and the cost unit, the north spine
carries costs and control to the columns, messages pass between neighbours
across the channels, and depth leaves on the east edge. The top routes on
met1 to met5.

Die
~~~

We stack the die from south to north and take its width as twice its height.
Every size below follows from the SRAM outline and the partition's measured
outline (815.12 by 541.28 um from release 1.5, 800.40 by 541.28 um
before, see the partition section), and
``flow/top/outline.tcl`` derives them from the two LEF files.

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - core margin
     - 10.88
     - no rows, ports on met3
   * - south spine
     - 100.64
     - depth bus and merge stations, depth FIFO
   * - partitions
     - 541.28
     - west strip, columns 0 to 3, east strip
   * - north spine
     - 194.16
     - load bus, control stations, bottom-row messages, wrap
   * - second SRAM row (MX)
     - 416.54
     - M1, R0, R1, R2
   * - front-end channel
     - 121.66
     - pixel input, line buffer, sequencer, APB, SRAM registers
   * - north SRAM row (R0)
     - 416.54
     - M0, L0, L1, L2
   * - north margin
     - 20.70
     - port-1 ties of the north row
   * - core margin
     - 10.88
     -

The core is 1,811.52 um tall, so the die is 3,666.56 by 1,833.28 um. The
south spine and the channel are the plan's 100 and 120 um, rounded up to
whole rows and to the SRAM alignment below. The north spine is 190 um
before rounding, not the plan's 150 um. At 150 um the global route of the
full layout ran 441 tracks over the router's adjusted capacity on 351 gcell
edges of the north spine, and at 190 um it runs 5 tracks over on 5 edges.
Across the partition band the core holds 4 x 815.12 um of partitions and
three channels of 29.90 um (65 sites), which leaves a west and an east strip
of 147.66 um each (177.10 um with release 1.4's 800.40 um partition).

The top's own cells take 364,000 um2 after placement, 15.4% of its rows.
The die is set by the SRAM rows and the partitions, not by this logic.

SRAM rows
~~~~~~~~~

Each row holds four SRAMs at the same x positions (228.16, 1,129.30,
2,030.44 and 2,931.58 um), so L and R SRAMs of one slot range face each
other across the front-end channel, and M1 lies above the west end of the
north spine where the bottom-row messages arrive. The north row is in R0
with port 0 facing south, and the second row is mirrored (MX) with port 0
facing north, so both ports face the channel.

* Port 0 has clk0, csb0, web0 and addr0[8:2] on the west edge, 40 to 185 um
  from the port-0 corner. Every SRAM therefore has 218.04 um of clear space
  on its west side, and rows begin 15 um from each macro edge, which leaves
  188 um of rows (203 um at M0 and M1) for the launch registers and the
  clock buffers.
* The east margin of 41.40 um behind L2 and R2, the next SRAM's west rows and
  the north margin hold the ties of port 1 (csb1 high, clk1 and addr1 low).
* Every SRAM's top edge is 0.8 um above a multiple of 6.9 um (1,801.70 and
  1,263.50 um), an offset at which rows of these SRAMs have routed on this
  kit where others overflowed.
* Macros are placed by name pattern and fixed on the 5 nm grid.

Channels and spines
~~~~~~~~~~~~~~~~~~~

Hard placement blockages cover the three channels between partitions, and
rows stop 15 um from every macro side, so a channel has neither rows nor
taps. The links cross each channel straight on met3 in one cycle.

We sized the spines from the nets that cross each cut between partitions
in the placed design of run t3 (``make top-congestion``). A net whose pins
lie on both sides of a cut and between the south edge and the second SRAM
row crosses that cut in a spine, and the links between neighbours are left
out because they cross in the channel.

.. list-table::
   :header-rows: 1

   * - cut
     - south spine nets
     - north spine nets
   * - column 0 to 1
     - 39
     - 254
   * - column 1 to 2
     - 45
     - 286
   * - column 2 to 3
     - 84
     - 212

The partitions' link pins lie in the upper half of their edges, so the
column wrap runs through the north spine, together with the load bus, the
perf strobes and the bottom-row messages. The depth chain has the south
spine to itself.

Four areas are held to 30% cell density during global placement, about
half the top's target of 0.55:

* the front-end channel between the SRAM rows, over the whole core width,
  because between an L and an R SRAM it carries the port-0 data of its own
  pair and of the pairs east of it;
* the north spine over the partitions, which is for the long buses, their
  stations and repeaters, so that the cost unit and the line buffer stay
  north of it;
* the south spine over the partitions, which is for the depth chain. Without
  the limit about 250 of the cost unit's cells went down the channel between
  columns 1 and 2 into it (run h1), and their nets came back up the
  channel into the first rows of the north spine;
* the wrap register file's box in the west strip (see below).

The limits are partial placement blockages, created with the floorplan and
dropped with the regions after global placement, because detailed placement
refuses the fixed taps under them.

Long buses
~~~~~~~~~~

Each long bus gets a layer pair, a share of its spine's tracks, a repeater
distance and its stations. The plan is ``flow/top/bus_plan.tcl``, which the
flow reads before the first global route and the bus table reads for its
planned columns.

.. list-table::
   :header-rows: 1

   * - bus
     - bits across a cut
     - spine
     - layers
     - longest run between registers (um)
     - repeaters on that run
     - stations
   * - column wrap
     - 68
     - north
     - met3, met4
     - 3,600
     - 10
     - none, one cycle from column 3 to the wrap register file
   * - load and control in
     - 80
     - north
     - met1, met2
     - 1,900, root to the station of column 0 or 3
     - 4
     - root register, one station per column
   * - perf strobes
     - 2 per column
     - north
     - met1, met2
     - 2,000
     - 5
     - one strobe station
   * - bottom-row messages
     - 67
     - north
     - met1, met2
     - 830 per hop
     - 2 per hop
     - merge station per column
   * - depth
     - 35
     - south
     - met3, met4
     - 830 per hop
     - 2 per hop
     - merge station per column
   * - links
     - 68 each way
     - channel
     - met3
     - 30
     - 0
     - none

The track budget follows from the spine heights and the router's 20%
reserve on every layer:

.. list-table::
   :header-rows: 1

   * - spine
     - height (um)
     - met1 tracks, after reserve
     - met3 tracks, after reserve
     - planned use
   * - north
     - 194.16
     - 571, 457
     - 285, 228
     - met3: wrap 68 (30%); met1: load and control 80, strobes 8,
       bottom-row chain 67, 155 in all (34%)
   * - south
     - 100.64
     - 296, 237
     - 148, 118
     - met3: depth chain 35 (30%)

All four northern buses on met3 would take 223 of its 228 tracks, so one
of them gets met3 and the others met1. The wrap gets met3 because it is the
only bus that crosses the whole die in one cycle with no station, and the
load, strobes and bottom-row chain hop between stations that sit right
above the partition pins. met1 keeps two thirds of its tracks for the
stations' own wiring and the pin drops. met5 carries the top's straps every
13.6 um and is left to the router.

The repeater distance comes from the slew limit at ss_100C_1v60. A run of
length L on one layer, driven by a repeater and ending on the next one's
input, reaches the far end with the driver's Liberty output transition at
the load c L + Cin plus 2.2 r L (c L / 2 + Cin) from the wire itself. r and
c are the platform's values (``setRC.tcl``):

.. list-table::
   :header-rows: 1

   * - layer
     - r (ohm/um)
     - c (fF/um)
     - inv_4 at 0.375 ns (um)
     - buf_8 at 0.375 ns (um)
     - buf_8 at 0.75 ns (um)
   * - met1
     - 0.893
     - 0.172
     - 380
     - 620
     - 1,140
   * - met3
     - 0.157
     - 0.215
     - 340
     - 620
     - 1,260
   * - met4
     - 0.157
     - 0.148
     - 490
     - 880
     - 1,770

We plan at 0.375 ns, half the 0.75 ns limit, because repair works to that
figure (``SLEW_MARGIN``) and antenna diodes load the nets afterwards. Repair
builds long runs from inv_4 and inv_6 pairs, so the plan counts inv_4
stages: one every 340 um on met3 and 380 um on met1. Note that at these
distances the driver's resistance sets the slew, and met3's higher
capacitance per micron costs as much as met1's higher resistance. The layer
choice therefore follows the track budget. It still saves wire delay on the
wrap, where the Elmore delay of a 340 um stage is 2 ps on met3 against 9 ps
on met1.

Before the first global route, ``flow/top/bus_layers.tcl`` finds each
planned bus from its drivers (partition pins or registers) through its
repeaters and holds to its layers every net at a partition pin and every
other net whose cells span 100 um or more, so that a station's own short
nets keep every layer for their pins.
Buffers that repair adds later take the layers over. The router may leave
the pair to reach a pin. The links and the wrap copy are not held: the
links run between facing met3 pins, and the wrap copy stays in the west
strip.

What the router reached in the closing run r1 (``doc/bus_table.rst``):

* wrap: met3 84%, met4 15%, against met1 55% before the plan;
* load and control: met1 73%, met2 27%;
* bottom-row chain: met1 82%, met2 18%;
* depth: met3 79%, met4 17%, the rest in the drops to the partition pins.

Repeaters are left to repair, which places more than the plan on the wrap
and the load bus. In r1 there are 14 in series on a typical wrap bit (at
most 17) against 10 planned, and 8 on a typical run of the load bus (at
most 12) against 4.
Repair sizes these runs for delay and for the fan-out to four stations as
well as for slew, so we did not hold the repeaters to the plan.

Scan port nets
~~~~~~~~~~~~~~

Scan chains 0 to 7 run between the west-edge pins and the partitions' north
pins, 2.0 to 3.7 mm of path. Once its 5.4 ns budget is taken, a scan
input leaves the top's half about 2.5 ns in run f9, because the budget
counts from the mean arrival of the top's flops while the partition's clock
pin is delivered early by the partition's own tree. These nets are not buses
between stations, so they stand in a plan of their own in
``flow/top/bus_plan.tcl`` (``port_plan``), which the bus table does not
read.

After global placement ``flow/top/port_repeaters.tcl`` takes out whatever
synthesis and the placer put on each net and builds a chain along a fixed
path: along the front-end channel at the port's height, down the gap
between second-row SRAMs nearest the partition pin, along the middle of the
north spine and down to a point 20 um above the pin. There is one
``inv_16`` at the driving end and one about every 800 um, an even number in
all, and the chain ends 20 um above the partition, clear of the two gcell
rows that share their tracks with its obstruction. The nets are held to
met4 and met5 and the repeaters are kept from repair.

We tried the other ways first, all on the same sources at 10.416 ns:

* Left to repair (run f1), the chains had 5 to 8 cells of every size at
  placement (3.97 ns of repeaters on ``IO_scan_in[4]``, -0.281 ns), and the
  repair after the tree rebuilt them from ``inv_16`` pairs (+1.01 ns or
  more once routed).
* Held to met4 and met5 alone (run f4), placement improved, but on the
  global routes repair put a ``buf_1`` and two wire buffers into
  ``IO_scan_out[7]``'s chain, which ended at -0.014 ns routed. Note that on
  these layers the capacitance per micron is no lower than on met2, so at
  these lengths the stage count sets the delay, not the wire.
* Chains of ``buf_16`` (run f5) took about 0.4 ns a stage against 0.25 ns
  for ``inv_16``, and ``IO_scan_in[7]`` ended at +0.235 ns.

The ``inv_16`` chains keep +1.708 ns at placement and +0.741 ns or more
routed in run f9 (``IO_scan_in[7]``). Sign-off reads that input 0.242 ns
lower, the largest gap between the flow and sign-off on the routed top.

Stations and register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement regions, found by instance name, hold the registers of each
station and register file where its data flows. A region steers global
placement only and is dropped before repair and legalization, because the
legalizer keeps every other cell out of a region. Gates whose loads all lie
in a region's group join it, because synthesis leaves them without their
module's name.

* Each column's load station and bottom-row merge station sit in the north
  spine across from the column's own pins (20 um beyond the first and last
  pin, 80 um deep), and its depth merge station sits in the south spine
  below its depth pins. Left free, the placer drew all twelve towards the
  middle of the die, up to 1.2 mm from their columns. They start three
  rows from the partition edge, because the first rows share their gcells
  with the partition's obstruction.
* The wrap register file is in the west strip, from the bottom of column
  0's link pins up to the north spine, where the wrap arrives. Column 0's
  leftward outputs are open, so the strip beside them is free. Its box is
  held to 30% because every wrap bit fans out to eight words and returns
  through an eight-way multiplexer.
* The depth FIFO is in the east strip, between the last depth station and
  the depth ports.
* Each SRAM's select, write enable and address registers are in the rows
  west of it, level with its west-edge pins.
* Each SRAM's capture registers (``S_dout``) and read flag
  (``S_read_sampled``) are in the channel in front of its ``dout0`` pins,
  10 um beyond the first and last pin and 15 to 55 um from the macro edge,
  with the multiplexers that hold them. Read data leaves the macro after
  the falling edge, so the capture path has half a period. Left free, bank
  0's right-image capture registers were drawn up to 1.5 mm east of R0,
  behind 1.3 ns of repeaters. The 15 um from the edge stay to the launch
  registers' wiring into the bottom-edge pins, because with the band at the
  edge the global route of run f6 ended 2 tracks over at the channel's
  corner under L1.

Congestion
~~~~~~~~~~

The global route of run t4 left 196 gcell edges 207 tracks over the
adjusted capacity, against 6 edges in run t3. Rebuilding run t3's commit
with the present tools gave 142 edges, in the same place as t4, so the rise
did not come from a change between the two runs. Of the 154 tracks over
capacity after the first global route in our baseline (commit 4f21b10),
151 lay in the front-end channel at x 2,000 to 2,200 um, where the channel
meets L1 and R1. The SRAM data registers and read multiplexers of all
three banks (``S_write_*``, ``S_copy_*``, ``O_read_*``) sat there at 50 to
60% density, and their own nets and the port-0 data of L1, R1, L2 and R2
exceeded the horizontal tracks by up to 4 of 13 to 18 on a gcell edge.
``flow/top/spines.tcl`` counted all of it as "other", because it only knew
the spines.

With the channel held to 30% the channel cleared, and the next overflow
appeared in the north spine, the west strip and the south spine. The
stations, the wrap file, the depth FIFO and the launch registers were then
placed as above, and the buses were held to their layers. The global route
of run t5 ended with no edge over capacity.

In the closing run r1 the first global route of the top ends 2 tracks over
on 2 gcell edges. After repair one gcell edge stays 1 track over the
router's adjusted capacity, and the router reports free tracks on it. The
edge is at x 2,429 um and y 676 um in the north spine, above the
bottom-row merge station of ``U2_col_column_module``. r1 is the first run
of the top with the hold fix that puts a delay cell in front of 92
input-port loads after the clock tree (``flow/common/post_cts.tcl``).
Detailed routing ended with 0 violations, so we left the edge as it is. The tightest area of r1 is 100% of what detailed routing can
fill.

At 10.416 ns the global route of the top ends with edges over capacity in
every run we made. The baseline (run f1) ends with 1 edge in the north
spine above ``U1_col_column_module``'s east end, where rebuffered
bottom-row chain bits run on met1 in the first rows above the partition.
Run f9 ends with 8 edges, 9 tracks over, 5 of them in the channel at the
south-west corner of L1 (x 2,022 to 2,036 um), where the launch registers'
nets to L1's bottom-edge pins, the line buffer's read data and repair's
chains along the channel's top row meet. Every edge has free tracks, the
trial route of the placed design ends 1 edge over, and detailed routing
ends with 0 violations. Leaving three empty rows along every macro edge
(run f7) cleared the channel but put 9 edges into the spines beside the
partitions, so the tap rows were left as they are. The target of no edge
over capacity is not met.

Rebuilt in run h1, the main line ends 5 edges over, four of them in the
first two gcell rows of the north spine. About 250 cells of the cost unit
had gone down the channel between columns 1 and 2 into the south spine, and
their nets came back up the channel to the spine's first rows, where the
stations' repeater chains and the wrap already take most of met3.
With the south spine held to 30% like the north one (run h6), both spines
end clear and 3 edges stay, all in the channel just west of L1's south-west
corner. Repair's chains of the line buffer's read data and of the pixel
write data run along the channel's top rows there, into read multiplexers
in the rows west of L1. The target is still not met.

``make top-grt`` sums the last congestion report by band with the channel
as a band of its own, and removes the old reports before each run, because
the router writes none when no edge is over capacity.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - ports
   * - west
     - 1,267.50 to 1,381.16
     - clock, resets, scan, pixel stream, entering the front-end channel
   * - west
     - 1,585.16 to 1,745.16
     - APB3, north of M0's west-edge pins
   * - east
     - 131.52 to 271.52
     - depth stream, beside the depth FIFO

All pins are on met3. The APB ports have 20 ns outside and run at 25 MHz,
so they can sit 200 um from the channel.

Power grid
~~~~~~~~~~

The top's rails on met1 follow the rows and are joined to met4 straps of
1.6 um at a pitch of 54.28 um for each net, twice the partition's, because
the top's logic is sparse and the buses between the channel and the north
spine run north-south on met4. The met4 straps stop at the SRAMs and the
partitions. Straps of 1.6 um on met5 at a pitch of 27.2 um for each net
run the full width of the core, 3,645.96 um of the 3,666.56 um die, with
66 for ``VDD`` and 67 for ``VSS``. They land on the met4 sides of each
SRAM's vccd1 and vssd1 ring and on the partitions' met4 straps, which are
the partitions' supply pins. The supply pins of the top are its met5
straps.

One met5 strap has about 65 ohm from end to end (0.0178 ohm/um in the
platform's RC table), and the chip feeds it only at its two ends (see
:doc:`integration`, Power feeds). In the closing run r1 the top draws
72 mA from each rail (128.9 mW at 1.80 V), or 1.09 mA for each of the 66
``VDD`` straps on met5. A strap under a uniform load and fed at both ends
drops I x R / 8 at its middle, 8.8 mV or 0.49% of the supply, against 1.5%
for the top. Sign-off in r1 gives 6.92 mV on ``VDD`` and 6.61 mV on ``VSS``,
under the estimate because the met4 straps that reach the south and north
edges carry part of the current. The grid therefore needs no change.

Gating the SRAM clocks and the idle top registers lowers the current. At the
clock tree stage the top was estimated at 98.1 mW (``make power-estimate``,
release 1.1's workload, partitions at 10.67 mW). Sign-off in the closing
run r6 gives 78.49 mW with the partitions at 7.31 mW, and a drop
of 3.79 mV (0.21%) at the top, so the grid needs no change.

Scan chains
~~~~~~~~~~~

Chains 0 to 7 run through the partitions and are wired in the RTL: partition
i takes ``IO_scan_in[2i+k]`` on ``I_scan_in[k]`` and drives
``IO_scan_out[2i+k]`` from ``O_scan_out[k]``. The top's own flops form two
chains, stitched by ``flow/top/scan_stitch.tcl`` after global placement.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 7
     - core_clk
     - 2,251 or 2,252 each, inside the partitions
   * - 8
     - core_clk
     - 5,824, every top flop on ``IO_core_clk``
   * - 9
     - apb_clk
     - 266, every top flop on ``IO_apb_clk``

Each flop's clock is traced up through buffers and clock gates to its port,
so no chain mixes clocks. The order is a nearest-neighbour tour from the
chain's scan input on the west edge, closed into a loop and opened again at
the link nearest the ports, so that both ends lie at the west edge. The
link is chosen so that the last flop is never a ``_1buf`` flop, which covers
the first stages of ``cell_sync2`` and ``cell_rstsync`` and the first samples
of the APB handshakes. In r1 the stitch puts 106,894 um between the
neighbouring flops of chain 8.

The 44 spare flops of the top and the 8 of each partition are created after
the stitch and are on no chain (see Spare cells).

``make top-place`` writes the order for the scan-shift simulation to
``build/castlegar_bpe_top/scan_order.txt`` (chain, position from the scan
input, flop) and the lengths to ``scan_chains.txt`` beside it. The layout
reads its constraints with ``IO_scan_en`` and ``IO_scan_mode`` free, so the
scan enable gets a buffer tree from repair and the shift paths get hold
repair. Sign-off holds both by case analysis in each mode.

Clock tree
~~~~~~~~~~

``IO_core_clk`` enters the front-end channel on the west edge. The tree
builder is limited to 0.3 ns of skew of its own, which leaves the rest of the
0.8 ns for the partitions' trees and routing. It reads each partition's
insertion from the shortest and longest clock tree paths of the partition's
timing view, and delivers ``I_core_clk`` early by that amount.

The tree builder gives macros a tree of their own, which would clock the
SRAMs ahead of the flops of their launch and capture registers. The SRAM
clock pins therefore leave the clock net before the tree is built
(``flow/top/pre_cts.tcl``). Afterwards each pin gets a copy of the nearest
leaf driver beside it, on that driver's input net (``flow/top/post_cts.tcl``).
A pin more than 150 um from its leaf gets its leaf copy fed by a copy of the
driver one level up, placed beside that driver, so the long wire has a
driver of its own and the pin has as many stages as the flops.

Port 1 of every SRAM is unused, and its clock pin is tied low in the RTL
(design review row DR-14). Up to run t4 the clk1 pins were clocked as well.
They lie up to 1 mm from any leaf, and in run t3 the clk1 pins of L2 and R2
arrived at 5.26 and 5.14 ns against 4.48 ns for the latest top flop, which
put the skew over both levels at 1.267 ns.

``make top-clocks`` reports the arrivals at each corner, with a partition's
own flops placed between its clock pin plus the shortest and the longest
tree path at the pin's slew. Arrivals are the middle of the early and late
times, so the derates do not count as skew. The limits are 6.0 ns of
insertion at every flop and SRAM clock pin and 0.8 ns of skew over both
levels.

In the closing run r1, the routed top and partition with extracted
parasitics give these arrivals (ns) when both levels are timed flat
(``make clock-tree``, logs ``build/flat/final/clock.*.log``). The 8 clk1
pins are tied low and are left out.

.. list-table::
   :header-rows: 1

   * - pins
     - ss min
     - ss max
     - ff min
     - ff max
   * - top flops (5,824)
     - 4.052
     - 4.308
     - 1.494
     - 1.617
   * - SRAM clk0 (8)
     - 4.039
     - 4.224
     - 1.488
     - 1.545
   * - partition flops (4 x 4,503)
     - 4.094
     - 4.248
     - 1.496
     - 1.575
   * - skew over both levels
     -
     - 0.270
     -
     - 0.129

The latest pin at ss is 4.524 ns late, within the 6.0 ns. The spread
inside each partition copy is 0.129 ns at ss and 0.061 ns at ff, and the
copies differ by at most 0.026 ns. ``make top-final`` in r1 places the
partitions' clock pins at 1.870 to 1.905 ns at ss and 0.713 to 0.737 ns at
ff.

At 10.416 ns (run f9, ``make clock-tree`` on the routed levels) the 23,871
``core_clk`` pins arrive at 4.880 to 5.222 ns at ss, with the latest late
arrival at 5.483 ns and 0.342 ns of skew over both levels, and at 1.741 to
1.868 ns at ff (0.127 ns of skew). The clock trim on the global routes
upsized 11 buffers. The baseline of run f1 read 4.323 to 4.630 ns at ss
with 0.308 ns of skew (``make top-final``). The tree moved later with the new reset
and scan cells around it, and both figures stay within the 6.0 ns and
0.8 ns.

Reset trees
~~~~~~~~~~~

The synchronized core reset reaches 5,716 top reset pins and the four
partitions. In shift mode ``IO_scan_mode`` bypasses the synchronizer, and
the path from ``IO_core_rst_n`` through the partition to its flops must stay
within one core period. Repair buffers a net of this size along its Steiner
tree, so at placement the far pins sat behind long chains: 8.72 ns of
repeaters to the line buffer's chip-select flops west of L1, 9.38 ns to the
cost unit's flops in the north-east, and 5.3 ns to the partitions' pins,
which left -0.803 ns flat in shift. Both parts are built by the flow:

* Before global placement the partitions get a copy of the reset
  multiplexer on the same inputs (``flow/top/reset_branch.tcl``), held in
  the west strip beside ``IO_core_rst_n``. The copy drives four feeds
  beside it, and each feed drives the driver of one partition, which sits
  in the spine 20 to 40 um above the partition's reset pin. After global
  placement the net from each feed to its driver gets an ``inv_16`` chain
  like the scan port nets, held to met4 and met5
  (``flow/top/port_repeaters.tcl``).
* After global placement every other reset pin of the tree, the SRAM
  registers among them, gets a tree built from the placed pins
  (``flow/top/reset_tree.tcl``): a ``buf_8`` leaf driver for every cluster
  of up to 40 pins in a 150 um tile, a region driver for the leaves of
  each 600 um tile, and a feed beside the root for each region driver.

Repair removes plain buffers that nothing holds, so the tree's cells and
the nets between the copy, the feeds and the drivers are kept from it. A
single net from the root to all 20 region drivers was buffered along its
Steiner tree again, with up to 25 buffers to the far regions, which is why
each region driver has a feed of its own. Held to met4 and met5, those
feeds put 13 tracks of overflow into the south spine, so they are left to
the router on every layer.

In the trial of run f9 at placement the reset class in ``func`` keeps
+2.573 ns flat and the partitions' branch in ``shift`` +1.810 ns flat.

Partition ports
~~~~~~~~~~~~~~~

A partition drives each output from a ``buf_2`` placed at its pin (see the
partition's port cells below), and the top repairs the nets behind these
pins like those of any other driver. The top adds no buffer of its own at
the pins. It did so while the partition drove its outputs straight from
size-1 port flops, whose edge broke the 0.75 ns slew limit at the slow
corner after about 200 um of routed wire. On the routed top, with those
buffers changed to ``buf_2``, the worst slew at their loads was 0.61 ns, so
they were removed. Without them the worst slew at a top load of the 475
partition outputs is 0.37 ns at ss (``O_depth_valid`` of column 2).

The links between neighbours cross their channel pin to pin, and the
channel has no rows. Repair had put their buffers in the spine beside the
channel, 250 um away, so after global placement these nets are held
unbuffered (``flow/top/column_outputs.tcl``). Their slew is set by the
partition's port buffer and the neighbour's pin load.

Routing
~~~~~~~

Signals route on met1 to met5 and clocks on met3 to met5, and the long
buses keep to the layers of their plan. Antennas are
repaired on the global routes with a margin of 30% below the allowed ratios.
The detailed router then runs, filler cells are placed, and
``make top-final`` writes the DEF, the netlist, one SPEF per corner from the
kit's minimum, nominal and maximum RC rules, and the GDS merged with the
partition's and the SRAMs' layouts. The pin shapes of every cell are copied
from datatype 16 to 20 in the GDS, so that the top's wires that end on a
partition pin meet drawn metal. ``make top-final`` also times both modes at
both corners on the extracted parasitics.

Spare cells
~~~~~~~~~~~

Release 1.3 places 17 clusters of spare cells at the top for later
metal-only changes: the APB group of 80 cells and 16 general clusters of 17
cells each. How a change uses them is described in the integration notes
(Metal-only changes). ``flow/top/spare_plan.tcl`` names the regions, and
each is found by query from the unit's own registers after global
placement, at the median of their locations.

.. list-table::
   :header-rows: 1

   * - clusters
     - region
     - registers or pins queried
   * - ``apb``
     - APB block, west strip
     - every register of ``U_cpu_apb_module``
   * - ``pix0``, ``pix1``
     - pixel input, front-end channel
     - the western and eastern half of ``U_pix_pixel_module``'s registers
   * - ``census0`` to ``census2``
     - census cost unit, front-end channel
     - thirds of ``U_cost_census_module``'s registers along x
   * - ``seq``
     - sequencer, front-end channel
     - the sequencer's own registers, stations left out
   * - ``station0`` to ``station3``
     - north spine, above each column
     - column i's load station and message-store merge station
   * - ``depth0``, ``depth1``
     - south spine
     - the depth merge stations of columns 0 and 1, and of 2 and 3
   * - ``fifo``, ``out``
     - east strip
     - the depth FIFO's storage and pointers, and its output registers
   * - ``wrap0``
     - east strip, on the wrap's route
     - column 3's ``O_right_*`` pins, 30 um east of them
   * - ``wrap1``
     - west strip
     - the wrap register file

The clusters are created after the scan stitch, so no chain takes a spare,
and detailed placement legalizes them with the tie padding of the other
stages. Fill and decap come after them. ``scripts/spare_check.tcl`` checks
every spare after placement, the tree and routing, and requires the APB
group within 60 um of an APB register and every other cluster within
100 um of its region. In the closing run r7 the farthest spare lay 15.1 um
from an APB register and 35.9 um from its region (``wrap0``). The spares
add 3,766 um2, and the top's routed cells fill 16.9% of its rows with them
and 16.8% without (``doc/spares_castlegar_bpe_top.rst``).

Column partition
----------------

``column_module`` is hardened once and placed four times, so one outline,
one pin plan and one power grid serve all four columns. It routes on met1 to
met4, and its supply pins are its met4 straps.

Outline
~~~~~~~

We sized the core from the first synthesis of the full RTL at the slow
corner, with everything that the layout adds before clock tree synthesis,
at the required 50% utilization:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - basis
   * - synthesized cells
     - 156,166
     - 12,027 cells, 4,503 of them flops (seven-stage message unit)
   * - scan flops
     - 28,190
     - 4,503 flops at 6.26 um2 more for the muxed twin
   * - well taps
     - 6,540
     - 5,225 taps, one every 28 um of row, staggered
   * - repair allowance
     - 18,440
     - 10% of the scan netlist for port buffers, sizing and hold
   * - total
     - 209,340
     -
   * - core at 50%
     - 418,680
     -

The core keeps the plan's aspect ratio of 1.5. It is 789.36 by 530.40 um
(1,716 sites by 195 rows, 418,677 um2). A ring of 5.52 um (12 sites) on the
west and east sides and 5.44 um (two rows) on the south and north sides
holds no cells, so the die is 800.40 by 541.28 um. Both sizes are whole
multiples of the site width and row height, so the top can place the four
copies on its own grid.

The outline was first cut at 778.78 by 522.24 um from a six-stage message
unit (10,683 cells). The seven-stage unit placed at 50.5% in that outline,
so the outline was recut from its synthesis as above. In the closing run r1
the partition holds 14,274 placed cells at 50.1% utilization. Release 1.2
keeps the outline. Its clock gates keep every gated register's own load
condition, which adds a select in front of 1,006 flops, and synthesis grows
to 13,157 cells and 164,411 um2. In r6 the partition is placed at 49.7%
(``make check-floorplan``, at most 50%) and routed at 52.0% with
taps, hold cells and the tree.

Width at 96 MHz
~~~~~~~~~~~~~~~

Release 1.5 may widen the partition to keep its placed utilization at or
below 50% with the spares. The height stays 541.28 um, because it would come
out of the top's north spine, so growth goes into the width and is taken
from the top's west and east strips. For a core of n sites the outline is:

.. list-table::
   :header-rows: 1

   * - item
     - value for n core sites
     - 800.40 um (n = 1,716)
     - 815.12 um (n = 1,748)
   * - partition width W (um)
     - 0.46 n + 11.04
     - 800.40
     - 815.12
   * - core area (um2)
     - 243.984 n
     - 418,677
     - 426,484
   * - die area (um2), at most 454,900
     - 541.28 W
     - 433,241
     - 441,208
   * - each of the top's strips (um), at least 100
     - (3,645.96 - 89.70 - 4 W) / 2, rounded down to a site
     - 177.10
     - 147.66
   * - column i's x at the top (um)
     - 10.12 + strip + i (W + 29.90)
     - 187.22 + 830.30 i
     - 157.78 + 845.02 i

The top's core is 3,645.96 um wide (7,926 sites from x = 10.12 um), and the
three channels stay 29.90 um. The die-area limit allows at most 1,802 sites
(W = 839.96 um), but the top's outline script stops when a strip is under
100 um, which allows at most 1,799 sites (W = 838.58 um).

The smallest width that gives room for 2% more cells follows from the
placed cell area A at 50%: n = A x 1.02 / 121.992, rounded up. On this
release's placement (49.92% of 418,677 um2, run g7) that is 1,748 sites,
W = 815.12 um. The trial build g6 at that width placed at 49.04%, and it
routed with no detailed-routing violation and no antenna violation, at
+0.423 ns of setup (ss) and +0.136 ns of hold (ff). The rebalanced message
unit then placed at 50.57% in 800.40 um, with its registered read selects
(run a9), so the committed outline is 815.12 by 541.28 um (441,208 um2).
Run w7 places it at 49.85% with the spares.

A wider partition needs no edit of the partition's scripts, since pins,
port cells, scan halves, spares and the reset tree are placed from the die
and by query. Each link keeps its y, so the links still face each other
across every channel on met3. The north pins move by half the growth
within the partition. At the top:

* ``flow/top/outline.tcl`` reads W from the partition's LEF and derives the
  strips and the column positions, so it needs no edit up to 838.58 um.
* ``flow/top/macro_place.tcl`` takes the channel blockages, the north
  spine's density box and the wrap register file's box from the column
  positions. The wrap file's box and the depth FIFO's strip shrink with the
  strips (147.66 um each at 815.12 um), so their 30% density needs a new
  check at global route.
* The column wrap from column 3 to the west strip grows by about four times
  the growth in width.
* The top's pins stay on their release 1.1 shapes. The partition's power
  feeds must be written again (``make power-feeds``) from both routed
  levels, because the partition gains met4 straps.
* The top's figures in this section (partition band, strips, station
  boxes) must be measured again.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pitch
     - groups, in order
   * - west
     - met3
     - 2.72 um
     - ``I_left_*`` above ``O_left_*``, centred on the edge
   * - east
     - met3
     - 2.72 um
     - ``O_right_*`` above ``I_right_*``
   * - north
     - met2
     - 3.68 um
     - load, control, clock reset and scan (``I_core_clk`` on the centre
       line), bottom-row message
   * - south
     - met2
     - 3.68 um
     - depth, centred

Each bit of ``O_right_*`` has exactly the y of the same bit of
``I_left_*``, and each bit of ``I_right_*`` that of ``O_left_*``. Placed
30 um apart, two copies of the partition then face each other pin to pin,
and every link crosses the channel as a straight met3 wire. The 136 link
pins of an edge take 370 um of the 522 um. The north edge holds 155 pins in
570 um with 20 um between groups.

Port cells
~~~~~~~~~~

Every data port has a buffer at its pin and its port register right behind
that buffer, so the pin is loaded by one small cell input and the partition's
timing view holds no wire in its pin capacitance. Global placement pulls port
registers towards the logic that they serve, and in the first layout they
ended up to 570 um from their pins. The top then saw up to 113 fF on an input
pin, and the neighbour's size-1 output driver missed the 0.75 ns slew limit on
a 30 um link.

* After global placement ``flow/column/port_cells.tcl`` follows each port
  from its pin through buffers to the first or last register and puts these
  cells at the pin. Link pins are one row apart, so each link's buffer and
  register share the pin's row. On the north and south edges the pins are
  3.68 um apart and a register is 12.9 um wide, so the buffers fill the row
  at the edge and the registers are staggered over the five rows inside it.
* After detailed placement ``flow/column/port_cells_fix.tcl`` makes the port
  cells FIRM, because the clock tree's legalization and the repairs also move
  cells along late paths. A port cell that ends more than 30 um from its pin
  stops the flow.
* Port buffers keep their size. Inputs have a ``buf_1``, and hold buffers go
  behind it. Outputs are driven by ``buf_2``, the cell that the constraints
  assume behind every input, so a link between two partitions is timed alike
  at both levels.
* The buffers that the scan ports and ``I_scan_mode`` get after the clock
  tree are put at their pins too.

The figures are from the routed partition, its slow timing view and the top
routed on that view.

.. list-table::
   :header-rows: 1

   * - item
     - registers where placement left them
     - registers at their pins
   * - farthest port cell from its pin
     - 568 um
     - 25 um
   * - largest data input pin capacitance
     - 113 fF (``I_right_msg[51]``)
     - 5.3 fF
   * - largest output pin capacitance
     - 156 fF (``O_left_msg[60]``)
     - 3.6 fF
   * - top slew and capacitance violations at partition pins (ss)
     - 192 and 24
     - 0 and 0
   * - worst slew at a partition pin in the top (ss)
     - 2.12 ns (``O_right_msg[60]`` of column 1)
     - 0.40 ns (``I_load_valid`` of column 3)
   * - partition setup / hold slack, ss
     - 0.889 / 0.505 ns
     - 0.911 / 0.602 ns
   * - partition hold slack, ff
     - 0.120 ns
     - 0.142 ns

The two columns are runs c4 and c5. In the closing run r1 sign-off gives
the partition +0.840 ns of setup slack at ss and +0.128 ns of hold slack
at ff.

Note that the nets from the logic to the port registers now run up to 500 um.
The worst slew inside the partition is 1.36 ns at ss, on the net that feeds
both ``O_down_valid`` at the north edge and ``O_depth_valid`` at the south
edge, against the library limit of 1.5 ns.

Power grid
~~~~~~~~~~

Rails on met1 follow the rows and are joined to met4 straps of 1.6 um at a
pitch of 27.14 um, which are the partition's ``VDD`` and ``VSS`` pins. The
top crosses them with its met5 straps. Well taps repeat every 14 um in
alternate rows, inside the kit's 15 um latch-up distance.

The partition is fed only where the top's met5 straps cross its own, every
27.2 um along each met4 strap. Its 10.67 mW (5.9 mA) enters at 580 vias
on ``VDD`` and 551 on ``VSS``, and sign-off in the closing run r1 gives at
most 0.104 mV of drop, well within its 1.5%. In release 1.2 it draws
7.31 mW, with 0.117 mV (0.0065%) of drop in r6.

Scan
~~~~

Every flop is swapped for its muxed scan twin after the floorplan, so that
placement and its timing see the real flops. After global placement the
flops are stitched by location into two chains: chain 0 covers the west
half and chain 1 the east half, and each runs down the west part of its
half and back up the east part, so that both its ends lie near the scan
ports on the north edge. No chain ends on a synchronizer's first stage.

The scan ports are joined to the chains after the flow has buffered the
other ports, so after the clock tree every scan port that still meets a
register or logic directly gets a buffer of its own at its pin.

Clock tree
~~~~~~~~~~

The tree is built from ``I_core_clk`` at the centre of the north edge. It
drives 4,503 registers, 4,079 of them behind the 53 clock gates (one per
register-file word and per idle unit). Branches behind a gate are balanced
against the free ones, so the gated registers arrive within the spread of
the others.

The 6.0 ns insertion and the 0.8 ns skew hold at every flop across both
levels. The top delivers ``I_core_clk`` early by the partition's own
insertion, so its trunk to each partition pin gets what the partition leaves.
The partition figures below are the clock arrival and skew that sign-off
measures on the routed layout with extracted parasitics at ss_100C_1v60 in
the closing run r1.

.. list-table::
   :header-rows: 1

   * - item
     - both levels (ns)
     - partition (ns)
     - left for the top (ns)
   * - insertion
     - 6.0
     - 2.35
     - 3.65
   * - skew
     - 0.8
     - 0.15
     - 0.65

The partition's timing view of r1 gives tree paths of 2.235 to 2.363 ns at
the same corner. The skew grows from 0.06 ns on placement estimates to
0.15 ns once routed.
Routing adds most delay in the middle rows, where the register files and the
message unit are densest, and the latest registers are register-file words
behind the deepest gated branches.

Reset tree
~~~~~~~~~~

Every register reset hangs on the scan bypass multiplexer of the reset
synchronizer, 1,434 reset pins in all. In shift mode the path from
``I_rst_n`` through the multiplexer to those pins shares one core period
with the top's path from ``IO_core_rst_n`` to the partition pin, so the
partition's half has to be short. Placement repair had grown the net into
chains of up to eleven buffers, and the partition's half took 6.15 ns at ss
once routed.

``flow/column/reset_tree.tcl`` rebuilds the net after global placement:

* the port buffer stays at the north pin, and the multiplexer and a
  ``buf_16`` root are put seven rows inside it;
* the reset pins are split in halves along the wider spread until each
  group holds at most 24, and each group gets a buffer at its centre;
* the buffers are grouped the same way, four to a group, up to the root;
* each buffer is sized from its pin load and a wire of 1.5 times its
  group's half perimeter at 0.2 fF/um, which gave 73 ``buf_4`` and
  11 ``buf_8``.

The tree from the root down is then held against repair. Repair sizes it
down wherever the partition's own bound leaves slack, and it cannot see the
top's half of that bound. Released after placement, the tree lost its root
to a ``buf_2`` and took 4.48 ns. Placement repair also split the long upper
nets as crosstalk victims ahead of reset pins.

.. list-table::
   :header-rows: 1

   * - ``I_rst_n`` to the last reset pin, ss
     - repair's chains (g2)
     - reset tree (g7)
   * - placement
     - 5.3 ns of repeaters
     - 2.96 ns
   * - routed
     - 6.15 ns
     - 3.29 ns
   * - buffers, area at placement
     - 114, 903 um2
     - 85, 741 um2

Repair after the tree reads the functional constraints together with
``constraints/column_module.scan_free.sdc``, which lifts the case analysis
on ``I_scan_en`` and ``I_scan_mode``. Hold repair then sees the shift paths
into every scan input, and the scan enable net is buffered as a signal.
Sign-off keeps both ports constant in each mode. Hold is repaired to a margin
of 0.15 ns at the slow and the fast corner.

Routing
~~~~~~~

Signals route on met1 to met4 and clock nets on met3 and met4. Only met1 and
met3 run horizontally, and the message unit needs most of their tracks, so
global routing keeps less in reserve on met1 than on a five-layer block:

.. list-table::
   :header-rows: 1

   * - layer
     - adjustment
   * - met1
     - 0.35
   * - met2
     - 0.35
   * - met3
     - 0.20
   * - met4
     - 0.15

With 0.60 on met1 the global route left 1,627 tracks over the adjusted
capacity, three quarters of them horizontal and in the message unit. With
the values above a few edges stay one track over the adjusted capacity, all
with free tracks, and detailed routing ends clean.

Antennas are repaired after global routing with a ratio margin of 30%, and
the detailed router repairs what its own detours add. The router's buffering
against crosstalk is turned off, because no limit asks for it.

Hand-off views
~~~~~~~~~~~~~~

``make column-final`` writes the views that the top reads.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``build/column_module/final/column_module.def``
     - routed layout with fill cells
   * - ``build/column_module/final/column_module.gds``
     - merged GDS, pin shapes copied from datatype 16 to the drawing
       datatype 20 so that the top's wires end on metal
   * - ``build/column_module/final/column_module.v``
     - routed netlist without physical cells
   * - ``build/column_module/final/column_module.CORNER.spef``
     - parasitics for flat timing, from the kit's maximum, nominal and
       minimum rules at the slow, typical and fast corner
   * - ``build/column_module/abstract/column_module.lef``
     - abstract for the top
   * - ``build/column_module/abstract/column_module_CORNER.lib``
     - timing model of one corner (slow, typ, fast), each written in
       sessions with that corner alone and from constraints without
       ``set_driving_cell``, with the scan arcs kept and one reset arc for
       each value of ``I_scan_mode`` (see below)

The timing model leaves out exceptions given with ``-to``. The reset bound
was given that way, so the slow view of the trial v1 timed the top's
synchronized reset into ``I_rst_n`` against the whole bypass tree, a setup
of 5.617 ns at placement. ``constraints/column_module.view.sdc`` gives the
bound again from ``I_rst_n`` alone, which the model keeps. Note that the
model still writes a clocked setup arc: with the bound set to 8.0 ns the
arc did not change, and only the hold check is dropped. The mode is what
the arc must follow, so each corner is written twice (``flow/column/abstract.tcl``):

* with ``I_scan_mode`` at 0 on the propagated clock, where ``I_rst_n``
  reaches the synchronizer's two flops alone;
* with ``I_scan_mode`` at 1 and ideal clocks, where it reaches every reset
  pin through the tree, because the top bounds that path without clock
  latency.

``flow/column/reset_arcs.py`` puts the second session's arc at ``I_rst_n``
into the first view under ``when : "I_scan_mode"`` and the first one's under
``when : "!I_scan_mode"``. It stops on a view that already has a condition,
on a hold arc at ``I_rst_n`` and on a view without the pin. The trial at
placement (run g5) then gives the flat figure at every partition copy:

.. list-table::
   :header-rows: 1

   * - worst path into ``U2_col_column_module/I_rst_n``, placement, ss
     - top view, old
     - top view, new
     - flat
   * - ``func``, from the top's synchronizer
     - +1.64 ns
     - +4.468 ns
     - +4.468 ns
   * - ``shift``, from ``IO_core_rst_n``
     - +1.94 ns
     - +1.95 ns
     - +1.949 ns

The old view of that column is the same placed partition written without
the view constraints. With a routed partition the old view would also have
credited the partition's clock insertion (about 2.5 ns at ss) to the shift
path. Where the top leaves ``IO_scan_mode`` free, as in its layout flow,
both arcs apply.

Port budgets
~~~~~~~~~~~~

Every port is registered beside its pin. The top gets 70% of the period
outside the partition and the partition keeps 30%, counted from the mean
clock arrival at the partition's registers. Minimum delays are zero, so the
partition fixes hold at its own input registers and its outputs never
change before the mean clock edge.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input max / min (ns)
     - output max / min (ns)
   * - all data ports
     - func (10.416 ns)
     - 7.2 / 0.0
     - 7.2 / 0.0
   * - ``I_scan_in``, ``O_scan_out``
     - func (10.416 ns)
     - 7.9 / 0.0
     - 7.9 / 0.0
   * - all data and scan ports
     - shift (40 ns)
     - 28.0 / 0.0
     - 28.0 / 0.0
   * - ``I_rst_n``
     - both
     - at most 10.416 to every reset pin, no hold check
     -

The scan ports carry no data in ``func``, and the top's scan nets cross
the die from the west-edge pins to the eastern copies, so they get 7.9 ns
(75.8%) there. ``I_scan_en`` and ``I_scan_mode`` are static in each mode and
carry no budget. Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output
loaded with 20 fF.

Spare cells
~~~~~~~~~~~

The partition holds four general clusters of spare cells, 68 cells and
705.7 um2 in all (``flow/column/spare_plan.tcl``). Most of its registers sit
behind clock gates, so each cluster is placed at the median of registers on
the clock port's own net before the tree is built, where a spare flop can
take a free-running leaf.

.. list-table::
   :header-rows: 1

   * - cluster
     - beside
   * - ``phase``
     - the phase sequencer ``U_phase_column_seq_block``
   * - ``msg``
     - the message unit's stage valids (``S_stage_valid``, ``S_stage_wta``)
   * - ``load0``, ``load1``
     - the western and eastern half of the load input registers on the north
       edge

The ``phase`` and ``msg`` clusters lie in the message unit, where the
partition's global route is most crowded, so each spare keeps four free
sites after it when it is created and a cluster's density stays near the
rows' 50%. With two free sites the first global route of the trial build s1
ran 281 gcell edges over the adjusted capacity, against 36 with four (trial
build s2) and 40 with no spares at all. Any placement padding changes how the whole partition
legalizes, and with the tie padding an east-edge port register landed
31.5 um from its pin, over the 30 um that the port cells are held to.
``flow/column/pre_detail_place.tcl`` therefore legalizes and holds the port
cells first, and the padded pass places the rest around them. The
floorplan check counts the spares like every other cell. In the closing
run r7 the partition was placed at 49.87% with its spares (49.7% in r6,
without them), within the 50%, and routed at 52.11% with taps, the tree
and repair (51.94% without the spares).

