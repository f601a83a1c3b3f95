Clocking, resets and test modes
===============================

Castlegar-BPE has two clocks. ``core_clk`` runs every register but the APB
registers and their handshake halves, and ``apb_clk`` runs those. The clocks
are asynchronous. Every register is clocked on the rising edge, and the
only other clock cells are the library's integrated clock gates behind
``cell_clkgate``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - uncertainty, setup / hold
   * - ``core_clk``
     - ``IO_core_clk``
     - 10.416 ns (96.0 MHz)
     - 40 ns
     - 0.313 / 0.05 ns in ``func``, 1.2 / 0.05 ns in ``shift``
   * - ``apb_clk``
     - ``IO_apb_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - 1.2 / 0.05 ns

``core_clk`` is 16 times the 6.0 MHz pixel clock, and its setup
uncertainty is 3% of the period. Releases 1.0 to 1.4 ran it at 11.904 ns
(84 MHz, 14 times the pixel clock) with 0.358 ns of setup uncertainty.

Setup is closed at ss_100C_1v60 and hold at ss_100C_1v60 and
ff_n40C_1v95, with 5% derates early and late on cells and nets and 10% on
the SRAMs. The SRAMs' only view is typical, so every slack on a path to or
from an SRAM is an estimate.

Clock trees
-----------

The budget is 6.0 ns of insertion at every flop and SRAM clock pin and
0.8 ns of skew over both levels. We split it as follows:

* The partition builds its own tree from ``I_core_clk``. At the clock tree
  stage of r3's placement (release 1.2) it reached 1.62 to 1.68 ns at ss
  (58 ps of skew). With the named cells of release 1.6 it reaches 2.43 to
  2.62 ns at ss once routed (run n4), against 1.93 to 2.10 ns in r10.
* The top delivers each partition's clock pin early by that insertion, so
  the partitions' flops arrive with the top's own. The top's tree keeps
  0.3 ns of skew.
* The tree builder balances on its own wire estimates, and the top's
  branches that cross a partition or run the length of the front-end
  channel arrive late once routed, because they detour through the
  channels. In the trial build s2 they put the latest ``core_clk`` pin at
  6.040 ns (late arrival at ss), over the budget. After global routing,
  ``flow/top/clock_trim.tcl`` therefore upsizes tree cells on the way to
  the latest top flop (Clock trim, below). In the closing run r7 it
  upsized 4 buffers and the latest pin came to 5.869 ns, with 0.420 ns of
  skew over both levels. At 10.416 ns in run f9 it upsized 11 buffers, and
  the latest pin came to 5.483 ns with 0.342 ns of skew. Over the builds
  that integrated release 1.5 the latest pin moved between 4.44 ns (run
  w2) and 5.57 ns (run w6) with small changes elsewhere, because the tree
  builder picked its own cell family at each level
  (``runs/w_clock_arrival.rst``). In the closing runs r9 and r10 the latest
  pin is at 4.842 ns, with 0.354 ns of skew over both levels at ss. With
  the named cells of release 1.6 it is at 5.370 ns, with 0.348 ns of skew
  (run n4).
* Each SRAM's port-0 clock passes its own integrated clock gate. The gate's
  clock pin leaves the clock net before the tree is built, and afterwards
  the gate takes the place of the nearest leaf buffer of the register tree
  and is placed beside the SRAM's ``clk0`` pin. The SRAM pin then has as
  many stages as the flops of its launch and capture registers, which is
  where the balance is kept, because read data arrives half a cycle late.
  The gate is a ``sdlclkp_4``, since the smallest one gave the pin 155 ps of
  slew at the typical corner. That slew is an estimate, because the pin's
  load comes from the SRAM's typical view.
* Port 1 of every SRAM is unused. Its clock pin is tied low with its chip
  select high, so it needs no tree. With ``clk1`` held low the port's
  control never fires a word line, whatever its input latches hold, and the
  static timer sees the pin as constant rather than unclocked.

Both trees fill their leaves up to a slew aim of 0.19 ns at ss, which
keeps register clock pins near 125 ps at the typical corner, where
sign-off allows 150 ps. The aim is a tree builder option in ``tools/``.
Estimated at the clock tree stage (``make power-estimate``), the aim gave
the following in release 1.2:

.. list-table::
   :header-rows: 1

   * - level and design
     - tree
     - clock cells
     - clock power (mW)
     - total (mW)
     - insertion at ss (ns)
   * - partition, r3 placement
     - default
     - 512
     - 3.53
     - 10.65
     - 2.23 to 2.30
   * - partition, r3 placement
     - slew aim 0.19 ns
     - 388
     - 2.84
     - 10.01
     - 1.62 to 1.68
   * - top, gated SRAMs and census unit
     - default, skew 0.3 ns
     - 1,014
     - 10.90
     - 98.88
     - 4.23 to 4.53
   * - top, gated SRAMs and census unit
     - slew aim 0.19 ns, skew 0.3 ns
     - 950
     - 10.30
     - 98.06
     - 4.34 to 4.55

