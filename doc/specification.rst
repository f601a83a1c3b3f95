Castlegar-BPE specification
===========================

Castlegar-BPE labels every pixel of a rectified 320 x 240 stereo pair with one
of 16 disparities by min-sum belief propagation on the 4-connected grid. It
runs at 96 MHz (``core_clk`` 10.416 ns) in sky130hd, and releases 1.0 to 1.4
ran at 84 MHz. The frame is processed in raster-ordered tiles of 4 columns
by 8 rows, with 8 checkerboard iterations per tile. The design has
two levels: one hardened partition, ``column_module``, placed four times, and
the top level, ``castlegar_bpe_top``.

This page fixes the arithmetic, the tile schedule and the behaviour of every
unit exactly enough that the reference model (``model/``), the RTL and the
testbench agree bit for bit. Ports and registers are in
:doc:`interface`. Floorplan and clocking are in :doc:`floorplan` and
:doc:`clocking`.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``castlegar_bpe_top``
     - pixel input (``pixel_module``), line buffer with six SRAMs
       (``linebuf_module``), census cost unit (``census_module``), message
       store with two SRAMs (``msgstore_module``), tile sequencer and control
       stations (``sequencer_module``), wrap register file
       (``wrap_module``), depth merge stations and FIFO (``depth_module``),
       APB registers and clock-domain handshakes (``apb_module``),
       performance counters (``perf_module``), reset synchronizers
       (``reset_module``)
   * - partition
     - ``column_module`` (``U0_col_column_module`` to
       ``U3_col_column_module``)
     - register files for 8 pixels, message unit with ``C_LANES`` label
       lanes, winner-take-all (WTA), phase sequencer, port registers

Names follow the customer's VHDL Code Design Rules, section 5.1.1: second
level modules end in ``_module`` and third level in ``_block``, files below a
second-level module start with its first word, RAM wrappers end in
``_dpram``, instances are ``Un_role_name``, top ports carry ``IO_``, other
ports ``I_`` and ``O_``, internal signals ``S_``, constants and parameters
``C_``, arrays ``A_``, and clocks end in ``_clk``. Cell wrappers used by both
levels start with ``cell_`` (``cell_clkgate``, ``cell_sync2``,
``cell_rstsync``).

Registers of the top's units that load rarely run on gated clocks. Every
such register keeps its own load condition, so the gates change no value.
The groups and their enables are listed in :doc:`clocking` (Gates of the
top).

Arithmetic
----------

All values are unsigned. A 64-bit message or cost word holds label ``l``
(0 to 15) in bits ``[4l+3:4l]``.

Census
~~~~~~

The census of pixel (y, x) is 8 bits. Neighbours are taken in raster order,
(y-1, x-1), (y-1, x), (y-1, x+1), (y, x-1), (y, x+1), (y+1, x-1), (y+1, x),
(y+1, x+1), into bits 7 down to 0. A bit is 1 where the neighbour is less
than the centre. A neighbour outside the image takes the nearest edge pixel
(coordinates clamped to 0..239 and 0..319).

Data cost
~~~~~~~~~

For label d, ``ham(d) = popcount(CL(y, x) xor CR(y, x - d))``, and
``ham(d) = 8`` where ``x - d < 0``. The cost is
``D(d) = min(ham(d) * cost_scale, cost_cap)`` with the 4-bit APB parameters
``cost_scale`` and ``cost_cap``, so D lies in 0 to 15.

Message
~~~~~~~

A message from pixel p to its neighbour q is computed from p's cost D and
the three incoming messages of p that did not come from q:

1. ``h(k) = D(k) + M1(k) + M2(k) + M3(k)``, 6 bits (at most 60).
2. ``hmin = min over k of h(k)``.
3. ``g(k) = min(h(k) - hmin, trunc)``, 4 bits.
4. ``m(l) = min over k of (g(k) + slope * |l - k|)``, where every sum is
   saturated at 15. Because ``g(l)`` is at most ``trunc``, ``m(l)`` is at
   most ``trunc`` and the result fits 4 bits.

``slope`` and ``trunc`` are 4-bit APB parameters. Any evaluation order of
step 4 (forward and backward passes, or a parallel prefix over distances 1,
2, 4 and 8) gives the same result, since saturating at 15 commutes with the
minimum.

Decision
~~~~~~~~

``d = argmin over l of (D(l) + A(l) + B(l) + L(l) + R(l))``, 7 bits (at most
75), where A, B, L and R are the messages from above, below, left and right.
A tie goes to the lowest label.

Tile schedule
-------------

A frame has 30 tile rows of 80 tiles. Tile (n, t) covers image rows 8n to
8n+7 and columns 4t to 4t+3. Tiles are processed in raster order, tile row 0
first. Column i of the tile is held by ``U<i>_col_column_module``.

Each pixel holds five words in its column: its cost D and the messages
received from above (A), below (B), left (L) and right (R).

Tile start
~~~~~~~~~~

At the start of a tile the interior messages are zero, with two exceptions:

* A of row 0 is the final downward message of row 7 of tile (n-1, t), in the
  same column. In tile row 0 it is zero.
* L of column 0 is the final rightward message of column 3 of tile (n, t-1),
  in the same row. In the first tile of a tile row (t = 0) it is zero.

B of row 7 and R of column 3 stay zero for the whole tile.

Phases
~~~~~~

