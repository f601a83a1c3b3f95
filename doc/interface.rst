Castlegar-BPE interface
=======================

Castlegar-BPE takes a stereo pixel stream on its west edge and sends one depth
beat per tile column on its east edge. Software sets the smoothness and cost
parameters over APB3 and can take an interrupt when a frame completes. This
page gives every port and register of the top level and of the
``column_module`` partition in release 1.5, which runs ``core_clk`` at
96 MHz (10.416 ns) and keeps release 1.4's ports and registers. The
interrupt and the frame-completed bit came with release 1.1, as an ECO on
release 1.0's routed top, and are part of the RTL from release 1.2 on.
Release 1.3 has release 1.2's RTL and adds only spare cells. Release 1.4 is
a metal-only change on release 1.3 that adds the interrupt test register
IRQ_TEST, with which software and the chip's own tests can raise the
interrupt without a frame, and release 1.5 carries it in the RTL. Earlier
releases below lists how releases 1.0 to 1.4 differ from this page. The
arithmetic and the tile schedule are in :doc:`specification`.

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
     - core clock, 96 MHz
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
     - ends the access phase. The response register is gated by the
       link-ready flag during a CTRL write (Times after reset).
   * - ``IO_apb_pslverr``
     - out
     - 1
     - apb
     - 1 for an address outside the register map
   * - ``IO_apb_irq``
     - out
     - 1
     - apb
     - interrupt, active high, a level from a register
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
       dropped while waiting for a frame start or while disabled, [5] frame
       completed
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
   * - 0x030
     - IRQ_ENABLE
     - RW
     - [5:0] bit n enables STATUS bit n onto ``IO_apb_irq``
     - 0
   * - 0x034
     - IRQ_TEST
     - RW
     - [0] force: ``IO_apb_irq`` is asserted while 1
     - 0

STATUS bits and the read-only figures are copies in the ``apb_clk`` domain of
core values, refreshed by a handshake, so a read may return an old value (see
crossing times below). The perf figures are cleared by a core reset, STATUS
only by an APB reset or a write of 1. IRQ_ENABLE and IRQ_TEST are cleared
only by an APB reset. IRQ_ENABLE and STATUS bit 5 came with release 1.1 and
IRQ_TEST with release 1.4. Every other register is release 1.0's.

A frame completes when its last depth beat (beat 9,600) transfers on the
depth stream, which is also when FRAMES counts. STATUS bit 5 is set once for
any number of frames that complete before software clears it, and FRAMES
gives their count. FRAMES is carried in the same transfer as bit 5, so a read
that returns the bit returns a count that includes the frame.

ID stays 0xB9E0_0100 in releases 1.0 to 1.5, because the register map only
grew. Every register of an earlier release keeps its address, fields and
reset value, and the interrupt is off after reset, so software written for
1.0 runs unchanged. The one exception is software that takes any nonzero
STATUS as an error, which must mask bit 5 from release 1.1 on. Software
tells the releases apart by reading a register that earlier releases answer
with ``IO_apb_pslverr`` = 1. A read of IRQ_ENABLE completes without an
error from release 1.1 on, and a read of IRQ_TEST from release 1.4 on. ID
changes only when a register changes its address, meaning or reset value.

A parameter write takes effect at the next frame whose frame-start beat is
accepted after the write has crossed to the core. Writes during a frame
never change that frame.

Interrupt
---------

``IO_apb_irq`` comes from a register in the ``apb_clk`` domain, through one
gate that also holds it low while the APB reset is asserted (outside scan
mode). At every APB edge the register takes force (IRQ_TEST bit 0) OR the
OR over the six bits of STATUS AND IRQ_ENABLE, so the port follows those
registers one APB edge late. It is a level and stays high until software
has cleared every cause. In the table, a write completes at the APB edge W
that ends its access phase, and a status transfer sets its bits at the APB
edge C (see crossing times).

