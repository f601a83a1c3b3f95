Top-level mutant score from 23 to 26 of 30
==========================================

The top-level sign-off left the mutant check open at 23 of the 30 mutants
drawn over all modules, against a bar of 26. Three of the seven survivors
were reachable by a port-level test that the sign-off list did not hold:

* ``S_row_cnt[3]`` stuck at 1 in ``pixel_module`` shows only once a frame has
  reached row 120, or once the copies of a frame ended early stop short.
* The group-last flag of ``depth_beat_fifo`` written into the wrong group
  shows only in FRAMES after a whole frame.
* ``S_param_ack`` as a one-cycle pulse in ``apb_param_block`` changes only
  how long a parameter write takes behind another one, and the interface
  notes gave no such time.

We added the ``early_rows`` run, which ends frame 1 of the ``early_rows``
case after row 0 and checks all 9,600 beats of the completed frame, FRAMES,
and that the input stays stalled until tile row 27 is under way. The ``apb``
run now offers a frame start one core edge before and at the edge where
enable reaches the core, alone and behind a SMOOTH write, at the edge counts
that the interface notes now give (Castlegar-BPE interface, crossing times). The ``messages_odd`` and ``messages_flat`` cases
share one run, ``messages_odd_flat``, to free the slot. Each of the three
mutants was first applied by hand to a scratch copy of the RTL and seen to
fail its run:

::

    S_row_cnt[3]:  BENCH FAIL 5348878.888 ns pixel input ready after 4184 depth beats,
                   before the copies of the early frame end
    group last:    BENCH FAIL 12244192.057 ns FRAMES after the early frame: register 02c
                   reads 00000000, expected 00000001
    S_param_ack:   BENCH FAIL 77449.353 ns frame start as enable reaches the core, behind a
                   SMOOTH write: STATUS reads 10 ...

The sign-off runs, ``signoff run signoff/castlegar_bpe_top.toml --only
lock,design,bench,coverage,mutants`` and ``signoff run
signoff/column_module.toml --only lock,design,bench,mutants``, on the bench
of this record:

::

    PASS  mutants      2 of 2 items passed, 1204 s
    all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
    control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top, all modules
     - 23 of 30 (76.7%)
     - 26 of 30 (86.7%)
   * - top, control logic
     - 15 of 20 (75%)
     - 15 of 20 (75%)
   * - partition, all modules
     - 27 of 30 (90%)
     - 26 of 30 (86.7%)
   * - partition, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - top coverage, lines and branches
     - 96.4% and 93.1%
     - 99.0% and 98.2%
   * - bench runs, sum of wall times
     - 17.0 s
     - 33.9 s on a quiet machine, 45 s loaded

The partition's loss is mutant 24 (``S_left_msg_buf`` never reset), which
changes no port value. The earlier run set it aside after its proof finished
in 9.8 s of the 12 s that the check allows. In both of our runs the proof
was still open at 10.5 s and 12.7 s, so it counts as a survivor. The bench
is the same for both levels, and no partition mutant that was caught before
is missed now.

Open and unchecked:

* The runs take more than 40 s together on a loaded machine, and sign-off
  notes that this slows gatesim and mutants. The ``early_rows`` frame alone
  is about a million core cycles (15 s to 20 s).
* ``signoff run ... --only gatesim`` passes all 24 items (343 s) with the new
  runs. ``make bench-frames`` and the four-state runs of ``early_rows`` and
  ``reset_sweep`` were not run again.
