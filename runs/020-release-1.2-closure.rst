Release 1.2 layout, second part: the top's setup, item 7 and non-common latency
===============================================================================

Run 33, release 1.2's first top, missed setup on the groups' ``beam_sum``
paths, item 7 on the groups' CLK to CLK_D2 write side, the non-common latency
of ``rst_stage3_core``, and the slew and capacitance limits at nine pins
(`release 1.2 layout <019-gated-channels.rst>`_). Runs 35 to 43 worked on those
on a development build of the working tree at the release thread counts
(group 5, top 10). None of them is a release run. The scratch scripts that
split latencies by gate kind and compared estimates with extraction are not
committed; each figure below names the run it was read on.

Runs
----

- Run 35: the top on run 34's views, stopped in its third setup ECO round;
  the rounds' own estimates of the worst setup slack were -0.153, -0.135 and
  -0.038 ns, on the same ``beam_sum`` paths.
- Run 36: the group with shared ties at the SRAMs, the early output
  registers and the SRAM clock padding (below); stopped at its final stage,
  CLK_D2 at -0.061 ns after CLK at the read-side crossing, slow, against
  -0.05 ns.
- Run 37: run 36 with the CLK_D2 estimate's bias changed, complete with
  views and sign-off (no ``--record``).
- Run 38: the top from synthesis on run 37's views; flow reports only.
- Run 39: run 37 with the scan chains' first registers moved (below);
  stopped at its final stage, CLK_D2 at -0.068 ns, slow.
- Run 40: run 39 with the settings' gates and the ungated registers'
  aim changed and the CLK_D2 bias set again (below), complete with views,
  sign-off (no ``--record``) and ``make power-by-unit``.
- Run 41: the top from synthesis on run 40's views; flow reports only.
- Run 42: run 40 with the early output registers padded against the
  registers behind the phase and window gates at both corners (below),
  complete with views and sign-off (no ``--record``).
- Run 43: the top from synthesis on run 42's views, with views, item 7 and
  sign-off (no ``--record``).
- Run 44: run 42 with the early output registers aimed ahead of the gated
  registers on the estimate and their ports left out of hold repair on
  estimates (below), complete with views, sign-off (no ``--record``) and
  ``make power-by-unit``.
- Run 45: the top from synthesis on run 44's views, with nets still over
  the slew or capacitance limit routed again in the ECO rounds (below);
  views, item 7, sign-off (no ``--record``) and ``make own-checks``.

The group
---------

Shared ties (runs 36 and on). Each constant SRAM pin had its own tie cell.
The floorplan now lets neighbouring constant pins of one kind share one,
up to eight a cell: 194 tie cells go, and the group starts at 56.8% of
release 1.1's core (run 40's floorplan log), where run 32 started at 57.0%
and failed ``make check-areas``.

Early output registers (R39, runs 36 and on). The six popcount registers
behind the ``beam_sum`` ports sat on the padded ungated tree at 1.17 ns
(run 34, routed, slow) and launched the top's tightest path late. They now
hang on a leaf of their own, fed from the ungated tree's root ahead of its
padding. Padded to the earliest other CLK register at the slow corner, they
met setup at the top by +0.104 ns in run 38. In run 40 the earliest CLK
register was a shadow register (below), and the registers came 0.094 ns
before it at the fast corner on the tree stage's estimate; the output
ports' hold repair then put a dlygate4sd3_1 on each ``beam_sum`` output
(0.69 ns at the slow corner), the group's clock-to-``beam_sum[1]`` arrival
rose from 1.911 ns (run 37) to 2.286 ns, and run 41's top missed setup by
0.091 ns on the four-way add. From run 42 they are padded against the
earliest register behind the phase and window gates, at both corners
(+0.080 ns slow, -0.064 ns fast on the tree stage's estimate). No delay
cell goes on the outputs, and the arrival at ``beam_sum[1]`` is 1.970 ns.
Extracted, they come at 1.227 ns (slow), 0.24 ns after the earliest window
register, where the estimate put them 0.08 ns after it: the gated
registers' long leaf wires lose more delay at extraction than the early
leaf's short chain. They are now the group's latest CLK registers, and the
view's latest clock tree path rose by 0.138 ns (1.066 to 1.204 ns at the
lowest slew, runs 40 and 42).

