Release 1.1, first part: the clock structure at the tree stage
==============================================================

Release 1.0.1 signs off, but its clock figures leave almost nothing to
spend (run 22, slow corner unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0.1
   * - item 7, top, CLK to CLK_D4 hold
     - 0.5 ns
     - 0.499 ns, ``rst_stage3_core`` into ``u_halfband2``; CLK_D4 capture
       latency 2.302 to 2.846 ns
   * - item 7, groups
     - 0.5 ns
     - 0.488 ns (``u_group0``, CLK to CLK_D2 hold), and CLK_D2 to CLK setup
       0.419 ns at the opposite end
   * - flat skew, CLK_D4
     - 0.6 ns
     - 0.544 ns
   * - non-common latency (mean)
     - 1.5 ns
     - top CLK 1.879, CLK_D4 1.873 ns; groups CLK_D2 up to 1.624 ns

Release 1.1 aims at item 7 within 0.45 ns at both corners, the group
offset centred, flat skew within 0.5 ns and the non-common latency within
1.5 ns, with nothing else given away. This record covers the design changes
and runs 23 to 27, each judged at the tree stage and at global route
before any detailed routing. No run of release 1.1 has been routed in
detail yet, and release 1.1 is not cut.

Causes in run 22
----------------

- The top's one CLK_D4 gate sat at the centre tap and its tree covered
  2.4 mm of the 2.84 mm strip through 13 gated branches. The CLK tree was
  padded 0.76 ns after the centre tap to match it, so both trees were
  non-common for 1.88 ns.
- ``rst_stage3_core`` reset every CLK_D4 register of the strip from the
  centre CLK tree, so its removal path into ``u_halfband2`` (east end) had
  only the root in common with its capture clock.
- Each group's reset copy sat on the centre CLK tree too (common path up to
  the root, 0.03 ns of credit), and the group's CLK_D2 was padded to land
  0.1 ns after CLK at its latest registers: at the read-side crossing it
  came 0.26 ns after CLK (flat, nominal), so the CLK_D2 to CLK setup row and
  the CLK to CLK_D2 hold row sat at opposite ends.

Changes
-------

- RTL (``rtl/cwbf_clkgen.sv``, ``rtl/cwbf_top.sv``): CLK_D4 gates for the
  second CIC and the half-bands at the taps of groups 0 and 3, each beside a
  CLK gate of its own for its reset stage; two CLK_D4 gates at the centre
  tap, one for the first CIC's combs and ``SAMPLE_COUNT``, one for the
  clutter filter and the output stream (and ``out_clk``); each group's reset
  copy clocked by that group's CLK gate; one ``d4_enable`` copy a gate. Every
  new gate passes the same CLK edges as before, so the cycle behaviour, the
  model and the reset tests are unchanged: the top bench passes all its
  runs (16 of 16 items), among them ``rst_alone``, ``resets_both``,
  ``rst_phase`` and ``stream_reset``.
- Top flow: fences for the second CIC and the half-bands at the strip's
  ends, the HCLK fence beside the CIC's; a pair buffer at each shared tap; a
  buf_16 after each group gate at the group's pin; the balancing delay ahead
  of each tap's buffer, where it is common to the tap's gates; each reset
  stage clocked at its registers' tap, at the middle of their range.
- Group flow: CLK_D2 padded until the read-side CLK_D2 registers meet the
  CLK registers that they feed within 0.05 ns, with the estimate bias per
  corner; the final stage stops outside that window.
- Group views: clock tree paths as tables over the clock-pin slew
  (design review R28), read back by ``make check-group-views``.