.. list-table::
   :header-rows: 1

   * - cause
     - ``IO_apb_irq``
   * - a status transfer sets a STATUS bit whose enable is 1, at C
     - rises at C + 1
   * - a write to IRQ_ENABLE sets the enable of a STATUS bit that is 1, at W
     - rises at W + 1
   * - a write of 1 to IRQ_TEST bit 0, at W
     - rises at W + 1
   * - a write of 1 to STATUS clears the last bit that is 1 and enabled, at
       W, while force is 0
     - falls at W + 1
   * - a write to IRQ_ENABLE clears the last enable of a bit that is 1, at
       W, while force is 0
     - falls at W + 1
   * - a write of 0 to IRQ_TEST bit 0, at W, while no STATUS bit is both 1
       and enabled
     - falls at W + 1
   * - a write of 0 to IRQ_TEST bit 0, at W, while a STATUS bit is 1 and
       enabled
     - stays high
   * - a write to STATUS or IRQ_ENABLE while force is 1
     - stays high
   * - ``IO_apb_rst_n`` is asserted
     - falls at once, without a clock edge, and stays low after the
       release until a new cause
   * - ``IO_core_rst_n`` is asserted or released
     - keeps its level

Requests that meet at one APB edge have these outcomes:

.. list-table::
   :header-rows: 1

   * - at one edge
     - outcome
   * - a write of 1 to a STATUS bit and a transfer that sets the same bit
     - the bit stays set, so no event is lost. ``IO_apb_irq`` stays high
       without a low cycle if the bit is enabled.
   * - a write to IRQ_ENABLE and a transfer that sets a STATUS bit
     - as if the write came first and the event then: ``IO_apb_irq`` rises
       at the next edge only if the written enables cover a bit that is 1
   * - a write to IRQ_TEST and a transfer that sets a STATUS bit
     - both take effect, and at the next edge ``IO_apb_irq`` takes the
       written force OR the new STATUS AND IRQ_ENABLE. A write of 0 that
       meets a transfer setting an enabled bit leaves ``IO_apb_irq`` high
       without a low cycle. A write of 0 that meets a transfer setting a
       bit that is not enabled lets it fall at the next edge, unless another
       enabled bit is 1.
   * - a transfer that sets a STATUS bit and the end of the setup phase of a
       STATUS read
     - the read returns the value before the transfer

Resets act on the interrupt as follows:

* An APB reset clears STATUS, IRQ_ENABLE, force and ``IO_apb_irq`` at once.
  It also clears the APB copy of FRAMES, which takes the core's count, not
  0, with the first transfer after the release.
* A core reset keeps STATUS, IRQ_ENABLE, force and ``IO_apb_irq``. It
  clears the core's counts and their APB copies.
* No access completes while ``IO_apb_rst_n`` is low, because
  ``IO_apb_pready`` is held at 0 (Times after reset gives the first access
  after the release). A core reset does not reach IRQ_TEST, so an access
  to it, like every access but a CTRL write, completes during a core reset
  and sets or clears force as at any other time.
* Neither reset sets bit 5, and neither does the release of either reset.
  Bit 5 is set only by a frame that completes after the handshake has left
  reset in the core, not by a change of FRAMES.

Outputs while not valid
-----------------------

Every output has a defined value in every cycle. The requirements leave the
values outside a transfer open, so the table below settles them from what
the RTL does.

.. list-table::
   :header-rows: 1

   * - port
     - value while not transferring
   * - ``IO_depth_valid``
     - once 1, stays 1 with its beat until the beat transfers or a core
       reset
   * - ``IO_depth_data``, ``IO_depth_frame_start``
     - hold the last beat shown with ``IO_depth_valid`` = 1, and are 0 from
       a core reset until the first beat
   * - ``IO_apb_pready``
     - 0 outside the access phase and during an APB reset
   * - ``IO_apb_prdata``, ``IO_apb_pslverr``
     - loaded only at the clock edge that ends the setup phase or a wait
       cycle of an access, and held otherwise. They are 0 during an APB
       reset. During a write the loaded data has no meaning.

