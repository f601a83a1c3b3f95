r13: release 1.6.1, the CTRL write mend laid out and signed off
===============================================================

Release 1.6.1 mends one fault of the APB slave. A core reset asserted in
the access phase of a CTRL write found the response already given, so the
write completed at the next APB edge on an enable register held in reset,
and the enable was lost. The testbench's new step
``ctrl_write_at_core_reset`` in the ``resets`` run showed it at all ten
offsets it tries, and the mend gates the response with the link-ready flag
for the rest of a CTRL write's access (commit ``7379030``). The change is in
the top only, so the partition's RTL, layout and views are release 1.6's.
Both levels were laid out anew from the sources; no ECO stage ran.

We cloned commit ``6e16166`` into an empty folder on a fourth host (15
cores, Debian 13), linked an empty ``build/`` to it and ran, with nothing
else on the host::

    make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8 SIGNOFF_THREADS=8

It took 2,682 s of wall time (r12: 6,104 s on the third host). The
partition was routed 26 s after the start and the top 107 s after it; the
hand-off views were written at 281 s, the partition's sign-off ended at
610 s and the top's at 2,630 s. The verdict lines::

    spares 68 cells, 8 flops, 705.7 um2 in 4 clusters
    spares 389 cells, 50 flops, 4139.0 um2 in 17 clusters
    clock trim: 5 buffers upsized, latest top flop U_out_depth_module.U3_col_depth_merge_block.O_index[1]$_DFFE_PP0P_/CLK at 6.242 ns against the aim 6.194 ns
    clock trim: latest top flop 6.242 ns, stage limit 6.351 ns; skew over both levels 0.573 ns, stage limit 0.892 ns
    hand-off: 23 views in build/handoff
    SIGNOFF PASS column_module: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 2017 s
    SIGNOFF PASS castlegar_bpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    ir sum: PASS
    make signoff: every level and every check passed

Release runs
------------

``signoff run --release`` on r13's build, one level at a time, each with
its own ``--out``::

    SIGNOFF PASS column_module: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS castlegar_bpe_top: 31 passed; not applicable: frozen, rebuilt, faults

They took 320 s and 1,754 s. The top's drew the same mutants, caught 26 of
30 and 17 of 20 again, and its record check found every figure within 2%
of ``runs/signoff.csv`` as r13 wrote it.

The mutant draws
----------------

The top drew r11's mutants, with the FRAMES survivor at its new line
(``rtl/apb_slave_block.sv:267``, 258 before the mend), and caught 26 of 30
and 17 of 20. The equivalence proof of ``rtl/perf_module.sv:116``, which
ran out of the command's 38 s CPU limit in r11, r12 and their repeats on
the third host, ended "Property proved" in 9.47 s here (23.33 s for its
strict form), and the command replaced the mutant. The pending row of the
item stays, because the limit is the command's and the third host could
not finish the same proof (``signoff/pending``). The command noted::

    note: nothing fails under the pending row castlegar_bpe_top:mutants:all in signoff 1.6d: remove the row if its fault is mended

No mutant of the draw falls on the mend's own lines; five planted by hand
are in ``tb/mutants.rst``. The partition caught
30 of 30 and 20 of 20: the same draw as r12's, in which the one survivor
was now proved equivalent and replaced. Every survivor is answered in
``tb/mutants.rst`` (Release 1.6.1).

Against r12
-----------

