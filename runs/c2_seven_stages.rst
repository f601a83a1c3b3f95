c2, c3: seven-stage message unit and the recut outline
=======================================================

The saturating prefix steps of the distance transform were mapped to
full-adder ripples, and stages 4 and 5 of the message unit missed by 0.72
and 0.91 ns in synthesis at ss. The steps were rewritten as a 4-bit add
beside a compare against a per-tile limit, the minimum over labels became
two four-way levels, and one stage was added. Every stage now has at least
2.0 ns of slack in synthesis, the turnaround is 9 cycles and a tile about
425.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - cells
     - utilization
     - WNS (ns)
     - floorplan check
   * - c1
     - 778.78 x 522.24
     - 10,683
     - 47.3%
     - +1.205
     - pass
   * - c2
     - 778.78 x 522.24
     - 12,027
     - 50.5%
     - +1.658
     - fail, utilization over 50%
   * - c3
     - 800.40 x 541.28
     - 12,027
     - 47.4%
     - +1.388
     - pass

c2 failed the CI floorplan check on utilization, so the outline was recut
from the new synthesis (derivation in the floorplan notes, partition
section). In c3 the flow checks pass in both modes, the two chains hold all
4,503 flops, and the placed netlist is proved equal to the RTL. The early
sign-off of the partition passes its constraint and tap checks on the c3
placement.

Not run: clock tree, routing.
