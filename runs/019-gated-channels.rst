Release 1.2 layout: the channel registers on gated clocks
=========================================================

Release 1.1.1's power report on the sign-off command's workload runs gave a
group 36.3 mW, of which 20.5 mW in sequential cells and 8.0 mW in the clock
tree: in each channel the packer, serializer, fine delay and tap register
took every CLK edge. Release 1.2 writes the packer's storage by index
through 32 phase gates a group and loads a 64-bit window once in 32 edges
through one gate a channel (specification, sections Packer, Serializer,
Fine delay and Clocks). Run 32 is the group's flow and sign-off from
synthesis, run 33 the top's flow from synthesis on run 32's views, both on
a development build of the working tree at the release thread counts
(group 5, top 10). Neither is a release run.

Function
--------

The locked group and top benches pass on the new RTL without change
(``make bench-group``: 12 of 12 items; ``make bench-top``: 16 of 16).
``make prove-window`` proves one channel's input register, storage and
window equal to release 1.1.1's packer, serializer and fine delay by
induction, for slots 0 and 7 and for ``FINE_TAPS`` of 20, and
``make prove-window-faults`` shows the proof failing on the 63-bit window
of design review R35 and on the gates decoded one edge late of R38.

The first synthesis had the tap select as ``window[index]``, which Yosys
builds as a shifter taking the index's low bit first. The index falls by
one at every edge, so some 60 multiplexers a channel switched at every
edge: on the placed group, with the workload's toggles from an RTL
simulation (``make power-vcd``, ``make power-by-unit``), windows and taps
took 5.75 mW, 2.99 of it switching in the select. Written as a select that
takes the high bits first, the same function took 3.88 mW there, and
2.04 mW with the sign-off activity on the routed group.

Synthesis gave 6,699 cells against 5,771 for release 1.1.1 (928 more; the
plan's estimate, R37, was 300 to 500). The core keeps release 1.1's
outline, 672.96 x 876.96 um, now a setting rather than derived from a
utilization: 57.1% at the floorplan, 59.3% placed and 63.1% routed
(release 1.1.1: 60.2%).

The group's clock tree
----------------------

The tree builder treats a clock gate as a macro: it puts the 65 gates on
one tree and the 162 ungated CLK registers on another (``clk_regs``), and
balances them with delay buffers against its own estimate of the trees it
builds below the gates. Built as in release 1.1.1, the group's CLK
latency (placement estimate, clock pins driven by the top's buf_16) rose
from 1.120 ns to 1.237 ns, which at the top's tap would have taken the
non-common latency over its 1.5 ns. What we changed, each judged on the
tree stage of the same placed group (with a scratch script that splits the
latency by gate kind, not committed):

- Root buffers 200 um apart and gate clusters of eight within 200 um: the
  gates' own pins came 0.06 ns earlier.
- Below each gate the tree builder puts a root buffer and leaves of four
  sinks or fewer, so a window gate's root buffer drove 16 leaves
  (0.30 pF, 0.20 ns). The flow builds the leaves again, four sinks a leaf
  behind a phase gate and eight behind a window gate, placed at their
  sinks' centre: window registers from 1.229 to 1.139 ns. Taking the root
  buffer out as well, so that the gate drives its leaves, made them 1.3 ns
  later: the kit's only gate with a test enable is a size 1.
- The delay buffers that the tree builder put ahead of the new gates and of
  ``clk_regs`` are taken out, and ``clk_regs`` is padded at its root until
  the ungated registers' mean meets that of the registers behind the
  phase and window gates. The delay buffers ahead of the settings' gates
  stay: without them the shadow registers came 0.19 ns before the active
  ones and hold repair added 30% more cells.

Run 32's tree stage:

::

    delay buffers of the tree builder taken out: 12
    leaves behind the phase and window gates: 256
    ungated CLK registers after the gated ones, padded, slow: -0.010 ns
    ungated CLK registers after the gated ones, padded, fast: -0.051 ns
    CLK_D2 after CLK at the read-side crossing, slow, estimated: -0.012 ns, window -0.080 to 0.020 ns
    CLK_D2 after CLK at the read-side crossing, fast, estimated: 0.006 ns, window -0.040 to 0.060 ns

The group's view now gives a CLK clock tree path of 1.118 to 1.170 ns over
the clock pin's slew from 0.01 to 0.1 ns (release 1.1.1: 1.134 to 1.186).

CLK_D2's padding now meets the window registers at the read-side crossing.
Placement estimates put that offset 0.016 ns (slow) and 0.014 ns (fast)
above the extracted one in run 32, where run 23's group had 0.055 and
0.048; the flow's bias was set to -0.03 and +0.01 before run 32, and the
extracted offsets landed inside the window:

::

    CLK_D2 after CLK at the read-side crossing, slow, clock pins on sg13g2_buf_16: -0.040 ns
    CLK_D2 after CLK at the read-side crossing, fast, clock pins on sg13g2_buf_16: -0.016 ns

Two faults of a first run 32
----------------------------

The first routed group of run 32 failed the sign-off command's netlist
checks: each rebuilt leaf buffer had the same name as its output net, which
the written Verilog cannot hold (``Cannot add cell ... because a signal
with the same name was already created``), and the parasitics check missed
those 256 nets. The nets now take a ``_clk`` suffix. The same run had three
SRAM read data pins of bank 0 over the SRAM's 64 fF limit after extraction
(80.38 fF at the slow corner on ``A_DOUT[2]``). The placement stage now
puts a buf_4 at each read data pin before repair; ``insert_buffer``
crashed on a macro's output, so the flow connects them itself. Run 32 as
recorded here is the second run, with both fixes.

Antennas
--------

Both flows now lower every cumulative antenna limit by 1% for their
post-route check and repair and restore the limits after it
(``flow/antenna_limits.tcl``), as release 1.1.1's record found necessary.
Run 32's group: ``antenna round 1: 13 nets``, ``antenna round 2: 0 nets``.

The group's sign-off (run 32, no ``--record``)
-----------------------------------------------

Every check passes but two: ``rebuilt``, since the committed views were
release 1.1.1's when it ran, and ``record``, whose recorded figures are
release 1.1.1's (``power_mw: 17.081, recorded as 36.303``). The release
run's ``--record`` writes the new row.

::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.136316 hold_slack_ns=0.133248 power_mw=17.08072985151537
    clock_power_mw=3.285 sequential_power_mw=5.416 macro_power_mw=5.797 combinational_power_mw=2.583

Power by unit, with the sign-off run's activity (``make power-by-unit``,
the sum held to the sign-off figure within 0.5%):

::

    unit                        cells  internal  switching   leakage     total   share
    packers                       975     2.221      0.363    0.0005     2.584    15.1
    windows and taps             4522     1.286      0.750    0.0012     2.037    11.9
    banks                        1632     1.195      0.416    0.0003     1.611     9.4
    SRAM macros                     2     5.789      0.008    0.0004     5.797    33.9
    popcount                      307     0.245      0.132    0.0000     0.378     2.2
    settings                     1060     1.028      0.279    0.0004     1.307     7.7
    phase register and gates      110     0.249      0.030    0.0000     0.279     1.6
    clock tree                    510     1.913      1.173    0.0005     3.087    18.1
    sum of units                 9122    13.927      3.150    0.0034    17.081
    sign-off power_mw                                                   17.081  -0.00%

The same script on release 1.1.1's group (run 31's sign-off activity) gives
36.303 mW, equal to that run's figure. The banks' holding registers were
not gated: the banks take 1.6 mW in all, so loading them one edge in four
could save a fraction of a milliwatt at most, and we left them.

