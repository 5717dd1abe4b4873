Integration notes
=================

Pilchuck-CWBF goes to the chip as one hard macro, ``cwbf_top``, with the four
channel groups placed inside it. The chip places one instance with its south
edge against the AFE, connects its supply ring, and clocks it from the clock
pad that also drives the modulators. These notes give what the chip must
provide around the block and what it gets from us.

The figures come from the runs below (see the runs table in ``runs/``) and
from the views that ``make views`` built from those two databases. Every
table of run figures lies between marker comments and is rewritten by ``make
integration-tables`` from the build folder, with the run numbers given as
``DOCS_TOP_RUN`` and ``DOCS_GROUP_RUN``. Each table names its source.

.. BEGIN RUNS TABLE

From each level's sign-off report (``build/signoff/NAME/report.json``, the
top's from the antenna ECO's configuration).

.. list-table::
   :header-rows: 1

   * - level
     - run
     - sign-off
     - checks not run
   * - group
     - 31
     - SIGNOFF PASS
     - none
   * - top
     - 31
     - SIGNOFF PASS
     - none

.. END RUNS TABLE

Views
-----

``make views`` writes the hand-off into ``build/views/cwbf_top`` and
``build/views/cwbf_group``, and ``make item7`` adds the item 7 report. Every
file is read from the final databases as they stand.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cwbf_top.gds``
     - the whole layout, with the groups in full and the SRAMs merged from the
       kit's GDS
   * - ``cwbf_top.lef``
     - abstract: signal pins, VDD and VSS pins on TopMetal1 and TopMetal2,
       obstructions on Metal1 to TopMetal2
   * - ``cwbf_top.v``, ``cwbf_top.pg.v``
     - netlist without and with supply pins; the groups are instances of
       ``cwbf_group``, whose netlists are in the group's views
   * - ``cwbf_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``cwbf_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics, capacitance scaled by 1.12, 1.0 and 0.88
   * - ``cwbf_top_MODE_CORNER.sdc``
     - block constraints for the ``func`` and ``shift`` modes at each corner
   * - ``cwbf_group.*``
     - the group's netlists, parasitics, abstract, timing models and GDS, for
       flat analysis
   * - ``item7.txt``
     - launch and capture latency of every path between CLK and a divided
       clock, at both sign-off corners

The top ships as the antenna ECO leaves release 1.1's top (``make eco``,
``build/eco/cwbf_top``): the same cells, pins and places, with one net's
riser moved from Metal2 to Metal4 and the pin access of 18 other nets
reworked. Every top view is written from that layout. The small views of
release 1.1.1 (both levels' LEF, Liberty, stand-alone SDCs and
``views.txt``, and ``item7.txt``) are committed in ``views/``: run 30 wrote
them, the release run builds them again, and the ECO's sign-off run
compares them with the views it builds; run 31, the release run, built
them again equal. GDS, SPEF and netlists are rebuilt from the release
commit by ``make views``. The tables below are written from run 31's
build.

Pins
----

.. BEGIN PIN TABLE

