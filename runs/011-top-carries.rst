Top setup at synthesis: carry trees that ABC keeps
=================================================

Run 14 (`top setup at its cause <010-top-setup.rst>`_) ended the top's whole
sign-off run with setup open at -0.101 ns: the register file's 32-bit frame
increment and the CIC1 integrator adds, ripple carries some 30 gates deep in
the synthesized netlist, which the routed ECO could only size. This record
covers the change at synthesis, run 16 (the top flow whole on it, at 8
threads to placement and 10 after, and the sign-off command on its layout),
trial D (the ECO's new steps on run 16's routed database), run 17 (the
clean ``make signoff`` on the result: group SIGNOFF PASS, top 0.051 ns short
on one setup path) and run 18 (a third ECO round on run 17's build: top
SIGNOFF PASS, and the project's own checks pass).

Diagnosis
---------

- The flow's synthesis maps each adder's carry unit to a Kogge-Stone tree and
  then runs ABC with its area script on the whole netlist. ABC folds those
  trees back into ripple carries, the smallest form. Read on run 14's
  sign-off report, the frame increment runs through 30 nand and nor gates
  from ``u_regs.frame_count[0]`` to ``u_regs.apply_frame[29]`` (2.80 to
  7.45 ns).
- Timed on the synthesized netlist alone (slow corner, ideal clocks, no
  wires, the synthesis buffers removed as the floorplan stage removes them),
  the frame increment takes 4.91 ns and the worst integrator add 4.45 ns of
  the 5.17 ns that the period leaves after uncertainty and setup.
- The flow's speed script (``ABC_AREA = 0``) was tried and was worse: the
  integrator adds took 9.74 ns.

The change
----------

``flow/cwbf_top/synth.tcl`` wraps the flow's synthesis script. Before the
fine stage it maps the adders and multipliers of the units named in
``CWBF_CUT_UNITS`` (``cwbf_regs``, ``cwbf_cic1``, ``cwbf_nco``: the CLK-domain
arithmetic) with ``flow/cwbf_top/lcu_cut.v``, a Brent-Kung carry unit with an
``sg13g2_buf_1`` after each prefix node. ABC cannot see through a cell, so
each tree keeps its depth. Before ABC, cut buffers with a constant input are
taken out, one level a round (``cut_const.v``); opt_clean removes those that
nothing reads with their logic; the floorplan stage removes the rest with
the other synthesis buffers. ``make check-lcu-cut`` proves the map equal to
Yosys's own arithmetic at ten widths (add, increment, signed compare and
subtract, multiply), and ``make check-lcu-cut-faults`` sees three broken
copies fail (6, 10 and 9 widths of 10).

Variants measured on the synthesized netlist (no wires, ideal clocks):

.. list-table::
   :header-rows: 1

   * - synthesis
     - frame increment (ns)
     - worst integrator add (ns)
     - cell area at the floorplan
   * - run 14 (flow's Kogge-Stone map, area script)
     - 4.91
     - 4.45
     - 470,790 um2, 79 strip rows
   * - Kogge-Stone, carries kept by the keep attribute
     - 6.42 (the AND terms folded)
     - 2.86
     - +107,520 um2 of liberty area (dead kept logic)
   * - Kogge-Stone with cuts
     - 1.32
     - 1.83
     - 490,062 um2, 82 rows (die 1.9% larger, 3,056 um2 under the limit)
   * - Brent-Kung with cuts (adopted)
     - 1.97
     - 2.48
     - 469,055 um2, 79 rows

The mixer's multiplies were tried in the cut set too and gained nothing (4.11
against 3.95 ns), so they are left out.

Run 16
------

The top flow whole on the new synthesis, with run 14's group views.

