Release note
============

Release 1.0 is the hand-off that the chip team takes at its floorplan
freeze. Its candidate is run 8: one ``make signoff`` from a clean checkout of
commit d12ea50 with an empty build folder. The channel group passed; the top
did not, so 1.0 is not released yet.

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

Sign-off state of run 8
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off command
     - project's own checks
   * - ``cwbf_group``
     - SIGNOFF PASS, 29 checks
     - pass, except two item 7 rows measured at the top (below)
   * - ``cwbf_top``
     - SIGNOFF FAIL: slack (setup -0.591 ns), electrical (slew, capacitance,
       fanout), clocks (one pin's slew)
     - flat timing fails at the slow corner in functional mode; item 7 fails
       two group rows (0.503 and 0.508 ns); the scan shift simulation, the
       four-state check, clock skew and insertion delay, hold-buffer area,
       utilization and TopMetal2 spacing pass; the views read back within
       0.027 ns

``signoff/pending`` lists each miss with its figure and cause, and two items
of the project's own: the item 7 rows and the non-common clock latency (top
1.84 ns, group CLK_D2 up to 1.504 ns, against 1.5 ns). The commits after
d12ea50 change the top's flow for the electrical, clock-slew and item 7
misses; they have not been run to the end. The setup miss has no fix yet.

Not run
-------

- The kit's extra DRC rules on the top: the sign-off command leaves them out
  over 10,000 cells, as at a release; they ran clean on run 6. The density
  rules on either level.
- The kit's stricter antenna deck on the top's GDS at the groups' edges.
- Dynamic IR drop, and test-pattern generation and coverage.
- A chip-level router or power-grid tool against the abstract.
- The item 7 report and flat timing at the typical corner.
- A clean ``make signoff`` at the latest commit.