The testbench checks these values in every cycle of every run.

Times after reset
-----------------

Edges below are rising edges of the named clock, counted from the release of
the reset port, so edge 1 is the first edge after it. In functional mode
each reset is released by a two-flop synchronizer (``cell_rstsync``) at edge
2, and the ready or response register that it holds can set at edge 3.

.. list-table::
   :header-rows: 1

   * - released
     - port
     - high from edge
     - an access offered at once completes at edge
     - worst time
   * - ``IO_core_rst_n``
     - ``IO_pix_ready``
     - core 3
     - core 4
     - 31.248 ns (35.712 ns at 11.904 ns)
   * - ``IO_apb_rst_n``
     - ``IO_apb_pready``, any access but a CTRL write
     - APB 3
     - APB 4
     - 120 ns
   * - ``IO_apb_rst_n`` or ``IO_core_rst_n``
     - ``IO_apb_pready``, CTRL write
     - APB 4
     - APB 5
     - 160 ns
   * - ``IO_core_rst_n``, asserted in the access phase of a CTRL write
     - ``IO_apb_pready``, that write (0 from the assertion)
     - APB 4
     - APB 5
     - 160 ns
   * - ``IO_core_rst_n``, test mode
     - ``IO_pix_ready``
     - core 1
     - core 2
     - 10.416 ns (11.904 ns at 11.904 ns)
   * - ``IO_apb_rst_n``, test mode
     - ``IO_apb_pready``, any access but a CTRL write
     - APB 1
     - APB 2
     - 40 ns
   * - ``IO_apb_rst_n`` or ``IO_core_rst_n``, test mode
     - ``IO_apb_pready``, CTRL write
     - APB 2
     - APB 3
     - 80 ns

A CTRL write also waits for the link-ready flag in the ``apb_clk`` domain,
which is set one edge after the synchronizer of the handshake reset, and
either port reset clears that synchronizer. The flag falls at the assertion
of either reset and takes back a response already given to a CTRL write, so
that write waits as well. The flag is cleared asynchronously, and
``IO_apb_pready`` falls 1.5 to 5.2 ns after ``IO_core_rst_n`` (ff_n40C_1v95
to ss_100C_1v60, r13's layout, ``make reset-response``). A CTRL write whose
access phase ends at an APB edge less than that after the assertion can
still complete, and its enable is lost. After ``IO_core_rst_n`` alone,
accesses other than a CTRL write are not delayed. The worst time counts
from the release to the edge where the port rises.

With ``IO_scan_mode`` at 1 the reset synchronizers pass their port through,
which gives the test-mode rows. The first status request then rises at core
edge 1 and is committed at APB edge 5, or at APB edge 6 where APB edge 1
comes before core edge 1. The first parameter request rises at APB edge 1.
The later edges of both handshakes are not specified in test mode.

Crossing times
--------------

The parameter set and the status word each cross in a four-phase handshake
with a two-flop synchronizer (``cell_sync2``) on each side. The receiving
side takes the held word after two samples that agree and then raises its
acknowledge.

A write to CTRL, SMOOTH or COST that completes at APB edge W is sent when the
handshake is idle. The steps are:

.. list-table::
   :header-rows: 1

   * - step
     - counted from
     - edges
   * - request rises with the new set
     - write completes (W)
     - APB 2
   * - core shadow takes the set
     - request rises
     - core 5
   * - request falls
     - shadow takes the set
     - APB 3
   * - acknowledge falls
     - request falls
     - core 3
   * - next request may rise
     - acknowledge falls
     - APB 3

A pixel beat carries the new enable and parameters when it transfers at the
sixth core edge after the request rises or later. A request carries every
write that completed before the APB edge at which it rises. A write that
completes while a transfer is in flight goes with the next request, so it
waits for the rest of that handshake. After a reset the whole set is sent
with a request that rises at APB edge 3 after the release, or after the
later release where both resets were asserted.

Status and figures are sent in one transfer after another. A status request
is committed into STATUS at the fifth APB edge after it rises. Its request
falls 3 core edges after the commit, its acknowledge 3 APB edges after that,
and the next request rises 3 core edges later. An event that the core sees
at core edge E joins the pending set at edge E + 2 and leaves with the first
request after that edge. STATUS takes it at the fifth APB edge after that
request (C above), and a STATUS read whose setup phase ends at the sixth APB
edge returns it. The figure registers travel in the same transfers.

For bits 0 to 4, E is the edge at which the pixel input decides the beat.
That is its transfer edge when no beat waits ahead of it, and otherwise the
edge at which the beat ahead moves on. The beat that causes a completion is
decided when the completion ends, at the edge at which its last word is
issued. A pad (bit 0) or a copy (bit 2) is seen at the edge at which the
pixel input decides to begin it.

A frame completes at the core edge A at which its last depth beat
transfers. The depth FIFO registers the frame-done pulse at A itself, so the
event joins the pending set at A + 1, one edge sooner than bits 0 to 4, and
leaves with the first request after A + 1. STATUS bit 5 is set at the fifth
APB edge after that request, and ``IO_apb_irq`` rises at the sixth if bit 5
is enabled.

The worst cases below are taken over every phase of ``IO_apb_clk`` (40 ns)
against ``IO_core_clk`` at 10.416 ns (3.84 core cycles per APB cycle), with
the status requests running one after another as they do in operation.
``model/crossing_times.py`` computes them from the edge counts above. At
11.904 ns, the testbench's other period (:doc:`specification`, Clock
ratio), the two parameter crossings take 151.42 and 351.42 ns, and every
other row is the same in APB edges and in nanoseconds.