A tile has 16 phases, numbered 0 to 15. The colour of pixel (r, c) of the
tile is ``(r + c) mod 2``, and phase p is active for colour ``p mod 2``. In
every phase each active pixel computes four messages, to up, down, left and
right, from the values held at the start of the phase, in this order per
pixel and with the active rows in ascending order. That is 16 messages per
column and phase. Each message is written into the receiving pixel's word:

.. list-table::
   :header-rows: 1

   * - direction
     - receiver
     - outside the tile
   * - up, from row r
     - B of (r-1, c)
     - row 0: dropped
   * - down, from row r
     - A of (r+1, c)
     - row 7: kept as the column's down message
   * - left, from column c
     - R of (r, c-1)
     - column 0: dropped
   * - right, from column c
     - L of (r, c+1)
     - column 3: written to the wrap register file, row r

Messages only go to pixels of the other colour, which are not read in the
same phase. A phase ends when every message of it has been written, so the
result does not depend on the order of computation within a phase.

Decision and hand-over
~~~~~~~~~~~~~~~~~~~~~~

After phase 15 every pixel's decision is taken from its final D, A, B, L and
R. The column then emits one depth beat (rows 0 to 7 in 4-bit fields from bit
0) and its down message (the last downward message computed by row 7), and
clears A, B, L and R of all rows to zero. The down messages of tile (n, t) are
written into the message store at image columns 4t to 4t+3. The wrap register
file, which now holds column 3's final rightward messages, is copied into L
of column 0 before the next tile starts, unless that tile is the first of a
tile row.

Cycle budget
~~~~~~~~~~~~

The turnaround T is the number of cycles from the register-file read of a
message's inputs to the cycle in which the result is written into the
neighbour column's register file. A phase lasts
``16 * (16 / C_LANES) + T`` cycles, so that the first read of the next phase
sees the last write of this one. The tile takes 16 phases plus the WTA, the
hand-over and the control latency. The limit is 500 cycles for a tile and 13
cycles for T.

Both limits count cycles, so they stay as they were when the clock moved
from 84 to 96 MHz. At 10.416 ns a tile of 500 cycles takes 5,208 ns, and a
frame of 2,400 such tiles 12.50 ms, or 80 frames per second.

The testbench's ``workload`` run (160 tiles) must take at most 786,000 ns,
its cycle count times the core period. We derive the bound as follows:

* Release 1.4 took 71,340 cycles at 11.904 ns, 849.2 us. The bound asks
  for at least 8% more throughput (849.2 / 786.0 = 1.080).
* The new clock gives 14.3% more clock rate and 12.5% less period
  (96 / 84 = 1.143, 10.416 / 11.904 = 0.875).
* At 10.416 ns the bound is 75,460 cycles (786,000 / 10.416). An added
  message stage costs 16 cycles a tile, 2,560 cycles over the workload
  (3.6%). The bound leaves room for one such stage and about 1,560 cycles
  more, but not for a second.

Run b8 (``runs/b_top_logic.rst``) took 71,340 cycles at 10.416 ns, which is
743,077 ns, with 425 cycles for the longest tile and a turnaround of 9.

Partition behaviour
-------------------

Every port of ``column_module`` is registered next to its pin, inputs and
outputs. Latencies below count from the port.

* ``I_tile_start`` (one-cycle pulse) starts a tile: the cost bank that was
  loaded since the last tile start becomes the active one, ``I_cfg_slope``
  and ``I_cfg_trunc`` are sampled and held for the tile, and the next-tile
  register is copied into A of row 0.
* ``I_load_valid`` with ``I_load_kind`` 0 writes ``I_load_data`` into the
  inactive cost bank at row ``I_load_row``. Kind 1 writes the next-tile
  register (the top-row message from above for the next tile), row ignored.
  Kinds 2 and 3 are ignored. Loads may arrive at any time outside reset.
* ``I_left_valid`` writes ``I_left_msg`` into L of row ``I_left_row``, and
  ``I_right_valid`` writes R, in the cycles that Port timing allows. In a
  phase the row is one of the colour that is not active, as a neighbour's
  message is, so that no word is written in a phase that reads it.
* ``O_right_*`` and ``O_left_*`` carry the rightward and leftward messages
  with their row. ``O_down_valid`` carries the down message once per tile,
  and ``O_depth_valid`` the depth beat once per tile, no earlier than the
  clear of A, B, L and R. After ``O_depth_valid`` the column accepts the
  wrap copy on ``I_left_*`` and a new ``I_tile_start``.
* ``I_column_odd`` is the static parity of the column in the tile (1 for
  columns 1 and 3).
* ``O_perf_read`` pulses in the cycle of the register-file read of the first
  rightward message of each phase. ``O_perf_write`` pulses in the cycle of
  the first write of L from ``I_left_*`` in each phase.

All four columns receive ``I_tile_start`` in the same cycle, so they run in
lockstep and the phase length is a constant of the design.

Port timing
~~~~~~~~~~~

Cycles below count from the cycle in which ``I_tile_start`` is 1 at the port.
With ``k = 16 / C_LANES`` cycles per message, T the turnaround and
``P = 16 * k + T`` the phase length:

.. list-table::
   :header-rows: 1

   * - ``C_LANES``
     - T
     - P
     - ``O_depth_valid`` in cycle
   * - 16
     - 9
     - 25
     - 413
   * - 8
     - 10
     - 42
     - 685

