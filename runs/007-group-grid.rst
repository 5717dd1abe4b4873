Group Metal5 core grid and shorter clock tree
=============================================

The group was rebuilt from its floorplan with ``make group-final group-views
GROUP_THREADS=5`` (11 minutes) and signed off with ``signoff run
signoff/cwbf_group.toml --record -j 5`` (7 minutes)::

    SIGNOFF PASS cwbf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Power grid. The specification puts the partition's grid on Metal5 and
TopMetal1, but the core of run 3 had Metal5 straps only over the SRAMs.
Metal5 runs horizontally in this kit, parallel to the Metal1 rails, so a core
strap can join a rail only where it lies on top of it. Four arrangements were
tried on the scan database before the full run:

.. list-table::
   :header-rows: 1

   * - Metal5 core straps
     - pdngen
   * - 1.6 um over rails of their own net, rails to Metal5 to TopMetal1 only
     - 3 x PDN-0178, then ``[ERROR PDN-0179] Unable to repair all channels.``
   * - the same, rails also stacked to TopMetal1
     - 24 x PDN-0178, PDN-0179
   * - 2.0 um between rails, pitch 37.8 or 75.6 um
     - 24 or 12 x PDN-0178, PDN-0179
   * - 1.0 to 1.42 um midway between rails, pitch 37.8 or 18.9 um
     - clean

The grid now has core straps of 1.2 um at a 37.8 um pitch (one pair every ten
rows) midway between rails, joined to the TopMetal1 straps; the rails keep
their own stacks to TopMetal1. So the requested order, rails to Metal5 to
TopMetal1, is not built: no arrangement that joins the rails to Metal5 let
the grid generator repair its channels. The sign-off drop fell from 0.174% to
0.149%, but the flow's own drop analysis read the same figures on the new
grid with the old tree as on run 3, so the gain comes from the clock buffers
that moved (below), not from the straps, while the rails feed TopMetal1
directly.

Clock tree. The tree builder left the CLK root buffers among the registers,
so the ``clk`` pin drove about 800 um of wire (0.26 ns at the slow corner).
The roots now move beside the pin after the tree is built, and a leaf
cluster may be 100 um across in place of 50, which took one buffer level off
CLK. The CLK_D2 roots stay where they are: moved as well, CLK_D2 needed more
padding and a first trial left it 0.268 ns after CLK, outside its window.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 7
   * - setup, func slow / typ / fast (ns)
     - +0.136 / +1.179 / +1.324
     - +0.250 / +1.170 / +1.321
   * - hold, func slow / typ / fast (ns)
     - +0.177 / +0.083 / +0.025
     - +0.178 / +0.103 / +0.054
   * - CLK mean latency at the registers, slow / fast (ns)
     - 1.407 / 0.585
     - 1.178 / 0.507
   * - CLK_D2 mean latency, slow / fast (ns)
     - 1.537 / 0.658
     - 1.297 / 0.550
   * - ``clk`` pin capacitance, slow view (pF)
     - 0.0966
     - 0.0349
   * - static IR drop VSS / VDD
     - 0.174% / 0.143%
     - 0.149% / 0.112%
   * - Metal5 global-route usage
     - 1.04%
     - 0.97%
   * - power on the workload
     - 39.8 mW
     - 36.3 mW
   * - cells, cell area, utilization
     - 7,782, 201,413 um2, 61.1%
     - 7,514, 195,572 um2, 60.2%
   * - hold buffers
     - 196 cells, 1.60%
     - 190 cells, 1.59%

Latencies and usage are from the flow's reports and the group's probe of its
own database, IR drop, slack and power from the sign-off runs. CLK_D2 reaches
the registers 0.118 ns (slow) and 0.043 ns (fast) after CLK, inside its 0 to
0.2 ns window. The non-common latency from the top's tap buffer is measured at
the top, in its own run record.

Not run here: the group's shift-mode scan simulation and the four-state check
(they run with the top's checks), and a DRC with density rules, which the
sign-off command does not check.