r12's figures are r11's (``runs/r12_repeat_run.rst``). The partition's
figures are unchanged, line for line in ``runs/signoff.csv``. The top was
synthesized again with one more flop and its gating, and its cells moved
with the new netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
     - cause
   * - setup at ss, partition / top (ns)
     - +0.446 / +0.590
     - +0.446 / +0.564
     - the top's new placement
   * - hold at ff, partition / top (ns)
     - +0.138 / +0.137
     - +0.138 / +0.142
     -
   * - flat setup at ss, func / shift (ns)
     - +0.542 / +2.070
     - +0.542 / +3.174
     - not traced
   * - flat hold, ss / ff (ns)
     - +0.539 / +0.119
     - +0.518 / +0.128
     -
   * - ``core_clk`` insertion at ss, latest pin (ns)
     - 4.766 to 5.114, 5.370
     - 5.010 to 5.433, 5.704
     - the top's tree on the new placement; limit 6.0 ns
   * - ``core_clk`` skew, ss / ff (ns)
     - 0.348 / 0.127
     - 0.423 / 0.146
     - limit 0.8 ns
   * - synthesized cells, top
     - 16,499
     - 16,675
     - the mend and the synthesis's restructuring around it
   * - cell area without macros, top (um2)
     - 369,572
     - 371,235
     -
   * - timed / excepted endpoints, top
     - 39,672 / 13,378
     - 39,678 / 13,380
     - the flag register
   * - power on the workload, top (mW)
     - 91.73
     - 91.94
     - limit 104.0 mW
   * - static IR drop over both levels, VDD
     - 0.244%
     - 0.244%
     -
   * - global route, edges over capacity, partition / top
     - 10 / 10
     - 10 / 3
     - the top's 3 are one track over, in the front-end channel
   * - mutant draw, partition / top (all, control)
     - 29/30, 20/20 / 25/30, 17/20
     - 30/30, 20/20 / 26/30, 17/20
     - proofs that ended within the command's limit on this host
   * - top bench runs in sign-off (s)
     - 113
     - 51
     - the host; 40 s is noted by sign-off
   * - ``resets`` run (core cycles at 10.416 ns)
     - 138,593
     - 143,874
     - the ten CTRL writes at a core reset

DRC, LVS and antenna checks pass at both levels, and the router left 0
violations. The coverage is 100% / 100% at the partition and 99.1% / 97.4%
at the top, as in r12. The flat timing, the clock insertion and skew, the
bus table (``doc/bus_table.rst``, rewritten by this run), the exceptions by
count, the scan shift, the four-state check (1,682 samples, no control
failure), the floorplan and top checks, the power feeds and the IR sum all
passed.

The window of the mend
----------------------

The link-ready flag takes the response back through the clear pins of the
handshake reset synchronizer and of the flag, a path that sign-off leaves
untimed because it keeps clear arcs off. ``make reset-response`` times it
flat with clear arcs on, on r13's netlists and SPEF::

    FIGURE func slow IO_core_rst_n fall to IO_apb_pready fall, min delay 4.657 ns
    FIGURE func slow IO_core_rst_n fall to IO_apb_pready fall, max delay 5.181 ns
    FIGURE func fast IO_core_rst_n fall to IO_apb_pready fall, min delay 1.515 ns
    FIGURE func fast IO_core_rst_n fall to IO_apb_pready fall, max delay 1.683 ns

A CTRL write whose access phase ends at an APB edge less than that after
the assertion can still complete inside the reset, as any asynchronous
assertion allows. The interface notes state it (Times after reset).

CI
--

``.ci/run`` from a fresh clone of ``29a309c`` with an empty HOME and an
empty build folder passed in 734 s on the same host, with nothing else
running. The lanes::

    top-mutants      pass  exit 0         731 s
    top-bench        pass  exit 0         435 s
    top-coverage     pass  exit 0         448 s
    other-period-function pass  exit 0         485 s
    ci-column-layout pass  exit 0         427 s
    ci: 5 passed, 0 failed

The same lanes took 1,721 s on the third host (``38bf144``), so the 20
minutes are met on this host and not on that one.

Runs outside sign-off
---------------------

On r13's sources, after the run, ``make bench-frames`` passed every
whole-frame run (``params``, ``errors``, ``early_frame``, ``disable``,
``frames_irq``, ``frame_loss`` and ``lines_past``, 503.6 s), and ``make
bench-random`` passed ``resets`` from a random start in the four-state
simulator at seeds 1 to 15 (253.8 s), the new step included.

Not run or not checked
----------------------

* The CTRL write meeting an APB reset alone, both resets, or a core reset
  in test mode is not tested. In the APB-reset cases the response register
  itself is cleared.
* The testbench's ``apb_transfer`` and the port checker's read-data rule
  sample ``IO_apb_pready`` at the falling edge of ``apb_clk``. A test that
  used them across a core reset would end a CTRL write early, so the new
  step drives its own access.
* No mutant of seed 0 falls on the mend's lines. Five were planted by
  hand in scratch copies and run on ``resets`` and ``apb``; three were
  caught, and the ungated ``S_respond`` and ``S_write_fire`` survive as
  equivalent at the ports, by reading only (``tb/mutants.rst``, Release
  1.6.1).
* Seeds 1 to 5 were not drawn on release 1.6.1's RTL.
