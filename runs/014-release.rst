Release 1.0.1: the hand-off views in one fixed order
====================================================

Release 1.0 (`release 1.0 on the corrected views <013-release.rst>`_)
rebuilds its databases exactly, but not always its group timing views. One
``make signoff`` from a clean checkout of commit b830273 with an empty build
folder, on another machine (1 h 50 min), ended as follows:

- Group: SIGNOFF FAIL on ``rebuilt``, 1 of 4 items. Each of
  ``views/cwbf_group/cwbf_group_{slow,typical,fast}.lib`` had 20 entries
  that differed from the view just built, all in pins ``rst_n`` and
  ``scan_en``, for example ``cwbf_group/rst_n/timing/related_pin (clk_d2
  against clk)`` and ``rise_constraint/values (0.69453 against 1.27275)``.
  The LEF passed.
- Top: SIGNOFF FAIL on ``levels`` alone, because the group's report said
  FAIL. Its ``rebuilt`` and every other check passed at both levels with
  run 21's figures (top setup +0.105 ns, hold +0.051 ns, 163.69 mW; group
  +0.250 ns, +0.054 ns, 36.3 mW).
- ``make own-checks``, the scan shift simulations, the four-state check,
  the unit benches and the stricter antenna deck passed.

This record shows the cause on run 21's group database, the fix (commit
2663bca), and run 22, the release run of 1.0.1.

The cause
---------

``write_timing_model`` takes a pin's timing groups from a set ordered by
where the timer's objects lie in memory. Pins ``rst_n`` and ``scan_en`` have
setup and hold arcs to both ``clk`` and ``clk_d2``, and the writer gives
either clock first. The group's view sessions for the slow corner
(``make group-view-session``, as the stage calls it, with
``flow/cwbf_group/views.tcl`` as in release 1.0) were run on run 21's group
database (byte for byte run 20's) in fresh sessions, and the first related
pin of ``rst_n`` in the written base model read:

.. list-table::
   :header-rows: 1

   * - sessions
     - first related pin of ``rst_n``
   * - four at 2 threads; one at 2 threads with a 5,000-character variable
       added to the environment; one at 2 threads from another checkout
     - ``clk_d2`` (release 1.0's order)
   * - one each at 1, 4 and 8 threads; one at 2 threads with a longer build
       path
     - ``clk``

Carried through the checks step and the merge, the 1-thread and the
longer-path sessions each gave a slow view that differs from release 1.0's in
70 lines, all inside ``rst_n`` and ``scan_en``; the four 2-thread sessions
gave release 1.0's view byte for byte. So the same database gives two
different files, and which one depends on the session. Runs 20 and 21
happened to agree.

The fix
-------

``flow/views/liberty_order.py`` (commit 2663bca) reads a Liberty file as
nested groups and puts the ``timing()`` groups of every pin in order of
related pin, then timing type (minimum before maximum clock tree path, hold
before setup, as the writer gave them for one related pin in every session
seen; any other type after, by name), then the group's own text. Every other
line keeps its place and nothing inside a group changes; it stops, and
writes nothing, on a brace that is not a group's opening or closing line or
on a group left open, and it checks that its output holds the same lines as
its input. The group's view stage runs it on each merged view; the top's
view stage runs it on each of ``write_timing_model``'s views.

Shown on run 21's group database: the group's view stage of 2663bca (the
make rule that writes ``build/cwbf_group/views/``, all three corners and both
modes) in four fresh sessions, at 1, 2 and 4 threads and at 2 threads with a
longer build path. The writer's own order still differed among them (at the
typical corner ``clk_d2`` came first in three sessions and ``clk`` in the
fourth), and all four wrote the same files: ``cwbf_group_slow.lib``,
``_typical.lib`` and ``_fast.lib``, the LEF, the netlist and both modes'
SDCs, each identical in the four.

The content is release 1.0's. For each corner, ``liberty_order.py`` run on
release 1.0's committed view gives the new view byte for byte, and the
script only moves whole timing groups within a pin: the new views hold
release 1.0's timing groups, with those of ``rst_n`` and ``scan_en``
(``clk`` before ``clk_d2``) in another place, 70 lines each. That is the
order that the other machine's run built, going by the entries quoted
from it. The new views are committed in
2663bca.

The top's views: ``make views`` of 2663bca on run 21's build (4.1 min) wrote
every committed view of both levels byte for byte as release 1.0's, with
the top's three timing views unmoved by the script (0 pins reordered). The
two ``views.txt`` differed only in the database path, which that trial gave
on the command line.

One side result: the first trial copies of the group build lay in other
folders, and since each stage's stamp records its inputs' paths, the group
flow ran again from the floorplan there, at 2 and at 4 threads. Both gave
run 21's final DEF byte for byte (run 21 used 5 threads).

Run 22: the release run
-----------------------

Run 22 is one ``make signoff`` from a clean clone of commit 2663bca with an
empty build folder, group flow at 5 threads and top flow at 10. It started
at 00:56, wrote the group's GDS at 01:15 and its views at 01:22 (the stage
put the typical view's ``rst_n`` and ``scan_en`` groups in order; the writer
had given ``clk_d2`` first there), ended the group's sign-off at 01:35, wrote
the top's GDS at 03:13 and the views and the item 7 report at 03:24, ended
the top's sign-off at 03:43, and ended at 04:30 (3 h 33 min) with exit
status 0. It took 51 min longer than run 21: the extra-rules run below ran
beside it on one core throughout, and a CI run from 01:00 to 01:18.

