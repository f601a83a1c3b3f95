The resets run at 10.416 ns (SPD-1)
===================================

The bench of release 1.4, folded into the sources at commit ``73b8d91``,
passed all twelve sign-off runs at 11.904 ns. With ``core_clk`` at 10.416 ns
the ``resets`` run (``+test=resets +seed=5``) failed, and the other eleven
passed. We traced it to the bench. The design takes every depth beat that
it offers, and the RTL is unchanged.

Failure
-------

We repeated it with the bench's own build (``build/bench/verilator``,
``+period_ns=10.416``) and with sign-off on a design description written at
10.416 ns (below). Both give the review's lines::

   BENCH FAIL 246463.392 ns params beat 117 (tile row 0, tile 29, column 1): got 022232222, expected 011111111
   BENCH FAIL 246473.808 ns params beat 118 (tile row 0, tile 29, column 2): got 023332222, expected 022232222
   ...
   RUN resets seed 5: 276212 core cycles, 34 errors

Each received beat is the expected beat one place later. Beats 100 to 117
of the params case are the same word (``011111111``), so one beat missing
from the bench's record shows first at beat 117, and later only where
neighbouring beats differ. The missing beat also left the tile row one beat
short, so the run waited out the sink's idle limit, which gave 276,212 core
cycles against 126,212 in a passing run.

Trace
-----

The beat is lost where the run holds ``IO_depth_ready`` low, waits for a
depth beat to be offered and then asserts an APB reset alone, so that a
depth beat waits as the reset ends. The bench raised ``IO_depth_ready`` in
the same step as it released ``IO_apb_rst_n``, 120 ns after it asserted the
reset 1 ns after a core edge, that is 121 ns after a core edge. A scratch
copy of the bench (not committed) printed the ports at both edges of
``core_clk`` around that release::

   TRACE 228844.728 ns core edge 21970: IO_depth_valid 1 IO_depth_ready 0 data 011111111
   TRACE 228849.936 ns falling edge: IO_depth_valid 1 IO_depth_ready 0, bench has 100 beats
   TRACE 228851.152 ns IO_apb_rst_n -> 1
   TRACE 228851.152 ns IO_depth_ready -> 1
   TRACE 228855.144 ns core edge 21971: IO_depth_valid 1 IO_depth_ready 1 data 011111111 TRANSFER
   TRACE 228860.352 ns falling edge: IO_depth_valid 1 IO_depth_ready 1, bench has 100 beats
   TRACE 228865.560 ns core edge 21972: IO_depth_valid 1 IO_depth_ready 1 data 011111111 TRANSFER
   TRACE 228870.768 ns falling edge: IO_depth_valid 1 IO_depth_ready 1, bench has 101 beats
   TRACE 228875.976 ns core edge 21973: IO_depth_valid 1 IO_depth_ready 1 data 011111111 TRANSFER
   TRACE 228881.184 ns falling edge: IO_depth_valid 1 IO_depth_ready 1, bench has 102 beats
   TRACE 228886.392 ns core edge 21974: IO_depth_valid 1 IO_depth_ready 1 data 011111111 TRANSFER
   TRACE 228891.600 ns falling edge: IO_depth_valid 0 IO_depth_ready 1, bench has 103 beats

The count is printed before the sink's sample at the same edge. The design
transfers four beats, at core edges 21971 to 21974, and the bench records
three. The depth sink samples valid and ready at the falling edge and takes
the beat that the next rising edge transfers. Ready rose 1.216 ns after the
falling edge at 228849.936 ns and 3.992 ns before the rising edge, so the
design took the beat at edge 21971 and the sink, which had seen ready low,
did not.

At 11.904 ns the same 121 ns end 1.960 ns after a core edge, before the
falling edge, and the sink sees the rise. The fault therefore depends on
where 121 ns falls in the core period. We ran the ``resets`` run at 28
periods and compared the outcome with that prediction:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` (ns)
     - ready rises after a core edge (ns)
     - predicted
     - bench of ``73b8d91``
     - fixed bench
   * - 10.0, 10.6 to 10.9, 11.6 to 12.0, 11.904
     - 1.0 to 5.0, before the falling edge
     - pass
     - pass
     - pass
   * - 10.1 to 10.5, 10.416, 11.1 to 11.5, 12.2 to 12.5
     - 5.5 to 11.2, after the falling edge
     - fail
     - fail, 34 errors
     - pass
   * - 11.0, 12.1
     - 0, at a rising edge
     - a race
     - fail, 34 errors
     - pass

Every outcome of the old bench follows the phase of the ready change, and
no other period fails, so the fault is the bench's and not a ratio of the
clocks that the design mishandles. The design offers the beat with valid
high and holds it, takes it at the edge where ready is high and takes no
beat while a core reset is asserted. The APB reset does not reach the depth
port.

Fix
---

The bench now sets the stall mode back to ready after the APB reset and
lets its ready driver raise ``IO_depth_ready`` 1 ns after the next rising
edge, as it does everywhere else. The beat still waits as the reset ends.
A new check in the bench fails if ``IO_depth_ready`` changes while
``core_clk`` is low, which would put the sink and the design on different
beats again. On a scratch copy with the check and without the fix it fired
at the change itself, before the first mismatch::

   BENCH FAIL 228851.152 ns IO_depth_ready changed between a falling and a rising edge
   BENCH FAIL 246463.392 ns params beat 117 (tile row 0, tile 29, column 1): got 022232222, expected 011111111

The fix is commit ``37065e6``. No RTL line was changed.

.. list-table::
   :header-rows: 1

   * - run
     - bench of ``73b8d91``
     - bench of ``37065e6``
   * - ``resets`` seed 5 at 11.904 ns
     - pass, 125,305 core cycles
     - pass, 125,305 core cycles
   * - ``resets`` seed 5 at 10.416 ns
     - fail, 34 errors, 276,212 core cycles
     - pass, 126,212 core cycles
   * - period sweep, 28 periods from 10.0 to 12.5 ns
     - 17 fail
     - all pass
   * - sign-off, ``design,bench`` at 10.416 ns, top
     - bench fails, 15 of 16 items
     - design and bench pass, 16 of 16 items

The sign-off lines are from ``signoff run`` with ``--only design,bench``
on a configuration whose design description has ``core_clk`` at 10.416 ns,
written by ``scripts/period_variant.py`` under ``build/``. On an export of
``73b8d91`` it gave::

   FAIL  bench        15 of 16 items passed, 349 s
           fail run/test=resets,seed=5: BENCH FAIL 246463.392 ns params beat 117 (tile row 0, tile 29, column 1): got 022232222, expected 011111111, after: CASE workload: 5445 records, 640 expected beats

and with the bench of ``a33dbf7`` (``make bench-signoff-other-period``)::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 232 s
   figures: bench_core_period_ps=10416 bench_tile_cycles=425 bench_turnaround_cycles=9 bench_cycles=71340

The same target passed ``column_module`` at 10.416 ns, and both levels
pass at 11.904 ns (``runs/bench_two_periods.rst``). The scratch copies that
printed the trace and tried the check alone are not kept, and the
four-state simulator was not run on this failure.
