Power of release 1.2
====================

Release 1.2 cuts the block's power on the workload from release 1.1's
128.9 mW to 78.49 mW at the top and from 10.67 mW to 7.31 mW in the
partition, against goals of 104.0 and 10.0 mW. Power is sign-off's
``power_mw``: the testbench's ``workload`` run on the final netlist with
extracted parasitics at tt_025C_1v80, each partition copy at its own run's
figure and each SRAM at its Liberty power plus the specification's 4 mW.
``bench_cycles`` stays at 71,340, so no saving comes from a slower workload.
Every figure below is sign-off's unless it is marked as an estimate.

Where the power went in r3
--------------------------

``make power-table`` sums sign-off's ``power/instances.tsv`` by unit and
group and must agree with ``power_mw`` within 0.1 mW. On r3, the folded tree
before any measure (:doc:`r3_folded_run`):

=================================  ==========  ==============
part                               top (mW)    partition (mW)
=================================  ==========  ==============
SRAMs, Liberty                        18.702
SRAMs, fixed 4 mW each                32.000
four partitions                       42.622
clock tree                            15.469       3.369
registers and gates, by unit          19.637       5.309
logic, repeaters, hold cells           1.063       1.977
total                                129.491      10.655
=================================  ==========  ==============

By group the top's own cells took 15.5 mW of clock, 19.6 mW of sequential
and 1.1 mW of combinational power. The twenty largest contributors of the
top were the four partitions, the eight SRAMs (6.34 mW each with the fixed
4 mW), the leaf, middle and root buffers of the tree (9.9, 2.8 and 2.4 mW),
the repair buffers (0.76 mW) and the census unit's window and history
registers (0.48 to 0.63 mW each). In the partition they were the logic
between registers (1.31 mW), the leaf buffers behind the register-file
gates (1.26 mW) and on the free clock (1.16 mW), the repair buffers
(0.62 mW), the port registers of the load and link buses (0.25 to
0.27 mW each) and the message unit's stage registers (0.15 mW each).

Three causes follow from the table:

* The SRAMs' typical view charges 13.81 pJ on every edge of ``clk0``,
  whatever ``csb0`` is. ``clk0`` ran free while port 0 is busy in about
  1.5% of cycles.
* The top's registers are clocked in every cycle, but most load once a
  pixel, about one cycle in thirteen. Their clock pins and the tree that
  feeds them are most of the top's own power.
* The partition's tree built leaf clusters of 10 to 17 registers from
  ``buf_12`` and ``buf_6`` cells, and its message unit and link registers
  were clocked whenever the column was busy.

Measures
--------