* Phase p occupies cycles ``2 + p * P`` to ``1 + (p + 1) * P``. In phase
  cycle c the column reads slot ``j = c / k`` (pass ``c mod k``): row
  ``2 * (j / 4) + (p + I_column_odd) mod 2``, direction ``j mod 4`` (up,
  down, left, right).
* A result leaves on ``O_left_*`` or ``O_right_*`` ``T - 2`` cycles after its
  read and is written into the neighbour ``T - 1`` cycles after it. The
  neighbour therefore writes L only in phase cycles ``T - 1 + 4k * i + 3k``
  and R only in ``T - 1 + 4k * i + 2k`` (i = 0 to 3). The local up and down
  results are written into the column's own B and A one cycle after they
  leave the message unit.
* ``O_perf_read`` and ``O_perf_write`` pass through an output register like
  every other output, so each is high one cycle after its event. A column's
  ``O_perf_read`` and its right neighbour's ``O_perf_write`` are ``T - 1``
  cycles apart.
* After phase 15 the decision reads rows 0 to 7 in 8 cycles, A, B, L and R
  are cleared in the next cycle, and ``O_depth_valid`` and ``O_down_valid``
  are 1 together 3 cycles after the clear.
* At the port each link valid comes one cycle before its write, so
  ``I_left_valid`` may be 1 only in phase cycles ``T - 2 + 4k * i + 3k`` and
  ``I_right_valid`` only in ``T - 2 + 4k * i + 2k`` (10, 14, 18 and 22, and
  9, 13, 17 and 21, at 16 lanes). These are the cycles in which the
  neighbour's ``O_right_*`` and ``O_left_*`` show the messages.
* ``I_left_*`` may also write while the column is idle: from the cycle after
  ``O_depth_valid``, or after a reset from the first cycle that the column
  takes (Reset and storage), up to and including the cycle of the next
  ``I_tile_start``. ``I_right_*`` writes only in its phase cycles.
  ``I_tile_start`` is accepted only from the cycle after ``O_depth_valid``
  on, and after a reset from the first cycle that the column takes.
* The RTL asserts these rules on its input registers. Its checks of the
  tile start and the idle L writes accept them from cycle 412, one cycle
  before ``O_depth_valid``, so a driver that is up to two cycles early is
  not flagged.
* A cost load in the same cycle as ``I_tile_start`` goes to the bank that is
  inactive after the swap. A kind 1 load in that cycle reaches the next-tile
  register after its copy into A of row 0, so it belongs to the next tile.

At full input rate at the column ports, a tile starts every 414 cycles at 16
lanes (686 at 8 lanes): ``O_depth_valid`` in cycle 413 and the next
``I_tile_start`` in cycle 414. A wrap copy of eight rows, one a cycle from
cycle 414, ends in cycle 421 and may share that cycle with the next tile
start, so a tile that follows a wrap copy starts 421 cycles after the one
before it. The tile figure counts the column alone. Control and load
latency, the depth merge and the wrap copy of the top come on top of it.

The outputs have these values between their valids:

.. list-table::
   :header-rows: 1

   * - outputs
     - between valids
   * - ``O_left_row``, ``O_left_msg``, ``O_right_row``, ``O_right_msg``
     - change only with their valid and hold the last message shown. They
       are 0 from a reset until the first valid.
   * - ``O_left_valid``, ``O_right_valid``, ``O_down_valid``,
       ``O_depth_valid``, ``O_perf_read``, ``O_perf_write``
     - 0 outside their cycles above, and 0 during a reset
   * - ``O_depth_data``, ``O_down_msg``
     - may change while their valid is 0. ``O_down_msg`` takes row 7's down
       message in every phase that computes one, and ``O_depth_data`` its
       rows in the decision reads.
   * - ``O_scan_out``
     - defined by the scan chains of the layout. The RTL drives 0.

Lane count
~~~~~~~~~~

``C_LANES`` is 16 or 8. The sum, the minimum over labels and the clamp are 16
labels wide at both settings and run once per message. At 8 lanes the
distance transform is 8 lanes wide and takes two passes. The first pass runs
the forward prefix over labels 0 to 7 and the backward prefix over labels 8 to
15, which are then complete. The second pass runs the other two halves and
extends each across the boundary with the value of the first pass next to it
(label 7 forward, label 8 backward) plus ``slope`` times the distance. This
costs one more cycle, so T is 10.

Message pipeline
~~~~~~~~~~~~~~~~

The message unit has seven stages from the register-file read to the output
register at the port. The read controls come from registers in the phase
sequencer, so the read mux starts at a flop. Each register file has its own
one-hot row select, in four copies of four labels each. In a message read the
sequencer clears the select of the target's own message, and it always clears
the select of the inactive cost bank, so those words read as zero and the sum
needs no mask. The decision of a WTA read is taken from the stage 3 register.
A stage register loads only when the stage before it holds a read, and three
clock gates (sum, minimum, prefix) stop the stages while they are empty
(:doc:`clocking`). Between reads the read slot and row hold their last
values, so the read muxes do not toggle.

