r2: closing run of release 1.1 from a clean clone
=================================================

Run r2 is the closing run of release 1.1. We cloned commit ``93fc60d`` into
an empty folder, linked an empty ``build/`` to it, and ran::

    make signoff SIGNOFF_FLAGS=--record

with the default eight threads for the flow and for sign-off. The target
builds both levels of release 1.0 from synthesis to GDS and writes their
hand-off views, runs release 1.1's ECO on the routed top and writes its
views, runs the sign-off command on the partition, release 1.0's top and the
ECO's configuration, and runs every project check on release 1.0's layouts
and again on the ECO's. It took 3,745 s of wall time and no step failed:

::

    SIGNOFF PASS column_module: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS castlegar_bpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS castlegar_bpe_top_irq: 31 passed; not applicable: rebuilt, faults, record
    eco-checks: every check passed on the ECO layout
    make signoff: every level, the ECO and every check passed

``runs/signoff.csv`` and ``doc/bus_table.rst`` in the repository are the
files that this run wrote. The release runs of all three configurations,
which also passed, follow below.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``column-final``, ``top-final``
     - both levels routed, 0 router violations, 0 antenna violations
   * - ``handoff``
     - 23 views in ``build/handoff``, SDC views resolved and read back,
       budgets held in all four placements
   * - ``eco-final``
     - 66 cells added, 141 fill cells taken out and 116 put back, 121 nets
       routed again, 0 router violations
   * - ``handoff-eco``
     - the partition's 15 views equal release 1.0's by hash, the top's 8
       from the ECO database, its SDC views resolved and read back
   * - ``signoff run`` on ``column_module``, ``castlegar_bpe_top``,
       ``castlegar_bpe_top_irq``
     - SIGNOFF PASS at all three, recorded
   * - project checks on release 1.0's layouts
     - flat timing, clock tree, bus table, exceptions, scan shift,
       four-state, floorplan checks, power feeds and IR sum all pass
   * - ``eco-checks``
     - the same checks on the ECO layout all pass, the bus table written
       from it

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``column_module``
     - ``castlegar_bpe_top`` (1.0)
     - ``castlegar_bpe_top_irq`` (1.1)
     - limit
   * - setup, func at ss_100C_1v60 (ns)
     - +0.840
     - +1.040
     - +1.040
     - 0
   * - hold at ss_100C_1v60 / ff_n40C_1v95 (ns)
     - +0.568 / +0.128
     - +0.436 / +0.093
     - +0.436 / +0.093
     - 0
   * - IR drop, worst rail at the feed points
     - 0.104 mV (0.006%)
     - 6.92 mV (0.38%)
     - 6.92 mV (0.38%)
     - 1.5%
   * - die area (um2)
     - 433,241
     - 6,721,831
     - 6,721,831
     - 433,300 and 6,722,000
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20
     - 85% / 70%
   * - line / branch coverage
     - 100% / 98.9%
     - 99.0% / 98.2%
     - 99.0% / 98.2%
     - 90% / 90%
   * - DRC, antenna
     - 0, 0
     - 0, 0
     - 0, 0
     - 0
   * - excepted endpoints of timed
     - 2,866 of 21,454
     - 13,178 of 39,068
     - 13,214 of 39,142
     -
   * - synthesized cells
     - 12,027
     - 16,090
     - 16,151
     -
   * - bench, sum of the twelve runs (s)
     - 36.6
     - 33.2
     - 35.8
     - 40
   * - ECO: cells added, moved, removed, nets rerouted
     -
     -
     - 66, 0, 0, 144
     - 200, 0, 0, 150

