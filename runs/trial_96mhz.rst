v1, v2: trial of release 1.4's sources at 96 MHz through placement
===================================================================

Release 1.5 is to run ``core_clk`` at 10.416 ns (96.0 MHz) in place of
11.904 ns. Before anything is changed for speed, we synthesized and placed
both levels of the folded release 1.4 sources at the new period and sorted
the worst paths by class, so that each class can be fixed at its cause.
Nothing in the RTL, the floorplan or the flow settings was changed, and the
committed constraints stay at 84 MHz.

* v1 is ``make trial TRIAL_PERIOD_NS=10.416``, then ``make trial-power``.
* v2 is the same pair of targets at ``TRIAL_PERIOD_NS=11.904``, the
  released period, as the reference.

Both ran from empty trial folders on commit ``769cc8b`` (the sources of
``73b8d91`` with the trial targets) with ``FLOW_THREADS=6``. Each builds in
``build/trial-PERIOD/`` with constraints generated there from the committed
ones by ``scripts/trial_constraints.tcl``. At 11.904 ns the generator
reproduces all five committed SDC files byte for byte.

Constraints at 10.416 ns
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - committed (11.904 ns)
     - generated for v1
   * - ``core_clk`` period, setup uncertainty (3%, rounded up to 1 ps)
     - 11.904, 0.358 ns
     - 10.416, 0.313 ns
   * - every ``set_max_delay`` (reset assertion and APB crossing), both modes
     - 11.904 ns
     - 10.416 ns
   * - partition data ports, outside share
     - 8.3 ns
     - 7.2 ns
   * - partition scan ports in ``func``, outside share
     - 9.0 ns
     - 7.9 ns
   * - top ports (pixel, depth, APB), ``apb_clk``, shift period
     - 5.4, 4.8, 20 ns, 40 ns, 40 ns
     - unchanged

The partition budgets are re-derived from the fractions that the
partition's constraints state. A data port leaves at least 30% of the
period inside the partition, so the outside share is 70% of the period
rounded down to 0.1 ns (8.333 to 8.3, 7.291 to 7.2). A scan port gives the
top at least three quarters of the period, so its share is 75% rounded up
to 0.1 ns (8.928 to 9.0, 7.812 to 7.9). The generator checks each committed
figure against that rule before it writes the new one, and stops on a file
that does not follow it. Given a copy of the partition's constraints with
an 8.4 ns data budget, or of the top's with a 20 ns crossing bound, it
stopped and named the figure.

How it was timed
----------------

Every figure is setup at ss_100C_1v60 in ``func`` unless marked, with the
muxed scan flops (swapped in after the floorplan), the clock gates' enable
checks, 5% derates early and late, 10% on the SRAMs and the generated
uncertainty. No tree exists at placement, so clocks are ideal, and wires
are the placer's estimate. The top places against an abstract and a
Liberty view per corner written from the placed partition, each corner in a
session of its own. The flat view joins the netlists of both levels, each
with its estimated parasitics written as SPEF, and every driver that loads
a net carries them (1,291 drivers without parasitics in v1: 1,048 load
nothing and 243 are ties). The partition's message stages at synthesis are
synthesis's own timing of its netlist, with plain flops and its own wire
estimate.

The classes come from where each endpoint's worst path starts and ends
(``scripts/trial_timing.tcl``). Inside the partition the figures are the
same alone and flat, since the partition's internal paths do not see the
top. A path counts once per partition copy in the flat view.

Results
-------

::

    FIGURE column func setup WNS 0.947 TNS 0.000 ns, 0 failing endpoints
    FIGURE top func setup WNS -0.996 TNS -5.028 ns, 9 failing endpoints
    FIGURE flat func setup WNS -0.996 TNS -2.893 ns, 6 failing endpoints
    FIGURE flat shift setup WNS -0.803 TNS -11.832 ns, 58 failing endpoints

.. list-table::
   :header-rows: 1

   * - setup at placement (ns)
     - v1, 10.416 ns
     - v2, 11.904 ns
     - r8, routed, sign-off and flat timing, 11.904 ns
   * - ``column_module``
     - +0.947
     - +1.290
     - +0.719
   * - ``castlegar_bpe_top`` with the partition's views
     - -0.996 (9 endpoints)
     - +0.104
     - +1.039
   * - flat, ``func``
     - -0.996 (6 endpoints)
     - +0.102
     - +0.922
   * - flat, ``shift``
     - -0.803 (58 endpoints)
     - +0.823
     - +1.819

