Top placed by clock domain, trees rebuilt
=========================================

Run 6 signed off, but the item 7 report failed two top rows at the slow
corner: CLK to CLK_D4 0.613 ns and CLK_D4 to CLK 1.067 ns, against 0.5 ns.
The top's non-common clock latency was 2.54 ns (CLK) and 2.52 ns (CLK_D4)
from the centre trunk buffer, against a 1.5 ns budget.

Diagnosis
---------

The layout picture of run 6 with the registers coloured by domain (``make
top-domains-picture``) showed the top's 712 CLK registers spread over
1.5 mm of the strip, mostly west over group 0, and the 2,628 CLK_D4
registers over 2.4 mm. The CLK_D4 tree's root was the centre gate itself, the
kit's one size of clock gate, driving 0.17 pF of tree wire at 1.1 ns of slew
(0.84 ns of delay), and its 13 functional gates stood far from their
registers, so their own trees ran five and six levels deep; the tree builder
then delayed the ungated CLK_D4 registers by seven buffers (0.65 ns) to meet
them. The CLK_D4 to CLK row was the sample counter's CLK clock gate, whose
enable came from a CLK_D4 register (R16), and the CLK to CLK_D4 row was the
reset stages' recovery and removal paths from an early CLK branch to the
latest CLK_D4 branches (R17).

Changes
-------

- ``SAMPLE_COUNT`` counts on a CLK_D4 gate opened by the sample pulse (R16,
  R21). The register-file bench checks it at every CLK edge (R18).
- The CLK logic is fenced around the sum register at the centre and the HCLK
  logic at the AHB-Lite pins, for global placement only. A logic cell joins
  the domain of the nearest register that it feeds; the CLK_D4 chain, 82% of
  the strip's logic, takes the rest.
- Each functional clock gate stands at the centre of its registers, and each
  centre gate drives one buf_16 beside it, which takes over its tree.
- Register leaves more than 0.15 ns after their tree's mean are tried on
  earlier buffers of the same ungated tree, and those more than 0.15 ns ahead
  take delay cells (R19, R20).
- ``rst_stage3_core`` and ``rst_stage3_stream`` are clocked from a CLK leaf
  and a delay cell at the middle of the CLK_D4 registers' range (R17).
- The routed ECO balances the padded centre gate's pads against the other
  tree before it balances the group branches.

Trials at the tree stage
------------------------

Each trial ran the tree stage on the same placement (slow corner, placement
estimates, before timing repair). Latency is from the clock port; the
non-common figure counts from the centre trunk buffer.

.. list-table::
   :header-rows: 1

   * - trial
     - CLK_D4 at the registers
     - CLK registers
     - top non-common CLK / CLK_D4
   * - run 6 (no fences)
     - 3.54 latest
     - 1.5 mm wide
     - 2.54 / 2.52
   * - fences, 200 um buffer distance
     - 3.35 to 4.09, mean 3.50
     - 560 um wide, mean 1.76
     - not measured
   * - and a root buffer behind each centre gate, gates at their registers,
       300 um buffer distance
     - 2.38 to 3.10, mean 2.55
     - 2.37 to 2.67 after padding
     - 2.18 / 2.15
   * - and late leaves moved, early leaves padded
     - 2.15 to 2.67, mean 2.32
     - 2.18 to 2.35
     - 1.89 / 1.91

A buffer distance of 200 um in place of 300 changed the CLK_D4 mean by
0.1 ns, and the tree builder's ``-balance_levels`` changed nothing.

Run 8: a clean make signoff
---------------------------

