Generic ECO stage: release 1.4's change rebuilt (g1)
====================================================

Release 1.4 made IRQ_TEST as a metal-only change on release 1.3's routed
top, with a stage that knew only that change: the reference was the
synthesis of a patched copy of the sources, the start was release 1.3's
database by path, the edit accepted spares of the APB group clocked from
``IO_apb_clk`` alone, and the checks named chain 9 and the one sink that
``apb_clk`` gains. Commit ``73b8d91`` folded the patches into the sources,
so the patches, the patched copy, its bench and the changed top's sign-off
configuration were retired, and ``make signoff`` is back to the two levels
of the sources and the project's checks.

The stage now takes the start DEF (``ECO_START_DEF``) and the change list
(``ECO_CHANGES``), which have no default, and proves the list against the
synthesis of the current sources. It reads the start from its DEF, so the
spares' dont-touch marks are set again by the placement rule, and it writes
the start's netlist and parasitics itself. The edit accepts a spare of any
cluster on its own cluster's ties and a clock leaf from any clock port of
the constraints. A new flop's place in its chain is read from the list's
scan links, and the sinks that each clock gains from the leaves that the
list names. The integration notes (Metal-only changes, Making a change)
give the settings and the steps.

Run g1 checks that the generic stage still makes release 1.4's change.

Run
---

