Release note
============

Release 1.0 is the hand-off that the chip team takes at its floorplan
freeze. Its candidate is run 19, one ``make signoff`` from a clean checkout
of commit c3bbae5 with an empty build folder, with ``signoff run
--release`` at each level on that build from commit aa65f45, which adds to
c3bbae5 only the views that run 19 wrote (``views/``), their comparison in
the sign-off configurations (``[[rebuilt]]``) and run 19's figures; no input
of a flow stage differs. Both levels pass the sign-off command, but one of
the project's own checks fails on run 19 (the group views' read-back, below),
so release 1.0 is not cut yet.

Contents
--------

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
- The small hand-off views of run 19 (``views/``): each level's LEF, Liberty
  at three corners, stand-alone SDC per mode and corner and ``views.txt``,
  and the item 7 report. GDS, SPEF and netlists are rebuilt by ``make
  views`` (see ``views/README.md``).
- The specification, interface description, design review, integration
  notes and this note (``doc/``), and the run records (``runs/``).

Changes since runs 17 and 18
----------------------------

- The group's timing views are tables over the slew at the group's clock
  and data pins, with the group's derates in their setup and hold arcs
  (design review R24, R25). The top's flow, ECO and sign-off time the
  groups through them.
- ``make check-group-views`` reads the group views back inside the top at
  every group pin against flat timing, and is part of ``make own-checks``.
- ``make signoff`` writes the hand-off views before the top's sign-off run,
  which compares them with the committed ones.

Sign-off state of run 19
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off command
     - project's own checks
   * - ``cwbf_group``
     - SIGNOFF PASS, 29 checks; with ``--release`` SIGNOFF PASS, 31 checks
       (run 19, figure for figure as run 17)
     - pass, with every group row of the item 7 report (at most 0.425 ns
       slow, 0.167 ns fast)
   * - ``cwbf_top``
     - SIGNOFF PASS, 30 checks: setup +0.109 ns, hold +0.049 ns; with
       ``--release`` SIGNOFF PASS, 32 checks, the comparison of the committed views and the recorded figures included
     - fail in one item: the group views' read-back finds
       ``u_group2/scan_out[3]`` 0.043 ns early through the slow view
       (tolerance 0.03 ns). Flat timing in both modes at the slow and fast
       corners (func slow setup +0.116 ns), the item 7 report on every row
       (top 0.413 and 0.402 ns slow), clock skew and insertion delay,
       hold-buffer area, utilization and TopMetal2 spacing pass, and so do
       the scan shift simulations of all twenty chains, the four-state check and the two unit benches

Run 19's record (``runs/012-release.rst``) gives its figures beside run
18's, and says where and why they differ.

Open
----

- The group views' read-back miss on ``u_group2/scan_out[3]`` (0.043 ns at
  the slow corner), in ``signoff/pending`` with its cause: the view stage's
  measured output tables were flat below the group's own wire capacitance
  behind an output. The stage now sets each output's load on top of that
  wire, and the read-back of views so written passes inside run 19's top
  (trial F, 0.029 ns slow). The fix changes the group views, so the release
  run must be made again.
- The non-common clock latency, over its 1.5 ns budget at the top (CLK
  1.913 ns, CLK_D4 1.888 ns) and in the groups' CLK_D2 (1.605 to 1.634 ns),
  is in ``signoff/pending`` with its cause. The item 7 report, which judges
  the skew that the budget was to bound, passes every row.
- The top's port budgets take their reference register from another set when
  the groups are behind their views, so the sign-off command launches
  ``mod_bit`` about 0.08 ns earlier than flat timing does (design review
  R27). Flat timing, which passes, is the check that binds there.
- The groups' clock tree paths in their views are scalar, at run 18's
  clock-pin slews, and nothing reads them back (R28).
- The kit's extra DRC rules on the top: started on run 19's GDS at 14:34 with a patience of six hours, and not ended when this landed (on run 18's top a trial had not ended after the default three hours).

Not run
-------

- The kit's stricter antenna deck on the top's GDS at the groups' edges.
- The density rules on either level.
- Dynamic IR drop, and test-pattern generation and coverage.
- A chip-level router or power-grid tool against the abstract.
- The item 7 report, flat timing and the group views' read-back at the
  typical corner.