These figures are release 1.2's, at 84 MHz. The top's totals count each
partition at release 1.1's 10.67 mW, take the SRAMs from their typical
view and use the release 1.1 workload for the names that still match, so
they are estimates. Insertion at the top covers top flops, SRAM pins and
the partitions' flops through r3's partition views. The trees were not
estimated again at 96 MHz with ``make power-estimate``. Sign-off's power
check in the closing run r9 puts the clock network at 3.02 mW in the
partition and 9.73 mW in the top's own cells on the workload at 96 MHz,
typical corner.

The measured figures are in :doc:`floorplan` (clock tree sections) and in
the run records. ``make clock-tree`` measures both levels flat at each
corner and mode and fails where a figure is over.

Clock tree cells
~~~~~~~~~~~~~~~~

Both levels build their trees from ``sky130_fd_sc_hd__clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16``, with a ``clkbuf_16`` at the root. Each
level's ``config.mk`` names the family, the list, the root and the leaf
bounds (``CLOCK_FAMILY``, ``CTS_BUF_LIST``, ``CTS_ROOT_BUF``,
``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), and
``flow/common/cts_cells.tcl`` passes them to the tree builder before the
tree is built. The hook stops the stage on a cell outside the family. Up
to release 1.5.1 the builder picked its own cells, ``buf`` in one build and
``clkbuf`` with ``inv`` in another, and the latest pin moved with its
choice. One family at both levels keeps the partition view and the top
trunk in step across corners.

The sizes follow from the slew aim. At ss a cell reaches 0.19 ns at its
output with the following load:

.. list-table::
   :header-rows: 1

   * - cell
     - load at 0.19 ns (pF)
     - partition flops with their wire
   * - ``clkbuf_1``
     - 0.009
     - 2
   * - ``clkbuf_2``
     - 0.020
     - 6
   * - ``clkbuf_4``
     - 0.035
     - 10
   * - ``clkbuf_8``
     - 0.062
     - 18
   * - ``clkbuf_16``
     - 0.106
     - 31

A flop clock pin loads 1.7 to 2.3 fF. In the partition one flop stands on
about 93 um2 where flops are placed, so a leaf's wire adds about 1.4 fF a
flop at the clock layer's 0.215 fF/um, about 3.4 fF a flop in all.
``clkbuf_1`` and ``clkbuf_2`` reach the aim only with a handful of flops,
and on a trunk net they give slow edges. With ``clkbuf_1`` to
``clkbuf_16`` on w6 (probe p1 in ``runs/w_clock_arrival.rst``) a
``clkbuf_1`` drove a 305 um net in 0.607 ns, and the skew over both levels
rose to 0.712 ns. They are left out.
``clkbuf_4`` drives the small leaves and ``clkbuf_16`` the root and the
trunk.

The leaf bounds are set from each level's sinks and their spread:

* The partition has 4,680 ``core_clk`` flops, and each occupied 50 um
  square holds 27 of them at the median. A leaf at the slew aim holds 10
  to 31 of them, so the bounds (64 sinks, 500 um) are set above it and the
  aim decides. 4,355 of the flops sit behind 59 clock gates, and a leaf
  takes the flops of one gate only, which lie spread among those of other
  gates, so tighter bounds split leaves. At 24 sinks and 70 um the builder
  made 1,000 leaves of 4.7 flops, with 0.181 ns of skew and 515 hold
  buffers (run n1).
* The top has 5,907 top flops, the eight SRAM gates and four partition
  pins, spread over the die's channels and spines, with 6 flops in each
  occupied 50 um square at the median. A channel 30 um wide then holds
  about 7 flops in every 100 um of its length, and a leaf of 10 to 20 of
  them spans 140 to 280 um, so the bounds are 32 sinks and 300 um. With the partition's 64 sinks and 500 um, the top's routed
  latest pin came to 6.015 ns (run n3), against 5.370 ns with these bounds
  (run n4). At the tree stage the top's latest pin moved by 0.4 to 0.6 ns
  between these bounds and the partition's, one way on release 1.5's
  placement and the other way on n3's, so the bounds are confirmed by the
  build and not predicted.

On release 1.5's placements (run n1), ``clkbuf`` against ``buf`` in the
same sizes gave the following. ``buf`` is faster in the partition by 0.13
to 0.18 ns. At the top it is faster with one pair of bounds and slower
with the other, by about 0.6 ns either way. ``clkbuf`` costs less clock
power at both levels (0.35 mW in each partition copy, about 1.05 mW at the
top) and needs fewer hold buffers at the chosen bounds, so the family
stays ``clkbuf``. ``buf`` was not built through routing.

