Release note
============

Release 1.0 is the hand-off that the chip team takes at its floorplan
freeze. Its candidate is run 14: one ``make signoff`` from a clean checkout
of commit 2ce11d4 with an empty build folder, 98 minutes. The channel group
passed; the top did not, so 1.0 is not released yet.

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

Sign-off state of run 14
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off command
     - project's own checks
   * - ``cwbf_group``
     - SIGNOFF PASS, 29 checks
     - pass, with every group row of the item 7 report (0.27 to 0.355 ns)
   * - ``cwbf_top``
     - SIGNOFF FAIL: slack open (setup -0.101 ns on 12 endpoints), and the
       electrical and clock-slew rows of the pending list failed because
       nothing failed under them any more
     - flat timing fails at the slow corner in functional mode on the same
       paths; item 7 fails the top's CLK to CLK_D4 row (0.575 ns); the scan
       shift simulation, the four-state check, clock skew and insertion
       delay, hold-buffer area, utilization and TopMetal2 spacing pass; the
       views read back within 0.027 ns

``signoff/pending`` lists the setup miss with its figure and cause, and three
items of the project's own: the item 7 row, flat timing on the same paths,
and the non-common clock latency (top 1.82 ns, group CLK_D2 up to 1.501 ns,
against 1.5 ns). The two stale rows were removed after run 14; the
sign-off command run again on run 14's build with the new list ended in
SIGNOFF OPEN (30 checks passed, setup open). The commit
after 2ce11d4 drops the routed ECO's pin swaps; on run 14's routed database
its two rounds end at -0.06 ns by the flow's own timing (run 15), which is
still a setup miss, and it has not been run whole.

Not run
-------

- The kit's extra DRC rules on the top: the sign-off command leaves them out
  over 10,000 cells, as at a release; they ran clean on run 6. The density
  rules on either level.
- The kit's stricter antenna deck on the top's GDS at the groups' edges.
- Dynamic IR drop, and test-pattern generation and coverage.
- A chip-level router or power-grid tool against the abstract.
- The item 7 report and flat timing at the typical corner.
- A clean ``make signoff`` at the latest commit (the ECO without pin swaps).
