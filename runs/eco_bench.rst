Testbench of release 1.1: the interrupt and STATUS bit 5
=========================================================

Release 1.1 adds ``IO_apb_irq``, STATUS bit 5 (frame completed) and
IRQ_ENABLE at 0x030. The testbench changes for it are ``eco/tb.patch`` and
``eco/design.patch``, which ``make eco-src`` applies to the copy under
``build/eco/src`` with the RTL patch. They were written from the Castlegar-BPE
interface notes (Interrupt, Crossing times) and not from the RTL. The bench
may not look inside the design, so every check below is made at the ports.

What the bench checks
---------------------

A new checker, ``tb/castlegar_bpe_irq_checker.sv``, watches the APB bus and
``IO_apb_irq`` in every run. It keeps IRQ_ENABLE as the bench writes it and
holds the port to these rules at every falling edge of ``apb_clk``:

* The port is never unknown, is 0 while ``IO_apb_rst_n`` is low and is 0
  0.1 ns after the reset is asserted, without a clock edge.
* At every STATUS read, the port equals the OR of the value read AND the
  enables one edge before, because the read data and the interrupt register
  are loaded from the same registers at the same edge.
* The port is 0 one edge after IRQ_ENABLE was 0, and it falls only one edge
  after a write of 1 to STATUS or a write to IRQ_ENABLE.
* Every IRQ_ENABLE read returns the written bits [5:0] and 0 above them.

The directed checks sit in the existing twelve sign-off runs:

.. list-table::
   :header-rows: 1

   * - run
     - checks added
   * - ``apb``
     - IRQ_ENABLE reset value, bits above 5, byte address 0x033, no
       ``IO_apb_pslverr`` at 0x030. STATUS bits 0, 1, 2 and 4, each from its
       own event: with the enable clear the bit is set and the port stays
       low, an enable written while the bit is 1 raises the port at W + 1, a
       write of 1 and a write of 0 to the enable drop it at W + 1. The 128
       STATUS probes run with bit 4 enabled. Collisions at one edge (below).
   * - ``early_rows``
     - bit 5 only enabled through the whole frame. The port must rise once,
       at APB edge 6 to 14 after the edge that takes beat 9,600, and a read
       whose setup phase ends at the 14th edge returns bit 5. Each enable
       alone and masked against the STATUS read, bit 5 cleared by a write of
       1, then an APB reset alone with the port high (the port 0 at once,
       IRQ_ENABLE read in the first APB cycle after it, STATUS 0) and a
       core reset alone, both while frame 2 has begun and FRAMES is 1 in the
       core. Neither release may set bit 5.
   * - ``resets``
     - all enables set before the core reset in mid-frame, IRQ_ENABLE kept
       after it, and the port high from STATUS bit 4 when the first APB
       reset in mid-frame is asserted.
   * - ``reset_sweep``
     - bit 4 enabled before every reset step, IRQ_ENABLE kept after a core
       reset alone and 0 after the others. The checker follows the port
       through all 136 steps.
   * - runs with a case
     - bit 5 is required in STATUS when the case completes a frame, and
       each enable is walked alone and masked at the final STATUS read.

The collisions use dropped beats (bit 4). A write to STATUS or IRQ_ENABLE is
swept over the APB edges after the beat, 40 trials for each kind of write.
Where the port rises at edge R, the transfer set the bit at C = R - 1, so the
order of the write (at W) and the transfer is known in each trial:

.. list-table::
   :header-rows: 1

   * - write
     - expected
     - trials in ``apb``
   * - 1 to STATUS bit 4, W < C
     - bit set, port high
     - 24
   * - 1 to STATUS bit 4, W = C
     - bit set, port high without a low cycle
     - 7
   * - 1 to STATUS bit 4, W > C
     - bit clear, port falls at W + 1
     - 9
   * - IRQ_ENABLE 0x10, W < C or W >= C
     - port rises at C + 1 or W + 1, bit set
     - 24 and 16
   * - IRQ_ENABLE 0, W > C or W <= C
     - port pulses from C + 1 to W + 1, or stays low, and bit set
     - 9 and 31

