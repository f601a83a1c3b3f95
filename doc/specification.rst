Castlegar-BPE specification
===========================

Castlegar-BPE labels every pixel of a rectified 320 x 240 stereo pair with one
of 16 disparities by min-sum belief propagation on the 4-connected grid. It
runs at 84 MHz in sky130hd. The frame is processed in raster-ordered tiles of
4 columns by 8 rows, with 8 checkerboard iterations per tile. The design has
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
  Kinds 2 and 3 are ignored. Loads may arrive at any time.
* ``I_left_valid`` writes ``I_left_msg`` into L of row ``I_left_row``, and
  ``I_right_valid`` writes R, at any time.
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

Top-level behaviour
-------------------

Pixel input
~~~~~~~~~~~

A beat transfers when ``IO_pix_valid`` and ``IO_pix_ready`` are both high.
``IO_pix_frame_start`` marks the first pixel of a frame (and of its first
line), ``IO_pix_line_start`` the first pixel of every other line. The frame is
fixed at 320 x 240:

* After a core reset the input takes and drops beats until a frame start.
* A frame start is accepted only while the enable bit is 1; otherwise that
  frame is dropped whole. Once accepted, the frame is taken to the end and
  finished with the parameter set captured with its frame-start beat, even
  if enable is cleared or the APB domain is reset. Only a core reset aborts
  it.
* Pixels past 320 in a line and lines past 240 are dropped.
* A line that ends early (a line or frame start before 320 pixels) is
  completed with copies of its last pixel.
* A frame that ends early (a frame start before line 240 is complete) is
  completed with copies of its last line, and then the new frame starts.
* Each such event sets a sticky bit in the STATUS register.

``IO_pix_ready`` is low while the line buffer has no free slot for the next
row, while a completion is being written, and during core reset.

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

Census cost unit
~~~~~~~~~~~~~~~~

The cost unit works one tile ahead of the columns. For each tile in raster
order it computes the 32 cost words and sends them on the load bus, then
reports the tile as loaded. It starts on the next tile once the sequencer has
started the tile it loaded last (the inactive bank is then free). It takes
``cost_scale`` and ``cost_cap`` from the set captured with the frame, and
switches when it begins the frame's first tile. The columns switch ``slope``
and ``trunc`` at that tile's ``I_tile_start``.

Message store
~~~~~~~~~~~~~

Two SRAMs hold the down messages of the tile row above for all 320 columns:
``M0`` labels 0 to 7 (message bits 31:0) and ``M1`` labels 8 to 15 (bits
63:32), at word x for image column x. During tile (n, t) the store reads the
words of the next tile in raster order and sends them on the load bus as
kind 1 to each column's next-tile register. Where that tile is in tile row 0
the words are zero. After tile (n, t) the four down messages are written at
columns 4t to 4t+3. On the shared port a read goes first.

Sequencer
~~~~~~~~~

The sequencer starts a tile when the cost unit has loaded it, the next-tile
messages are loaded, the previous tile has been handed over (all four depth
beats and down messages received, wrap copy done) and the depth FIFO has
room for four beats. ``I_tile_start``, the load bus and the parameters reach
all four columns with the same latency.

Depth output
~~~~~~~~~~~~

Each column's depth beat reaches the FIFO through a merge station beside the
column and is written by column index, so beats leave in raster order of
tiles and in column order 0 to 3 within a tile, whatever the columns'
distance. ``IO_depth_frame_start`` is 1 on the first beat of a frame. A beat
transfers when ``IO_depth_valid`` and ``IO_depth_ready`` are both high.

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

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``IO_core_rst_n``
     - every ``core_clk`` register, the enable bit, the core side of both
       handshakes, and every frame in progress
     - APB parameter registers and STATUS
     - 3 ``apb_clk`` periods (120 ns)
   * - ``IO_apb_rst_n``
     - every ``apb_clk`` register (parameters to reset values, enable 0,
       STATUS 0) and the APB side of both handshakes
     - the core shadow, frames in progress
     - 3 ``apb_clk`` periods (120 ns)

Both are asserted asynchronously and released through a two-flop
synchronizer in their own domain. The partitions re-register the top's core
reset in two flops of their own. No port accepts a transfer while the logic
behind it is in reset: ``IO_pix_ready`` is low and ``IO_depth_valid`` is low
during a core reset, and ``IO_apb_pready`` is held low for a write to CTRL
until the clear of enable by a core reset has been released in the
``apb_clk`` domain.
