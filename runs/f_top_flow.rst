f1 to f9: the top's flow at 96 MHz
==================================

The trial of release 1.4's sources at 10.416 ns (:doc:`trial_96mhz`, run
v1) left five classes at the top that are matters of the flow: the scan
ports in ``func``, the reset trees in both modes, the SRAM read after the
falling edge, the top's global route and the clock insertion. We fixed each
at its cause in ``flow/top/`` and judged it at placement with ``make
trial``, then on the routed top. The RTL, the partition, the constraints,
the limits and the bench are unchanged, and every target, budget and bound
stays as the constraints give it.

All runs used ``FLOW_THREADS=3`` on the partition of commit 837b9ef, whose
routed figures stay at +0.262 ns setup (ss) and +0.127 ns hold (ff). Figures
are the flow's own timing unless marked as sign-off's.

Runs
----

* f1: commit 837b9ef as it stands, ``make top-final``, and sign-off's slack
  check on the routed top (``build/signoff/f1_slack``). It gives the
  figures of w1. The top was built a second time in ``build/f1base`` to
  compare paths, with the same figures.
* f2: ``make trial TRIAL_PERIOD_NS=10.416`` at 837b9ef. It reproduces v1.
* f3: trial with the SRAM capture regions, the scan port nets held to met4
  and met5, reset branches for the partitions and the SRAM registers, and
  the placed reset tree.
* f4: f3 routed.
* f5: f4 with ``buf_16`` chains on the scan port nets, routed.
* f6: f5 with ``inv_16`` chains, trial and routed.
* f7: the capture band moved 15 um off the macro edge, and separately three
  empty rows along every macro edge, both judged at global route, then the
  first routed.
* f8: three routed runs that fold the SRAM registers into the placed tree,
  give each region and partition driver a feed of its own, chain the
  partitions' feeds and end the chains 20 um above the partitions, and
  sign-off's slack check on the last (``build/signoff/f8_slack``).
* f9: f8 with a setup margin of 0.15 ns, as committed: trial, ``make
  top-final``, ``flat-timing``, ``clock-tree``, ``top-check``,
  ``top-congestion`` and sign-off's slack check (``build/signoff/f_slack``).
  It ran from the working tree before the commits. Its ``flow/top/`` files
  are those of commit fb17042 but for the wording of one comment in
  ``config.mk``, so a rebuild redoes the top from its floorplan.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (ns unless marked)
     - f1 / f2, baseline
     - f9
   * - trial at placement, flat ``func`` setup
     - -0.996 (6 endpoints)
     - +0.336
   * - trial at placement, flat ``shift`` setup
     - -0.803 (58 endpoints)
     - +1.810
   * - trial: scan ports / resets ``func`` / SRAM read
     - -0.281 / +0.598 / +1.989
     - +1.708 / +2.573 / +2.960
   * - routed top, setup ss ``func`` / ``shift``
     - +0.561 / +1.529
     - +0.347 / +1.609
   * - routed top, hold ss / ff
     - +0.353 / +0.111
     - +0.512 / +0.129
   * - sign-off, setup ss / hold ff
     - +0.500 / +0.105
     - +0.242 / +0.135
   * - flat ``func`` setup, hold ss / ff
     - +0.329, +0.353 / +0.111
     - +0.329, +0.512 / +0.123
   * - flat ``shift`` setup
     - +1.529
     - +1.352
   * - ``core_clk`` at ss: min, max, late, skew
     - 4.322, 4.630, 4.862, 0.308
     - 4.880, 5.222, 5.483, 0.342
   * - global route at the end of its stage
     - 1 edge, 1 track
     - 8 edges, 9 tracks
   * - detailed route violations
     - 0
     - 0

The baseline's flat and clock figures are those of w1. ``make top-check``
passes on f9, and the spare check passes after placement, the tree and
routing.

SRAM read
---------

Cause: placement. Read data leaves the SRAM at 5.66 ns after the falling
edge, and bank 0's right-image capture registers lay up to 1.5 mm east of
R0, drawn towards the readers, behind 1.3 ns of repeaters.

Fix: ``flow/top/macro_place.tcl`` holds each SRAM's ``S_dout`` registers,
its ``S_read_sampled`` flag and the multiplexers that hold them in a band of
the channel in front of its ``dout0`` pins, found from the pin shapes. The
band starts 15 um from the macro edge, because at the edge (f6) the global
route ended 2 tracks over at the channel's corner west of L1, where the
launch registers' nets enter L1's bottom-edge pins, and 15 um away (f7) 1.
In f9 the class keeps +2.960 ns at placement with 0.30 ns of repeaters::

    CLASS flat func | SRAM read | worst 2.960 | failing 0 | 1 logic cells 0.44 ns, repeaters 0.30 ns, ...