With these changes ``make signoff`` ran from a clean checkout of commit
d12ea50 with an empty build folder (group flow at 5 threads, top flow at 10).
The group came out identical to run 7, figure for figure, and passed. The top
reached GDS, and its whole sign-off run failed on three checks::

    SIGNOFF PASS cwbf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL cwbf_top (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record
    fail setup/func/slow_1p08V_125C: -0.59104 ns (at least 0), u_cic1.integrator[53]$_DFF_PN0_/Q to u_cic1.integrator[102]$_DFF_PN0_/D; 18 of 7052 endpoints miss, by 5.436 ns in all
    fail slew/func/typ_1p20V_25C: 269.84 ps (at most 150), u_halfband2.tap[1]$_DFFE_PN0P_/CLK; 1 of 3431 pins over
    fail slew/func/slow_1p08V_125C: 48 pins over; worst _48629_/A2 4.261 ns (at most 2.507), _48486_/B1 4.261 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _48485_/Y 334.7 fF (at most 300), _48697_/X 319.7 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_u_halfband2.odd_clk/X 32 (at most 8), clkbuf_0_u_out_stream.entry_clk/X 32 (at most 8)

The causes, each read from the reports and the database:

- Setup. The CIC1 integrators' single-cycle adds are about 5 ns of logic in
  cells that come in one size (``o21ai_1``, ``nand3_1``, ``xor2_1``). In run
  6 the worst of them met by 0.030 ns; here its data path is 0.6 ns longer.
  The CIC1 combs, which take every integrator output, are CLK_D4 logic and
  were placed outside the CLK fence on both sides, so the integrator
  registers were drawn to both edges of the fence and their adds spanned its
  560 um. The routed ECO's sizing reached -0.215 ns on the extracted wiring
  before legalization and routing of the 313 changed nets, and -0.591 ns
  after.
- Electrical. Nets that cross a fence edge are long, and the placement
  estimate left three of them just over the capacitance limit once the
  sign-off command scaled the extracted capacitance by 1.12 (334.7 fF
  against 300), with 48 slow input pins behind them. Four root buffers of
  compact gated trees drive 32 leaves each, because at a 300 um buffer
  distance the tree builder builds no level between root and leaves there.
- Clock slew. ``u_halfband2.tap[1]`` was hung by the tree builder on an upper
  CLK_D4 net whose leaves lie 600 um to 1.3 mm away, and the ECO looked for a
  new leaf only among that net's own leaves, which were full.

What passed: hold +0.050 ns (fast, func), shift setup +2.859 ns and hold
+0.038 ns, DRC (main rules), LVS, routing, IR drop 0.906%, power 163.2 mW,
coverage 99.8% and 99.3%, mutants 28 of 30 and 19 of 20, equivalence,
gate-level simulation and every other check.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - run 6
     - run 8
   * - setup, func slow / typ / fast (ns)
     - +0.030 / +1.966 / +2.299
     - -0.591 / +1.709 / +2.295
   * - hold, func slow / typ / fast (ns)
     - +0.128 / +0.075 / +0.015
     - +0.205 / +0.108 / +0.050
   * - top non-common latency CLK / CLK_D4 (ns)
     - 2.54 / 2.52
     - 1.84 / 1.84
   * - group non-common latency CLK / CLK_D2 (ns)
     - 1.59 / 1.73
     - 1.31 / 1.48 to 1.504
   * - CLK_D4 registers, least to most (ns)
     - 3.54 latest
     - 2.15 to 2.47
   * - IR drop
     - 0.99%
     - 0.91%
   * - power
     - 176.9 mW
     - 163.2 mW

The project's own checks on run 8 (``make signoff`` runs them after the
sign-off command): flat timing fails at the slow corner in functional mode
on the same CIC1 paths and passes in the other three mode and corner pairs;
clock skew, insertion delay, hold-buffer area, utilization and TopMetal2
spacing pass; the scan shift simulation of all twenty chains and the
four-state check pass; the hand-off views were built and read back (largest
difference 0.027 ns at the slow corner). The item 7 report (slow / fast, ns):

.. list-table::
   :header-rows: 1

   * - instance
     - CLK to divided clock
     - divided clock to CLK
   * - top
     - 0.461 / 0.172
     - 0.292 / 0.122
   * - ``u_group0``
     - 0.503 / 0.209 (over)
     - 0.291 / 0.119
   * - ``u_group1``
     - 0.508 / 0.208 (over)
     - 0.299 / 0.121
   * - ``u_group2``
     - 0.450 / 0.191
     - 0.269 / 0.113
   * - ``u_group3``
     - 0.445 / 0.189
     - 0.266 / 0.112

Both top rows now meet the limit: the CLK_D4 to CLK row fell from 1.067 to
0.292 ns and the CLK to CLK_D4 row from 0.613 to 0.461 ns. Two group rows
went over, each on the removal paths from ``rst_stage3_group0`` and
``rst_stage3_group1`` into the group's ``read_word`` registers (R23): with the
top's CLK tree shortened, those copies sat about 0.3 ns ahead of their groups'
CLK_D2 registers. The whole ``make signoff`` took 113 minutes 51 seconds.

The registers of run 8 by clock domain (``make top-domains-picture``): CLK in
its fence at the centre, HCLK at the AHB-Lite pins, CLK_D4 over the rest.
Signal wiring grew from 1.35 to 1.82 m against run 6, the cost of the fences.

.. image:: top_domains.png

After run 8
-----------

The flow now answers the electrical, clock-slew and group item 7 misses of
run 8, each at its cause (see ``signoff/pending`` and design review R23).
Run 10 went through the tree and route stages with those changes and, for
the setup miss, kept the CIC1 whole in the CLK fence. That moved the miss
rather than removing it: the placement was 1.51 ns short at the placement
estimate after the route stage's repair, and 1.37 ns at global route, now on
the register file's 32-bit incrementer (``frame_count`` to ``apply_frame``),
whose cells the larger fence spread further. Run 10 was stopped at the ECO and
the CIC1 rule dropped. Not run since: the ECO changes, and a whole top run on
the flow as committed. The setup miss of run 8 stays open.

Run 11 started the committed flow from run 8's placement (the same
placement, at the same 10 threads). At the tree stage the group reset
copies landed within 0.03 ns of their groups' middles, but the 200 um buffer
distance left the CLK_D4 registers spread from 2.22 to 2.78 ns (run 8: 2.16
to 2.57 ns at the same stage), and setup was -0.58 ns at the placement
estimate. Run 11 had not passed the route stage when this record was written,
so its fanout and item 7 figures are not known.
