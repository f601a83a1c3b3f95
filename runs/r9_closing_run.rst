r9: the closing run of release 1.5
==================================

Release 1.5 is the 96 MHz speed grade, a base-layer release at both
levels. Run r9 is its closing run. We cloned commit ``bc6fb06`` into an
empty folder, linked an empty ``build/`` to it, and ran::

    make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8 SIGNOFF_THREADS=8

It took 3,935 s of wall time. Both levels built from the sources, the
hand-off views were written, and every project check passed. The
partition signed off, and the top failed one check:

::

    spares 68 cells, 8 flops, 705.7 um2 in 4 clusters
    spares 389 cells, 50 flops, 4139.0 um2 in 17 clusters
    hand-off: 23 views in build/handoff
    SIGNOFF PASS column_module: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    ERROR goals        6 of 7 items passed, 0 s
            error workload_ns: workload_ns is already a figure; give the formula another name
    SIGNOFF FAIL castlegar_bpe_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults, record
    ir sum: PASS
    make signoff: failed: signoff:castlegar_bpe_top

The lock check was not applicable in the partition's run because the clone
had no lock beside it. It was linked before the top's second run below,
and ``signoff lock`` passes on main and in the clone.

The workload goal
-----------------

The locked limits of the top give the goal on the workload's time as a
formula named ``workload_ns`` (``bench_cycles * period_ns``). The sign-off
command computes a figure of its own by that name, the whole simulated
time of the workload run with its reset and frame ends (789,597.8 ns in
r9), and refuses a formula with the same name. The limits file is locked,
so the name cannot change here, and the command is not ours to change.
The item stands in ``signoff/pending`` as a ``tool:`` row, and the top's
configuration holds the same formula and bound as ``workload_time_ns``,
which the command checks in the same run: 71,340 x 10.416 = 743,077 ns
against 786,000 ns. Note that the command's own figure, which counts the
reset and the frame ends, would not meet 786,000 ns. The specification's
bound counts the workload's cycles, as the formula does.

Commit ``234e479`` adds the row and the stand-in goal and nothing else.
The clone was moved to it, its build kept (no input of a stage changed),
and the top's sign-off was run again with ``--record``::

    signoff run signoff/castlegar_bpe_top.toml -j 8 --record

It took 1,836 s, with the lock linked, and every check passed but the open
goal::

    OPEN  goals        7 of 8 items passed, 0 s
            error workload_ns: workload_ns is already a figure; give the formula another name [open: tool: ...]
    SIGNOFF OPEN castlegar_bpe_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Its figures equal those of the first run, and ``workload_time_ns`` reads
743,077.44 ns. ``runs/signoff.csv`` holds the partition's figures from
r9's ``make signoff`` and the top's from this run. The bench's twelve runs
took 43 s in the partition's run and 42 s in the top's, over the 40 s that
sign-off notes. Sign-off's own mutant draw caught 29 of 30 (18 of 20 in
control logic) in the partition and 26 of 30 (16 of 20) at the top.

Figures
-------

Setup and hold are sign-off's in ``func``. Flat timing, clock insertion
and skew, scan shift and the IR sum are the project's checks in r9.

.. list-table::
   :header-rows: 1

   * - figure
     - r8 (release 1.4, 84 MHz)
     - trial v1 (96 MHz, placement)
     - r9 (release 1.5, 96 MHz)
   * - partition setup at ss (ns)
     - +0.719
     - +0.947
     - +0.671
   * - partition hold at ss / ff (ns)
     - +0.541 / +0.129
     - not timed
     - +0.582 / +0.126
   * - top setup at ss, with the partition's views (ns)
     - +1.039
     - -0.996 (9 endpoints)
     - +0.517
   * - top hold at ff (ns)
     - +0.027
     - not timed
     - +0.122
   * - flat setup func / shift (ns)
     - +0.922 / +1.819
     - -0.996 / -0.803
     - +0.561 / +1.513
   * - flat hold ss / ff (ns)
     - +0.505 / +0.101
     - not timed
     - +0.526 / +0.143
   * - ``core_clk`` insertion at ss, latest arrival (ns)
     - 5.589, 5.869
     - no tree
     - 4.611, 4.842
   * - ``core_clk`` skew over both levels, ss / ff (ns)
     - 0.420 / 0.177
     - no tree
     - 0.354 / 0.127
   * - power on the workload (mW)
     - partition 7.27, top 78.22
     - partition 6.26, top 68.08 (placement)
     - partition 9.50, top 90.81
   * - workload
     - 71,340 cycles, 849.2 us
     - 71,340 cycles
     - 71,340 cycles, 743,077 ns
   * - partition outline, placed utilization
     - 800.40 x 541.28 um, 49.87%
     - 800.40 x 541.28 um
     - 815.12 x 541.28 um, 49.85%
   * - top global route, edges over at the end
     - 44
     - not routed
     - 1 (partition 7)
   * - IR drop over both levels, worst rail
     - 0.21%
     - not run
     - 0.235%
   * - scan chains
     - 8 x 2,254, 5,831, 277
     - not run
     - 8 x 2,340, 5,907, 277
   * - synthesized cells, partition / top
     - 13,157 / 16,218
     - 13,204 / not recorded (w1, the same sources)
     - 13,458 / 16,480

