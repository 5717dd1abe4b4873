Top placement
=============

The top was synthesized with the group as a hardened block, read through
views written from the placed group, one session per corner. It was then
floorplanned with the four groups along the south edge (groups 2 and 3
mirrored), given its TopMetal1 and TopMetal2 grid, and placed with
``make top-place`` (6 threads, about four minutes from a clean build).

First attempt (2a). Yosys's own ABC pass mapped the fast adders back into
ripple carries, and CLK missed by 1.7 ns after placement; ABC also spent 16
minutes on the clutter multiplier. Synthesis now runs with ``-noabc`` and
``ABC_AREA = 1``. Timing repair had also strung chains of about 60 buffers onto
the CIC1 integrator paths, so it now runs with ``-skip_buffering``.

Two faults of the first views and floorplan were found by reading the paths.
The group's pre-tree timing views carried 2.6 ns of clock latency through the
group's unbuffered clock gates, and with ideal clocks the top subtracted it
from every output, so ``beam_sum`` seemed to leave the group at -1.98 ns. A
group without a tree is now written with that latency at zero. The placer
also pulled the mixer, CIC1 and with them the sum register to the west end,
and group 3's ``beam_sum`` ran 1.95 mm. The sum register is now fixed at the
centre, found as the first flip-flops that every group's ``beam_sum`` reaches.

From the placement report::

    clock           WNS        TNS    failing
    CLK           0.201      0.000          0
    CLK_D2        1.161      0.000          0
    CLK_D4        1.243      0.000          0
    OUT_CLK      10.951      0.000          0
    HCLK          6.308      0.000          0

.. list-table::
   :header-rows: 1

   * - figure
     - 2a
     - 2
   * - CLK WNS, slow, placed
     - -1.7 ns
     - +0.201 ns
   * - longest ``beam_sum`` wire, pin to register
     - 1,948 um
     - 1,021 um
   * - ``beam_sum`` slack, groups 0 to 3
     - not kept
     - +0.96, +1.31, +2.45, +2.35 ns

The die is 2,880.00 x 1,251.18 um (2.30:1), with the groups 29.76 um apart so
that every group pin stays on the 0.48 um track grid, and a top strip of
294.8 um sized from the cell area at 56% (51.5% after placement), not the
plan's 230 um: the top holds about 33,000 placed cells against its estimate
of 17,000.

A global route run as a check had no overflow (Metal2 and Metal3 at about 38%)
and read CLK at -0.59 ns (TNS -4.62 ns), limited by the 32-bit
``SAMPLE_COUNT`` increment and the CIC1 integrators::

    u_regs.sample_count[31]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    5.16    5.75   -0.59 (VIOLATED)

Not done at this stage: the top's scan insertion, hold, the clock tree, IR
drop. ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with
no failing item (lock, sdc, constrained, exceptions).

.. image:: top_place.png
