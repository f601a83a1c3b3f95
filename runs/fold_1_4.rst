Release 1.4 folded into the sources
===================================

Release 1.4 made the interrupt test register IRQ_TEST as a metal-only change
and kept its RTL as a patch on a copy of the sources. Commit ``73b8d91``
applies ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/four_state.patch``
unchanged to ``rtl/apb_slave_block.sv``, the testbench, its interrupt checker
and the four-state bench, so that main holds release 1.4's logic as RTL.
Nothing else changed in that commit.

Synthesis
---------

We synthesized the folded top (``make top-synth``) in the build that holds
r8's results and compared it with release 1.4's patched synthesis
(``build/eco/synth/castlegar_bpe_top.v``, written by ``make eco-synth`` at
``3ef6167``). The two netlists are byte for byte the same::

   f7f4805a1a8b26e59c443e704f4b9e8974268d249ec9347fdbdccb17ba2fe92e  build/castlegar_bpe_top/synth/castlegar_bpe_top.v
   f7f4805a1a8b26e59c443e704f4b9e8974268d249ec9347fdbdccb17ba2fe92e  build/eco/synth/castlegar_bpe_top.v

The equivalence checker then proved them equal, register by register, with
the job of the ECO stage (``tools/eco_equiv.yaml``, both netlists without
their scan outputs, scan held off, SRAMs and partitions compared at their
pins)::

   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register,
   assuming inputs held at constants: IO_scan_en=0, IO_scan_mode=0

Release 1.4's own proof (``make eco-equiv`` in r8) holds the change list
applied to release 1.3's routed netlist equal to the same patched synthesis,
so the folded sources, release 1.4's patched synthesis and its routed top
describe the same logic. The partition's sources were not touched.

Bench
-----

The sign-off runs on the folded sources at 11.904 ns (``signoff run
signoff/castlegar_bpe_top.toml --only design,bench``, commit ``73b8d91``)
pass: 16 of 16 items, the twelve runs together in 34.5 s of simulation,
with the figures of r8 (``bench_cycles`` 71,340, tile 425 cycles,
turnaround 9 cycles).

Not done here
-------------

The folded sources have not been laid out or signed off. Release 1.4 builds
from its own commit (``3ef6167``) with ``make signoff``.