.. list-table::
   :header-rows: 1

   * - stage
     - logic
     - slack at placement (ns), a9
     - slack after routing (ns), a9
   * - 1
     - read mux, sum of the five words in one carry-save tree
     - 1.477
     - 0.695
   * - 2
     - first level of the minimum (four groups of four, six compares each),
       every label plus ``trunc``
     - 2.313
     - 1.681
   * - 3
     - last level of the minimum, each label compared with and subtracted
       from all four group minima while the level picks one; the picked
       difference and a flag for a label above the minimum plus ``trunc``
       are kept
     - 2.108
     - 1.824
   * - 4
     - the clamp (the flag selects ``trunc``), prefix distance 1 (at 8
       lanes after the pass select)
     - 1.918
     - 1.098
   * - 5
     - prefix distance 2
     - 3.074
     - 2.577
   * - 6
     - prefix distance 4, and at 16 lanes the minimum of both passes of
       every label
     - 1.015
     - 0.548
   * - 7
     - prefix distance 8 as one step into the port register (at 8 lanes the
       boundary extension and the minimum of both passes in one three-way
       step)
     - 2.153
     - 1.960

Each figure is the worst setup slack of the stage at ss_100C_1v60 in
``func`` with ``core_clk`` at 10.416 ns, 16 lanes, the scan flops, the clock
gates' enable checks, the 5% derates and 0.313 ns of uncertainty. The
placement figures come from ``make trial`` with ideal clocks and the
placer's wire estimate, the routed ones from ``make column-stages`` on the
layout of ``make column-final``, with the built tree and extracted wires.
Run a9 is kept in the run record *a1 to a9: message stages rebalanced at
96 MHz*. Every stage keeps positive slack at placement, so the unit stays at
seven stages and T at 9 (:doc:`design_review`, SPD-3). Run a9 used the
800.40 um outline. On the 815.12 um partition of the closing run r9,
``make column-stages`` gives stages 1 to 7 at +0.994, +1.702, +1.938,
+1.420, +2.760, +1.016 and +1.714 ns after routing. The 8-lane unit was
not synthesized or timed at 10.416 ns.

A saturating prefix step ``min(keep, min(value + step, 15))`` is built as a
4-bit add beside a compare of value against ``15 - step``. The steps
``slope * 2^j`` of distances 1, 2 and 4 and their limits are registered once
per tile, with one copy for each pass. At 16 lanes stage 6 takes the minimum
of both passes after the distance-4 step of each. Stage 7 tests the carry of a 5-bit sum in place of the limit, which is
slower but needs no limit register, and its step ``slope * 8`` has one copy
for each group of four labels.

Seven stages are needed because at the slow corner a prefix step takes about
5 ns and a four-way minimum level about 5 ns, so the sum, the two minimum
levels, the clamp and the four prefix steps do not fit six cycles. The
seventh stage makes T 9, so a phase takes 25 cycles and a tile 413 at the
column ports, 16 cycles more than with six stages and well within the limits
of 13 and 500.

At 16 lanes ``make column-synth`` gives 13,458 cells, 4,680 flops and
167,900 um2 of cells before scan insertion (a9).

Reset and storage
~~~~~~~~~~~~~~~~~

The column re-registers ``I_rst_n`` in its own two-flop synchronizer, which
``I_scan_mode`` bypasses. Every control, pipeline and port register has an
asynchronous reset from it, so every output register clears in the cycle in
which ``I_rst_n`` falls. After reset the column clears A, B, L and R in one
cycle, without ``O_depth_valid``, and then waits for ``I_tile_start``.

Edges below are rising edges of ``I_core_clk`` counted from the release of
``I_rst_n``, so edge 1 is the first edge after it.

* In functional mode the synchronizer releases the column at edge 2, and
  the input registers take their first load, link write or tile start at
  edge 3. A transfer at edge 1 or 2 is dropped.
* In test mode (``I_scan_mode`` 1) the column leaves reset with the port,
  and edge 1 takes the first transfer.
* ``I_rst_n`` must be low for at least 8 edges. The top's core reset of 120
  ns gives 10 or more at both core periods. The RTL's check of the
  turnaround looks back 6 cycles, so a shorter reset in test mode can make
  it fire on a read from before the reset.
* While ``I_scan_en`` is 1 the flops shift and the column's state is lost.
  A reset must follow before the next tile.

The data flops of the register files (cost banks, A, B, L, R) and of the
next-tile register have no reset. This departs from the customer's VHDL Code
Design Rules, section 5.2.1, to save the area of about 3,100 reset flops. No
word is read before it is written: A, B, L and R are cleared after reset and
after every decision, and the cost banks and the next-tile register are
loaded before each tile starts. Row 7 has no B word, because B of row 7 is
zero for the whole tile, and reads of it return zero.

Top-level behaviour
-------------------

Pixel input
~~~~~~~~~~~

A beat transfers when ``IO_pix_valid`` and ``IO_pix_ready`` are both high.
``IO_pix_valid`` may fall without a transfer. ``IO_pix_frame_start`` marks
the first pixel of a frame (and of its first line), ``IO_pix_line_start`` the
first pixel of every other line. ``IO_pix_line_start`` is ignored on a
frame-start beat. The frame is fixed at 320 x 240:

* After a core reset the input takes and drops beats until a frame start.
* A frame start is accepted only while the enable bit is 1; otherwise that
  frame is dropped whole. Once accepted, the frame is taken to the end and
  finished with the parameter set captured with its frame-start beat, even
  if enable is cleared or the APB domain is reset. Only a core reset aborts
  it.
* Pixels past 320 in a line and lines past 240 are dropped.
* A line that ends early (a line or frame start before 320 pixels) is
  completed with copies of its last pixel.