The top on run 32's views (run 33)
----------------------------------

The top's RTL is unchanged, but its synthesis reads the group's timing
view, so its flow ran again from synthesis (10 threads, 1 h 26 min in two
parts, the second from the first ECO round after the fault below). Its
tree stage balanced the top's trees to the new group latency: the groups'
non-common latency fell from 1.413 to 1.436 ns in release 1.1.1's tree
stage to 1.377 to 1.402 ns.

The first setup ECO round stopped in legalization: its clock balance had
swapped a pad for a buf_16 in place, over its neighbour (``clk_pad19455
(sg13g2_buf_16) overlaps clk_pad09452``), and the tree's cells are FIRM.
An ECO round now frees every pad that overlaps another cell for
legalization, routes its nets again and sets it FIRM after; in run 33 that
was three pads.

Run 33's final top does not close. From its flow reports (slow corner,
extracted):

::

    CLK      slow     -0.185     -0.378      3      0.31      0.000      0
    CLK_D4   slow      0.461      0.000      0     0.296      0.000      0
    CLK      fast      2.196      0.000      0     0.088      0.000      0
    non-common latency, slow: 21 rows, worst mean 1.528 ns (rst_stage3_core), limit 1.5 ns
    u_group0 CLK    from clk_tap_u_group09410: mean 1.401, latest 1.541

- **Setup, -0.185 ns at three ``u_beam_sum.sum`` registers.** The group's
  clock-to-``beam_sum`` delay in its slow view rose from 1.57 to 2.14 ns.
  The cause is the group's hold repair: at the margin of 0.15 ns it put a
  ``sg13g2_dlygate4sd3_1`` (0.66 ns at the slow corner) between each
  popcount register and its output buffer, where release 1.1.1's margin of
  0.13 ns put none. The group flow now holds the output ports' nets while
  it repairs to its margin and then repairs them alone to 0.05 ns
  (``repair_hold_margins``). Run 34 is the group with that change; the top
  has not been built on it.
- **Non-common latency, 1.528 ns at ``rst_stage3_core``**, against 1.308 ns
  in release 1.1.1. The reset stage is set at the middle of its registers'
  range, and the CLK_D4 registers below the stream gate now reach
  1.623 ns. The cause in the top's tree balance is not found yet.
