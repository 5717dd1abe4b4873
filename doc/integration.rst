Integration notes
=================

These notes list what the chip must provide around Pilchuck-CWBF and what it
receives from us. The block is delivered as the top (``cwbf_top``) with the
four hardened groups inside it, so the chip places one macro.

Clocks
------

- ``clk`` is the chip clock pad's 180 MHz clock, the same one that drives the
  modulators. The chip's tree must balance the modulators' clock to this
  block's CLK insertion delay, because the ``mod_bit`` budget of 2.5 ns counts
  from the mean CLK arrival at our input registers (design review R7). The
  measured insertion delay at both corners is given in the hand-off's timing
  report.
- ``hclk`` is the fabric clock, asynchronous to ``clk``.
- ``out_clk`` is CLK_D4 forwarded with the stream. The receiver samples
  ``out_valid``, ``out_i`` and ``out_q`` on its rising edge and drives
  ``out_ready`` from the same edge. Budgets are 10 ns out and 10 ns in against
  the ``out_clk`` pin.

Resets
------

- ``rst_n`` is asserted and released asynchronously and is synchronized
  inside. It must stay low for at least 16 CLK cycles.
- ``hresetn`` is the AHB-Lite bus reset. It may be asserted asynchronously but
  must be released synchronously to ``hclk``, as the bus requires, because the
  slave takes it directly. It must stay low for at least 4 HCLK cycles.
- The two resets are independent. The specification, section Resets, gives
  the effect of each alone.

Test
----

- ``test_mode`` selects shift mode at 25 MHz on every clock, bypasses the
  dividers and the reset synchronizers, and must only change while CLK is low
  and ``rst_n`` is held low for at least its minimum length.
- ``scan_en`` enables shifting. ``scan_in[4g+c]`` and ``scan_out[4g+c]`` are
  group g's chain c, and chains 16 to 19 are the top's own (CLK, CLK_D4 twice,
  HCLK).

Bus
---

The AHB-Lite slave takes only 32-bit word accesses and answers every other
transfer with ERROR. Every register access crosses to CLK, so each has four
or five wait states. The register map is in the interface description.

Physical
--------

- The block's signals use Metal1 to Metal5. Its supply grid and ring use
  TopMetal1 and TopMetal2, and the chip connects to the ring. The IR-drop
  analysis feeds the ring at the points listed in the top's sign-off
  configuration.
- ``mod_bit`` pins are on the south edge, under the group each feeds, for the
  AFE that abuts that edge. The AHB-Lite pins are on the north edge west of
  the centre, the stream pins east of it, and ``clk``, ``rst_n`` and the test
  pins at the north centre.