* A frame that ends early (a frame start before line 240 has begun) is
  completed with copies of its last line, and then the new frame starts. A
  frame start that ends a short 240th line only pads that line (STATUS bit 0).
* Each such event sets a sticky bit in the STATUS register.

The port signals are registered in ``pixel_module`` next to the pins.
``IO_pix_ready`` comes from a register as well, so a two-entry skid buffer
holds the beat that is already on its way when ready falls. The enable bit
and the four parameters are sampled into the skid buffer with every beat, and
the values that travel with a frame-start beat are the ones that decide and
parametrize that frame. A parameter change that reaches the core in the
cycle of the frame-start transfer or later applies to the following frame.

``IO_pix_ready`` falls once a beat has to wait in the skid buffer behind a
head beat that cannot move on. The head beat waits while the line buffer
holds back a word write (no free slot for the row, or a cost-unit read on
the same SRAM) and while a completion is being written. ``IO_pix_ready`` is
0 during a core reset. At one beat per 14 core cycles or slower, with
``C_LANES`` at 16 and ``IO_depth_ready`` at 1, ``IO_pix_ready`` is 1 whenever
a beat is offered, outside completions, core resets and the two core edges
after a release (Castlegar-BPE interface, Times after reset).

Pixels are packed four to a word and written row by row. A completion holds
the beat that caused it at the head of the skid buffer until it is done:

* A short line is padded with its last pixel up to pixel 319.
* A frame that ended early is then completed row by row. For each word of
  each missing row the line buffer copies that word of the previous row.

Every dropped or completed event gives one pulse on ``O_status_event``:

.. list-table::
   :header-rows: 1

   * - bit
     - pulse
   * - 0
     - once per line that is padded
   * - 1
     - once per dropped beat past pixel 320 of a line that was taken
   * - 2
     - once per frame that is completed with copied rows
   * - 3
     - once per beat of a line past 240, its line-start beat included
   * - 4
     - once per beat dropped while no frame is accepted, including the
       frame-start beat of a frame that is refused because enable is 0

Since release 1.1 a sixth event joins these five in the status transfer as
STATUS bit 5. It is the depth FIFO's frame-done pulse, one cycle long in the
cycle after the last beat of a frame transfers (see Performance figures).

The front end keeps two parameter sets, one per frame parity, because the
line buffer holds rows of at most two frames. The set of frame k + 2 is
written only after every row of frame k + 1 has been accepted by the line
buffer, and by then the cost unit has begun frame k + 1.

Line buffer
~~~~~~~~~~~

The six SRAMs ``L0``-``L2`` and ``R0``-``R2`` hold 18 rows of each image, four
pixels a word (pixel x in bits ``[8(x mod 4)+7 : 8(x mod 4)]``). Every row
accepted since the core reset has a sequence number q, which runs on across
frames. Row q goes to slot ``s = q mod 18``: SRAM ``s / 6``, word
``(s mod 6) * 80 + x / 4``. Tile row n needs image rows 8n-1 to 8n+8
(clamped to the frame), and can start once the last of them is complete. A
new row may be written only into a slot whose row is no longer needed by the
tile row being read or any later one. On a shared SRAM port a read goes
first and the pending write waits.

Every accepted frame has exactly 240 rows, so row y of the k-th frame since
the core reset has q = 240k + y. The sequence numbers are kept modulo 512,
which is enough because the rows written and the rows still needed never
lie more than 249 apart. ``L`` and ``R`` SRAMs of one index hold the same
slots and are always accessed together, so the buffer acts as three banks of
64-bit words.

* The cost unit gives the sequence number of the oldest row it still needs
  (``O_free_seq``). Row q may be written while ``q - free < 18``. The test is
  registered, and because the free number only grows, a late value only
  delays a write. The difference takes its carries from a parallel prefix
  network whose levels synthesis must keep, because the ripple of full
  adders that it builds otherwise was the longest path of the line buffer.
* A row is complete when the write of its word 79 is granted. The sequence
  number of the row being written (``O_write_seq``) tells the cost unit how
  many rows are complete.
* A read from the cost unit has priority on its bank. A write waits, and
  ``O_write_ready`` stays low until the write is launched.
* A copy request reads the same word of the previous slot and then writes it
  into the current row. Its ready comes with the write.

Each SRAM sits behind ``linebuf_512x32_dpram``, which holds the launch
registers of chip select, write enable, mask, address and data and the
capture register of ``dout0``. Port 1 is unused, with its chip select held high and its clock held low.
A request at the wrapper input in cycle k is launched at the end of cycle k, sampled by the macro at
the end of cycle k + 1, and its data is captured at the end of cycle k + 2.
The macro's ``clk0`` passes a clock gate opened by the chip-select launch
register, so the macro sees a rising edge only at the end of a cycle that
carries an access. ``msgstore_512x32_dpram`` is built the same way.
``linebuf_module`` adds an output register, so read data reaches the cost
unit four cycles after its request.

Census cost unit
~~~~~~~~~~~~~~~~

The cost unit works one tile ahead of the columns. For each tile in raster
order it computes the 32 cost words and sends them on the load bus, then
reports the tile as loaded. It starts on the next tile once the sequencer has
started the tile it loaded last (the inactive bank is then free). It takes
``cost_scale`` and ``cost_cap`` from the set captured with the frame, and
switches when it begins the frame's first tile. Each of the 16 lanes has its
own copy of ``cost_scale``, loaded together, so that no buffer tree stands
between the register and the lane's product. The columns switch ``slope``
and ``trunc`` at that tile's ``I_tile_start``.

