Top closure on extracted wiring
===============================

The top was rebuilt from synthesis after the reset fixes R13 and R15 changed
the bridge and the clock generator, with every fix that the first sign-off
run (run 4) called for. Two whole sign-off runs were made on it: run 5 on the
first layout of this flow, and run 6 after the routed-layout ECO had been
corrected from what run 5 showed.

Changes to the flow
-------------------

- Each trunk branch has its own group pad, at its branch buffer. In run 4 a
  single buf_2 pad ahead of both branches drove the whole trunk at 0.75 ns of
  slew and left the groups 0.44 ns behind the top's registers once extracted.
- A new stage (``flow/cwbf_top/eco.tcl``) works on the routed layout with
  extracted parasitics. It balances each branch against the top's trees by
  swapping pad sizes, moves registers that the tree builder hung on upper
  tree nets to the nearest leaf buffer, sizes cells for setup, and routes the
  changed nets again. Extraction runs in a session of its own, since it drops
  the router's patches from the wires in memory (the first trial stopped in
  detailed routing with DRT-1010 on such a wire).
- The south band keeps three rows of input buffers. The fourth row's Metal1
  rail lay on the groups' south edge and made the four shorts of run 4.
- ``scan_en`` is 0 in the functional SDC. The flow frees it, and
  ``test_mode``, while it repairs nets and hold, so the scan-enable tree, the
  test-mode reset net and the shift paths are still repaired.

Run 5
-----

Run 5 passed every check except two, apart from the pending rows that its
fixes had made stale::

    slack   setup/func/slow_1p08V_125C: -0.26388 ns (at least 0), u_cdc_bridge.access_address[4]$_DFF_PN0_/Q
            to u_cdc_bridge.response_data[9]$_DFF_PN0_/D; 2 of 7052 endpoints miss
    clocks  slew/func/typ_1p20V_25C: 205.65 ps (at most 150), u_clutter.channel$_DFFE_PN0P_/CLK; 1 of 3431 pins over

The flow's own final report on that layout gave CLK +0.111 ns. The sign-off
command takes the kit's nominal capacitance times 1.12 at the slow corner
(and 0.88 at the fast one), and the failing path carries two weak drivers on
long wires (1.25 ns and 2.33 ns of slew), which that scaling hits hardest.
With the same scaling in the flow's extraction the routed layout read
-0.263 ns, within a picosecond of sign-off, and sizing in the ECO brought it
to +0.103 ns before routing. The clock pin sat on ``clknet_4_10_0``, a
level-4 net whose leaf buffers lie 1.1 mm apart; it now hangs on the nearest
leaf buffer, and so do two CIC2 registers in the same position. DRC of run 5
was stopped when the layout changed.

Run 6
-----

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 6
   * - setup, func, slow
     - -0.566 ns
     - +0.030 ns
   * - hold, fast
     - +0.009 ns
     - +0.015 ns
   * - branch balance (groups after the top, extracted)
     - +0.44 ns
     - -0.02 and -0.00 ns
   * - CLK skew, flat, slow (``make check-clocks``)
     - 0.98 ns
     - 0.44 ns (CLK_D4 0.55 ns)
   * - item 7, groups, slow
     - 0.92 to 0.96 ns
     - 0.34 to 0.40 ns
   * - item 7, top, slow
     - 1.12 ns
     - 0.61 (CLK to CLK_D4) and 1.07 ns (CLK_D4 to CLK)
   * - Metal1 shorts
     - 4
     - 0
   * - cells
     - 35,569
     - 35,775 (166 hold buffers, 0.51% of cell area)
   * - IR drop
     - 0.98%
     - 0.99% (11.8 mV)

Run 6 ends in SIGNOFF PASS, with 30 checks passed and none open. DRC ran the
kit's main and extra rules on the whole die in 7,185 s with no marker, and
LVS, IR drop, the bench (16 items), coverage (99.8% of lines, 99.3% of
branches) and mutants (28 of 30 and 19 of 20) passed::

    PASS  slack        42 of 42 items passed, 134 s
    PASS  drc          3 of 3 items passed, 7185 s
    figures: ... setup_slack_ns=0.030156 hold_slack_ns=0.015361 timed_endpoints=21050 exceptions=12
    SIGNOFF PASS cwbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The run was made with ``--record``, which wrote the top's rows of
``runs/signoff.csv``. Setup is +0.030 ns (functional, slow), +1.966 ns
(typical) and +2.299 ns (fast); hold is +0.015 ns (fast), +0.075 ns
(typical) and +0.128 ns (slow); shift mode has +4.46 ns of setup and the
same hold. The two mutants that survived are unobservable at the ports: the
AHB slave's cancel term inverted only moves the cancel of a waiting request
into the ERROR cycle that follows, and the test-mode reset of the output
FIFO's synchronizer acts only in test mode.

.. image:: top_final.png

Own checks on run 6 (``make own-checks``): flat timing passes in both modes at
both corners, clock skew and insertion delay pass in every domain, and
hold-buffer area, utilization and TopMetal2 spacing pass. The item 7 report
fails at the slow corner on two top rows and passes everywhere else::

    top  slow_1p08V_125C  CLK->CLK_D4  2697  0.613  u_clkgen.rst_stage3_core$_DFF_PN0_/CLK -> u_cic2.sample_valid$_DFF_PN0_/RESET_B (hold)
    top  slow_1p08V_125C  CLK_D4->CLK    18  1.067  u_clutter.out_valid$_DFF_PN0_/CLK -> u_regs.u_sample_gate.u_gate/GATE (setup)

Both come from the depth of the top's trees. The CLK_D4 registers spread over
0.50 ns (gated against free branches), and with 5% OCV on about 2.5 ns of
non-common latency the reset paths from the early ``rst_stage3`` registers
reach 0.61 ns. The sample-count clock gate's clock pin sits 1.1 ns up the CLK
tree from the CLK_D4 register that drives its enable. A trial with a trunk
buffer after each centre gate and 200 um between tree buffers shortened the
CLK tree from 2.57 to 1.94 ns, but the CLK_D4 tree stayed at 3.12 ns, so the
CLK tree would only have been padded back; it was not kept.

A second build was taken to GDS in a folder of its own, with the sample pulse
registered on CLK ahead of that clock gate, which removes the CLK_D4 to CLK
crossing into the gate's enable. Its ECO reached +0.026 ns before routing the
changed nets and -0.189 ns after (7 endpoints, flow report at the slow
corner), so it was not kept, and the RTL in the repository is without that
register.
