Resolved hand-off SDC and flat annotation
=========================================

Both runs are on release 1.0's routed databases and views from r1 in
``build/``, with four threads. Scratch output is in ``build/h_sdc/``.

Resolved SDC
------------

The hand-off SDC files were copies of ``constraints/*.sdc``. Each of them
sources the sign-off helper ``sdc.tcl`` by its absolute path for
``at_mean_arrival``, so none of them loads in a timing session outside this
machine. ``make handoff`` now writes them from the routed databases instead
(``scripts/handoff/sdc_timing.tcl``), and checks each one against the
constraints that it came from. We ran::

    make resolved-sdc resolved-sdc-check FLOW_THREADS=4 \
        SDC_OUT_column_module=build/h_sdc/column_module \
        SDC_OUT_castlegar_bpe_top=build/h_sdc/castlegar_bpe_top \
        SDC_REPORTS=build/h_sdc/reports

Writing took 6 s and the check 108 s. All eight comparisons passed. The
resolved files are 0.42 MB for the partition and 2.8 MB for the top,
because the reset and crossing exceptions list their register pins one by
one. Worst slack (ns) at ss, with ff for hold:

.. list-table::
   :header-rows: 1

   * - level, mode
     - check
     - router, original
     - router, resolved
     - OpenSTA, original
     - OpenSTA, resolved
   * - ``column_module``, ``func``
     - setup ss
     - 0.7847
     - 0.7847
     - 0.8058
     - 0.8048
   * -
     - hold ss / ff
     - 0.6068 / 0.1397
     - 0.6068 / 0.1397
     - 0.6050 / 0.1397
     - 0.6050 / 0.1397
   * - ``column_module``, ``shift``
     - setup ss
     - 4.5873
     - 4.5873
     - 4.5886
     - 4.5876
   * -
     - hold ss / ff
     - 0.6106 / 0.1397
     - 0.6106 / 0.1397
     - 0.6109 / 0.1397
     - 0.6118 / 0.1397
   * - ``castlegar_bpe_top``, ``func``
     - setup ss
     - 0.8632
     - 0.8632
     - 0.8643
     - 0.8643
   * -
     - hold ss / ff
     - 0.5026 / 0.1161
     - 0.5026 / 0.1161
     - 0.5026 / 0.1161
     - 0.5026 / 0.1161
   * - ``castlegar_bpe_top``, ``shift``
     - setup ss
     - 1.6044
     - 1.6044
     - 1.6074
     - 1.6074
   * -
     - hold ss / ff
     - 0.5026 / 0.1161
     - 0.5026 / 0.1161
     - 0.5026 / 0.1161
     - 0.5026 / 0.1161

The endpoint counts agree in every pair (10,727 setup endpoints at the
partition and 19,612 at the top). In the router the resolved SDC repeats
its constraints to 1 fs. In OpenSTA the partition's figures move by up to
1.03 ps (``func`` setup at ss, 0.805825 to 0.804799 ns). With the
constraints, the helper there picks
``U_above_column_regfile_block.G_word[7].S_word_data[8]$_SDFF_PP0_/CLK`` as
the reference register of the port budgets, while the resolved SDC keeps
the router's choice, ``S_right_msg_buf[13]$_DFF_PP0_/CLK``. Both are
nearest the mean arrival by their own tool's figures. The OpenSTA check is
therefore held to 2 ps and the router's to 1 ps.

The router and OpenSTA also disagree by 20 ps on the same resolved SDC at
the partition (0.785 against 0.805 ns). At the reference pin of an output
delay the router takes the early clock arrival with pessimism removal
(2.219 + 0.055 ns), and OpenSTA takes the late one (2.453 ns). The
comparison is therefore made within one tool at a time.

The check was seen to fail on three bad inputs, each a copy of the
partition's ``func`` SDC checked with ``resolved-sdc-check``:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``set_clock_uncertainty -setup`` line dropped
     - both tools fail setup at ss and ff, by +0.358 ns in the router and
       +0.357 to +0.359 ns in OpenSTA
   * - one reset pin renamed (``O_depth_valid$_DFF_PP1_/RESET_B``)
     - slack and endpoints unchanged, but OpenSTA prints ``Warning 363:
       column_module.func.sdc line 2359, pin 'O_depth_valid$_DFF_PP1_/RESET_B'
       not found.`` and the check fails on it
   * - the project's constraints in place of the resolved SDC
     - fails with ``reading ... loaded the clock-arrival helper``, and all
       eight slacks differ (+0.032 to +0.169 ns), because a resolved SDC is
       read without the built tree, so the helper gives neither propagated
       clocks nor a reference register

``make handoff-eco-sdc`` was run once and fails, as expected, because
``build/eco/final/castlegar_bpe_top.odb`` does not exist yet. The ECO's
DEF, netlist and SPEF were already there.

Flat annotation
---------------

Flat timing accepted up to one driver in a hundred cells without
parasitics. r1 had 441 over 84,407 cells at every corner and mode.
``report_parasitic_annotation -report_unannotated`` shows that none of them
drives a wire:

.. list-table::
   :header-rows: 1

   * - kind
     - drivers
     - what they are
   * - ``tie``
     - 177
     - the unused side of ``sky130_fd_sc_hd__conb_1`` tie cells, with no net
   * - ``load``
     - 8
     - ``antload*`` buffers and inverters that repair left on data nets,
       with no net on the output
   * - ``sram_port1``
     - 256
     - ``dout1[31:0]`` of the eight SRAMs, on nets without loads, because
       the wrappers hold port 1 deselected
   * - partially annotated
     - 0
     -

No net was missed through name escaping or hierarchy, so the SPEF reading
is unchanged. ``scripts/flat_timing.tcl`` now names these three kinds with
their reasons and fails on any other driver without parasitics.
``make flat-timing`` took 15 s for both modes and corners with four
threads (12 s in r1 with eight), with unchanged slacks.

The check was seen to fail twice:

* ``make flat-timing FLAT_SKIP_SPEF=U2_col_column_module FLAT_MODES=func``
  leaves out the SPEF of one copy. 15,190 drivers have no parasitics, 14,749
  of no named kind, and both corners fail. The old tolerance (844) would
  have failed this too.
* With a copy of the script that read, for U2 only, a partition SPEF
  without its 460 port nets, 577 drivers had no parasitics. That is under
  the old tolerance, so it would have passed. The new check fails on 136
  partially annotated drivers.

Shared annotation check
-----------------------

The clock tree and budget sessions still accepted one driver in a hundred
without parasitics. The SPEF reading, ``FLAT_SKIP_SPEF`` and the three named
kinds now live in ``scripts/annotation.tcl``, which
``scripts/flat_timing.tcl``, ``scripts/clock_tree.tcl`` and
``scripts/handoff/budget_placements.tcl`` source in place of their own
reading. Flat timing prints the same lines as before, and the other two
now fail the same way. We ran each on r1's inputs with four threads, with
logs in ``build/h_annot/``::

    make flat-timing FLOW_THREADS=4 FLAT_RUN=build/h_annot/flat
    make flat-timing FLOW_THREADS=4 FLAT_RUN=build/h_annot/flat_skip \
        FLAT_SKIP_SPEF=U2_col_column_module FLAT_MODES=func
    make clock-tree FLOW_THREADS=4 FLAT_RUN=build/h_annot/clock
    make clock-tree FLOW_THREADS=4 FLAT_RUN=build/h_annot/clock_skip \
        FLAT_SKIP_SPEF=U2_col_column_module

``make handoff-budgets`` was not run, because it rebuilds
``build/handoff/`` first. The four budget placement sessions were run
instead through a scratch rule that repeats the recipe's ``flat_session``
calls, with ``BUDGET_LIST`` at the lists already in
``build/handoff/reports/``, once as they are and once with
``FLAT_SKIP_SPEF=U2_col_column_module``.

.. list-table::
   :header-rows: 1

   * - session
     - r1 inputs
     - without the SPEF of U2
   * - flat timing
     - passes in 13 s with 441 named drivers, setup +0.863 ns (``func``)
       and +1.604 ns (``shift``), hold +0.503 ns (ss) and +0.116 ns (ff)
     - fails at both corners, with the same lines as the earlier run
   * - clock tree
     - passes in 13 s, insertion, skew and slew lines as in
       ``build/flat/final``
     - fails at all four modes and corners in 4 s
   * - budget placements
     - passes in 12 s, ``BUDGET`` lines as in ``build/handoff/reports``
     - fails at all four before any budget is measured

The failing lines are alike in every session. From the clock tree at
``func`` ss::

    NOTE func slow: SPEF of U2_col_column_module left out
    FIGURE func slow 15190 drivers without parasitics over 84407 cells: tie 177, load 8, sram_port1 256, other 14749
    UNANNOTATED func slow unannotated U2_col_column_module/O_depth_data\[0\]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
    (19 more UNANNOTATED lines)
    FAIL func slow: 14749 drivers without parasitics are of no named kind

Note that the budget recipe in ``scripts/handoff.mk`` passes on only the
``BUDGET``, ``FAIL`` and ``PASS`` lines, so in a hand-off run the listed
drivers are seen in the session logs alone. The partition SPEF without
its port nets was not tried again on the shared file.

Open items
----------

* The 136 drivers above are the nets between U2 and U3 alone. The
  annotation report lists a driver only when its own piece of the net has
  no parasitics, so the other 324 port nets of U2, which the top drives or
  loads, went unseen. A missing port net inside a copy is therefore caught
  only where two copies meet.
* The partition's netlist has no antenna diodes, while its SPEF names three
  of them on two nets (``I_scan_mode`` and ``net1602``). Flat timing and the OpenSTA
  read-back miss those pin loads, and the reader warns about them.
* ``build/handoff/`` still holds the copied SDC files of r1. The whole
  ``make handoff`` was not run, because it rewrites that folder and its
  prerequisites rebuild stale stages.
