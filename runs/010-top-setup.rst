Top setup at its cause: placement buffers outside the fences
=============================================================

Run 8 ended its whole top sign-off run in SIGNOFF FAIL on setup (-0.591 ns at
the slow corner, 18 endpoints, all CIC1 integrator adds), on slew,
capacitance and fanout, and on one clock pin's slew (`top placed by clock
domain <008-top-closure.rst>`_). Runs 12 and 13 took the top flow from
placement to GDS on run 8's synthesis, scan and grid, at 10 threads, with the
changes below. Trials A and B are placement stages alone, at 7 threads.

Diagnosis
---------

Read from run 8's database (``6_final.odb``) and the sign-off command's
setup report:

- The worst path, ``u_cic1.integrator[53]`` to ``u_cic1.integrator[102]``,
  had four repair buffers that stood on the CLK fence's edges: ``place3383``
  at x 1153.9 um (the fence runs from 1165.9 to 1714.1 um), ``place3372`` at
  1714.1 um and ``place3362`` at 1715.0 um, while the add's gates lay
  between 1,180 and 1,650 um. The path went from 1,518 um out to 1,714 um,
  back to 1,627 and out again to 1,715 um.
- Those buffers come from global placement itself. Its timing-driven
  iterations run a virtual repair and, by default
  (``-keep_resize_below_overflow`` 1.0), keep the buffers that it inserts.
  A new buffer joins no fence, so the placer pushes it out of the fence its
  net lies in. The placement stage's own repair runs only after the fences
  are taken off.
- The CIC1 combs (312 CLK_D4 registers) lay at the strip's far west end (x
  20 to 300 um for most of them), 1,000 um from the integrators. Trials A
  and B below show that this mattered less than the buffers.
- On a compact placement (trial A) the worst CIC1 add is pure logic: 28
  gates, each net under 0.01 pF, 5.0 ns from clock to data. These adds are
  ripple carries in the synthesized netlist, so they meet the 5.555 ns
  period only with upsizing.

Trials at placement
-------------------

Each trial is the placement stage alone (slow corner, ideal clocks,
estimated wires, after the stage's own repair), from the same grid database.

.. list-table::
   :header-rows: 1

   * - trial
     - CLK WNS / TNS (ns), failing endpoints
     - worst path
   * - run 8
     - -0.527 / -3.494, 14
     - CIC1 add, with buffers on the fence edges
   * - CIC1's CLK_D4 logic fenced west of the CLK fence, placer's buffers kept
     - -16.419 / -1104.7, 248
     - the register file's 32-bit frame counter: buffers of its carries pushed
       700 um out of the fence, to x 552 to 584 um
   * - the same fence on the east side, placer's buffers kept
     - -8.784 / -184.4, 88
     - the same counter
   * - B: CIC1 fence west, placer's buffers dropped
     - -0.496 / -9.335, 38
     - the frame counter
   * - A: no CIC1 fence, placer's buffers dropped
     - -0.372 / -6.521, 36
     - mixer ``sum_held`` to ``msin_low`` and the CIC1 adds, all compact

The fence trials also showed that global placement counts 32,202 um2 of fixed
area in every fence whatever it holds (GPL-0017), so a small fence sized
from its logic alone was over 100% full (GPL-0301). Trial A was taken: the
flow now drops the placer's own buffers (``-keep_resize_below_overflow 0``),
and the CIC1 fence was not kept.

Run 12
------

Trial A's placement at 10 threads (the same figures as at 7), then the
tree, route, ECO and final stages as committed, with two more changes:

- The tree builder left the first buffer of four compact trees driving 16 or
  32 loads (run 8's fanout misses). The tree stage now splits each such net
  along the strip into runs of at most 8 behind a buf_8 each: 10 buffers on
  ``clknet_0_u_halfband2.odd_clk`` (32 loads), ``clknet_0_u_out_stream.entry_clk``
  (32), ``clknet_0_u_clutter.state_clk`` (16) and ``clknet_0_core_clk_regs``
  (16).
- The buffer distance went back to 300 um: at 200 um run 11 spread the
  CLK_D4 registers over 0.565 ns.

The tree stage's repair strung 31 ``buf_1`` cells one after another on a
CIC1 add (-0.342 ns); the route stage's removal of single-load repair
buffers (61 cells) and its repair without buffering brought the placement
estimate to -0.006 ns. Setup at the slow corner, by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - run 8
     - run 12
   * - placement, ideal clocks
     - -0.527
     - -0.372
   * - route stage's repair, placement estimate
     - -0.631
     - -0.006
   * - global route
     - -0.908
     - -0.598
   * - routed and extracted
     - -0.575
     - -0.258
   * - ECO sizing, on that extraction
     - -0.215
     - +0.061
   * - final, extracted again
     - -0.591
     - -0.090 (8 endpoints, -0.309 in all)

Timing the final database with the routed stage's parasitics gave -0.006 ns
on the worst path and with its own -0.090 ns: the nets of the cells that the
ECO resized were routed again, and came out longer (the first five nets of
the worst add grew from 0.011 to 0.012 pF, 0.022 to 0.028 pF and so on,
0.08 ns in all). Fast-corner hold was +0.008 ns (CLK_D4, a scan data pin).
The flow's fanout report flagged one net with 20 loads, 15 of them antenna
diodes that the ECO's antenna repair had put, three to a pin, on a new
500 um net of the ECO's ``repair_design``.

Run 13
------

From run 12's tree database:

- The route stage repairs setup to a 0.3 ns margin on the placement
  estimate, since its extraction reads about 0.25 ns worse: +0.080 ns at
  the estimate, -0.526 ns at global route, -0.352 ns routed and extracted
  (4 endpoints, against 20 in run 12).
- The ECO's ``repair_design`` put a ``buf_1`` (``wire8649``) on a net that it
  could only size on wire-load models, since a new net has no extracted
  wiring (EST-0027). The net routed to 0.273 pF: 1.72 ns of slew, 1.28 ns of
  delay, and -0.456 ns on a CIC1 add after the ECO, whose sizing had reached
  +0.045 ns. The ECO no longer runs ``repair_design``.
- A second ECO round sizes again on the first round's extracted wiring.
