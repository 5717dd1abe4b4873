Group placement
===============

The channel group was taken from RTL through synthesis, floorplan, scan
insertion, the power grid and placement with ``make group-place`` (8 threads,
about one minute). Synthesis gave 5,771 cells, of which 5,361 are logic cells
and 2,162 flip-flops, so the group is under half of its 14,000-cell estimate.
The floorplan sized the core from that area with scan flip-flops counted, and
the start came out at 55.8%.

From the placement log::

    area: cells 180272 um2, macros 159440 um2, core 590159 um2, utilization 57.6%
    timing CLK slow: WNS 0.246 ns, TNS 0.000 ns, 6350 endpoints
    timing CLK_D2 slow: WNS 2.015 ns, TNS 0.000 ns, 279 endpoints
    timing CLK fast: WNS 1.322 ns, TNS 0.000 ns, 6350 endpoints

The worst CLK path runs from the ``cfg_addr`` input, under its 2.5 ns budget,
to the ``cfg_rdata`` register. The worst register-to-register CLK path has
0.99 ns of slack, and the SRAM read path to the read register 3.58 ns.

Two choices were decided here. Scan insertion runs before the power grid,
because ``scan_replace`` crashed in ``dft::utils::ReplaceCell`` on a database
that held the grid. The core grid has no Metal5 straps, because a Metal5 strap
blocked the stacked vias from the Metal1 rails to TopMetal1 for every rail of
the other net (PDN-0179); Metal5 straps run over the SRAMs only.

Timing-driven global placement raised CLK WNS from +0.046 to +0.246 ns and
was kept.

.. list-table::
   :header-rows: 1

   * - figure
     - plain global placement
     - timing-driven
   * - CLK WNS, slow
     - +0.046 ns
     - +0.246 ns

Checks on this database: the floorplan and scan check passed 21 of 21 items
and failed on its bad settings case with five misses. ``signoff run --early``
gave SIGNOFF PARTIAL with no failing item (lock, sdc, constrained,
exceptions). Not measured here: hold, clock skew and latency (no tree yet),
routing, IR drop.

.. image:: group_place.png
