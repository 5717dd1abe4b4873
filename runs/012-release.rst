Release 1.0: group views over slew, and the release run
======================================================

Runs 17 and 18 (`top setup at synthesis <011-top-carries.rst>`_) ended both
levels in SIGNOFF PASS, but the top's sign-off and its routed ECO timed the
groups through a Liberty view that was scalar in the slew at the group's
pins (design review R24). This record covers the new group views, the
read-back of those views inside the top (trial E, on run 18's build), and
run 19, the clean ``make signoff`` of the release commit with the release
bars and the kit's extra DRC rules on its top.

Diagnosis
---------

The group's view came from one write_timing_model run a corner, with the
clock ports ideal and no input transition. In the top, the group's clock gate
(``sg13g2_slgcp_1``, the kit's only size) drives each group's ``clk`` pin at
0.255 to 0.261 ns (slow corner, run 18, at the group's first clock buffers in
flat timing), and the top drives the data pins at 0 to 0.79 ns (median
0.097 ns). A read-back of the group pins inside the top (below), run on run
18's build, found the view up to 0.18 ns off at derates of 1.0, and up to
0.44 ns off with the top's derates.

Three more faults turned up on the way, each measured on run 18's group:

- write_timing_model's clock-to-output tables rise too steeply with the load
  (1.27 against 0.96 ns/pF on ``beam_sum[3]``, slow), and the view's output
  pins carry the group's own wire as capacitance, which the top then counts
  again. Together they left the view 0.01 to 0.09 ns late at the top's loads.
- write_timing_model leaves the derates out of its setup and hold arcs, and
  the top derates no check arc, so the group's 5% OCV on its input paths was
  lost: 0.03 to 0.16 ns of setup at the slow corner (R25, from a second
  reading of the new views).
- With the groups behind their views, the top's port budgets take their
  reference register from another set of registers, so the sign-off run
  launches ``mod_bit`` 0.079 ns earlier than flat timing does (R27, open).

The change
----------

- ``flow/cwbf_group/views.tcl`` writes the model for each pair of 7
  clock-pin and 7 data-pin slews (0.01 to 0.7 ns and 0.01 to 1.0 ns), reads
  each output's arrival and slew at the port for each clock-pin slew and each
  load without derates, and, in a session of its own without port delays or
  uncertainty, reads each input's setup and hold from its slacks with the
  group's derates.
- ``flow/cwbf_group/merge_view.py`` joins them into one Liberty file a corner:
  clock to output over clock-pin slew and load, setup and hold over data-pin
  and clock-pin slew, the clock tree paths scalar at run 18's slews, output
  pins without capacitance. ``make check-merge-view`` proves it on a small
  grid of known figures and sees it stop on four broken grids;
  ``make check-merge-view-faults`` sees five broken copies fail.
- ``make check-group-views`` (in ``make own-checks``) reads every pin of the
  four group instances back inside the top: the arrival after each output,
  the delay to the top's driver and the required time before each input,
  rise and fall, setup and hold, once for each capturing clock, through the
  view against flat timing, with the top's derates, both modes, slow and fast
  corners. Tolerance 0.03 ns.

Trial E: the read-back on run 18's build
----------------------------------------

``make check-group-views`` on run 18's build, first with run 18's own group
views, then with views that the new stage wrote from run 18's group database
(largest difference in ns, rows over 0.03 ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - run 18's views
     - new views
   * - func, slow
     - 0.439 (851 rows)
     - 0.028 (0)
   * - func, fast
     - 0.156 (672 rows)
     - 0.012 (0)
   * - shift, slow
     - 0.344 (844 rows)
     - 0.028 (0)
   * - shift, fast
     - 0.122 (665 rows)
     - 0.012 (0)

Steps of the trial at func slow (largest difference, ns). The first five rows
were read before the read-back took each capturing clock and the delay to the
top's driver as rows of their own:

.. list-table::
   :header-rows: 1

   * - view
     - outputs
     - inputs
   * - run 18's (scalar, ideal pins), derates 1.0
     - 0.168
     - 0.184
   * - scalar at the measured clock-pin slew, derates 1.0
     - 0.101
     - 0.306
   * - over both slews, write_timing_model's output tables, derates 1.0
     - 0.102
     - 0.004
   * - output tables measured at the port, derates 1.0
     - 0.037
     - 0.004
   * - output pins without capacitance, derates 1.0
     - 0.026
     - 0.004
   * - the same, with the top's derates
     - 0.028
     - 0.163
   * - setup and hold measured with the group's derates (the release view)
     - 0.028
     - 0.004

Run 19
------

Run 19 is one ``make signoff`` from a clean clone of commit c3bbae5 with
an empty build folder (group flow at 5 threads, top flow at 10). It started
at 12:37 and wrote the top's GDS at 14:31, the views and the item 7 report by
14:47 and the top's sign-off by 15:06; the project's own checks and the
simulations followed, and it ended at 15:28 (2 h 52 min) with exit status 2,
because ``make own-checks`` failed on the group views' read-back (below).
The scan shift simulations of all twenty chains, the four-state check and
the two unit benches passed. Two earlier starts were stopped and are not records:
one at a6f594f during the top's routing, when the second reading above found
the views' lost OCV (R25), and one at 56c5842 during the top's placement,
when the read-back was seen to stop in shift mode, which has no CLK_D2.

Then ``signoff run --release`` ran at each level on run 19's build from
commit aa65f45, which adds to c3bbae5 only the views that run 19 wrote, their
``[[rebuilt]]`` comparison and run 19's figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - group, run 19
     - top, run 19
     - top, run 18
   * - sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - with ``--release``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
     - not run
   * - setup, slow / typical / fast (ns)
     - +0.250
     - +0.109 / +1.902 / +2.235
     - +0.078 / +1.948 / +2.273
   * - hold, fast (ns)
     - +0.054
     - +0.049 (func and shift)
     - +0.051
   * - clock-pin slew (typical)
     - 76.9 ps
     - 107.0 ps
     - 103.4 ps
   * - IR drop, power
     - 0.15%, 36.3 mW
     - 0.91%, 163.5 mW
     - 0.91%, 163.6 mW
   * - coverage, lines / branches
     - 100 / 100%
     - 99.8 / 99.3%
     - 99.8 / 99.3%
   * - mutants, all / control
     - 30/30, 19/20
     - 28/30, 19/20
     - 28/30, 20/20
   * - cell area (sign-off)
     - 195,570 um2
     - 553,648 um2
     - 557,754 um2
   * - flat timing, func slow setup (ns)
     - -
     - +0.116 (CLK), +0.109 (CLK_D4)
     - +0.074
   * - item 7, worst top row, slow / fast (ns)
     - -
     - 0.413 / 0.258
     - 0.413 / 0.232
   * - item 7, worst group row, slow / fast (ns)
     - -
     - 0.425 / 0.167
     - 0.384 / 0.179
   * - non-common latency, slow (ns)
     - -
     - top CLK 1.913, CLK_D4 1.888; groups CLK 1.434 to 1.437, CLK_D2
       1.605 to 1.634
     - top 1.849, 1.766; groups 1.306 to 1.310, 1.483 to 1.502
   * - group views read back inside the top (ns)
     - -
     - 0.028 slow and 0.014 fast at every pin but one; ``u_group2/scan_out[3]`` 0.043 slow (fail, 4 rows)
     - fails with run 18's views (0.439)

Where run 19 differs from run 18:

- The group is run 17's, database for database, and so are its sign-off
  figures. Only its views are new.
- The top was built whole on the new views. Through them its routed ECO saw
  the beam sum's paths from the groups as they are (-0.291 ns at the start
  of the first round, -0.165 after it, +0.082 after the second), and ended
  at +0.116 ns setup and +0.109 ns recovery, where run 18's ECO had seen
  those paths 0.1 ns early.
  The worst setup path is now in the mixer, and the worst recovery path runs
  from the core reset stage into the first half-band.
- The views carry the groups' clock trees at the slew of their pins, about
  0.12 ns more than run 18's ideal-pin views, so the top's tree gives the
  groups their clock that much earlier, and the groups' non-common latency
  as the flow reports it rose by the same. The item 7 rows stay within
  0.5 ns.

Reports, run 19, top (``build/signoff/cwbf_top/report.json``)::

    slack setup/func/slow_1p08V_125C    0.11606 ns, u_mixer.msin_held[0]$_DFF_PN0_/Q to u_mixer.msin_low[12]$_DFF_PN0_/D
    slack recovery/func/slow_1p08V_125C 0.10895 ns, u_clkgen.rst_stage3_core$_DFF_PN0_/Q to u_halfband1.even_line[124]$_DFF_PN0_/RESET_B
    slack hold/func/fast_1p32V_m40C     0.04948 ns, hwdata[19] to u_cdc_bridge.request_wdata[19]$_DFF_P_/D
    rebuilt (with --release)            19 of 19 items passed
    SIGNOFF PASS cwbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record


What went unchecked
-------------------

- ``make own-checks`` fails on run 19 in ``check-group-views``:
  ``u_group2/scan_out[3]`` arrives 0.032 to 0.043 ns earlier through the
  group's slow view than in flat timing, in both modes (4 rows over the
  0.03 ns tolerance). The cause was found after the run: in the view stage
  the timer ignored an output port's ``set_load`` below the net's own
  extracted capacitance. ``scan_out[3]`` carries 0.116 pF inside the group
  (slow), and its arrival at the port did not move between 0 and 0.12 pF of
  port load (``report_dcalc`` gives a pi model of 0.118 pF at 0.094 pF of
  port load). The measured tables are therefore flat up to the group's own
  wire behind each output, while the view's output pins carry no
  capacitance, so the top sees the wire alone where it should see the wire
  and its own load. The next step is to measure each output with the port
  load added to that wire, or to keep the pin capacitance and tabulate over
  the total, and to run the release again on the new views. The miss flatters
  setup on a path with 2.44 ns of output setup slack and is pessimistic for
  hold. It is listed in ``signoff/pending``, and release 1.0 is not cut.
- Trial F, after run 19: the view stage now sets each output's load on top of
  the group's own wire capacitance (the output pin capacitance that
  write_timing_model gives), and the group views were written again from run
  19's group database. Read back inside run 19's top, every row passes in
  both modes: 0.029 ns at the slow corner (``beam_sum[5]``, view late) and
  0.013 ns at the fast one, where ``u_group2/scan_out[3]`` had been 0.043 ns
  early. The top of run
  19 was built on the earlier views, so the fix needs a new release run; the
  committed views of run 19 no longer equal what the view stage now writes,
  and the sign-off runs' comparison will fail until they are released again.
- The kit's extra DRC rules on run 19's top: started on its GDS at 14:34 with the configuration's patience of six hours, and not ended when this record was written. On run
  18's top (trial, ``signoff/cwbf_top_extra_rules.toml``) the extra rules
  had not ended after the three hours that the default patience allows, and
  the check failed on that time-out, so the configuration now gives them
  six.
- The stricter antenna deck, and the density rules, on either level.
- The group views' read-back at the typical corner, and any read-back of the
  views' clock tree paths (R28). The top's port budgets launch ``mod_bit``
  0.08 ns earlier through the views than in flat timing (R27).
- ``make views-check-faults`` and ``make integration-tables-faults`` were not
  run on run 19.