The partition's power rose by more than the clock ratio (7.27 mW at 84
MHz scales to 8.31 mW at 96 MHz). The message unit's registered read
selects put 188 flops on the free clock and the cost scale's copies add 60
at the top, and the partition's reset tree and the wider outline add
wire. Both levels stay inside their goals.

Flow against sign-off
---------------------

SPD-5 asks for the gap between the flow's own timing and sign-off's on the
final layouts. In r9:

.. list-table::
   :header-rows: 1

   * - level
     - setup at ss, flow / sign-off (ns)
     - hold at ff, flow / sign-off (ns)
   * - ``column_module``
     - +0.657 / +0.671
     - +0.135 / +0.126
   * - ``castlegar_bpe_top``
     - +0.502 / +0.517
     - +0.153 / +0.122

Sign-off reads setup 14 and 15 ps better than the flow on the worst path,
and hold 9 and 31 ps worse. The flow repairs hold to 0.15 ns at both
levels and setup to 0.3 ns in the partition and 0.15 ns at the top, which
covers these gaps and the larger ones seen on single endpoints in runs g2,
g3 and f1 to f9.

The w8 build on main at the same commit and thread count gave the same
flow figures at both levels, so the flow repeats.

Mutant draws on release 1.5's RTL
---------------------------------

Besides sign-off's own draw, we ran the draws of seeds 1 to 5 at both
levels on the RTL of ``bc6fb06`` (``signoff run signoff/NAME.toml --only
mutants --seed N``, four and three threads beside r9). They are listed in
``tb/mutants.rst``. The partition's draws catch 29, 28, 26, 25 and 26 of 30
and the top's 24, 26, 25, 24 and 25, so the top's draws 1, 3, 4 and 5 and
the partition's draw 4 stay below the bar of 26, and every draw meets the
bar for control logic (16 to 19 of 20). Their survivors were not analysed.

Release runs
------------

We then ran ``signoff run --release`` on r9's build at ``7d67599``, which
differs from ``234e479`` only in documents and the sign-off record. The
partition's ran with ten threads, and the top's with five beside it and
beside CI's dry run::

    SIGNOFF PASS column_module: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    ERROR goals        7 of 8 items passed, 0 s
    SIGNOFF FAIL castlegar_bpe_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

They took 1,050 and 2,307 s. The release bars allow no open item, so the
top's open workload goal fails it, and every other check of the top,
``record`` against r9's figures among them, passes.

CI's dry run of ``.ci/run`` from a fresh clone of ``4ecc1dd`` with an
empty HOME passed all five lanes in 767 s, beside the top's release run.

Not run
-------

* The partition's and the top's draw survivors were not analysed, and the
  bench is locked, so no check was added for them.
* Router DRC counts beyond sign-off's ``drc`` and ``routing`` checks, and
  density, which sign-off notes it did not check.
* ``make power-estimate`` at the tree stage and ``make trial-power`` on the
  release 1.5 layouts. Power is sign-off's on the routed layouts.

Note on the workload goal
-------------------------

The goal failed because the locked limits named its formula after a figure
that the sign-off command already computes, not because of a fault in the
command. The lock of release 1.5.1 names the formula ``workload_time_ns``,
with the same formula and bound, so the pending row and the configuration's
copy of the goal are removed, and the closing run r10
(``runs/r10_closing_run.rst``) checks the goal under its new name.

The skew over both levels at ss is 0.354 ns in r9's ``make clock-tree``
log. This record, the README and the clocking notes gave 0.344 ns until
release 1.5.1, which corrected them.