A tile is loaded in these steps:

1. Wait until the bank is free and, for the first tile of a tile row, until
   its ten image rows are complete.
2. Read word t + 1 of the ten rows 8n-1 to 8n+8 (clamped, so tile row 0 reads
   row 0 twice and tile row 29 reads row 239 twice). In tile 0 of a tile row
   the ten rows of word 0 are read first. In tile 79 word 79 is read again and
   replaced by copies of pixel 319.
3. Each returning word is joined to the five pixels of that row kept from
   the previous tile (columns 4t-1 to 4t+3). Three consecutive rows give the
   left and right census of one tile row at columns 4t to 4t+3.
4. The right census of each tile row is kept for the 15 columns to the left
   of the tile, so lane d of column c reads column 4t+c-d without a second
   read.
5. The words leave in the order row 0 to 7, column 0 to 3 within a row. The
   Hamming distance and the scaled and capped cost take one register stage
   each. Lanes with x - d < 0 carry distance 8.

Every line-buffer word is read once per tile, and twice in the first tile of
a tile row. The unit computes one census row per read and one cost word per
cycle. With the bank free and the rows present, the testbench measures at
most 45 cycles from the free pulse to the last word, and at most 75 with the
load bus refusing one cycle in four at random. The start waits one cycle after the last word of
a tile, because the test for the rows of the next tile row is registered.

The whole load pipeline holds while ``O_load_valid`` is high and
``I_load_ready`` low, so ``I_load_ready`` should come straight from a
register.

Front-end connections
~~~~~~~~~~~~~~~~~~~~~

The three front-end modules are joined inside the top as follows. All are
on the core clock and reset.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``pixel_module``
     - ``linebuf_module``
     - ``write_valid``, ``write_ready`` (back), ``write_copy``,
       ``write_word[6:0]``, ``write_left_data[31:0]``,
       ``write_right_data[31:0]``
   * - ``linebuf_module``
     - ``census_module``
     - ``write_seq[8:0]``, ``read_left_data[31:0]``,
       ``read_right_data[31:0]``
   * - ``census_module``
     - ``linebuf_module``
     - ``free_seq[8:0]``, ``read_valid``, ``read_slot[4:0]``,
       ``read_word[6:0]``
   * - ``pixel_module``
     - ``census_module``
     - ``frame_cfg[1:0][15:0]``, the set of each frame parity as
       ``{cap, scale, trunc, slope}``

Message store
~~~~~~~~~~~~~

Two SRAMs hold the down messages of the tile row above for all 320 columns:
``M0`` labels 0 to 7 (message bits 31:0) and ``M1`` labels 8 to 15 (bits
63:32), at word x for image column x. During tile (n, t) the store reads the
words of the next tile in raster order and sends them on the load bus as
kind 1 to each column's next-tile register. Where that tile is in tile row 0
the words are zero. After tile (n, t) the four down messages are written at
columns 4t to 4t+3. On the shared port a read goes first.

The reads start with the cost unit's ``O_tile_loaded`` pulse, whose held
report names the next tile. Both SRAMs are read together, one column a cycle,
and a word leaves the SRAM wrapper three cycles after its request enters it.
A message-store word always wins the load-bus root, and the ready to the cost
unit is registered from a flag one cycle ahead of the word.

The down messages travel west on a shared bus of 67 bits (valid, column
index and message) through a merge station beside each column. Because the
columns run in lockstep, all four stations load in the same cycle and the
chain then shifts the words out one a cycle. An assertion fails if a station
loads while a word from upstream arrives. The store keeps one word per column
until the port is free of reads.

Sequencer
~~~~~~~~~

The sequencer starts a tile when the cost unit has loaded it, the next-tile
messages are loaded, the previous tile has been handed over (all four depth
beats and down messages received, wrap copy done) and the depth FIFO has
room for four beats. ``I_tile_start``, the load bus and the parameters reach
all four columns with the same latency.

At full input rate the wrap copy sets the tile period, and a tile starts
every 425 cycles. Counted from the cycle in which ``I_tile_start`` is 1 at
the column ports, the steps are:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 413
     - ``O_depth_valid`` of every column (Port timing)
   * - 414 to 421
     - the wrap copy is busy, and the wrap file sends rows 0 to 7 to column
       0 in cycles 415 to 422
   * - 422
     - the copy-done flag is set
   * - 423
     - the copy flag is set and the start condition holds
   * - 424
     - the launch register takes the start
   * - 425
     - ``I_tile_start`` at the column ports, after the station

The depth FIFO reports the four beats in cycle 418 and the message store the
down messages in cycle 419, so neither delays the start. No copy follows tile
index 79, and there the down messages set the start of the next tile row's
first tile, whose image rows are in by then at full rate: the flag is set in
cycle 420 and ``I_tile_start`` reaches the ports in cycle 422. The depth path
has a fixed latency, so with ``IO_depth_ready`` high the first beats of two
tiles in a tile row leave the depth port 425 cycles apart, the first beat of
tile 0 of the next tile row 422 cycles after that of tile 79, and TILE_LAST
and TILE_MAX read 425. The testbench's ``workload`` run holds the port and
both figures to these counts exactly, and reads both figures back to back
while the case plays, where every read must give 0 or 425 and TILE_MAX may
not fall.

