Release note
============

Release 1.1.1 is the hand-off that the chip team takes, in place of release
1.1. It is release 1.1's layout with one change made by an ECO on its
routed top: a metal jumper on the one net that the stricter antenna deck
found over its cumulative ratio. The RTL and the flow's stage scripts are
release 1.1's, make rebuilds release 1.1's final top database, and
``eco/antenna.tcl`` (in commit 52948d1) changes only wires on it. Its release commit is
52948d1, and its release run is run 31: one ``make signoff`` from a
clean checkout of 52948d1 with an empty build folder, the ECO
included. The record is ``runs/018-release-1.1.1.rst``.

Release 1.1, commit 8e9934d (run 29), stays buildable with ``git checkout
8e9934d`` and ``make signoff``, and so does release 1.0.1 (commit 2663bca,
run 22); their sections follow.

Release 1.2, not cut
--------------------

Release 1.2 is on main and has no release run yet, so release 1.1.1 stays
the hand-off. It puts each group's packer storage, serializer and fine
delay on gated clocks: 32 phase gates a group write the packers' storage by
index, and one gate a channel loads a 64-bit window once in 32 edges, from
which the tap select takes the specification's tap. The function at both
levels' ports is unchanged cycle for cycle. On run 32's development build
the group takes 17.1 mW on the sign-off command's workload runs, against
36.3 mW in release 1.1.1. Both flows lower the cumulative antenna limits by
1% for their post-route check and repair, so release 1.2's top needs no
ECO, and the antenna ECO's script and configuration are gone from main.
The record is ``runs/019-gated-channels.rst``.

Release 1.1.1
-------------

What changed
~~~~~~~~~~~~

- Antenna ECO (``eco/antenna.tcl``, ``make eco``): every gate at 99% or more
  of a cumulative antenna limit by check_antennas, which reads 0.34% below
  the deck on this net, gets its riser moved from the layer below the
  violating one to the layer above. On release 1.1's top that is
  ``wire9732/A`` on ``net7198``: Metal3 cumulative ratio 199.71 before and
  4.91 after (the deck: 200.39 before, no marker after). No cell was added,
  moved or resized. The router reworks the pin access of 18 other nets as
  well; the record names all 19.
- The ECO's layout ships. Its sign-off configuration
  (``signoff/cwbf_top_eco.toml``) has the top's locked limits and a
  ``[frozen]`` table against release 1.1's final database, and compares
  the hand-off views. ``signoff/cwbf_top.toml`` still signs release 1.1's
  database, which the ECO starts from.
- Hand-off views: written from the ECO's layout. The top's LEF and the item
  7 report are release 1.1's; the Liberty views move within rounding. The
  hand-off SDC now counts a CLK_D4 output's reference register's gate, so
  ``scan_out[17]`` and ``scan_out[18]`` time as the top's own SDC does
  (0.0001 ns, against 0.0117 ns in release 1.1), and the check holds every
  port to 0.001 ns.
- Top mutant 31 (``rst_stage3_group1`` without its asynchronous reset) is
  caught by the clock generator's unit bench, which now reads every reset
  output just after ``rst_n`` falls; the ECO's sign-off plants it as a
  fault case. The sign-off command's mutants check still counts it as a
  survivor.

Sign-off state of run 31
~~~~~~~~~~~~~~~~~~~~~~~~

- ``cwbf_group``: SIGNOFF PASS, 30 checks, ``rebuilt`` 4 of 4; with
  ``--release`` SIGNOFF PASS, 31 checks.
- ``cwbf_top`` (release 1.1's database, which the ECO starts from): SIGNOFF
  PASS, 30 checks; with ``--release`` SIGNOFF PASS, 31 checks.
- ``cwbf_top-eco`` (the layout that ships): SIGNOFF PASS, 33 checks,
  ``frozen`` 15 of 15, ``rebuilt`` 19 of 19, ``faults`` 1 of 1; with
  ``--release`` SIGNOFF PASS, 34 checks.
- Own checks: OWN CHECKS PASS; the stricter antenna deck finds no marker in
  31 rule checks; the scan shift simulations, the four-state check, the unit
  benches and the bank port proof pass. ``make signoff`` exits with status
  0.
- The kit's extra DRC rules, in their own configuration
  (``signoff/cwbf_top_extra_rules.toml``, ``--only drc``), find no marker in
  862 rules on the ECO's GDS (run 30's, equal to run 31's by ``strmcmp``;
  1 h 4 min).

