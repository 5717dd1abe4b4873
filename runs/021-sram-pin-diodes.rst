SRAM pin diodes: antennas at the SRAMs' pins
============================================

The kit's antenna deck, changed so that a diode counts only for the metal
steps that already join it to the gate (``scripts/antenna_strict.py``), run
on the group's own GDS with the SRAMs' layout in it, finds a net at an SRAM
address pin over the cumulative limit. No check of the project saw it:
check_antennas sees neither the metal nor the gates inside the kit's SRAM,
the sign-off command holds the SRAM as a black box, and the project's
stricter antenna check ran only on the top's sign-off GDS, in which the
SRAMs are black boxes too. Design review R43.

All runs here are development builds of the group at 5 threads on this
machine; none is a release run, and the top was not laid out again.

Runs
----

- Run 47: commit d09f83c's group flow, rebuilt from synthesis in a clean
  work tree of that commit (34 min).
- Run 48: the group with the SRAM pin diodes (below), with the CLK_D2
  estimate bias of run 47's flow (0.055 / 0.045 ns). It stopped at its
  final stage: CLK_D2 at +0.085 ns after CLK at the read-side crossing,
  slow, against +0.05 ns. Its GDS was streamed by hand from the final DEF,
  which the stage writes before that check, for the antenna figures
  below alone.
- Run 49: run 48 with the bias set to run 48's figures (below). Complete
  to GDS; the sign-off command on it without ``--record``.
- Run 50: release 1.1.1's group (commit 52948d1) rebuilt from synthesis
  in a clean work tree of that commit, for the antenna check alone.
- Run 51: run 49 with the tree builder's dummy loads taken off clock nets
  over Liberty's fanout limit (below), with the committed flow from the
  floorplan on (runs 48 to 51 take their synthesis from one made in this
  session from the same RTL and configuration). Complete to GDS; the stricter deck, its fault and the sign-off
  command (no ``--record``) on it.

The antenna figures
-------------------

``make check-antenna-strict-group`` (or the script on a given GDS), about
3 minutes on the group:

.. list-table::
   :header-rows: 1

   * - run
     - markers
     - highest cumulative ratio (limit 200)
   * - 47 (d09f83c)
     - 10: Ant.b from Metal3 to TopMetal2, two gates inside bank 1's SRAM
       at (218.22, 733.02) and (218.22, 734.83) um
     - 236.60 on ``net4090`` at ``g_bank[1].u_bank.u_sram.u_macro/A_ADDR[5]``
       (Metal1 0.91, Metal2 85.31, Metal3 150.39)
   * - 48
     - none, in 31 rule checks
     - 190.49 at a standard cell gate; 124.29 inside the SRAMs
   * - 49
     - none, in 31 rule checks
     - 189.89 at a standard cell gate; 124.25 inside the SRAMs
   * - 50 (release 1.1.1)
     - none, in 31 rule checks
     - not read
   * - 49, diode cells stripped (``make check-antenna-strict-group-fault``)
     - 16 in 4 rule checks, as the fault requires
     - 439.42 inside bank 1's SRAM
   * - 51
     - none, in 31 rule checks (3.7 min)
     - 188.83 at a standard cell gate; 125.14 inside the SRAMs
   * - 51, diode cells stripped
     - 8 in 4 rule checks, as the fault requires
     - 440.38 inside bank 1's SRAM

The highest ratios of runs 47 and 48 come from a copy of the deck with the
limit of Ant.b lowered to 120, run by hand for this record and not
committed: run 47 had 61 gates over 120, 10 of them inside the SRAMs' outlines
(highest 236.60), run 48 65, 4 of them inside the SRAMs' outlines (highest
124.29) and the highest overall 190.49 at a standard cell gate, and run 49
77, 4 inside the SRAMs' outlines (highest 124.25) and the highest overall
189.89, and run 51 59, 4 inside the SRAMs' outlines (highest 125.14) and
the highest overall 188.83. At the two highest SRAM gates of run 49 (two nets in bank 0) the
diode joins from Metal3 on, so Metal3 adds nothing and the sum stops at
the Metal2 step: Metal1 0.91 and 0.54, Metal2 123.34 and 121.48, the SRAM's
own Metal2 with the route's Metal2 up to the join.

