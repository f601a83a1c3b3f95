ECO for release 1.4: interrupt test register on the spares
===========================================================

Release 1.4 adds IRQ_TEST at 0x034 (``doc/interface.rst``), whose force bit
raises ``IO_apb_irq`` without a frame, as a metal-only change on release
1.3's routed top. No cell is added, removed, resized or moved, and fill
stays. The RTL patch (``eco/rtl.patch``) is synthesized on a copy of the
sources as the reference of equivalence, and the change itself is the list
``eco/irq_test.changes``: twelve spares of the APB group and five moved
pins. ``make eco-final`` proves the list equal to the patched synthesis
(``make eco-equiv``), runs the stage (``flow/eco/irq_test_eco.tcl``,
``irq_test_route.tcl``, ``irq_test_final.tcl``) on release 1.3's
``6_final.odb``, and writes the variant's final views. The partition and its
sign-off are release 1.3's.

The files named here are those of commit ``3ef6167``. Since the change was
folded into the sources, the patches are gone, the list is kept as
``runs/eco_1_4.changes``, and the stage's scripts are ``flow/eco/edit.tcl``,
``route.tcl`` and ``final.tcl`` (``runs/eco_stage_generic.rst``).

Two builds of the list decided its form (m1 and m2, on the release 1.3
database of the lead build, which equals r7's by hash). The figures below
are from the closing run r8, which rebuilt both levels and the change from
a fresh clone (``runs/r8_closing_run.rst``).

Runs
----

m1
   The list as first proved, with ``IO_apb_paddr[3]`` and ``[5]`` wired
   from their ports straight to the decode (26 touched nets). A whole
   sign-off run of the ECO's configuration passed 28 checks, the frozen
   check once li1, via3 and met4 were off the held list, and failed
   ``electrical`` (``port_buffers: 2 ports meet logic with no buffer or pad
   between: IO_apb_paddr[3], IO_apb_paddr[5]``). It also failed ``lvs``,
   ``levels`` and ``record``, because the partition of that build folder had
   no sign-off run of its own and the record had no row yet. Top setup and
   hold were already release 1.3's (+1.039 ns, +0.027 ns at ff).
m2
   The two ``buf_4`` spares buffer the address bits (29 touched nets).
   ``electrical``, ``frozen``, ``antenna`` and the goals passed, and so did
   every project check but the bus table, which stops on a layout built
   from uncommitted files.
r8
   The closing run rebuilt m2 from a fresh clone, and its changed DEF
   equals m2's by hash. SIGNOFF PASS on the ECO's configuration (31
   checks).

The change
----------

.. list-table::
   :header-rows: 1

   * - spare
     - role
     - pins
   * - ``spare_apb_78_buf_4``
     - port buffer
     - A ``IO_apb_paddr[3]``, X ``eco_irq_test_paddr_3``
   * - ``spare_apb_79_buf_4``
     - port buffer
     - A ``IO_apb_paddr[5]``, X ``eco_irq_test_paddr_5``
   * - ``spare_apb_56_nor2_2``
     - address decode
     - A ``eco_irq_test_paddr_3``, B ``_01797_`` (old decode hit), Y
       ``eco_irq_test_old_miss``
   * - ``spare_apb_48_nand2_2``
     - address decode
     - A ``eco_irq_test_paddr_5``, B ``_01589_`` (paddr[9:6] = 0), Y
       ``eco_irq_test_upper_n``
   * - ``spare_apb_46_nand2_2``
     - address decode
     - A ``eco_irq_test_old_miss``, B ``net2810`` (paddr[11:10] = 0), Y
       ``eco_irq_test_old_miss_n``
   * - ``spare_apb_49_nor2_2``
     - address decode
     - Y ``eco_irq_test_hit``, word 0x00D
   * - ``spare_apb_14_mux2_2``
     - decode hit
     - old hit OR word 0x00D, to the error gate ``_21785_/A2`` and the write
       strobe gate ``_12075_/B``
   * - ``spare_apb_19_mux2_2``
     - write strobe
     - A0 on its tie, A1 ``_01827_`` (write fire), S the word hit
   * - ``spare_apb_15_mux2_2``
     - force load
     - A0 force, A1 ``net257`` (``pwdata[0]``), S the write strobe
   * - ``spare_apb_3_sdfrtp_1``
     - force register
     - CLK ``clknet_leaf_5_IO_apb_clk``, RESET_B ``net4338``, SCE
       ``net6152``, SCD ``net11155``
   * - ``spare_apb_16_mux2_2``
     - interrupt input
     - force OR ``_11735_`` into ``S_irq_reg/D``
   * - ``spare_apb_17_mux2_2``
     - read data
     - force at word 0x00D, else ``net14112``, into ``remap14115/A``

The existing nets were found by simulating the APB block's cones of the
routed netlist exhaustively over the bus inputs and comparing each net with
the functions that the decode needs. No set of the block's strongly driven
nets tells word 0x00D from words 0x005, 0x00E and 0x00F, so two address
bits are taken at their ports. In m1 they were taken there without a
buffer, which the sign-off electrical check fails (``port_buffers``), and
the block's own buffered copies reach 0.85 ns of slew at ss with the new
branch against the 0.75 ns limit. In m2 and r8 the group's two ``buf_4``
spares buffer them.

The clock, reset and scan enable come from the spare table of the start
database (``doc/spares_castlegar_bpe_top.rst`` of release 1.3). The stage
checked the clock before it edited::

   ECO: clock clknet_leaf_5_IO_apb_clk of spare_apb_3_sdfrtp_1: from IO_apb_clk
   through 3 stages, 0 inverting (...), 9.6 um to
   U_cpu_apb_module.U_figure_apb_status_block.S_figure_2buf\[6\]$_DFFE_PP0P_

It stops on ``clknet_leaf_71_IO_core_clk`` (traced to ``IO_core_clk``), on
``clknet_leaf_11_IO_apb_clk`` (39.2 um) and on a leaf behind a clock gate.
The force register joins chain 9 after ``S_rst_1buf``, which grows the chain
from 276 to 277 flops, and the scan link keeps 0.35 ns of hold at ff
without a delay cell.

The equivalence checker proves release 1.3's routed netlist with the list
applied equal to the patched synthesis, register by register, with scan
held off (6,145 registers paired, the force register renamed to
``spare_apb_3_sdfrtp_1``). It fails on the unchanged netlist, on force ORed
into ``O_param_change`` and on a read mux selected by the write strobe.

Routing
-------

The stage clears the dont-touch mark on the twelve spares and the four tie
nets they leave, makes the connections and marks the tie nets again
(MOC-1). It then writes a DEF in which every net but the touched ones is
special wiring with its own shapes, routes the touched nets there on met1
to met3 and splices their wiring into the changed DEF (MOC-2). A net that
only gains pins keeps its wiring: the new pins are routed as a net of their
own to a pin drawn on the nearest met1 to met3 wire of that net, and the
branch is appended to the net. Three antenna faults after the splice
(``IO_apb_paddr[3]``, ``IO_apb_paddr[5]``, ``eco_irq_test_decode_hit``,
met2 side ratio about 450 against 400) were cured by met3 jumpers, with no
diode.

.. list-table::
   :header-rows: 1

   * - kind
     - nets
     - layers before, held layers
   * - new (12)
     - ``eco_irq_test_*``
     - none; met1 to met3 after
   * - cut (8)
     - ``_01797_``, ``_11735_``, ``net14112``, ``net11155``, the tie nets
       ``spare_apb_0_conb_1_hi``, ``spare_apb_0_conb_1_lo``,
       ``spare_apb_40_conb_1_lo``, ``spare_apb_60_conb_1_lo``
     - li1 to met3, and ``net11155`` also via3 and met4
   * - extended (9)
     - ``IO_apb_paddr[3]``, ``IO_apb_paddr[5]``, ``_01589_``, ``_01827_``,
       ``net257``, ``net2810``, ``net4338``, ``net6152``,
       ``clknet_leaf_5_IO_apb_clk``
     - li1 to met3, ``net257`` also via3 and met4, which stay as they were

Every touched net's pins, layers before and after, and shape counts on
the held layers are in ``runs/eco_1_4_touched_nets.tsv``, copied from r8's
``build/eco/reports/touched_nets.tsv`` (written by
``flow/eco/net_changes.py``). Two held layers change, and the
frozen check holds only via4 and met5:

* li1: every new pin lands an mcon via on the cell's li1 pin, which the
  frozen check counts on li1 (21 nets in m1, for example
  ``clknet_leaf_5_IO_apb_clk (L1M1_PR new at 67.85 1469.99)``).
* via3 and met4: ``net11155`` is the link from chain 9's first flop to its
  second. The second flop's scan input leaves it for the force register's
  output, so the net is cut and routed again, and its old 314 um route
  through met4 goes (6 via3 and 9 met4 shapes). Any place for the new flop
  after the chain's first flop cuts this net.

Sign-off's frozen check in r8::

   PASS  frozen       10 of 10 items passed
           note: clock_tree: frozen.except allows 1 changes

and in m1, before li1, via3 and met4 were taken off the held list::

   fail clock_tree: 1 changes: spare_apb_3_sdfrtp_1 (was on spare_apb_0_conb_1.LO,
        is on clkbuf_leaf_5_IO_apb_clk.X)
   fail layer/via3: 1 changes: net11155 (M3M4_PR gone from 103.5 1312.06)
   fail layer/met4: 1 changes: net11155 (M3M4_PR gone from 103.5 1312.06)

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - r8
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 29, the touched nets
     - 29
   * - untouched nets with wiring equal to release 1.3's
     - all
     - 29,654 nets and 2 special nets

The bound on rerouted nets is the touched-net count from the list: 12 new
nets, 8 nets that lose a pin (four by a move, four ties) and 9 that only
gain one.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r7)
     - release 1.4 (r8)
   * - top setup at ss (sign-off)
     - +1.039 ns
     - +1.039 ns
   * - top hold at ss / ff (sign-off)
     - +0.405 / +0.027 ns
     - +0.405 / +0.027 ns
   * - flat setup at ss, func / shift
     - +0.922 / +1.819 ns
     - +0.922 / +1.819 ns
   * - flat hold at ss / ff
     - +0.505 / +0.101 ns
     - +0.505 / +0.101 ns
   * - worst path through a touched net, setup at ss / hold at ff
     - n/a
     - +8.666 / +0.276 ns
   * - force register D, setup at ss / hold at ff (flat)
     - n/a
     - +10.138 / +0.274 ns
   * - ``core_clk`` sinks, insertion at ss, late arrival
     - 5,843, 5.589 ns, 5.869 ns
     - 5,843, 5.589 ns, 5.869 ns
   * - ``apb_clk`` sinks, leaf 5 arrival at ss, skew
     - 276, 1.128 ns, 0.015 ns
     - 277, 1.137 ns, 0.018 ns
   * - power on the workload (sign-off)
     - 78.22 mW
     - 78.22 mW
   * - mutants, all / control logic
     - 26 of 30 / 15 of 20
     - 26 of 30 / 16 of 20
   * - scan chain 9
     - 276 flops
     - 277 flops, shifted without error

