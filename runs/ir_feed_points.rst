IR drop at the feed points
==========================

Runs ir1 and ir2 are ``signoff run signoff/<level>.toml --only ir -j 4`` on
the routed partition of c5 and the routed top of t4 (DEF hashes
``0acdd97c02d5`` and ``f6d9a55a0d27``, as each ``report.json`` lists them).

* ir1 had no ``[power] sources``, so sign-off fed each rail over its block
  pins along their whole length: the partition's 29 met4 straps and the
  top's 66 (``VDD``) and 67 (``VSS``) met5 straps. Folders
  ``build/h_power/signoff-ir-<level>-straps``.
* ir2 had the feed points that ``make power-feeds`` derives from the same
  layouts: the strap ends at the edge of the top's grid, and the top's
  met5-to-met4 vias for the partition. Folders
  ``build/h_power/signoff-ir-<level>``.

The top in ir2::

    PASS  ir           2 of 2 items passed, 206 s
            note: static, with ideal supplies: VDD at the 266 points of power.sources; VSS at the 268 points of power.sources
    drop/VDD 0.46839 % (at most 1.5), 8.43 mV at U_img_linebuf_module.G_bank[0].U_right_linebuf_512x32_dpram.M_buffer_sram (1470.85, 1055.23)
    drop/VSS 0.482 % (at most 1.5), 8.68 mV at U_tile_sequencer_module.U2_col_sequencer_station_block.O_load_valid$_DFF_PP0_ (1831.49, 658.24)

.. list-table::
   :header-rows: 1

   * - level, rail
     - ir1, over every strap
     - ir2, at the feed points
     - r1, at the feed points
     - limit
   * - ``column_module``, ``VDD``
     - 0.093 mV (0.0052%)
     - 0.093 mV (0.0052%)
     - 0.104 mV (0.0058%)
     - 1.5%
   * - ``column_module``, ``VSS``
     - 0.098 mV (0.0054%)
     - 0.102 mV (0.0057%)
     - 0.094 mV (0.0052%)
     - 1.5%
   * - ``castlegar_bpe_top``, ``VDD``
     - 0.765 mV (0.043%)
     - 8.43 mV (0.468%)
     - 6.92 mV (0.385%)
     - 1.5%
   * - ``castlegar_bpe_top``, ``VSS``
     - 0.743 mV (0.041%)
     - 8.68 mV (0.482%)
     - 6.61 mV (0.367%)
     - 1.5%
   * - both levels, ``VDD`` (``make ir-sum``)
     - 0.858 mV (0.048%)
     - 8.52 mV (0.473%)
     - 7.024 mV (0.390%)
     - 3%
   * - both levels, ``VSS`` (``make ir-sum``)
     - 0.841 mV (0.047%)
     - 8.78 mV (0.488%)
     - 6.704 mV (0.372%)
     - 3%

The top's drop rose elevenfold, because its current now runs along the met5
straps from the die edge to the middle of the die, where the SRAMs of the
second row and the north spine are farthest from the ring. The partition's
drop hardly moved: a via every 27.2 um along each of its straps feeds it
almost as well as the whole strap. Both levels keep more than two thirds of
their share, so the grid was left as it is and no layout was rebuilt.

The closing run r1 rebuilt both levels at commit 4f7d39f (DEF hashes
``10a05895cdbc`` and ``4b558b8ef8cf``), with the SRAM port 1 clocks tied
low, and ran the sign-off ``ir`` check of each level and
``make ir-sum`` at the same feed points (266 ``VDD`` and 268 ``VSS`` points
at the top, 580 and 551 at the partition, and ``make power-feeds-check``
found them up to date). The top's drop fell by about a fifth. With port 1
idle, each SRAM draws 6.34 mW in the solve against 8.66 mW in ir2, so the
eight SRAMs draw 18.6 mW less. The top's worst point on both rails is now
the SRAM of line buffer bank 0 in the second row (sign-off ``ir`` of the
top, then ``make ir-sum``)::

    drop/VDD 0.38456 % (at most 1.5), 6.92 mV at U_img_linebuf_module.G_bank[0].U_right_linebuf_512x32_dpram.M_buffer_sram (1470.85, 1055.23)
    drop/VSS 0.36733 % (at most 1.5), 6.61 mV at U_img_linebuf_module.G_bank[0].U_right_linebuf_512x32_dpram.M_buffer_sram (1470.85, 1055.23)
    net    partition mV  top at partition mV  top worst mV   sum mV   sum %  limit %
    VDD           0.104                4.656         6.920    7.024   0.390     3.00  PASS  (top at partition: U1_col_column_module)
    VSS           0.094                5.012         6.610    6.704   0.372     3.00  PASS  (top at partition: U2_col_column_module)

Both project checks were seen to fail on bad inputs:

* ``make power-feeds-check`` with one point of a copy of the partition's
  configuration moved by 10 nm failed (line 290 of the feed block differs
  from the layout), and with a copy of the top's DEF in which
  ``U1_col_column_module`` was moved 2 um east it stopped with an error (a
  ``VDD`` via misses the partition's met4 straps).
* ``make ir-sum`` on a copy of the top's ir2 folder whose ``VDD`` drop was
  raised to 54.0 mV failed (3.005% against 3%). On a missing folder, and on
  the last whole sign-off runs in ``build/signoff/``, which fed every strap,
  it stopped with an error.

Not checked:

* The top's drop at each partition feed. The voltage file holds one node for
  each copy, so ``make ir-sum`` adds the top's worst drop instead, which is
  larger.
* The resistance of the chip's ring, since the feeds are ideal sources at the
  strap ends.
* Current density, which sign-off does not judge. Its segment currents are in
  ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of each folder.