.. list-table::
   :header-rows: 1

   * - level, leaf bounds
     - family
     - insertion at ss (ns)
     - clock power (mW)
     - hold buffers
   * - partition, 64 sinks, 500 um
     - ``clkbuf``
     - 2.324 to 2.458
     - 3.14
     - 261
   * - partition, 64 sinks, 500 um
     - ``buf``
     - 2.190 to 2.274
     - 3.49
     - 348
   * - top, 64 sinks, 500 um
     - ``clkbuf``
     - 4.560 to 4.919
     - 10.07
     - 173
   * - top, 64 sinks, 500 um
     - ``buf``
     - 5.241 to 5.535
     - 11.12
     - 99
   * - top, 32 sinks, 300 um
     - ``clkbuf``
     - 4.930 to 5.312
     - 9.71
     - 169
   * - top, 32 sinks, 300 um
     - ``buf``
     - 4.419 to 4.742
     - 10.76
     - 238

Insertion at the top covers both levels through release 1.5's partition
view. Clock power is the estimate of ``make power-estimate`` at the typical
corner on estimated wires. Cells named from the RTL take the activity of
r10's sign-off workload run, and every pin of the clock network takes the
clock's own activity from the constraints, passed through each gate by its
enable. Hold buffers are those that repair adds after the tree.

Clock trim
~~~~~~~~~~

After global routing, ``flow/top/clock_trim.tcl`` takes the latest top
flop (late rise arrival at ss on the global routes) and upsizes the
smallest cell of the tree's family on its path, nearest the root among
equals, by one size of the family (``clkbuf`` has 1, 2, 4, 8 and 16,
read from the libraries). It repeats until no top flop lies more than
0.15 ns after the median. That aim is the flow's own and no target. Every
step is logged, and so is the reason where the trim stops: aim reached,
every cell on the path at ``clkbuf_16``, cells outside the family, or no
tree buffer on the path. Setup and hold are then repaired again.

The stage fails only where the tree that the trim leaves cannot meet the
targets once routed. Its limits are the targets less the gap from the
global routes to the routed layout, a gap being the routed figure less the
global-route one:

* the latest top flop at most 6.0 ns less the insertion gap;
* the skew over both levels (middle of early and late arrival at ss, with
  each partition's flops placed between its pin plus the shortest and the
  longest tree path of its view) at most 0.8 ns less the skew gap.

We measured both gaps on three builds. The global-route figures are those
that the stage judges, after the trim. r10's own trim upsized nothing, and
its skew over both levels was read by the new trim on r10's tree before
any upsizing (run n2). The routed figures are those of ``make clock-tree``
at ss.

.. list-table::
   :header-rows: 1

   * - build
     - latest top flop, global route / routed (ns)
     - gap (ns)
     - skew, global route / routed (ns)
     - gap (ns)
   * - r10
     - 5.300 / 4.842
     - -0.458
     - 0.628 / 0.354
     - -0.274
   * - n3
     - 6.366 / 6.015
     - -0.351
     - 0.551 / 0.434
     - -0.117
   * - n4
     - 5.740 / 5.370
     - -0.370
     - 0.440 / 0.348
     - -0.092

The global routes read the clock late at both figures. The stage takes
the smallest credit of each, -0.351 ns from n3 and -0.092 ns from n4, so
its limits are 6.351 ns and 0.892 ns. r10's tree was built of other cells,
and its larger credit would have passed n3's tree, which missed 6.0 ns by
0.015 ns once routed. The limits only predict the routed layout. The
targets stay 6.0 ns and 0.8 ns, and ``make clock-tree`` and the top's clock
report hold the routed layout to them at ss and ff.

Clock gating
------------

Every clock gate is a ``sky130_fd_sc_hd__sdlclkp_1`` behind
``cell_clkgate``, except that the top's clock tree hook sizes the SRAM
gates up to ``sdlclkp_4`` for the slew at the SRAM pin. ``IO_scan_en`` opens every gate through its test enable,
so shift never depends on the functional enables. Each register-file word
of the partition has one gate, enabled by the word's write. At the top the
gates serve the SRAM clocks and the registers of the units that load
rarely.

SRAM clocks
~~~~~~~~~~~

The SRAM's typical view charges 13.81 pJ on every edge of ``clk0``,
whatever ``csb0`` is, so a free-running ``clk0`` would cost an estimated
2.65 mW per SRAM at 96 MHz (13.81 pJ x 2 edges x 96 MHz), while port 0 is
busy in about 1.5% of cycles. Each wrapper
(``linebuf_512x32_dpram``, ``msgstore_512x32_dpram``) passes ``clk0``
through its own gate (``U_macro_cell_clkgate``), enabled by ``!S_csb``, the
launch register of the chip select. The macro then sees a rising edge only
at the end of a cycle whose launch registers hold an access.