.. list-table::
   :header-rows: 1

   * - crossing
     - worst case
   * - CTRL, SMOOTH or COST write (completes at W) to the first pixel beat
       that carries it, handshake idle
     - 142.50 ns
   * - the same write, behind a transfer whose request rose at W
     - 342.50 ns
   * - core event at E to a STATUS read that returns it
     - the read's setup phase ends at the 14th APB edge after E, at most
       560 ns
   * - core event at E to STATUS taking it, bits 0 to 4
     - the 13th APB edge after E, at most 520 ns
   * - last depth beat at A to STATUS bit 5 set
     - the 13th APB edge after A, at most 520 ns
   * - last depth beat at A to a STATUS read that returns bit 5
     - the read's setup phase ends at the 14th APB edge after A, at most
       560 ns
   * - last depth beat at A to ``IO_apb_irq`` rising, bit 5 enabled
     - the register is set at the 14th APB edge after A, at most 560 ns
       before the clock-to-output delay

In steady running STATUS therefore never lags the core by more than 14 APB
cycles.

Either reset clears both sides of the handshake, so an event that has not
reached STATUS when a reset is asserted is lost. A frame that completes less
than 520 ns (13 APB edges) before ``IO_apb_rst_n`` or ``IO_core_rst_n`` is
asserted may therefore never set bit 5 or raise ``IO_apb_irq``. One that
completes earlier has set bit 5 before the reset. Bits 0 to 4 have the same
window, counted from E. After an APB reset alone the core goes on running, and a frame whose last
beat transfers while ``IO_apb_rst_n`` is low or at the first core edge after
its release is lost as well. FRAMES still counts such a frame.

The times above count from an event in steady running. After a reset the
handshake starts from idle, and its first two transfers have edges of their
own. They are counted from the release of the reset, or from the later
release where both resets were asserted, with the first edge of each clock
after it as edge 1. The counts are the same for ``IO_core_rst_n``,
``IO_apb_rst_n`` and both, because either port reset holds both sides of
the handshake through their own synchronizers.

* Outside test mode both sides leave reset at edge 2 of their clock. The
  first status request rises at core edge 3 and carries no event, because
  it takes the pending set as reset left it.
* The APB side samples that request from its edge 3 on and commits it at
  APB edge 7.
