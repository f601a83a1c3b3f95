Integration notes
=================

Castlegar-BPE goes to chip integration as one hardened block,
``castlegar_bpe_top``, 3666.56 x 1833.28 um. It holds four placed copies of
the hardened partition ``column_module`` and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, routes met1 to met5, and
carries its power on met4 and met5.

Release 1.2 builds both levels from sources that hold the interrupt
output ``IO_apb_irq``. Release 1.1 introduced it as an ECO on release 1.0's
routed top, and release 1.2 folds it into the RTL, constraints and pin
placement. The section Interrupt output below says what it adds at the
block's boundary. Release 1.3 adds spare cells at both levels for later
metal-only changes, with the same RTL, pins and outlines (Metal-only
changes below).

Unless a figure names another run, it comes from the closing run r1, a
``make signoff`` from a clean checkout of commit 4f7d39f that rebuilt both
levels and gave SIGNOFF PASS at ``column_module`` and
``castlegar_bpe_top`` (record in ``runs/r1_closing_run.rst``). That is
release 1.0. Figures of release 1.1 name its closing run r2 or its ECO runs
e1 to e3, those of release 1.2 its runs r3 to r6, those of release 1.3
its closing run r7 (``runs/r7_closing_run.rst``), and those of release 1.4
its closing run r8 or its ECO builds m1 and m2 (``runs/eco_1_4.rst``).

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/``
from a clean checkout. Its prerequisites are the stage targets
``column-final``, ``column-abstract`` and ``top-final``, which build what is
out of date, and it runs no flow of its own. It
fails if any view below is missing or empty, or if a signal pin of the
top's LEF is not on its release 1.1 shape (Pin placement), and writes
``views.sha256`` beside them. ``make signoff`` runs it after both levels
are built.

.. list-table::
   :header-rows: 1

   * - view
     - ``column_module/``
     - ``castlegar_bpe_top/``
   * - GDS
     - ``column_module.gds``
     - ``castlegar_bpe_top.gds``, with the partitions and SRAMs merged
   * - LEF abstract
     - ``column_module.lef``
     - ``castlegar_bpe_top.lef``
   * - Liberty
     - ``column_module.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib``
     - not written
   * - netlist
     - ``column_module.v``
     - ``castlegar_bpe_top.v``
   * - SPEF
     - ``column_module.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef``
     - ``castlegar_bpe_top.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef``
   * - SDC per mode
     - ``column_module.{func,shift}.sdc``
     - ``castlegar_bpe_top.{func,shift}.sdc``
   * - port budgets
     - ``column_module.budget.{func,shift}.{ss_100C_1v60,ff_n40C_1v95}.sdc``
     - 

Notes on the views:

* Both LEF abstracts are written from the routed databases, and give each
  input pin that reaches a gate the gate area behind it. ``make handoff``
  adds 0.06 um2 to any input pin left without one, so that antenna checks
  at the chip see every input as a gate, and fails if one remains. At the
  top, that is the 25 APB inputs that drive nothing (``IO_apb_paddr[1:0]``,
  ``IO_apb_pwdata[7:5]`` and ``IO_apb_pwdata[31:12]``).
* The partition's Liberty views are written from its routed layout and the
  SPEF of the same corner, one corner per session, so the fast view keeps
  the fast clock-to-output. ``make handoff`` checks the nominal voltage and
  temperature of each view against its corner name.
* Each view holds two setup arcs at ``I_rst_n``, selected by
  ``I_scan_mode`` with ``when`` conditions. Under ``I_scan_mode`` low the
  arc is the reset synchronizer's, timed on the partition's propagated
  clock. Under ``I_scan_mode`` high it is the reset tree behind the scan
  bypass, timed with ideal clocks, because the top bounds that path from its
  own reset port without clock latency. A timer that holds
  ``IO_scan_mode`` by case analysis therefore takes the arc of its mode, and
  one that leaves it free takes both. The views carry no hold arc at
  ``I_rst_n``, as the partition's constraints check no hold there.
* The SPEF at ss is extracted with the kit's maximum RC rules, at tt with
  the nominal and at ff with the minimum rules. The top's SPEF holds no
  partition nets. For flat timing, read the partition's SPEF once per copy
  with ``read_spef -path``, as ``scripts/flat_timing.tcl`` does.
* The project SDC files source the sign-off helper ``sdc.tcl`` for the mean
  clock arrival that port budgets count from, so they do not load outside
  the project. The SDC per mode in the hand-off is therefore written
  resolved: each level's routed database is read with both corners'
  parasitics and its constraints, and written out with every port budget,
  register list and clock as plain commands and names. The clocks are
  written as propagated. The budget SDC files need no helper either,
  because they hold the mean arrival as a number.
* ``make handoff`` times each resolved SDC against the constraints that it
  came from, in both modes at ss and ff, by worst setup and hold slack and
  by the number of timed endpoints. In the router, on the routed database,
  the slacks must agree within 1 ps. In a plain OpenSTA session that reads
  only the hand-off netlist, Liberty, SPEF and the resolved SDC, reading it
  must print nothing, no helper may be loaded, and the slacks must agree
  within 2 ps of those of the original constraints in the same kind of
  session. The margin is wider there because the helper picks its own
  reference register for the port budgets from OpenSTA's arrivals. Logs are
  in ``build/handoff/reports/sdc.*.log``, and the figures of r1 are in
  ``runs/handoff_sdc_flat.rst``.
* Note that OpenSTA and the router do not take a port delay's reference pin
  alike. The router uses the early arrival at the reference register with
  pessimism removal, OpenSTA the late arrival without it, so the
  partition's worst setup slack in ``func`` at ss reads 0.785 ns in the
  router and 0.805 ns in OpenSTA from the same SDC.
* No Liberty view of the top is written. The chip times the block from its
  netlist and SPEF, with the partition netlist for each copy.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``IO_core_clk``
     - 96 MHz (10.416 ns)
     - 25 MHz (40 ns)
   * - ``apb_clk``
     - ``IO_apb_clk``
     - 25 MHz (40 ns), asynchronous to ``core_clk``
     - 25 MHz (40 ns)

Both clocks enter on the west edge and are driven like a
``sky130_fd_sc_hd__buf_2``. The chip's tree must meet the block's own
insertion so that its neighbours see the block's flops and SRAMs at the
same time as their own. The limits are 6.0 ns of insertion at every flop
and SRAM clock pin and 0.8 ns of skew across both levels, counted from the
block's clock port.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion, min / max (ns)
     - late arrival (ns)
     - skew (ns)
     - mean at the top's flops (ns)
   * - ``core_clk``, ss_100C_1v60
     - 4.039 / 4.308
     - 4.524
     - 0.270
     - 4.200
   * - ``core_clk``, ff_n40C_1v95
     - 1.488 / 1.617
     - 1.698
     - 0.129
     - 1.562
   * - ``apb_clk``, ss_100C_1v60
     - 0.810 / 0.826
     - 0.868
     - 0.016
     - 0.819
   * - ``apb_clk``, ff_n40C_1v95
     - 0.328 / 0.338
     - 0.355
     - 0.010
     - 0.333

