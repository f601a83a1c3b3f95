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

Cell counts
-----------

The counts below come from the sign-off reports of the closing run r1
(``synth_cells``, ``placed_cells``, ``all_levels_cells``) and from the
routed DEFs of the same run for taps. Placed cells leave out taps, fill,
decap and macros. ``all_levels_cells`` is the sign-off command's own sum,
the top's ``logic_cells`` plus four times the partition's (16,086 and
12,023, four below each level's synthesized count).

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed, without taps and fill
     - taps
     - copies
   * - ``column_module``
     - 12,027
     - 14,274
     - 5,614
     - 4
   * - ``castlegar_bpe_top``, own logic
     - 16,090
     - 27,311
     - 31,888
     - 1
   * - all levels
     - 64,178 (``all_levels_cells``)
     - 84,407
     - 54,344
     -

The flat timing run of r1 reads the same 84,407 cells. Earlier notes gave
63,902 "at all levels" beside placed counts per level, which mixed the two
kinds of count.

The plan estimated 17,000 cells per partition and 10,000 for the top, or
78,000 in all. The corrected estimates at 16 label lanes are 14,300 placed
per partition and 27,300 placed at the top, 84,400 in all:

* The partition is below its estimate because its register files need no
  per-bit logic beyond the read multiplexer and a clock gate per word.
  Placement adds 2,247 cells to its synthesized netlist, mostly repair
  buffers and inverters, the clock tree and 217 hold delay cells.
* The top's own logic is above its estimate in synthesis, mostly in the
  census cost unit, which keeps the last five pixels of each of ten rows
  and a 15-column history of right-image census for the disparity window,
  and in the reset flops that the customer's VHDL Code Design Rules,
  section 5.2.1, ask for.
* Placement adds 11,221 cells at the top. Of the routed top's cells,
  10,130 are buffers and inverters and 1,537 clock buffers, because its
  buses cross up to 3.6 mm of die (14 repeaters in series on a column wrap
  bit) and its tree spans the whole die. There are 304 hold delay cells.

Nothing was padded or cut to meet the estimates, and the lane count stays
at 16, the planned value and the largest accepted.