The project checks gave, on release 1.0's layouts and on the ECO's:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
     - limit
   * - flat setup, func / shift at ss (ns)
     - +0.863 / +1.604
     - +0.863 / +1.604
     - 0
   * - flat hold at ss / ff, both modes (ns)
     - +0.503 / +0.116
     - +0.503 / +0.116
     - 0
   * - drivers without parasitics, by kind
     - 441: tie 177, load 8, SRAM port 1 256, other 0
     - 441: the same
     - none of another kind
   * - ``core_clk`` insertion at ss, middle / late (ns)
     - 4.308 / 4.524
     - 4.308 / 4.524
     - 6.0
   * - ``core_clk`` skew over both levels, ss / ff (ns)
     - 0.270 / 0.129
     - 0.270 / 0.128
     - 0.8
   * - ``apb_clk`` skew at ss (ns)
     - 0.016
     - 0.048
     - 0.8
   * - IR drop summed over both levels, ``VDD`` / ``VSS``
     - 7.02 mV (0.39%) / 6.70 mV (0.37%)
     - the same
     - 3%
   * - scan chains 8 / 9 (flops)
     - 5,824 / 266
     - 5,826 / 276
     -
   * - tile cycles over one tile row, turnaround
     - 425, 9
     - 425, 9
     - 500, 13

``IO_apb_irq`` meets its 20 ns budget with 17.10 ns of setup and 1.44 ns
of hold at ss in both modes, timed in a plain timing session on the
hand-off netlist, SPEF and resolved SDC of release 1.1.

Excerpts from the reports::

    FIGURE func slow setup WNS 0.863 TNS 0.000 ns, 0 failing endpoints
    FIGURE func slow 441 drivers without parasitics over 84473 cells: tie 177, load 8, sram_port1 256, other 0
    FIGURE func slow apb_clk clock insertion min 0.812 max 0.861 late 0.904 skew 0.048 ns over 276 pins
    ECO: 66 cells added, 141 fill cells removed, 116 added, 121 nets rerouted
    hand-off 1.1: the partition's 15 views equal release 1.0's, the top's 8 come from the ECO database

What stays open
---------------

* The twelve bench runs took 32 to 41 s in r2 and its release runs,
  against 40 s, with other runs going at the same time. Sign-off gives the
  figure and only notes it.
* The top's global route, in release 1.0 and so in the ECO, ends with one
  gcell edge one track over the adjusted capacity in the north spine, with
  free tracks. Detailed routing has 0 violations.
* Four top-level and four partition mutants survive in r2, with their
  reasons in ``tb/mutants.rst``. No mutant was drawn in the ECO's logic.
* The crossing time of an event in the first transfers after a core reset
  has no stated bound (doc/interface.rst, Crossing times).
* The SRAM paths rest on the macro's typical view with a 10% derate.
* The router's first pass on the ECO had 30 violations in r2, against the
  29 that the configuration's comment derives its bound of 150 rerouted
  nets from; 144 nets were rerouted.

Release runs
------------

After r2 we ran ``signoff run signoff/NAME.toml --release -j 8`` on each
configuration in the same clone, one after another, each into a folder of
its own:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - wall time (s)
     - mutants, all / control
     - bench time (s)
   * - ``column_module``
     - SIGNOFF PASS, 29 passed, ``record`` included
     - 758
     - 27 of 30 / 18 of 20
     - 32.4
   * - ``castlegar_bpe_top``
     - SIGNOFF PASS, 31 passed, ``levels`` and ``record`` included
     - 1,077
     - 26 of 30 / 15 of 20
     - 40.8
   * - ``castlegar_bpe_top_irq``
     - SIGNOFF PASS, 32 passed, ``frozen``, ``goals``, ``levels`` and
       ``record`` included
     - 1,643
     - 26 of 30 / 15 of 20
     - 34.2

Slack, IR drop, area and the ECO's figures (66 cells added, 144 nets
rerouted) were the same as in r2. The release run of release 1.0's top
measured its twelve bench runs at 40.8 s, over the 40 s, and noted it:

::

    note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

Sign-off judges the runs and only notes their time, so the bench time stays
open. Across r2 and its release runs the twelve runs took 32 to 41 s.