The gated clock falls with the core clock after every edge that it passes,
so read data still leaves the macro after that falling edge and the capture
register takes it at the next rising edge, as with a free-running clock. A cycle without an
edge is a cycle without an access, as it was with ``csb0`` high. Port 1
keeps its clock tied low and its chip select high.

Gates of the top
~~~~~~~~~~~~~~~~

A group of at least eight flops with a common load condition that is rare on
the workload gets one gate. Every gated register keeps its own load
condition, so a gate that stays open changes nothing. Every enable is a flop
output, or an OR of flop outputs with no other logic, so the gate's setup
has nearly the whole cycle. Where the load condition is decoded in the same
cycle, the unit registers an enable one cycle ahead that covers every load
(marked "ahead" below). Asynchronous resets reach the gated flops directly
and work with the gate shut.

The open fractions are from the ``workload`` run (75,606 core cycles after
reset), counted at every rising edge by a temporary probe on the gate
enables, which is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - unit, gate
     - registers
     - flops
     - enable
     - open
   * - SRAM wrappers, ``U_macro_cell_clkgate`` (8)
     - ``clk0`` of the macro
     - 8 SRAMs
     - ``!S_csb``
     - 1.1% to 1.5%
   * - ``census_module``, ``U_window_cell_clkgate``
     - pixel window ring, ``S_up_*``, ``S_mid_*``
     - 992
     - ``A_return_valid[3]``
     - 2.1%
   * - ``census_module``, ``U_word_cell_clkgate``
     - census FIFO, word stage and history
     - 1,160
     - ``S_word_open``, ahead
     - 7.4%
   * - ``census_cost_block``, ``U_stage_cell_clkgate``
     - column, row and data of both stages
     - 138
     - ``S_stage_open``, ahead
     - 7.2%
   * - ``linebuf_module``, ``U_return_cell_clkgate``
     - read and copy data
     - 128
     - ``S_return_open``, ahead
     - 2.1%
   * - ``pixel_module``, ``U_step_cell_clkgate``
     - accumulation, write request data, frame parameters
     - 169
     - ``S_step_open``, ahead
     - 7.2%
   * - ``sequencer_module``, ``U_root_cell_clkgate``
     - load-bus root kind, row and data
     - 69
     - ``I_word_valid`` or ``I_census_load_valid``
     - 7.6%
   * - ``sequencer_module``, ``U_station_cell_clkgate``
     - kind, row and data of the four stations
     - 276
     - ``S_station_open``, ahead
     - 7.6%
   * - ``depth_module``, ``U_beat_cell_clkgate``
     - index and data of the four merge stations
     - 136
     - column depth valids or station valids 0 to 2
     - 0.85%
   * - ``perf_module``, ``U_record_cell_clkgate``
     - TILE_LAST, TILE_MAX, FRAMES
     - 48
     - ``I_tile_start`` or ``I_frame_done``
     - 0.2%

The root and station words, the merge-station words and the cost stages'
column, row and data hold while their valid is low. Every reader takes
them only with the valid.

At 84 MHz, with 3.2 uW of clock-pin power per flop and 2.32 mW per
free-running SRAM clock (typical corner), these open fractions gave an
estimated saving of 9.4 mW in the top's flops and 18.3 mW in the SRAMs,
without the clock buffers behind the gates. Clock power follows the clock
rate, so at 96 MHz the estimates are 10.7 and 20.9 mW (times 96 / 84). The
SRAM figure rests on the macro's typical view. The sign-off power check
gives the measured figure.

Gates left out
~~~~~~~~~~~~~~

* The launch registers in the SRAM wrappers load with the bank select, which
  is decoded in the same cycle from the cost unit's read and the pixel
  unit's write. A registered enable would need new ports from both units.
  The capture registers stay as they are.
* The pixel unit's input stage and write valid follow the port's valid and
  ready every cycle.
* The turnaround figures of ``perf_module`` (32 flops) load with a write
  strobe, which arrives in 17% of the workload's cycles. The saving (about
  0.1 mW) does not pay for a gate in the bench's time.
* The tile counter, the turnaround counters and the station copies of the
  tile start and parameters load every cycle.

Bench time
~~~~~~~~~~

Each gate is a cell model with a latch that the simulator evaluates at
every core-clock edge, so gates cost bench time. We timed the twelve
sign-off runs (``make bench``) with and without the top gates, alternately
on the same shared machine:

.. list-table::
   :header-rows: 1

   * - tree
     - gates at the top
     - three runs, total s
   * - without the top gates
     - 0
     - 30.01, 31.85, 30.33
   * - with the top gates
     - 17
     - 31.63, 33.49, 31.76