* The second request rises at core edge 37 to 42 (33 to 37 at 11.904 ns),
  depending on the phase of the clocks, and is committed at APB edge 15.

An event that the core sees at core edge E and that joins the pending set
before the second request rises goes with that request. STATUS takes it at
APB edge 15 after the release, which can be the 15th APB edge after E, and
a STATUS read whose setup phase ends at APB edge 16 returns it.
``IO_apb_irq`` rises at APB edge 16 if the bit is enabled. Later events
follow the table above. After the release of a
reset, STATUS thus takes an event by the later of APB edge 15 after the
release and the 13th APB edge after E, and a read returns it once its setup
phase ends at the later of APB edge 16 and the 14th APB edge after E.
``model/crossing_times.py`` derives these edges over every phase of both
clocks and every position of the release between core edges. An event of
the second transfer is lost if a reset is asserted before APB edge 15 after
the release.

The testbench holds the design to these edges. The ``apb`` run offers a
frame start one core edge before and at the edge where enable arrives, alone
and behind a SMOOTH write, and reads STATUS at the 14th APB edge after each of
128 dropped beats. The beats are 101 and 103 cycles apart in turn, so they
meet the status transfers at every offset. The ``resets`` and ``reset_sweep``
runs check the first APB access after every reset, and ``resets`` the first
pixel beat after a core reset. After an APB reset alone, ``resets`` reads
TURN_MAX and ``early_rows`` reads FRAMES with the setup phase ending at APB
edge 8, the edge after the first commit, and each must return the core's
figure. The ``resets`` run also drops one beat at
each core edge from 4 to 49 (44 at 11.904 ns) after a core reset alone,
and at every fourth edge after an APB reset alone (from edge 1) and after
both resets (from edge 4), and reads STATUS at the later of APB edge 16 after the release and
the 14th APB edge after the beat. Only bit 4 is tested in this way, with
the interrupt disabled, because no sign-off run completes a frame or ends a
line in the first transfers after a reset. The checks of bit 5 and ``IO_apb_irq``
(``tb/castlegar_bpe_irq_checker.sv``, and the whole-frame runs
``frames_irq`` and ``frame_loss`` of ``make bench-frames``) were written
for release 1.1 and are listed in ``runs/eco_bench.rst``. They are part of
the testbench of both levels from release 1.2 on.

Partition ports
---------------

All ports of ``column_module`` are on ``I_core_clk`` and registered inside,
next to their pins. Their cycles, their values between valids and the
first edge after a reset that takes a transfer are given in the
specification (Port timing, Reset and storage).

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

Earlier releases
----------------

Release 1.4 has the ports and registers of this page. It runs ``core_clk``
at 11.904 ns (84 MHz), where the crossing times are those given above for
11.904 ns.

Releases 1.1 to 1.3 differ from release 1.4 as follows:

* 0x034 is outside the register map, so an access to it completes with
  ``IO_apb_pslverr`` = 1 and changes nothing.
* The interrupt register takes only the OR over STATUS AND IRQ_ENABLE, and
  the rows on IRQ_TEST and force under Interrupt do not apply.
* Scan chain 9 (the ``apb_clk`` chain) has one flop fewer, because release
  1.4 adds the force register to it after its first flop.

Release 1.0 differs from release 1.3 as follows:

* It has no ``IO_apb_irq`` port.
* STATUS has bits [4:0]. Bit 5 reads 0, and frame completion is seen only in
  FRAMES.
* 0x030 is outside the register map, so an access to it completes with
  ``IO_apb_pslverr`` = 1.
* The status transfer carries 61 bits.

In releases 1.0 to 1.6 a CTRL write whose access phase meets the assertion
of ``IO_core_rst_n`` completes at the next APB edge, inside the reset, and
the enable that it writes is lost.

Every other port and register is the same in releases 1.0 to 1.6, and the
crossing times of bits 0 to 4 are the same in releases 1.0 to 1.4.
