Release 1.0: the release run on the corrected group views
=========================================================

.. note::

   Release 1.0's clean rebuild can fail ``[[rebuilt]]`` at the group.
   One ``make signoff`` from a clean checkout of b830273 (release 1.0 and
   its records) with an empty build folder, on another machine, ended with
   the group in SIGNOFF FAIL on ``rebuilt`` (1 of 4 items: each group
   Liberty view had 20 entries in pins ``rst_n`` and ``scan_en`` that
   differed from the view just built, such as
   ``cwbf_group/rst_n/timing/related_pin (clk_d2 against clk)``) and the top
   in SIGNOFF FAIL on ``levels`` alone; every other check passed with run
   21's figures. The group's view stage wrote a pin's timing groups in an
   order that changes from one session to the next. Release 1.0.1
   (`release 1.0.1 <014-release.rst>`_) writes them in one fixed order and
   is the release to rebuild.

Run 19 (`release 1.0 candidate <012-release.rst>`_) passed the sign-off
command at both levels, with and without the release bars, but failed one
of the project's own checks: the group views' read-back found
``u_group2/scan_out[3]`` 0.043 ns early through the group's slow view. The
view stage now sets each output's load on top of the group's own wire
(commit dd72d14). This record covers run 20, which built both levels and
their hand-off views on that stage, and run 21, one clean ``make signoff`` of
the commit that adds run 20's views, with the release bars, the kit's extra
DRC rules, the stricter antenna deck and the density rules.

What changed before the runs
----------------------------

- ``flow/cwbf_group/views.tcl`` (dd72d14): each output's load is set on top
  of the group's own wire capacitance behind the port, so the measured
  clock-to-output tables rise from the first load on (trial F in run 19's
  record).
- ``make check-group-views`` reads the views back at the typical corner too
  (3ed3aa3), so it now covers both modes at the slow, fast and typical
  corners (design review R28, in part). On run 19's top, with the typical
  group view that the corrected stage writes from run 19's group, it passed
  in both modes at 0.018 ns, with no row over 0.03 ns.
- ``make check-antenna-strict`` (c6eec80) runs a copy of the kit's antenna
  deck that counts a diode only at the metal steps that already join it to
  the gate (``scripts/antenna_strict.py``), on the GDS that the top's
  sign-off run checked. ``make signoff`` runs it beside the own checks.
  ``make check-antenna-strict-fault`` strips the flow's antenna diode cell
  (``sg13g2_antennanp``) from a copy of that GDS and must see the check fail.
  On run 19's build: no marker on the GDS as built (21.0 min at 2 threads),
  and 22 markers without the diodes (Ant.b on Metal4, Metal5, TopMetal1 and
  TopMetal2; 18.9 min), so the fault fails as it must.
- None of these is an input of a flow or view stage.

Run 20: the views
-----------------

One clean clone of commit ed64a59 with an empty build folder:
``make group-final group-views GROUP_THREADS=5``, ``make top-final
TOP_THREADS=10`` and ``make views item7``, from 16:04 to 18:05 (2 h 1 min).

- The group's final database is byte for byte run 19's, and its slow and fast
  views equal trial F's.
- The top was built whole on the new views. At global route its setup read
  -0.406 ns (run 19: -0.221 ns). The routed ECO's three rounds, from the
  first and last slack tables of each round's log (``5_3_eco.log``,
  ``5_4_eco.log``, ``5_4_eco3.log``: CLK setup at the slow corner on the
  extracted layout at the start, and estimated after the round's sizing),
  in ns:

  .. list-table::
     :header-rows: 1

     * - round
       - run 20, extracted
       - run 20, after sizing
       - run 19, extracted
       - run 19, after sizing
     * - first
       - -0.433
       - +0.034
       - -0.307
       - -0.149
     * - second
       - -0.015
       - +0.050
       - -0.165
       - +0.084
     * - third
       - +0.018
       - +0.106
       - +0.082
       - +0.116

- The flow's final report (flow's extraction): setup +0.105 ns (CLK, slow),
  hold +0.051 ns (HCLK, fast); 37,041 cells, 557,184 um2; hold buffers
  0.44% of the standard-cell area.