- It builds release 1.0's databases. The group's final DEF is run 21's byte
  for byte. The top's flow read the group views that 2663bca commits (equal
  to the ones the group's stage had just built), and every DEF, netlist and
  report that it wrote equals run 21's, file for file, the final DEF and
  netlist among them. KLayout's ``strmcmp`` finds the top GDS of runs 21
  and 22 equal, and the group GDS too. So the new order of the group views'
  timing groups did not move the top.
- Group: SIGNOFF PASS, 30 checks; ``rebuilt`` 4 of 4 items (LEF and the three
  timing views). Every figure in ``report.json`` equals run 21's but the
  simulation's seconds.
- Top: SIGNOFF PASS, 31 checks; ``rebuilt`` 19 of 19 items. Every figure
  equals run 21's but the simulation's seconds and the control mutants
  (below).
- ``runs/signoff.csv``, which both runs renew with ``--record``, came out
  unchanged.
- The project's own checks: OWN CHECKS PASS, figure for figure as run 21:
  flat timing in both modes at the slow and fast corners (func slow setup
  +0.105 ns), the group views' read-back (0.0283 ns slow, 0.0123 ns fast,
  0.0172 ns typical, in both modes, tolerance 0.03 ns), the item 7 report,
  clock latency, hold-buffer area, utilization and TopMetal2 spacing. Of
  their 22 tables, 20 are equal to run 21's file for file; the two clock
  latency tables hold the same rows in another order (they are not hand-off
  views, and nothing compares them).
- The scan shift simulations (group: 4 chains, 7,052 shift cycles; top: 20
  chains, 16,018 shift cycles; no mismatch), the four-state check (XCHECK
  PASS), both unit benches (BENCH PASS) and the stricter antenna deck (no
  marker in 31 rule checks) pass.

Then ``signoff run --release`` ran at each level on run 22's build from
commit 2663bca itself (the recorded figures did not change), started at
04:17, while ``make signoff`` was still in its own checks:

- group: SIGNOFF PASS, 31 checks (``record`` 14 of 14 items), 04:17 to 04:30.
- top: SIGNOFF PASS, 32 checks (``record`` 16 of 16 items; ``levels`` read the group report of run 22's ``make signoff``), 04:17 to 04:40; control mutants 19 of 20 here too.

A weakness that run 22 shows: control mutant 93 of the top's draw,
``rtl/cwbf_bank.sv:56``, ``u_group0.phase[0]`` stuck at 0 as the condition
of ``else if (!phase[0])`` in the logic of ``sram_address``, survived
(control 19 of 20 caught, 95%, against at least 70%; the check passes).
The same mutant survived in run 19 and was set aside by the sign-off
command's rule in run 21. It makes the SRAM port registers load at odd
phases as well as even ones. Read from the RTL, an odd phase loads the same
values as the even phase before it (``slot_channel`` and ``slot_period``
depend on ``phase[4:1]``, and ``period`` moves only at the edge that ends
phase 31), unless a channel's ``coarse`` setting changes between those two
edges, so a bench could catch it only with an apply landing there. That has
not been proven or tried here; no bench was added for it in this release.

The kit's extra DRC rules
-------------------------

``signoff run signoff/cwbf_top_extra_rules.toml --only drc -j 2`` (its own
configuration and ``--out``), on run 21's build from a checkout of
b830273, started at 23:59, an hour before run 22, so that it would end
within the session. Run 21's top GDS and group GDS are run 22's
(``strmcmp``), so this is the release 1.0.1 GDS.

- ``drc``: PASS, 3 of 3 items in 14,397 s (4 h 0 min; KLayout's own count
  14,123 s): 0 shapes of the database missing from the GDS, 0 cells that
  differ, and 862 rules of the kit's maximal deck with no marker
  (``Number of DRC errors for maximum rule set: 0``).
- As on run 19's top, the groups are black boxes there, judged by the
  group's own sign-off, which runs the extra rules at its size; density was
  not checked (the block carries no fill; release 1.0's record has the
  density deck's figures).

Run 19's top took 11,165 s (3 h 6 min) in the same configuration; run 20's attempt on
this GDS had not ended after 3 h 53 min when release 1.0 landed.

What went unchecked
-------------------

- The stage's order was shown in fresh sessions on one machine. The other
  machine's run is not repeated here; going by the entries quoted from it,
  its order of ``rst_n`` and ``scan_en`` (``clk`` first) is the one that the
  new views hold.
- The two clock latency tables of the own checks come out with their rows
  in another order from run to run, as above. They are compared by nobody
  and committed nowhere, and were left so.
- Control mutant 93 survives (above), listed and not answered by a bench.
- Everything that release 1.0's note lists as open or not run stays so: the
  non-common clock latency over its budget (``signoff/pending``), the fill
  and density left to the chip, design review R27 and R28, dynamic IR drop,
  test-pattern generation, a chip-level router, and the item 7 report and
  flat timing at the typical corner.
- ``make views-check-faults`` and ``make integration-tables-faults`` were
  not run on run 22's build; they last ran on run 19's.