The target reproduces the 84 MHz flow. v2's synthesized partition
netlist and its placed DEF are equal by hash to those of the 84 MHz build
of commit ``78a6cb6``, whose partition sources, constraints and flow are
the ones trialled here. The top differs from that build by the folded
IRQ_TEST logic and by its partition views, which come from placement.

v2 is the 84 MHz flow at its placement stage, not at sign-off, and the
difference is the back end. From placement to sign-off r8's partition lost
0.57 ns to its clock tree and routed wires. The top moves the other way.
In the 84 MHz build of commit ``78a6cb6`` (release 1.3's base layers, which
r8 rebuilt), the top stood at -1.193 ns over 30 endpoints once the tree
was built, worst at
``U3_col_column_module/I_rst_n`` and ``I_scan_in[0]``, and the repair after
the tree took it to +1.294 ns by rebuilding the long repeater chains
(2,304 buffers removed, 1,423 inserted, 6,581 cells resized, from that
build's clock tree log).

On that evidence v1's partition would sign off near +0.38 ns. At the top
the same repair can be expected to recover the failing repeater chains
(scan input, the partitions' reset pin). The performance counter's path is
half logic and needs a fix of its own. The reset bound in ``shift`` has to
be judged flat after the tree, because the top's repair sees the
partition's half of it only through the partition's view.

Paths by class
~~~~~~~~~~~~~~

The cause is read from the worst path: logic depth (logic cells in
series), wire (repeater chains across the die), drive (fanout trees) or
clock. Figures are v1 in ``func`` at placement, from the partition alone
for the partition's classes and flat for the rest, with the top view where
it differs. The last column is the same class in v2.

.. list-table::
   :header-rows: 1

   * - class
     - worst (ns)
     - failing endpoints
     - cause from the worst path
     - v2 (ns)
   * - message stages 1 to 7
     - +1.109 (stage 1)
     - 0
     - logic depth, see the stage table
     - +1.965
   * - register-file read (into stage 1)
     - +1.099
     - 0
     - logic depth: the read select's buffer tree (fanout 17, 1.72 ns),
       the 8:1 read, the mask and three full adders of the sum (5.87 ns)
     - +1.910
   * - register-file write
     - +4.229
     - 0
     - drive: the write enable's buffer tree
     - +5.933
   * - partition control (sequencer, parameters, stage valids)
     - +2.505
     - 0
     - logic depth: the phase sequencer's cycle count into the read select
       (11 logic cells, 4.54 ns)
     - +4.310
   * - partition ports, data in / data out / scan
     - +0.955 / +1.052 / +0.947
     - 0
     - budget: 3.216 ns inside the partition for a flop and its pin. The
       scan output shares ``O_down_msg[63]``'s loaded output (slew 0.92 ns)
     - +1.532 / +1.396 / +1.290
   * - column links
     - +7.891
     - 0
     - one flop to the next across the 30 um channel
     - +9.434
   * - column wrap (column 3 to the wrap register file)
     - +4.074
     - 0
     - wire: 4.6 ns of repeaters along the south spine
     - +4.531
   * - wrap register file
     - +3.025
     - 0
     - wire: the copy control's fanout to 64 output bits, 3.60 ns of
       repeaters
     - +4.412
   * - load bus / control bus
     - +7.964 / +5.422
     - 0
     - station to the column's north pin. The control bus carries the
       perf strobes across the die (3.49 ns of repeaters)
     - +9.413 / +7.008
   * - bottom-row message bus / depth bus
     - +3.804 / +5.423
     - 0
     - wire: 4.2 ns of repeaters from column 1 to the message store
     - +6.949 / +6.635
   * - load and control stations
     - +1.856
     - 0
     - wire: the depth FIFO's reservation count reaches the sequencer over
       5.27 ns of repeaters
     - +1.498
   * - SRAM read after the falling edge
     - +1.989
     - 0
     - placement: read data at 5.660 ns, then 1.3 ns of repeaters to a
       capture register that is not beside the SRAM's pins
     - +2.648
   * - SRAM write
     - +7.133
     - 0
     - launch registers beside the pins
     - +8.787
   * - census cost unit
     - +0.640
     - 0
     - drive and logic depth: ``S_scale`` fans out to 64 words over six
       buffers (2.74 ns), then three full adders of the scaled cost
     - +1.209
   * - line buffer
     - +0.435
     - 0
     - logic depth: the slot-free compare of ``S_write_seq`` is a 7-bit
       ripple of full adders (13 cells, 8.20 ns)
     - +1.268
   * - pixel input
     - +0.984
     - 0
     - the 5.4 ns outside budget, then 1.86 ns of repeaters to the skid
       register
     - +1.660
   * - performance counters
     - -0.996
     - 3
     - wire and logic depth: the depth FIFO's ``O_frame_done`` crosses
       the die to the perf module (3.93 ns of repeaters), then a 16-bit
       ripple increment of ``O_frames`` (16 cells, 5.50 ns)
     - +0.736
   * - scan ports in ``func``
     - -0.281 flat, -0.284 top view
     - 3
     - wire: ``IO_scan_in[4]`` after its 5.4 ns budget crosses the die to
       column 2's north edge over 3.97 ns of repeaters
     - +0.102
   * - APB and crossings
     - +4.026
     - 0
     - the parameter handshake's held data into the shadow registers,
       bounded to one core period
     - +5.341
   * - resets, ``func``
     - +0.598 flat, -0.924 top view
     - 0 flat, 3 in the top view
     - flat, wire: the reset tree from the top's synchronizer to the line
       buffer's chip-select flops (8.72 ns of repeaters). Top view, the
       partition's view: it has no reset bound, since the timing model
       leaves out exceptions with ``-to``, so the reset arc through the
       scan bypass becomes a 5.617 ns setup at ``I_rst_n``
     - +1.745 flat, +0.659 top view
   * - resets, ``shift``
     - -0.803
     - 58
     - wire: from ``IO_core_rst_n`` through the bypass to the partitions'
       flops, 5.3 ns of repeaters at the top and 5.3 ns in the partition,
       against the bound of one core period
     - +0.823

Message unit by stage
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - synthesis v2
     - synthesis v1
     - placement v2
     - placement v1
     - worst path at placement, v1
   * - 1, read and sum
     - +1.678
     - +0.218
     - +1.910
     - +1.099
     - read select to ``A_sum``: 10 logic cells 5.87 ns, repeaters 1.72 ns
   * - 2, first minimum level
     - +3.731
     - +2.207
     - +3.506
     - +2.486
     - ``S_trunc_tile`` to ``S_group_trunc``: 10 logic cells 4.89 ns
   * - 3, last minimum level and clamp
     - +2.577
     - +1.131
     - +2.323
     - +1.660
     - ``S_group_min`` to ``A_clamp``: 14 logic cells 4.49 ns, repeaters
       2.43 ns (fanout 31)
   * - 4, prefix distance 1
     - +3.900
     - +2.250
     - +4.150
     - +2.636
     - ``A_clamp`` to ``A_fwd_near``: 8 logic cells 4.45 ns
   * - 5, prefix distance 2
     - +4.572
     - +2.352
     - +4.522
     - +3.314
     - ``A_fwd_near`` to ``A_fwd_two``: 6 logic cells 4.50 ns
   * - 6, prefix distance 4
     - +4.054
     - +2.441
     - +4.541
     - +3.071
     - ``A_fwd_step`` to ``A_fwd_mid``: 8 logic cells 5.14 ns
   * - 7, last prefix level and both passes
     - +3.139
     - +2.026
     - +2.465
     - +1.178
     - ``A_fwd_step`` to ``O_left_msg``: 9 logic cells 5.69 ns, repeaters
       1.67 ns (fanout 15)

At synthesis most stages lost about the 1.44 ns that the shorter period
and the smaller uncertainty give up together, stage 5 lost 2.2 ns and stage
7 lost 1.1 ns. At placement they lost 0.7 to 1.5 ns, least in stages 1 and
3, which synthesis mapped faster at the tighter clock. Synthesis is the
more pessimistic of the two for stage 1, whose read select it leaves
unbuffered for layout. Stages 1, 3 and 7 are the short ones at both
periods. Every stage keeps at least +1.099 ns at placement with ideal
clocks, and the partition lost 0.57 ns between placement and sign-off at
84 MHz, so no stage is expected to fail once routed. The stages are still
unbalanced by 2.2 ns (stage 5 against stage 1).

Power
-----

Power is estimated at the typical corner on the placed netlists, with the
placer's wire estimate and the activity of the bench's ``workload`` run
(seed 1) simulated on those very netlists at the trial's period (``make
trial-power``). The simulator runs the gate-level netlist with the kit's
cell models and no cell delay, so glitches are not counted. The partition's
netlist runs as all four copies under the top's RTL, and the top's netlist
runs with the partition's RTL. The whole run is dumped as VCD, from time 0
to its end, and the estimate reads it with ``read_vcd`` at the level's
instance in the bench (``castlegar_bpe_tb/dut/U0_col_column_module`` for the
partition, ``castlegar_bpe_tb/dut`` for the top). Each SRAM adds the
specification's 4 mW to its Liberty power, and the top counts each partition
copy at the partition's estimate, as sign-off does. Placement has no clock
tree, so the estimate leaves out the tree's buffers and wires and the routed
wires, which is why we set it against v2 and r8.

The run passed at 10.416 ns. The stream took 71,340 core cycles and the
whole traced run 75,806 (789.6 us). A trace is kept only when the run exits
0, its last ``BENCH`` line is ``BENCH PASS`` and the core clock that the
bench prints is the trial period. The trace gives its own activity to every
pin off the clock network, 64,721 in the partition and 102,443 at the top.
The 228 and 2,009 pins on the ideal clock take the clock of the
constraints. The estimate stops when that share is under 95%.

.. list-table::
   :header-rows: 1

   * - mW
     - v1, 10.416 ns, placement
     - v2, 11.904 ns, placement
     - r8, 11.904 ns, sign-off
     - 10.416 ns, projected to sign-off
     - goal
   * - ``column_module``
     - 6.26
     - 5.44
     - 7.27
     - 8.35
     - 10.0
   * - ``castlegar_bpe_top``
     - 68.08
     - 63.45
     - 78.22
     - 85.0
     - 104.0

In v1 the partition splits into 0.61 mW in its 59 clock gates, 3.86 mW
sequential and 1.79 mW combinational. The top's own cells take 0.23 mW in
gates, 9.13 mW sequential and 1.23 mW combinational, and its macros 57.48
mW (four partitions at 6.26 mW and eight SRAMs at 4.05 mW). From v2 to
v1 the partition's power rises by 15.1%, close to the clock ratio of
14.3%.

The projection adds the back end's share that r8 showed at 84 MHz, scaled
by 96/84: 1.83 mW per partition and 7.45 mW in the top's own cells (r8
against v2). Both levels stay well inside their goals. The projection is
an estimate until the layout is routed and signed off at 96 MHz.