The gates add about 1.6 s (5%). Separate gates for the four stations and
the four merge stations and a gate for the turnaround figures (24 gates in
all) took 33.2 to 33.9 s against 30.4 to 30.9 s. We merged the station gates,
since one enable covers them with little loss, and left the turnaround
figures out.

Partition gates
~~~~~~~~~~~~~~~

Each register-file word has its own gate, enabled by the word's write. The
partition's other gates are listed below. Open fractions are counted at
``U0_col_column_module`` over the testbench's ``workload`` run (75,618 core
cycles, reset included), with a counting probe in a scratch copy of the
bench. The savings were estimated for release 1.2 at 84 MHz, at 3.2 uW for
a scan flop clocked in every cycle, against release 1.1, in which the
message stages sat behind one gate open while the column was busy (87% of
the run) and the other registers below were clocked in every cycle.

.. list-table:: Partition clock gates besides the register-file words
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable (flop)
     - open
     - saving at 84 MHz, estimate
   * - ``U_sum_cell_clkgate``
     - stage 1 sums and tags
     - 118
     - read valid (``O_read_valid`` of the phase sequencer)
     - 55.9%
     - 0.12 mW
   * - ``U_minimum_cell_clkgate``
     - stages 2 and 3 and their tags
     - 256
     - ``S_minimum_open``, a read in stage 1 or 2
     - 59.5%
     - 0.23 mW
   * - ``U_prefix_cell_clkgate``
     - stages 4 to 6 and their tags
     - 402
     - ``S_prefix_open``, a read in stage 3, 4 or 5
     - 63.1%
     - 0.31 mW
   * - ``U_param_cell_clkgate``
     - slope steps and limits (80 at 8 lanes)
     - 64
     - ``S_param_new``, tile parameters loaded in the cycle before
     - 0.21%
     - 0.20 mW
   * - ``U_depth_cell_clkgate``
     - ``O_depth_data``
     - 32
     - ``S_stage_wta[3]``, a decision in stage 3
     - 1.69%
     - 0.10 mW
   * - ``U_left_in_cell_clkgate``
     - ``S_left_msg_buf``, ``S_left_row_buf``
     - 67
     - ``O_left_window`` of the phase sequencer
     - 26.8%
     - 0.16 mW
   * - ``U_right_in_cell_clkgate``
     - ``S_right_msg_buf``, ``S_right_row_buf``
     - 67
     - ``O_right_window`` of the phase sequencer
     - 13.6%
     - 0.18 mW
   * - ``U_hold_cell_clkgate`` (8 lanes only)
     - pass-0 hold registers of the last stage
     - 64
     - ``S_stage_valid[6]``
     - not run by the testbench
     -
   * - ``U_local_cell_clkgate``
     - local message register
     - 69
     - decode of the stage 6 valid and target
     - not counted
     -
   * - ``U_next_cell_clkgate``
     - next-tile top message
     - 64
     - decode of the load input registers
     - not counted
     -
   * - ``U_left_cell_clkgate``, ``U_right_cell_clkgate``
     - link output registers
     - 67 each
     - decode of the stage 6 valid and target
     - not counted
     -
   * - ``U_down_cell_clkgate``
     - ``O_down_msg``
     - 64
     - decode of the local message register
     - not counted
     -

The seven new gates add up to an estimated 1.30 mW of clock power saved in
the partition on the workload, from 1,006 flops. The five new enable and
window flops and the six more gate cells cost about 0.05 mW of it, and the
layout's clock tree and wires will give back part of the rest. Every saving
grows with the clock rate, so at 96 MHz the total is about 1.49 mW (1.30 x
96 / 84).

The flop counts in the table are release 1.2's. Release 1.5's rebalanced
message unit changes two of them, counted from the RTL and not from the
netlist: ``U_minimum_cell_clkgate`` clocks 272 flops (the clamp flag and
picked difference of stage 3), and the phase sequencer's registered read
selects put 188 flops on the free clock, against 32 before. The other rows
were not counted again.

Notes on the message stages:

* Stage s loads when stage s-1 holds a read. The minimum and prefix gates
  each serve several stages, so their flops are high while any of those
  stages loads. This opens them for one and two cycles more per burst of
  reads than a gate per stage would, and saves three gates.
* An empty stage keeps stale values. Every output of the message unit is
  qualified by the valid of its own stage, so the port values are the same
  as with free-running stages in every cycle.
* The link windows are decoded from the sequencer's next state and cover the
  cycles in which the link checks of the phase sequencer allow a write, one
  cycle earlier at the port, plus the init and idle states (the column wrap)
  and the last decision cycle. Checks in ``column_module`` fail on a link
  valid outside its window.

Registers left on the free clock:

* The load input registers (69 flops). The top loads a column at its own
  pace, so no flop inside the partition knows a load a cycle ahead, and an
  enable taken from the port would leave the gate 30% of the period.
