r1: closing run from a clean clone
==================================

Run r1 is the closing run of both levels. We cloned commit ``4f7d39f`` into
an empty folder, linked an empty ``build/`` to it, and ran::

    make signoff SIGNOFF_FLAGS=--record

with the default eight threads for the flow and for sign-off. The make
target builds both levels from synthesis to GDS, writes the hand-off views,
runs the sign-off command on the partition and then the top, and runs every
project check. It took 2,227 s of wall time and no step failed:

::

    SIGNOFF PASS column_module: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS castlegar_bpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff: every level and check passed

``runs/signoff.csv`` and ``doc/bus_table.rst`` in the repository are the
files that this run wrote, and the routed pictures in ``runs/`` are drawn
from its layouts. The release runs (``signoff run --release``) of both
levels, which also passed, follow below.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``column-final``, ``top-final``
     - both levels routed, 0 router violations, 0 antenna violations
   * - ``handoff``
     - 23 views in ``build/handoff``, budgets held in all four placements
   * - ``signoff run`` on ``column_module``, then ``castlegar_bpe_top``
     - SIGNOFF PASS at both, recorded
   * - ``flat-timing``
     - pass in both modes at ss and ff
   * - ``clock-tree``
     - pass, insertion and skew over both levels
   * - ``bus-table``
     - pass, 13 buses, layouts of ``4f7d39f9d8eb``
   * - ``exceptions``
     - pass, no exception covers a path between registers of one clock
   * - ``scan-shift``
     - pass, all ten chains flushed
   * - ``four-state``
     - pass on RTL and netlists
   * - ``check-floorplan``, ``top-check``
     - pass
   * - ``power-feeds-check``, ``ir-sum``
     - pass, feeds up to date, sum of both levels under 3%

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``column_module``
     - ``castlegar_bpe_top``
     - limit
   * - setup, func at ss_100C_1v60 (ns)
     - +0.840
     - +1.040
     - 0
   * - setup, shift at ss_100C_1v60 (ns)
     - +4.646
     - +1.675
     - 0
   * - hold at ss_100C_1v60 / ff_n40C_1v95 (ns)
     - +0.568 / +0.128
     - +0.436 / +0.093
     - 0
   * - IR drop, worst rail at the feed points
     - 0.104 mV (0.006%)
     - 6.92 mV (0.38%)
     - 1.5%
   * - utilization
     - 50.1%
     - 66.6% with macros
     -
   * - die area (um2)
     - 433,241
     - 6,721,831
     - 433,300 and 6,722,000
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 26 of 30 / 15 of 20
     - 85% / 70%
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0
   * - excepted endpoints of timed
     - 2,866 of 21,454
     - 13,178 of 39,068
     -
   * - power on the workload (mW)
     - 10.67
     - 128.91 with the partitions and SRAMs
     -

The project checks over both levels gave:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat setup, func / shift at ss (ns)
     - +0.863 / +1.604
     - 0
   * - flat hold at ss / ff, both modes (ns)
     - +0.503 / +0.116
     - 0
   * - ``core_clk`` insertion at ss, middle / late (ns)
     - 4.308 / 4.524
     - 6.0
   * - ``core_clk`` skew over both levels, ss / ff (ns)
     - 0.270 / 0.129
     - 0.8
   * - IR drop summed over both levels, ``VDD`` / ``VSS``
     - 7.02 mV (0.39%) / 6.70 mV (0.37%)
     - 3%
   * - tile cycles over one tile row, turnaround
     - 425, 9
     - 500, 13
   * - global route of the top, end of stage
     - 1 gcell edge 1 track over, with free tracks
     - 0

Excerpts from the reports::

    FIGURE func slow setup WNS 0.863 TNS 0.000 ns, 0 failing endpoints
    FIGURE func fast hold WNS 0.116 TNS 0.000 ns, 0 failing endpoints
    PASS core_clk skew across both levels 0.270 ns, limit 0.8 ns
    VDD   0.104   4.656   6.920   7.024   0.390   3.00  PASS  (top at partition: U1_col_column_module)
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

What stays open
---------------

* The bench's twelve runs took 39 to 46 s together in these runs, against
  the 40 s that the bench must keep to. On an idle machine they take 33.9 s
  (``runs/bench_mutants.rst``). Sign-off only notes it.
* The top's global route ends with one gcell edge one track over the
  adjusted capacity in the north spine above U2's merge station, with free
  tracks. The run t5 before the hold fix of DR-20 ended with none.
  Detailed routing has 0 violations.
* Four top-level and three partition mutants survive, with their reasons
  in ``tb/mutants.rst``. Two of the reasons come from reading the RTL and
  are not proved.
* The SRAM paths rest on the macro's typical view with a 10% derate.

Release runs
------------

After r1 we ran ``signoff run signoff/NAME.toml --release -j 8`` on each
level in the same clone, partition first, each into a folder of its own:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - wall time (s)
     - mutants, all / control
     - bench time (s)
   * - ``column_module``
     - SIGNOFF PASS, 29 passed, ``record`` included
     - 844
     - 26 of 30 / 18 of 20
     - 39.4
   * - ``castlegar_bpe_top``
     - SIGNOFF PASS, 31 passed, ``levels`` and ``record`` included
     - 1,495
     - 26 of 30 / 15 of 20
     - 45.6

Slack, IR drop and area were the same as in r1. The partition's mutant
count moved by one between the two runs, because the proof that sets one
mutant aside finishes within the tool's time limit in one run and not in
the other (``tb/mutants.rst``).