Activity before and after
~~~~~~~~~~~~~~~~~~~~~~~~~

The first estimates of v1 and v2 took their activity from sign-off's power
check, run alone on a configuration and design description written for the
trial. That check then failed at extraction, since a placed DEF has no
routed net, so the flow depended on a sign-off failure. The target now runs
the workload itself, as described above, and the estimates were taken again
on the same placed layouts (at each period the placed DEFs of both levels
are equal by hash to those of v1 and v2).

.. list-table::
   :header-rows: 1

   * - mW, placement
     - activity from sign-off's power check
     - activity from the workload trace
   * - ``column_module``, v1
     - 6.26
     - 6.26
   * - ``castlegar_bpe_top``, v1
     - 68.08
     - 68.08
   * - ``column_module``, v2
     - 5.44
     - 5.44
   * - ``castlegar_bpe_top``, v2
     - 63.45
     - 63.45

Every figure and every group (clock, sequential, combinational, macro) is
the same, because both simulations ran the same bench run on the same
placed netlist at the same period with cell models that have no delay, so
every net toggles as often and stays high as long in both. A second run of
the target wrote both v1 traces again equal by hash.

Each check of the target was seen to fail on a bad input:

* With ``TRIAL_WORKLOAD='+test=workload +seed=1 +period_ns=11.904'`` at
  ``TRIAL_PERIOD_NS=10.416`` the bench took the first period it was given,
  ran and passed at 11.904 ns, and the target kept no trace::

      FAIL trial-power: column_module workload ran at '11.904' ns, not at the trial period 10.416 ns

