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
     - limit
   * - ``column_module``, ``VDD``
     - 0.093 mV (0.0052%)
     - 0.093 mV (0.0052%)
     - 1.5%
   * - ``column_module``, ``VSS``
     - 0.098 mV (0.0054%)
     - 0.102 mV (0.0057%)
     - 1.5%
   * - ``castlegar_bpe_top``, ``VDD``
     - 0.765 mV (0.043%)
     - 8.43 mV (0.468%)
     - 1.5%
   * - ``castlegar_bpe_top``, ``VSS``
     - 0.743 mV (0.041%)
     - 8.68 mV (0.482%)
     - 1.5%
   * - both levels, ``VDD`` (``make ir-sum``)
     - 0.858 mV (0.048%)
     - 8.52 mV (0.473%)
     - 3%
   * - both levels, ``VSS`` (``make ir-sum``)
     - 0.841 mV (0.047%)
     - 8.78 mV (0.488%)
     - 3%

The top's drop rose elevenfold, because its current now runs along the met5
straps from the die edge to the middle of the die, where the SRAMs of the
second row and the north spine are farthest from the ring. The partition's
drop hardly moved: a via every 27.2 um along each of its straps feeds it
almost as well as the whole strap. Both levels keep more than two thirds of
their share, so the grid was left as it is and no layout was rebuilt.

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
* The top after the SRAM port 1 change, which came after t4.