The run fails unless each order of the write of 1 is seen at least once,
and both sides for each IRQ_ENABLE write. For the IRQ_ENABLE writes the
port cannot tell W = C from the event coming first, so those trials are
counted together.

Two runs outside the sign-off list hold whole frames, and ``make
eco-bench-frames`` runs them after the four frame runs of release 1.0:

* ``frames_irq`` plays ``early_frame``, whose two whole frames follow each
  other. Bit 5 is cleared after each rise, and each rise must come 6 to 14
  APB edges after the last beat of one more frame. It measured 9 and 12.
  FRAMES must read 2 and the port must have risen exactly twice.
* ``frame_loss`` plays frame 1 of ``early_rows`` 18 times and asserts a core
  reset 1 ns plus 0 to 51 core edges (in steps of 3) after the edge that
  takes the last beat. The frame may be lost inside the 520 ns window,
  must set bit 5 after it, and may never set it twice. In seed 14 the
  frames up to 322.4 ns were lost and those from 358.1 ns set bit 5, once
  each. The run takes 283 s.

Faults
------

Each check was seen to fail on a fault patched into a scratch copy of the
patched RTL (not committed), one fault at a time, selected by a plusarg of
that copy. The same copy passes every run with no fault selected. The first
failing checks of each run:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failing check
   * - port driven by the OR itself, not a register
     - ``apb``
     - checker: port fell without a write one edge before, and each
       write step fails at the edge that completes the write
   * - port one edge late
     - ``apb``
     - checker: port 0 with STATUS 10 read and IRQ_ENABLE 10, and each
       write step fails at the edge after the write
   * - bit 2 raises the port with its enable clear
     - ``apb``
     - STATUS bit 2: port rose with the bit's enable clear
   * - write of 1 wins over the transfer at one edge
     - ``apb``
     - write of 1 to STATUS bit 4: port rose 0 times, and the W = C order
       was never seen
   * - a write to IRQ_ENABLE keeps STATUS at the same edge
     - ``apb``
     - IRQ_ENABLE set at one edge with the transfer: port rose 0 times,
       STATUS reads 00
   * - IRQ_ENABLE bit 6 reads 1
     - ``apb``
     - checker: IRQ_ENABLE reads 00000040
   * - 0x030 answers with ``IO_apb_pslverr``
     - ``apb``
     - APB read of 030: pslverr 1
   * - STATUS bit 5 carries bit 4
     - ``apb``, ``early_rows``
     - STATUS after three events reads 33; STATUS at the 14th edge after
       the frame reads 04
   * - IRQ_ENABLE cleared by a core reset
     - ``resets``, ``reset_sweep``
     - IRQ_ENABLE after a core reset in mid-frame reads 0
   * - port cleared only at an APB edge during reset
     - ``resets``
     - checker: port not low as the APB reset is asserted
   * - bit 5 set by a change of the FRAMES copy
     - ``early_rows``
     - STATUS after the release of an APB reset with FRAMES 1 in the core
       reads 20
   * - bit 5 not cleared by a write of 1
     - ``early_rows``
     - write of 1 to STATUS bit 5: port 1 at the edge after the write
   * - bit 5 stays pending after it is sent
     - ``early_rows``, ``frames_irq``
     - the port rises again after bit 5 was cleared; frames_irq: rise 2
       with 1 frame complete
   * - frame event 256 core cycles late
     - ``early_rows``
     - STATUS at the 14th edge after the last beat reads 04, port rose 0
       times in 6 to 14 edges
   * - bit 5 set 40 core cycles after each core reset
     - ``early_rows``
     - port rose before the frame's last beat, STATUS after a core reset
       with FRAMES 1 in the core reads 20
   * - pending bit 5 cleared when any other event arrives
     - ``early_rows``, ``frame_loss``
     - bit 5 missing at the 14th edge; frame_loss: frame lost 524.8 ns
       after the last beat, outside the loss window
   * - pending bit 5 kept after it is sent and across a core reset
     - ``frame_loss``
     - STATUS reads 20 a second time after it was cleared, port rose again
   * - port one edge late, or driven by the OR itself
     - ``errors_tile_row``
     - walk of the enables at the final STATUS read: ``errors, STATUS 13,
       IRQ_ENABLE 01: IO_apb_irq 0 at the edge after the write``
   * - interrupt register without reset, loaded only by a write
     - ``make eco-four-state``
     - FOUR-STATE FAIL, irq x in all 1,670 samples. The release 1.0 bench of
       the check passes on the same fault.