- **Item 7, the groups' CLK to CLK_D2 setup rows at the slow corner:**
  0.539, 0.539, 0.501 and 0.519 ns against 0.45 (``make item7``, 4 rows
  over 0.5). CLK_D2 is centred on the read-side crossing, whose captures
  are now the windows behind their gates (slow, 2.04 to 2.10 ns at the top),
  while the write side launches from the banks' port registers on the
  ungated tree, padded to the gated registers' mean (2.15 to 2.36 ns). In
  release 1.1.1 both sides were on one tree. The CLK_D2 padding has to
  weigh both crossings, or the banks' port registers must come earlier.

The top's sign-off on run 33 (no ``--record``) ends in ``SIGNOFF FAIL``
with 28 checks passed. Failed: ``slack`` (the three paths above),
``electrical`` (nine pins over the slew limit at the slow corner, worst
``_76946_/B1`` at 3.948 ns against 2.507, and ``fanout8775/X`` at 606 fF
against 300 in shift mode; not yet looked into), ``rebuilt`` (release
1.1.1's committed views), ``levels`` (the group's report is a FAIL for its
``rebuilt`` and ``record``) and ``record``. Its figures: power 86.93 mW on
the workload (release 1.1.1: 163.85), hold +0.0545 ns, static IR drop
0.43%, clock skew 0.364 ns, coverage 99.8% of lines and 99.3% of branches,
mutants passing.

The stricter antenna deck finds no marker in 31 rule checks on run 33's
top GDS, which had no ECO (``make check-antenna-strict``):

::

    ANTENNA STRICT PASS: cwbf_top, no marker in 31 rule checks

The kit's extra DRC rules, in their own configuration and folder
(``signoff run signoff/cwbf_top_extra_rules.toml --only drc``), find no
marker on run 33's top GDS: ``ran 862 KLayout rules``, 0 violations,
2,986 s, the group a black box passed by its own sign-off.

The project's own checks on run 33 (``make own-checks``) end in ``OWN
CHECKS FAIL: check-flat-timing check-item7 check-noncommon check-areas``.
``check-areas`` fails on the group's utilization at the start, 57.0% of
release 1.1's outline against the 56% within one point that sized it;
release 1.2 keeps the outline, so the check stands as a miss. Flat timing fails
at the slow corner in functional mode on the same ``beam_sum`` paths, and
passes at the fast corner and in shift mode. Flat hold inside the groups
at the top's clock arrival is +0.114 ns at the fast corner (``u_group2``
SRAM ``A_DIN[2]``; release 1.1.1: +0.034). The group views read back
within 0.025 ns at the slow corner and 0.011 ns at the fast one.

Run 34: the group with the split hold repair
--------------------------------------------

The same flow as run 32 with ``repair_hold_margins``, into a build folder
of its own (5 threads). Its flow reports:

::

    hold repair: 46 output nets held for the margin of 0.15 ns, then 0.05 ns
    timing CLK slow: WNS 0.074 ns, TNS 0.000 ns, 6446 endpoints
    timing CLK hold fast: WNS 0.130 ns, TNS 0.000 ns, 6446 endpoints
    CLK_D2 after CLK at the read-side crossing, slow, clock pins on sg13g2_buf_16: -0.040 ns
    hold buffers: 439 cells, 7169 um2, 3.37% of 213000 um2 of standard cells

Its slow view gives 1.587 ns from the clock pin to ``beam_sum[0]`` at the
lightest load (run 32: 2.140, release 1.1.1: 1.570) and 1.645 ns to
``cfg_rdata[3]`` (1.763 in release 1.1.1), and a CLK clock tree path of
1.119 to 1.171 ns. The sign-off command was not run on run 34, and no top
was built on its views.

What is still open
------------------

- A top on run 34's views, to show the ``beam_sum`` paths closed.
- The groups' item 7 rows from CLK to CLK_D2 (0.50 to 0.54 ns at the slow
  corner) and the top's ``rst_stage3_core`` non-common latency (1.528 ns).
  Two ways to the first that we have not tried: delay the SRAMs' own
  CLK_D2 tree apart from the read registers, or pad the ungated CLK tree,
  which holds the banks' port registers, to the windows rather than to all
  gated registers.
- ``make check-areas``: the group starts at 57.0% of its core, against 56%
  within one point.
- The top's slew and capacitance misses of run 33.
- The release run, ``--release`` at both levels, the stricter antenna deck
  and the kit's extra DRC rules on the release run's top GDS (both found no
  marker on run 33's), and the views, item 7 report and integration notes
  of release 1.2.
- The plan's placement of ``S_c`` by its bank's holding register and of
  the window by its tap register was left to the placer, and was not
  measured.

The layout picture of run 32's group (``group_final_run32.png``) is the
flow's own picture of its final stage, scaled to 320 pixels wide with 32
colours by ImageMagick's ``convert``.

.. image:: group_final_run32.png
