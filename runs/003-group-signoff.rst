Group to GDS and sign-off
=========================

The group was taken from placement through the clock trees, routing and the
GDS with ``make group-final group-views`` (7 threads, about 14 minutes), and
then signed off with ``signoff run signoff/cwbf_group.toml``.

Clock trees. The CLK_D2 root is padded so that CLK_D2 reaches the registers
after CLK. Padded on placement estimates, CLK_D2 came out at -0.011 ns at the
fast corner after extraction, because the estimates gave the root's wires
about 0.05 ns more delay than extraction did. A buf_8 now goes in first, so
that the padding cells drive short wires, and the padding is judged against
the window shifted by that 0.05 ns. A hold margin of 0.05 ns left -0.000 ns
on an SRAM ``A_ADDR`` at the fast corner after extraction, so the margin is now
0.10 ns. Leaving buf_16 out of the tree's buffer list cut cell area by 4% and
power from 45.2 to 39.8 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - CLK slow
     - CLK fast
     - CLK_D2 slow
     - CLK_D2 fast
   * - setup WNS (ns)
     - +0.136
     - +1.32
     - +1.41
     - +3.03
   * - hold WNS (ns)
     - +0.177
     - +0.069
     - +0.177
     - +0.025
   * - mean latency at the registers (ns)
     - 1.407
     - 0.585
     - 1.537
     - 0.658
   * - spread of arrivals (ns)
     - 0.238
     - 0.096
     - 0.018
     - 0.009

CLK_D2 arrives 0.130 ns (slow) and 0.073 ns (fast) after CLK, inside the 0 to
0.2 ns window; before padding it was -0.315 and -0.117 ns. Hold buffers are
196 delay cells, 3,222 um2, 1.60% of standard-cell area.

Routing. Global routing had no overflow::

    Metal2           39046         18761           48.05%             0 /  0 /  0
    Metal3           67436         20076           29.77%             0 /  0 /  0

Detailed routing went from 2,015 violations to 0, and antenna repair from 5
nets to 0 after five diodes and a second detailed route.

Sign-off. The first whole run failed ``structure`` (the unread ``test_mode``
port) and ``crossings`` (662 CLK to CLK_D2 paths unlisted). CLK_D2 is CLK
through a clock gate, so the configuration now names the two as related
clocks, and ``test_mode`` is listed as an unread input with its reason (the
group's clock gates open on ``scan_en`` and its reset bypass sits in the top).
The second run passed every check but ``record``, which needs the run's
figures in ``runs/signoff.csv``. A third whole run with ``--record`` wrote them
and passed::

    SIGNOFF PASS cwbf_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures: setup slack +0.136 ns at the slow corner (``cfg_addr`` to
``cfg_rdata``), hold +0.025 ns at the fast corner (an SRAM ``A_ADDR``), DRC 0,
LVS clean, IR drop 0.17% (VSS) and 0.14% (VDD) against 1.5%, power 39.8 mW on
the workload, clock-pin slew 45 ps at typical, 7,782 cells and 201,413 um2 of
cells at 61.1% utilization.

.. image:: group_final.png