Bench time
----------

The new checks add 24,266 core cycles (1.1%) to the twelve runs, 19,298 of
them in ``apb`` (the source steps and 120 collision trials). ``early_rows``
gains 2,066 cycles for the resets after its frame, and the walk of the
enables adds about 185 cycles to each run with a case. We timed the runs
with ``make eco-bench`` style loops on this machine, alternating the release
1.0 bench and the patched bench on the same patched RTL and build options:

.. list-table::
   :header-rows: 1

   * - pair
     - load (1 min)
     - release 1.0 bench
     - patched bench
   * - 1
     - 0.40, 0.66
     - 31.60 s
     - 38.30 s
   * - 2
     - 0.81, 1.21
     - 38.81 s
     - 38.93 s
   * - alone, earlier
     - 1.70, 1.16
     - 
     - 29.93 s, 30.57 s

The same runs vary by up to 25% from one loop to the next (``early_rows``
15.8 s to 19.8 s with the same bench), which is more than the change, so
the totals above do not measure its cost. Sign-off's own figure for the
patched copy is ``rtl_simulation_s`` 29.8 s (``signoff run
signoff/castlegar_bpe_top_irq.toml --only design,bench --out
build/h_tb/so_bench -j 4``, load 3.9). Both benches come close to the
40 s limit in the slower loops.

The frame runs of ``make eco-bench-frames`` took 28 s (``frames_irq``) and
283 s (``frame_loss``).

Coverage and mutants
--------------------

``signoff run signoff/castlegar_bpe_top_irq.toml --only coverage,mutants
--out build/h_tb/so_mut -j 3`` on the patched copy with this bench:

::

    PASS  coverage     3 of 3 items passed, 470 s
    lines 99.037 % (at least 90), 1440 of 1454 covered
    branches 98.189 % (at least 90), 488 of 497 covered
    PASS  mutants      2 of 2 items passed, 1331 s
    all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
    control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The figures equal release 1.0's. No mutant was drawn in the interrupt,
IRQ_ENABLE or bit 5 logic, and the nine survivors are release 1.0's (see
the mutant list, release 1.1).

Open
----

* STATUS bit 3 (lines past 240) needs 240 lines, so its enable is checked
  only by the walk at the end of the ``errors`` frame run, not in the
  sign-off runs, and no run checks the edge at which its event raises the
  port.
* For a write to IRQ_ENABLE the port cannot tell a write at the transfer's
  edge from one after it, so that collision is covered by the sweep but not
  counted on its own.
* A beat dropped at core edge 4 after the release of a core reset did not
  show in STATUS at the 14th APB edge, and did a few edges later (seen in a
  first version of the ``apb`` steps). The interface notes give the
  14-edge bound for transfers that run one after another and no time for
  the first one after a core reset. The bench now waits 2 us after each
  core reset before an event, and the case is not checked.
* The bit 5 times are checked against the worst case of 14 edges and a
  least of 6, not against the exact edge of each phase.
* The four frame runs of release 1.0 pass with the new hooks (``params``
  30.3 s, ``errors`` 17.2 s, ``early_frame`` 29.9 s, ``disable`` 16.5 s, run
  four at a time). ``errors`` requires STATUS 3B, so its walk covers bit 3.
  We did not run ``make eco-bench-frames`` as one loop, nor gatesim, the
  four-state check on the ECO netlist or the scan runs.
* ``make eco-four-state`` passes on the patched RTL (1,670 samples, no
  unknown control output).
