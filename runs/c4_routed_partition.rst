c4, c5: routed partition and its port cells
============================================

c4 took ``column_module`` through the clock tree, global and detailed
route, antenna repair, fill and GDS. Two decisions came from the first
attempts:

* The layer adjustments of 0.60, 0.45, 0.20 and 0.15 on met1 to met4 left
  1,627 tracks over capacity on 1,554 gcell edges, three quarters of them
  horizontal in the message unit, because a partition has only met1 and
  met3 for horizontal wires. With 0.35, 0.35, 0.20 and 0.15, 38 edges were
  one track over after the first route and 12 after repair, all with free
  tracks.
* The flow's constraints held the scan enable at 0, so hold repair never
  saw the shift paths. From the clock tree on the flow lifts the case
  analysis on ``I_scan_en`` and ``I_scan_mode``, which sign-off's modes
  still hold.

c4 met timing at both corners in both modes, but the top's electrical check
then failed on 192 slews and 24 capacitances, all at partition pins.
Global placement had dragged each port buffer and its register up to 570 um
toward the logic, and that wire counted into the pins' capacitance (51
inputs over 20 fF, 113 fF at most). c5 places each port's buffers and first
or last flop at the pin after global placement, holds them FIRM, and stops
the flow if one lies more than 30 um away.

.. list-table::
   :header-rows: 1

   * - figure
     - c4
     - c5
   * - setup at ss, func / shift (ns)
     - +0.889 / +2.754
     - +0.911 / not rerun
   * - hold at ss / ff (ns)
     - +0.505 / +0.120
     - +0.602 / +0.142
   * - clock insertion at ss, skew (ns)
     - 2.29, 0.22
     - 2.39, 0.17
   * - largest input pin capacitance (fF)
     - 113
     - 5.3
   * - farthest port cell from its pin (um)
     - 568
     - 25
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cell area (um2), utilization
     - 201,531, 49.81%
     - 203,235, 50.2% with taps
   * - top electrical at ss
     - 192 slew, 24 capacitance
     - 0, 0

The whole sign-off run on c5 is in :doc:`signoff_column_module`.