* The partition's estimate given the top's trace at the top's scope::

      NOTE 3_place: workload trace at castlegar_bpe_tb/dut on 13665 of 64721 pins (21.1%), 228 pins on the clock
      FAIL 3_place: the trace build/trial-10.416/activity/castlegar_bpe_top.vcd gives only 13665 pins their activity (propagated 50833 clock 228 vcd 13665 constant 223)

  The 13,665 pins belong to cells whose generated names (``_07333_``) occur
  at both levels, so a matching name alone shows nothing. The share is what
  tells a wrong trace.
* A missing trace: ``FAIL 3_place: no activity in
  'build/trial-10.416/activity/column_module.vcd'``.

Proposed fixes
--------------

None of these was made in this trial.

* Message stages: move logic from stages 1, 3 and 7 into 2, 4, 5 and 6 with
  T unchanged at 9: part of the sum into stage 2, the clamp out of stage 3,
  the three-way step out of stage 7. The read select and the
  forward and backward steps also need their buffer trees split per lane
  group (1.6 to 2.4 ns of repeaters on stages 1, 3 and 7). With every stage
  above +1.0 ns at placement, the trial gives no reason for an eighth stage.
  The decision is taken again on the rebalanced pipeline at placement.
* Register-file read: served by the stage 1 change (registered, duplicated
  read selects per bank).
