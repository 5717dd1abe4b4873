Release 1.1.1: the antenna ECO on release 1.1's top
===================================================

Release 1.1's top had one net over the stricter antenna deck's cumulative
ratio. Release 1.1.1 fixes it by an ECO on release 1.1's routed top: its RTL
and the flow's stage scripts are unchanged, make rebuilds release 1.1's final top
database, and ``eco/antenna.tcl`` changes only wires on it. Run 30 is the
ECO and its sign-off on run 29's databases, in a build folder that holds
copies of them. Run 31, the release run, is one ``make signoff`` of the
release commit from a clean checkout with an empty build folder.

The net
-------

``net7198`` runs from ``wire7202/X`` (sg13g2_buf_8) to ``wire9732/A``
(sg13g2_buf_2), both repeaters of the route stage. Its route on release
1.1's database, read from the wire:

- at the driver, a via stack to Metal4 and 18 um up on Metal4;
- 196 um east on Metal3 (y = 1242.36 um);
- at the gate, 16 um down on Metal2 to the pin.

While Metal3 is etched, the Metal3 run reaches the gate through the Metal2
riser and no diffusion, since the driver joins it only through Metal4. The
stricter deck read 200.39 against 200 (10 markers, Ant.b Metal3 to
TopMetal2). OpenROAD's check reads the same net lower:

::

    Pin:   wire9732/A (sg13g2_buf_2)
      Layer: Metal3
        Partial area ratio:  184.45
        Cumulative area ratio:  199.71
        Required ratio:  200.00 (Cumulative area)

Where check_antennas and the deck disagree
------------------------------------------

We ran the stricter deck on run 29's checked GDS with the Ant.b limit set to
180 in a scratch copy (not committed), and check_antennas on run 29's
database with every cumulative limit lowered to 180:

- check_antennas finds 11 gates on 11 nets at 180 or more, from 180.12
  (``net11963``) to 199.71 (``net7198``), the next below ``net7198`` being
  the clock leaf ``clknet_leaf_60_core_clk_regs`` at 197.60;
- the deck finds the same 11 gates and two more, ``fanout9015/A``
  (check_antennas 179.83) and ``hold9564/A`` (``scan_in[15]``, just under
  180).

So the deck reads 0.34% above check_antennas on ``net7198`` and at least
0.09% above it on ``fanout9015/A``, and no net but ``net7198`` reaches 200
on either. The ECO takes every gate at 99% of a cumulative limit or more
(198), about three times the larger difference; on release 1.1's database
that is ``net7198`` alone.

Why the flow's repair missed it, and what the next layout should take
---------------------------------------------------------------------

The top flow repairs antennas twice: ``repair_antennas -ratio_margin 10``
after global routing (route.tcl), which found 8 nets in run 29 but not
this one, and in ``route_and_fill`` after each detailed route, only when
check_antennas finds a net over the limit itself. We tried, on run 29's
final database and without landing a layout from it:

- ``repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10``, and
  again at margins 50 and 90, run whatever the check finds: ``Found 0
  antenna violations`` each time. On routed wires the margin does not act
  (OpenROAD 26Q2), so running the repair unconditionally would not have
  caught the net.
- ``repair_antennas -jumper_only`` with the cumulative limits lowered to
  180, after the 11 nets' wires were destroyed and the nets routed again by
  incremental global routing: ``repair_antennas should perform only one
  iteration when the routing source is detailed routing`` and ``Found 7
  antenna violations``; it added no jumper and left those nets without
  guides. Jumpers need a global route as the routing source.
- ``repair_antennas sg13g2_antennanp -ratio_margin 0`` with every cumulative
  limit lowered by 1%: ``Found 1 antenna violations`` (``net7198``); its
  diode then failed legalization, since the fill was already placed
  (DPL-0037, DPL-0036).

The change for the next full layout is therefore in ``route_and_fill``:
after each detailed route, lower the cumulative limits by 1% for
check_antennas and repair_antennas, before the fill, and restore them. This
release does not change the frozen flow.

The ECO
-------

