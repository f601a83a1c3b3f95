r6: closing run of release 1.2 from a clean clone
=================================================

Run r6 is the closing run of release 1.2. We cloned commit ``7f6d67c`` into
an empty folder, linked an empty ``build/`` to it, and ran::

    make signoff SIGNOFF_FLAGS=--record

with the default eight threads for the flow and for sign-off. The target
builds both levels from synthesis to GDS, writes the hand-off views, runs
the sign-off command on the partition and the top, and runs every project
check. It took 2,543 s of wall time and no step failed:

::

    PASS 163 signal pins at release 1.1's shapes
    hand-off: 23 views in build/handoff
    SIGNOFF PASS column_module: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS castlegar_bpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff: every level and every check passed

``runs/signoff.csv`` and ``doc/bus_table.rst`` in the repository are the
files that this run wrote, and the pictures in ``runs/`` were drawn from its
layouts. The release runs follow below.

The runs before it
------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it showed
   * - r3
     - ``ca40d0a``
     - the folded tree before any power measure (:doc:`r3_folded_run`)
   * - p1
     - ``b722054``, trial
     - the top's gates with the partition's new tree: 88.49 and 9.90 mW.
       Sign-off's ``sdc`` check held ``IO_apb_rst_n`` to the APB budget,
       because the reset term of ``IO_apb_irq`` gave it a path to the
       output in shift, and the bus table refused a depth-bus path that
       ends at the merge stations' clock gate. Both were fixed.
   * - p2
     - ``cd4e930``, trial
     - the partition's gates: 7.31 mW. Placement repair buffered one scan
       link, which the floorplan check counted as a broken chain. The check
       now follows a link through buffers.
   * - r4
     - ``0976d1b``
     - stopped after the hand-off: the plain-session SDC check of the top
       failed by 3.3 ps, the gap between two reference registers, as in
       r3. The check now allows that gap.
   * - r5
     - ``67ce1b9``
     - SIGNOFF PASS at the partition. The top failed ``antenna`` alone: the
       met3 run to ``U0_col_column_module/I_core_clk`` had a side-area ratio
       of 550 against 400, which the router's own check did not see. A
       diode now sits beside each partition clock pin.

Figures
-------

The partition of r6 is the partition of r5, with the same DEF and netlist
by hash, so its sign-off figures are r5's where r6's report was replaced by
the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``column_module``
     - ``castlegar_bpe_top``
     - limit
   * - setup, func at ss_100C_1v60 (ns)
     - +0.738
     - +1.208
     - 0
   * - hold at ss_100C_1v60 / ff_n40C_1v95 (ns)
     - +0.524 / +0.117
     - +0.443 / +0.132
     - 0
   * - flat timing over both levels, setup func / shift, hold ss / ff (ns)
     - 
     - +0.685 / +2.216, +0.489 / +0.118
     - 0
   * - ``core_clk`` insertion at ss, latest arrival (ns)
     - 
     - 5.506, late 5.782
     - 6.0
   * - ``core_clk`` skew over both levels, ss / ff (ns)
     - 
     - 0.504 / 0.250
     - 0.8
   * - power on the workload (mW)
     - 7.310
     - 78.49
     - 10.0 / 104.0
   * - ``bench_cycles``
     - 71,340
     - 71,340
     - 71,340
   * - IR drop, worst rail
     - 0.117 mV (0.0065%)
     - 3.79 mV (0.21%), 0.217% summed over both levels
     - 1.5% per level, 3% summed
   * - mutants caught, all / control logic
     - 28 of 30 / 18 of 20
     - 26 of 30 / 15 of 20
     - 85% / 70%
   * - coverage, lines / branches
     - 100% / 95.8%
     - 99.1% / 97.3%
     - 
   * - synthesized cells, registers
     - 13,157, 4,508
     - 16,222, 6,107
     - 
   * - placed cells, cell area
     - 15,565, 210,642 um2
     - 27,968, 357,293 um2
     - 
   * - utilization
     - 49.7% placed, 52.0% routed with taps
     - 66.7% with macros
     - partition 50% placed
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0

Scan shift passed through all ten chains: chains 0 to 7 at 2,254 flops,
chain 8 at 5,831 and chain 9 at 276, with every clock gate open through its
test enable. The four-state reset check passed on RTL and netlist with the
SRAM clock gates in place. ``IO_apb_irq`` meets its 20 ns APB budget with
16.28 ns of setup and 1.26 ns of hold at ss in func (17.34 and 1.26 ns in
shift), timed on the hand-off netlist, SPEF and resolved SDC. The bench's
twelve sign-off runs took 34.1 s in the top's run.

Release runs
------------

We then ran ``signoff run --release`` on the build of r6, one level after
the other, with nothing else running:

::

    SIGNOFF PASS column_module: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS castlegar_bpe_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 924 s and the top's 1,260 s. Both add the
``record`` check, which held every figure to the file that r6 wrote. The
bench's twelve runs took 34.2 s in the partition's run and 38.2 s in the
top's, against 40 s.

What is open
------------

* The latest ``core_clk`` arrival at ss is 5.782 ns, 0.22 ns inside the
  6.0 ns budget. The partition's gates lengthened its own tree from about
  1.7 to 2.7 ns at ss, and the top's tree, which is balanced to the
  partitions' flops, grew with it: arrivals over both levels of 5.00 to
  5.51 ns, against 3.50 to 3.96 ns in p1.
* The partition's global route ends with 41 gcell edges one track over the
  adjusted capacity, with free tracks, and the top's with one. Detailed
  routing has 0 violations at both levels.
* The partition is routed at 52.0% with taps, hold cells and the tree, in
  the outline that was sized for 50% at release 1.0 (placed 49.7%).
* The bench's twelve runs took 34.1 to 38.2 s across r6 and its release
  runs, against 40 s, so the margin is small.