The table below is written by ``scripts/pin_table.py`` (``make
integration-tables``) from the top's abstract and its functional constraints
at the slow corner, as ``make views`` wrote them from run 31, and from the
functional port budgets of the top's limits. The outline is 2880.00 x 1254.96
um, with 247 signal pins: 183 on the north edge on Metal4 and 64 on the south
edge on Metal2. Each pin is a 0.20 x 1.00 um rectangle on the outline.
Positions are pin centres from the lower-left corner, and budgets are the
maximum delays, with every minimum at 0 unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - layer
     - position (um)
     - order
     - clock
     - budget (ns)
   * - ``hrdata[31:0]``
     - out
     - north
     - Metal4
     - x 381.60 to 470.88
     - lowest bit east
     - HCLK
     - 11.0
   * - ``hwdata[31:0]``
     - in
     - north
     - Metal4
     - x 473.76 to 563.04
     - lowest bit east
     - HCLK
     - 11.0
   * - ``haddr[11:0]``
     - in
     - north
     - Metal4
     - x 565.92 to 597.60
     - lowest bit east
     - HCLK
     - 11.0
   * - ``hwrite``
     - in
     - north
     - Metal4
     - x 600.48
     -
     - HCLK
     - 11.0
   * - ``htrans[1:0]``
     - in
     - north
     - Metal4
     - x 603.36 to 609.12
     - lowest bit east
     - HCLK
     - 11.0
   * - ``scan_out[2:0]``
     - out
     - north
     - Metal4
     - x 606.24 to 614.88
     - lowest bit west
     - CLK
     - 1.111 (20%)
   * - ``scan_out[3]``
     - out
     - north
     - Metal4
     - x 617.76
     -
     - CLK_D2
     - 2.222 (20%)
   * - ``hsize[2:0]``
     - in
     - north
     - Metal4
     - x 620.64 to 626.40
     - lowest bit east
     - HCLK
     - 11.0
   * - ``hsel``
     - in
     - north
     - Metal4
     - x 629.28
     -
     - HCLK
     - 11.0
   * - ``hresp``
     - out
     - north
     - Metal4
     - x 632.16
     -
     - HCLK
     - 11.0
   * - ``hresetn``
     - in
     - north
     - Metal4
     - x 635.04
     -
     - HCLK
     - 4.0 (20%)
   * - ``hreadyout``
     - out
     - north
     - Metal4
     - x 637.92
     -
     - HCLK
     - 11.0
   * - ``hready``
     - in
     - north
     - Metal4
     - x 640.80
     -
     - HCLK
     - 11.0
   * - ``hclk``
     - in
     - north
     - Metal4
     - x 643.68
     -
     - source of HCLK
     -
   * - ``scan_in[3]``
     - in
     - north
     - Metal4
     - x 686.88
     -
     - CLK_D2
     - 2.222 (20%)
   * - ``scan_in[2:0]``
     - in
     - north
     - Metal4
     - x 692.64 to 698.40
     - lowest bit east
     - CLK
     - 1.111 (20%)
   * - ``scan_out[6:4]``
     - out
     - north
     - Metal4
     - x 1320.48 to 1326.24
     - lowest bit west
     - CLK
     - 1.111 (20%)
   * - ``scan_out[7]``
     - out
     - north
     - Metal4
     - x 1329.12
     -
     - CLK_D2
     - 2.222 (20%)
   * - ``test_mode``
     - in
     - north
     - Metal4
     - x 1395.36
     -
     - CLK, held at 0
     - 1.111 (20%)
   * - ``scan_out[19]``
     - out
     - north
     - Metal4
     - x 1398.24
     -
     - HCLK
     - 4.0 (20%)
   * - ``scan_in[7]``
     - in
     - north
     - Metal4
     - x 1401.12
     -
     - CLK_D2
     - 2.222 (20%)
   * - ``scan_in[6:4]``
     - in
     - north
     - Metal4
     - x 1404.00 to 1409.76
     - lowest bit east
     - CLK
     - 1.111 (20%)
   * - ``scan_out[18:17]``
     - out
     - north
     - Metal4
     - x 1412.64 to 1415.52
     - lowest bit east
     - CLK_D4
     - 4.444 (20%)
   * - ``scan_out[16]``
     - out
     - north
     - Metal4
     - x 1418.40
     -
     - CLK
     - 1.111 (20%)
   * - ``scan_in[19]``
     - in
     - north
     - Metal4
     - x 1421.28
     -
     - HCLK
     - 4.0 (20%)
   * - ``scan_in[18:17]``
     - in
     - north
     - Metal4
     - x 1424.16 to 1427.04
     - lowest bit east
     - CLK_D4
     - 4.444 (20%)
   * - ``scan_in[16]``
     - in
     - north
     - Metal4
     - x 1429.92
     -
     - CLK
     - 1.111 (20%)
   * - ``scan_en``
     - in
     - north
     - Metal4
     - x 1432.80
     -
     - CLK, held at 0
     - 1.111 (20%)
   * - ``clk``
     - in
     - north
     - Metal4
     - x 1441.44
     -
     - source of CLK
     -
   * - ``rst_n``
     - in
     - north
     - Metal4
     - x 1444.32
     -
     - CLK
     - 1.111 (20%)
   * - ``scan_in[10:8]``
     - in
     - north
     - Metal4
     - x 1470.24 to 1476.00
     - lowest bit west
     - CLK
     - 1.111 (20%)
   * - ``scan_in[11]``
     - in
     - north
     - Metal4
     - x 1478.88
     -
     - CLK_D2
     - 2.222 (20%)
   * - ``scan_out[11]``
     - out
     - north
     - Metal4
     - x 1550.88
     -
     - CLK_D2
     - 2.222 (20%)
   * - ``scan_out[10:8]``
     - out
     - north
     - Metal4
     - x 1553.76 to 1559.52
     - lowest bit east
     - CLK
     - 1.111 (20%)
   * - ``scan_in[14:12]``
     - in
     - north
     - Metal4
     - x 2181.60 to 2190.24
     - lowest bit west
     - CLK
     - 1.111 (20%)
   * - ``scan_in[15]``
     - in
     - north
     - Metal4
     - x 2193.12
     -
     - CLK_D2
     - 2.222 (20%)
   * - ``out_clk``
     - out
     - north
     - Metal4
     - x 2239.20
     -
     - source of OUT_CLK
     -
   * - ``out_ready``
     - in
     - north
     - Metal4
     - x 2242.08
     -
     - OUT_CLK
     - 10.0
   * - ``out_valid``
     - out
     - north
     - Metal4
     - x 2244.96
     -
     - OUT_CLK
     - 10.0
   * - ``out_i[23:0]``
     - out
     - north
     - Metal4
     - x 2247.84 to 2325.60
     - lowest bit west
     - OUT_CLK
     - 10.0
   * - ``scan_out[15]``
     - out
     - north
     - Metal4
     - x 2262.24
     -
     - CLK_D2
     - 2.222 (20%)
   * - ``scan_out[14:12]``
     - out
     - north
     - Metal4
     - x 2265.12 to 2273.76
     - lowest bit east
     - CLK
     - 1.111 (20%)
   * - ``out_q[23:0]``
     - out
     - north
     - Metal4
     - x 2328.48 to 2394.72
     - lowest bit west
     - OUT_CLK
     - 10.0
   * - ``mod_bit[15:0]``
     - in
     - south
     - Metal2
     - x 466.08 to 516.48
     - mixed
     - CLK
     - 2.5
   * - ``mod_bit[31:16]``
     - in
     - south
     - Metal2
     - x 1178.40 to 1228.80
     - mixed
     - CLK
     - 2.5
   * - ``mod_bit[47:32]``
     - in
     - south
     - Metal2
     - x 1651.20 to 1701.60
     - mixed
     - CLK
     - 2.5
   * - ``mod_bit[63:48]``
     - in
     - south
     - Metal2
     - x 2363.52 to 2413.92
     - mixed
     - CLK
     - 2.5