- Reports: the stage reports give the non-common latency of every tap's
  gates and reset stages, and the launch-to-capture skew of the top's
  registers (worst path per endpoint, as the item 7 report times every
  pair). ``make check-noncommon`` judges the final report.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - 23
     - group to views, CLK_D2 to the crossing, hold margin 0.10 ns
     - crossing +0.042 ns slow, +0.021 fast (extracted); SRAM data hold
       +0.048 ns fast, so the hold margin went to 0.13 ns
   * - 24
     - group again; top to the tree stage with one centre CLK_D4 gate
       (scalar group views)
     - group crossing +0.020 / +0.009 ns, hold +0.085 ns; top: the centre
       CLK_D4 tree ran 1.2 mm from the first CIC's combs to the output
       stream, its east end 0.35 ns after its mean; item 7 of the top's
       registers up to 0.486 ns (CLK_D4 to CLK setup, ``drop_pulse``)
   * - 24, trial B
     - the same group, the centre CLK_D4 split into two gates
     - item 7 of the top's registers at most 0.306 ns slow, 0.250 ns fast;
       flat CLK_D4 spread 0.392 ns
   * - 25
     - group with table views; whole ``make signoff``, stopped at global
       route
     - see below
   * - 26
     - the group's clock pins driven from a buf_16 in its constraints;
       Metal3 global route adjustment 0.35
     - see below
   * - 27
     - the group with the buf_2 constraints and its clock pins on a buf_16
       in the flow's own sessions
     - see below

Run 25, tree stage (slow corner, from ``5_1_cts_slow_report.txt``):

.. code-block:: text

   NON-COMMON LATENCY, SLOW (ns)
   top CLK    below u_clkgen.u_core_gate.u_gate from clk_trunk_centre9375: mean 1.414, latest 1.459
   top CLK_D4 below u_clkgen.u_d4_gate.u_gate from clk_trunk_centre9375: mean 1.402, latest 1.465
   top CLK_D4 below u_clkgen.u_stream_d4_gate.u_gate from clk_trunk_centre9375: mean 1.452, latest 1.587
   top CLK_D4 below u_clkgen.u_cic2_d4_gate.u_gate from clk_tap_u_cic29378: mean 1.427, latest 1.521
   top CLK_D4 below u_clkgen.u_halfband_d4_gate.u_gate from clk_tap_u_halfband9383: mean 1.391, latest 1.453
   u_group0 CLK    from clk_tap_u_group09377: mean 1.436, latest 1.558
   u_group0 CLK_D2 from clk_tap_u_group09377: mean 1.557, latest 1.600

   LAUNCH TO CAPTURE AT THE TOP'S REGISTERS, SLOW (ns, worst path per endpoint)
   CLK->CLK_D4  setup  2729 endpoints, skew 0.333
   CLK->CLK_D4  hold   2729 endpoints, skew 0.303
   CLK_D4->CLK  setup    49 endpoints, skew 0.157
   CLK_D4->CLK  hold     49 endpoints, skew 0.160

Every top tree and reset stage is within the 1.5 ns budget and the top's
item 7 rows within 0.45 ns, at both corners (fast at most 0.252 ns). Flat
CLK_D4 spread 0.366 ns slow. Two misses:

- The groups' CLK_D2 sat 0.11 ns after their CLK through the views (mean
  1.53 to 1.56 ns non-common). The group's constraints drive every input
  from a buf_2, clock pins too, and its clk pin loads its driver ten times as
  much as clk_d2 does, so CLK reached the group's registers 0.1 ns later
  than CLK_D2 when the group's tree was balanced; the top drives both pins
  from a buf_16 at the same time. The group's constraints now drive
  ``clk`` and ``clk_d2`` from a buf_16.
- The global route (the same settings on the tree database, five
  congestion iterations) left 545 overflows, 219 on Metal3 and 298 on
  Metal5, all across the CLK fence's west half (x 1,200 to 1,400 um), where
  the flows between the strip's two ends meet; the whole run's global route
  was still iterating after 36 minutes and the run was stopped. On the same
  database, a Metal3 adjustment of 0.35 in place of 0.5 leaves 3 overflows
  on Metal5. Denser tap fences were no way out: at 0.75 the second CIC's
  fence came to 110% (GPL-0301).