* Partition ports: no change. The re-derived budgets leave +0.95 ns at
  placement, and ``O_down_msg[63]`` should get a buffer of its own for the
  scan output.
* Performance counters: register ``O_frame_done`` beside the perf module
  before the count, so that the count updates one core cycle later (the
  interface notes must then say so), and let the increment run over a
  carry-lookahead adder (wire, logic depth).
* Scan ports in ``func``: give each partition's scan input a flop of the
  top beside the west-edge pins, so that the net across the die runs
  register to register (each chain grows by one flop), or hold those nets
  to the upper layers in the bus plan (``flow/top/bus_plan.tcl``) with
  sized repeaters (wire). The port budget stays as it is.
* Resets in ``func``, top view: write the partition's views with its reset
  bound kept (the bound from ``I_rst_n`` given with ``-from`` alone, which
  the timing model keeps), and check the arc against the flat figure
  (view). The flat worst, the reset tree to the line buffer, needs its tree
  buffered from the synchronizer (drive).
* Resets in ``shift``: build the reset branch to the partitions as a tree
  of its own from the bypass multiplexer (``flow/top/reset_branch.tcl``)
  and in the partition from the north pin, so that both halves fit in one
  period. The bound itself stays at one core period.
* Census cost unit: duplicate ``S_scale`` per word group, which is a frame
  parameter, so that no buffer tree sits before the scaled cost (drive).
* Line buffer: compute the slot-free compare from the next sequence value
  one cycle ahead, or with a lookahead compare (logic depth).
* SRAM read: place the capture registers at the SRAM's pins, as the floorplan
  plans, with a region per SRAM (placement).
* Column links and wrap, load, control, depth and bottom-row buses,
  stations, message store, SRAM write, APB and crossings: no failing path.
  They keep +1.8 to +8.0 ns, most of it in repeater chains that the repair
  after the tree resizes, as it did at 84 MHz. No change is proposed.

Not timed or estimated
----------------------

* Hold at either corner, the fast corner, and the ``shift`` classes other
  than the reset bound.
* The clock tree: clocks are ideal, so no skew, insertion delay, gated
  branch offset or port budget against the mean arrival is in any figure.
* Routing and extraction: all wires are the placer's estimate.
* The partition's views for the top come from its placement, with ideal
  clocks and estimated wires and no tree or routing, so the top view does
  not see the partition's insertion delay.
* SRAM paths rest on the typical view with a 10% derate, so they are
  estimates.
* Sign-off's checks, none of which was run on the trial, and the bench at
  10.416 ns beyond the workload run that gave the activity.
* The activity of partition copies 1 to 3. The partition is traced at copy
  0 alone, and every copy counts at its estimate.

Commands
--------

::

    make trial TRIAL_PERIOD_NS=10.416 FLOW_THREADS=6
    make trial TRIAL_PERIOD_NS=11.904 FLOW_THREADS=6
    make trial TRIAL_PERIOD_NS=10.416 FLOW_THREADS=4
    make trial-power TRIAL_PERIOD_NS=10.416 FLOW_THREADS=4
    make trial TRIAL_PERIOD_NS=11.904 FLOW_THREADS=4
    make trial-power TRIAL_PERIOD_NS=11.904 FLOW_THREADS=4

The first two built v1 and v2 from empty trial folders with three other
jobs on the machine, in 55 s and 54 s (both levels synthesized and placed,
the partition's three views, the top and every timing session). Their
first power estimates came from sign-off's power check, which took 560 s
and 545 s with two levels side by side and three threads each.

The other four ran from empty trial folders, each pinned to four cores,
and gave the same placed DEFs, timing figures and power figures. ``make
trial`` took 52 s and 46 s. ``make trial-power`` took 224 s at 10.416 ns
and 243 s at 11.904 ns, one level after the other:

.. list-table::
   :header-rows: 1

   * - step, 10.416 ns / 11.904 ns
     - time (s)
     - trace (GB)
   * - partition's workload run, four simulator threads
     - 37 / 39
     - 3.51 / 3.48
   * - top's workload run, four simulator threads
     - 9 / 9
     - 0.64 / 0.63
   * - partition's estimate
     - 154 / 161
     -
   * - top's estimate
     - 24 / 34
     -

Nearly all of each estimate is the reading of its trace. The traces stay
in ``build/trial-PERIOD/activity/`` and are run again only when a netlist,
a source or the run's plusargs change.