The first three columns come from ``make clock-tree`` in r1 (logs
``build/flat/final/clock.*.log``), which times both levels flat with
extracted parasitics and takes each arrival midway between early and late.
The 8 clock pins of SRAM port 1 are tied low and are not counted. The means
come from ``make top-final`` in r1
(``build/castlegar_bpe_top/final/clocks.*.log``). Both modes give the same
figures. A chip neighbour that exchanges data
with the block directly should be balanced to the mean, because the
port budgets below count from the mean arrival at the top's port registers.

Port timing
-----------

The budgets are set with ``at_mean_arrival`` of the port's clock, so they
count from the mean clock arrival at the block's registers. Every input is
driven like a ``sky130_fd_sc_hd__buf_2`` and every output sees 20 fF.
Minimum delays are 0 ns on every port, and hold is fixed inside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, max delay outside
     - ``shift``, max delay outside
   * - ``IO_pix_valid``, ``IO_pix_left_data[7:0]``,
       ``IO_pix_right_data[7:0]``, ``IO_pix_frame_start``,
       ``IO_pix_line_start`` (in), ``IO_pix_ready`` (out)
     - ``core_clk``
     - 5.4 ns
     - 20.0 ns
   * - ``IO_depth_ready`` (in), ``IO_depth_valid``,
       ``IO_depth_data[31:0]``, ``IO_depth_frame_start`` (out)
     - ``core_clk``
     - 4.8 ns
     - 20.0 ns
   * - APB3 inputs and outputs, ``IO_apb_irq`` (out)
     - ``apb_clk``
     - 20.0 ns
     - 20.0 ns
   * - ``IO_scan_in[8:0]``, ``IO_scan_out[8:0]``
     - ``core_clk``
     - 5.4 ns
     - 20.0 ns
   * - ``IO_scan_in[9]``, ``IO_scan_out[9]``
     - ``apb_clk``
     - 20.0 ns
     - 20.0 ns
   * - ``IO_core_rst_n``, ``IO_apb_rst_n``
     - own domain
     - bounded to 10.416 ns from the port edge, no hold check
     - the same, and the port reaches every flop's reset directly
   * - ``IO_scan_en``, ``IO_scan_mode``
     - static
     - held at 0
     - held at 1

Flat timing in r1 (``make flat-timing``, logs
``build/flat/final/timing.*.log``) meets these budgets with a worst setup
slack of +0.863 ns in ``func`` and +1.604 ns in ``shift`` at ss, and a worst
hold slack of +0.503 ns at ss and +0.116 ns at ff.

Flat timing reads the partition's SPEF once per copy and fails on any
driver without parasitics outside three kinds, which drive no wire. In r1
there are 441 at every corner and mode, over 84,407 cells:

* 177 unused outputs of tie cells, which have no net;
* 8 buffers and inverters that repair left as loads on data nets, whose
  outputs have no net;
* 256 read data outputs of the SRAMs' second port (``dout1``), which the
  wrappers hold deselected, on nets without loads.

This replaces a tolerance of one driver in a hundred cells, which would
have passed a copy whose boundary nets had no parasitics.

Pin placement
-------------

Every signal pin is on met3, on the west or east edge. The chip already
routes to release 1.1's pins, so every top pin of release 1.2 stands on its
release 1.1 shape:

* ``flow/top/pins.tcl`` places each of the 163 signal pins on the layer and
  rectangle of ``flow/top/pin_table.tcl``, which
  ``scripts/handoff/pin_table.py`` generated from release 1.1's top LEF. It
  stops when a row names no port of the design, or when the numbers of
  placed pins, rows and signal ports differ.
* ``make handoff`` compares every signal pin of the new top LEF with the
  same table (``scripts/handoff/pin_check.tcl``). It fails on a pin that
  moved or changed layer or size, on a missing pin and on a pin that
  release 1.1 did not have. The check was seen to fail on a LEF with
  ``IO_apb_paddr[0]`` moved by 0.14 um, and on release 1.0's LEF, which
  lacks ``IO_apb_irq``.

The spans below are pin centres in the table, measured from the die's south
edge. The pins of release 1.0 have the same spans in the routed DEF of r1.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - clocks, resets, scan, pixel stream
     - west, in the channel between the SRAM rows
     - met3
     - 1267.86 to 1380.74
   * - APB3
     - west, above the channel
     - met3
     - 1586.10 to 1743.86
   * - ``IO_apb_irq``
     - west, among the APB3 pins, in the free slot at their pitch nearest
       the middle of the group
     - met3
     - 1685.23 to 1685.53
   * - depth stream
     - east, beside the depth FIFO
     - met3
     - 132.26 to 189.38
   * - ``VDD``, ``VSS``
     - met5 straps across the die
     - met5
     - see the power feed section

Power
-----

The chip must connect ``VDD`` and ``VSS`` to the top's straps at the points
that the power feeds section lists, and the drop that results is given
there too. The drop budget assumes 4 mW for each SRAM, as the specification
sets, and the power feeds section says how sign-off adds it to the
macros' own power.

Power feeds
-----------

The chip's power ring meets the block only at the die edge, on the ends of
the top's met4 and met5 straps. The partitions have no supply of their own
and are fed only through the vias from the top's met5 straps onto their met4
straps. Sign-off is given these points as ``[power] sources`` at each level,
so the drop along the straps is part of both figures.

.. list-table::
   :header-rows: 1

   * - level
     - feed points
     - ``VDD``
     - ``VSS``
   * - ``castlegar_bpe_top``
     - west and east ends of every met5 strap (x = 10.12 and 3,656.08 um),
       south and north ends of the met4 straps that reach the edge of the
       grid
     - 132 on met5, 134 on met4
     - 134 on met5, 134 on met4
   * - ``column_module``
     - met5-to-met4 vias of the top, in the partition's own coordinates
     - 580 on met4
     - 551 on met4

The ring must meet every strap end listed. A met4 strap of the top that
stops at an SRAM or a partition is fed through the grid only. All four
copies of the partition are placed R0 at the same height (y = 111.52 um)
under met5 straps at 27.2 um for each net, so each copy sees its vias at the
same points, and one set of feeds serves all four.

``scripts/power_feeds.py`` derives the points from the routed DEF files of
both levels and writes them between the ``POWER FEEDS`` comments of
``signoff/column_module.toml`` and ``signoff/castlegar_bpe_top.toml``
(``make power-feeds``). ``make power-feeds-check`` derives them again and
fails when the committed points differ from the layouts, so a new layout of
either level needs ``make power-feeds`` before its sign-off run. The script
stops when a placement is turned, when the placements see different vias
(each would then need a run of its own), or when a via misses the
partition's met4 straps.

Each level's limits allow 1.5% of the 1.80 V supply, and the two drops add.
``make ir-sum`` reads the sign-off runs of both levels and checks, for each
rail, the partition's worst drop plus the top's drop against the 3% of the
specification. The top's voltage file holds one node for each partition
copy, not one for each feed, so the sum takes the top's worst drop on the
rail, which bounds the drop at every feed. The drop at the partition copies
is printed beside it. The script stops when either run was fed over its
pins rather than at the feed points.

