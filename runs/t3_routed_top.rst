t3, t4: routed top level and the SRAM clock pins
================================================

t3 stitched the top's two chains by location (chain 8 with 5,824 core_clk
flops, chain 9 with 266 apb_clk flops), built the clock tree, and routed
the top on the routed partition's abstract. Three findings changed the
flow:

* The north spine at 150 um overflowed by 441 tracks on 351 edges. It was
  widened to 190 um, which left 5 tracks on 5 edges, and the die grew to
  3666.56 x 1833.28 um.
* In shift mode the path from ``IO_core_rst_n`` to the partitions' reset
  pins missed its one-period bound by 0.6 ns, because the partitions sat
  deep in the top's reset tree. They now get a copy of the bypass
  multiplexer of their own.
* Repair had buffered the links between partitions in the spine, 250 um
  from the channel, because the channel has no rows. The links are now
  held unbuffered, so each crosses its channel pin to pin on met3.

After the partition's port cells moved to its pins (c5), the top placement
shifted and the unused port-1 clock pins of L2 and R2 lay about 1 mm from
any clock leaf. Their extra feeder stage put them at 5.26 ns and the skew at
1.267 ns against the 0.8 ns limit. In t4 a far pin's leaf copy is fed by a
copy of the driver one level up, so every SRAM clock pin has as many stages
as the flops.

.. list-table::
   :header-rows: 1

   * - figure
     - t3
     - t4
   * - setup at ss, func / shift (ns)
     - +1.39 / +2.64
     - +1.72 / not rerun
   * - hold at ss / ff (ns)
     - +0.36 / +0.11
     - +0.33 / +0.10
   * - insertion at ss, skew over both levels (ns)
     - 4.72, 0.729
     - 4.71, 0.555
   * - skew at ff (ns)
     - 0.289
     - 0.168
   * - global route over capacity, all with free tracks
     - 6 edges
     - 196 edges, 207 tracks
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

Flat timing across both levels on t4 with each partition's SPEF by instance
path: setup +0.937 ns (func) and +1.653 ns (shift) at ss, hold +0.331 ns at
ss and +0.096 ns at ff. The rise in global-route overflow from t3 to t4 has
not been looked into.