Every figure of release 1.1 is kept: item 7 at most 0.318 ns slow and
0.169 ns fast, non-common latency at most 1.454 ns, flat skew at most
0.378 ns (CLK), setup +0.237 / +0.113 ns and hold +0.086 / +0.058 ns
(group / top), the group views read back within 0.028 ns, power 36.3 /
163.9 mW. The record sets them beside release 1.1's.

Open in release 1.1.1
~~~~~~~~~~~~~~~~~~~~~

- Flat timing's hold inside the groups at the top's clock arrival is
  +0.034 ns (fast, an SRAM data pin of ``u_group3``): over zero, under the
  +0.05 ns asked of each level's own sign-off figure, which both levels
  meet.
- The next full layout should lower the cumulative antenna limits by 1% in
  the flow's own check after each detailed route (the record says why).
  This release does not change the frozen flow.
- Fill, R27, dynamic IR, ATPG and a chip-level router, as in release 1.1.

Release 1.1
-----------

What changed
~~~~~~~~~~~~

- Clock generator (``rtl/cwbf_clkgen.sv``): four CLK_D4 gates, each with
  its own enable copy, at the trunk taps of the logic that they clock (two
  at the centre tap, one at group 0's tap for the second CIC, one at group
  3's tap for the half-bands), and the reset stages of the second CIC, the
  half-bands and each group on CLK gates at their own taps. The gates see
  the same CLK edges as before, so the cycle behaviour, the model and the
  reset tests are unchanged (design review R29 to R34).
- Top flow: fences for the second CIC and the half-bands at the strip's
  ends, a pair buffer at each shared tap, a buf_16 after each group gate, the
  balancing delay ahead of each tap's buffer, each reset stage at the middle
  of its registers' range, and the routed ECO's balance on all of it, with
  each pad swap measured on arrivals searched again.
- Group flow: CLK_D2 padded until the read-side CLK_D2 registers meet the
  CLK registers that they feed within 0.05 ns at both corners.
- Views: the group views' clock tree paths are tables over the clock-pin
  slew, read back by ``make check-group-views`` (R28). The hand-off SDC
  counts a clock's first gate where it has several.
- Control mutant 93 is proved equivalent at the SRAM pins
  (``make prove-bank-ports``).
- The non-common latency row is off ``signoff/pending``, which is gone.

Sign-off state of run 29
~~~~~~~~~~~~~~~~~~~~~~~~

- ``cwbf_group``: SIGNOFF PASS, 30 checks, ``rebuilt`` 4 of 4; with
  ``--release`` SIGNOFF PASS, 31 checks.
- ``cwbf_top``: SIGNOFF PASS, 31 checks, ``rebuilt`` 19 of 19; with
  ``--release`` SIGNOFF PASS, 32 checks.
- Own checks: OWN CHECKS PASS; the scan shift simulations, the four-state check,
  the unit benches and the bank port proof pass; the stricter antenna deck
  finds one net (below).

Figures of runs 28 and 29
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 29 repeats run 28 figure for figure.

.. list-table::
   :header-rows: 1

   * - figure (slow unless named)
     - limit
     - release 1.0.1 (runs 21, 22)
     - release 1.1 (runs 28, 29)
   * - non-common latency, worst row
     - 1.5 ns
     - 1.879 (top CLK)
     - 1.454 (``u_group0`` CLK, ``u_group3`` CLK_D2)
   * - item 7, worst row, slow / fast
     - 0.5 ns
     - 0.499 / 0.307
     - 0.318 / 0.169
   * - flat skew within a domain
     - 0.6 ns
     - 0.54 (CLK_D4)
     - 0.378 (CLK, flat over the top and the groups)
   * - setup, group / top
     - >= 0
     - +0.250 / +0.105 ns
     - +0.237 / +0.113 ns
   * - hold, group / top
     - >= 0
     - +0.054 / +0.051 ns
     - +0.086 / +0.058 ns
   * - power on the workload, group / top
     - 
     - 36.3 / 163.7 mW
     - 36.3 / 163.9 mW
   * - static IR drop, group / top
     - 1.5%
     - 0.15 / 0.91%
     - 0.15 / 0.91%
   * - outline, group / top
     - 610,000 / 3,650,000 um2
     - 603,738 / 3,614,285 um2
     - unchanged

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.1.1 closes the first, third and fourth of these.

- The stricter antenna deck finds one net over the limit: ``net7198``, a
  two-pin net between two of the route stage's repeaters, mostly on Metal3,
  without a diode, at a cumulative ratio of 200.39 against 200 (OpenROAD's
  check reads 199.71, so the flow added no diode). The kit's own antenna deck, unchanged, finds no marker on run 29's checked GDS (18 min at 4 threads); the stricter copy differs from it only in counting a diffusion at the metal steps that already join it to the gate. The sign-off command's notes on closing say that a ratio of up to 220 against 200 in such a stricter copy may stand; the project's check allows none, so it stays failed and listed.
- Flat timing's hold inside the groups at the top's clock arrival is
  +0.034 ns (fast, an SRAM data pin of ``u_group3``): over zero, under the
  +0.05 ns that release 1.1 asks of each level's own sign-off figure
  (+0.086 ns group, +0.058 ns top).
- The hand-off SDC's CLK_D4 output budgets (``scan_out[17]``,
  ``scan_out[18]``) time up to 0.012 ns apart from the top's own SDC; the
  view check allows those outputs 0.02 ns.
