Top setup at its cause: placement buffers outside the fences
=============================================================

Run 8 ended its whole top sign-off run in SIGNOFF FAIL on setup (-0.591 ns at
the slow corner, 18 endpoints, all CIC1 integrator adds), on slew,
capacitance and fanout, and on one clock pin's slew (`top placed by clock
domain <008-top-closure.rst>`_). Runs 12 and 13 took the top flow from
placement to GDS on run 8's synthesis, scan and grid, at 10 threads, with the
changes below. Trials A and B are placement stages alone, at 7 threads. Run
14 is the clean ``make signoff`` on the result, and run 15 a trial of the
ECO on run 14's routed database.

Diagnosis
---------

Read from run 8's database (``6_final.odb``) and the sign-off command's
setup report:

- The worst path, ``u_cic1.integrator[53]`` to ``u_cic1.integrator[102]``,
  had four repair buffers, three of them on the CLK fence's edges: ``place3383``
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

Setup at the slow corner through run 13's two ECO rounds:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - failing endpoints
   * - routed and extracted
     - -0.352
     - 4
   * - first round's sizing (17 cells resized, 42 pins swapped)
     - +0.039
     - 0
   * - first round routed again (179 nets) and extracted
     - -0.244
     - 10
   * - second round's sizing
     - +0.044
     - 0
   * - final, extracted again
     - -0.009
     - 1

The first round's loss was again an extracted output net: the last CIC1
integrators' outputs drove their comb registers at x 270 to 374 um, 1,100 um
away, and with the chain buffers removed at the route stage each such output
carried 0.32 pF (``u_cic1.integrator[184]``, 1.03 ns from clock to output).
The flow committed after run 13 puts repeaters on every wire over 300 um at
the route stage: on run 13's tree database that added 1,363 buffers on 816
nets (3.3% more cell area; 500 um would add 502) and left the placement
estimate at +0.057 ns.

Without the ECO's ``repair_design`` run 13's final layout broke the slew limit
on 18 pins (up to 3.24 ns against 2.51, on ``u_halfband1`` line registers'
inputs) and the capacitance limit on two (``u_regs.cfg_addr[0]`` 0.64 pF
against 0.60), in the flow's own report on its own extraction. Fast-corner
hold was +0.008 ns (CLK_D4). The top's non-common latency was 1.821 ns (CLK)
and 1.666 ns (CLK_D4) from the centre trunk buffer; the groups' stayed at
1.31 ns (CLK) and 1.48 to 1.500 ns (CLK_D2).

Run 14: a clean make signoff
----------------------------

``make signoff`` ran from a clean checkout of commit 2ce11d4 with an empty
build folder (group flow at 5 threads, top flow at 10) in 98 minutes. The
group came out identical to runs 7 and 8 and passed. The top's placement
and tree stages repeated run 12's figures exactly; its route stage
put 1,363 repeaters on 816 nets. The sign-off command's summary::

    SIGNOFF PASS cwbf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL cwbf_top (not signed off): 27 passed; failed: clocks, electrical; open: slack; not applicable: frozen, rebuilt, faults, record
    fail pending/*: nothing fails under the pending row cwbf_top:electrical:*: remove the row
    fail setup/func/slow_1p08V_125C: -0.10103 ns (at least 0), u_regs.frame_count[0]$_DFF_PN0_/Q to u_regs.apply_frame[29]$_DFF_PN0_/D; 12 of 7052 endpoints miss, by 0.6254 ns in all
    fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row cwbf_top:clocks:slew/*/typ_1p20V_25C: remove the row

Electrical and clocks failed only because their pending rows of run 8 no
longer had anything under them: slew, capacitance and fanout pass in both
modes at every corner, and the largest clock-pin slew that the command
reports is 121.7 ps (limit 150 ps at the typical corner). Those rows are
removed. The sign-off command run again on run 14's build with the pending
list of commit bb552ce (no other change; ``--out
build/signoff/cwbf_top-recheck``) ended in::

    SIGNOFF OPEN cwbf_top (not signed off): 30 passed; open: slack; not applicable: frozen, rebuilt, faults

Setup is the one open miss. Setup at the slow corner through the
stages:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - failing endpoints
   * - route stage's repair, placement estimate
     - +0.057
     - 0
   * - global route
     - -0.563
     - 54
   * - routed and extracted
     - -0.279
     - 20
   * - first ECO round's sizing (14 cells, 39 pin swaps)
     - +0.071
     - 0
   * - first round routed again and extracted
     - -0.169
     - 14
   * - second round's sizing (2 cells, 28 pin swaps)
     - +0.064
     - 0
   * - final, sign-off command
     - -0.101
     - 12

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - run 8
     - run 14
   * - setup, func slow / typ / fast (ns)
     - -0.591 / +1.709 / +2.295
     - -0.101 / +1.930 / +2.262
   * - hold, func slow / typ / fast (ns)
     - +0.205 / +0.108 / +0.050
     - +0.209 / +0.109 / +0.044
   * - hold, shift fast (ns)
     - +0.038
     - +0.028
   * - slew, capacitance, fanout
     - 48, 3 and 4 pins over
     - pass
   * - worst clock-pin slew, typical (ps)
     - 269.8
     - 121.7
   * - top non-common latency CLK / CLK_D4 (ns)
     - 1.84 / 1.84
     - 1.819 / 1.658
   * - group non-common latency CLK / CLK_D2 (ns)
     - 1.31 / 1.48 to 1.504
     - 1.307 to 1.313 / 1.484 to 1.501
   * - standard-cell area (um2), utilization
     - 531,793, 85.8%
     - 550,522, 86.3%
   * - signal wiring (m)
     - 1.82
     - 1.78
   * - IR drop, power
     - 0.91%, 163.2 mW
     - 0.91%, 163.1 mW

DRC (main rules), LVS, routing, antennas, coverage (99.8% and 99.3%),
mutants (28 of 30, 19 of 20), equivalence, gate-level simulation and every
other check of the sign-off command passed.

The project's own checks on run 14: flat timing fails in functional mode at
the slow corner on the same setup paths (-0.101 ns) and passes in the other
three mode and corner pairs; clock skew and insertion delay pass (flat skew
at the slow corner CLK 0.279, CLK_D2 0.117, CLK_D4 0.360, HCLK 0.112 ns);
hold buffers 0.35% of cell area, utilization and TopMetal2 spacing pass; the
scan shift simulation of all twenty chains and the four-state check pass;
both unit benches pass; the views were built and read back (largest
difference 0.027 ns slow, 0.017 typical, 0.011 fast). The item 7 report
(``make item7``, ``build/views/item7.txt``), slow / fast in ns:

.. list-table::
   :header-rows: 1

   * - instance
     - CLK to divided clock
     - divided clock to CLK
   * - top
     - 0.575 (over) / 0.233
     - 0.467 / 0.193
   * - ``u_group0``
     - 0.344 / 0.154
     - 0.281 / 0.116
   * - ``u_group1``
     - 0.348 / 0.172
     - 0.289 / 0.118
   * - ``u_group2``
     - 0.355 / 0.158
     - 0.267 / 0.111
   * - ``u_group3``
     - 0.353 / 0.170
     - 0.285 / 0.117

Every group row now passes: the reset copies clocked at their groups' middle
(R23) took the worst from 0.508 to 0.355 ns. The top's CLK to CLK_D4 row went
over, on the recovery and removal paths from ``rst_stage3_stream`` into
``u_out_stream``: the routed ECO measured the top's CLK registers 0.15 ns
after the CLK_D4 registers, and none of its single swaps of the two pad
cells ahead of the CLK gate brought them nearer, so the reset stages, which
ride on the CLK tree, sit late against the CLK_D4 registers they reset.

Run 15: the ECO without pin swaps
---------------------------------

Each of run 14's ECO rounds claimed positive slack and lost 0.23 to 0.25 ns
once its changed nets were routed and extracted again. A swap of two input
pins moves a load onto a pin that has no node in the extracted wiring, so
the timer saw that load without its wire. Run 15 ran the two ECO rounds of
the committed flow with ``-skip_pin_swap`` on run 14's routed database, at 6
threads:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - failing endpoints
   * - routed and extracted (run 14)
     - -0.279
     - 20
   * - first round's sizing (39 cells)
     - -0.069
     - 16
   * - first round routed again (236 nets) and extracted
     - -0.062
     - 10
   * - second round's sizing (1 cell)
     - -0.062
     - 10
   * - second round routed again (2 nets) and extracted
     - -0.06
     - not counted (the six worst at -0.03 to -0.06)

The sizing now holds through rerouting, but it stops at -0.062 ns: the
register file's 32-bit frame counter (``frame_count + 1``, a ripple carry)
and the CIC1 adds have no larger cells left on their paths. Run 15 was judged
by the flow's own timing on its own extraction; the sign-off command did not
run on it.

Trial C: wrapped arithmetic operators
-------------------------------------

The flow's synthesis can keep each wide adder as a module of its own with a
parallel-prefix architecture (``SYNTH_WRAPPED_OPERATORS = 1``; Han-Carlson by
default), which ABC then cannot fold back into a ripple carry. One trial ran
synthesis to placement with it, at 6 threads: the CIC1 adds left the worst
paths, and CLK at the placement estimate went from -0.372 ns (36 endpoints,
-6.521 ns in all) to -0.338 ns (18 endpoints, -2.923 ns). The worst paths
were then the mixer's multiply behind three ``buf_1`` fanout buffers
(-0.34 ns) and the frame counter's increment (-0.33 ns), which stayed a
ripple carry. The netlist keeps the adder modules as hierarchy, which the
sign-off command's equivalence, scan and structure checks have not been run
on. Not adopted.

Not run
-------

The kit's extra DRC rules on the top and the stricter antenna deck (see the
release note). A whole run of the flow committed after run 14 (the ECO
without pin swaps).