Control and load leave a launch register at the root and pass one register
station beside each column, so they reach every column port two cycles after
the decision. Between valid words the kind, row and data at a column port
hold the last word that the column's station took. The tile start also frees the cost unit's bank
(``I_bank_free``). An assertion checks at each column port that a kind 1
word has arrived since the last tile start.

The wrap register file (8 x 64 bits) takes column 3's rightward messages in
the cycle they leave column 3. When column 0's depth beat arrives it is
copied into column 0 over ``I_left_*``, one row a cycle in rows 0 to 7. No
copy follows tile index 79, since the next tile is the first of a tile row.

Depth output
~~~~~~~~~~~~

Each column's depth beat reaches the FIFO through a merge station beside the
column and is written by column index, so beats leave in raster order of
tiles and in column order 0 to 3 within a tile, whatever the columns'
distance. ``IO_depth_frame_start`` is 1 on the first beat of a frame. A beat
transfers when ``IO_depth_valid`` and ``IO_depth_ready`` are both high.

The depth bus carries 35 bits (valid, column index and beat) and runs east in
the same way as the down-message bus. A merge station's index and beat hold
between valid beats. The FIFO has eight slots in two groups
of four. A tile start reserves the next group, and a tile may start only
while at most four slots are reserved or full. The port registers
(``IO_depth_valid``, ``IO_depth_data``, ``IO_depth_frame_start``) form one
more stage.

Performance figures
~~~~~~~~~~~~~~~~~~~

TILE_LAST and TILE_MAX count the cycles between two tile starts. The
interval that ends at tile index 0 is not recorded, because it contains the
wait for the tile row's image lines. The counts saturate at 65,535.

The turnaround of a link counts the cycles from a read strobe
(``O_perf_read`` of the sending column) to the next write strobe
(``O_perf_write`` of the receiving column), both cycles included. For
column 3 the write is the first wrap register-file write after the read, and
its strobe passes one register that matches a column's output register.
Every strobe then passes two registers to the counter, so the fixed delays
cancel. TURN_MAX is the largest count of the four links. The wrap link counts
T - 1, because the wrap register file is written in the cycle in which the
message leaves column 3, one cycle before a neighbour column writes it. Its
count also completes one cycle before those of the other links, so in the
first phase after a core reset TURN_MAX holds T - 1 for one cycle before it
holds T. A status transfer that samples that cycle makes TURN_MAX read T - 1
until the next transfer. An assertion in
``castlegar_bpe_top`` checks every count against the strobes at the column
ports. FRAMES counts the frames whose last depth beat (tile (29, 79), column 3)
has transferred. The depth FIFO registers that transfer as the frame-done
pulse, which increments FRAMES and sets STATUS bit 5.

The frame-done pulse crosses the die from the depth FIFO, so it only selects
the new count. The count plus one is added a cycle ahead in a register
beside FRAMES, which follows FRAMES one cycle late. That is safe because two
pulses are at least a tile's four beats apart, and assertions in
``perf_module`` check the spacing and every step of the count.

Parameters and the APB domain
-----------------------------

APB writes go to registers in the ``apb_clk`` domain. The parameter set
crosses to ``core_clk`` by a request and acknowledge handshake with held data.
The core keeps a shadow of the set, captures it into a frame's set when that
frame's start is accepted, and applies it from the frame's first tile. After
a core reset the core requests the whole set again, and until the set has
arrived it uses the documented reset values. A core capture is qualified so
that it never takes a value that was neither written nor the reset value.
Status and performance figures cross back to ``apb_clk`` the same way.

The handshake registers on both sides are cleared by either reset, so both
sides restart from idle. The APB side then sends the whole set again without
being asked, and after an APB reset that set holds the reset values. The core
samples the held set in two consecutive cycles of the request and takes it
only when both samples agree. An APB reset that changes the held copy during
a capture therefore cannot leave a mix of old and reset bits.

Status and figures are sent continuously, one transfer after another. Events
that are still pending in the core when either reset is asserted are lost.
:doc:`interface` (Crossing times) gives the window before a reset in which
that can happen.

Release 1.1 added an interrupt as an ECO on release 1.0's routed top, and
release 1.2 carries it in the RTL. ``IO_apb_irq`` is registered from STATUS
and the enables in IRQ_ENABLE, and :doc:`interface` (Interrupt) gives its
edges.

The APB slave answers every access in the first access cycle
(``IO_apb_pready`` 1), except a write to CTRL while the enable bit is held
clear by a core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``IO_core_rst_n``
     - every ``core_clk`` register, the enable bit in both domains, both
       sides of both handshakes, and every frame in progress
     - APB parameter registers, STATUS, IRQ_ENABLE and ``IO_apb_irq``
     - 3 ``apb_clk`` periods (120 ns)
   * - ``IO_apb_rst_n``
     - every ``apb_clk`` register (parameters to reset values, enable 0,
       STATUS 0, IRQ_ENABLE 0, ``IO_apb_irq`` 0, figures 0), the enable bit
       in the core and both sides of both handshakes
     - the core shadow until the reset set arrives, frames in progress
     - 3 ``apb_clk`` periods (120 ns)

