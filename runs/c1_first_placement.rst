c1: first partition placement
=============================

The first synthesis of ``column_module`` (six-stage message unit, 10,683
cells) was placed in a 778.78 x 522.24 um outline cut for 50% utilization
after scan, taps and a repair allowance.

* Placed at ss_100C_1v60 with scan flops, ideal clocks: WNS +1.205 ns,
  TNS 0, hold +0.310 ns at ss and +0.055 ns at ff. Shift mode +6.278 ns.
* Utilization 47.3%. Two scan chains of 2,252 and 2,253 flops.
* The placed netlist is proved equal to the RTL with the scan enable and
  scan mode held at 0.
* A run through the clock tree and a trial global route met timing, with
  2 track edges still over capacity and the partition's own insertion at
  2.45 to 2.64 ns.

The worst path ran inside the message unit, from the minimum over labels
into the backward pass. Synthesis put two stages of that unit at -0.7 to
-0.9 ns before buffering, which the placed figure hides by sizing, so the
unit was rebuilt (:doc:`c2_seven_stages`).

Not run: routing, hold repair in shift mode, the partition picture.