We ran commit ``f866f23`` on a copy of the build in which release 1.4's
stage ran (the build of m2, whose changed DEF equals r8's by hash), at
four threads::

    make top-synth FLOW_THREADS=4 -o build/column_module/abstract.done
    make eco-final FLOW_THREADS=4 -o build/column_module/abstract.done \
        ECO_START_DEF=build/castlegar_bpe_top/final/castlegar_bpe_top.def \
        ECO_CHANGES=runs/eco_1_4.changes
    make eco-checks FLOW_THREADS=4 ECO_START_DEF=... ECO_CHANGES=...
    make handoff-eco FLOW_THREADS=4 ECO_START_DEF=... ECO_CHANGES=...

The copy's stamps are older than the checkout's scripts, so make would
have rerun the partition's final stage on its way to the top's synthesis.
``-o`` holds the partition's abstract as it stands. No placement or routing
of either level ran. Before the run, release 1.4's results in the copy were
saved apart for the comparison.

* The start DEF has the hash that release 1.4's stage stamped as its start
  (``b4edbff4...3bc3c7``), and ``runs/eco_1_4.changes`` has that of
  ``eco/irq_test.changes`` at ``3ef6167`` (``f242d938...d337581``).
* The synthesis of the folded sources has 16,221 cells and 6,108 registers,
  and its netlist equals the patched synthesis of release 1.4's stage by
  hash (``f7f4805a...fe92e``).
* ``eco-start`` and ``eco-equiv`` took 10 s and ``eco-final`` 80 s in all,
  ``eco-checks`` 58 s and ``handoff-eco`` 99 s.

Lines from the logs::

    ECO: dont-touch set on 308 spare cells and 40 tie nets
    Verdict: EQUIVALENT (exit 0) ... register by register, assuming inputs
        held at constants: IO_scan_en=0, IO_scan_mode=0
    ECO: clock clknet_leaf_5_IO_apb_clk of spare_apb_3_sdfrtp_1: from IO_apb_clk
        through 3 stages, 0 inverting (...), 9.6 um to ...S_figure_2buf\[6\]$_DFFE_PP0P_
    ECO: 29 nets touched: 12 new, 8 cut, 9 extended
    ECO: antenna violations on 3 nets: IO_apb_paddr[3], IO_apb_paddr[5], eco_irq_test_decode_hit
    ECO: 0 cells added, 0 removed, 0 resized, 0 moved, 29 nets touched
    nets with changed wiring: 29, touched nets: 29
    spares used 12 cells, 1 flops, as runs/eco_1_4.changes lists
    PASS apb_clk 277 sinks (276 at the start, 1 used spare flops, 1 expected), ...
    eco-checks: every check passed on the changed top
    hand-off of eco_1_4: the partition's 15 views equal the start's, the top's 8 come from the changed database

Comparison
----------

The saved results of release 1.4's stage were compared with g1's file by
file with ``cmp``, and the GDS with KLayout's layout comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4's stage (m2, equal to r8)
     - g1
   * - equivalence of the list
     - equivalent, 6,145 registers paired
     - equivalent, 6,145 registers paired
   * - touched nets
     - 29: 12 new, 8 cut, 9 extended
     - 29: 12 new, 8 cut, 9 extended, same list
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - untouched nets with the start's wiring
     - 29,654 and 2 special nets
     - 29,654 and 2 special nets
   * - changed DEF
     - ``43b646e2...6ced29``
     - equal by hash
   * - edited and spliced DEF, netlist, SPEF at ss, branches
     -
     - equal by hash
   * - GDS
     -
     - equal by layout comparison; 2,154 bytes of date stamps differ
   * - top timing in the flow, ``func`` setup at ss / hold at ff
     - +0.830 / +0.101 ns
     - the same report
   * - worst path through a touched net, setup at ss / hold at ff
     - +8.666 / +0.276 ns
     - the same report
   * - flat timing, setup ``func`` / ``shift``, hold ss / ff
     - +0.922 / +1.819, +0.505 / +0.101 ns
     - the same figures
   * - ``apb_clk`` sinks, skew at ss
     - 277, 0.018 ns
     - 277, 0.018 ns
   * - chain 9
     - 277 flops
     - 277 flops, chain files equal, shifted without error
   * - spares used / unused
     - 12 (1 flop) / 340
     - 12 (1 flop) / 340

The spare table of the top (``doc/spares_castlegar_bpe_top.rst``) was
written again from g1's layout, and only the database and list paths in its
head changed.

Two things differ, neither in the layout:

* The edited database carries 337 dont-touch marks (297 unused spare cells
  and 40 tie nets) against 782 when release 1.4 read the flow's database.
  The rest are the marks that the flow puts on 8 SRAM clock gates and 477
  nets to steer repair, which a metal-only change does not run. DEF carries
  no mark. The spare count checks every spare's and tie net's mark and
  passes.
* The start netlist written from the DEF holds the lines of the released
  netlist in another order (sorting both gives no difference).

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``ECO_START_DEF`` unset
     - ``*** ECO_START_DEF is not set: give the routed top DEF of the release
       that the change starts from ...  Stop.``
   * - ``ECO_CHANGES`` unset
     - ``*** ECO_CHANGES is not set: give the change list of spare uses and
       pin moves ...  Stop.``
   * - ``ECO_START_DEF=build/nothing.def``
     - ``*** ECO_START_DEF names build/nothing.def, which does not exist.``
   * - list without the move of the interrupt register's input
     - not equivalent, difference at ``IO_apb_irq``
   * - force register clocked from ``IO_apb_psel``
     - ``FAIL line 19: IO_apb_psel comes from port IO_apb_psel, which is no
       clock port (IO_core_clk, IO_apb_clk)``
   * - list with one more spare that the layout leaves on its ties
     - three faults, among them ``spare_apb_18_mux2_2 is in the change list
       but still on its ties with open outputs``
   * - force register listed on ``clknet_leaf_11_IO_apb_clk``
     - ``FAIL apb_clk leaf clknet_leaf_5_IO_apb_clk has 27 sinks, 26 expected``
   * - list without the scan link to ``S_figure_2buf[30]``
     - ``spare_apb_3_sdfrtp_1: its Q (eco_irq_test_force) reaches 0 scan
       inputs in the list, one expected``

What was not run
----------------

* The sign-off command on the changed top, because its configuration is
  retired with the patches, and with it the IR sum of the changed top.
* ``make eco-picture``, ``make signoff`` and CI.
* The hand-off views were not compared with release 1.4's, because the
  copied build held none.
* The stage ran on release 1.3's layout only. No layout of the folded
  sources exists yet, and no change other than release 1.4's was made.
