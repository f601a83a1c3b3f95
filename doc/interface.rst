Castlegar-BPE interface
=======================

Castlegar-BPE takes a stereo pixel stream on its west edge and sends one depth
beat per tile column on its east edge. Software sets the smoothness and cost
parameters over APB3. This page gives every port and register of the top
level and of the ``column_module`` partition. The arithmetic and the tile
schedule are in :doc:`specification`.

Top-level ports
---------------

Every port is registered inside the design. Inputs are timed from the
mean clock arrival at their first register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``IO_core_clk``
     - in
     - 1
     - 
     - core clock, 84 MHz
   * - ``IO_core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``IO_apb_clk``
     - in
     - 1
     - 
     - APB clock, 25 MHz, asynchronous to ``IO_core_clk``
   * - ``IO_apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``IO_pix_valid``
     - in
     - 1
     - core
     - pixel beat valid
   * - ``IO_pix_ready``
     - out
     - 1
     - core
     - pixel beat accepted when valid and ready
   * - ``IO_pix_left_data``
     - in
     - 8
     - core
     - left image pixel
   * - ``IO_pix_right_data``
     - in
     - 8
     - core
     - right image pixel
   * - ``IO_pix_frame_start``
     - in
     - 1
     - core
     - first pixel of a frame
   * - ``IO_pix_line_start``
     - in
     - 1
     - core
     - first pixel of a line
   * - ``IO_apb_paddr``
     - in
     - 12
     - apb
     - byte address; bits 1:0 are ignored
   * - ``IO_apb_psel``, ``IO_apb_penable``, ``IO_apb_pwrite``
     - in
     - 1 each
     - apb
     - APB3 controls
   * - ``IO_apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``IO_apb_prdata``
     - out
     - 32
     - apb
     - read data, valid in the access phase when ``IO_apb_pready`` is 1
   * - ``IO_apb_pready``
     - out
     - 1
     - apb
     - ends the access phase
   * - ``IO_apb_pslverr``
     - out
     - 1
     - apb
     - 1 for an address outside the register map
   * - ``IO_depth_valid``
     - out
     - 1
     - core
     - depth beat valid
   * - ``IO_depth_ready``
     - in
     - 1
     - core
     - depth beat accepted when valid and ready
   * - ``IO_depth_data``
     - out
     - 32
     - core
     - one tile column, row r of the tile in bits ``[4r+3:4r]``
   * - ``IO_depth_frame_start``
     - out
     - 1
     - core
     - 1 on the first beat of a frame
   * - ``IO_scan_en``
     - in
     - 1
     - core, apb
     - scan shift enable; also opens every clock gate
   * - ``IO_scan_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizers bypassed to their port
   * - ``IO_scan_in``
     - in
     - 10
     - core, apb
     - scan chain inputs
   * - ``IO_scan_out``
     - out
     - 10
     - core, apb
     - scan chain outputs

Beats on the depth stream leave in raster order of tiles, columns 0 to 3
within a tile. A frame has 2,400 tiles, so 9,600 beats.

Register map
------------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. An access
to an address that is not listed completes with ``IO_apb_pslverr`` = 1 and
changes nothing. A write to a read-only register is ignored without error.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - [31:0] identifier
     - 0xB9E0_0100
   * - 0x004
     - CTRL
     - RW
     - [0] enable: frames are accepted while 1
     - 0
   * - 0x008
     - STATUS
     - RW1C
     - [0] short line completed, [1] pixels past 320 dropped, [2] frame
       ended early and completed, [3] lines past 240 dropped, [4] beats
       dropped while waiting for a frame start or while disabled
     - 0
   * - 0x00C
     - SMOOTH
     - RW
     - [3:0] slope, [11:8] trunc
     - slope 2, trunc 6
   * - 0x010
     - COST
     - RW
     - [3:0] cost_scale, [11:8] cost_cap
     - scale 1, cap 15
   * - 0x020
     - TILE_LAST
     - RO
     - [15:0] cycles between the last two tile starts within a tile row
     - 0
   * - 0x024
     - TILE_MAX
     - RO
     - [15:0] largest such count since reset
     - 0
   * - 0x028
     - TURN_MAX
     - RO
     - [7:0] largest message turnaround since reset, on the links between
       columns and on the wrap
     - 0
   * - 0x02C
     - FRAMES
     - RO
     - [15:0] frames completed on the depth stream
     - 0

STATUS bits and the read-only figures are copies in the ``apb_clk`` domain of
core values, refreshed by a handshake. A read may return a value up to a few
microseconds old. The perf figures are cleared by a core reset, STATUS only
by an APB reset or a write of 1.

A parameter write takes effect at the next frame whose frame-start beat is
accepted after the write has crossed to the core. Writes during a frame
never change that frame.

Partition ports
---------------

All ports of ``column_module`` are on ``I_core_clk`` and registered inside,
next to their pins.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - ports
   * - left link
     - west
     - ``I_left_valid``, ``I_left_row[2:0]``, ``I_left_msg[63:0]``,
       ``O_left_valid``, ``O_left_row[2:0]``, ``O_left_msg[63:0]``
   * - right link
     - east
     - ``I_right_valid``, ``I_right_row[2:0]``, ``I_right_msg[63:0]``,
       ``O_right_valid``, ``O_right_row[2:0]``, ``O_right_msg[63:0]``
   * - load
     - north
     - ``I_load_valid``, ``I_load_kind[1:0]``, ``I_load_row[2:0]``,
       ``I_load_data[63:0]``
   * - bottom-row message
     - north
     - ``O_down_valid``, ``O_down_msg[63:0]``
   * - depth
     - south
     - ``O_depth_valid``, ``O_depth_data[31:0]``
   * - control
     - north
     - ``I_tile_start``, ``I_column_odd``, ``I_cfg_slope[3:0]``,
       ``I_cfg_trunc[3:0]``, ``O_perf_read``, ``O_perf_write``
   * - clock, reset, scan
     - north
     - ``I_core_clk``, ``I_rst_n``, ``I_scan_en``, ``I_scan_mode``,
       ``I_scan_in[1:0]``, ``O_scan_out[1:0]``

Column i's ``O_right_*`` drives column i+1's ``I_left_*`` and column i+1's
``O_left_*`` drives column i's ``I_right_*``. Column 0's ``I_left_*`` comes
from the wrap register file, column 3's ``I_right_*`` is tied to zero and its
``O_right_*`` feeds the wrap register file, and column 0's ``O_left_*`` is
left open.