* The tile parameters (9 flops, about 0.03 mW). A gate costs about 1% of the
  testbench's simulation time, which is worth more here than the saving.
* Stage valids, decision tags, the sequencer and the port strobes, which
  change in most cycles or are too few for a gate.

Each gate adds to the simulation time of the testbench, because the
simulator schedules every gated clock as a clock of its own. We counted
instructions of the ``workload`` run with ``valgrind --tool=callgrind`` on
the testbench build of ``make bench``: 7.39 G for release 1.1, 7.16 G for the
same registers with load conditions and no new gates, and 7.76 G (5.1% over
release 1.1) with the seven gates, four copies of each in the top. Driving
all six message stages from six gates instead of three cost 3.3% more. The
twelve sign-off runs of ``make bench`` took 30.1 to 31.0 s for release 1.1
and 31.9 to 32.6 s with the gates, three runs of each taken in turn on the
same machine (load 3 to 4.5).

Resets
------

``IO_core_rst_n`` and ``IO_apb_rst_n`` are asserted asynchronously and
released through ``cell_rstsync`` in their own domain, as the customer's
VHDL Code Design Rules, section 5.2.1, recommend. The handshake halves take
the AND of both ports through synchronizers of their own, so either reset
restarts both handshakes. The partitions re-register the top's synchronized
core reset in two flops of their own, so all four leave reset in the same
cycle. What each reset clears and its minimum length are in
:doc:`specification` (Resets).

At the top the synchronized core reset is distributed by two trees that the
flow builds itself (:doc:`floorplan`, Reset trees). The partitions' four
reset pins hang on a copy of the reset multiplexer beside
``IO_core_rst_n``, so that the bypass in shift mode reaches them over one
repeater chain each, and the other 5,716 reset pins hang on a tree of leaf
and region drivers built from their placed positions. Both trees take the
same two inputs as the multiplexer, so in ``func`` every reset pin still
releases from the synchronizer's second flop. The bound of one core period
on each reset port counts from the port through either tree.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - APB parameter set and enable to the core shadow
     - request and acknowledge through ``cell_sync2``, held data sampled
       twice while the synchronized request is up, taken when both samples
       agree
   * - status events and performance figures to the APB registers
     - the same handshake in the other direction
   * - both reset ports
     - asynchronous assertion, two-flop synchronized release

The constraints bound each crossing and each reset port to one core period
with ``set_max_delay -ignore_clock_latency`` and drop its hold check.

That bound is one core period, 10.416 ns (11.904 ns up to release 1.4).
Every step of the handshakes and synchronizers counts edges of one clock,
so the steps are the same at 3.84 core cycles per APB cycle and at the 3.36
of the bench's other period (11.904 ns), and only their sums in time move.
A reset of the minimum length (120 ns) lasts 11.5 core cycles at 10.416 ns
(120 / 10.416) and 10.1 at 11.904 ns, more than the two edges that each
synchronizer needs. The crossing times at both ratios are in
:doc:`interface` (Crossing times), and the testbench's bounds in
:doc:`specification` (Clock ratio).

Since release 1.1 the frame-completed event goes through the status
handshake as bit 61 of the set, which grew from 61 to 62 bits. The bit is
held in ``S_event_pending[5]`` and ``S_figure_hold[61]`` on the core side
and taken with the rest of the set when two samples agree, so it needs no
crossing of its own. It reaches STATUS bit 5 at most 13 APB edges after the
last depth beat of the frame transfers (:doc:`interface`, Crossing times).
The interrupt register, and the force register that release 1.4 adds in
front of it, are ordinary ``apb_clk`` registers and cross nothing. The bound
from ``core_clk`` registers to ``apb_clk`` covers one endpoint more than in
release 1.0 (``S_figure_1buf[61]``). With the new
flops' reset pins, the sign-off command counted 13,214 excepted endpoints
at the top of release 1.1 in its ECO run e3, against 13,178 in release 1.0
(``runs/eco_1_1.rst``).

Test modes
----------

In ``shift`` both clocks run at 40 ns, ``IO_scan_en`` and ``IO_scan_mode``
are 1, every clock gate is open and every reset synchronizer passes its
port straight through. Scan is full scan with muxed flops in ten chains:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - 0 to 7, two in each partition
     - 2,251 or 2,252 each
     - ``core_clk``
   * - 8
     - top flops
     - ``core_clk``
   * - 9
     - top flops
     - ``apb_clk``

The interrupt adds two ``core_clk`` flops (``S_event_pending[5]`` and
``S_figure_hold[61]``) to chain 8 and ten ``apb_clk`` flops to chain 9.
These are ``S_figure_1buf[61]``, ``S_figure_2buf[61]``, STATUS bit 5, the
six bits of IRQ_ENABLE and the interrupt register. Release 1.1's ECO put
them after each chain's first flop, and chains 8 and 9 measured 5,826 and
276 flops (run e3), against 5,824 and 266 in release 1.0. Release 1.2
stitches the chains by location from the folded netlist, so the lengths of
its chains are measured by ``make scan-shift`` and recorded in the run
record of r3.