.. list-table::
   :header-rows: 1

   * - stage (flow's own report, CLK, slow)
     - run 14 WNS (ns), failing
     - run 16 WNS (ns), failing
   * - placement estimate, after the stage's repair
     - -0.372, 36
     - -0.433, 19 (the NCO table to the mixer's held registers)
   * - tree stage
     - -0.342, 8
     - +0.005, 0
   * - route stage's repair, placement estimate
     - +0.057, 0
     - +0.143, 0
   * - global route
     - -0.563, 54
     - -0.269, 10
   * - first ECO round, extracted / after sizing
     - -0.279, 20 / +0.071
     - -0.332, 9 / -0.230, 3
   * - second ECO round, extracted / after sizing
     - -0.169, 14 / +0.064
     - -0.200, 3 / -0.200, 2
   * - final, extracted
     - -0.101, 12
     - -0.200, 2

The sign-off command on run 16 (not recorded): SIGNOFF FAIL, 28 passed;
slack, clocks and record failed.

- Setup -0.200 ns on two endpoints, ``u_group0/beam_sum[1]`` to
  ``u_beam_sum.sum[6]``: an ``sg13g2_xnor2_1`` in the beam sum's add drove
  0.079 pF over 285 um (0.85 ns, 1.03 ns of slew). The kit makes that gate in
  one size only, so the ECO's sizing could not help it. The frame counter and
  the CIC1 adds are off the list.
- Hold at the fast corner, func and shift, -0.005 ns on one scan path
  (``u_halfband1.out_q[8]`` to the scan input of ``u_halfband1.out_valid``).
  Hold is last repaired at the tree stage.
- Clock-pin slew at the typical corner, 299.9 ps on
  ``u_halfband1.next_even`` (limit 150 ps): the route stage's long-wire
  repair had put a repeater (``wire8248``) on a clock net, 1.45 mm from the
  register it drove, and the ECO's move of registers off upper tree nets
  looked only at the tree builder's buffers.
- Record: the synthesized cell count (42,324 against 40,897, the cut
  buffers) and wire length (1.961 against 1.780 m) differ from run 14's
  recorded figures. A run with ``--record`` writes the new figures.
- Item 7 (``make check-item7`` on run 16, slow): top CLK to CLK_D4 0.502 ns
  (over by 2 ps), from ``u_clkgen.rst_stage3_core`` to
  ``u_halfband2.odd_line[20]``; CLK_D4 to CLK 0.323 ns (run 14: 0.467);
  group rows 0.277 to 0.384 ns; every fast row passes.

ECO changes and trial D
-----------------------

Each change answers one of run 16's misses. Trial D ran the ECO rounds on
run 16's routed database at 6 and 8 threads, with the flow's own timing.

1. Weak drivers on long nets (first round only). On each path that still
   fails after sizing, a driver that the kit makes in no larger size, and
   that is not a buffer, on a net of over 0.04 pF with over 0.3 ns of slew,
   gets an ``sg13g2_buf_4`` beside it that takes its loads; the second round
   sizes it on its extracted wiring. A first version without the buffer and
   slew conditions also buffered two ``sg13g2_buf_16`` repeaters. In trial
   D the one buffer (after ``_40704_``) took the second round's start from
   -0.200 to -0.103 ns, and its sizing to -0.003 ns (3 endpoints).
2. Reset stages. ``rst_stage3_core`` and ``rst_stage3_stream`` move to the
   leaf of their tree whose extracted arrival is nearest the middle of the
   CLK_D4 registers' range, or back onto their own leaf ahead of the tree
   stage's pad. In trial D both sat behind a ``buf_2`` pad 0.10 and 0.11 ns
   late; swapping the pad gained 5 ps, so the move ahead of the pad was
   added, and both came within 0.003 ns of the aim (2.297 ns).
3. Registers behind clock-net repeaters move to a leaf like those on upper
   tree nets, and a repeater or pad left without loads is removed with its
   net. Without the removal the router stopped on ``wire8248`` (DRT-0222).
4. Hold round (``eco_hold.tcl``): after the second setup round, hold is
   repaired on the layout extracted at the fast corner, in a session with
   that corner alone, scan_en free.
5. The pad swaps may also use ``sg13g2_dlygate4sd2_1`` and ``sg13g2_buf_1``,
   filling the 0.36 ns step between the tree stage's two delay cells.

Run 17
------

One ``make signoff`` from a clean checkout with an empty build folder,
started at commit 6d08765; the ECO's files were brought to 0e32cd3 before the
top flow reached its ECO stage, so every stage ran with 0e32cd3's content
(the commits between change only ``eco.tcl`` and ``eco_common.tcl``). The
setup row was taken out of ``signoff/pending`` before the top's sign-off run.

- Group: SIGNOFF PASS, 29 checks, figure for figure as in run 14 (setup
  +0.2504 ns, hold +0.0536 ns).
- Top flow: identical to run 16 up to routing. ECO rounds (flow's own
  timing, CLK, slow):

  .. list-table::
     :header-rows: 1

     * - round
       - extracted
       - after sizing
       - changes
     * - first
       - -0.332, 9 endpoints
       - -0.230
       - 9 cells resized; reset stages onto ``clknet_leaf_6_core_clk_regs``
         (2.407 and 2.441 ns before, aim 2.290 ns) and their pads removed;
         8 clock pins moved to leaves, ``wire8248`` removed; weak drivers
         ``_40704_`` (beam sum) and ``_51546_`` (NCO table) buffered
     * - second
       - -0.122, 2
       - -0.003
       - 1 cell resized; weak drivers ``_40717_`` and ``_51337_`` buffered
     * - final
       - -0.051, 1
       -
       - hold round: 16 hold buffers, fast-corner hold -0.005 to +0.056 ns

- Top sign-off: SIGNOFF FAIL, 29 passed, slack failed: setup -0.0508 ns on
  one endpoint, ``u_nco.phase_high[14]`` to ``u_mixer.msin_held[2]`` (the
  NCO table, whose fanout buffers the second round's rerouting left
  ``buf_1`` and ``buf_2``). Hold +0.0507 ns; clock-pin slew, electrical,
  DRC, LVS, IR drop and the rest pass.
- Own checks on run 17: item 7 passes every row at both corners (top CLK to
  CLK_D4 0.413 ns slow, CLK_D4 to CLK 0.321 ns; groups up to 0.384 ns). Flat
  timing fails at the slow corner on three endpoints, worst
  ``u_beam_sum.sum[6]`` at -0.100 ns (see below).

A trial of a third round's sizing on run 17's second-round extraction
resized three cells and reached +0.042 ns before its rerouting, so the flow
now runs a third setup round before the hold round.

Flat timing against the group's view
------------------------------------

Flat (``make check-flat-timing``, run 17, slow) the path from
``u_group0/u_popcount.beam_sum[1]`` to ``u_beam_sum.sum[6]`` reaches the
group's pin at 3.116 ns; through the group's Liberty view, which the
sign-off command and the flow time with, it reaches it at 3.020 ns. The
view's clock-to-output arcs are tables over the output load alone, so they
take no account of the slew at the group's clk pin. That pin is driven by
the group's clock gate (``u_clkgen.u_group0_gate``, the kit's
``sg13g2_slgcp_1`` that the RTL's gate wrapper instantiates) with 0.261 ns
of slew at the slow corner, and the group's first tree buffer is slower for
it. The view is therefore
about 0.1 ns optimistic on the group's outputs. Not fixed in this session:
the next step is a strong buffer between each group's gate and its clk pin
(or views characterized at that slew), judged by flat timing.

Run 18
------

Run 17's build, copied, with the flow brought to commit d7530f7 (the third
setup round): ``make top-final`` at 10 threads ran again the first and second
ECO rounds (a comment in ``eco.tcl`` had changed, and their results match
run 17's line for line), then the third round, the hold round and the final
stage, 41 minutes. The sign-off command then ran whole on the top with
``--record`` (``-j 8``, 12 minutes), reading run 17's group report; then
``make own-checks``, the scan shift simulations, the four-state check, the
two unit benches, ``make views`` and ``make item7``, as ``make signoff``
runs them.

- Third round: extracted -0.051 ns (1 endpoint); two cells resized to
  +0.042 ns; ``rst_stage3_stream`` onto another leaf 0.004 ns from the aim;
  one weak driver buffered (``_40723_``, in the beam sum's add, the gate on
  run 17's flat path). Flow's own timing after its rerouting: +0.10 ns.
- Hold round: 16 hold buffers; fast-corner hold -0.005 to +0.053 ns.
- Final (flow's report, slow): CLK +0.100 ns; CLK tree 0.083 ns after
  CLK_D4 on the mean; CLK_D2 0.095 to 0.116 ns after CLK at the groups'
  registers (0.017 to 0.023 ns fast); 37,336 cells, 122 hold buffers.

**Sign-off command, top: SIGNOFF PASS, 30 checks.**

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func
     - +0.078 / +1.948 / +2.273
     - +0.221 / +0.116 / +0.051
   * - shift
     - +3.414 / +4.286 / +4.772
     - +0.221 / +0.116 / +0.051

Clock-pin slew 103.4 ps (typical); IR drop 0.91%; power 163.6 mW; DRC and
LVS clean (main rules); coverage 99.8% of lines, 99.3% of branches; mutants
28 of 30, control 20 of 20; 557,754 um2 of cells, 86.5% utilization (cells
and groups over the core); synthesized cells 42,324 (the cut buffers
included); wire length 1.959 m.

Own checks on run 18 (``make own-checks``: OWN CHECKS PASS):

- Flat timing passes in both modes at the slow and fast corners: func slow
  setup +0.074 ns (``u_beam_sum.sum[6]``), CLK_D4 setup +0.078 ns (recovery
  from ``rst_stage3_stream`` into ``u_out_stream.entry_i[79]``), hold at
  least +0.051 ns.
- Item 7, every row at both corners:

  .. list-table::
     :header-rows: 1

     * - instance
       - CLK to divided, slow / fast (ns)
       - divided to CLK, slow / fast (ns)
     * - top
       - 0.413 / 0.232
       - 0.321 / 0.204
     * - u_group0
       - 0.384 / 0.179
       - 0.292 / 0.119
     * - u_group1
       - 0.375 / 0.173
       - 0.294 / 0.120
     * - u_group2
       - 0.352 / 0.169
       - 0.276 / 0.115
     * - u_group3
       - 0.354 / 0.171
       - 0.270 / 0.113

- Clock skew (slow): CLK 0.267, CLK_D2 0.119, CLK_D4 0.464, HCLK 0.137 ns;
  latest registers CLK 2.594, CLK_D2 2.610, CLK_D4 2.637, HCLK 1.024 ns.
- Hold buffers 0.36% of the top's cell area (group 1.59%); utilization and
  TopMetal2 spacing pass.
- Scan shift simulation of all twenty chains, the four-state check and both
  unit benches pass.

Still over: the non-common clock latency (flow's final report, slow): top
CLK 1.849 ns and CLK_D4 1.766 ns against 1.5 ns; u_group0's CLK_D2 1.502 ns.
It stays in ``signoff/pending`` with its cause.

Weakness found
--------------

The group's Liberty view is about 0.1 ns optimistic on its outputs at the
top (section above). Flat timing passes on run 18 with +0.074 ns on the
worst such path, but the flow's ECO and the sign-off command time through
the view, so a later run can pass both and miss flat. ``make own-checks``
is the check that catches it.

Not run
-------

The kit's extra DRC rules and the stricter antenna deck on the top. A clean
``make signoff`` of commit d7530f7 or later: run 18 rests on run 17's build
(run 17 was clean at 0e32cd3), and its flow stages from the first ECO round
on were run again.
