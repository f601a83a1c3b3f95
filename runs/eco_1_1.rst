ECO for release 1.1: interrupt and frame-completed status
==========================================================

Release 1.1 adds ``IO_apb_irq``, STATUS bit 5 (frame completed) and
IRQ_ENABLE at 0x030 (doc/interface.rst) as a functional ECO on release
1.0's routed top. The RTL, constraint and testbench changes are patches in
``eco/``; ``make eco-final`` applies them to a copy, synthesizes the
patched top as the equivalence reference and runs ``flow/eco/irq_eco.tcl``
on release 1.0's ``6_final.odb``, which make rebuilds from the locked RTL.
The partition is not touched.

Three runs of the stage decided its form (e1 to e3, all on the release 1.0
database of r1's build). The figures below are from e3, the stage as
committed at ``ce9b265``, and from the whole sign-off run of the ECO's
configuration on that layout (``signoff/castlegar_bpe_top_irq.toml``).

How the stage works
-------------------

* The patch is written as gates, not taken from the new netlist: 12 scan
  flops named as synthesis names the new registers, and 41 gates. The new
  bit of the figure set joins the agreement of the two status samples
  through one AND at the output of the released comparison, which is found
  as the other input of the gate that ``S_sample_age[1]`` qualifies. Read
  data and PSLVERR take the new fields through one gate at the D pin of each
  response register, because the released read value of word 0x00C and of
  STATUS bit 5 is 0.
* Every cell is placed in fill next to the cells that it joins, held within
  60 um of the register or pin that it serves. Only fill is taken out, so no
  released cell moves, and the gaps are filled again after routing.
* The two core_clk flops go into chain 8 and the ten apb_clk flops into
  chain 9, after each chain's first flop.
* Endpoints under the flow's hold margin (0.15 ns at ff) get delay cells,
  while they keep 2 ns of setup.
* The wires of the 121 nets whose pins changed are removed and routed again.

Runs
----

e1
   The frame event was taken from the frame-done register's own output at
   the east edge (3,478 um, 49 um), and the new gate landed at the centre
   of what it joined, in the middle of the die. Flat timing failed:
   ``-2.195 ns`` at ``U_stat_perf_module.O_frames[15]``, because the new
   wire put 0.397 pF on the register (4.09 ns clock-to-output, 5.1 ns
   slew). Repair of the long wire would have changed released paths.

e2
   The event is taken instead from the copy of frame-done that repair had
   already run to FRAMES beside the status block (``net11743``, 14
   inverters from the register), and cells are held near their own block.
   The new flops were put at the head of each chain. Flat timing then
   failed at ``S_event_pending[5]/SCD`` by ``-2.062 ns``: the scan input's
   port path, whose delay cell fits the first flop of release 1.0, needed
   four more delay cells for the new flop's earlier clock, and the hold loop
   did not look at setup.

e3
   The new flops follow each chain's first flop, so the port paths keep
   their delay cells and the new links run between flops. The hold loop
   stops at 2 ns of setup. Every changed endpoint meets the hold margin with
   11 delay cells, and flat timing equals release 1.0's.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - scan flops (sdfrtp_1)
     - 12
   * - gates of the change (mux2 9, a21o 7, and3 5, and2 4, and2b 3,
       a22o 3, nor3 2, and one each of a211o, and4, and4bb, nand2, nor4b,
       or2, or3, xnor2)
     - 41
   * - port buffers (buf_2: ``IO_apb_irq`` output, ``IO_apb_pwdata[5]``
       input, which release 1.0 left unread)
     - 2
   * - hold delay cells (dlygate4sd3_1)
     - 11
   * - total added
     - 66

The new cells took the room of 140 fill cells, and 117 fill cells closed
the gaps. 121 nets had pins changed. The sign-off command counts:

.. code-block:: text

   cells_added 66 (at most 200)
   cells_moved 0 (at most 0)
   cells_removed 0 (at most 0)
   nets_rerouted 144 (at most 150)
   PASS  frozen       2 of 2 items passed
   outline: 0 changes
   placement: 0 changes

The frozen check does not count fill, so no exception is listed. The 23
rerouted nets beyond the 121 are neighbours that the router moved while it
cleared its 29 first-pass violations.

``IO_apb_irq`` is on met3 at the west edge, 0.3 by 0.8 um at
y = 1,685.23 um, in the free slot at the APB bus pins' 1.36 um pitch nearest
the middle of that group (1,585.95 to 1,743.71 um). In e3 the APB clock and
reset were counted with the group, which put the pin at y = 1,554.67 um,
31 um below it. The stage was corrected to leave them out, and the closing
run builds that form.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r1)
     - ECO (e3)
   * - top setup, ss (sign-off)
     - +1.040 ns
     - +1.040 ns
   * - top hold, ss / ff (sign-off)
     - +0.436 / +0.093 ns
     - +0.436 / +0.093 ns
   * - flat setup, func / shift, ss
     - +0.863 / +1.604 ns
     - +0.863 / +1.604 ns
   * - flat hold, ss / ff
     - +0.503 / +0.116 ns
     - +0.503 / +0.116 ns
   * - core_clk port skew, ss
     - 0.122 ns
     - 0.122 ns
   * - top IR drop, VDD / VSS
     - 0.385% / 0.367%
     - 0.364% / 0.357%

The worst new path is the core-side pending bit's D pin at +5.45 ns setup
(estimated at placement). The drop differs because the power figure comes
from the bench's activity, and the bench and the RTL differ between the two
runs. Scan shift on the ECO netlist measured chains 8
and 9 at 5,826 and 276 flops.

Sign-off of the ECO configuration
---------------------------------

The whole run on e3 passed every layout, timing, equivalence and frozen
check (``equiv``, ``rtl``, ``frozen``, ``slack``, ``drc``, ``lvs`` of the
top's own cells, ``antenna``, ``ir``, ``goals`` and the rest). It failed
where the testbench patch was not in yet (``bench``, ``gatesim``: the
released ``apb`` and ``early_rows`` runs expect PSLVERR at 0x030 and STATUS
without bit 5, with ``coverage`` and ``mutants`` not run), at ``levels`` and
the partition's LVS because the partition's own sign-off report was older
than the testbench files, and at ``record``, which needs the closing run's
row. The closing run's figures are in the README.

Picture
-------

.. image:: castlegar_bpe_top_eco.png

The routed top of the closing run r2 with the 66 added cells in red
(``make eco-picture``): the whole die at left, with the partitions in blue and the SRAMs in brown, and
the APB corner at the west edge (0 to 200 um, 1,380 to 1,780 um) at right,
with release 1.0's cells in grey.
