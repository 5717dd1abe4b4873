Runs
====

One row per flow run that decided something; the mutation runs on the top
bench are recorded in `top bench against mutation survivors
<005-top-mutants.rst>`_ and `top bench against the seed 1 draw
<009-top-mutants-seed1.rst>`_, and control mutant 93 and its proof at the
SRAM pins in `control mutant 93: the SRAM pins proved unchanged
<015-mutant93-proof.rst>`_. Slack is at the slow corner with 5%
OCV and the specification's uncertainty; placement rows use ideal clocks and
estimated wires, so hold, overflow and DRC are not yet measured there.
Utilization is as the sign-off command reports it: standard cells and
macros (the SRAMs in the group, the four groups in the top) over the core
area. The top's strip alone is given as its cell area over the area of the
strip's rows, from the flow's placement report.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - CLK WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - group
     - placement
     - +0.246
     - 0
     - not run
     - not run
     - not run
     - 180,272 um2 cells, 57.6% of the core
     - `group placement <001-group-place.rst>`_
   * - 2a
     - top
     - placement
     - -1.7
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - `top placement <002-top-place.rst>`_
   * - 2
     - top
     - placement (global route as a check)
     - +0.201 (-0.59 at global route)
     - 0 (-4.62 at global route)
     - not run
     - 0
     - not run
     - 432,136 um2 cells, 51.5% of the strip
     - `top placement <002-top-place.rst>`_
   * - 3
     - group
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.136
     - 0
     - +0.025 (fast)
     - 0
     - 0
     - 201,413 um2 cells, 61.1% utilization (cells and SRAMs over the core)
     - `group sign-off <003-group-signoff.rst>`_
   * - 4
     - top
     - GDS, whole sign-off (SIGNOFF FAIL)
     - -0.566
     - -19.3
     - +0.009 (fast)
     - 0
     - 0 router violations, 4 shorts, DRC not concluded
     - 533,452 um2 cells
     - `top sign-off <004-top-signoff.rst>`_
   * - 5
     - top
     - GDS, whole sign-off (SIGNOFF FAIL)
     - -0.264
     - -0.267
     - passed
     - 0
     - 0 router violations, 0 shorts, DRC stopped
     - 534,972 um2 cells
     - `top closure <006-top-closure.rst>`_
   * - 6
     - top
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.030
     - 0
     - +0.015 (fast)
     - 0
     - 0
     - 534,999 um2 cells, 85.9% utilization (cells and groups over the core)
     - `top closure <006-top-closure.rst>`_
   * - 7
     - group
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.250
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - 195,572 um2 cells, 60.2% utilization (cells and SRAMs over the core)
     - `group grid and tree <007-group-grid.rst>`_
   * - 8
     - group
     - GDS, whole sign-off from a clean checkout (SIGNOFF PASS)
     - +0.250
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - identical to run 7
     - `top placed by clock domain <008-top-closure.rst>`_
   * - 8
     - top
     - GDS, whole sign-off from a clean checkout (SIGNOFF FAIL)
     - -0.591
     - -5.436
     - +0.050 (fast)
     - 0
     - 0 (main rules)
     - 531,793 um2 cells, 85.8% utilization (cells and groups over the core)
     - `top placed by clock domain <008-top-closure.rst>`_
   * - 10
     - top
     - global route (stopped)
     - -1.372 at global route
     - -34.468 at global route
     - not run
     - not run
     - not run
     - not kept
     - `top placed by clock domain <008-top-closure.rst>`_
   * - A, B
     - top
     - placement trials
     - -0.372 (A), -0.496 (B)
     - -6.521 (A), -9.335 (B)
     - not run
     - not run
     - not run
     - not kept
     - `top setup at its cause <010-top-setup.rst>`_
   * - 12
     - top
     - GDS, flow's own final report
     - -0.090
     - -0.309
     - +0.008 (fast, flow's report)
     - 0
     - 0 (router)
     - 531,975 um2 cells
     - `top setup at its cause <010-top-setup.rst>`_
   * - 13
     - top
     - GDS, flow's own final report
     - -0.009
     - -0.009
     - +0.008 (fast, flow's report)
     - 0
     - 0 (router)
     - 533,027 um2 cells
     - `top setup at its cause <010-top-setup.rst>`_
   * - 14
     - group
     - GDS, whole sign-off from a clean checkout (SIGNOFF PASS)
     - +0.250
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - identical to runs 7 and 8
     - `top setup at its cause <010-top-setup.rst>`_
   * - 14
     - top
     - GDS, whole sign-off from a clean checkout (SIGNOFF FAIL: setup open,
       two stale pending rows)
     - -0.101
     - -0.625
     - +0.044 (fast), +0.028 (shift, fast)
     - 0
     - 0 (main rules)
     - 550,522 um2 cells, 86.3% utilization (cells and groups over the core)
     - `top setup at its cause <010-top-setup.rst>`_
   * - 15
     - top
     - two ECO rounds on run 14's routed database, flow's own timing
     - -0.06
     - not counted
     - not measured
     - 0
     - not run
     - not kept
     - `top setup at its cause <010-top-setup.rst>`_
   * - 16
     - top
     - GDS and the sign-off command (not recorded), on synthesis with cut
       Brent-Kung carries (SIGNOFF FAIL: setup, clock-pin slew, record)
     - -0.200
     - -0.324
     - -0.005 (fast, func and shift, one scan path)
     - 0
     - 0 (main rules)
     - 557,498 um2 cells (flow's report)
     - `top setup at synthesis <011-top-carries.rst>`_
   * - D
     - top
     - the ECO's new steps on run 16's routed database, flow's own timing
     - -0.003 (second round, extracted)
     - not counted
     - +0.057 (fast, hold round's estimate)
     - 0
     - not run
     - not kept
     - `top setup at synthesis <011-top-carries.rst>`_
   * - 17
     - group
     - GDS, whole sign-off from a clean checkout (SIGNOFF PASS)
     - +0.250
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - identical to runs 7, 8 and 14
     - `top setup at synthesis <011-top-carries.rst>`_
   * - 17
     - top
     - GDS, whole sign-off from a clean checkout (SIGNOFF FAIL: setup)
     - -0.051
     - -0.051
     - +0.051 (fast)
     - 0
     - 0 (main rules)
     - 557,730 um2 cells (flow's report)
     - `top setup at synthesis <011-top-carries.rst>`_
   * - 18
     - top
     - run 17's build with the third ECO round, hold round and final stage,
       whole sign-off (SIGNOFF PASS)
     - +0.078
     - 0
     - +0.051 (fast, func and shift)
     - 0
     - 0 (main rules)
     - 557,754 um2 cells, 86.5% utilization (cells and groups over the core)
     - `top setup at synthesis <011-top-carries.rst>`_
   * - E
     - top
     - run 18's build, the group views read back inside the top: run 18's
       views, then views of the new stage from run 18's group
     - not run
     - not run
     - not run
     - not run
     - not run
     - read-back 0.439 ns (run 18's views), 0.028 ns (new)
     - `release 1.0 <012-release.rst>`_
   * - F
     - top
     - run 19's build, the group views written again with each output's load
       set on top of its own wire, read back in both modes
     - not run
     - not run
     - not run
     - not run
     - not run
     - read-back 0.029 ns slow, 0.013 ns fast (pass)
     - `release 1.0 <012-release.rst>`_
   * - 19
     - group
     - GDS, whole sign-off from a clean checkout (SIGNOFF PASS), and with
       ``--release`` (SIGNOFF PASS)
     - +0.250
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - identical to runs 7, 8, 14 and 17
     - `release 1.0 <012-release.rst>`_
   * - 19
     - top
     - GDS, whole sign-off from a clean checkout (SIGNOFF PASS), and with
       ``--release`` (SIGNOFF PASS); own checks fail on one row of the group
       views' read-back (0.043 ns)
     - +0.109
     - 0
     - +0.049 (fast, func and shift)
     - 0
     - 0 (main rules)
     - 553,648 um2 cells (sign-off)
     - `release 1.0 <012-release.rst>`_
   * - 20
     - both
     - views run: group and top to GDS from a clean checkout of ed64a59, views
       and item 7 report (no sign-off run)
     - +0.105 (flow's report)
     - 0
     - +0.051 (fast, flow's report)
     - 0
     - not run
     - 557,184 um2 cells (top, flow's report)
     - `release 1.0 on the corrected views <013-release.rst>`_
   * - 21
     - group
     - GDS, whole sign-off from a clean checkout of the release commit
       (SIGNOFF PASS), and with ``--release`` (SIGNOFF PASS)
     - +0.250
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - identical to runs 7, 8, 14, 17 and 19
     - `release 1.0 on the corrected views <013-release.rst>`_
   * - 21
     - top
     - GDS, whole sign-off from a clean checkout of the release commit
       (SIGNOFF PASS), and with ``--release`` (SIGNOFF PASS); own checks pass;
       identical to run 20
     - +0.105
     - 0
     - +0.051 (fast, func and shift)
     - 0
     - 0 (main rules; the kit's extra rules: 0, ended after this landed, in
       `release 1.0.1 <014-release.rst>`_)
     - 557,184 um2 cells, 86.5% utilization
     - `release 1.0 on the corrected views <013-release.rst>`_
   * - 22
     - group
     - GDS, whole sign-off from a clean checkout of the release 1.0.1
       commit (SIGNOFF PASS), and with ``--release`` (SIGNOFF PASS)
     - +0.250
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - identical to runs 7, 8, 14, 17, 19 and 21
     - `release 1.0.1 <014-release.rst>`_
   * - 22
     - top
     - GDS, whole sign-off from a clean checkout of the release 1.0.1
       commit (SIGNOFF PASS), and with ``--release`` (SIGNOFF PASS); own checks
       pass; identical to runs 20 and 21
     - +0.105
     - 0
     - +0.051 (fast, func and shift)
     - 0
     - 0 (main rules; the kit's extra rules, on run 21's equal GDS: 0)
     - 557,184 um2 cells, 86.5% utilization
     - `release 1.0.1 <014-release.rst>`_
   * - 23
     - group
     - GDS and views, CLK_D2 padded to the read-side crossing (flow
       figures)
     - +0.213
     - 0
     - +0.048 (fast, an SRAM data input)
     - 0
     - not run
     - 195,453 um2 cells
     - `release 1.1, the clock structure <016-clock-structure.rst>`_
   * - 24
     - group
     - GDS and views, hold margin 0.13 ns (flow figures)
     - +0.195
     - 0
     - +0.085 (fast)
     - 0
     - not run
     - 195,888 um2 cells
     - `release 1.1, the clock structure <016-clock-structure.rst>`_
   * - 24
     - top
     - tree stage, one centre CLK_D4 gate (stage report); trial B with
       the centre CLK_D4 split into two gates
     - +0.092 (trial B +0.022, CLK_D4 -0.011)
     - 0 (trial B -0.027)
     - +0.060 (slow, stage report)
     - not run
     - not run
     - not kept
     - `release 1.1, the clock structure <016-clock-structure.rst>`_
   * - 25
     - group
     - the group of run 24 with table views; whole sign-off (SIGNOFF FAIL
       on ``rebuilt`` alone, its views changed)
     - +0.234
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 195,888 um2 cells, 60.2% utilization
     - `release 1.1, the clock structure <016-clock-structure.rst>`_
   * - 25
     - top
     - tree stage; global route stopped, still iterating after 36 min
     - +0.003
     - 0
     - +0.066 (fast, stage report)
     - 545 (a global route of the tree database with five congestion
       iterations)
     - not run
     - not kept
     - `release 1.1, the clock structure <016-clock-structure.rst>`_
   * - 26
     - group
     - GDS and views with both clock pins on a buf_16 in its constraints;
       whole sign-off (SIGNOFF FAIL on ``sdc``, the driver, and ``rebuilt``)
     - +0.250
     - 0
     - +0.089 (fast)
     - 0
     - 0
     - 195,790 um2 cells
     - `release 1.1, the clock structure <016-clock-structure.rst>`_
   * - 26
     - top
     - global route, Metal3 adjustment 0.35; detailed route started
     - +0.001 at the tree stage; -0.289 at global route in a session of our
       own (the stage report's -15.4 ns on 28 endpoints is not explained)
     - 0 at the tree stage
     - +0.051 (fast, tree stage)
     - 0
     - not run
     - 574,717 um2 cells at global route
     - `release 1.1, the clock structure <016-clock-structure.rst>`_
   * - 27
     - group
     - GDS and views, clock pins on a buf_16 in the flow's own sessions
       (flow figures)
     - +0.235
     - 0
     - +0.086 (fast)
     - 0
     - not run
     - 195,757 um2 cells
     - `release 1.1, the clock structure <016-clock-structure.rst>`_
   * - 27
     - top
     - global route on run 27's group; detailed route started
     - +0.032 at the tree stage; -0.465 at global route
     - 0 at the tree stage; -4.145 at global route
     - +0.053 (fast, tree stage)
     - 0
     - not run
     - not kept
     - `release 1.1, the clock structure <016-clock-structure.rst>`_
   * - 28
     - group
     - run 27's database kept (no stage changed); sign-off
     - +0.237
     - 0
     - +0.086 (fast)
     - 0
     - clean
     - 195,757 um2 cells, 60.2%
     - `release 1.1 <017-release-1.1.rst>`_
   * - 28
     - top
     - GDS, views and item 7 report of release 1.1; sign-off
     - +0.113
     - 0
     - +0.058 (fast)
     - 0
     - clean
     - 575,774 um2 cells, 87.1%
     - `release 1.1 <017-release-1.1.rst>`_
   * - 29
     - group
     - release run of 1.1 from a clean checkout of 8e9934d; sign-off, with
       and without ``--release``
     - +0.237
     - 0
     - +0.086 (fast)
     - 0
     - clean
     - 195,757 um2 cells, 60.2% (run 27's views, file for file)
     - `release 1.1 <017-release-1.1.rst>`_
   * - 29
     - top
     - release run of 1.1; sign-off, with and without ``--release``
     - +0.113
     - 0
     - +0.058 (fast)
     - 0
     - clean
     - 575,774 um2 cells, 87.1% (run 28's reports and views, file for file)
     - `release 1.1 <017-release-1.1.rst>`_
   * - 30
     - top
     - antenna ECO on copies of run 29's databases (``make eco``), views
       and item 7 report from its layout; sign-off in the ECO's
       configuration (no ``--record``), stricter antenna deck, own checks
     - +0.113
     - 0
     - +0.058 (fast)
     - 0
     - clean
     - 575,774 um2 cells, 87.1% (run 29's cells; 19 nets rerouted)
     - `release 1.1.1 <018-release-1.1.1.rst>`_
   * - 31
     - group
     - release run of 1.1.1 from a clean checkout of 52948d1; sign-off,
       with and without ``--release``
     - +0.237
     - 0
     - +0.086 (fast)
     - 0
     - clean
     - 195,757 um2 cells, 60.2% (run 29's database, file for file)
     - `release 1.1.1 <018-release-1.1.1.rst>`_
   * - 31
     - top
     - release run of 1.1.1: release 1.1's top (run 29's reports, file for
       file), the antenna ECO (run 30's GDS by ``strmcmp``), views, item 7;
       sign-off of both, with and without ``--release``; stricter antenna
       deck and own checks
     - +0.113
     - 0
     - +0.058 (fast)
     - 0
     - clean
     - 575,774 um2 cells, 87.1%; 19 nets rerouted by the ECO
     - `release 1.1.1 <018-release-1.1.1.rst>`_
   * - 32
     - group
     - release 1.2's RTL (gated packers and windows) from synthesis on a
       development build, 5 threads; sign-off without ``--record``: all
       checks pass but ``rebuilt`` and ``record``
     - +0.136
     - 0
     - +0.133 (fast)
     - 0
     - clean
     - 213,225 um2 cells, 63.1%; 17.08 mW on the workload
     - `release 1.2 layout <019-gated-channels.rst>`_
   * - 33
     - top
     - from synthesis on run 32's group views, 10 threads; views, item 7,
       sign-off without ``--record`` (FAIL: slack, electrical, rebuilt,
       levels, record) and own checks
     - -0.185
     - -0.378
     - +0.055 (fast)
     - 0
     - clean
     - 576,308 um2 cells, 87.1%; 86.9 mW on the workload
     - `release 1.2 layout <019-gated-channels.rst>`_
   * - 34
     - group
     - run 32's flow with the output ports held during hold repair to the
       group's margin; flow reports only
     - +0.074 (flow)
     - 0
     - +0.130 (fast, flow)
     - 0
     - clean
     - 213,000 um2 cells, 63.1%
     - `release 1.2 layout <019-gated-channels.rst>`_
   * - 35
     - top
     - from synthesis on run 34's views, 10 threads; stopped in its third setup ECO round
     - -0.038 (ECO estimate)
     - not read
     - not run
     - not read
     - not run
     - not read
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 36
     - group
     - shared ties at the SRAMs, early output registers, SRAM clock padding; stopped at the final stage (CLK_D2 -0.061 ns, slow)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 37
     - group
     - run 36 with the CLK_D2 bias changed; views; sign-off without ``--record`` (every check but ``rebuilt`` and ``record``)
     - +0.163
     - 0
     - +0.048 (fast)
     - 0
     - clean
     - 213,453 um2 cells, 63.2%; 17.37 mW on the workload
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 38
     - top
     - from synthesis on run 37's views, 10 threads; flow reports only
     - +0.104
     - 0
     - +0.059 (fast)
     - 0
     - clean
     - 576,206 um2 cells
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 39
     - group
     - run 37 with no scan chain starting behind a ``beam_sum`` port; stopped at the final stage (CLK_D2 -0.068 ns, slow)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 40
     - group
     - settings' active gate one level up, no delay buffers, ungated aim, CLK_D2 bias 0.055 / 0.045; views; sign-off without ``--record``
     - +0.105
     - 0
     - +0.075 (fast)
     - 0
     - clean
     - 212,234 um2 cells, 63.0%; 17.02 mW on the workload
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 41
     - top
     - from synthesis on run 40's views, 10 threads; flow reports only
     - -0.091
     - -0.179
     - +0.053 (fast)
     - 0
     - clean
     - not read
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 42
     - group
     - early output registers padded against the gated registers at both corners; views; sign-off without ``--record``
     - +0.122
     - 0
     - +0.075 (fast)
     - 0
     - clean
     - 212,190 um2 cells, 63.0%; 17.01 mW on the workload
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 43
     - top
     - from synthesis on run 42's views, 10 threads; flow reports, views and item 7
     - -0.048
     - -0.057
     - +0.051 (fast)
     - 0
     - clean
     - 575,448 um2 cells
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 44
     - group
     - run 42 with the early output registers aimed ahead on the estimate and their ports judged on the extracted group; views; sign-off without ``--record``
     - +0.223
     - 0
     - +0.080 (fast)
     - 0
     - clean
     - 212,158 um2 cells, 63.0%; 17.00 mW on the workload
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 45
     - top
     - from synthesis on run 44's views, 10 threads, nets over the slew limit routed again in the ECO; views, item 7, sign-off without ``--record`` (FAIL: antenna, rebuilt, levels, record), own checks (pass)
     - +0.084
     - 0
     - +0.036 (fast)
     - 0
     - clean
     - 576,200 um2 cells; 86.79 mW on the workload
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 46
     - top
     - run 45 from its hold round, with the hold margin 0.02 ns higher and up to two more antenna repairs; sign-off's ``antenna`` and ``slack`` only (pass)
     - +0.084
     - 0
     - +0.036 (fast)
     - 0
     - clean
     - not read
     - `release 1.2 closure <020-release-1.2-closure.rst>`_
   * - 47
     - group
     - commit d09f83c's flow rebuilt from synthesis; stricter antenna deck on its GDS (10 markers, ``net4090`` at 236.60)
     - +0.182
     - 0
     - +0.075 (fast)
     - 0
     - clean
     - 212,169 um2 cells, 63.0%
     - `SRAM pin diodes <021-sram-pin-diodes.rst>`_
   * - 48
     - group
     - diodes at every SRAM signal pin, CLK_D2 bias of run 47's flow; stopped at its final stage (CLK_D2 +0.085 ns, slow); GDS streamed by hand for the antenna deck (no marker)
     - not read
     - not read
     - not read
     - 0
     - clean
     - not read
     - `SRAM pin diodes <021-sram-pin-diodes.rst>`_
   * - 49
     - group
     - run 48 with the CLK_D2 bias set to run 48's figures; stricter antenna deck (no marker) and its fault; sign-off without ``--record`` (FAIL: electrical, fanout 9 at ``clkbuf_1_1__f_clk/X``)
     - +0.072
     - 0
     - +0.068 (fast)
     - 0
     - clean
     - 215,799 um2 cells, 63.6%
     - `SRAM pin diodes <021-sram-pin-diodes.rst>`_
   * - 50
     - group
     - release 1.1.1's flow (commit 52948d1) rebuilt from synthesis; stricter antenna deck on its GDS only (no marker)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `SRAM pin diodes <021-sram-pin-diodes.rst>`_
   * - 51
     - group
     - run 49 with dummy loads taken off clock nets over the fanout limit; stricter antenna deck (no marker) and its fault (8 markers); sign-off without ``--record`` (29 passed; FAIL only rebuilt, record)
     - +0.073
     - 0
     - +0.056 (fast)
     - 0
     - clean
     - 215,402 um2 cells, 63.5%; 17.158 mW on the workload
     - `SRAM pin diodes <021-sram-pin-diodes.rst>`_