No chain mixes clocks or ends on a synchronizer's first stage. ``make
scan-shift`` flushes every chain of the routed netlists.

Release 1.3 adds spare flops, 44 at the top and 8 in each partition
(``sdfrtp_1`` and ``sdfstp_1``). Their clock, data, scan input and scan
enable pins are tied low and their reset or set pin high, so they are
unclocked, load no clock tree and are on no chain. They are created after
the scan stitch. The stitch, the floorplan checks, the clock tree reports
and flat timing count them on lines of their own and fail on any other flop
that is off a chain or has a tied clock. A metal-only change that uses a
spare flop gives it a leaf of its own clock and joins it to a chain of that
clock (integration notes, Metal-only changes).

Release 1.4 uses one spare flop, ``spare_apb_3_sdfrtp_1``, as the force
register of IRQ_TEST. It takes the free-running leaf
``clknet_leaf_5_IO_apb_clk``, so ``apb_clk`` clocks 277 flops at the top
against 276 in release 1.3, and 43 spare flops stay tied. It joins chain 9
after that chain's first flop
(``U_sys_reset_module.U_apb_cell_rstsync.S_rst_1buf``), and chain 9 grows
from 276 to 277 flops. Chain 8 (5,831 flops) and the
partitions' chains are release 1.3's. The clock report of the changed top
fails unless ``core_clk`` keeps every sink of release 1.3 and ``apb_clk``
gains this one alone.

Release 1.5 folds the force register into the sources and places the spare
clusters again. The top then holds 50 spare flops, 18 of them in the APB
group, and each partition 8 as before, all tied as above
(:doc:`spares_castlegar_bpe_top`). Its top logic adds 76 ``core_clk``
flops (``S_frames_plus`` in ``perf_module`` and a copy of ``cost_scale``
for each lane in ``census_module``), so chain 8 is longer than release
1.4's. On the routed netlists of the closing run r9, ``make scan-shift``
measures eight partition chains of 2,340 flops (two in each copy), the
top's chain of 5,907 and the ``apb_clk`` chain of 277, and shifts all ten
without error.

Timing exceptions
-----------------

Every exception in the constraints bounds a reset port or the APB crossing,
apart from the case analysis that sets each mode. None of them covers a path
between registers of one clock. ``make exceptions`` checks this on the
routed layout of each level at the slow corner. It probes each path
exception alone, counts the endpoints of the paths that it names, and fails
if one of those paths starts and ends at registers of the same clock. It
also reads the constraints that each level's flow uses, in which the scan
controls are left free.

The reset bounds end at the rising edge of the register reset pins and the
partitions' ``I_rst_n``. The rising edge is the release, the only edge with
a recovery or removal check. The assertion edge ends at the synchronizers'
reset pins with no check, and the timer does not follow a clear arc into the
synchronized reset tree, so assertion adds no endpoints. The crossing
bounds start at the registers of one domain and end on the other clock.

The counts below are from ``make exceptions`` at the commit that narrowed
the constraints (6f1515a), on the layouts routed before it, at 84 MHz. Each
is in endpoints, per exception and mode, and a bound and its hold cut are
counted apart, as sign-off counts them. The period does not change which
endpoints an exception covers, but the flops that release 1.5 adds do.
On the routed layouts of the closing run r9, ``make exceptions`` counts in
the partition 4 excepted endpoints of 11,264 timed in ``func`` and 3,216
in ``shift``, and at the top 190 of 19,915 in ``func`` and 13,188 in
``shift``, with no path between registers of one clock excepted.

.. list-table:: Top level
   :header-rows: 1

   * - exception
     - kind
     - ``func``
     - ``shift``
   * - ``set_max_delay`` from ``IO_core_rst_n``
     - reset release
     - 6
     - 6,036
   * - ``set_false_path -hold`` from ``IO_core_rst_n``
     - reset release
     - 6
     - 6,036
   * - ``set_max_delay`` from ``IO_apb_rst_n``
     - reset release
     - 6
     - 377
   * - ``set_false_path -hold`` from ``IO_apb_rst_n``
     - reset release
     - 6
     - 377
   * - ``set_max_delay``, ``apb_clk`` registers to ``core_clk``
     - crossing
     - 19
     - 19
   * - ``set_max_delay``, ``core_clk`` registers to ``apb_clk``
     - crossing
     - 63
     - 63
   * - ``set_false_path -hold``, ``apb_clk`` registers to ``core_clk``
     - crossing
     - 19
     - 19
   * - ``set_false_path -hold``, ``core_clk`` registers to ``apb_clk``
     - crossing
     - 63
     - 63
   * - ``set_case_analysis`` on ``IO_scan_en`` and ``IO_scan_mode``
     - scan controls
     - 0
     - 0
   * - total
     -
     - 188
     - 12,990