Sign-off solves the drop at the typical corner on the power of the workload.
In r1 each SRAM draws the power of its typical Liberty view on the workload
(2.34 mW, with port 1 idle) plus the 4 mW for each SRAM in the top's
limits, 6.34 mW in all. Each partition copy draws the 10.67 mW of its own
run. From release 1.2 each SRAM's ``clk0`` is gated by its chip select, so
in r6 the eight SRAMs draw 0.384 mW from their Liberty view besides the
fixed 32 mW, each partition copy draws 7.31 mW and the whole top
78.49 mW. The table below is r1's. The drops of r6 are in the table
of targets in the README and in ``runs/power_1_2.rst``.

.. list-table::
   :header-rows: 1

   * - rail
     - ``column_module``
     - ``castlegar_bpe_top``
     - top at the partitions
     - sum, with the top's worst
   * - ``VDD``
     - 0.104 mV (0.006%)
     - 6.92 mV (0.38%)
     - 4.656 mV
     - 7.024 mV (0.39%)
   * - ``VSS``
     - 0.094 mV (0.005%)
     - 6.61 mV (0.37%)
     - 5.012 mV
     - 6.704 mV (0.37%)

These figures are from the sign-off ``ir`` check of both levels and
``make ir-sum`` in r1, at the feed points above.
``runs/ir_feed_points.rst`` compares them with the runs ir1 and ir2 on the
layouts of c5 and t4. The top's worst drop on both rails is at the SRAM of
line buffer bank 0 in the second row (R0), the place farthest from the
ring. Its drop at the partitions is largest at ``U1_col_column_module``
on ``VDD`` and at ``U2_col_column_module`` on ``VSS``.

Scan chains
-----------