Both are asserted asynchronously and released through a two-flop
synchronizer in their own domain. The partitions re-register the top's core
reset in two flops of their own. No port accepts a transfer while the logic
behind it is in reset: ``IO_pix_ready`` is low and ``IO_depth_valid`` is low
during a core reset, and ``IO_apb_pready`` is held low for a write to CTRL
until the clear of enable by a core reset has been released in the
``apb_clk`` domain.

Clock ratio
-----------

``apb_clk`` runs at 40 ns and ``core_clk`` at 10.416 ns, so an APB cycle
holds 3.84 core cycles (40 / 10.416). A part that passes at 96 MHz also
serves an 84 MHz socket, where ``core_clk`` runs at 11.904 ns and an APB
cycle holds 3.36 core cycles. The testbench must pass every run at both
periods. ``make bench`` runs it at 10.416 ns and ``make
bench-other-period`` at 11.904 ns.

A bound that counts edges of one clock for an event on the other depends on
the ratio. The testbench takes ``core_clk`` from ``+period_ns`` and
``apb_clk`` from its own 40 ns and derives each such bound from the two.
The counts below come from ``model/crossing_times.py`` (run with both
periods, every phase of the clocks) and the formulas reproduce them, with
T_a and T_c the APB and core periods.

.. list-table::
   :header-rows: 1

   * - bound
     - 3.84 (10.416 ns)
     - 3.36 (11.904 ns)
     - testbench
   * - core event to the STATUS read that returns it
     - 14 APB edges
     - 14 APB edges
     - ``C_STATUS_APB_EDGES``
   * - release of a reset to that read, second status transfer
     - 16 APB edges
     - 16 APB edges
     - ``C_RESET_STATUS_EDGES``
   * - last depth beat of a frame to ``IO_apb_irq``
     - 6 to 14 APB edges
     - 6 to 14 APB edges
     - ``C_FRAME_IRQ_FIRST``, ``C_FRAME_IRQ_EDGES``
   * - one status request to the next
     - 33 core edges
     - 29 core edges
     - ``ceil(8 T_a / T_c) + 2``
   * - release of a reset to the second status request
     - core edge 37 to 42
     - core edge 33 to 37
     - ``ceil(10 T_a / T_c) + 3`` for the latest
   * - beats dropped after a reset (``resets``), up to core edge
     - 49
     - 44
     - the latest second request and 7 edges
   * - reset offsets after a dropped beat (``reset_sweep``)
     - 0 to 71 core cycles
     - 0 to 63 core cycles
     - 2 pending edges, two status transfers and 4 edges
   * - random start of the beat in a force collision (``apb``)
     - 0 to 39 core edges
     - 0 to 35 core edges
     - one status transfer and 7 edges

At 10.416 ns, for example, one status request follows the last after
ceil(320 / 10.416) + 2 = 33 core edges, and the latest second request after
a reset comes at ceil(400 / 10.416) + 3 = 42.

The APB-edge counts are the same at both ratios, because every step of the
handshakes is a fixed count of edges of one clock and the core steps are
short against an APB cycle. Bounds within one clock (ready after a reset,
the steps of the parameter handshake) do not depend on the ratio. The
``workload`` run prints the period that it simulates as ``FIGURE
core_period_ps``, which sign-off reports as ``bench_core_period_ps`` and
holds at 10,416 ps.

Scan shift and reset checks
---------------------------

Two short simulations cover what sign-off does not trace. The scan shift
runs on the routed netlist of each level, and the four-state simulation on
the top RTL and the routed top netlist with the routed partition.

Scan shift
~~~~~~~~~~

Each level is held in shift mode (``IO_scan_en`` and ``IO_scan_mode`` 1, both
clocks at 40 ns, resets released) with every flop starting from an unknown
value. Every chain receives zeros for the length of the longest chain plus 64
cycles, then a single 1, then 0011 repeated for more than twice the longest
chain, so that the pattern fills every chain and all of it reaches the
output. The single 1 of chain c comes 5c cycles after that of chain 0, so a
short between chains or two exchanged scan ports show as a wrong length.

From cycle L on, where L is the number of flops that the layout wrote for
the chain, every output bit is compared with the input L cycles earlier. A
chain fails on a wrong bit, an unknown bit, or a measured length (the delay
of its single 1) other than L. A second run in a two-state simulator starts
every flop from a random value instead. The top's chains 2i and 2i+1 are
chains 0 and 1 of ``U<i>_col_column_module``, chain 8 holds the top's
``core_clk`` flops and chain 9 its ``apb_clk`` flops.

Four-state reset
~~~~~~~~~~~~~~~~

The top starts from unknown values with the pixel stream idle and the depth
stream ready. Both resets fall before the first clock edge and are held for
their minimum length of 120 ns. The core reset and then the APB reset are
then applied alone at the same length. Each release is followed by an APB
read of ID, a read of an unmapped address and 400 core cycles.

From the first release on, ``IO_pix_ready``, ``IO_apb_pready``,
``IO_apb_pslverr``, ``IO_depth_valid`` and ``IO_depth_frame_start`` are
sampled in the middle of every cycle of either clock and must never be
unknown. ``IO_apb_irq`` has been sampled with them since release 1.1. The
two reads must return the ID value and an error. Port 1 of every
SRAM must see its chip select at 1 and its clock at 0 at every rising edge of
the port 0 clock.
The resets start unknown rather than released, because an RTL assertion
sampled before the first reset would see only unknown state.
