Pilchuck-CWBF interface
=======================

The block has three interfaces in normal operation: 64 modulator bit inputs on
CLK, an AHB-Lite slave on HCLK for control and status, and a valid/ready I/Q
stream on the forwarded clock ``out_clk``. Scan and test ports complete the
list. Timing of the datapath is in the specification.

Top ports (``cwbf_top``)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - CLK, 180 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - reset of CLK, CLK_D2 and CLK_D4 domains, active low, asynchronous assert
   * - ``mod_bit``
     - in
     - 64
     - CLK
     - modulator bits, ``mod_bit[16g+k]`` feeds group g channel k
   * - ``hclk``
     - in
     - 1
     -
     - HCLK, 50 MHz
   * - ``hresetn``
     - in
     - 1
     -
     - reset of the HCLK domain, active low, asynchronous assert, released synchronously to HCLK by the system
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - HCLK
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - HCLK
     - AHB-Lite slave outputs, registered
   * - ``out_clk``
     - out
     - 1
     -
     - CLK_D4 forwarded
   * - ``out_valid``, ``out_i[23:0]``, ``out_q[23:0]``
     - out
     -
     - OUT_CLK
     - output stream, registered
   * - ``out_ready``
     - in
     - 1
     - OUT_CLK
     - output stream ready
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the dividers and the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - shift
     - scan chains; outputs read 0 until chains are stitched

Group ports (``cwbf_group``)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - CLK from the group's tap gate
   * - ``clk_d2``
     - in
     - 1
     -
     - CLK_D2 from the group's tap gate
   * - ``rst_n``
     - in
     - 1
     - CLK
     - reset, active low, released synchronously to CLK
   * - ``mod_bit[15:0]``
     - in
     - 16
     - CLK
     - modulator bits of channels 0 to 15
   * - ``cfg_valid``, ``cfg_write``, ``cfg_apply``
     - in
     - 1 each
     - CLK
     - configuration bus control
   * - ``cfg_addr[3:0]``
     - in
     - 4
     - CLK
     - channel within the group
   * - ``cfg_wdata[12:0]``
     - in
     - 13
     - CLK
     - ``{weight[1:0], fine[4:0], coarse[5:0]}``
   * - ``cfg_rdata[12:0]``
     - out
     - 13
     - CLK
     - shadow register read, registered
   * - ``beam_sum[5:0]``
     - out
     - 6
     - CLK
     - weighted popcount, registered, 0 to 48
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4
     - shift
     - chains 0 to 2 on CLK, 3 on CLK_D2

AHB-Lite slave
--------------

Only 32-bit accesses (``hsize`` = 2) to word-aligned addresses in the map
below are valid. Every other NONSEQ or SEQ transfer gets the two-cycle ERROR
response without wait states and has no effect. IDLE and BUSY transfers get a
zero-wait OKAY. The slave ignores bursts and protection. Every valid access crosses to CLK, so its
data phase has wait states (``hreadyout`` low) until the CLK side answers;
``hrdata`` is valid in the last cycle of a read. Accesses are performed in
order, one at a time. A write answered ERROR is either never performed, or
performed before the ``rst_n`` that caused the ERROR and cleared by it.

Register map
------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4357_4246
     - block identifier
   * - 0x004
     - ``APPLY``
     - RW
     - 0
     - bit 0: write 1 to request an apply at the next frame start; reads
       ``apply_pending``. Writing 0 has no effect.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``OVERFLOW`` (sticky, write 1 to clear), bit 1 ``APPLY_PENDING`` (RO)
   * - 0x00C
     - ``DROP_COUNT``
     - RO
     - 0
     - bits 15:0, samples dropped at the output FIFO, saturating at 65,535;
       cleared when ``OVERFLOW`` is cleared
   * - 0x010
     - ``NCO_FREQ``
     - RW
     - 0
     - bits 31:0, shadow of the NCO frequency word F
   * - 0x014
     - ``CLUTTER``
     - RW
     - 0x0000_FF00
     - bits 15:0 shadow of coefficient a (Q0.16), bit 16 shadow of bypass
   * - 0x018
     - ``FRAME``
     - RO
     - 0
     - number of the current frame, floor(n / 1024)
   * - 0x01C
     - ``APPLY_FRAME``
     - RO
     - 0
     - frame k of the last apply
   * - 0x020
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - samples computed since reset, settling samples included
   * - 0x100 + 4c
     - ``CHANNEL[c]``, c = 0 to 63
     - RW
     - 0
     - bits 5:0 coarse, 10:6 fine, 12:11 weight (shadow); channel c is group
       c / 16, channel c mod 16