- Top mutant 31 of run 28's draw (``rst_stage3_group1`` never reset)
  survives without a test; the mutants check passes (28 of 30).
- Fill, R27, dynamic IR, ATPG and a chip-level router, as in release 1.0.1.

Release 1.0.1
-------------

What changed
~~~~~~~~~~~~

- The hand-off timing views are written in one fixed order.
  ``write_timing_model`` gives a pin's timing groups in an order that
  changes from one session to the next, and the group's view stage kept it,
  so one clean ``make signoff`` of release 1.0 on another machine built
  group views with the timing groups of pins ``rst_n`` and ``scan_en`` in
  another order and failed ``[[rebuilt]]`` at the group (and ``levels`` at
  the top). ``flow/views/liberty_order.py`` now puts each pin's timing
  groups in order of related pin, then timing type, and the group's and the
  top's view stages both run it.
- The group's three timing views in ``views/`` are released again in that
  order. Each holds release 1.0's timing groups, the same text, with those
  of ``rst_n`` and ``scan_en`` moved (``clk`` before ``clk_d2``). The top's
  views and every other committed view are release 1.0's, byte for byte.
- Nothing else that a flow, view or sign-off stage reads changed: RTL,
  constraints, flow scripts and sign-off configurations are release 1.0's,
  and run 22 built release 1.0's databases (below).

Sign-off state of run 22
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - sign-off command
     - project's own checks
   * - ``cwbf_group``
     - SIGNOFF PASS, 30 checks, ``rebuilt`` 4 of 4 items; with ``--release``
       SIGNOFF PASS, 31 checks; every figure as run 21's
     - pass, with every group row of the item 7 report
   * - ``cwbf_top``
     - SIGNOFF PASS, 31 checks, ``rebuilt`` 19 of 19 items; with
       ``--release`` SIGNOFF PASS, 32 checks; every figure as run 21's but the control
       mutants (19 of 20 caught, against 20 of 20)
     - OWN CHECKS PASS, figure for figure as run 21; the scan shift
       simulations of all twenty chains, the four-state check, the two unit
       benches and the stricter antenna deck (no marker in 31 rule checks)
       pass

