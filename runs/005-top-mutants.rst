Top bench against mutation survivors
====================================

The first mutation run on the top passed its bars with seven survivors. Each
one that the ports can show now has a test. Results are caught mutants, of
all and of control logic (bars 26 of 30 and 14 of 20), from
``signoff run signoff/cwbf_top.toml --only mutants`` with the draw named.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - survivors after
   * - default
     - 27/30, 16/20
     - 29/30, 19/20
     - 2
   * - seed 1
     - 25/30, 19/20
     - 25/30, 19/20
     - 6
   * - seed 2
     - 30/30, 19/20
     - 30/30, 20/20
     - none
   * - seed 3
     - 26/30, 18/20
     - 28/30, 18/20
     - 4

Tests added: the ``idle`` case (apply at frame 1) replayed bit-exact after a
``rst_n`` taken while every SRAM word holds traffic, which catches a validity
rule held true; read-back of all 64 channel registers with distinct values;
a CLUTTER write without an apply that must leave the stream bit-exact; an
exact OKAY or ERROR prediction for every ``rst_n`` offset in a bridge access;
and ``test_mode`` behaviour at the ports.

The seed 1 draw stays one below its bar of 26. None of the survivors left
can be shown at the ports, for these reasons:

- SRAM port register load enables stuck open, and ``d2_enable3`` stuck high:
  the extra loads fall on edges where the SRAM sees the old value, so a
  zero-delay simulation cannot differ. Static timing covers them.
- Low CIC2 bits: the error lies below the bits that the half-band input's
  shift by 26 drops, unless an output sits within 8 to 16,384 LSB of a
  truncation boundary, which no case has.
- A FIFO entry without reset: it shows only on ``out_i`` while ``out_valid`` is
  low, which the specification leaves open.
- The ready synchronizer's first stage without reset: it moves an answer only
  inside the window where the interface allows both OKAY and ERROR.
- A stale half-band 2 output that nothing consumes, the clutter state clamp
  that ``mod_bit`` cannot reach, an always-open capture gate on data read only
  while valid, and ``cfg_rdata`` loading every cycle behind serialized
  accesses.
- In the default draw, ``request_cancel`` changes the bridge only for a
  ``rst_n`` shorter than its 16-cycle minimum.

Unchecked: no new model case was written for the CIC2 truncation boundary,
and the specification does not yet state ``out_i`` and ``out_q`` while
``out_valid`` is low.
