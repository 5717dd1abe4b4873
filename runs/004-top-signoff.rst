Top to GDS and first sign-off run
=================================

The top was taken from placement through its own scan chains, the clock
trunk, routing and the GDS with the groups' final views and GDS merged, and a
whole sign-off run was made on it. The verdict is SIGNOFF FAIL, and every
miss is listed in the pending list.

Stages. Scan stitched the top's four chains by domain (709 flip-flops on CLK,
1,314 on each CLK_D4 chain, 83 on HCLK). The clock trunk runs from the centre
to a buffer over each group's tap pair, and the tree builder built only the
leaf trees. Hold is repaired one corner per session: with both corners
loaded, the divided clocks took the slow latency at the fast corner and the
first attempt found 1,568 false hold misses. The tree builder skipped the
whole CLK_D4 net (CTS-0105) because the ``out_clk`` port buffer looked like a
clock buffer, so that buffer is taken off the net for the tree step. Repair at
global route stopped with EST-0104 and is left out. Global routing had no
overflow (22% used), detailed routing went from 4,213 violations to 0, and 296
antenna cells at the group edges left no antenna violation.

From the sign-off run::

    slack    setup/func/slow_1p08V_125C -0.56575 ns (at least 0), u_group0/beam_sum[1] to u_beam_sum.sum[6]$_DFF_PN0_/D; 140 of 10476 endpoints miss, by 19.28 ns in all
    routing  shorts 4 shorts: VSS to the obstruction of u_group0 on Metal1 at 371.592 37.910 um, ...
    ir       drop/VDD 0.98333 % (at most 1.5), 11.8 mV at u_group2 (1778.84, 480.06)

Diagnosis. The groups' registers see CLK 0.44 ns after the top's (3.28 against
2.84 ns mean at the slow corner), because one buf_2 pad cell is shared by both
trunk branches and drives about 1 mm of wire at 0.75 ns slew. That lag takes
the ``beam_sum`` paths from the groups into the sum register below zero and
pushes the flat CLK skew to 0.70 ns. The fix is a pad on each branch behind
the buffer that drives it, and a rebuild from the tree. The lesser misses are
``scan_en`` into the scan-enable pins (-0.26 ns with a 1.1 ns input budget
over 3,420 loads) and the CIC1 integrators (-0.16 ns). The four shorts come
from the Metal1 VSS rail at the top of the south band, which reaches 0.22 um
into each group's obstruction, so that row must stop one row short of the
groups. The test-mode reset net is constant in the functional constraints,
so repair never buffered it (40 reset pins at 3.06 ns slew).

.. list-table::
   :header-rows: 1

   * - figure
     - placed (run 2)
     - routed, sign-off
   * - CLK setup WNS, slow
     - +0.201 ns (ideal clocks)
     - -0.566 ns
   * - hold WNS, fast
     - not run
     - +0.009 ns
   * - CLK skew, flat, slow
     - not run
     - 0.70 ns
   * - cells
     - 33,260
     - 35,569 (152 hold buffers, 0.47% of cell area)
   * - IR drop
     - not run
     - 0.98% VDD, 0.90% VSS
   * - power, workload
     - not run
     - 176.9 mW (159.2 mW in the SRAMs and groups)

Passed in this run: bench, coverage (99.8% of lines, 99.3% of branches),
mutants (29 of 30, 19 of 20), gate simulation, equivalence, placement,
macros, grid, antenna, power, IR drop, corners, parasitics, hold at every
corner and mode, port skew, sdc, constrained, exceptions. LVS passed in a
separate decks run. DRC was stopped unfinished with three parts of the kit's
extra rules still running and 0 markers in the parts that ended.

.. image:: top_final.png

Own checks on both sign-off runs (``make own-checks``)::

    FLAT TIMING FAIL: func slow_1p08V_125C, 3 clock checks with negative slack
    u_group0  slow_1p08V_125C  CLK->CLK_D2      150      0.957  u_clkgen.rst_stage3_group0$_DFF_PN0_/CLK -> u_group0/g_bank[1].u_bank.read_word[31]$_DFF_PN0_/RESET_B (hold)
    top       slow_1p08V_125C  CLK_D4->CLK       18      1.123  u_clutter.out_valid$_DFF_PN0_/CLK -> u_regs.u_sample_gate.u_gate/GATE (setup)
    slow_1p08V_125C  CLK       9101    2.916    3.899 ( 6.0)    0.983 (0.6)
    TM2 PASS: build/cwbf_top/6_final.gds

The item 7 misses have the same cause as the skew: the groups' clocks lag the
top's by about 0.44 ns, and the reset and clock-gate enable paths between the
top strip and the groups carry it whole.
