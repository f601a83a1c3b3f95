Synthesis
=========

Both levels are synthesized at ss_100C_1v60 with the functional
constraints, registers kept by name and polarity, and every flop later
swapped for its scan twin. The partition has ``C_LANES`` = 16, the largest
accepted lane count, which is also the nearest to the planned 17,000 cells.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um2)
     - estimate in the plan
   * - ``column_module``, six-stage message unit
     - 10,683
     - 4,505
     - 143,630
     - 17,000 cells, 4,900 flops
   * - ``column_module``, seven-stage message unit
     - 12,027
     - 4,503
     - 156,166
     - 17,000 cells, 4,900 flops
   * - ``castlegar_bpe_top``, own logic
     - 15,852
     - 6,090
     - 223,800 without macros
     - 10,000 cells

The partition is below its estimate because its register files need no
per-bit logic beyond the read multiplexer and a clock gate per word. The top
is above its estimate, mostly in the census cost unit (7,549 cells), which
keeps the last five pixels of each of ten rows and a 15-column history of
right-image census for the disparity window, and in the reset flops that
the customer's VHDL Code Design Rules, section 5.2.1, ask for.

Placed, with taps, the partition has 13,392 cells and the top 23,630, so the
design has about 77,200 placed cells against the planned 78,000.
