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
     - 11.904 ns (84.0 MHz)
     - 40 ns
     - 0.358 / 0.05 ns in ``func``, 1.2 / 0.05 ns in ``shift``
   * - ``apb_clk``
     - ``IO_apb_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - 1.2 / 0.05 ns

Setup is closed at ss_100C_1v60 and hold at ss_100C_1v60 and
ff_n40C_1v95, with 5% derates early and late on cells and nets and 10% on
the SRAMs, whose only view is typical.

Clock trees
-----------

The budget is 6.0 ns of insertion at every flop and SRAM clock pin and
0.8 ns of skew over both levels. We split it as follows:

* The partition builds its own tree from ``I_core_clk`` (about 2.3 ns at
  ss, 0.22 ns of skew).
* The top delivers each partition's clock pin early by that insertion, so
  the partitions' flops arrive with the top's own.
* The SRAM clock pins of port 0 are hung on the register tree after it is
  built, so that an SRAM and its launch and capture registers arrive
  together.
* Port 1 of every SRAM is unused. Its clock pin is tied low with its chip
  select high, so it needs no tree. With ``clk1`` held low the port's
  control never fires a word line, whatever its input latches hold, and the
  static timer sees the pin as constant rather than unclocked.

The measured figures are in :doc:`floorplan` (clock tree sections) and in
the run records. ``make clock-tree`` measures both levels flat at each
corner and mode and fails where a figure is over.

Clock gating
------------

Each register-file word of the partition and each idle unit has one
``sky130_fd_sc_hd__sdlclkp_1`` behind ``cell_clkgate``, enabled by the
word's write. ``IO_scan_en`` opens every gate through its test enable, so
shift never depends on the functional enables.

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
     - 5,824 top flops
     - ``core_clk``
   * - 9
     - 266 top flops
     - ``apb_clk``

No chain mixes clocks or ends on a synchronizer's first stage. ``make
scan-shift`` flushes every chain of the routed netlists.
