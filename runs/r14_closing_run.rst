r14: release 1.6.2, the TILE_MAX checks signed off
===================================================

Release 1.6.2 changes only the top-level testbench. A fault in the load
condition of TILE_MAX (``rtl/perf_module.sv:151``, ``||`` for the first
``&&``) makes TILE_MAX follow TILE_LAST instead of holding the largest
count. ``workload`` reads both figures back to back while its case plays,
and ``backpressure`` holds TILE_MAX to the depth stall that it makes, so
the fault fails both (commit ``7be0a94``, ``tb/mutants.rst``, Release
1.6.2). No RTL, constraint, flow script or limit changed.

We cloned commit ``cedd755`` into an empty folder on the fourth host (15
cores, Debian 13), linked an empty ``build/`` to it and ran, with nothing
else on the host::

    make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8 SIGNOFF_THREADS=8

It took 3,036 s of wall time (r13: 2,682 s on the same host). The verdict
lines::

    spares 68 cells, 8 flops, 705.7 um2 in 4 clusters
    spares 389 cells, 50 flops, 4139.0 um2 in 17 clusters
    clock trim: 5 buffers upsized, latest top flop U_out_depth_module.U3_col_depth_merge_block.O_index[1]$_DFFE_PP0P_/CLK at 6.242 ns against the aim 6.194 ns
    clock trim: latest top flop 6.242 ns, stage limit 6.351 ns; skew over both levels 0.573 ns, stage limit 0.892 ns
    hand-off: 23 views in build/handoff
    SIGNOFF PASS column_module: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 2229 s
    SIGNOFF PASS castlegar_bpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    ir sum: PASS
    make signoff: every level and every check passed

Release runs
------------

``signoff run --release`` on r14's build, one level at a time, each with
its own ``--out``::

    signoff run signoff/column_module.toml --release -j 8 --out build/signoff/release-column
    signoff run signoff/castlegar_bpe_top.toml --release -j 8 --out build/signoff/release-top

The verdicts::

    SIGNOFF PASS column_module: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS castlegar_bpe_top: 31 passed; not applicable: frozen, rebuilt, faults

They took 349 s and 2,204 s. The top's drew the same mutants and caught 26
of 30 and 17 of 20 again (the proof of ``rtl/perf_module.sv:116`` in 9.15
s), its record check found every figure within its tolerance of
``runs/signoff.csv`` as r14 wrote it, and its bench runs took 42 s in all.

The layouts
-----------

The sources of both layouts are r13's, and the flow with its pinned
thread counts made the same layouts: every setup, hold, flat-timing,
clock, area, wire-length and route figure in ``runs/signoff.csv`` and in the
project checks equals r13's (``runs/r13_closing_run.rst``), and
``doc/bus_table.rst`` differs from r13's only in the commit that it names.
So the committed pictures of r13 stand. The one figure that moved is the
top's power on the workload, 91.97 mW against 91.94 mW (limit 104.0 mW),
because the workload's activity now holds the APB reads of the figures.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
   * - setup at ss, partition / top (ns)
     - +0.446 / +0.564
   * - hold at ss / ff, partition (ns)
     - +0.581 / +0.138
   * - hold at ss / ff, top (ns)
     - +0.529 / +0.142
   * - flat setup at ss, func / shift (ns)
     - +0.542 / +3.174
   * - flat hold, ss / ff (ns)
     - +0.518 / +0.128
   * - ``core_clk`` insertion at ss, latest pin (ns)
     - 5.010 to 5.433, 5.704 (limit 6.0)
   * - ``core_clk`` skew, ss / ff (ns)
     - 0.423 / 0.146 (limit 0.8)
   * - power on the workload, partition / top (mW)
     - 9.87 / 91.97
   * - synthesized cells, partition / top
     - 13,458 / 16,675
   * - workload time
     - 71,340 cycles x 10.416 ns = 743,077 ns (limit 786,000 ns)
   * - coverage, top, lines / branches
     - 99.1% / 97.4%

The testbench
-------------

The sign-off runs printed::

    workload: 3105 reads of TILE_LAST and TILE_MAX while the case played, TILE_MAX 0 in 173 and 425 in 2932, 0 off
    backpressure: TILE_LAST 861, TILE_MAX 9805, IO_depth_ready held low 5000 cycles after the stall

``workload`` takes 75,818 core cycles (75,806 before) and ``backpressure``
95,556 (95,535), because the reads share the APB bus with the playback's
writes and ``backpressure`` reads the figures after its case; FIGURE cycles
stays 71,340. Sign-off noted that the top's runs took 63 s in all (r13:
51 s), over the 40 s that it notes. On the verilated bench, five runs of
each bench one after the other on the same host, with a release run
beside them, gave ``workload`` 1.24 to 1.95 s of CPU with release 1.6.1's
bench and 1.29 to 1.85 s with this one (means 1.41 and 1.46 s), and
``backpressure`` 1.76 to 2.58 s and 1.77 to 1.85 s. The new checks thus
add about 0.05 s, and the rest of the difference from r13 is the host's
load during sign-off, which this run does not separate.

Before the run, ``make bench`` and ``make bench-other-period`` passed all
twelve runs at 10.416 and 11.904 ns on this commit's bench (52.8 and
54.7 s), and ``workload`` and ``backpressure`` passed in the four-state
simulator. The faults planted to see the checks fail are in
``tb/mutants.rst`` (Release 1.6.2).

The mutant draws
----------------

The top drew r13's mutants and caught 26 of 30 and 17 of 20, with the
same seven survivors (``tb/mutants.rst``, Release 1.6.1). The equivalence
proof of ``rtl/perf_module.sv:116`` ended "Property proved" in 9.48 s
(24.09 s for its strict form), so the command replaced the mutant, and it
noted again that nothing fails under the pending row. The row stays,
because the limit is the command's and the third host could not finish
the same proof. No mutant of the draw falls on ``rtl/perf_module.sv:151``.
The partition caught 30 of 30 and 20 of 20 on its own testbench, which did
not change.

CI
--

``.ci/run`` from a fresh clone of ``2b623b9`` with an empty HOME and an
empty build folder passed in 904 s on the same host, with nothing else
running (r13's at ``29a309c``: 734 s). The lanes::

    top-mutants      pass  exit 0         901 s
    top-bench        pass  exit 0         530 s
    top-coverage     pass  exit 0         574 s
    other-period-function pass  exit 0         608 s
    ci-column-layout pass  exit 0         493 s
    ci: 5 passed, 0 failed

Every lane took longer than at ``29a309c`` on this host, the layout lane
too, whose inputs did not change, so the host's pace differed between the
two runs; how much of the mutant lane's 170 s more comes from the bench
was not measured.

Runs outside sign-off
---------------------

On this commit's bench, after the release runs, ``make bench-frames``
passed every whole-frame run (``params``, ``errors``, ``early_frame``,
``disable``, ``frames_irq``, ``frame_loss`` and ``lines_past``, 605.6 s),
and ``make bench-random`` passed ``resets`` from a random start in the
four-state simulator at seeds 1 to 15 (270.4 s). Neither reads the figures
while a case plays, so they show only that the bench's shared APB task
leaves them passing.

Not run or not checked
----------------------

* The fault's second term, a frame-done edge at which the count since the
  last tile start exceeds TILE_MAX, is reached by neither run, because
  neither ends a frame. The first term alone fails both.
* Seeds 1 to 5 were not drawn on release 1.6.2's bench.