The kit's extra DRC rules, which the sign-off command leaves out of a top of
over 10,000 cells, ran in their own configuration
(``signoff/cwbf_top_extra_rules.toml``, ``--only drc``) on run 21's top
GDS, which equals run 22's by ``strmcmp``, and ended after 4 h 0 min: PASS,
no marker in 862 rules. The groups are black boxes there, judged by the
group's own sign-off, which runs the extra rules at its size.

Release 1.0
-----------

.. note::

   Release 1.0's clean rebuild can fail ``[[rebuilt]]`` at the group: its
   group view stage writes a pin's timing groups in an order that changes
   from one session to the next. One ``make signoff`` from a clean checkout
   of b830273 (release 1.0 and its records) with an empty build folder, on
   another machine, ended with the group in SIGNOFF FAIL on ``rebuilt``
   (1 of 4 items; each group Liberty view had 20 entries in ``rst_n`` and
   ``scan_en`` that differed from the view just built, such as
   ``cwbf_group/rst_n/timing/related_pin (clk_d2 against clk)``) and the
   top in SIGNOFF FAIL on ``levels`` alone; every other check passed with
   run 21's figures. Rebuild release 1.0.1 instead.

Release 1.0's release commit is 7c79fa3, and its release run is run 21: one
``make signoff`` from a clean checkout of 7c79fa3 with an empty build folder.
``signoff run --release`` then ran at each level on run 21's build from
commit 6d1090b, which adds to 7c79fa3 only run 21's figures in
``runs/signoff.csv``; no input of a flow or view stage differs. Both levels
pass the sign-off command in run 21 and with ``--release``, the committed
views equal the ones run 21 built, and the project's own checks, the scan
shift simulations, the four-state check and the unit benches pass on it, so
release 1.0 is cut on run 21.

``make signoff`` itself ended run 21 with exit status 2: the stricter
antenna check, added beside the own checks for this release, could not
write its report, because the script handed KLayout a relative path, which
KLayout reads from the GDS's folder. The check failed, as a check that cannot
run must. Commit b6fbd4d gives KLayout absolute paths, changes nothing that
a flow or view stage reads, and the check then passed on run 21's build
(no marker in 31 rule checks, 20.3 min at 4 threads).

Contents
~~~~~~~~

- RTL (``rtl/``), frozen, with the bridge payload, output FIFO reset and
  sample counter changes that the design review gives reasons for (R13, R15,
  R16, R21).
- The bit-exact model (``model/``), the top and group testbenches and the
  bridge and register-file unit benches (``tb/``), with their vectors in
  ``tests/cases/``.
- Constraints by level and mode (``constraints/``), and the sign-off
  configurations with the locked limits (``signoff/``).
- The flow for both levels (``flow/``): synthesis, floorplan, scan, power
  grid, placement by clock domain at the top, clock trees, routing, the
  routed ECO, GDS, and the hand-off views (``make views``, ``make item7``).