The SRAM's own Metal2 is 72 times the gate area at ``A_ADDR[3]``
(``ANTENNAPARTIALMETALAREA`` over ``ANTENNAGATEAREA`` in the SRAM's LEF),
36% of the limit, and run 47's Metal2 step of 85.31 on ``net4090`` is mostly
that.

The change
----------

- Each SRAM signal input has a diode (``sg13g2_antennanp``) fixed at the
  free site nearest the pin in the three rows nearest the SRAM's pin edge,
  before global placement: 312 diodes, the farthest 25.2 um from its pin.
  Each read-data buffer gets one beside it after the buffers are placed:
  64 more, 376 in all.
- The clock pins' diodes join their nets at the route stage, after the
  tree, since the tree builder would take them for sinks.
- Hold repair leaves a diode on the net ahead of its pin where it puts a
  hold buffer in front of the pin. The route stage puts each back (69 in
  run 49) before detailed routing, and stops unless every pin, and every
  gate that an SRAM output drives, has its diode on its net within 40 um
  (run 49: all 376, the farthest 30.9 um). ``make group-diode-faults``
  shows that check passing on the placed group and stopping with one diode
  taken off its net or moved 100 um away; it runs in CI.
- Ties at the SRAMs are shared by four pins, not eight: with their diodes
  four pins make the kit's fanout limit of 8. 166 tie cells go by sharing
  (194 before); the start utilization stays 56.8% (``check_areas.tcl`` on
  run 48's floorplan).
- ``make signoff`` runs ``make check-antenna-strict-group`` beside the
  top's flow, and fails if it does.

CLK_D2 at the read-side crossing
--------------------------------

The group's tree stage pads CLK_D2 to a window shifted by the difference
between the placement estimate and the extracted offset. Run 47 gave
0.063 ns (slow) and 0.051 ns (fast), near the bias in use (0.055, 0.045).
Run 48, with the diodes, gave 0.012 and -0.002 ns. Read on the final
databases of runs 47 and 48, extraction moved every CLK register family
but the popcount's 0.03 to 0.04 ns earlier against its estimate in run 48
than in run 47 (packers 0.124 against 0.097 ns, windows 0.131 against 0.091,
settings 0.122 against 0.093, the read-side captures 0.133 against 0.092),
and the CLK_D2 registers by 0.01 ns, so the change lies in CLK's shared
wires. What in those wires changed was not found. The bias is now run 48's,
and run 49 estimated +0.049 / +0.014 ns and extracted +0.032 / +0.003 ns:
inside the window at both corners. Run 51 estimated +0.050 / +0.014 ns and extracted +0.032 / +0.005 ns.
The comments that give runs 49's and 51's figures were written after those
runs; no other line of the flow changed between run 51 and the commit that
records it.

Sign-off of run 49
------------------

``signoff run signoff/cwbf_group.toml`` without ``--record`` on run 49:
SIGNOFF FAIL, 28 checks passed (among them antenna, routing, drc, lvs,
slack, power at 17.147 mW on the workload, ir). It failed:

- ``electrical``: fanout 9 against 8 at ``clkbuf_1_1__f_clk/X`` in both
  modes at every corner. Its ninth load is ``clkload0``, a dummy load of the
  tree builder. The command counts the diodes as capacitance, not fanout,
  so the net with seven repair diodes (``load_word[1]`` of bank 0) passes.
- ``rebuilt``: no group views were written for run 49 (the committed views
  are release 1.1.1's in any case).
- ``record``: the recorded figures are release 1.1.1's.

Layout picture: ``group_pin_channel_run49.png``, bank 1's pin edge from
x = 150 to 300 um, with the SRAM above, the 20 um pin channel with its
Metal2 stubs, and the diode rows below.

Dummy loads and the sign-off of run 51
--------------------------------------

The tree stage now takes a tree builder's dummy load (``clkload*``) off any
clock net that has more loads than Liberty's fanout limit of 8. In run 51
that was ``clkload0`` on ``clknet_1_1__leaf_clk`` (9 loads), and the final
group has no fanout, slew or capacitance violation in the flow's report.

``signoff run signoff/cwbf_group.toml`` without ``--record`` on run 51:
SIGNOFF FAIL, 29 checks passed, electrical among them. Setup +0.073 ns
(slow), hold +0.056 ns (fast), 215,400 um2 of cells, 17.158 mW on the
workload. It fails only ``rebuilt`` (no group views were written for run
51, and the committed views are release 1.1.1's) and ``record`` (release
1.1.1's figures), as run 44 did. The hold buffers are 4.00% of cell area
(run 47: 3.69%), since the diodes sit where hold repair puts its cells in
front of the SRAM pins.

