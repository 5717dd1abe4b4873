Top bench against the seed 1 mutation draw
==========================================

The seed 1 draw of the top's mutants caught 24 of 30 on the committed bench,
below its bar. We answered the survivors that the ports can show, and ran it
again together with the default draw.
Results are caught mutants, of all and of control logic (bars 26 of 30 and
14 of 20).

.. code-block:: text

   signoff run signoff/cwbf_top.toml --only lock,design,mutants --seed 1 -j 4 --out build/mut-seed1

   FAIL  mutants      1 of 2 items passed, 382 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The RTL of that run counted ``SAMPLE_COUNT`` on CLK_D4 with the sample pulse
as its enable. While we worked, commit 83de9b6 put the counter behind a CLK_D4
clock gate. The enable multiplexer of survivor 12 is gone with it, and the draw
took a stuck bit of ``cfg_wdata`` in its place, which the unchanged
``coarse63`` run catches. Every run after that commit used the new RTL. Every
``SAMPLE_COUNT`` read of the bench passed on both versions. Note that the bench
checks it only within the window in which the specification places a sample's
arrival, so a counter one CLK_D4 edge late would pass here. The register
file's own bench checks it at every edge.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - module
     - change
     - answer
   * - 10
     - ``cwbf_cic2``
     - Q path, bit 3 of the first comb output forced to 0 at the second comb
     - none, see below
   * - 12
     - ``cwbf_regs``
     - bit 8 of the sample counter's next value stuck at 0
     - ``SAMPLE_COUNT`` and ``FRAME`` read across frame 256 in the ``ahb`` run
   * - 13
     - ``cwbf_out_stream``
     - FIFO entry 3 (``entry_i``) without reset
     - none, see below
   * - 14
     - ``cwbf_clkgen``
     - first stage of ``u_ready_sync`` without reset
     - both resets released together, OKAY required
   * - 26
     - ``cwbf_halfband`` (``u_halfband2``)
     - ``out_q`` without reset
     - none, see below
   * - 29
     - ``cwbf_cic2``
     - I path, bit 13 of the third comb's delay register inverted
     - none, see below
   * - 106 (control)
     - ``cwbf_clkgen``
     - ``d2_enable3`` held at 1
     - none, see below

Mutant 14 lets the synchronizer's first stage keep sampling the CLK side's
reset state while ``hresetn`` is low. When both resets are released together
just after an HCLK edge, the HCLK side then sees the CLK side in reset for one
cycle, and the access in the first cycle after the release ends with ERROR.
The specification says that ``hresetn`` sets the HCLK side's copy to "out of
reset" and that it shows the true state two HCLK edges later. CLK edge 0 comes
before the first HCLK edge after the release, so that access must complete
OKAY. Both ``hrst_first`` and ``resets_both`` now require it, and the bench
fails if CLK edge 0 does not come first (seen at ``+period_ns=9.0``).

Mutant 12 needs 256 samples, so the ``ahb`` run now continues to frame 257. It
requests an apply for frame 256 and reads ``FRAME`` and ``SAMPLE_COUNT`` across
that frame start and after sample 256. With mutant 12 it fails with
``SAMPLE_COUNT reads 0 between edges 262271 and 262297``.

The ``backpressure`` run also ends with ``rst_n`` taken while the FIFO is full
and stalled. The outputs must clear, and the stream must start again at sample
9 with samples of 0, since every weight is 0 after the reset. This catches no
mutant of this draw. Its checks failed on mutants 1 and 19 (samples not 0) and
24 (FIFO not full before the reset) of the seed 1 draw.

The survivors left, for these reasons:

- Mutants 10 and 29 move the CIC2 output by at most 16 and 16,384 LSB, far
  below the 2^26 that ``h`` drops. They show only when the output lies just
  above a multiple of 2^26 in a sample where the faulty bit changes. A mixer
  output that is constant, or repeats every 256 CLK cycles, makes the CIC2
  output constant and can put it exactly on such a multiple (the fullscale case
  does). The same inputs hold the low bits of every comb stage constant, so the
  error cancels in the next comb. A scratch model of the two CICs (not kept) showed this, and so
  did two bench trials that left both mutants alive, a sum of 191 at F = 0 and
  the LO at 703 kHz (output 0). A case that reaches the window needs a stimulus
  searched with the reference model, and none was written.
- Mutant 13 keeps a sample in FIFO entry 3 through ``rst_n``. Pops move it
  down, but a push always takes the lowest free entry, so it is never marked
  valid. It reaches ``out_i`` only while ``out_valid`` is low (seen in a trial
  run as -15,163, three samples after a reset from a full FIFO). The interface
  description does not give ``out_i`` and ``out_q`` while ``out_valid`` is low
  outside reset. If it states that they read 0 there, which the RTL already
  does, one check in the stream monitor will catch this mutant.
- Mutant 26: half-band 2 loads ``out_q`` at the edge where ``out_valid`` rises,
  and the clutter filter reads it two cycles later, so a value kept through
  ``rst_n`` is overwritten before any use.
- Mutant 106: Yosys folds the synchronous clear into an AND, so the mutant
  holds ``d2_enable3`` high in every cycle and group 3's CLK_D2 follows CLK.
  Each extra SRAM clock repeats the operation of the edge before with the same
  address and data, and the read register reloads the same word, so a
  zero-delay simulation cannot differ. Only timing could show it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - survivors after
   * - seed 1
     - 24/30, 19/20
     - 26/30, 19/20
     - 10, 12 (now entry 3), 26, 29, 106
   * - default
     - not run
     - 28/30, 20/20
     - ``request_cancel`` term, ``test_mode`` in the stream reset bypass

Every count comes from the design's own bench alone as well (86.7% and 95% for
seed 1, 93.3% and 100% for the default draw). The "before" figure for seed 1
was taken on the RTL with the enable-based counter. The default draw ran with
``--only lock,design,bench,mutants``, and all twelve bench runs passed in 6.2 s
of simulation. The changed runs now take 2.6 s (``ahb``, 1.46 ms simulated),
0.64 s (``backpressure``) and 0.36 s (``resets_both``).

Not run: coverage, gate simulation (at the 200 us/s of the last gate run the
longer ``ahb`` run takes about 7 s there), the seed 2 and 3 draws, and a seed 1
"before" run on the gated counter.