.. END PIN TABLE

Budgets count from the mean arrival of the port's clock at the block's
registers, except those of the stream, which count from the ``out_clk`` pin,
and those of the CLK_D2 and CLK_D4 scan chains, which count from the divider
gates inside the block. The block was signed off with every input driven by an
``sg13g2_buf_2`` and every output loaded with 20 fF, so the chip's drivers must
be at least that strong and its loads no larger.

- ``mod_bit[16g+k]`` feeds channel k of group g and sits under that group's
  pin. Within a group the bit order along the edge is mixed, so the AFE must
  take each bit's position from the abstract.
- The scan ports sit over the group pins that they serve, so some of them lie
  among the AHB-Lite and stream pins.
- The AHB-Lite slave takes only 32-bit word accesses and answers every other
  NONSEQ or SEQ transfer with ERROR. Each valid access crosses to CLK and has
  wait states until the CLK side answers (interface description, section
  AHB-Lite slave).

Clocks and insertion delay
--------------------------

The block has two clock inputs and one clock output. ``clk`` carries CLK at
180 MHz and ``hclk`` carries HCLK at 50 MHz, asynchronous to CLK. ``out_clk``
carries CLK_D4 (22.22 ns, high for 2.78 ns) forwarded with the stream. CLK_D2
and CLK_D4 are made inside by clock gates and never reach a port other than
``out_clk``. In shift mode ``clk`` and ``hclk`` both run at 25 MHz and the
dividers are bypassed.

Clock latency at the registers, from the ``clk`` or ``hclk`` port with
propagated clocks and extracted parasitics, without the OCV derate. The group
rows add the clock-tree arcs of the group's timing view to the arrival at each
group's clock pins, so they give the earliest and latest register only. The
last row is the CLK_D4 edge at the ``out_clk`` port buffer.

.. BEGIN LATENCY TABLE

From the flow's final reports of top run 31 (``6_final_slow_report.txt`` and
``6_final_fast_report.txt``).

.. list-table::
   :header-rows: 1

   * - clock and registers
     - slow: earliest / mean / latest (ns)
     - fast: earliest / mean / latest (ns)
   * - CLK, top
     - 2.153 / 2.241 / 2.376
     - 0.901 / 0.940 / 1.046
   * - CLK, groups
     - 2.070 / - / 2.430
     - 0.896 / - / 1.083
   * - CLK_D2, groups
     - 2.145 / - / 2.299
     - 0.924 / - / 1.020
   * - CLK_D4, top
     - 2.198 / 2.306 / 2.469
     - 0.925 / 1.013 / 1.098
   * - HCLK, top
     - 0.898 / 0.980 / 1.014
     - 0.379 / 0.413 / 0.433
   * - CLK_D4 at the ``out_clk`` port buffer
     - 2.251
     - 0.930

.. END LATENCY TABLE

With the 5% late derate, ``make check-clocks`` measures the latest register of
each clock over both levels against the specification's insertion-delay
limits:

.. BEGIN INSERTION TABLE

From the tables of ``make check-clocks`` on top run 31
(``build/own-checks/latency_CORNER.tsv``), over every register and SRAM clock
pin of both levels.

.. list-table::
   :header-rows: 1

   * - clock
     - clock pins
     - latest, slow (ns)
     - latest, fast (ns)
     - limit (ns)
   * - CLK
     - 9,077
     - 2.551
     - 1.137
     - 6.0
   * - CLK_D2
     - 264
     - 2.414
     - 1.071
     - 6.5
   * - CLK_D4
     - 2,660
     - 2.592
     - 1.153
     - 6.5
   * - HCLK
     - 91
     - 1.064
     - 0.455
     - 2.7

.. END INSERTION TABLE

The hand-off SDCs take the mean arrival over the top's own registers of each
clock as the reference of the budgets that count from the registers. The
register nearest that mean is the reference pin, and its early and late
arrival with the 5% derate is given in parentheses:

.. BEGIN REFERENCE TABLE

From the headers of the hand-off SDCs ``cwbf_top_func_CORNER.sdc`` of top run
31, whose means agree with the sign-off report's.

.. list-table::
   :header-rows: 1

   * - clock
     - slow, mean (reference) (ns)
     - typical, mean (reference) (ns)
     - fast, mean (reference) (ns)
     - register clock pins
   * - CLK
     - 2.241 (2.1289 to 2.3530)
     - 1.417 (1.3463 to 1.4880)
     - 0.940 (0.8928 to 0.9867)
     - 685
   * - CLK_D4
     - 2.306 (2.1905 to 2.4211)
     - 1.492 (1.4125 to 1.5612)
     - 1.013 (0.9581 to 1.0589)
     - 2,660
   * - HCLK
     - 0.980 (0.9433 to 1.0426)
     - 0.622 (0.5967 to 0.6595)
     - 0.413 (0.3922 to 0.4335)
     - 91