``eco/antenna.tcl`` reads the top's final database, lowers the cumulative
limits by 1% for one check_antennas run and restores them, and takes every
gate reported. For each it moves the gate's riser from the layer below the
violating one to the layer above, which runs the same way (Metal2 to
Metal4), by replacing the net's guides; the net loses its wires and
``detailed_route`` routes it again. A metal change was possible, so no
diode was added. The script stops on a routing violation, on a gate still
within 1% or on any net over a limit.

Run 30 (``make eco`` on copies of run 29's databases, 6 threads, 13 min
with extraction, reports and GDS):

::

    antenna: 1 gates within 1% of a cumulative limit
      net7198 wire9732/A Metal3 199.71
    jumper net7198: riser of wire9732/A on Metal2 moves to Metal4 over 1634400 1224000 1641600 1245600
    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 107.
    [INFO DRT-0199]   Number of violations = 107.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:30:02, elapsed time = 00:06:27
    [INFO ANT-0002] Found 0 net violations.

After it, ``net7198`` reads:

::

    Layer: Metal2   Cumulative area ratio:    4.23   Required ratio:  200.00
    Layer: Metal3   Cumulative area ratio:    4.91   Required ratio:  200.00
    Layer: Metal4   Cumulative area ratio:   34.61   Required ratio: 56544.00

The router's first pass over the loaded layout reports 111 violations, and
in clearing them it reworks the pin access of 18 other nets, 17 of them
clock tree nets (``clknet_0_hclk``, ``clknet_0_core_clk_d4`` and others),
on Metal1 to Metal4; the pin connections that we read moved by a few
tenths of a micron. The ECO was run a
second time on the same database (with the committed script): the same 19
nets, and a GDS equal by ``strmcmp``.

Rerouted nets (``eco/rerouted_nets.py``, and the sign-off command's
``frozen`` figure ``nets_rerouted=19``): ``net7198``,
``clkbuf_split_129459``, ``clkbuf_split_119458``, ``clkbuf_split_89455``,
``clkbuf_split_49451``, ``clkbuf_split_29449``,
``delaynet_0_TREE_u_clkgen.u_cic2_d4_gate.u_gate``,
``clknet_0_u_cdc_bridge.u_wdata_gate.gated_clk``, ``clknet_0_hclk``,
``clknet_0_cic2_clk_d4_regs``, ``clknet_0_cic2_clk_d4``,
``clknet_0_u_halfband1.even_clk``, ``clknet_5_1__leaf_u_halfband1.odd_clk``,
``clknet_0_u_halfband2.odd_clk``, ``clknet_0_u_regs.apply_clk``,
``clknet_0_u_regs.bus_clk``, ``clknet_0_core_clk_d4``,
``clknet_0_u_out_stream.entry_clk``, ``u_halfband2.even_line\[82\]``.

The ECO's sign-off
------------------

``signoff/cwbf_top_eco.toml`` (name ``cwbf_top-eco``) includes the top's
locked limits and the checks that both top configurations share
(``signoff/cwbf_top_common.toml``). Its ``[frozen]`` table keeps, against
release 1.1's final database, the ports, netlist, logic, clock tree,
placement, base layers, pins, pin order and outline, and the wiring of
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2; nothing is
excepted. Its own targets are the stricter antenna deck with no marker on
its GDS and the frozen figures. It also carries the hand-off views'
``[[rebuilt]]`` entries, since the views are written from this layout, and
a fault case for top mutant 31.

Run 30's sign-off of the ECO (no ``--record``): every check but ``record``
passes, ``record`` failing for want of a row (``runs/signoff.csv has no row
for cwbf_top-eco``). ``frozen`` had 9 items then; with the upper layers
added to the table it passed 15 of 15 in a run of its own and in run 31:

::

    PASS  frozen       9 of 9 items passed
    PASS  faults       1 of 1 items passed
    PASS  rebuilt      19 of 19 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19
    setup_slack_ns=0.11341 hold_slack_ns=0.057982 power_mw=163.85

Mutant 31
---------