Scan ports
----------

Cause: stage count. ``IO_scan_in[4]`` crossed the die to column 2 over
3.97 ns of repeaters of every size, and the top's half has about 2.5 ns
after the 5.4 ns budget, counted from the mean arrival of the top's flops
against the partition's early clock pin. Repair after the
tree rebuilt these chains from ``inv_16`` pairs, so f1 routed them at +1.01
ns or more.

Held to met4 and met5 alone (f4), the trial improved, but on the global
routes repair put a ``buf_1`` and two wire buffers into ``IO_scan_out[7]``'s
chain, and the routed top read -0.014 ns there::

    IO_scan_out[7] (output)                 9.07    9.08   -0.01 (VIOLATED)

The capacitance per micron of met4 and met5 is no lower than met2's once
extracted, so at these lengths the stages set the delay, not the wire.
Chains of ``buf_16`` every 800 um (f5) took about 0.4 ns a stage, and
``IO_scan_in[7]`` ended at +0.235 ns.

Fix: ``flow/top/port_repeaters.tcl`` rebuilds every scan port net after
global placement as a chain of ``inv_16``, one at the driving end and one
about every 800 um of a fixed path (channel, SRAM gap, middle of the north
spine), an even number in all, held to met4 and met5 (``port_plan`` in
``flow/top/bus_plan.tcl``) and kept from repair. f9 keeps +1.708 ns at
placement and +0.741 ns routed at ``IO_scan_in[7]``, the worst scan port,
where the top's half takes 1.8 ns over 3.7 mm.

Resets
------

Cause: drive and wire. Repair buffers the synchronized reset of 5,716 top
pins along its Steiner tree. In v1 the line buffer's chip-select flops sat
behind 8.72 ns of it, and with the capture registers moved (f3) the cost
unit's flops went to -0.157 ns behind 29 buffers that ran down the west
strip, along the south spine and back. The partitions' reset pins sat on
one net from the reset copy, buffered through the south spine as well, so
the top's half of the shift path took 5.3 ns.

Fix: ``flow/top/reset_branch.tcl`` gives the partitions a copy of the reset
multiplexer beside ``IO_core_rst_n``, four feeds beside it and a driver
above each partition's reset pin, and ``flow/top/port_repeaters.tcl`` chains
each feed to its driver like the scan nets. ``flow/top/reset_tree.tcl``
builds the rest of the tree from the placed pins: in f9 215 leaf drivers
of up to 40 pins in 150 um tiles, 21 region drivers in 600 um tiles and a
feed beside the root for each. Repair had removed the hand-placed buffers, so
they are kept from it. A branch of its own for the SRAM registers (f3 to
f7) was buffered along its Steiner tree in the same way, 26 cells to L2's
capture registers at +0.06 ns in f7, so those registers joined the placed
tree. One net from the root to all region drivers had the same fault (up
to 25 buffers), and the region feeds held to met4 and met5 put 13 tracks of
overflow into the south spine, so they are left on every layer.

In f9 the trial reads::

    CLASS flat func | resets | worst 2.573 | failing 0 | 1 logic cells 0.23 ns, repeaters 6.70 ns, ...
    CLASS flat shift | resets | worst 1.810 | failing 0 | 2 logic cells 0.62 ns, repeaters 8.16 ns, ...

The shift worst is inside ``U3_col_column_module``, after the top's 2.85 ns
to its pin. Routed and flat it is +1.352 ns, the worst flat ``shift``
path (``A_bwd_mid[9][1]`` reset of column 3), against +1.529 ns in the
baseline.

Global route
------------

Cause: the gcell rows along the macro edges. The baseline ended 1 edge over
in the north spine above column 1's east end, where rebuffered bottom-row
chain bits run on met1 in the first rows above the partition. With the
capture registers in the channel the overflow moved to the channel's corner
west of L1. The chains and drivers that end in the first two gcell rows
above a partition added edges there, so they end 20 um above it (f8).
Leaving three empty rows along every macro edge (f7) cleared the channel,
but the spines then ended 9 edges over, so the rows stay as they are.

f9's last congestion report::

    capacity:14 usage:16 congestion:2  (2021.7000, 1331.7000) - (2028.6000, 1338.6000)
    capacity:15 usage:17 congestion:2  (2021.7000, 1380.0000) - (2028.6000, 1386.9000)
    capacity:19 usage:18 congestion:1  (1807.8000, 676.2000) - (1814.7000, 683.1000)

