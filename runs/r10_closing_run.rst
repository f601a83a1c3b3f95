r10: the closing run of release 1.5.1
=====================================

Release 1.5.1 signs off release 1.5's design under the lock that names the
top's workload goal ``workload_time_ns``. No RTL, constraint, flow script,
bench file or layout input changed since r9. Commit ``02b5c19`` copies the
lock in, removes the configuration's copy of the goal and empties
``signoff/pending``. We cloned that commit into an empty folder, linked an
empty ``build/`` to it, and ran::

    make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8 SIGNOFF_THREADS=8

It took 3,531 s of wall time (r9: 3,935 s). Both levels built from the
sources, the 23 hand-off views were written, every project check passed,
and both levels signed off::

    spares 68 cells, 8 flops, 705.7 um2 in 4 clusters
    spares 389 cells, 50 flops, 4139.0 um2 in 17 clusters
    hand-off: 23 views in build/handoff
    SIGNOFF PASS column_module: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS castlegar_bpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    ir sum: PASS
    make signoff: every level and every check passed

The lock check ran at both levels this time (``PASS lock 3 of 3``), since
the clone's folder had the lock beside it from the start. The goal on the
workload's time reads 71,340 x 10.416 = 743,077 ns against 786,000 ns.

Release runs
------------

We then ran ``signoff run --release`` on r10's build at ``02b5c19``, one
level at a time, each with its own output folder so that r10's own
sign-off folders were kept::

    signoff run signoff/column_module.toml --release -j 12 --out build/signoff/release-column
    signoff run signoff/castlegar_bpe_top.toml --release -j 14 --out build/signoff/release-top

::

    SIGNOFF PASS column_module: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS castlegar_bpe_top: 31 passed; not applicable: frozen, rebuilt, faults

They took 982 and 1,119 s. The ``record`` check of each compares the
figures against ``runs/signoff.csv`` and passes. The bench's runs took 45
and 48 s in them, over the 40 s that sign-off notes.

Against r9
----------

Every stage's inputs are those of r9, and r10 repeats r9. The routed DEF of
each level is byte for byte r9's, and the GDS of each level has the same
geometry (a layout comparison found no difference; the files differ only in
their time stamps). The figures that ``--record`` wrote to
``runs/signoff.csv`` equal r9's, so the file is unchanged. The project
checks print the same figures to the last digit, apart from the run times.

.. list-table::
   :header-rows: 1

   * - figure
     - r9
     - r10
   * - partition setup at ss / hold at ff, sign-off (ns)
     - +0.671 / +0.126
     - +0.671 / +0.126
   * - top setup at ss / hold at ff, sign-off (ns)
     - +0.517 / +0.122
     - +0.517 / +0.122
   * - flat setup func / shift at ss (ns)
     - +0.561 / +1.513
     - +0.561 / +1.513
   * - flat hold ss / ff (ns)
     - +0.526 / +0.143
     - +0.526 / +0.143
   * - ``core_clk`` insertion at ss, max / latest (ns)
     - 4.611 / 4.842
     - 4.611 / 4.842
   * - ``core_clk`` skew over both levels at ss (ns)
     - 0.354
     - 0.354
   * - power on the workload, top / partition (mW)
     - 90.81 / 9.50
     - 90.81 / 9.50
   * - workload time (ns)
     - 743,077, under the configuration's copy of the goal
     - 743,077, under the locked goal
   * - top global route, edges over the adjusted capacity
     - 1, free tracks
     - 1, free tracks
   * - DRC, LVS, antenna
     - 0, pass, pass
     - 0, pass, pass
   * - scan chains
     - 8 x 2,340, 5,907, 277
     - 8 x 2,340, 5,907, 277
   * - sign-off mutants, partition / top (all, control)
     - 29/30, 18/20 / 26/30, 16/20
     - 29/30, 18/20 / 26/30, 16/20
   * - bench, twelve runs in the top's sign-off
     - 42 s
     - 41 s
   * - checks passed, partition / top
     - 27 / 28 (goals failed)
     - 28 / 30

Four things differ, and none is a figure of the design:

* The lock check passes at both levels, where r9's partition run found no
  lock beside the clone, and the goals check passes at the top.
* In the top's mutant draw, mutant 96 (``rtl/census_cost_block.sv:114``,
  ``I_hold`` stuck at 0) was set aside by rule without a proof in r9 and
  proved equivalent in r10. Its proof finished within the command's time
  limit on this run. The draw, its other verdicts and the score are r9's.
  ``make bench-census-proof`` proves the same stage is never held
  (``tb/mutants.rst``).
* r9's record gave the skew at ss as 0.344 ns. Its ``make clock-tree``
  log reads 0.354 ns, as r10's does, and the records are corrected.
* The bench's runs took 41 s in the top's run against 42 s in r9, with a
  different load on the machine. Both are over the 40 s that sign-off
  notes.

What was not run
----------------

The flow's own pictures were not redrawn, since the layouts are r9's. The
mutant draws of seeds 1 to 5 were not repeated on r10, because the RTL and
bench are those of ``bc6fb06``. Their survivors are analysed in
``tb/mutants.rst``.

CI
--

A dry run of ``.ci/run`` from a fresh clone of ``ba0f9a3`` with an empty
HOME passed all five lanes in 798 s::

    top-mutants      pass  exit 0         794 s
    top-function     pass  exit 0         796 s
    column-function  pass  exit 0         433 s
    other-period-function pass  exit 0         778 s
    ci-layout        pass  exit 0         218 s
    ci: 5 passed, 0 failed