The group of run 25 signs off but for ``rebuilt`` (its views changed):
setup +0.234 ns, hold +0.085 ns, 36.3 mW. ``make prove-bank-ports`` passed
beside it (abc pdr, 11 min).

Run 26
------

The group was rebuilt with its clock pins driven from a buf_16 in its
constraints, and the top built on it with a Metal3 adjustment of 0.35 (one
``make top-route`` at 10 threads). The group came out with the read-side
crossing at +0.025 ns slow and +0.016 ns fast (extracted), hold +0.089 ns
and setup +0.250 ns in a sign-off run of its own. That run failed ``sdc``
as well as ``rebuilt``: the command holds every input's driver to the
configuration's buf_2, clock pins too, and a tighter entry cannot loosen
it. The constraints are therefore back to a buf_2 everywhere, and the
group's tree stage and final check drive the two clock pins from a buf_16
in their own sessions instead (``clock_pin_driver``), as the top does. Run
27 built the group on that flow: read-side crossing +0.023 ns slow and
+0.013 ns fast with the clock pins on a buf_16, hold +0.086 ns and setup
+0.235 ns in the flow's final report, 200 hold buffers (1.67% of cell
area). Run 26's databases are therefore not the flow's, and its top shows
the structure rather than the release.

Tree stage of run 26 (slow; fast in parentheses where it binds):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (run 22, final)
     - run 26, tree stage
   * - non-common latency, mean (worst row)
     - 1.879 ns (top CLK)
     - 1.461 ns (top CLK); reset ``rst_stage3_core`` 1.501 ns; groups CLK
       1.411 to 1.426, CLK_D2 1.383 to 1.430
   * - launch to capture, top registers (worst path per endpoint)
     - 0.499 ns (item 7, final)
     - CLK to CLK_D4 setup 0.309, hold 0.312; CLK_D4 to CLK setup 0.136,
       hold 0.276 (fast at most 0.240)
   * - flat skew, CLK over top and groups
     - 0.27 ns
     - 0.273 ns
   * - CLK_D4 spread
     - 0.544 ns
     - 0.319 ns
   * - setup, hold (stage report)
     - 
     - CLK +0.001 ns slow, hold +0.051 ns fast

Run 27
------

Run 27 built the group on the final flow (above) and the top on it to the
tree stage (``make top-cts`` at 12 threads), with every setting of this
landing. Its tree-stage reports:

.. code-block:: text

   NON-COMMON LATENCY, SLOW (ns)
   top CLK    below u_clkgen.u_core_gate.u_gate from clk_trunk_centre9434: mean 1.473, latest 1.524
   top CLK_D4 below u_clkgen.u_d4_gate.u_gate from clk_trunk_centre9434: mean 1.417, latest 1.481
   top CLK_D4 below u_clkgen.u_stream_d4_gate.u_gate from clk_trunk_centre9434: mean 1.465, latest 1.570
   top CLK_D4 below u_clkgen.u_cic2_d4_gate.u_gate from clk_tap_u_cic29437: mean 1.470, latest 1.540
   top CLK_D4 below u_clkgen.u_halfband_d4_gate.u_gate from clk_tap_u_halfband9442: mean 1.391, latest 1.430
   reset rst_stage3_core     from clk_trunk_centre9434: 1.380
   reset rst_stage3_stream   from clk_trunk_centre9434: 1.476
   u_group0 CLK    from clk_tap_u_group09436: mean 1.436, latest 1.557
   u_group0 CLK_D2 from clk_tap_u_group09436: mean 1.386, latest 1.429

   LAUNCH TO CAPTURE AT THE TOP'S REGISTERS, SLOW (ns, worst path per endpoint)
   CLK->CLK_D4  setup  2729 endpoints, skew 0.261
   CLK->CLK_D4  hold   2729 endpoints, skew 0.338
   CLK_D4->CLK  setup    49 endpoints, skew 0.141
   CLK_D4->CLK  hold     49 endpoints, skew 0.268

