Integration notes
=================

Castlegar-BPE is handed to chip integration as one hardened top level,
``castlegar_bpe_top``, which holds four placed copies of the hardened
``column_module`` and eight SRAMs. This page lists the hand-off views and
what the chip must provide.

Hand-off views
--------------

``make column-final top-final`` builds them from a clean checkout into
``build/``:

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - GDS
     - ``build/column_module/final/column_module.gds``
     - ``build/castlegar_bpe_top/final/castlegar_bpe_top.gds``
   * - LEF abstract
     - ``build/column_module/abstract/column_module.lef``
     - written by the top flow on request
   * - Liberty, one per corner
     - ``build/column_module/abstract/column_module_{slow,typ,fast}.lib``
     - not yet written
   * - netlist
     - ``build/column_module/final/column_module.v``
     - ``build/castlegar_bpe_top/final/``
   * - SPEF, per corner
     - ``build/column_module/final/column_module.{slow,typ,fast}.spef``
     - ``build/castlegar_bpe_top/final/``
   * - SDC
     - ``constraints/column_module.{func,shift}.sdc``
     - ``constraints/castlegar_bpe_top.{func,shift}.sdc``

The partition's Liberty views are written from the routed layout, one corner
to a session, from constraints without ``set_driving_cell``, so the fast
view carries the fast clock-to-output. The partition's port budgets are its
SDC: every port is registered beside its pin, inputs and outputs have 8.3 ns
of the 11.904 ns period outside (70%) from the mean clock arrival, and the
minimum delays are zero so that hold is fixed inside the partition.

What the chip provides
----------------------

* ``IO_core_clk`` at 84 MHz and ``IO_apb_clk`` at 25 MHz, asynchronous,
  driven like a ``sky130_fd_sc_hd__buf_2`` at the west edge. The top's own
  insertion is about 4.7 ns at ss, so the chip's tree must deliver both
  clocks to the west-edge pins balanced against its neighbours.
* Pixel inputs with 5.4 ns of the core period outside, APB with 20 ns of
  the APB period, and the depth stream with 4.8 ns, all from the mean
  clock arrival at the top's port registers, and 20 fF of load per output.
* Supplies on the top's met5 straps. The static drop
  budget is 3% per rail, shared equally between the top and the
  partitions.
* ``IO_scan_mode`` held at 0 and ``IO_scan_en`` at 0 in functional
  operation.

Placement
---------

All west-edge ports (pixel stream, APB, clocks, resets, scan) lie in one
band of the west edge beside the front-end channel, and the depth stream's
ports on the east edge. The die is twice as wide as tall; its size is in
:doc:`floorplan`.