Ten chains run from ``IO_scan_in[c]`` to ``IO_scan_out[c]``. Shift mode holds
``IO_scan_en`` and ``IO_scan_mode`` at 1 and runs both clocks at 40 ns. The
lengths are those written by the top flow (``build/castlegar_bpe_top/scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - length
   * - 0, 1
     - ``core_clk``
     - ``U0_col_column_module`` chains 0 and 1
     - 2251, 2252
   * - 2, 3
     - ``core_clk``
     - ``U1_col_column_module`` chains 0 and 1
     - 2251, 2252
   * - 4, 5
     - ``core_clk``
     - ``U2_col_column_module`` chains 0 and 1
     - 2251, 2252
   * - 6, 7
     - ``core_clk``
     - ``U3_col_column_module`` chains 0 and 1
     - 2251, 2252
   * - 8
     - ``core_clk``
     - top flops
     - 5824
   * - 9
     - ``apb_clk``
     - top APB flops
     - 266

``make scan-shift`` flushed every chain of the routed netlists of r1 with
no wrong or unknown bit, and measured each length as listed (SCAN PASS in
``build/checks/scan/``).

In release 1.1 chain 8 held 5,826 flops and chain 9 held 276, because the
ECO appended two ``core_clk`` flops and ten ``apb_clk`` flops after the
first flop of those chains (run e3, ``runs/eco_1_1.rst``). Release 1.2
stitches the top's chains by location again, from the folded netlist, so
the interrupt's flops take their places in chains 8 and 9 like any other
top flop. ``make scan-shift`` measures the length of every chain of release
1.2, and the lengths are recorded in the run record of r3.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through the two-flop synchronizer ``cell_rstsync`` in its own domain, and the
partitions re-register the synchronized core reset in two flops of their
own. With ``IO_scan_mode`` at 1 both synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - minimum length
     - release to the last register
   * - ``IO_core_rst_n``
     - ``core_clk``
     - 120 ns (3 ``apb_clk`` periods)
     - 4 ``core_clk`` edges (2 at the top, 2 in the partitions)
   * - ``IO_apb_rst_n``
     - ``apb_clk``
     - 120 ns (3 ``apb_clk`` periods)
     - 2 ``apb_clk`` edges

What each reset clears is in :doc:`specification` (Resets). The four-state
check (``make four-state``) applies both resets at 120 ns, together and alone,
on the RTL and on the routed netlists, and passed in r1.

SRAM timing
-----------

The SRAM macro has only a typical view (``TT_1p8V_25C``). Both levels time
it with that view at every corner, with its cell delays derated by 10%
(0.90 early, 1.10 late), and we replace its 0.04 ns slew limit on address
and mask pins with the design's 0.75 ns. Every slack on a path to or from an
SRAM is therefore an estimate.

Partition budgets
-----------------

Every port of ``column_module`` is registered beside its pin, so the top
gets 70% of the period outside the partition and the partition keeps 30%.
The outside share is 70% of the 10.416 ns period rounded down to 0.1 ns,
7.2 ns. The scan ports give the top 7.9 ns (75.8%) in ``func``, three
quarters of the period rounded up to 0.1 ns, because their nets cross the
die from the west-edge scan pins to the eastern copies. The budgets count
from the mean clock arrival at the partition's registers, 2.483 ns at ss
and 0.878 ns at ff in the routed partition of run g7. ``make handoff`` writes them as SDC
for each mode and corner, with that arrival added to input delays and taken
from output delays, so the files need no helper.

The table below is generated by ``scripts/handoff/budgets.tcl`` from the
partition's SDC files. ``make budget-table`` rewrites it after ``make
handoff``. The present table was written by that script from the routed
partition of run g7 alone, before the top was built again at 96 MHz. A row is a bus whose bits share one budget.

.. budget table begin

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - direction
     - func: max / min from the mean clock arrival (ns), outside / inside
     - shift: max / min from the mean clock arrival (ns), outside / inside
     - driver or load
   * - ``I_cfg_slope``
     - 4
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_cfg_trunc``
     - 4
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_column_odd``
     - 1
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_core_clk``
     - 1
     - input
     - core_clk, 10.416 ns
     - core_clk, 40.0 ns
     - 
   * - ``I_left_msg``
     - 64
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_left_row``
     - 3
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_left_valid``
     - 1
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_load_data``
     - 64
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_load_kind``
     - 2
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_load_row``
     - 3
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_load_valid``
     - 1
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_right_msg``
     - 64
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_right_row``
     - 3
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_right_valid``
     - 1
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_rst_n``
     - 1
     - input
     - 0.0 at the pin, 10.416 over the path
     - 0.0 at the pin, 10.416 over the path
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_scan_en``
     - 1
     - input
     - held at 0
     - held at 1
     - 
   * - ``I_scan_in``
     - 2
     - input
     - 7.9 / 0.0, 76% / 24%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``I_scan_mode``
     - 1
     - input
     - held at 0
     - held at 1
     - 
   * - ``I_tile_start``
     - 1
     - input
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``sky130_fd_sc_hd__buf_2``
   * - ``O_depth_data``
     - 32
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_depth_valid``
     - 1
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_down_msg``
     - 64
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_down_valid``
     - 1
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_left_msg``
     - 64
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_left_row``
     - 3
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_left_valid``
     - 1
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_perf_read``
     - 1
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_perf_write``
     - 1
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_right_msg``
     - 64
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_right_row``
     - 3
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_right_valid``
     - 1
     - output
     - 7.2 / 0.0, 69% / 31%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``
   * - ``O_scan_out``
     - 2
     - output
     - 7.9 / 0.0, 76% / 24%
     - 28.0 / 0.0, 70% / 30%
     - ``0.02 pF``

.. budget table end

``make handoff`` checks the budgets twice:

* The budget SDC alone is read on the routed partition at each corner. In
  r1 the worst port slack was +0.815 ns (setup, ss) and +0.147 ns (hold, ff)
  in ``func`` (logs ``build/handoff/reports/readback.*.log``).
* Each of the four copies is timed flat at the top. Inputs must arrive
  within the input delay after the copy's own mean clock arrival, and the
  top must leave each output the time that the output delay allows (logs
  ``build/handoff/reports/placements.*.log``).

The margins of the flat check in r1 are below. A positive margin
means the top keeps within the budget. Hold margins are the same in both
modes. The last column is the worst slack of ``make flat-timing`` on the
same layouts through the copy's message, load, control, down and depth
buses (``BUS`` lines of ``build/flat/final/timing.*.log``), which covers
every port but scan and reset.

.. list-table::
   :header-rows: 1

   * - copy
     - ``func`` setup, ss, in / out (ns)
     - ``shift`` setup, ss, in / out (ns)
     - hold, ss, in / out (ns)
     - hold, ff, in / out (ns)
     - flat slack of its buses, ``func`` setup ss / hold ff (ns)
   * - ``U0_col_column_module``
     - 2.128 / 2.054
     - 6.528 / 6.454
     - 0.457 / 0.534
     - 0.150 / 0.125
     - 5.423 / 0.358
   * - ``U1_col_column_module``
     - 1.808 / 0.664
     - 6.208 / 5.064
     - 0.418 / 0.442
     - 0.146 / 0.109
     - 6.105 / 0.384
   * - ``U2_col_column_module``
     - 0.965 / 1.001
     - 5.365 / 5.401
     - 0.518 / 0.611
     - 0.169 / 0.145
     - 5.516 / 0.350
   * - ``U3_col_column_module``
     - 0.977 / 0.875
     - 5.378 / 5.275
     - 0.429 / 0.561
     - 0.148 / 0.145
     - 4.246 / 0.429

Some pins carry no timed path in one placement, and the check lists them
rather than judging them. ``I_column_odd`` is tied in every copy, column 0's
``O_left_*`` and ``O_perf_write`` are left open, and column 3's
``I_right_*`` is tied to zero.

Interrupt output
----------------

``IO_apb_irq`` is an active-high level interrupt from a register on
``apb_clk``. It is placed on the west edge among the APB pins and has the
APB output budget (20.0 ns outside on ``apb_clk`` in ``func``, and the same
20.0 ns in ``shift``). The APB reset clears it at once, and a core reset
leaves it as it is. Its behaviour and the registers behind it are in
:doc:`interface` (Interrupt).

Release 1.1 introduced the interrupt as an ECO on release 1.0's routed top.
Release 1.1's top views were written from the ECO database, and its
partition views were those of release 1.0. Release 1.2 folds the interrupt into the
sources, so ``make handoff`` writes the views of both levels from their own
layouts, as listed under Hand-off views.

The figures below are release 1.1's, from its closing run r2
(``runs/r2_closing_run.rst``, ECO record in ``runs/eco_1_1.rst``). Those of
release 1.2 will come from r3.

* ``IO_apb_irq`` is on met3 at the west edge, 0.3 um wide at y = 1,685.23
  um, among the APB3 pins. Release 1.2 keeps this shape.
* Its path from ``S_irq_reg`` through one output buffer meets the 20 ns
  budget with 17.10 ns of setup and 1.44 ns of hold at ss, in both modes,
  timed on the hand-off netlist, SPEF and resolved SDC. In release 1.2 the
  path also passes the gate that holds the port low during the APB reset,
  and r6 gives 16.28 ns of setup in func, 17.34 ns in shift and 1.26 ns of
  hold in both, timed the same way.
* The ECO added 66 cells (12 flops, 41 gates, 2 port buffers and 11 hold
  delay cells) and moved none.

Metal-only changes
------------------

Release 1.3 places spare cells at both levels, so that a later functional
change can be made in the metal layers alone on the released base layers.
The RTL, the pins, both outlines and every target are those of release 1.2.
The spares are not in the RTL, so the synthesized cell counts leave them out
and sign-off's equivalence check compares them with nothing.

Every spare is named ``spare_<cluster>_<n>_<cell>``, where ``<cell>`` is the
``sky130_fd_sc_hd`` cell without its prefix (``spare_apb_17_sdfstp_1``), and
scripts find spares by that pattern. A cluster holds one of two mixes. The
APB group ``apb`` lies within 60 um of the APB registers and holds a change
of release 1.1's size (Worked example below). Every other cluster is a
general one. Release 1.5 enlarges the APB group from 80 to 117 cells and
leaves the general mix as it was.

.. list-table::
   :header-rows: 1

   * - cells
     - general cluster
     - APB group
     - use
   * - ``sdfrtp_1``, ``sdfstp_1``
     - 1, 1
     - 12, 6
     - registers that reset to 0 and to 1, with scan pins
   * - ``mux2_2``
     - 1
     - 10
     - register load, read select
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 4, 2, 2
     - 33, 13, 10
     - logic and polarity
   * - ``xor2_2``
     - 1
     - 4
     - compare, parity
   * - ``a21oi_2``, ``o21ai_2``
     - 1, 1
     - 4, 4
     - AND-OR terms
   * - ``buf_4``
     - 1
     - 3
     - drive
   * - ``dlygate4sd3_1``
     - 1
     - 12
     - hold
   * - ``conb_1``
     - 1
     - 6
     - the cluster's ties
   * - all
     - 17 cells, 176.4 um2
     - 117 cells, 1,316.3 um2
     -

Every input of a spare is tied through its cluster's ``conb_1``. Reset and
set pins go to the high output and all other inputs to the low one, clock
pins included, and outputs are left open. Spare flops are unclocked and on
no scan chain. The logic spares are marked dont-touch, and
the flops are not, because a dont-touch flop stops the clock tree builder.

Each cluster is placed after global placement and the scan stitch. It is
anchored on a flop of its own unit whose clock pin is reached from the
cluster's clock port through buffers and inverters alone, so on a
free-running leaf once the tree is built. The spare flops go into the rows
just above and below the anchor, each centred on the anchor's clock pin,
and the other spares into rows beyond them. The anchor's own row gets no
spare, because detailed placement moved an anchor that the spares covered
by over 20 um (run k5). A general cluster takes the free-running flop of
its unit nearest to the median of its group (``wrap0``: nearest to column
3's east link pins), preferring one with at least two free-running
neighbours within 15 um, and no two anchors lie within 40 um of each
other. The APB group is anchored on an ``apb_clk`` flop that
has ``core_clk`` flops around it as well.

A change can clock a spare flop only from a free-running leaf that already
has a flop clock pin within 22 um (Manhattan distance) of the spare's own
clock pin, because that is what the ECO stage's clock check accepts. The
spare check (``scripts/spare_check.tcl``) holds the clusters to it after
placement, after the tree and after routing:

* every unused spare flop has a flop on a free-running leaf of its
  cluster's clock within 22 um (``core_clk`` for a general cluster,
  ``apb_clk`` for the APB group);
* at least two spare flops of the APB group have one of ``core_clk``
  within 22 um, for the core side of a status event, as release 1.1's
  change had two ``core_clk`` registers;
* the APB group lies within 60 um of an APB register, and every other
  cluster within 100 um of its unit's registers.

Where the spares lie, with the leaf nets of each clock and clock gate near
each cluster, is generated from the routed layouts by ``make spare-report``
(``scripts/spare_report.tcl``) and listed under Spares of the partition and
Spares of the top below. The head of each generated file names the database
that it was read from. Both tables were read from run k8 of release 1.5
(``runs/k_spares.rst``). Each table also gives, for every spare flop, the
free-running leaf nearest to its clock pin with the distance that the ECO
stage measures. ``make spare-report`` reads each level's own routed layout,
and ``SPARE_TOP_LAYOUT=changed`` with ``ECO_CHANGES`` reads the changed top
of a metal-only change with its list.

Rules for a change
~~~~~~~~~~~~~~~~~~

A change is first made in the RTL and resynthesized, and the new netlist says
which registers and gates it needs. It is then built from spares on the
released layout and checked against that netlist.

* Each new cell comes from the cluster nearest to what it joins and stays
  within 60 um of the register or pin that it serves, as in release 1.1.
  Take a signal from a copy near the cluster rather than from its far
  driver. In release 1.1's run e1 a new gate 0.4 pF of wire away from its
  source cost 2.2 ns.
* A used spare's inputs are taken off its tie and connected. Inputs that the
  new function does not need stay tied, and unused spares keep all their
  ties.
* The spares hold NAND, NOR, inverters, one XOR and the two AND-OR forms.
  Any other gate of the new netlist is built from them, and a ``mux2_2``
  with one input on a tie makes a 2-input AND or OR in one cell.
* A change in the partition changes all four copies, because one master
  serves them.

A spare flop takes its clock as follows:

* It takes a free-running leaf of its own clock, one that the spare table
  of the start layout lists within 22 um of that spare, and never a leaf
  only because it is the nearest. At the top the APB group lies among
  leaves of both clocks, where a register on the wrong clock fails the
  crossing check.
* The ECO stage's clock check refuses a leaf behind a clock gate. A
  register that the resynthesized netlist puts behind a gate therefore
  cannot be built from a spare flop. Most of the partition's leaves are
  gated. The tables still list the gated leaves near each cluster, which
  such a register would need.
* A branch of 22 um on met3 adds about 4.7 fF to the leaf (0.215 fF/um in
  the platform's wire model), the load of two ``sdfrtp_1`` clock pins
  (2.34 fF each at ss), so the leaf's own flops must be timed again after
  the change.
* The partition's arrivals are timed on the partition alone, from
  ``I_core_clk``. In flat timing the top's arrival at each copy's clock pin
  comes on top of them.

The register's reset value sets the cell:

* A register that resets to 0 takes ``sdfrtp_1``, with ``RESET_B`` on the
  reset net that the register has in the new netlist.
* A register that resets to 1 takes ``sdfstp_1``, with ``SET_B`` on that
  net.
* A register is never stored as its complement through inverters, because
  sign-off's equivalence check compares each register's reset and set.

Scan and hold:

* A new register joins the chain of its own clock by rewiring its scan pins.
  Its ``SCE`` goes to the scan enable that its chain neighbours use, its
  ``SCD`` to the ``Q`` of the flop that it follows, and its ``Q`` to the
  ``SCD`` of the flop that followed that one. It follows a chain's first
  flop and never heads a chain, since the scan input's delay cells are
  fitted to the first flop (release 1.1's run e2). The chain files that the
  scan shift check reads must then be updated with the new lengths.
* No chain may mix clocks or end on a synchronizer's first stage.
* A metal-only change cannot add a buffer, so hold is fixed with the
  cluster's ``dlygate4sd3_1`` between the driver and the pin that misses,
  and a long wire is driven by the cluster's ``buf_4``.

Making a change
~~~~~~~~~~~~~~~

A metal-only change of the top is made on the routed top of a release by
the ECO stage (``eco/eco.mk``, scripts in ``flow/eco/``). The changed RTL is
in the sources, and their synthesis (``make top-synth``) is the reference
that the change is proved against. The stage takes two settings, which have
no default because they belong to one change alone. Every target of the
stage stops make with a message when either is unset or names a file that
does not exist.

.. list-table::
   :header-rows: 1

   * - variable
     - what it names
     - release 1.4
   * - ``ECO_START_DEF``
     - the routed top DEF of the release that the change starts from. The
       build's partition (abstract, netlist and parasitics), SRAM views and
       top chain files must be that release's, because the stage and the
       checks read them from the build.
     - ``build/castlegar_bpe_top/final/castlegar_bpe_top.def`` of release
       1.3
   * - ``ECO_CHANGES``
     - the change list
     - ``runs/eco_1_4.changes``

The list's file name names the change. Its files are written to
``build/eco/<name>/`` and its changed database to the flow variant
``<name>`` (``build/eco/orfs/results/sky130hd/castlegar_bpe_top/<name>/``),
so two changes never share a folder.

The list holds one statement a line, and ``#`` starts a comment:

* ``use <spare> <role> <PIN>=<net> ...`` takes a spare for a role and
  lists every signal pin of its cell. An input that the function does not
  need names its tie net. A net whose name starts with ``eco_`` is new and
  must have exactly one driver, the output of a used spare. An existing net
  never gets a second driver.
* ``move <instance>/<pin> <net>`` moves an input pin of an existing cell to
  another net. A new flop joins its chain by a move of the next flop's
  ``SCD`` onto its ``Q``.

Net and instance names are written as in the netlist, with plain brackets.
Clock, reset and scan enable nets are read from the spare table generated
from the start layout, because leaf names change at every tree build.

``make eco-final ECO_START_DEF=... ECO_CHANGES=...`` runs the steps below in
order. Each step reruns only when the content of its inputs changes, and the
start is stamped, never rebuilt.

.. list-table::
   :header-rows: 1

   * - target
     - step
     - stops on
   * - ``eco-start``
     - reads the start DEF with the build's LEF views, marks every logic
       spare, tie and tie net dont-touch again (DEF carries no mark), and
       writes the start's netlist, database and parasitics at ss and ff
     - a start without spares
   * - ``eco-equiv``
     - applies the list to the start's netlist and proves the result equal
       to the synthesis of the sources, register by register, with scan
       held off
     - a difference, or no verdict
   * - ``eco-layout``
     - checks the list against the start, clears the marks of the listed
       spares and their tie nets, edits the connections, marks the tie nets
       again, routes the touched nets on met1 to met3 in a scratch session
       where every other net is held as special wiring, splices their
       wiring back, cures antennas with metal jumpers and checks the wiring
     - a spare that is in use, not on its own cluster's ties or not fully
       listed, a clock leaf that does not reach a clock port of the
       constraints through buffers alone or lies over 22 um from its spare,
       a wiring fault, and any cell added, removed, resized or moved
   * - ``eco-final``
     - the flow's final report and GDS merge on the changed database, the
       final DEF, netlist and parasitics, the touched nets' layers against
       the start, and timing of the whole top and through each touched net
       in both modes at ss and ff
     - an untouched net whose wiring differs from the start's, a path
       through a touched net with negative slack

After ``eco-final`` come the project's checks and the hand-off, with the
same two settings:

* ``make eco-checks`` writes the chain files of the change and runs the
  spare count with the list (used spares connected as listed and unmarked,
  unused spares on their ties and marked, every tie net marked), the clock
  loads against the start (each clock gains exactly the used flops on the
  leaves that the list names), flat timing, the clock tree, the bus table,
  scan shift of the top's chains, the four-state check, the floorplan and
  top checks and the power feeds on the changed top.
* ``make handoff-eco`` writes the hand-off views with the top's from the
  changed database and the partition's copied from the start's hand-off
  and held to it by hash.
* ``make eco-picture`` draws the clusters that the change takes spares from,
  with the used spares numbered.

The stage does not write the change's own sign-off configuration. Each
change needs one, with the locked limits and a ``[frozen]`` table for its
start, and the IR sum of the changed top (``make ir-sum``) reads that run.
Release 1.4's configuration is kept at its commit (``3ef6167``).

Worked example: release 1.1's interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We took the interrupt of release 1.1 (``runs/eco_1_1.rst``, Cells and nets)
as a change of the size that the APB group is meant to hold, and mapped it
on paper onto the group's spares. The ECO added 12 scan flops, 41 gates,
2 port buffers and 11 hold delay cells. Every one of the 12 flops resets to
0 on its domain's reset, and none sits behind a clock gate. Release 1.2
folded these registers into the RTL. In r7's routed DEF, from which the
tables come, ``S_event_pending[5]`` and ``S_figure_hold[61]`` sit on the
free-running ``core_clk`` leaf ``clknet_leaf_70_IO_core_clk``, and the ten
``apb_clk`` registers on free-running ``apb_clk`` leaves: eight on
``clknet_leaf_4_IO_apb_clk``, more than 100 um from the group's centre,
and one each on ``clknet_leaf_3_IO_apb_clk`` and
``clknet_leaf_5_IO_apb_clk``.

Leaf names are given anew at every build of the tree. A change list
therefore takes its clock and reset nets from the tables generated from
its own start database, never from an earlier build or from this example.
The names below are those of r7's layout, before release 1.4 took a
spare flop onto ``clknet_leaf_5_IO_apb_clk``:

* The nearest leaf of any clock is the free-running ``core_clk`` leaf
  ``clknet_leaf_71_IO_core_clk``, 6.4 um from the group's centre, with 17
  flops. The two ``core_clk`` flops take it, and the next free-running
  leaf is ``clknet_leaf_73_IO_core_clk`` at 34.3 um (18 flops). The
  nearest gated leaf, ``clknet_leaf_0__01457_`` at 72.1 um, is behind
  ``U_stat_perf_module.U_record_cell_clkgate``, which is open in 0.2% of
  the workload's cycles, so a flop there would load only when the
  performance figures do.
* ``apb_clk`` has no clock gate. Only one of its leaves lies within 22 um
  of the group's centre: ``clknet_leaf_5_IO_apb_clk`` at 18.6 um, with 26
  flops. The next are ``clknet_leaf_11_IO_apb_clk`` at 27.6 um and
  ``clknet_leaf_2_IO_apb_clk`` at 41.0 um (23 flops each). For no leaf to
  grow by more than three pins, the ten flops need four leaves, and the
  fourth is ``clknet_leaf_7_IO_apb_clk`` at 45.1 um (23 flops).

Only 9 of the 41 gates are muxes. The other 32 (``a21o``, ``and2``,
``and3``, ``a22o`` and the rest) have no spare of their own and were built
from the spare kinds, with inverted signals pushed through where that saves
a cell:

.. list-table::
   :header-rows: 1

   * - part of the change
     - release 1.1 gates
     - spare cells
   * - frame event on the core side
     - ``or2``, ``a21o``, ``mux2``
     - 1 ``nor2_2``, 2 ``inv_2``, 1 ``a21oi_2``, 1 ``mux2_2``
   * - two agreeing samples and the commit
     - ``and2b``, 2 ``mux2``, ``xnor2``, ``and2``, ``and3``
     - 1 ``nand2_2``, 3 ``nor2_2``, 3 ``inv_2``, 1 ``xor2_2``, 2 ``mux2_2``
   * - decode of STATUS and IRQ_ENABLE
     - 2 ``nor3``, ``and4bb``, ``nor4b``, 2 ``and3``
     - 5 ``nand2_2``, 6 ``nor2_2``, 1 ``inv_2``
   * - writes and STATUS bit 5
     - ``and4``, ``and2``, ``and3``, ``and2b``, ``a21o``
     - 7 ``nand2_2``, 3 ``nor2_2``, 1 ``inv_2``
   * - IRQ_ENABLE
     - 6 ``mux2``
     - 6 ``mux2_2``
   * - interrupt
     - 3 ``a22o``, ``or3``
     - 7 ``nand2_2``, 2 ``a21oi_2``
   * - read data and PSLVERR
     - ``nand2``, 2 ``and2``, ``and3``, 5 ``a21o``, ``a211o``, ``and2b``
     - 13 ``nand2_2``, 5 ``nor2_2``, 7 ``inv_2``, 1 ``a21oi_2``
   * - all
     - 41
     - 79: 33 ``nand2_2``, 18 ``nor2_2``, 14 ``inv_2``, 4 ``a21oi_2``,
       1 ``xor2_2``, 9 ``mux2_2``

The group's other kinds stand in for part of the rest. An ``o21ai_2``
with ``B1`` tied high is a NOR, an ``xor2_2`` with one input tied high is an
inverter, and a tenth ``mux2_2``, with one data input tied low, makes the
IRQ_ENABLE write strobe in place of an inverter and a NOR. The 32 gates
other than muxes then take 33 ``nand2_2``, 17 NOR, 13 inverters, 4
``a21oi_2``, one XOR and the tenth mux. Release 1.3's group of 80 cells
held the muxes, the delay cells and the port buffers, but only six
``sdfrtp_1`` and 40 small gates against the 12 flops and 68 small gates
that the change needs. Release 1.5 sizes the group from the change as
below, and keeps the six ``sdfstp_1`` for registers that reset to 1.

.. list-table::
   :header-rows: 1

   * - spare
     - release 1.1's change takes
     - in the group
     - left
   * - ``sdfrtp_1``
     - 12, its flops
     - 12
     - 0
   * - ``sdfstp_1``
     - 0
     - 6
     - 6
   * - ``mux2_2``
     - 10: 9 muxes and the write strobe
     - 10
     - 0
   * - ``nand2_2``
     - 33
     - 33
     - 0
   * - ``nor2_2``, and ``o21ai_2`` as NOR
     - 17
     - 13 and 4
     - 0
   * - ``inv_2``, and ``xor2_2`` as inverter
     - 13
     - 10 and 3
     - 0
   * - ``xor2_2`` as XOR
     - 1
     - 1 of the 4
     - 0
   * - ``a21oi_2``
     - 4
     - 4
     - 0
   * - ``dlygate4sd3_1``
     - 11
     - 12
     - 1
   * - ``buf_4``
     - 2 port buffers
     - 3
     - 1, for a long wire
   * - ``conb_1``
     - ties of the unused inputs
     - 6
     - 6

The group therefore holds release 1.1's whole interrupt, with one delay
cell, one ``buf_4`` and the six ``sdfstp_1`` left. It adds 37 cells and
372.9 um2 to release 1.3's group. The top has room for them (16.95% of its
rows with the spares in run k8), and the partition's spares are unchanged.

The clocks of those twelve flops are within reach in run k8. Every one of
the group's 18 spare flops has an ``apb_clk`` flop clock pin on a
free-running leaf within 22 um (21.7 um at most), and 16 of them have a
``core_clk`` one, where the change needs two.

Changes of the kinds that the group was first planned for are smaller. An
APB control bit with its read path takes one flop, a mux for its load, one
or two gates into the read multiplexer and a delay cell, and a new STATUS
event takes about five flops on the two clocks with their handshake gates.
The group holds several such changes at once.

Release 1.4: interrupt test register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds IRQ_TEST (0x034, bit 0 force), so that software can raise
``IO_apb_irq`` without a frame (:doc:`interface`, Register map). It is the
first change built on release 1.3's spares. Only the top's metal changes.
No cell is added, removed, resized or moved, fill stays, and the partition,
the SRAMs, the pins and both outlines are release 1.3's. The change is
written as a list of spare uses and pin moves, kept as
``runs/eco_1_4.changes``, and the ECO stage applies it to release 1.3's
routed top. The figures below come from the closing run r8 of commit
``3ef6167``, whose changed layout equals that of the working build m2 by
hash (``runs/eco_1_4.rst``). The sources now hold IRQ_TEST, and the
generic stage rebuilds the same changed DEF from release 1.3's routed top
and this list (``runs/eco_stage_generic.rst``).

In the resynthesized netlist the change is one ``apb_clk`` register on the
APB reset with its load, the decode of word address 0x00D, read bit 0, and
one more term into the interrupt register. It takes 12 spares of the APB
group:

* Two ``buf_4`` take address bits 3 and 5 at their ports, and four gates
  decode 0x034 from them and three existing decode nets.
* A mux ORs that hit into the block's own decode hit (``_01797_``), and the
  error response (``_21785_``) and the write fire (``_12075_``) move to the
  result, so an access to 0x034 completes without ``IO_apb_pslverr``.
* A mux with one input on the tie ANDs the write fire (``_01827_``) with the
  hit into the write strobe, and a second mux loads ``IO_apb_pwdata[0]``
  (``net257``) into the force register on that strobe.
* A mux ORs force into the interrupt register's input (``_11735_``), and
  another selects force for read data bit 0 at 0x034.

.. list-table:: Spares used by release 1.4
   :header-rows: 1

   * - instance
     - cell
     - role
     - pins and nets
   * - ``spare_apb_78_buf_4``
     - ``buf_4``
     - ``port_buffer``
     - ``A=IO_apb_paddr[3]``, ``X=eco_irq_test_paddr_3``
   * - ``spare_apb_79_buf_4``
     - ``buf_4``
     - ``port_buffer``
     - ``A=IO_apb_paddr[5]``, ``X=eco_irq_test_paddr_5``
   * - ``spare_apb_56_nor2_2``
     - ``nor2_2``
     - ``address_decode``
     - ``A=eco_irq_test_paddr_3``, ``B=_01797_``, ``Y=eco_irq_test_old_miss``
   * - ``spare_apb_48_nand2_2``
     - ``nand2_2``
     - ``address_decode``
     - ``A=eco_irq_test_paddr_5``, ``B=_01589_``, ``Y=eco_irq_test_upper_n``
   * - ``spare_apb_46_nand2_2``
     - ``nand2_2``
     - ``address_decode``
     - ``A=eco_irq_test_old_miss``, ``B=net2810``, ``Y=eco_irq_test_old_miss_n``
   * - ``spare_apb_49_nor2_2``
     - ``nor2_2``
     - ``address_decode``
     - ``A=eco_irq_test_upper_n``, ``B=eco_irq_test_old_miss_n``,
       ``Y=eco_irq_test_hit``
   * - ``spare_apb_14_mux2_2``
     - ``mux2_2``
     - ``decode_hit``
     - ``A0=_01797_``, ``A1=eco_irq_test_hit``, ``S=eco_irq_test_hit``,
       ``X=eco_irq_test_decode_hit``
   * - ``spare_apb_19_mux2_2``
     - ``mux2_2``
     - ``write_strobe``
     - ``A0=spare_apb_0_conb_1_lo``, ``A1=_01827_``, ``S=eco_irq_test_hit``,
       ``X=eco_irq_test_write``
   * - ``spare_apb_15_mux2_2``
     - ``mux2_2``
     - ``force_load``
     - ``A0=eco_irq_test_force``, ``A1=net257``, ``S=eco_irq_test_write``,
       ``X=eco_irq_test_force_next``
   * - ``spare_apb_3_sdfrtp_1``
     - ``sdfrtp_1``
     - ``force_register``
     - ``D=eco_irq_test_force_next``, ``Q=eco_irq_test_force``,
       ``RESET_B=net4338``, ``CLK=clknet_leaf_5_IO_apb_clk``,
       ``SCD=net11155``, ``SCE=net6152``
   * - ``spare_apb_16_mux2_2``
     - ``mux2_2``
     - ``interrupt_input``
     - ``A0=_11735_``, ``A1=eco_irq_test_force``, ``S=eco_irq_test_force``,
       ``X=eco_irq_test_irq_next``
   * - ``spare_apb_17_mux2_2``
     - ``mux2_2``
     - ``read_data``
     - ``A0=net14112``, ``A1=eco_irq_test_force``, ``S=eco_irq_test_hit``,
       ``X=eco_irq_test_read_bit``

.. list-table:: Pins moved by release 1.4
   :header-rows: 1

   * - pin
     - from
     - to
   * - ``_21785_/A2`` (error response)
     - ``_01797_``
     - ``eco_irq_test_decode_hit``
   * - ``_12075_/B`` (write fire)
     - ``_01797_``
     - ``eco_irq_test_decode_hit``
   * - ``S_irq_reg$_DFF_PP0_/D``
     - ``_11735_``
     - ``eco_irq_test_irq_next``
   * - ``remap14115/A`` (read data bit 0)
     - ``net14112``
     - ``eco_irq_test_read_bit``
   * - ``S_figure_2buf[30]$_DFFE_PP0P_/SCD``
     - ``net11155``
     - ``eco_irq_test_force``

The two registers are in ``U_cpu_apb_module.U_bus_apb_slave_block`` and
``U_cpu_apb_module.U_figure_apb_status_block``. No hold fix was needed, so
every delay cell of the group is left.

Clock, reset and scan nets:

* The force register takes ``clknet_leaf_5_IO_apb_clk``. In the table
  generated from release 1.3's layout it is the only ``apb_clk`` leaf within
  22 um of the group's centre (18.6 um, 26 flops), and ``apb_clk`` has no
  clock gate. The ECO stage checks every listed clock net before it edits,
  and fails unless the net traces to ``IO_apb_clk`` through no clock gate
  and lies within 22 um of its spare. This one passes through three buffers,
  and its nearest flop (``S_figure_2buf[6]``) lies 9.6 um from the spare.
* ``RESET_B`` takes ``net4338``, which resets the APB block's STATUS and
  parameter registers, so that only an APB reset clears force.
* ``SCE`` takes ``net6152``, the scan enable of the flops around it on
  chain 9.
* The register joins chain 9 after its first flop
  (``U_sys_reset_module.U_apb_cell_rstsync.S_rst_1buf``). ``SCD`` takes that
  flop's buffered output ``net11155``, which fed ``S_figure_2buf[30]``, and
  ``Q`` now feeds ``S_figure_2buf[30]/SCD``. Chain 9 grows from 276 to 277
  flops, and the chain files of the change give that length.

The address bits come through buffers of their own because sign-off's
electrical check wants a buffer between a port and logic. The block's
buffered copies of the two bits (from ``input248`` and ``input250``) were
too slow with the new branch, so the two ``buf_4`` of the group sit on the
port nets beside those input buffers.

The release leaves 68 spares (815.8 um2) in the APB group and 340
(3,638.5 um2) at the top. The 16 general clusters are untouched. The group
has no ``buf_4`` left, and the nearest general clusters lie about 940 um
from it (worked example above).

.. list-table:: APB group after release 1.4
   :header-rows: 1

   * - cell
     - in the group
     - used
     - left
   * - ``sdfrtp_1``, ``sdfstp_1``
     - 6, 6
     - 1, 0
     - 5, 6
   * - ``mux2_2``
     - 10
     - 5
     - 5
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 12, 8, 8
     - 2, 2, 0
     - 10, 6, 8
   * - ``xor2_2``, ``a21oi_2``, ``o21ai_2``
     - 4, 4, 4
     - 0, 0, 0
     - 4, 4, 4
   * - ``buf_4``
     - 2
     - 2
     - 0
   * - ``dlygate4sd3_1``
     - 12
     - 0
     - 12
   * - ``conb_1``
     - 4
     - 0
     - 4
   * - all
     - 80, 943.4 um2
     - 12, 127.6 um2
     - 68, 815.8 um2

The top's table under Spares of the top is generated from the changed layout
with the list and shows the same split. Its leaf names are release 1.3's,
and ``clknet_leaf_5_IO_apb_clk`` there counts the force register (27
flops). The report fails on a listed spare that is still tied and on an
unlisted spare that is not.

The change touches 29 nets:

.. list-table:: Touched nets
   :header-rows: 1

   * - kind
     - nets
     - routed
   * - new (12)
     - the twelve ``eco_irq_test_*`` nets
     - whole
   * - cut (8)
     - ``_01797_``, ``_11735_``, ``net11155``, ``net14112``, and the tie nets
       ``spare_apb_0_conb_1_hi``, ``spare_apb_0_conb_1_lo``,
       ``spare_apb_40_conb_1_lo``, ``spare_apb_60_conb_1_lo``
     - whole
   * - extended (9)
     - ``IO_apb_paddr[3]``, ``IO_apb_paddr[5]``, ``_01589_``, ``_01827_``,
       ``clknet_leaf_5_IO_apb_clk``, ``net257``, ``net2810``, ``net4338``,
       ``net6152``
     - one branch each, from the nearest pin

The stage clears the dont-touch mark on the 12 spares and the 4 tie nets,
edits the connections and marks the tie nets again. The touched nets are
routed in a scratch session read from the edited DEF, in which every other
net is held as special wiring, so the router cannot move a neighbour or a
clock trunk. An extended net keeps its wiring and gains a branch from its
pin nearest the new one. The routed wiring is then spliced back into the
changed DEF. The spliced layout had antenna violations on
``IO_apb_paddr[3]``, ``IO_apb_paddr[5]`` and ``eco_irq_test_decode_hit``,
which the router cured with metal jumpers, and then had no antenna
violation and no wiring fault.

Exactly the 29 touched nets have new wiring, and the 29,654 other nets are
identical to release 1.3's. The change is wired in met1 to met3. On the held
layers, ``net11155`` lost its 6 via3 and 9 met4 shapes, because a cut net is
rerouted whole. No net gained a shape on via3, met4, via4 or met5. li1
changes only on touched nets (75 shapes added, 63 removed), where the new
and rerouted wires reach the cells' li1 pins.

.. list-table:: Top before and after release 1.4
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - cells
     - 317,828
     - 317,828
   * - ``apb_clk`` sinks
     - 276
     - 277
   * - chain 9
     - 276 flops
     - 277 flops
   * - ``clknet_leaf_5_IO_apb_clk``, flops and arrival at ss
     - 26, 1.128 ns
     - 27, 1.137 ns
   * - worst setup at ss, ``func`` / ``shift`` (ns)
     - +0.830 / +2.065
     - +0.830 / +2.065
   * - worst hold at ss / ff (ns)
     - +0.422 / +0.101
     - +0.422 / +0.101
   * - worst slack through a touched net, setup at ss / hold at ff (ns)
     -
     - +8.666 / +0.276

The whole-top slacks are from the final timing of both layouts, in both
modes. The slack through a touched net is the worst over the paths through
each of the 29 nets in both modes. The arrival is at the leaf's flop nearest
the group's centre, from the spare tables.

Spares of the partition
~~~~~~~~~~~~~~~~~~~~~~~

.. include:: spares_column_module.rst

Spares of the top
~~~~~~~~~~~~~~~~~

.. include:: spares_castlegar_bpe_top.rst

Open items
----------

``signoff/pending`` is empty. Release 1.2 added power goals for both
levels (104.0 mW at the top and 10.0 mW in the partition on the workload),
which the closing run r6 meets with 78.49 and 7.31 mW, and release 1.3's
closing run r7 with 78.22 and 7.27 mW. The items
below passed their checks in r1 but are still open.

.. list-table::
   :header-rows: 1

   * - item
     - figure in r1
     - where
   * - mutants that the testbench does not catch
     - 27 of 30 caught at the partition and 26 of 30 at the top, limit 85%
     - survivors and reasons in ``tb/mutants.rst``
   * - SRAM paths
     - estimates from the typical view with a 10% derate
     - SRAM timing above
   * - testbench run time
     - 44 s for the partition's runs in r1, on a loaded machine, against
       the 40 s above which sign-off notes that gate simulation and mutants
       get slow (39 s at the top)
     - sign-off ``bench`` check of ``column_module``
   * - top global route
     - 1 gcell edge 1 track over the adjusted capacity in the north spine,
       with free tracks, and no detailed routing violation
     - :doc:`floorplan`, Congestion