Run 44 therefore aims them 0.15 ns (slow) and 0.12 ns (fast) ahead of the
earliest gated register on the tree stage's estimate (padded: -0.111 and
-0.143 ns), and leaves their ports out of hold repair on the estimates,
which read this leaf early; the final stage judges the ports' hold on the
extracted group against the port margin and stops under it (seen to stop
on run 42's final database with the margin raised to 0.5 ns). Run 44's
final stage: hold at those ports +0.119 ns (fast), the registers' clock at
1.061 ns and the arrival at ``beam_sum[1]`` 1.744 ns (slow, 5% OCV; run 42:
1.287 and 1.970 ns), the view's latest clock tree path back to 1.066 ns.
Setup +0.224 ns, hold +0.080 ns, CLK_D2 at the read-side crossing -0.008 /
-0.002 ns, 212,158 um2 of cells (63.0%), hold buffers 3.69%. Its sign-off
(no ``--record``) passes every check but ``rebuilt`` and ``record``, with
17.001 mW on the workload; ``make power-by-unit`` gives the same units as
run 42's below within 0.01 mW (clock tree 2.987 mW).

The sign-off of run 37 then found hold at +0.048 ns at the fast corner from
``scan_in[0]`` into one of those registers: the chain started there, and
the hold repair had judged the path from a window register whose clock the
placement estimate read 0.12 ns late. No chain now starts on a register
behind the ``beam_sum`` ports (run 39 and on); run 40's group sign-off has
hold at +0.075 ns.

SRAM clock padding (R40, runs 36 and on). The SRAMs' own tree below the
CLK_D2 root is padded until the latest CLK register that writes an SRAM
leads its clock by 0.08 ns on the tree stage's estimate. The write skew,
extracted at the slow corner, fell from 0.386 ns (run 34) to 0.168 ns
(run 37).

CLK_D2 estimate (R42). The offset at the read-side crossing, extracted,
came 0.043 ns (run 37) and 0.077 ns (run 39) earlier than the tree stage's
estimate at the slow corner, and 0.026 and 0.066 ns at the fast; run 36
ended at -0.061 ns. On run 37's and run 39's databases the estimate along
the global routes read within 0.006 ns of the placement estimate, so the
difference comes at extraction. Both halves move: from estimate to
extraction the CLK_D2 launch registers' mean latency fell by 0.146 ns
(run 37) and 0.163 ns (run 39) at the slow corner, the CLK captures' by
0.106 and 0.085 ns. The padding's bias is now 0.055 ns (slow) and
0.045 ns (fast), about the mean. Run 40 estimated +0.029 and +0.026 ns
and extracted -0.020 and -0.011 ns. The spread between runs is not
explained, and a run can still land outside the window.

Settings gates and ungated registers (R41, run 40). Latency by register
class, extracted, slow, clock pins on buf_16 (mean; scratch script):

.. list-table::
   :header-rows: 1

   * - class
     - registers
     - run 37
     - run 40
   * - window (behind 16 window gates)
     - 1,024
     - 1.042
     - 1.031
   * - packer storage (behind 32 phase gates)
     - 496
     - 1.036
     - 1.030
   * - settings, active
     - 208
     - 1.171
     - 1.045
   * - settings, shadow
     - 208
     - 1.173 (latest 1.237)
     - 0.997 (earliest 0.844)
   * - ungated
     - 162
     - 1.150
     - 1.069 (latest 1.089)

In run 37 the settings registers were the group's latest: the active gate
clocks 208 registers through three buffer levels, the shadow gates 13 or
14 through two, and the tree builder's delay buffers stayed ahead of the
shadow gates to meet the active registers. The top's non-common latency
takes each group's earliest and latest CLK register from its view, and run
38 put the four groups' CLK rows at 1.507 to 1.524 ns. In run 40 the
active gate is clocked one level up the tree, every delay buffer of the
tree builder comes out, and the ungated registers are aimed 0.03 ns ahead
of the gated ones on the tree stage's estimate, since extraction put them
0.03 to 0.06 ns later than estimated (runs 37 and 39). The shadow registers
now launch into the active ones early; the hold repair covers them, and
the hold buffers stay at 3.73% of cell area (run 37: 3.73%).

Run 42's group, from its final stage and its sign-off (no ``--record``):
setup +0.122 ns, hold +0.075 ns, 212,190 um2 of cells (63.0%), CLK_D2 at
the read-side crossing -0.016 / -0.007 ns (estimated +0.029 / +0.026 ns),
power 17.009 mW on the workload (run 40: +0.105 ns, +0.075 ns, 17.015 mW).
The sign-off passes every check but ``rebuilt`` (the committed views are
release 1.1.1's) and ``record`` (release 1.1.1's figures)::

  SIGNOFF FAIL cwbf_group (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

Power by unit on run 42, with the sign-off run's activity
(``make power-by-unit``)::

  unit                        cells  internal  switching   leakage     total   share
                                           mW         mW        mW        mW       %
  packers                       935     2.214      0.353    0.0005     2.567    15.1
  windows and taps             4520     1.290      0.766    0.0012     2.057    12.1
  banks                        1463     1.218      0.429    0.0003     1.648     9.7
  SRAM macros                     2     5.789      0.007    0.0004     5.796    34.1
  popcount                      302     0.235      0.129    0.0000     0.364     2.1
  settings                     1090     1.027      0.280    0.0004     1.308     7.7
  phase register and gates      112     0.250      0.024    0.0000     0.273     1.6
  clock tree                    515     1.847      1.147    0.0005     2.995    17.6
  sum of units                 8946    13.871      3.135    0.0034    17.009

The top
-------

Electrical limits (top ECO, runs 38 and on). Run 33's final top had nine
pins over the slew limit and ``fanout8775`` at 606 fF in shift mode, on
nets that the route stage's estimate had put at half their load. The ECO
stage now reads the slew and capacitance violators at both corners with
``test_mode`` and ``scan_en`` free, upsizes each driver one step at a time
(at most four), reports what is left and then sizes for setup. On run 33's
database it took ``fanout8775`` from buf_1 to buf_4, which cleared its
3.95 ns slew and 606 fF.

Reset stages (runs 38 and on). A reset stage's aim is capped at its
common point's arrival plus 1.40 ns, so that its non-common latency stays
under the 1.5 ns limit; run 33 had ``rst_stage3_core`` at 1.528 ns, and
run 38 gave the reset rows 1.263 to 1.485 ns.

Run 41 (on run 40's views) brought the groups' non-common latency under
its limit, 1.354 to 1.387 ns (run 38: 1.507 to 1.524), and missed setup by
0.091 ns on the four-way add from ``u_group0``'s ``beam_sum[1]``: the
group's view gave 2.343 ns from its clock pin to that output, of which
0.69 ns in the hold delay cell above.

Run 43 (on run 42's views), from its final reports (slow corner for setup
and latency, fast for hold, extracted):

- Setup -0.048 ns (TNS -0.057 ns, two endpoints), again on the four-way add
  into ``u_beam_sum.sum[6]`` and ``sum[7]``. The group's view now gives
  2.027 ns from the clock pin to ``beam_sum[1]`` (no delay cell; the
  registers sit at the group's latest clock, above). Hold +0.051 ns
  (CLK_D4, fast).
- After detailed routing the setup stood at -7.708 ns with slews up to
  7.7 ns: a few nets near ``u_group1``'s north edge had been routed around
  ``u_group1``, down the channels beside it and along the die's south edge
  (net ``_14337_``: driver and load 160 um apart, 0.60 pF; its global route
  guides run from x = 741 to 1,447 um at y = 28 um). There was no overflow
  in the global route. The ECO rounds' sizing routed the nets of resized
  drivers again and the detours went; after the third round one net
  (``_25484_``, 2.67 ns against 2.51 ns) was still over the slew limit,
  driven by the largest nand2. The layout picture
  (``top_final_run43.png``) shows the route around ``u_group1``.
- Non-common latency: groups 1.421 to 1.452 ns (CLK), 1.338 to 1.345 ns
  (CLK_D2); top trees 1.374 to 1.453 ns; reset stages 1.292 to 1.471 ns but
  ``rst_stage3_group0`` at **1.518 ns**: its aim was capped at 1.400 ns, but
  it stood 0.118 ns later with the two pads that the tree stage gave it,
  which the ECO's balance did not take out.
- Flat CLK skew 0.478 ns (limit 0.5); hold buffers 0.16% of cell area.

Run 45 (on run 44's views). The ECO stage now also takes the wires off
every net still over the slew or capacitance limit after its sizing, so
that the round routes it again: in the first round three nets went this way
(``_06734_``, ``_14312_``, ``_23291_``), and from the second round no pin was
over. From its final reports and the sign-off command (no ``--record``):

- Setup +0.084 ns (slow; run 43: -0.048), hold +0.036 ns at the fast corner
  on CLK_D4 (the hold round's own estimate had +0.055 ns): **under the
  +0.05 ns target**, though within the sign-off's limit of 0.
- Non-common latency, slow: groups' CLK 1.347 to 1.382 ns, CLK_D2 1.346 to
  1.376 ns, top trees 1.362 to 1.426 ns, reset stages 1.282 to 1.446 ns;
  ``make check-noncommon`` passes.
- Item 7 (``make item7``): worst row 0.325 ns at the slow corner
  (``u_group0`` CLK to CLK_D2 setup) and 0.136 ns at the fast corner (top,
  CLK to CLK_D4 hold).
- Flat CLK skew 0.338 ns. Power 86.79 mW on the workload for the block.
- ``make own-checks``: OWN CHECKS PASS (flat timing setup +0.084 ns; flat
  hold inside the groups at the top's clock arrival +0.137 ns,
  ``u_group1`` SRAM ``A_DIN[23]``, fast).
- Sign-off::

    SIGNOFF FAIL cwbf_top (not signed off): 29 passed; failed: antenna, rebuilt, levels, record; not applicable: frozen

  ``antenna``: ``scan_in[14]`` on Metal4 at ``hold12249/A``, ratio 220.55
  against 200, a hold buffer that the hold round put at the end of a long
  scan input; the router's pass repairs antennas once and the check after
  it still found this net. ``rebuilt``: the committed views are release
  1.1.1's. ``levels``: the group's report says FAIL (its ``rebuilt`` and
  ``record``). ``record``: release 1.1.1's figures.

After run 45 the hold round (``flow/cwbf_top/eco_hold.tcl``) was given a
margin 0.02 ns higher and up to two more antenna repairs after its routing.
Run 46 is run 45 again from its hold round with that change (same build,
10 threads): the first added repair left one net, the second none
(``antenna check after the hold round, pass 2: 0 nets``). The hold round's
estimate put CLK_D4 at +0.070 ns, and the final extraction again at
+0.036 ns (fast), so the margin did not reach the path that binds; setup
stays +0.084 ns. Only the sign-off command's ``antenna`` and ``slack``
checks ran on run 46::

  PASS  antenna      1 of 1 items passed, 32 s
  PASS  slack        42 of 42 items passed, 52 s

Views, item 7, the whole sign-off and the own checks were not run again on
run 46.

What is still open
------------------

- CLK_D4 hold +0.036 ns at the fast corner (runs 45 and 46), under the
  +0.05 ns target: the hold round's estimate reads it 0.034 ns higher than
  the final extraction, and the path that binds has not been read yet.
- Run 46 ran only the sign-off's ``antenna`` and ``slack`` checks.
- The global router's detours around a group (runs 43 and 45): the ECO now
  routes the nets that they leave over the limits again, but the detours
  themselves are not prevented.
- No release run: the committed hand-off views are still release 1.1.1's,
  and the release needs a clean ``make signoff`` of one commit whose group
  and top pass, with the views of that build committed before it.

Layout pictures: ``group_final_run44.png`` and ``top_final_run43.png`` are
the flows' own pictures of their final stages, scaled by ImageMagick's
``convert`` to 320 and 400 pixels wide with 32 colours.