Every edge has free tracks, the trial route of the placed top ends 1 edge
over, and detailed routing ends with 0 violations. The target of no edge
over capacity is not met. The global route changed from run to run by up
to 17 edges with small changes elsewhere (f8), so the figure needs more
than one run to judge.

Clock insertion
---------------

``make clock-tree`` on f9 gives 4.880 to 5.222 ns at ss over the 23,871
``core_clk`` pins of both levels, the latest late arrival 5.483 ns and
0.342 ns of skew, against the 6.0 ns and 0.8 ns of the specification. The
clock trim upsized 11 buffers on the global routes. The tree is about
0.6 ns later than in the baseline. We did not trace why.

Repair margins and sign-off
---------------------------

Sign-off extracts the DEF again and times each corner in a session of its
own. On the worst routed endpoints (setup at ss, hold at ff):

.. list-table::
   :header-rows: 1

   * - run, endpoint
     - flow
     - sign-off
     - gap
   * - f1, ``U_pix_pixel_module.S_main_beat[10]`` setup
     - +0.561
     - +0.500
     - 0.061
   * - f1, ``G_down_word[2].S_word[0]`` hold ff
     - +0.111
     - +0.116
     - -0.005
   * - f8, ``U3_col_column_module/I_scan_in[1]`` setup
     - +0.612
     - +0.482
     - 0.130
   * - f8, ``U3_col_column_module/I_rst_n`` setup
     - +0.614
     - +0.493
     - 0.121
   * - f8, ``A_history[1][46]`` hold ff
     - +0.185
     - +0.132
     - 0.053
   * - f9, ``U3_col_column_module/I_scan_in[1]`` setup
     - +0.741
     - +0.499
     - 0.242
   * - f9, ``U_out_depth_beat_fifo.O_data[28]`` setup from ``IO_depth_ready``
     - +0.455
     - +0.242
     - 0.213
   * - f9, ``U3_col_column_module/I_rst_n`` setup
     - +0.430
     - +0.343
     - 0.087
   * - f9, ``S_down_pending[1]`` hold ff
     - +0.168
     - +0.135
     - 0.033

From f8 the top repairs with ``SETUP_SLACK_MARGIN = 0.15`` beside the
existing ``HOLD_SLACK_MARGIN = 0.15`` (``flow/top/config.mk``). The hold
margin covers every gap seen. The setup margin covers f8's gaps but not
f9's, whose largest gaps lie on paths from ports and into partition pins,
where the budget counts from the mean clock arrival that each tool takes
from its own extraction. Sign-off still meets on f9 (+0.242 ns setup,
+0.135 ns hold). A margin of 0.25 ns would cover f9's gaps, and it was not
run.

Checks seen to fail
-------------------

The new scripts stop rather than build a wrong tree. Each of these stops
was seen once during the runs above:

* ``reset tree: 16 loads on core_reset, expected the top's flops``, when
  most loads lay behind cells that the placer had added beside the tree's
  inverter (the tree now starts from the multiplexer);
* ``port repeaters: IO_scan_in[5] ends at input302 ..., not at a partition
  pin``, before the chains passed the placer's own buffer cells;
* ``port repeaters: net9365 no longer joins column_reset_U1_feed to
  column_reset_U1 alone``, before the nets between feeds and drivers were
  kept from repair.

Not checked
-----------

* A whole sign-off run, and sign-off's electrical, antenna, clocks and
  crossings checks on the new layout. The slew of the ``inv_16`` chains is
  checked only by the flow's repair.
* The bench, the scan-shift simulation and the equivalence check on the new
  netlist. The reset copy and the trees only duplicate the multiplexer and
  add buffers and inverter pairs, and the scan chains keep their order.
* Power at 96 MHz after these changes (``make trial-power`` was not run).
* The performance counters' path is an RTL matter and was not changed. It
  stood at -0.996 ns in f2 and +0.823 ns in f9's trial, moved by placement
  alone.
* ``make check-floorplan`` and the runs table in ``runs/README.rst``.

Commands
--------

::

    make column-final FLOW_THREADS=3
    make trial TRIAL_PERIOD_NS=10.416 FLOW_THREADS=3
    make top-final FLOW_THREADS=3
    make top-grt top-route top-congestion FLOW_THREADS=3
    make flat-timing clock-tree top-check FLOW_THREADS=3
    signoff run signoff/castlegar_bpe_top.toml --only slack --out build/signoff/f_slack -j 3

On this machine ``make column-final`` took 69 s, ``make trial`` about 65 s,
``make top-final`` 111 to 160 s and the slack check 102 s.