The change adds no sink to ``core_clk``, and its latest arrival stays. New
wires that pass beside clock leaves add coupling, which the clock report
lists: ``clknet_leaf_71_IO_core_clk`` +0.73 fF at ss (84.85 fF), and
``apb_clk`` leaves 1, 2 and 7 +1.35 to +2.88 fF. In m1, with the address
bits wired from the ports without buffers, leaf 71 took +2.08 fF.

The top's hold at ff stays at +0.027 ns in sign-off, on the scan link in
``U2_col_depth_merge_block``, against +0.101 ns in the flow's own timing.
The 74 ps is the parasitics alone. Timed in one session with sign-off's
libraries, views and constraints, the link gives +0.0273 ns on sign-off's
SPEF and +0.1014 ns on the flow's. The flow extracts its database with the
router's own extractor and the platform's cut resistances, and sign-off
extracts the DEF again with OpenROAD's extractor and its own. With the
extractors swapped one at a time, the extractor accounts for about 66 ps
(more coupling on the capture branch's clock nets, for example 163.8
against 145.4 fF on ``clknet_13_2__f_IO_core_clk``) and the cut
resistances for about 8 ps. Most of it falls on the capture branch below
``clkbuf_6_4_0_IO_core_clk``, whose ``buf_1`` and ``buf_2`` stages carry
the late derate (0.9496 against 0.8862 ns). A hold figure of the flow near
the margin is therefore no evidence for sign-off, and the change's hold was
judged on sign-off's run. The slow corner differs the other way (setup
+0.830 ns in the flow, +1.039 ns in sign-off), which was not traced.

What was not checked
--------------------

* The default mutant draw of the sign-off command holds no mutant in the
  new logic. The bench was shown to catch fifteen faults patched into the
  force logic by hand. Four further draws (seeds 2 to 5) take nothing
  from it either, and three of them fall below the bar on release 1.3's
  logic (``tb/mutants.rst``).
* The extended nets' branches end on a pin drawn over their own wire, so
  the scratch route reports 24 violations that exist only there, which the
  splice allows by name and count and fails on any other.
* The two port nets now carry a branch of about 125 um to the group's
  buffers, which adds load at ``IO_apb_paddr[3]`` and ``[5]`` in the
  hand-off views.

Picture
-------

.. image:: castlegar_bpe_top_eco_1_4.png

The APB group of the changed top in r8's layout (``make eco-picture``,
49 to 116 um by 1,451 to 1,529 um). The twelve used spares are green and
numbered in the order of the list (1 and 2 the port buffers, 3 to 6 the
decode, 7 the decode hit, 8 the write strobe, 9 the force load, 10 the
force register, 11 the interrupt input, 12 the read data), the group's
other spares are yellow, and the nets that the list names are drawn in
magenta. The five cells whose pins moved lie outside the window, north of
it, and only their wires show.
