Release note
============

Release 1.0 is the hand-off that the chip team takes at its floorplan
freeze. Both levels now end their whole sign-off runs in SIGNOFF PASS: the
channel group in run 17, one ``make signoff`` from a clean checkout with an
empty build folder, and the top in run 18, which reran the top flow from
its routed ECO on run 17's build at commit d7530f7. Release 1.0 is not cut
yet: its candidate must be one clean ``make signoff`` of the release commit,
and run 18 is not that run.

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
- The specification, interface description, design review, integration
  notes and this note (``doc/``), and the run records (``runs/``).

``make views`` builds, for ``cwbf_group`` and ``cwbf_top``: GDS (the top's
whole, with the groups in full), LEF abstract with pins, obstructions and
supply pins, Liberty at the slow, typical and fast corners from extracted
parasitics, Verilog netlists with and without supply pins, SPEF per corner,
and a stand-alone SDC per mode and corner. Each level's ``views.txt`` says
what each view rests on. ``make item7`` writes the item 7 report.

Sign-off state of runs 17 and 18
--------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off command
     - project's own checks
   * - ``cwbf_group``
     - SIGNOFF PASS, 29 checks (run 17)
     - pass, with every group row of the item 7 report (0.270 to 0.384 ns
       slow)
   * - ``cwbf_top``
     - SIGNOFF PASS, 30 checks (run 18): setup +0.078 ns, hold +0.051 ns
     - pass (run 18): flat timing in both modes at the slow and fast
       corners, item 7 on every row (top 0.413 and 0.321 ns slow), clock
       skew and insertion delay, hold-buffer area, utilization, TopMetal2
       spacing; the scan shift simulation and the four-state check pass

``signoff/pending`` lists one item of the project's own: the non-common
clock latency (top 1.85 ns, group CLK_D2 up to 1.502 ns, against 1.5 ns).
The group's Liberty view is about 0.1 ns optimistic on its outputs (its
clock-to-output arcs ignore the slew at its clk pin), so an integrator
should judge the group's outputs by flat timing; see the integration notes
and the record of runs 16 to 18.

Not run
-------

- The kit's extra DRC rules on the top: the sign-off command leaves them out
  over 10,000 cells, as at a release; they ran clean on run 6. The density
  rules on either level.
- The kit's stricter antenna deck on the top's GDS at the groups' edges.
- Dynamic IR drop, and test-pattern generation and coverage.
- A chip-level router or power-grid tool against the abstract.
- The item 7 report and flat timing at the typical corner.
- A clean ``make signoff`` at the latest commit: run 18 rests on run 17's
  build.
