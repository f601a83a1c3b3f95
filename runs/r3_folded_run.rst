r3: the folded tree through the whole flow
==========================================

Run r3 is the first build of release 1.2's folded tree. Commit ``ca40d0a``
holds release 1.1's interrupt in the RTL, constraints, testbench, design
description and four-state bench, places every top pin from release 1.1's
pin table, and carries the power goals of both levels in
``signoff/pending``. Both configurations first passed ``signoff run --only
lock,design,bench`` (top 16 of 16 bench items, partition 15 of 15, tile 425
cycles, turnaround 9, ``bench_cycles`` 71,340). We then cloned the commit
into an empty folder with an empty ``build/`` and ran ``make signoff`` with
eight threads for the flow and for sign-off.

The flow reached GDS at both levels with 0 router violations. Three steps
failed, none of them in the layout::

    SIGNOFF FAIL column_module (not signed off): 27 passed; failed: gatesim; open: goals
    SIGNOFF FAIL castlegar_bpe_top (not signed off): 28 passed; failed: levels, record; open: goals
    make signoff: failed: handoff signoff:column_module signoff:castlegar_bpe_top

Every other project check passed: flat timing, clock insertion and skew,
bus table, exceptions, scan shift, four-state, floorplan checks, power
feeds and the IR sum.

Failures and fixes
------------------

**Partition gate-level runs.** All 24 runs failed at 0.6 ns::

    BENCH FAIL     0.600 ns irq checker: IO_apb_irq not low as the APB reset is asserted

The partition's gate-level runs take the top in RTL and start it from
random values. Where the APB reset synchronizer starts low, the interrupt
register sees no reset edge and keeps its random value, which the
interrupt checker, now in the partition's bench, catches. Release 1.1 never
ran the checker with the top in RTL. The APB reset now also holds
``IO_apb_irq`` low in ``apb_slave_block``. The partition's ``gatesim``
then passed 24 of 24 on the same netlist. The top's ``levels`` failure
follows from the partition's verdict.

**Recorded figures.** The top's ``record`` check compares with
``runs/signoff.csv`` from release 1.0's run r1: setup slack moved from
1.04 to 1.50 ns, wire length from 2.611 to 2.672 mm and excepted endpoints
from 13,178 to 13,214 (the interrupt's registers, as in the ECO's run
e3). The release run renews the file.

**Hand-off SDC in a plain timing session.** One of the sixteen
comparisons was off by more than its 2 ps::

    FIGURE func slow setup worst slack 1.5264 ns original, 1.5218 ns resolved (-0.0046), 19650 and 19650 endpoints
    FAIL func slow setup: the resolved SDC does not time as its constraints

The worst path starts at ``IO_depth_ready``, whose budget counts from
the mean clock arrival. The resolved SDC names the register that the
router's session found nearest the mean. The plain session computes that
register's arrival 4.6 ps away from its own mean, so the two sessions
disagree about the reference, not about the constraint. In the router's
session the same SDC timed within 0.1 ps. Because ``handoff-sdc`` failed,
``make handoff`` stopped before its view and pin check, so the pin shapes
were not compared in r3. The trial run r4 failed the same way by 3.3 ps.
The check now takes the arrival gap between the two sessions' reference
registers into account (commit ``67ce1b9``), and the pin check ran from
p1 on.

Figures against r2
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r2, partition
     - r3, partition
     - r2, top (release 1.1)
     - r3, top
   * - setup at ss, sign-off (ns)
     - +0.840
     - +0.840
     - +1.040
     - +1.500
   * - hold at ss / ff, sign-off (ns)
     - +0.568 / +0.128
     - +0.568 / +0.128
     - +0.436 / +0.093
     - +0.488 / +0.122
   * - flat setup, func / shift at ss (ns)
     - 
     - 
     - +0.863 / +1.604
     - +1.188 / +3.111
   * - flat hold at ss / ff (ns)
     - 
     - 
     - +0.503 / +0.116
     - +0.492 / +0.118
   * - core_clk insertion (late, ss) and skew at ss / ff (ns)
     - 
     - 
     - 4.52, 0.270 / 0.128
     - 4.60, 0.334 / 0.120
   * - cells and registers from synthesis
     - 
     - 
     - 16,102 and 6,090 (release 1.0), the ECO added 66 cells
     - 16,163 and 6,102
   * - cell area (um2)
     - 202,741
     - 202,741
     - 
     - 351,120 without macros
   * - ``bench_cycles``
     - 71,340
     - 71,340
     - 71,340
     - 71,340
   * - power on the workload (mW)
     - 10.67
     - 10.655
     - 128.9
     - 129.49
   * - IR drop, worst rail
     - 0.006%
     - 0.006%
     - 0.38%
     - 0.38%
   * - scan chains 8 and 9 (flops)
     - 
     - 
     - 5,826 and 276
     - 5,826 and 276

The partition is unchanged by the fold and came out the same. The top's
synthesis adds 61 cells and the interrupt's 12 registers to release 1.0's,
and placement reran with every pin fixed on its release 1.1 shape. The
top's worst setup path, from ``IO_depth_ready`` into the depth FIFO, is
0.46 ns better in sign-off than r2's, which is the spread of a new
placement rather than an effect of the interrupt.

Where the power goes
--------------------

``make power-table`` on r3 (``scripts/power_table.py``) agrees with
sign-off's ``power_mw`` at both levels. The top's 129.49 mW:

=============================  =======
part                                mW
=============================  =======
eight SRAMs                     50.702
four partitions at 10.655       42.622
clock tree                      15.469
census unit                      9.637
line-buffer logic                2.555
message store logic              1.802
sequencer and stations           1.669
pixel unit                       1.077
rest of the top                  3.958
=============================  =======

The SRAMs' 18.702 mW from their typical view is almost all clock power,
13.81 pJ on every edge of ``clk0``, and the 32 mW that sign-off adds is the
specification's fixed 4 mW each. Of the top's own 36.2 mW, flops take
19.6 mW (nearly all the internal power of their clock pins) and the tree
15.5 mW, while logic between registers takes 1.1 mW. The census unit's
2,264 flops load once for each pixel, about one cycle in thirteen. In the
partition (10.655 mW), the message unit's registers take 3.55 mW and the
clock tree 3.37 mW. Its register files are behind clock gates already and
draw 0.25 mW. The measures in ``runs/power_1_2.rst`` follow this table.