Top mutant 31 of the sign-off draw (``rtl/cwbf_clkgen.sv:186``,
``rst_stage3_group1`` without its asynchronous reset) passed every bench.
The sign-off command's benches may not reach inside the design, and in RTL
the top's scan outputs are tied, so the check went into the clock
generator's unit bench (``make bench-clkgen``). It reads every reset output
0.02 ns after each fall of ``rst_n``, with CLK high, low, stopped and in
``test_mode``, before any CLK edge. The bench as it stood passed on mutant
31; it now fails on it, and on each other reset stage copy and both
synchronizers with their asynchronous reset removed (``make
bench-clkgen-faults``, 14 cases, all caught). The ECO's sign-off
configuration plants mutant 31 as a ``[[fault]]``
(``tests/cases/faults/clkgen_group1_reset.patch``), which ``make
bench-clkgen`` must fail. The sign-off command's mutants check still counts
mutant 31 as a survivor, since it runs only the design's benches.

The stream reset is the exception that the bench allows: in functional
mode ``stream_rst_n`` asserts three or four CLK edges after ``rst_n``
falls, as the specification's Resets section gives it. Not covered by the
bench: the HCLK side's reset (``hclk`` is tied low there), and CLK stopped
high.

The hand-off SDC's CLK_D4 outputs
---------------------------------

Release 1.1's hand-off SDC timed ``scan_out[17]`` and ``scan_out[18]``
(CLK_D4, functional mode) 0.0117 ns (slow), 0.0036 ns (typical) and
0.0059 ns (fast) apart from the level's own SDC. Both launch from
``u_cic2`` registers on ``u_cic2_d4_gate``, CLK_D4's first source pin. The
level's own SDC refers their output delay to the mean-arrival register,
which sits on ``u_stream_d4_gate`` (slow), ``u_d4_gate`` (typical) and
``u_halfband_d4_gate`` (fast). The timer takes that register's path on the
path's own side with its gate's insertion moved to the capture side, and a
budget without a reference pin at the first gate's capture-side arrival.
The difference is the reference gate's late-early spread less the first
gate's (slow: 0.10548 against 0.11710 ns, -0.0116). The writer now takes
off the reference gate's spread; the read-back holds every port to 0.001 ns
again, and run 30's views read within 0.0001 ns at every corner and mode.
Both sides take the same common-path credit on these ports, 0.1171 ns
(slow), although the launch and the reference register share only the
clock up to the first trunk buffer, worth about 0.031 ns by our estimate
(not measured separately). If that estimate holds, both SDCs are optimistic
on these two ports by about 0.086 ns in functional mode, where the scan
outputs carry no function.

Run 31: the release run
-----------------------

One ``make signoff`` from a clean checkout of the release commit 52948d1
with an empty build folder, 22:10 to 01:05 (2 h 55 min), exit status 0.
The group was built at 5 threads, the top at 10 and the ECO at 6, as make
pins them.

- Every stage report of the top's flow, its final DEF and the group's
  final DEF and views equal run 29's, so make rebuilt release 1.1's
  databases. The ECO's GDS equals run 30's by ``strmcmp``, and its reports,
  DEF and list of rerouted nets equal run 30's.
