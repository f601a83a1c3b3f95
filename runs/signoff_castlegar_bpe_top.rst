Sign-off runs of the top level
==============================

Whole runs of ``signoff run signoff/castlegar_bpe_top.toml`` on the routed
top (t4) with the routed partition's views.

First run
---------

Five checks failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 25 unread inputs not listed under [[allow]] what = "unread_input": IO_apb_paddr[0], IO_apb_paddr[1], IO_apb_pwdata[12], ...
    FAIL  crossings    3 of 4 items passed
            fail unlisted/func: 82 crossings with no [[crossing]] entry: ...S_figure_ack (apb_clk) to ...U_ack_cell_sync2.S_data_1buf (core_clk), ...
    FAIL  gatesim      0 of 18 items passed
            fail synth/test=workload,seed=1: fails from seed1, seed2: %Error: column_seq_block.sv:169: Assertion failed in ...a_left_write_window
    FAIL  mutants      1 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (4 others proved equivalent)
    FAIL  levels       0 of 1 items passed

* The 25 inputs are address bits 1:0 and write-data bits outside every
  register field, which the register map ignores. They are listed under
  ``[[allow]]`` with that reason.
* The 82 crossings are the requests, acknowledges and held data of the
  parameter and status handshakes. They are listed as synchronizers and as
  qualified data.
* The gate simulation failed at the first clock edge from random start
  states. The partition is simulated as RTL there, and with its reset port
  already low at time 0 no reset edge arrives, so its registers clear only
  on the first clock edge, whose sampled values the protocol assertions
  judged. The assertions are now also disabled while the partition's reset
  port is low. No logic changed.

Second and third runs
---------------------

The third run, after the ``messages`` case was added to the testbench,
gives the same verdict with the mutant score at 23 of 30 (76.7%):

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN castlegar_bpe_top (not signed off): 28 passed; open: mutants, levels
    (third run) OPEN  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +1.769 ns (func, ss_100C_1v60)
   * - hold slack
     - +0.113 ns (ff_n40C_1v95)
   * - clock latency, skew of the top's own registers
     - 4.61 ns, 0.33 ns at ss
   * - static IR drop
     - 0.04% (0.77 mV)
   * - power on the workload
     - 145 mW, 112 mW of it in the macros
   * - cells placed at the top, all levels
     - 27,239 and 63,902 (no taps or fill)

The fourth and last run, with the partition signed off and the twelve
sign-off runs of the testbench, passes the levels check too::

    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)
    SIGNOFF OPEN castlegar_bpe_top (not signed off): 29 passed; open: mutants

The mutant score is listed in ``signoff/pending``, and the survivors are
discussed in ``tb/mutants.rst``. Not checked by this command and run
separately: flat timing, clock insertion and skew across both levels, scan
shift and the four-state reset check, all passing (README).