.. list-table::
   :header-rows: 1

   * - measure
     - level
     - power before, after
     - timing before, after
     - run
   * - SRAM ``clk0`` through the library's gate, opened by the registered
       chip select
     - top
     - SRAM Liberty power 18.70 to 0.38 mW
     - top setup at ss +1.500 to +1.298 ns, hold at ff +0.122 to
       +0.106 ns, SRAM pins at 4.50 to 4.53 ns of insertion (estimate at
       the tree stage)
     - r3 to p1
   * - gates for 17 groups of idle top registers (3,116 flops)
     - top
     - own logic 36.2 to 16.5 mW, of which the tree 15.5 to 7.4 mW and
       the census unit 9.6 to 1.0 mW
     - with the row above
     - r3 to p1
   * - partition tree: clusters of up to 64 registers within 500 um and a
       leaf slew aim of 0.19 ns
     - partition
     - 10.655 to 9.902 mW, clock 3.50 to 2.80 mW
     - setup at ss +0.840 to +0.986 ns, hold at ff +0.128 to +0.138 ns,
       insertion 2.23 to 2.30 ns (estimate) to 1.64 to 1.75 ns
     - r3 to p1
   * - partition gates for the message stages, slope steps, depth register
       and link inputs, read slot and row held between reads
     - partition
     - 9.902 to 7.310 mW
     - setup at ss +0.810 to +0.685 ns and hold at ff +0.136 to +0.126 ns
       (the flow's routed timing), insertion 1.64 to 1.75 ns to 2.47 to
       2.80 ns, placed utilization 47.5% to 49.7%
     - p1 to p2
   * - the whole release
     - both
     - top 129.49 to 78.49 mW, partition 10.655 to 7.31 mW
     - top setup at ss +1.500 to +1.208 ns and hold at ff +0.122 to
       +0.132 ns, partition +0.840 to +0.738 ns and +0.128 to +0.117 ns,
       flat setup +1.188 to +0.685 ns, latest ``core_clk`` arrival at ss
       4.60 to 5.78 ns (limit 6.0)
     - r3 to r6

Runs p1 and p2 are trial builds of the tree at the commits that added the
top's gates and the partition's. p1 went through ``make signoff``. p2 was
routed and its power measured by ``signoff run --only power``. The
estimates before routing come from ``make power-estimate``
(``scripts/power_estimate.tcl``), which loads a placed or clock-tree
database with the workload's activity where the names match. On release
1.1's routed layouts it came within 0.2% of sign-off at the partition and
0.4% at the top. On a new netlist it only applies the activity to cells with
RTL names, so logic between registers reads 17% high at the partition.

Where the power goes in r6
--------------------------

=================================  ==========  ==============
part                               top (mW)    partition (mW)
=================================  ==========  ==============
SRAMs, Liberty                         0.384
SRAMs, fixed 4 mW each                32.000
four partitions                       29.239
clock tree                             7.787       2.230
registers and gates, by unit           7.948       3.497
logic, repeaters, hold cells           1.134       1.583
total                                 78.492       7.310
=================================  ==========  ==============

The largest share that the top can still move is its clock tree (7.8 mW)
and the partitions' trees (2.2 mW each). The SRAMs' fixed 32 mW is the
specification's and stands outside the design.

Gate groups
-----------

The gate groups, their enables and open fractions are tabled in
``doc/clocking.rst``. Every gated register keeps its own load condition, so
a gate stuck open changes no value and one stuck shut loses a load that the
testbench sees. The enables come from flops, or from an OR of valid flops
where the valid comes from another unit. The gating checks at the gates are
timed with no exception. The estimated savings before layout, at 3.2 uW per
flop clocked in every cycle and 2.32 mW per free-running SRAM, were 27.8 mW
at the top and 1.30 mW in the partition. The partition's measured saving was
larger because the held read slot and row cut the read data's toggles by
39%, which the estimate did not count.

Bench time
----------

Each gated clock is a clock of its own to the simulator. Both sets of gates
were first timed against the unmodified tree, the runs taken in turn under
the same load:

==========================================  =====================
testbench, twelve sign-off runs              total (s)
==========================================  =====================
release 1.1's RTL                            30.0 to 31.9
with the top's 17 gates                      31.6 to 33.5
with the partition's gates alone             31.9 to 32.6
first top version, 24 gates                  33.2 to 33.9
==========================================  =====================

The first top version had a gate for each of the four load stations, each
of the four merge stations and the turnaround figures. One gate now serves
each set of stations, and the turnaround figures stay ungated (0.09 mW for
32 flops). In the partition, one gate for each of the six message stages
cost 3.3% more simulation than three gates for about 0.12 mW, so three were
kept. Sign-off measured the twelve runs at 34.1 s in the top's run of r6, 34.7 s in
the partition's run of r5, which built the same partition, and 34.2 and
38.2 s in the release runs of r6, against 40 s.

Tried and dropped
-----------------

* Partition tree settings at the clock-tree stage of r3's placement
  (estimates):

  ===========================================  ============  ==========  ==============
  tree                                          clock (mW)   total (mW)  note
  ===========================================  ============  ==========  ==============
  release 1.1's                                  3.53         10.65
  clusters of 32 within 120 um                   3.66         10.79      more buffers
  clock buffer cells only                        3.30         10.46      skew 100 ps
  clusters of 64 within 300 um, no slew aim      2.72          9.86      leaf slew 156 ps at tt, over 150
  slew aim 0.17 ns                               3.24         10.37
  slew aim 0.21 ns                               2.73          9.85      slew 136 ps, little margin
  clusters of 64 within 500 um, aim 0.19 ns      2.84         10.01      chosen
  ===========================================  ============  ==========  ==============

* Power recovery by sizing (``POWER_RECOVERY=1``, keeping 0.3 ns of setup
  at ss and the flow's hold margin at ff) recovered nothing on the
  partition, because repair on the global routes had already sized 57
  cells down. It stays off at both levels.
* The SRAM wrappers' launch registers load on a select that is decoded in
  the same cycle, so a registered enable would need new ports. Their
  capture registers would save about 0.8 mW for eight more gates. Both
  stay ungated.
* In the partition, holding the read controls through a load condition on
  the read-valid decode cut synthesis slack from 2.30 to 0.70 ns, and
  loading the link input registers on the link valid port fanned a 30%
  port budget out to 67 flops (1.03 ns of slack). Saturating the read slot
  and row, and a window flop as both enable and load condition, replaced
  them. The load input registers (69 flops) stay ungated because no flop
  knows a load a cycle ahead.

Not checked
-----------

* Glitch power is not counted, because the activity comes from a run
  without cell delays.
* The SRAM power rests on the macro's typical Liberty view plus the fixed
  4 mW, so it is an estimate.