.. list-table:: Partition
   :header-rows: 1

   * - exception
     - kind
     - ``func``
     - ``shift``
   * - ``set_max_delay`` from ``I_rst_n``
     - reset release
     - 2
     - 1,431
   * - ``set_false_path -hold`` from ``I_rst_n``
     - reset release
     - 2
     - 1,431
   * - ``set_case_analysis`` on ``I_scan_en`` and ``I_scan_mode``
     - scan controls
     - 0
     - 0
   * - total
     -
     - 4
     - 2,862

In ``func`` each reset port reaches only the two flops of each synchronizer
that it feeds. At the top these are its own domain's synchronizer and both
handshake synchronizers. In ``shift`` the scan bypass takes each
port to every reset pin of its domain and to the handshake registers of the
other (208 ``apb_clk`` flops from ``IO_core_rst_n``, 111 ``core_clk`` flops
from ``IO_apb_rst_n``), and ``IO_core_rst_n`` to the four partitions'
``I_rst_n``. These bypass paths are nearly all of the count. They start at a
port, and sign-off requires an asynchronous input to keep a bound with its
hold cut instead of a port budget.

Before the change, the reset bounds named the port alone and the crossing
bounds named both clocks. The reset bounds then also ended at the scan
bypass muxes' inputs, which case analysis cuts in ``func``. The crossing
bounds also took in the reset ports' paths into the other domain, which the
reset bounds already held to the same period (11.904 ns at the time).

.. list-table:: Excepted endpoints by kind, both modes
   :header-rows: 1

   * - kind
     - top before
     - top after
     - partition before
     - partition after
   * - reset release at the synchronizers (``func``)
     - 24
     - 24
     - 4
     - 4
   * - reset through the scan bypass (``shift``)
     - 12,826
     - 12,826
     - 2,862
     - 2,862
   * - bypass mux inputs cut by case analysis (``func``)
     - 14
     - 0
     - 2
     - 0
   * - reset ports' paths under the crossing bounds
     - 646
     - 0
     - 0
     - 0
   * - APB crossing between registers
     - 328
     - 328
     - 0
     - 0
   * - scan controls
     - 0
     - 0
     - 0
     - 0
   * - total
     - 13,838
     - 13,178
     - 2,868
     - 2,866

Sign-off gives the same totals. We ran ``signoff run`` with ``--only
sdc,constrained,exceptions,slack,crossings,record`` on each level's current
layout, before and after the change. Every check but ``record`` passed both
times, and ``record`` failed after the change only on the moved
``excepted_endpoints``. A third run with ``--record`` renewed those figures
in ``runs/signoff.csv``. Sign-off also counts case analysis among its
exceptions, two per mode.

.. list-table:: Sign-off figures at 84 MHz
   :header-rows: 1

   * - figure
     - top before
     - top after
     - partition before
     - partition after
   * - exceptions
     - 20
     - 20
     - 8
     - 8
   * - excepted endpoints
     - 13,838
     - 13,178
     - 2,868
     - 2,866
   * - timed endpoints
     - 39,073
     - 39,068
     - 21,455
     - 21,454
   * - setup slack (ns)
     - 1.769
     - 1.769
     - 0.936
     - 0.936
   * - hold slack (ns)
     - 0.113
     - 0.113
     - 0.140
     - 0.140

Our script counts 39,224 timed endpoints at the top after the change,
against sign-off's 39,068. We have not traced the 156 endpoints between
them. The partition's counts agree.

The layouts need no rerun for the change. In the constraints that the flows
read, the reset bounds cover the same endpoints as before (1,431 in the
partition, 6,036 and 377 at the top), and the reset ports' paths that left
the crossing bounds keep the same bound. The partition's flow also cuts hold
from ``I_scan_en`` and ``I_scan_mode`` (5,985 endpoints), which sign-off
does not read.

The reset bounds are the only exceptions within one clock, from a port timed
on a clock to registers of that clock. They rest on the testbench.
``resets`` applies each reset alone and both together in mid-traffic, and
``reset_sweep`` applies each alone at every core-cycle offset across the
parameter and status transfers, 72 at 10.416 ns and 64 at 11.904 ns (both
together at every eighth). ``make scan-shift`` holds both reset ports high
through every shift. There is no multicycle path.

We saw ``make exceptions`` fail on a scratch copy of the partition's
``func`` constraints in which the hold cut was written as ``-to [get_cells
U_core_cell_rstsync.*]``. It reported the hold path from ``S_rst_1buf`` to
``S_rst_2buf``.
