r12: release 1.6's clean run repeated on a third host
=====================================================

The host of r11 was replaced, and its build folder went with it. r12
repeats r11 from a clean clone on the new host, with the same command and
thread counts, to rebuild r11's layouts for the release runs and to try
the top's ``tool:`` row again (``signoff/pending``). We cloned commit
``9d764d8`` into an empty folder, linked an empty ``build/`` to it, and
ran, with nothing else on the host::

    make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8 SIGNOFF_THREADS=8

``9d764d8`` differs from r11's ``8304b16`` in documents, run records, CI
lanes, the mutant notes and the pending row; no RTL, constraint, bench,
flow script or layout setting changed.

It took 6,104 s of wall time (r11: 4,338 s). Both layouts were routed
within six minutes of the start (partition at 1 min 40 s, top at 5 min
35 s); the rest is the hand-off views and sign-off, whose partition run
took 11 minutes and top run 76 minutes at eight threads. The verdict lines::

    spares 68 cells, 8 flops, 705.7 um2 in 4 clusters
    spares 389 cells, 50 flops, 4139.0 um2 in 17 clusters
    clock trim: 0 buffers upsized, latest top flop U_tile_sequencer_module.U1_col_sequencer_station_block.O_load_data[62]$_DFFE_PP0P_/CLK at 5.740 ns against the aim 5.767 ns
    clock trim: latest top flop 5.740 ns, stage limit 6.351 ns; skew over both levels 0.440 ns, stage limit 0.892 ns
    hand-off: 23 views in build/handoff
    SIGNOFF PASS column_module: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 4544 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); [...] [open: tool: the draw's survivor rtl/perf_module.sv:116 [...]]
    SIGNOFF OPEN castlegar_bpe_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    ir sum: PASS
    make signoff: every level and every check passed

Same layouts as r11
-------------------

``--record`` wrote ``runs/signoff.csv`` again, and it came out byte for
byte the committed file of r11. ``make bus-table`` rewrote
``doc/bus_table.rst`` with r11's figures; only the commit line differs.
The project checks of ``make signoff`` printed r11's figures: flat setup
+0.542 ns (func) and +2.070 ns (shift) at ss, flat hold +0.539 ns at ss
and +0.119 ns at ff, ``core_clk`` insertion 4.766 to 5.114 ns with the
latest pin at 5.370 ns and skew 0.348 ns at ss, 0.127 ns at ff, and the
four-state check with 1,682 samples and no control failure. The partition
drew the same mutants as r11 and caught 29 of 30 and 20 of 20; coverage
is 100% / 100% at the partition and 99.1% / 97.4% at the top. Every figure
of ``runs/r11_closing_run.rst`` (Against r10) therefore stands for r12, and
the layout pictures of r11 are those of r12.

The bench runs took 3.4 s at the partition and 113 s at the top, in
sign-off's count. Both ran beside sign-off's other checks at eight
threads; the top's is the slowest figure of the three hosts (68.1 s in
r11, 59.8 s quiet on the second host).

The top's mutant item, tried again
----------------------------------

The top drew r11's mutants and caught 25 of 30 and 17 of 20 again. The
equivalence proof of ``rtl/perf_module.sv:116`` ran under the command's
fixed CPU limit of 38 s (``prlimit --cpu=38``) and ended without a result:
its PDR log stops at frame 12 after 21.45 s of PDR time, the rest of the
38 s having gone to the steps before PDR. So the row stays, with r12 as one
more run in which the proof ended at the limit with nothing beside
sign-off's own checks on the host.

A probe then ran the draw alone on r12's build, with nothing else on the
host (``signoff run signoff/castlegar_bpe_top.toml --only mutants -j 14
--out build/signoff/probe-top-mutants``, 1,621 s). It drew the same
mutants and caught 25 of 30 again: the proof stopped at PDR frame 12 after
22.74 s of PDR time, with only the draw's own runs and proofs beside it. The range assertion (TURNAROUND CHECK)
held in every sign-off run of r12, as before.

Release runs
------------

We then ran ``signoff run --release`` on r12's build, one level at a time
with nothing else on the host, each with its own output folder::

    signoff run signoff/castlegar_bpe_top.toml --release -j 14 --out build/signoff/release-top
    signoff run signoff/column_module.toml --release -j 14 --out build/signoff/release-column

The top's took 3,157 s and the partition's 770 s::

    FAIL  mutants      1 of 2 items passed, 2994 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); [...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL castlegar_bpe_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS column_module: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

A release run admits no open item, so the top's draw fails there. Its
proof of ``rtl/perf_module.sv:116`` again stopped at PDR frame 12, after
19.60 s of PDR time, when the 38 s CPU limit ended; on the second host,
in the release run on r11's build, the same proof ended "Property proved"
in 31.9 s. The steps before PDR take about 18 s of the limit here. The
``record`` check passes at both levels, since every figure equals r11's.
The top's bench runs took 120 s in this run.

So release 1.6 has one release run of the top that passed (on r11's build,
second host) and two runs on this host, r12's own and its release run,
in which the same proof ran out of the command's CPU time. Nothing in the
project decides that outcome: the draw, the RTL and the bench are the same
in all three.

CI
--

The third CI run of ``runs/r11_closing_run.rst`` (``9d764d8``) was cut off
when the second host was replaced. The fourth ran on this host at
``38bf144``, whose ``make ci`` and lanes are ``9d764d8``'s: ``.ci/run`` from
a fresh clone with an empty HOME and build folder, nothing else on the
host. It passed, in 1,721 s::

    top-mutants      pass  exit 0        1712 s
    top-bench        pass  exit 0        1106 s
    top-coverage     pass  exit 0        1206 s
    other-period-function pass  exit 0        1196 s
    ci-column-layout pass  exit 0        1237 s
    ci: 5 passed, 0 failed

The mutant lane's draw ended OPEN on its pending row (25 of 30, the same
proof out of time), and its 1,712 s set the total. The top's bench runs
took 90 s at 10.416 ns and 85 s at 11.904 ns on one thread each in their
lanes. The four single-thread lanes took 1,106 to 1,237 s each, two of
them over 20 minutes on their own, and the mutant lane ran 475 s past the
longest of them at 11 threads.

The three CI runs of release 1.6 that finished, on three lane plans
(``e1ef06a`` 1,361 s, ``c41429e`` 1,219 s, ``9d764d8``'s plan 1,721 s
here), each missed 20 minutes.
The best is ``c41429e``'s 1,219 s on the second host, 19 s over. The
cause is the work that release 1.6 added to CI (the partition's coverage
and draw, 441 s on one thread) and the slower hosts: release 1.5.1's CI
took 798 s on r10's host.

What was not run
----------------

* The whole-frame runs of ``make bench-frames`` on r12's netlists.
* A second clean run at other thread counts: a run costs about 100 minutes
  here, and the proof's outcome does not follow from the count.