.. END REFERENCE TABLE

What the chip's clock tree must do:

- **Modulator clock.** The ``mod_bit`` budget counts from the mean CLK
  arrival at the block's registers, not from the ``clk`` pin (design review,
  R7). The chip must therefore balance the modulators' clock to this block's
  CLK insertion delay: the modulator flip-flops see the pad's edge as late as
  our registers do, that is the chip's own delay to ``clk`` plus the CLK mean
  of the reference table at each corner. The packers that capture
  ``mod_bit`` sit in the groups, whose CLK registers lie within the group rows
  of the latency table.
- With that balance, the AFE's clock-to-output and wire delay must lie between
  0 ns at the fast corner and 2.5 ns at the slow corner. A modulator clock
  that arrives later than our registers' takes the difference out of the
  2.5 ns. One that arrives earlier must be covered by the AFE's own minimum
  delay, because the budget's minimum is 0.
- **Fabric clock.** The AHB-Lite budgets of 11 ns count from the mean HCLK
  arrival of the reference table. A master whose clock is not
  balanced to it shows the difference in the chip's own timing with the view.
- **Clock edge at clk.** The top's timing models take ``clk`` and ``hclk``
  as ideal, and their clock-to-output arcs are tables over the output load
  alone. Inside this block a slow edge at a group's clock pin made the
  group's outputs up to 0.1 ns later than a view of that kind said (run 17,
  design review R24), which is why the group's views are now tables over the
  pin slews (see Group timing views). A chip clock with a slow edge at
  ``clk`` likewise makes this block's outputs later than its model says, by
  an amount not measured here.
- **Stream clock.** The receiver clocks from ``out_clk`` and needs no
  balance. ``out_valid``, ``out_i`` and ``out_q`` are stable for 10 ns before
  each rising edge of ``out_clk``, and the receiver must drive ``out_ready``
  within 10 ns after each rising edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - asserted
     - released
     - low for at least
   * - ``rst_n``
     - CLK, CLK_D2, CLK_D4
     - asynchronously
     - asynchronously, synchronized inside, so the block leaves reset at the
       third CLK edge after the release
     - 16 CLK cycles (88.9 ns)
   * - ``hresetn``
     - HCLK
     - asynchronously
     - synchronously to ``hclk`` by the system's reset controller, as
       AHB-Lite requires, because the slave takes it directly
     - 4 HCLK cycles (80 ns)

- Both minimum lengths are derived with both clocks running (the
  specification, section Resets), so ``clk`` and ``hclk`` must run through
  either reset.
- Neither reset has to come before the other, and either may be asserted
  alone. The specification, section Resets, gives what each does alone, and
  the interface description lists the outcome of an access in the first cycle
  after each.
- When ``rst_n`` falls, ``out_clk`` gives at most one more pulse, at the next
  CLK edge, and the stream outputs clear three or four CLK cycles after the
  fall. A sample offered at that last pulse is transferred whole if
  ``out_ready`` is high.
- After ``rst_n`` the first eight samples settle and are not offered.
  ``out_valid`` first rises with sample 9, which enters the output FIFO at
  CLK edge 9,352 counted from the block's release (the specification,
  section Time reference), about 52 us at 180 MHz.
- Leaving ``test_mode`` needs a ``rst_n`` of at least the minimum length, with
  CLK held low while ``test_mode`` changes.

Test
----

In functional operation ``test_mode`` and ``scan_en`` must be 0, and the
functional SDC and the timing models hold them there. For shift, ``test_mode``
and ``scan_en`` are 1 and ``clk`` and ``hclk`` run at 25 MHz, asynchronous to
each other. ``test_mode`` lets every CLK pulse through the dividers and routes
every reset pin to its reset port through a bypass, so ``rst_n`` and
``hresetn`` must stay high while the chains shift. ``scan_en`` opens every
functional clock gate. Each port has 8.0 ns (20% of the 40 ns period) in the
shift SDCs.

Every flip-flop is on one of twenty chains, and each chain stays in one clock
domain, so no chain has a lockup latch. ``scan_in[n]`` feeds chain n and
``scan_out[n]`` ends it.

.. BEGIN CHAIN TABLE

From the scan stage's chain lists of both levels (``scan_chains.txt``), with
each chain's clock taken from the signed-off netlist in the tables of ``make
check-clocks``.

.. list-table::
   :header-rows: 1

   * - chain n
     - clock
     - flip-flops
     - source
   * - 4g, 4g + 1 (group g)
     - CLK
     - 700 each
     - group run 31, scan stage
   * - 4g + 2
     - CLK
     - 698
     - group run 31, scan stage
   * - 4g + 3
     - CLK_D2
     - 64
     - group run 31, scan stage
   * - 16
     - CLK
     - 685
     - top run 31, scan stage
   * - 17, 18
     - CLK_D4
     - 1,330 each
     - top run 31, scan stage
   * - 19
     - HCLK
     - 91
     - top run 31, scan stage