Unlisted bits read 0 and ignore writes. Writes to RO registers are ignored and
answered OKAY. Reads return the shadow copies, not the active settings. With
the reset weights of 0 the sum, and so every sample, is 0 until the first
apply.

Configuration bus
-----------------

A channel access on the CLK side drives ``cfg_valid`` of one group for one
cycle with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. A write takes effect
at that edge. A read finds the shadow value on ``cfg_rdata`` in the next cycle.
``cfg_apply`` is high in the cycle before a frame start and goes to all four
groups together.

Output stream
-------------

``out_clk`` is CLK_D4, high for 2.78 ns of 22.22 ns. ``out_valid``, ``out_i``,
``out_q`` change only in the 12.22 ns after a rising edge of ``out_clk``, so
they are stable for the 10 ns before the next one, and ``out_ready`` is
sampled at the rising edge. The one exception is reset: ``rst_n`` clears them
three or four CLK cycles after it falls, once ``out_clk`` has stopped, and a
sample offered at the last ``out_clk`` pulse after the fall is transferred
whole if ``out_ready`` is high. A sample is transferred at a rising edge where
``out_valid`` and ``out_ready`` are both high. While ``out_valid`` is high and
the sample has not been transferred, ``out_i`` and ``out_q`` hold. Samples leave
in the order they were computed. ``out_valid`` is low after reset and for the
eight settling samples.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB write to ``CHANNEL[c]`` performed at the edge where ``cfg_apply`` is high
     - the active copy takes the old shadow value, the shadow takes the new value, which becomes active at the next apply
   * - ``APPLY`` write performed at the edge where a pending apply is carried out
     - the apply is carried out and a new request is pending for the next frame
   * - ``NCO_FREQ`` or ``CLUTTER`` write at that edge
     - as for a channel register
   * - ``STATUS`` read in the cycle ``OVERFLOW`` sets
     - the read returns the value before the edge (0); the next read returns 1
   * - ``STATUS`` write 1 to ``OVERFLOW`` in the cycle a drop sets it
     - the set wins, ``OVERFLOW`` stays 1 and ``DROP_COUNT`` restarts at 1
   * - ``FRAME``, ``SAMPLE_COUNT`` read in the cycle they change
     - the value before the edge
   * - FIFO push in the cycle ``out_ready`` pops, FIFO full
     - both take place, no drop
   * - FIFO push with the FIFO empty, or with ``out_ready`` popping its only entry
     - the pushed sample is on the outputs from that ``out_clk`` edge and can be transferred at the next
   * - AHB access starting in the first cycle after ``hresetn`` rises
     - held with wait states until the bridge is idle, then completed OKAY, or
       ERROR if the CLK side is in reset then (as for ``rst_n`` below)
   * - AHB access starting in the first cycle after ``rst_n`` rises
     - ERROR while the HCLK side still sees the CLK side in reset (up to 4 HCLK cycles after ``rst_n`` rises), else OKAY; an access never takes effect in part
   * - AHB access starting 6 or more HCLK cycles after ``rst_n`` rises
     - OKAY
   * - access waiting on the bridge when ``rst_n`` falls
     - ends with ERROR, within 6 HCLK edges of the fall. When the CLK side had already performed it and its acknowledge was crossing, it ends OKAY instead (a read then returns the value from before the reset). A write never survives the reset
   * - access waiting on the bridge when ``hresetn`` falls
     - no response; the access is performed exactly or not at all, within 4 HCLK cycles (80 ns) of the fall of ``hresetn``, however short the reset