- Non-common latency (flow's final report, slow): top CLK 1.879 ns and
  CLK_D4 1.873 ns from the centre trunk buffer; groups CLK 1.431 to
  1.440 ns and CLK_D2 1.609 to 1.624 ns from each group's tap.
- The item 7 report passes every row. Its worst top row is
  0.499 ns (CLK to CLK_D4, hold, slow): the removal check from the core reset
  stage ``u_clkgen.rst_stage3_core`` into ``u_halfband2``'s registers, whose
  CLK_D4 branch is the latest (2.845 ns). Its worst group row is 0.488 ns
  (``u_group0``, CLK to CLK_D2, hold, slow). Both are inside the 0.5 ns limit,
  with 1 and 12 ps to spare.
- The top model's read-back (``views.txt``): 0.0274 ns slow, 0.0175 ns
  typical, 0.0114 ns fast.

Its small views were committed as the hand-off set (7c79fa3, ``views/``).
The group's ``views.txt`` and the top's LEF came out unchanged from run 19's.

Run 21: the release run
-----------------------

Run 21 is one ``make signoff`` from a clean clone of commit 7c79fa3 (run
20's views committed) with an empty build folder, group flow at 5 threads and
top flow at 10. It started at 18:05, wrote the top's GDS at 19:51 and the
views and the item 7 report by 20:02, ended the top's sign-off at 20:21 and
ended at 20:47 (2 h 42 min) with exit status 2.

- It repeats run 20 exactly: the group's database, the group's views, the
  top's reports at every stage, its final DEF and netlist are equal, file for
  file, KLayout's ``strmcmp`` finds the two top GDS files equal, and so are
  all 22 committed views and the item 7 report (the
  sign-off runs' ``[[rebuilt]]``: 4 of 4 items at the group, 19 of 19 at the
  top).
- The group ends in SIGNOFF PASS with 30 checks, figure for figure as in
  runs 17 and 19. The one check more than run 19's is ``rebuilt``, which run
  19's configuration did not yet have.
- The top ends in SIGNOFF PASS with 31 checks (``rebuilt`` is the one more).

Then ``signoff run --release`` ran at each level on run 21's build from commit
6d1090b, which adds to 7c79fa3 only run 21's figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - group, run 21
     - top, run 21
     - top, run 19
   * - sign-off command
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks
   * - with ``--release``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - setup, slow / typical / fast (ns)
     - +0.250
     - +0.105 / +1.915 / +2.249
     - +0.109 / +1.902 / +2.235
   * - hold, fast (ns)
     - +0.054
     - +0.051 (func and shift)
     - +0.049
   * - clock-pin slew (typical)
     - 76.9 ps
     - 126.5 ps
     - 107.0 ps
   * - clock skew, port skew (sign-off, ns)
     - 0.240, 0.141
     - 0.518, 0.396
     - 0.411, 0.263
   * - IR drop, power
     - 0.15%, 36.3 mW
     - 0.91%, 163.7 mW
     - 0.91%, 163.5 mW
   * - coverage, lines / branches
     - 100 / 100%
     - 99.8 / 99.3%
     - 99.8 / 99.3%
   * - mutants, all / control
     - 30/30, 19/20
     - 28/30, 20/20
     - 28/30, 19/20
   * - cell area (sign-off), utilization
     - 195,572 um2, 60.2%
     - 557,184 um2, 86.5%
     - 553,648 um2, 86.4%
   * - flat timing, func slow setup (ns)
     - -
     - +0.105 (CLK)
     - +0.116 (CLK)
   * - flat timing, hold at the fast corner (ns)
     - -
     - +0.005 (CLK_D2, ``u_group0`` SRAM ``A_DIN[2]``)
     - +0.004 (the same pin)
   * - item 7, worst top row, slow / fast (ns)
     - -
     - 0.499 / 0.307
     - 0.413 / 0.258
   * - item 7, worst group row, slow / fast (ns)
     - -
     - 0.488 / 0.213
     - 0.425 / 0.167
   * - non-common latency, slow (ns)
     - -
     - top CLK 1.879, CLK_D4 1.873; groups CLK 1.431 to 1.440, CLK_D2
       1.609 to 1.624
     - top 1.913, 1.888; groups 1.434 to 1.437, 1.605 to 1.634
   * - group views read back inside the top (ns)
     - -
     - 0.028 slow, 0.012 fast, 0.017 typical, every row of the four
       instances in both modes (pass)
     - 0.043 slow on ``u_group2/scan_out[3]`` (fail); elsewhere 0.028 slow,
       0.014 fast
   * - stricter antenna deck on the top
     - -
     - no marker in 31 rule checks (after the path fix)
     - no marker (run after, on run 19's build)

Where run 21 differs from run 19:

- The group is run 17's and run 19's, database for database; only its views
  changed, in the tables of outputs with their own wire behind the port.
- The top was built whole on the corrected views. Its placement and tree
  came out differently: global route read -0.406 ns against -0.221 ns, and
  the routed ECO started its first round at -0.433 ns and closed in three
  rounds (run 20's table above). It ends 4 ps below run 19 on setup, now on
  the drop counter's enable in ``u_regs``, and 2 ps better on hold.
- The clock trees differ with the placement. The top's CLK_D4 registers
  spread over 0.52 ns in the flow's final report (run 19: 0.43 ns), so the
  sign-off command's clock skew reads 0.518 ns and the item 7 report's
  worst top row 0.499 ns, the removal check from the core reset stage into
  ``u_halfband2``, whose CLK_D4 branch is the latest. The worst clock-pin
  slew rose from 107.0 to 126.5 ps (limit 150 ps). Each passes its limit.
- The top's non-common latency fell from 1.913 to 1.879 ns; it is still over
  the 1.5 ns budget (``signoff/pending``).

Reports, run 21, top (``build/signoff/cwbf_top/report.json`` and the log of
``make signoff``)::

    SIGNOFF PASS cwbf_top: 31 passed; not applicable: frozen, faults, record
    PASS  rebuilt      19 of 19 items passed
    figures: setup_slack_ns=0.10547 hold_slack_ns=0.051052 power_mw=163.69 cell_area_um2=5.5718e+05
    FLAT TIMING PASS: func slow_1p08V_125C   (CLK setup 0.105, u_regs.drop_count[15]$_DFFE_PN0P_/D)
    GROUP VIEWS READ-BACK PASS: func slow_1p08V_125C   (largest difference 0.0283 ns, 0 failed rows; likewise shift)
    ITEM 7 PASS: every launch-to-capture skew within 0.5 ns
    CLOCK LATENCY PASS: skew within 0.6 ns and insertion delay within its limit in every domain
    OWN CHECKS PASS
    SCAN SHIFT PASS   (group and top)
    XCHECK PASS
    ANTENNA STRICT FAIL: KLayout wrote no report   (then, after b6fbd4d: ANTENNA STRICT PASS: cwbf_top, no marker in 31 rule checks)

What went unchecked
-------------------

- ``make signoff`` ended with exit status 2 because
  ``make check-antenna-strict``, new in this release, could not write its
  report: the script gave KLayout a relative report path, which KLayout
  reads from the input GDS's folder, and the check failed as a check that
  cannot run must. Commit b6fbd4d makes the paths absolute; the check ran
  again on run 21's build and passed: no marker in 31 rule checks (20.3 min at 4 threads). The script is read by no flow or
  view stage, so every other figure of run 21 stands. Every step that the
  release asks for (both sign-off runs, ``make own-checks``, the scan shift
  simulations, the four-state check, the unit benches, ``make views
  item7``) passed in the run itself.
- The kit's extra DRC rules on the release GDS: ``signoff run
  signoff/cwbf_top_extra_rules.toml --only drc`` on run 20's build, whose
  top GDS is run 21's (``strmcmp`` finds them equal), started at 18:00 with the configuration's patience of six hours, had not ended when this record landed. (Run again on run 21's build in the next session, it ended after 4 h 0 min
  with no marker in 862 rules: `release 1.0.1 <014-release.rst>`_.) On run 19's top
  the same configuration passed (3 of 3 items, 11,165 s), with the note that
  the groups are black boxes there, judged by the group's own sign-off,
  which runs the extra rules at its size.
- The density rules: the kit's ``density.drc`` on run 21's hand-off GDS
  (14.6 min at 2 threads) finds every global minimum unmet but GatPoly's (Activ 30.8% against 35%; Metal1 to Metal5 26.1, 12.6, 14.8, 11.4 and 9.2% against 35%; TopMetal1 7.8% and TopMetal2 22.7% against 25%) and the 800 um
  windows of Metal1 to Metal5 under 25%, because the block carries no fill.
  This is left to the chip's fill step (integration notes, Fill, density and
  antennas). On run 19's GDS, the same deck gave the same 94 markers and
  densities within 0.2 points of these.
- ``make views-check-faults`` and ``make integration-tables-faults`` ran on
  run 19's build in this session and passed (each fault stopped its check);
  they were not run again on run 21.
- The read-back of the views' clock tree paths (R28) and the launch of the
  top's port budgets through the views (R27) stay open. The item 7 report
  and flat timing are not run at the typical corner.
- The item 7 report's worst top row has 1 ps to spare (0.499 ns). It is a
  removal check of an asynchronous reset into ``u_halfband2``, whose CLK_D4
  branch arrives last. A later top layout can tip it over; the report judges
  it at every run.