- The hand-off views that run 31 built equal the committed ones (run 30's)
  file for file.
- ``cwbf_group``: SIGNOFF PASS, 30 checks; with ``--release`` SIGNOFF
  PASS, 31 checks.
- ``cwbf_top`` (release 1.1's database): SIGNOFF PASS, 30 checks
  (``frozen``, ``rebuilt`` and ``faults`` have nothing to judge there);
  with ``--release`` SIGNOFF PASS, 31 checks.
- ``cwbf_top-eco``: SIGNOFF PASS, 33 checks, ``frozen`` 15 of 15 items,
  ``rebuilt`` 19 of 19, ``faults`` 1 of 1, ``record`` writing its first
  rows to ``runs/signoff.csv``; with ``--release`` SIGNOFF PASS, 34 checks, ``record`` within 2% of the
  rows that run 31 wrote.
- ``make own-checks``: OWN CHECKS PASS, on the ECO's layout. Its item 7 and
  latency tables equal run 30's.
- ``make check-antenna-strict`` on the GDS that the ECO's sign-off checked:
  ``ANTENNA STRICT PASS: cwbf_top, no marker in 31 rule checks``.
- Both scan shift simulations, the four-state check (``XCHECK PASS``), the
  three unit benches (``BENCH PASS``) and the bank port proof (``DONE
  (PASS, rc=0)``) pass.

The kit's extra DRC rules
-------------------------

The sign-off command leaves the kit's extra rules out of a top of this size,
so they ran in their own configuration (``signoff/cwbf_top_extra_rules.toml``,
``--only drc``, its own ``--out``) on run 30's ECO GDS, which equals run
31's by ``strmcmp``:

- The first start (21:34) ran in run 30's build folder before the group's
  sign-off report had been copied into it. Without that report the group was
  not taken as a black box, its whole layout with the SRAMs was checked
  (159.4 MB, against 148.6 MB), and the deck's main rules marked 4,096
  shapes of the SRAM's bit-line driver cell (``RM_IHPSG13_1P_BLDRV``) on the
  Metal1 pin layer off the 5 nm grid by 1 nm in the top's coordinates
  (``metal1_pin_Offgrid``). In the kit's own SRAM GDS, one of that cell's
  16 shapes on the Metal1 pin layer lies off the 5 nm grid, and the cell is
  placed on the grid 128 times in each SRAM. The group's sign-off takes the
  SRAM as a black box, as the top's takes the group. The start is not
  counted; the markers are listed here as found.
- The second start (23:42), with the group's report in place:
  ``PASS drc 3 of 3 items``, ``ran 862 KLayout rules``, no marker, 3848 s.

Figures
-------

Slow corner unless named. Release 1.1's figures are those of runs 28 and
29; release 1.1.1's are run 31's, and run 30 gave the same.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 1.1.1
     - source
   * - stricter antenna deck, top GDS
     - no marker
     - ``net7198`` at 200.39, 10 markers
     - no marker in 31 rule checks
     - ``make check-antenna-strict``
   * - ECO's changes
     - wiring only
     - 
     - 0 cells added, removed, resized or moved; 19 nets rerouted; Via4 to
       TopMetal2 unchanged
     - ``frozen``
   * - item 7, worst row, slow / fast
     - 0.45 ns
     - 0.318 / 0.169
     - 0.318 / 0.169
     - ``make item7``
   * - non-common latency, worst row
     - 1.5 ns
     - 1.454 (``u_group0`` CLK)
     - 1.454 (``u_group0`` CLK)
     - ``make check-noncommon``
   * - flat skew, worst domain
     - 0.5 ns
     - CLK 0.378, CLK_D2 0.162, CLK_D4 0.284, HCLK 0.121
     - CLK 0.378, CLK_D2 0.162, CLK_D4 0.284, HCLK 0.121
     - ``make check-clocks``
   * - setup, group / top
     - +0.05 ns
     - +0.237 / +0.113
     - +0.237 / +0.113
     - sign-off command
   * - hold, group / top
     - +0.05 ns
     - +0.086 / +0.058
     - +0.086 / +0.058 (0.057872 to 0.057982)
     - sign-off command
   * - group views in the top, pins / clock rows
     - 0.03 ns
     - 0.028 / 0.0014
     - 0.028 / 0.0014
     - ``make check-group-views``
   * - hand-off SDC read-back, top
     - 0.001 ns
     - 0.0117 (held to 0.02 on six ports)
     - 0.0001
     - ``make views``
   * - power on the workload, top
     - 
     - 163.9 mW
     - 163.9 mW
     - sign-off command
   * - wire length, top
     - 
     - 2,164,366 um
     - 2,164,371 um (+5.3 um)
     - sign-off command
   * - static IR drop, group / top
     - 1.5%
     - 0.149 / 0.905%
     - 0.149 / 0.905%
     - sign-off command
   * - mutant 31
     - caught
     - survives
     - caught by ``make bench-clkgen`` (fault ``clkgen_group1_reset``);
       the sign-off command's mutants check still counts it
     - ``faults`` in the ECO's sign-off

What is still open
------------------

- Flat timing's hold slack inside the groups at the top's clock arrival:
  +0.034 ns (fast, ``u_group3/g_bank[0].u_bank.u_sram.u_macro/A_DIN[0]``),
  under the +0.05 ns asked of each level's own figure, which both meet.
- The flow's own antenna repair after detailed routing (above): not
  changed in this release.
- The sign-off command's mutants check counts mutants 31 and 93 as
  survivors; both are answered outside it (the unit bench and the bank
  port proof).
- Fill, R27, dynamic IR drop, ATPG and a chip-level router, as in release
  1.1.