``scripts/check_noncommon.py`` on that report: ``NON-COMMON LATENCY PASS``,
21 rows, worst mean 1.476 ns (``rst_stage3_stream``); the latest register
of any tree reaches 1.570 ns. The fast corner's rows are at most 0.254 ns.
Flat CLK skew 0.271 ns, CLK_D4 spread 0.367 ns (slow). Setup at the tree
stage +0.032 ns (CLK, slow), hold +0.053 ns (CLK, fast). These are tree-stage
figures on placement estimates; the routed and extracted layout judges
them.

Global route of run 27 (``make top-route`` at 12 threads,
``5_2_grt_report.txt``): no overflow on any layer (Metal3 51.4%, Metal2
47.2%), 2.80 M um of wire; CLK setup -0.465 ns on 28 endpoints (TNS
-4.145 ns), the global-route pessimism that the routed ECO has closed in
earlier runs (run 22: +0.105 ns on the extracted layout); the top's
launch-to-capture rows at most 0.347 ns. The clock estimates at global
route read the trees later again (non-common 1.459 to 1.588 ns), as in run
26. Detailed routing of run 27 was running at this landing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (run 22, final)
     - run 27, tree stage
   * - non-common latency, worst row (mean)
     - 1.879 ns
     - 1.476 ns
   * - launch to capture, top registers
     - 0.499 ns
     - 0.338 ns slow, 0.254 ns fast
   * - flat skew, CLK; CLK_D4 spread
     - 0.27; 0.544 ns
     - 0.271; 0.367 ns
   * - groups' read-side crossing
     - +0.26 ns at the top (flat, nominal)
     - +0.023 ns slow, +0.013 ns fast (group, extracted)

.. image:: top_domains_run26_tree.png
   :alt: Registers of run 26's tree stage by clock domain: the second CIC at the west end, the half-bands at the east end, the CLK logic at the centre between the two centre CLK_D4 halves

The picture is ``make top-domains-picture`` on run 26's tree database.

Global route of run 26: no overflow on any layer (Metal3 51.8%, Metal2
47.9%), 2.89 M um of wire. Its stage report read CLK setup -15.4 ns on 28
endpoints, which we have not explained: a global route of the saved
database in a session of our own reads -0.289 ns
(``u_nco.phase_high[14]`` to ``u_mixer.msin_held[0]``), in line with the
0.6 ns that global route reads worse than extraction. At global route the
clock estimates also read later than at the tree stage (top CLK non-common
1.555 ns), as the routed ECO's note on the placement estimate says; the ECO
balances the trees on the extracted wiring. Detailed routing of run 26 was
started and had not ended at this landing.

Also in this part
-----------------

- Control mutant 93 is proved equivalent at the SRAM pins
  (`control mutant 93: the SRAM pins proved unchanged
  <015-mutant93-proof.rst>`_); the proof passed again on the new clock
  generator in run 25 (abc pdr, 11 min).
- The own checks' clock latency table lists its pins by name: two runs of
  ``scripts/clock_latency.tcl`` on run 22's build at 1 and 2 threads wrote
  identical tables, with the same rows as run 22's own table in another
  order. The item 7 table is sorted by direction, check and pin names: two
  runs of ``scripts/item7_report.tcl`` on run 22's build (fast corner, 1 and
  2 threads, with release 1.0.1's constraints, which that build's netlist
  needs) wrote identical tables of 10,852 rows, the same rows as run 22's.

Open
----

- Run 27's top routed in detail, with the routed ECO, the final layout and
  its sign-off; the hand-off views and the item 7 report of release 1.1; the
  own checks on it (flat timing, the group views' read-back with its clock
  rows, item 7, clock skew, non-common latency).
- The unexplained -15.4 ns in run 26's global-route stage report.
- The release run and the kit's extra DRC rules on a release 1.1 GDS.