- The small hand-off views (``views/``): each level's LEF, Liberty at three
  corners, stand-alone SDC per mode and corner and ``views.txt``, and the
  item 7 report. Run 20 wrote them from a clean build of ed64a59, whose flow
  and view stages are those of the release commit, and run 21 built them
  again equal (the sign-off runs' ``[[rebuilt]]`` comparison). GDS, SPEF and
  netlists are rebuilt by ``make views`` (see ``views/README.md``).
- The specification, interface description, design review, integration
  notes and this note (``doc/``), and the run records (``runs/``).

Changes since run 19
~~~~~~~~~~~~~~~~~~~~

- The group's view stage sets each output's load on top of the group's own
  wire behind the port, so the measured clock-to-output tables no longer
  stay flat up to that wire (the read-back miss of run 19 on
  ``u_group2/scan_out[3]``).
- ``make check-group-views`` reads the group views back at the typical
  corner as well as the slow and fast ones.
- ``make check-antenna-strict`` runs the kit's antenna deck with a diode
  counted only at the metal steps that join it, on the top's checked GDS,
  beside the own checks in ``make signoff``.

Sign-off state of run 21
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - sign-off command
     - project's own checks
   * - ``cwbf_group``
     - SIGNOFF PASS, 30 checks; with ``--release`` SIGNOFF PASS, 31 checks
       (run 21, figure for figure as runs 17 and 19)
     - pass, with every group row of the item 7 report (at most 0.488 ns
       slow, 0.213 ns fast)
   * - ``cwbf_top``
     - SIGNOFF PASS, 31 checks: setup +0.105 ns, hold +0.051 ns, the
       committed views and item 7 report rebuilt equal (19 of 19); with
       ``--release`` SIGNOFF PASS, 32 checks, the recorded figures compared
     - pass (OWN CHECKS PASS): flat timing in both modes at the slow and
       fast corners (func slow setup +0.105 ns), the group views' read-back
       (0.028 ns slow, 0.012 ns fast, 0.017 ns typical, tolerance 0.03 ns),
       the item 7 report on every row (top 0.499 and 0.295 ns slow), clock
       skew and insertion delay, hold-buffer area, utilization and TopMetal2
       spacing; the scan shift simulations of all twenty chains, the
       four-state check and the two unit benches pass, and so does the
       stricter antenna deck after the path fix above

The sign-off command leaves the kit's extra DRC rules out of a top of over
10,000 cells. Run in a configuration of their own
(``signoff/cwbf_top_extra_rules.toml``, ``--only drc``) on run 20's top,
whose GDS equals run 21's, they were started at 18:00 with a patience of six hours and had not ended when this note landed (on run 19's top they passed, 3 of 3 items, in 3 h 6 min); the group's own sign-off runs them at its
size (862 rules). Run again on run 21's build for release 1.0.1, they passed with no
marker (see Release 1.0.1).

Run 21's record (``runs/013-release.rst``) gives its figures beside run
19's and says where and why they differ.

Open
----

- The non-common clock latency, over its 1.5 ns budget at the top (CLK
  1.879 ns, CLK_D4 1.873 ns) and in the groups' CLK_D2 (1.609 to
  1.624 ns), is in ``signoff/pending`` with its cause. The item 7 report,
  which judges the skew that the budget was to bound, passes every row, with
  1 ps to spare on its worst top row (0.499 ns, the removal check from the
  core reset stage into ``u_halfband2``) and 12 ps on its worst group row.
- The block carries no fill. The kit's density deck finds every layer of the
  top but GatPoly under its minimum density (Activ 30.8% against 35%; Metal1 to Metal5 26.1, 12.6, 14.8, 11.4 and 9.2% against 35%; TopMetal1 7.8% and TopMetal2 22.7% against 25%), so the chip's fill step must
  fill over the block (integration notes, Fill, density and antennas).
- The top's port budgets take their reference register from another set when
  the groups are behind their views, so the sign-off command launches
  ``mod_bit`` about 0.08 ns earlier than flat timing does (design review
  R27). Flat timing, which passes, is the check that binds there.
- The groups' clock tree paths in their views are scalar, at run 18's
  clock-pin slews, and nothing reads them back (R28).
- Control mutant 93 of the top's draw (``rtl/cwbf_bank.sv:56``: the SRAM
  port registers load at odd phases too) survives in runs 19 and 22; the
  sign-off command set it aside by its rule in run 21. The mutants check
  passes (19 of 20 control mutants caught, against at least 70%). Read from
  the RTL, the mutant differs only if a channel's coarse delay changes
  between an even and the next odd CLK edge; no bench has been written for
  it, and it has not been proven equivalent.

Not run
-------

- Dynamic IR drop: the sign-off command judges static drop only, and the
  project has no vectorless or vector-based dynamic analysis.
- Test-pattern generation and fault coverage: the scan chains are flushed in
  simulation, but no pattern generator has been run.
- A chip-level router or power-grid tool against the abstract: there is no
  chip database here to run one in.
- The item 7 report and flat timing at the typical corner: they run at the
  slow and fast corners only, where the sign-off runs find setup and hold
  tightest (the top's typical corner: setup +1.915 ns, hold +0.113 ns); the
  group views' read-back covers the typical corner.
