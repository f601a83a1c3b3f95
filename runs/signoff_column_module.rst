Sign-off runs of the partition
==============================

Whole runs of ``signoff run signoff/column_module.toml`` on the routed
partition.

The run on c4 passed every check but ``record``, which needs a recorded row
in ``runs/signoff.csv`` and was recorded then. Its gate simulation and
mutant runs took 156 s of bench time, because the sign-off list still held
the four whole-frame cases, which were then moved to ``make bench-frames``.

The runs on c5 (port cells at the pins) pass every check but the mutant
score::

    PASS  equiv        5 of 5 items passed
    PASS  crossings    4 of 4 items passed
    PASS  lvs          8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, hold slack
     - +0.936 ns, +0.140 ns
   * - clock latency, skew
     - 2.31 ns, 0.15 ns at ss
   * - utilization with taps
     - 50.2%
   * - static IR drop
     - 0.005% (0.10 mV) over its met4 pins
   * - power on the workload, one copy
     - 10.6 mW

With the ``messages`` case in the testbench the score stayed at 24 of 30.
The ``messages_odd`` case (odd slope, trunc and cost scale) raised it to 25,
and ``messages_flat`` (slope 0, so that every message is flat, with
disparities up to 15) to the bar. The last run gives::

    PASS  mutants      2 of 2 items passed (90% of the 30, 90% of the 20 in control logic)
    SIGNOFF PASS column_module: 27 passed

Before those cases, six survivors of the 30 are in the message unit's saturating steps and in
the phase sequencer. They are listed in ``signoff/pending``.