The chains hold 12,084 flip-flops, the sign-off reports' register counts. The
longest takes 1,330 shift cycles (53.2 us at the shift SDC's 40 ns period).

.. END CHAIN TABLE

``make scan-sim-top`` shifts patterns through all twenty chains of the top's
netlist with the group inside and compares every length with the chain lists.
It prints its verdict and keeps no report, so these notes carry no result of
it. No test patterns have been generated, so the block's fault coverage is not
known.

Supply
------

The block has one supply domain, VDD and VSS. Its ring lies in the die
margin, 2.0 um outside the core, in lines 5.0 um wide and 5.0 um apart with
VDD outside. The north and south sides are on
TopMetal2 and the west and east sides on TopMetal1. Inside, TopMetal2 straps
5.0 um wide run east to west across the whole block at a 45.36 um pitch per
net, TopMetal1 straps 4.0 um wide run north to south at 75.6 um over the top
strip and the south band, and the TopMetal2 straps join the groups'
TopMetal1 supply pins. The ring lies in the abstract as follows:

.. BEGIN RING TABLE

From the abstract of top run 31, the outermost supply line on each side.

.. list-table::
   :header-rows: 1

   * - net
     - north (TopMetal2)
     - south (TopMetal2)
     - west (TopMetal1)
     - east (TopMetal1)
   * - VDD
     - y 1244.28 to 1249.28
     - y 5.68 to 10.68
     - x 3.16 to 8.16
     - x 2871.84 to 2876.84
   * - VSS
     - y 1234.28 to 1239.28
     - y 15.68 to 20.68
     - x 13.16 to 18.16
     - x 2861.84 to 2866.84

.. END RING TABLE

The static IR-drop check feeds the ring at the points below, on the TopMetal2
sides and on the TopMetal1 sides. The chip must connect its supply to the ring
at least at these points, since the measured drop holds only for supplies fed
there.

.. BEGIN FEED TABLE

From the feed points of the top's power grid stage of run 31
(``feed_points.toml``), which the sign-off IR-drop check fed: 14 points, 4 on
each TopMetal2 side and 3 on each TopMetal1 side for each net.

.. list-table::
   :header-rows: 1

   * - net
     - north and south sides, x (um)
     - west and east sides, y (um)
   * - VDD
     - 362.37, 1080.79, 1799.21, 2517.63 (on y 1246.78 and 8.18)
     - 316.58, 627.48, 938.38 (on x 5.66 and 2874.34)
   * - VSS
     - 369.87, 1083.29, 1796.71, 2510.13 (on y 1236.78 and 18.18)
     - 321.58, 627.48, 933.38 (on x 15.66 and 2864.34)

.. END FEED TABLE

The specification shares the 3% static IR-drop limit per rail between the
levels, 1.5% each, because their drops add. The sign-off command's IR-drop
check starts from ideal supplies at the feed points (top) or at the group's
TopMetal1 pins (group):

.. BEGIN IR DROP TABLE

From the IR-drop check of each level's sign-off report.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - VDD
     - VSS
     - share
   * - group
     - 31
     - 0.112% (1.35 mV)
     - 0.149% (1.79 mV)
     - 1.5%
   * - top
     - 31
     - 0.905% (10.9 mV)
     - 0.829% (9.95 mV)
     - 1.5%
   * - both levels
     -
     - 1.018%
     - 0.978%
     - 3%

.. END IR DROP TABLE

The chip's own drop up to the ring comes on top of these. Only static drop has
been analysed. The sign-off command's power figure for each level is taken on
the bench's workload, and the top counts every group with the figure of the
group run it was built on:

.. BEGIN POWER TABLE

From the power check of each level's sign-off report.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - power (mW)
     - workload
     - corner
     - groups counted at
   * - group
     - 31
     - 36.3
     - test=workload, func mode
     - typ_1p20V_25C
     - -
   * - top
     - 31
     - 163.9
     - test=workload, func mode
     - typ_1p20V_25C
     - 36.3 mW each

.. END POWER TABLE

Routing layers
--------------

Signals route on Metal2 to Metal5 at both levels, and Metal1 carries only
cell pins and rails.

.. list-table::
   :header-rows: 1

   * - layer
     - group
     - top
   * - Metal1
     - cell pins, rails
     - cell pins, rails
   * - Metal2
     - signals
     - signals; ``mod_bit`` pins
   * - Metal3
     - signals
     - signals
   * - Metal4
     - signals
     - signals; every north pin
   * - Metal5
     - signals; straps over the SRAMs
     - signals
   * - TopMetal1
     - straps, which are the group's supply pins
     - straps; west and east ring sides
   * - TopMetal2
     - nothing
     - straps; north and south ring sides

Signal wire length per layer, per group instance for the group:

.. BEGIN WIRE TABLE

From the routing check of the sign-off reports of group run 31 (one instance)
and top run 31.

.. list-table::
   :header-rows: 1

   * - layer
     - group (um)
     - top (um)
   * - Metal1
     - 0
     - 0
   * - Metal2
     - 143,162
     - 395,554
   * - Metal3
     - 143,571
     - 928,352
   * - Metal4
     - 67,232
     - 224,503
   * - Metal5
     - 7,302
     - 615,962
   * - TopMetal1
     - 0
     - 0
   * - TopMetal2
     - 0
     - 0

.. END WIRE TABLE

No layer is left free over the block. The abstract obstructs Metal1 to
TopMetal2 over the whole outline apart from 3.16 um along the west and east
edges, so the chip routes nothing across it.

TopMetal2 spacing
-----------------

The kit's rule TM2.bR keeps 5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for over 50 um. No TopMetal2 line in the
block is wider than 5.0 um, so the rule never binds inside it. The check of
``make check-tm2`` gives on the hand-off GDS:

.. BEGIN TM2 TABLE

From ``scripts/check_tm2.py`` on the hand-off GDS of top run 31, run by ``make
integration-tables``.

.. list-table::
   :header-rows: 1

   * - shapes
     - widest rectangle (um)
     - parts wider than 5 um
     - nearest neighbour beside a wide line (um)
   * - 2,385
     - 5.00
     - 0
     - none within 100 um

.. END TM2 TABLE

At the ring the two TopMetal2 lines are 5.0 um wide and exactly 5.0 um apart.
A chip line wider than 5 um that runs beside the north or south side of the
ring for more than 50 um must keep 5 um from it. A chip connection that widens
a ring line makes it a wide line, so it must not reach into the 5.0 um gap
between the VDD and VSS lines.

Timing models
-------------

Each corner's Liberty file was written by ``write_timing_model`` in a session
of its own from the netlists of both levels, the extracted parasitics of the
top and of every group instance, and the SRAM's own Liberty at that corner. No
figure in it rests on the group's timing views. It holds setup and hold arcs
on the inputs, clock-to-output arcs on the outputs, and the insertion delay
of ``clk`` and ``hclk`` as clock-tree arcs, against which the chip's clock
tree can be balanced:

.. BEGIN MODEL TABLE

Rising-edge clock-tree arcs from the timing views of top run 31.

.. list-table::
   :header-rows: 1

   * - port
     - slow, min / max (ns)
     - typical, min / max (ns)
     - fast, min / max (ns)
   * - ``clk``
     - 1.877 / 2.278
     - 1.209 / 1.494
     - 0.832 / 1.034
   * - ``hclk``
     - 0.615 / 0.734
     - 0.396 / 0.482
     - 0.280 / 0.336

.. END MODEL TABLE

These are rising-edge figures. They take the clock ports as ideal with no
driving cell, and they are not the same measure as the register latencies in
the section above.

What the models leave out:

- Functional mode only. ``test_mode`` and ``scan_en`` are held at 0 and have
  no arcs, so shift timing is in the shift SDCs alone.
- No supply pins and no power data. The supplies are in the abstract and in
  ``cwbf_top.pg.v``.
- No divided clocks. CLK_D2, CLK_D4 and OUT_CLK start inside the block, and
  the model keeps arcs only for clocks on ports, so every register behind the
  dividers has its arcs on ``clk`` at CLK's rising edges. ``out_clk`` has an
  arc from ``clk``.
- No OCV derate in the arcs, so the chip's own derate applies to them. The
  block was closed with 5%.
- No input slew dependence, because the ports' driving cells were left out.
- No slew or capacitance limits on the pins. The driver and load above stand
  in for them.
- The kit's fast SRAM view is at -55 C against -40 C for the cells, so figures
  through an SRAM at the fast corner are estimates.

What the chip must add to its constraints, written here at the block's own
ports as the read-back below uses them::

   create_generated_clock -name OUT_CLK -source [get_ports clk] -edges {1 2 9} [get_ports out_clk]
   set_propagated_clock [get_clocks OUT_CLK]
   set_multicycle_path -setup 4 -start -from [get_clocks CLK] -to [get_clocks OUT_CLK]
   set_multicycle_path -hold 3 -start -from [get_clocks CLK] -to [get_clocks OUT_CLK]
   set_multicycle_path -setup 4 -end -from [get_clocks OUT_CLK] -to [get_clocks CLK]
   set_multicycle_path -hold 3 -end -from [get_clocks OUT_CLK] -to [get_clocks CLK]
   set_clock_uncertainty -setup 0.667 -from [get_clocks OUT_CLK] -to [get_clocks CLK]

The multicycles give the stream its four CLK cycles, because the model relates
the stream registers to every CLK edge. The block's own crossings between
HCLK and CLK are closed inside it, so the model adds no path between the two
clocks.

``make views`` checks the models by reading the top back as a macro (the
abstract and the model in a wrapper, under each corner's functional SDC with
the constraints above) against the flat netlists and parasitics, port by
port, with derates at 1.0 and ideal ports. The tolerance is 0.05 ns. It also
reads each hand-off SDC alone on the level's final database and compares its
slack with that of the level's own constraints.

.. BEGIN READ-BACK TABLE

From the descriptions that ``make views`` wrote with the views (``views.txt``)
of top run 31 and group run 31.

.. list-table::
   :header-rows: 1

   * - check
     - port checks
     - largest difference (ns)
     - failed
     - ports not compared
   * - model read-back, slow
     - 462
     - 0.0267
     - 0
     - 12
   * - model read-back, typical
     - 462
     - 0.0171
     - 0
     - 12
   * - model read-back, fast
     - 462
     - 0.0112
     - 0
     - 12
   * - hand-off SDCs alone, top run 31
     - 2,916
     - 0.0001
     - 0
     - -
   * - hand-off SDCs alone, group run 31
     - 780
     - 0.0001
     - 0
     - -

.. END READ-BACK TABLE

The twelve ports not compared are the scan ports of the CLK_D2 and CLK_D4
chains, whose budgets count from the divider gates that the model does not
show. ``htrans[0]`` has no path, because the slave decodes only ``htrans[1]``.

Group timing views
------------------

The top's flow and its sign-off run time each group through the group's own
Liberty view, and the chip gets those views with the group's netlists for
flat analysis. The top drives the group's pins far from ideal: each group's
clock gate drives ``clk`` at about 0.26 ns of slew at the slow corner, and the
data pins see 0 to 0.8 ns. The views are therefore tables over those slews:

- Clock to output is a table over the ``clk`` or ``clk_d2`` slew and the
  load, read at each output port without derates, because the top derates
  it as a cell delay.
- Setup and hold are tables over the data-pin and the clock-pin slew, read
  with the group's 5% derates, because the top applies no derate to a check.
- The tables span clock-pin slews of 0.01 to 0.7 ns and data-pin slews of
  0.01 to 1.0 ns. Beyond them the timer extrapolates.
- The clock tree paths, which the top's tree balances against, stay scalar
  at the slews that the top gave in run 18 (``clk`` 0.258, 0.173 and
  0.117 ns at the slow, typical and fast corners, ``clk_d2`` 0.041, 0.025 and
  0.016 ns).
- Output pins carry no capacitance, because the tables hold the group's own
  wire behind each output: each load of a table is set on top of that wire
  when the table is measured, so a table rises from its first load on.

``make check-group-views`` reads the views back inside the top. For each of
the four instances and every group pin, it times the worst setup and hold
path through the pin, rise and fall, once for each capturing clock, through
the view and in flat timing with the top's derates. It compares the arrival
after each output, and the delay to the top's driver and the required time
there before each input. The tolerance is 0.03 ns.

From the tables of ``make check-group-views`` on run 31 (runs 28 to 30 give the same), the
largest difference at each instance in ns (view less flat), over 420 compared
rows each in functional mode and 416 in shift mode. Both modes give the same
figures within 0.0001 ns:

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_group0``
     - ``u_group1``
     - ``u_group2``
     - ``u_group3``
   * - slow
     - +0.017
     - +0.028
     - +0.027
     - +0.019
   * - fast
     - +0.009
     - +0.012
     - +0.012
     - +0.009
   * - typical
     - +0.012
     - +0.018
     - +0.017
     - +0.013

The same check compares each instance's earliest and latest register latency
on each clock with the views' clock tree paths: every such row lies within
0.0014 ns (slow), 0.0010 ns (fast) and 0.0012 ns (typical).

Every row lies within the 0.03 ns tolerance, and the largest are late through
the view (``beam_sum[5]`` and ``cfg_rdata[12]``), which is the side that
does not flatter setup. The thinnest margin is 0.002 ns at ``u_group1``'s
``beam_sum[5]``, slow (0.0281 ns). Run 19's view, whose output tables were flat below the
group's own wire behind an output, read ``u_group2/scan_out[3]`` 0.043 ns
early; the view stage now sets each table's load on top of that wire.

The views hold for clock-pin slews of 0.01 to 0.7 ns and data-pin slews of
0.01 to 1.0 ns (each group ``views.txt``). In release 1.1 a buf_16 after
each group gate drives the group's clock pins; the read-back above times
the views at the slews that run 31's top gives.

Fill, density and antennas
--------------------------

The block's GDS carries no metal fill and no Activ or GatPoly fill; its
rows hold only the kit's filler cells. The kit's density deck (``density.drc``),
run on the hand-off GDS of top run 21 (release 1.0.1; it has not been run
on release 1.1's GDS), gives:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - limits
     - markers
   * - Activ
     - 30.8%
     - 35 to 55%
     - global minimum (AFil.g)
   * - GatPoly
     - 19.8%
     - at least 15%
     - none
   * - Metal1
     - 26.1%
     - 35 to 60%
     - global minimum (M1.j), 2 windows (M1Fil.h)
   * - Metal2
     - 12.6%
     - 35 to 60%
     - global minimum (M2.j), 21 windows (M2Fil.h)
   * - Metal3
     - 14.8%
     - 35 to 60%
     - global minimum (M3.j), 21 windows (M3Fil.h)
   * - Metal4
     - 11.4%
     - 35 to 60%
     - global minimum (M4.j), 21 windows (M4Fil.h)
   * - Metal5
     - 9.2%
     - 35 to 60%
     - global minimum (M5.j), 21 windows (M5Fil.h)
   * - TopMetal1
     - 7.8%
     - 25 to 70%
     - global minimum (TM1.c)
   * - TopMetal2
     - 22.7%
     - 25 to 70%
     - global minimum (TM2.c)

94 markers in all (14.6 min at 2 threads).

The global minima fail on every layer but GatPoly, and so do the 800 um
windows of Metal1 to Metal5 (M1Fil.h to M5Fil.h), so the chip's fill step
must fill over the block on each layer. Nothing here has been run with fill in place: the fill's effect on
the block's timing, through the added capacitance, is not measured.

The groups' abstract carries no antenna values, so the top's flow places an
antenna diode (``sg13g2_antennanp``) beside each group input and beside each
gate that a group drives. The kit's antenna deck counts a diode anywhere on a
net, even one that only a higher metal joins; ``make check-antenna-strict``
runs a copy that counts a diode only at the metal steps that already join it,
on the GDS that the ECO's sign-off run checked. On run 21 (release 1.0.1)
it found no marker (31 rule checks, 20.3 min at 4 threads). On release
1.1's top (runs 28 and 29) it found one net over the limit: ``net7198``, a
two-pin net from the route stage's repeater ``wire7202`` (buf_8) to the
repeater ``wire9732`` (buf_2) at (1636.7, 1226.9) um, whose 196 um Metal3
run reached the gate through a Metal2 riser, at a cumulative ratio of
200.39 against 200 (10 markers, Ant.b from Metal3 to TopMetal2). The
antenna ECO moves that riser to Metal4, and on the ECO's GDS the check
finds no marker (runs 30 and 31). Without the edge diodes (``make
check-antenna-strict-fault``, on run 19's GDS) the check finds 22 (Ant.b on
Metal4 to TopMetal2). The chip's own nets that reach the block's pins are
the chip's to check.

The top's sign-off GDS holds the SRAMs as black boxes, so that check does
not see the nets at the SRAMs' pins, whose gates lie inside the SRAMs, and
neither does check_antennas. ``make check-antenna-strict-group`` runs the
same deck on the group's own GDS, which carries the SRAMs' layout. Release
1.1.1's group, rebuilt from its commit (run 50), has no marker. Main's group
as of commit d09f83c (run 47) had one net over the limit: ``net4090`` at
bank 1's ``A_ADDR[5]``, cumulative ratio 236.60 against 200 from Metal3 up,
of which the SRAM's own Metal2 takes most of the 85.31 at Metal2. The
group's flow now fixes an antenna diode beside every SRAM signal input and
places one beside every read-data buffer (376 in all), and the group's GDS
has no marker (runs 48, 49 and 51, about 3 minutes). Without the diode
cells (``make check-antenna-strict-group-fault``, on run 51's GDS) the
check finds 8 markers in 4 rule checks. The record is
``runs/021-sram-pin-diodes.rst``.

Open items
----------

The runs table gives each level's sign-off verdict: the group and the
ECO's layout in run 31, the release run of 1.1.1, pass the sign-off
command, and the project's own checks pass on it. Run 31 built run 30's
layout and views, so the figures below hold for both. Two figures of the project's own stand beside
the verdicts:

- The item 7 report judges the launch and capture latency between CLK and
  each divided clock against 0.5 ns. The table gives its worst rows. The
  paths lie inside the block.

  .. BEGIN ITEM 7 TABLE

  From ``item7.txt`` of top run 31, the worst row of each kind, over the four
  groups for the group rows, against 0.5 ns. The report ends with ``ITEM 7 PASS:
  every launch-to-capture skew within 0.5 ns``.

  .. list-table::
     :header-rows: 1

     * - level
       - direction
       - check
       - slow skew (ns)
       - fast skew (ns)
     * - top
       - CLK->CLK_D4
       - hold
       - 0.318
       - 0.169
     * - top
       - CLK->CLK_D4
       - setup
       - 0.217
       - 0.092
     * - top
       - CLK_D4->CLK
       - hold
       - 0.104
       - 0.044
     * - top
       - CLK_D4->CLK
       - setup
       - 0.210
       - 0.106
     * - groups
       - CLK->CLK_D2
       - hold
       - 0.192
       - 0.084
     * - groups
       - CLK->CLK_D2
       - setup
       - 0.298
       - 0.129
     * - groups
       - CLK_D2->CLK
       - hold
       - 0.207
       - 0.077
     * - groups
       - CLK_D2->CLK
       - setup
       - 0.216
       - 0.097

  .. END ITEM 7 TABLE

- The specification's budgets assume a non-common clock latency of at most
  1.5 ns. The flow's final reports give:

  .. BEGIN NON-COMMON TABLE

  From the flow's final reports of top run 31, counted from the last cell that
  each tree shares with the CLK gate of its tap: the mean over its registers,
  and in parentheses its latest register (over the four groups where a row
  covers them).

  .. list-table::
     :header-rows: 1

     * - tree
       - slow (ns)
       - fast (ns)
     * - top CLK, centre tap
       - 1.395 (1.453)
       - 0.605 (0.644)
     * - top CLK_D4, centre tap, west
       - 1.437 (1.473)
       - 0.654 (0.674)
     * - top CLK_D4, centre tap, east
       - 1.426 (1.486)
       - 0.616 (0.657)
     * - top CLK_D4, second CIC's tap
       - 1.443 (1.510)
       - 0.634 (0.656)
     * - top CLK_D4, half-bands' tap
       - 1.376 (1.419)
       - 0.603 (0.625)
     * - group CLK
       - 1.426 to 1.454 (1.576)
       - 0.617 to 0.629 (0.688)
     * - group CLK_D2
       - 1.398 to 1.454 (1.497)
       - 0.600 to 0.620 (0.643)
     * - reset stages
       - 1.308 to 1.453
       - 0.567 to 0.623

  .. END NON-COMMON TABLE

Not yet measured:

- No chip-level router or power grid generator has been run against the
  abstract. Its obstructions cover the supply pins too, and it carries no
  antenna data.
- The number of AHB-Lite wait states at the ports.
- Dynamic IR drop.
- The scan shift simulation's verdict, which no build file keeps.
- Test pattern coverage.
