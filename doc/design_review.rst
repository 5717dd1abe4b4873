Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each row is a fault they
showed with a concrete case, the fix now in the specification, and the test or
run that covers it. R13 to R15 come from a second reading of the plan's reset
rules, made after the RTL existed; each was run on the design as it then stood
(R13 and R15 failed there, R14 passed). R16 and R17 come from the item 7
report of the first closed top layout, where both rows failed at the slow
corner, and R23 from the same report of run 8, and R24 from the flat timing
check of run 17. R18 to R22 come from a second reading of the specification's
changed clock and reset sections, made apart from their writing, with each
case run on the design or on a tree-stage database as stated. R25 to R28 come
from a second reading of the group's new timing views and of their read-back
inside the top, made apart from their writing, with each case run on run 18's
build and on views rebuilt by the new view stage from run 18's group database.
R29 to R32 come from a reading of the specification's clock and reset sections
as changed for release 1.1 (CLK_D4 gates at several taps, reset stages at
their taps, CLK_D2 centred), made apart from their writing, R33 from the
tree-stage report of run 24, the first top built on them, and R34 from that of run
25. R35 to R38 come from a reading of the plan for release 1.2 (packer storage
written by index, a 64-bit window in place of the serializer and fine delay,
and their clock gates) against the specification's group equations and the
group's RTL, made apart from their writing. R39 and R40 come from the top's
setup report and item 7 report on release 1.2's first layouts (runs 33 to
35), R41 from the top's non-common latency report of run 38, R42 from
the group's final stage of runs 36 and 39, both stopped there, and R43 from
the kit's antenna deck run on the group's own GDS with the SRAMs' layout in
it, with a diode counted only from the metal that joins it (run 47, the
group of commit d09f83c). Test names are bench runs
(``top:NAME`` for the top testbench, ``group:NAME`` for the group testbench)
or flow and sign-off steps. A covering item marked *open* does not exist or
has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Weight 3 on all channels and full-scale clutter at the carrier give a
       mixer DC term of 12,264, which the CICs' gain of 2^32 takes past a 46-bit
       CIC2, so I wraps
     - serious
     - CIC2 is 50 bits (26 + 24); only the CICs wrap
     - ``model/test_model.py`` full-scale case; ``top:fullscale``
   * - R2
     - With 16 fine taps a delay of 32c + 20 rounds by up to 5 bits
     - minor
     - ``FINE_TAPS`` = 32, every delay 0 to 2,047 reachable
     - ``group:delays`` (fine 0 to 31 at coarse 0 and 63, both banks);
       ``top:delays``
   * - R3
     - A toggle-flop divider puts 0.36 to 0.44 ns of clock-to-Q between CLK and
       CLK_D2, past the 0.5 ns skew limit once padded
     - serious
     - Dividers are integrated clock gates with CLK registers as enables, and
       CLK passes an identical gate
     - item 7 report, ``make check-item7``, at both corners on the routed
       top: run 21 (the release run), every row passes:
       top CLK to CLK_D4 0.499 ns slow and 0.307 ns fast, CLK_D4 to CLK
       0.295 and 0.138 ns, group rows at most 0.488 ns slow and 0.213 ns
       fast
   * - R4
     - Clocks split at the clock generator leave about 2 ns of non-common
       latency, and 5% OCV on it adds 0.22 ns of skew
     - serious
     - One CLK trunk to a tap over each group with that group's CLK and CLK_D2
       gates at the tap; non-common latency budgeted at 1.5 ns. Release 1.1:
       every divided clock's gate at the tap of its partner's CLK gate, the
       balancing delay ahead of each tap, CLK_D2 within 0.05 ns of CLK at the
       read-side crossing (R29, R30, R33)
     - item 7 report with OCV, ``make check-item7``; flat timing,
       ``make check-flat-timing``; ``make check-noncommon``. Run 21 (release
       1.0): 1.88 ns at the top and up to 1.62 ns in the groups' CLK_D2.
       Release 1.1 at the tree stage of run 27: every tree and reset stage
       of the top and the groups at most 1.476 ns (mean); the routed layout
       is not built yet (*open*)
   * - R5
     - With every group at R0, group 3's ``beam_sum`` runs about 1.6 mm
     - minor
     - Groups 2 and 3 mirrored (MY)
     - top floorplan check (orientation, pin sides); ``beam_sum`` wire of
       1,021 um in the top placement record
   * - R6
     - SRAM hold was quoted at 8 ps of clock slew; at a tree's slew
       ``A_ADDR`` needs 1.00 ns (slow) and 0.42 ns (fast)
     - minor
     - Hold-buffer estimate of two or three delay cells per SRAM input
     - hold-buffer area script, ``make check-areas`` (run 21: 1.59% on the group, 0.44% on the top)
   * - R7
     - ``mod_bit`` budget counted from the pad would move hold by the whole
       insertion delay
     - no change
     - The chip's tree balances the modulators' clock to this block's
       insertion delay; the budget counts from the mean arrival
     - ``mod_bit`` hold at the fast corner in sign-off and flat timing
       (both pass on run 21: the sign-off command's
       worst hold, elsewhere, is +0.051 ns and flat timing's on CLK at the fast
       corner +0.084 ns)
   * - R8
     - ``rst_n`` during a bridge access hangs the bus and later performs a
       pre-reset write; ``hresetn`` alone completes a new request with a stale
       acknowledge
     - serious
     - CLK reset state synchronized to HCLK, waiting access ended with ERROR,
       each bridge end waits for the other idle since its own reset
     - ``top:rst_alone``, ``top:hrst_alone``
   * - R9
     - Reset registers on a scan chain reset the group while shifting
     - serious
     - Every reset pin follows its reset port through a bypass after the last
       reset register in ``test_mode``
     - scan shift simulation with zeros in the patterns, ``make scan-sim-group``
       and ``make scan-sim-top``
   * - R10
     - Coarse 63 set right after reset reads unwritten SRAM words (X) into the
       CIC integrators for about 61 word periods
     - serious
     - Each bank counts word periods since reset; reads older than that load
       the idle word
     - ``group:reset_coarse63``, ``top:coarse63``, ``top:rst_alone``;
       four-state simulation, ``make xcheck``
   * - R11
     - An asynchronously cleared divider cuts a CLK_D2 pulse; the CLK_D2 phase
       at group release depends on the pipeline length
     - serious
     - Clock-gate dividers with enables cleared synchronously from the stage
       that releases the groups; phase stated in the specification
     - ``top:rst_phase``; the group bench runs at the stated phase
   * - R12
     - Half-band overshoot and a clutter sign flip at an apply wrap in 24 bits
     - serious
     - One guard bit in the half-band accumulators and the clutter state,
       saturation to 24 bits
     - ``model/test_model.py`` step and sign-flip cases; ``top:steps``
   * - R13
     - ``hresetn`` falls just before the CLK end captures a request's address
       and data; the HCLK end's payload registers clear, and the CLK end
       performs a different access (in simulation, a read of address 0 in
       place of the write)
     - serious
     - The payload has no reset and is loaded only when the bridge is idle,
       at the edge that raises the request; the address phase goes to a
       holding register of its own
     - bridge unit bench, ``make bench-bridge`` (``hresetn`` swept over each
       access in 0.5 ns steps, minimum and short pulses; ``rst_n`` swept over
       reads); ``make bench-bridge-faults``
   * - R14
     - A synchronizer on ``hresetn`` would leave the slave in reset for two
       HCLK edges after the fabric, so an access in the first cycle would be
       answered OKAY and lost
     - no change
     - The slave takes ``hresetn`` directly and holds the first access with
       wait states until the bridge is idle
     - ``top:hrst_first`` (extra bench run, under coverage and mutants)
   * - R15
     - ``rst_n`` falling between CLK edges n and n+1 clears the output
       registers at once while the CLK_D4 enable, cleared synchronously, still
       gives an ``out_clk`` pulse at n+1, so outputs change less than 10 ns
       before that edge
     - serious
     - The output FIFO has its own reset stage, asserted at edge n+3 or n+4
       through a two-register synchronizer and released at edge 0 with the
       others
     - ``top:stream_reset`` (extra bench run, rst_n falls at every CLK_D4
       phase); output valid-time monitor in every top bench run
   * - R16
     - The sample counter's CLK clock gate took its enable from a CLK_D4
       register. The gate's clock pin sits about 1.1 ns up the CLK tree from
       the registers, so the CLK_D4 launch into the enable reached 1.067 ns of
       launch-to-capture skew at the slow corner, and no balancing of the
       trees can bring it under 0.5 ns
     - serious
     - ``SAMPLE_COUNT`` counts on a CLK_D4 gate opened by the sample pulse;
       no CLK gate takes an enable from CLK_D4
     - item 7 report (top, CLK_D4 to CLK, both corners); ``top:ahb``, which
       reads ``SAMPLE_COUNT`` after reset, after writes and across a frame
       start
   * - R17
     - ``rst_stage3_core`` and ``rst_stage3_stream`` sat on an early CLK branch
       (2.89 ns) and reset CLK_D4 registers on the latest branches (3.54 ns),
       0.613 ns of launch-to-capture skew on their recovery and removal paths
     - serious
     - The CLK registers go into a fence at the centre of the strip, so the
       CLK tree is short and even, and the two reset stages are clocked from
       a CLK leaf buffer and a delay cell at the middle of the CLK_D4
       registers' latency range. Release 1.1: each reset stage is clocked at
       the tap of the registers that it resets, at the middle of their range
     - item 7 report (top, CLK to CLK_D4, both corners); ``top:rst_phase``,
       ``top:stream_reset`` and the four-state check
   * - R18
     - A copy of the register file whose ``SAMPLE_COUNT`` counts one CLK_D4
       edge late passes every top bench run, because the top bench accepts a
       window of counts around each read
     - minor
     - A unit bench of the register file predicts the counters at every CLK
       edge and every read from the specification
     - ``make bench-regs``; ``make bench-regs-faults`` (the late counter and
       four other broken copies must fail)
   * - R19
     - On a tree-stage database of the new flow, ``rst_stage3_core`` at
       2.63 ns resets CLK_D4 registers that reach from 2.38 to 3.10 ns, so its
       removal path to ``u_halfband2.out_valid`` has 0.717 ns of
       launch-to-capture skew; a few leaf buffers sat at the end of a long
       branch, up to 0.6 ns after their tree's mean
     - serious
     - Late leaf buffers move to an earlier buffer of the same ungated tree,
       and early ones take delay cells, before the reset stages are placed
       on their leaf
     - item 7 report (top, both corners); the tree stage's latency spread
   * - R20
     - A reset stage moved to a leaf behind a functional CLK gate (for example
       the frame gate, closed during reset) would never leave reset; timing
       and shift mode would both pass
     - serious (latent)
     - Leaves and new parents are taken only from the ungated tree of the
       same gate, traced through buffers
     - ``gatesim`` and ``equiv`` in the sign-off runs
   * - R21
     - The 32 counter flops clocked on every CLK_D4 edge through hold
       multiplexers, against the requirement of clock gating throughout
     - minor
     - The counter's CLK_D4 gate (enable and clock on CLK_D4, test enable
       ``scan_en``)
     - ``power`` in the sign-off runs; ``make bench-regs``
   * - R22
     - The chains are ordered on a rough placement without the domain
       fences, so on the fenced placement the scan wiring grows from
       121,506 to 178,357 um and the two CLK_D4 chains span the strip
     - minor
     - Not changed: the chains stay within their domains and shift at
       25 MHz; the longer wiring is judged by shift-mode timing and routing
     - ``make scan-sim-top``; shift-mode timing in the sign-off runs
   * - R23
     - With the top's CLK tree shortened, each ``rst_stage3_group`` copy sat
       on a CLK leaf at the centre about 0.3 ns ahead of its group's CLK_D2
       registers, so the removal paths into ``read_word`` of groups 0 and 1
       reached 0.503 and 0.508 ns of launch-to-capture skew (run 8, slow)
     - serious
     - Each group's copy is clocked from a CLK leaf and a delay cell at the
       middle of that group's CLK and CLK_D2 registers, as the CLK_D4 reset
       stages are (R17). Release 1.1: each group's copy is clocked by that
       group's CLK gate, so it shares the group's tap
     - item 7 report (each group instance, both corners); run 21: every group
       row at most 0.488 ns slow and 0.213 ns fast
   * - R24
     - The group's timing view gave its clock-to-output arcs over the output
       load alone, not the slew at its clk pin, which the group's clock gate
       drives at 0.261 ns (slow), nor the slew at its data pins, which the top
       drives at 0 to 0.8 ns. The top's flow and sign-off time through the
       view, and read the path from ``u_group0`` to ``u_beam_sum.sum[6]``
       reaching the group's pin 0.096 ns earlier than flat timing did (run
       17: -0.100 ns flat)
     - serious
     - The group's views are tables over the clock-pin and data-pin slews
       (0.01 to 0.7 ns and 0.01 to 1.0 ns), built by the view stage from
       write_timing_model runs on a grid of slews, with the clock-to-output
       arcs read at each output port for each slew and load; output pins
       carry no capacitance
     - ``make check-group-views`` (in ``make own-checks``): every group
       pin of the four instances through the view against flat timing, both
       modes, slow, fast and typical, tolerance 0.03 ns. Run 18's view fails
       it (func slow 0.439 ns, 851 rows over). Run 19 failed on
       ``u_group2/scan_out[3]`` at the slow corner, 0.043 ns early through
       the view: the output tables were flat below the group's own wire
       capacitance behind an output, because the view stage's timer took the
       larger of the port load and that capacitance. The stage now sets the
       load on top of the wire, and run 21 (the release run) passes: every
       row of the four instances within 0.028 ns slow, 0.012 ns fast and
       0.017 ns typical
   * - R25
     - write_timing_model leaves the derates out of its setup and hold arcs,
       and the top derates no check arc, so the group's 5% OCV on its input
       paths and its capture clock was lost: with the top's derates kept,
       the view's required times at the inputs were 0.03 to 0.16 ns late at
       the slow corner (``u_group3/rst_n`` recovery slack 0.503 ns through
       the view against 0.353 ns flat)
     - serious
     - Setup and hold are measured at each input with the group's derates,
       each input launched at 0 ns from its capturing clock, on the whole
       slew grid; the clock-to-output arcs stay nominal, as the top derates
       them. The read-back keeps the top's derates
     - ``make check-group-views``; on run 18's build with the new views the
       input required times agree within 0.004 ns (func slow)
   * - R26
     - The read-back compared the required time before each input only, which
       cancels the top driver's own delay, so a wrong input-pin capacitance
       in the view (20 fF more on ``cfg_wdata[9]``) moved the compared figure
       by 0.013 to 0.023 ns while the top's setup slack moved by up to
       0.123 ns. It also compared only the worst path at each pin, so a
       wrong arc to the other clock (``rst_n`` to ``clk_d2``, 0.3 ns) passed
     - minor
     - The read-back also compares the delay from each path's start to the
       top's driver, and reads each input once for each capturing clock
       (CLK, CLK_D2); rows whose boundary points differ fail
     - ``make check-group-views``
   * - R27
     - The top's port budgets count from the mean register arrival of their
       clock (``at_mean_arrival``). With the groups behind their views the
       mean is taken over other registers, so the sign-off run, which times
       through the views, launches ``mod_bit`` 0.072 to 0.079 ns earlier
       than flat timing does (slow) and ``scan_in[3]`` (CLK_D2 budget)
       1.35 ns earlier
     - minor
     - *open*: not changed. The required times are unaffected, ``mod_bit``
       keeps over 1.2 ns of setup slack, and flat timing
       (``make check-flat-timing``) times those budgets with every register
       in place
     - ``make check-flat-timing``; the read-back compares delays from the
       path's start, not these launch times
   * - R28
     - The view's clock tree paths, which the top's tree balances against,
       stay scalar at the clock-pin slew of run 18 (0.258 ns slow for CLK),
       and nothing reads them back: 0.5 ns added to them passed the
       read-back. They move about 0.33 ns per ns of clock-pin slew. Only the
       slow and fast views were read back, not the typical one (the read-back
       now covers the typical corner too, and passes on run 21). At top loads
       under 0.02 pF the view's outputs are up to 0.026 ns late (slow), within
       the tolerance but on the side that flatters hold
     - minor
     - The paths are tables over the clock-pin slew (0.01 to 0.7 ns), taken
       from the grid's models and kept nominal, as write_timing_model gives
       them; the top's flow reads them at each instance's pin slew. The
       read-back compares each instance's earliest and latest register
       latency on CLK and CLK_D2 in flat timing with the pin arrival plus the
       view's path at the pin's slew, times the top's 5% derates. On run
       22's build the scalar paths read ``u_group0``'s CLK_D2 registers
       0.025 ns early (slow), since the ``clk_d2`` slew had moved from 0.041
       to 0.085 ns
     - ``make check-group-views``: on run 22's build with views rebuilt by
       the new stage, every latency row within 0.0014 ns slow, 0.0010 ns fast
       and 0.0003 ns typical; on release 1.1's layout (runs 28 and 29), pins
       within 0.028 ns slow and 0.012 ns fast, latency rows within 0.0014 ns
       slow and 0.0010 ns fast. ``make check-group-views-fault``:
       a max path 0.1 ns later fails 4 rows. ``make check-merge-view``
   * - R29
     - The CLK_D2 window of -0.05 to +0.05 ns was held only on placement
       estimates, shifted by one fixed bias, and the final stage only warned.
       In run 22 the offset fell by 0.073 ns (slow) and 0.066 ns (fast) from
       the tree stage to the routed group, so an estimate anywhere in the
       window's lower part ends outside it. The top's pad step (about 0.1 ns)
       is coarser than its 0.04 ns tolerance on the pin offset
     - minor
     - The bias is taken per corner from run 23 (0.055 and 0.048 ns), and
       the group's final stage stops when the extracted offset leaves the
       window. Both stages judge it with the clock pins driven as the top
       drives them (R34). The top brings ``clk_d2`` to within 0.04 ns of
       ``clk`` at each group's pins; what is left is judged by the item 7
       rows of each instance
     - group final stage: run 27 (the group of release 1.1), +0.023 ns slow
       and +0.013 ns fast; item 7 report of runs 28 and 29, every group
       instance within 0.298 ns slow (``u_group0``, CLK to CLK_D2 setup) and
       0.129 ns fast
   * - R30
     - Counted to the latest register, every group row of run 22 is over
       1.5 ns (CLK about 1.55 ns), and the second CIC's and the half-bands'
       trees, padded ahead of their CLK_D4 gate alone, would reach over
       1.5 ns while their reset stages took 1.2 ns of delay cells of their own
     - minor
     - A buffer at each shared tap drives the top's pair alone, with the
       balancing pads ahead of it, where they are common to the pair. The
       budget is the mean over each tree's registers, as it was first
       measured; the latest register is reported beside it, and the item 7
       report judges every pair
     - ``make check-noncommon`` (its fault, a row over 1.5 ns, must fail):
       passes on the final report of runs 28 and 29, worst row 1.454 ns
       (``u_group0`` CLK), the top's trees 1.376 to 1.443 ns and its reset
       stages 1.308 to 1.453 ns
   * - R31
     - The four CLK_D4 gates can pass different pulses at the first CLK edge
       after ``rst_n`` falls, since each enable copy samples the
       asynchronously cleared reset stage on its own; the specification said
       they always agree. A copy of the clock generator whose second-CIC
       enable runs one CLK edge early passes every top bench run, because the
       bench learns the output offset and cannot see that gate
     - minor
     - The specification names the one edge where the gates may differ. A
       unit bench of the clock generator compares the four gates with each
       other and with the specified CLK_D4 edges at every CLK edge but that
       one, over 420 resets at every phase and in ``test_mode``
     - ``make bench-clkgen``; ``make bench-clkgen-faults`` (the early, the
       tied-high and the late-cleared copies must fail)
   * - R32
     - R4's, R17's and R23's fixes, the README's targets and a scan comment
       still described the old structure
     - minor
     - Those rows carry the release 1.1 fix beside the old one, and the
       README and the flow's comments were brought up to date
     - this table
   * - R33
     - With one CLK_D4 gate for every centre register with a CLK partner,
       its ungated tree ran 1.2 mm, from the first CIC's combs west of the
       CLK logic to the clutter filter and the output stream east of it, and
       its east end reached its registers 0.35 ns after the tree's mean
       (run 24, tree stage, slow): non-common latency 1.76 ns at its latest
       register, CLK_D4 to CLK setup skew 0.486 ns
     - serious
     - A second CLK_D4 gate at the centre tap drives the clutter filter and
       the output stream, whose CLK_D4 is forwarded on ``out_clk``; each
       side has its own tree
     - tree-stage reports of runs 24, 26 and 27: the top's registers at
       most 0.338 ns slow and 0.254 ns fast, CLK_D4 spread 0.367 ns (run
       27); item 7 report of runs 28 and 29, the top's rows within 0.318 ns
       slow and 0.169 ns fast; ``make check-clocks`` on run 28, flat CLK_D4
       skew 0.284 ns slow
   * - R34
     - The group's constraints drive every input from a buf_2, clock pins
       too, and its clk pin loads that driver ten times as much as clk_d2
       does, so CLK reached the group's registers some 0.1 ns after CLK_D2
       when the group's CLK_D2 was balanced. The top drives both pins from a
       buf_16 at the same time, so the groups' CLK_D2 sat 0.11 ns after
       their CLK there (run 25, tree stage: non-common CLK_D2 1.53 to
       1.56 ns)
     - serious
     - The group's tree stage and final check drive the two clock pins from
       a buf_16 in their own sessions. The constraints keep the buf_2, which
       the sign-off command holds every input to: with a buf_16 in them
       (run 26) the group's ``sdc`` check failed
     - run 26's tree stage with the buf_16 in the constraints: groups' CLK_D2
       1.383 to 1.430 ns non-common; run 27 on the final flow: read-side
       crossing +0.023 ns slow, +0.013 ns fast, and at the top's tree stage
       the groups' CLK_D2 1.384 to 1.440 ns; final report of runs 28 and 29,
       the groups' CLK_D2 1.398 to 1.454 ns non-common
   * - R35
     - A 63-bit window left out bit 0 of the new word, because the select never
       takes it while that word is new. After the next load it is bit 32,
       which the select takes at d = fine + 1. With coarse 0, fine 0, weight 3
       and ``mod_bit[0]`` high only at edge 32, the shift-register form gives
       ``T_0(72)`` = 1 and ``beam_sum(74)`` = 3, and the 63-bit window gives 0.
       Channel 7 fails the same way at ``T_7(68)``
     - serious
     - ``W_c`` keeps all 64 bits and the tap select covers bits 63 to 1, so a
       channel keeps 97 registers, as in release 1.1.1
     - ``make prove-window``: one channel's input register, storage and window
       against release 1.1.1's packer, serializer and fine delay by
       induction, with a fault case on a 63-bit window that must fail;
       ``group:delays`` and ``group:delays_mixed``. The proof passes at
       slots 0 and 7 and with 20 fine taps, its fault case fails at
       ``tap_equal``, and the group bench passes in run 32's sign-off
   * - R36
     - 1,520 of a group's CLK registers (counted from the RTL) move behind a
       gate of about 0.2 ns at the slow corner, while the non-common latency
       has 46 ps of its 1.5 ns budget left (1.454 ns, ``u_group0`` CLK,
       run 31)
     - minor
     - The phase and window gates take the place of one level of the group's
       CLK tree, each with at most one buffer behind it, and the ungated CLK
       registers are balanced to them. CLK_D2's padding is set again against
       the CLK registers that it meets, the windows included, and the top's
       tree stage is built again on the group's new views
     - ``make check-noncommon``; the item 7 report, ``make check-item7``,
       for all four group instances and the top at both corners; the CLK_D2
       offset at the read-side crossing in the group's final stage. Run 32's
       group gives -0.040 ns slow and -0.016 ns fast at the crossing, and a
       CLK clock tree path of 1.118 to 1.170 ns in its view (release 1.1.1:
       1.134 to 1.186). Each gate drives its leaves through one root buffer,
       not directly as the fix asked: driving the leaves itself, the kit's
       size 1 gate put them 1.3 ns later. The top's figures are those of run
       33 (record of release 1.2's layout)
   * - R37
     - The size estimate counted only the added tap selects and index adds,
       about 1,300 cells or 2% of utilization. At 18.1 um2 a ``mux2_1`` they
       alone are about 4% of the group core, and the 32-to-1 tap selects and
       the serializers' load multiplexers that go away were not taken off
     - minor
     - The size is given net, about 300 to 500 cells a group or about 1% of
       utilization in the same outline (specification, section Size)
     - the cell count of release 1.2's first synthesis; the group floorplan
       check on the placed group (``make group-check``, utilization) and
       ``make check-areas``. The first synthesis gave 6,699 cells against
       5,771 (928 more, over the estimate), and the placed group fills 59.3%
       of release 1.1's core (run 32)
   * - R38
     - Decoding each packer gate's enable from the edge that it clocks,
       (4j - p + 1) mod 32, writes every storage position one edge late,
       because the phase register holds the count before the edge (the bank
       decodes ``LOAD_PHASE`` = 4j + 6 for the load at edge 4j + 7). At the
       write edge every position from 2 up then holds the bit of the
       position below it, and position 1, written at the write edge itself,
       still holds bit 0 of the previous word
     - minor
     - Position p's gate decodes ``ph`` = (4j - p) mod 32, the phase before
       the edge that it clocks
     - ``make prove-window``, with a fault case on gates one edge late that
       must fail; every group testbench run (``group:delays`` to
       ``group:workload``). The fault case fails at ``word_equal``, and every
       group bench run passes in run 32's sign-off
   * - R39
     - The six popcount registers behind the ``beam_sum`` ports sat on the
       padded ungated CLK tree, at 1.17 ns (run 34, routed, slow), and the
       top's four-way add that they launch, the top's tightest path, failed
       setup by 0.185 ns (run 33) and by some 0.14 ns before the last ECO
       round on run 34's views (run 35). The registers themselves have some
       3 ns of setup slack at their inputs
     - minor
     - They hang on a leaf of their own, fed from the ungated tree's root
       ahead of its padding and padded until their mean meets the earliest
       register behind the phase and window gates at both corners
       (specification, section Clocks). Padded against the earliest CLK
       register of all, they followed the early shadow registers of run 40
       and the output ports' hold repair put a 0.69 ns delay cell (slow) on
       each ``beam_sum`` output, so that run 41's top missed setup by
       0.091 ns on the same add. No scan chain starts on one of them, since
       the hold repair did not see the scan input's path into one at its
       early clock (+0.048 ns at the fast corner in run 37's sign-off)
     - the top's sign-off, ``slack``; ``make check-flat-timing``. Run 38's
       top met setup by +0.104 ns, run 41's missed it by 0.091 ns, and run 43's,
       on run 42's group without the delay cells but with the registers
       late (1.227 ns, slow), by 0.048 ns. Run 45's top, on run 44's group
       with the registers aimed earlier (1.061 ns at the clock pin, 1.744 ns
       at ``beam_sum[1]``, slow), meets setup by +0.084 ns
   * - R40
     - The SRAMs' clock came from a short macro tree of its own while the
       CLK registers that write them sat on the padded ungated tree, so
       their launch came 0.62 ns after the SRAM's CLK_D2 edge on the routed
       group, and the item 7 report at the top gave the write side 0.539 ns
       after the common path's credit against 0.45 ns (run 34)
     - minor
     - The SRAMs' own tree is padded below the CLK_D2 root until the latest
       writing register leads the SRAM's clock by a set aim at the tree stage
       (specification, section Clocks)
     - ``make item7`` and ``make check-item7`` at both corners for the four
       group instances and the top. The group's write skew came to 0.168 ns
       extracted at the slow corner in run 37 (run 34: 0.386). On run 43
       the worst row is 0.343 ns at the slow corner (``u_group0`` and
       ``u_group3``, CLK to CLK_D2 setup) and 0.186 ns at the fast; on run
       45, 0.325 ns and 0.136 ns
   * - R41
     - With every new gate at one level of the CLK tree, the settings'
       active gate (208 registers, three buffer levels below it) and the
       shadow gates (13 or 14 registers, two levels, kept behind the tree
       builder's delay buffers to meet the active registers) made the
       settings registers the group's latest CLK sinks, 1.17 ns against
       1.04 ns behind the phase and window gates (run 37, extracted, slow).
       The non-common latency takes a group's earliest and latest register,
       and the four groups' CLK rows came to 1.507 to 1.524 ns at the top
       against 1.5 ns (run 38)
     - minor
     - The active gate hangs one level higher in the tree, no delay buffer
       stays ahead of a shadow gate, and the ungated registers are aimed
       0.03 ns ahead of the gated ones at the tree stage, since extraction
       puts them later (specification, section Clocks)
     - ``make check-noncommon``. Run 40's group puts the active registers at
       1.045 ns and the shadow registers at 0.997 ns (mean, extracted,
       slow), with the latest CLK register at 1.089 ns (ungated), and keeps
       the hold buffers at 3.73% of cell area (run 37: 3.73%). Run 41's top
       puts the four groups' CLK rows at 1.354 to 1.387 ns, run 43's at
       1.421 to 1.452 ns, with ``rst_stage3_group0`` at 1.518 ns, and run
       45's at 1.347 to 1.382 ns, every row of ``make check-noncommon``
       within 1.5 ns (reset stages 1.282 to 1.446 ns)
   * - R42
     - CLK_D2's padding is judged on placement estimates, and the extracted
       offset at the read-side crossing came 0.043 ns (run 37) to 0.077 ns
       (run 39) earlier than the estimate at the slow corner: runs 36 and 39
       stopped at their final stage at -0.061 and -0.068 ns against
       -0.05 ns. Estimates along the global routes read the same as on
       placement within 0.006 ns, so the difference comes at extraction
     - minor
     - The padding aims 0.055 ns (slow) and 0.045 ns (fast) above the
       window's centre, about the mean difference of those runs. The
       difference's spread, about 0.035 ns between runs, is not explained,
       so a run can still land outside the window; the final stage stops
       there
     - the CLK_D2 offset check in the group's final stage. Run 40:
       +0.029 ns and +0.026 ns estimated, -0.020 ns and -0.011 ns extracted
       (slow, fast); run 42: -0.016 ns and -0.007 ns extracted
   * - R43
     - check_antennas sees neither the metal nor the gates inside the kit's
       SRAM, and the sign-off command holds the SRAM as a black box, so no
       check judged the nets at the SRAMs' pins. On the group's GDS with
       the SRAMs' layout, ``net4090`` at bank 1's ``A_ADDR[5]`` reaches a
       cumulative ratio of 236.6 against 200 from Metal3 up (run 47); the
       SRAM's own Metal2 is up to 72 times an input's gate area (its LEF)
     - major
     - Each SRAM signal input has an antenna diode of its own beside the
       pin and each read-data buffer one beside it, whether or not a check
       finds a fault; the route stage keeps each on its pin's net and stops
       unless every one lies within 40 um (specification, section
       Floorplan)
     - ``make check-antenna-strict-group`` on the group's GDS, in ``make
       signoff``, with its fault ``make check-antenna-strict-group-fault``;
       ``make group-diode-faults`` for the route stage's check. Run 47's GDS
       fails with 10 markers on that net; runs 48, 49 and 51 with the
       diodes have no marker (highest ratio at an SRAM gate 125.14, run
       51), and run 51's GDS without its diode cells has 8
