r8: the closing run of release 1.4
==================================

Release 1.4 is the metal-only change of ``runs/eco_1_4.rst`` on release
1.3's routed top. Run r8 is its closing run. We cloned commit ``3ef6167``
into an empty folder, linked an empty ``build/`` to it, and ran::

    make signoff SIGNOFF_FLAGS=--record

with the default eight threads for the flow and for sign-off. It rebuilt
both levels of release 1.3 from the locked sources, signed them off, ran
the project's checks, then made the change on the routed top, wrote its
hand-off, signed it off with ``signoff/castlegar_bpe_top_irq_test.toml``
and ran the project's checks on the changed top. It took 4,754 s of wall
time and no step failed:

::

    SIGNOFF PASS column_module: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS castlegar_bpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    ECO: 29 nets touched: 12 new, 8 cut, 9 extended
    ECO: 0 cells added, 0 removed, 0 resized, 0 moved, 29 nets touched
    hand-off 1.4: the partition's 15 views equal release 1.3's, the top's 8 come from the changed database
    SIGNOFF PASS castlegar_bpe_top_irq_test: 31 passed; not applicable: rebuilt, faults, record
    eco-checks: every check passed on the changed top
    make signoff: every level and every check passed

Both levels rebuilt exactly: the top's routed DEF equals r7's by hash, so
release 1.3's figures are r7's. ``runs/signoff.csv`` (with the new rows of
the ECO's configuration) and ``doc/bus_table.rst`` are the files that r8
wrote. The changed top's DEF equals that of the working build m2 by hash,
from which ``doc/spares_castlegar_bpe_top.rst`` and the picture of the APB
group were drawn.

Figures
-------

Setup and hold are sign-off's, at ss_100C_1v60 and ff_n40C_1v95 in
``func``. Flat timing, clock insertion, skew and scan shift are the
project's checks on the changed top (``make eco-checks``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``castlegar_bpe_top`` (release 1.3)
     - ``castlegar_bpe_top_irq_test`` (release 1.4)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted (goal 29)
     -
     - 29
   * - synthesized cells
     - 16,218
     - 16,209 (the patched RTL)
   * - placed cells, cell area
     - 28,273, 360,487 um2
     - 28,273, 360,487 um2
   * - setup at ss (ns)
     - +1.039
     - +1.039
   * - hold at ss / ff (ns)
     - +0.405 / +0.027
     - +0.405 / +0.027
   * - flat timing, setup func / shift, hold ss / ff (ns)
     - +0.922 / +1.819, +0.505 / +0.101
     - +0.922 / +1.819, +0.505 / +0.101
   * - ``core_clk`` insertion at ss, midway and late (ns)
     - 5.589, 5.869
     - 5.589, 5.869
   * - ``apb_clk`` sinks and skew at ss
     - 276, 0.015 ns
     - 277, 0.018 ns
   * - power on the workload (mW)
     - 78.22
     - 78.22
   * - IR drop, worst rail
     - 0.21%
     - 0.21%
   * - scan chains
     - 8 x 2,254, 5,831, 276
     - 8 x 2,254, 5,831, 277
   * - bench, twelve runs (s)
     - 38.3
     - 35.8
   * - mutants, all / control logic
     - 26 of 30 / 15 of 20
     - 26 of 30 / 16 of 20

The partition's own run gave the figures of r7 again (setup +0.719 ns,
hold +0.541 / +0.129 ns, 7.27 mW, mutants 28 of 30 and 18 of 20). Its
bench's twelve runs took 42.1 s, over the 40 s that sign-off only notes,
while other runs shared the machine.

Release runs
------------

We then ran ``signoff run --release`` on the build of r8, one
configuration after the other. The CI dry run below shared the machine
with the top's run.

::

    SIGNOFF PASS column_module: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS castlegar_bpe_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS castlegar_bpe_top_irq_test: 32 passed; not applicable: rebuilt, faults

They took 1,119, 1,334 and 1,697 s. The ``record`` check compared each
with the figures that r8 had recorded, and the bench's twelve runs took
35.7, 35.4 and 36.1 s. The changed top's release run caught 26 of 30
mutants and 15 of 20 in control logic, against 16 of 20 in r8: the draw
set aside one control mutant by the sign-off command's rule for idle RAM
pins and scan mode, and the one drawn in its place survived.

CI
--

Release 1.4 adds the patched copy's design and bench checks to CI
(``eco-function``). To make room for them, ``make ci`` now runs five lanes
side by side, each a make of its own with its own thread count, and the
mutants of the top run apart from its bench, whose build they no longer
wait for. No check was dropped. Dry runs of ``.ci/run`` from a fresh clone
with an empty ``HOME``:

.. list-table::
   :header-rows: 1

   * - tree
     - threads
     - machine
     - time
   * - release 1.3, ``cdfb99b``, one lane
     - 8
     - alone
     - 1,179 s
   * - release 1.4 files before r8, five lanes
     - 8 (mutants 4)
     - load 4 to 10 from other runs
     - 994 s
   * - ``76d4dbc``, five lanes
     - 8 (mutants 4)
     - beside the top's release run (load about 9)
     - 935 s

The longest lanes were the top's mutants (933 s), its function checks
(531 s) and the patched copy's (362 s). CI's default split gives the
mutants 10 threads and the top's function checks 2, which was not
measured as a whole.

Not checked
-----------

* The sign-off draw of mutants takes nothing from the new force logic, so
  the bench's hold on it rests on fifteen faults planted by hand
  (``tb/mutants.rst``).
* The frozen check holds via4 and met5 only. li1 changes at every new pin
  and ``net11155`` loses its met4 route (``runs/eco_1_4.rst``).
