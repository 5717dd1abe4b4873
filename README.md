# Pilchuck-CWBF

Pilchuck-CWBF is the 64-channel continuous-wave Doppler receive beamformer of
a cardiac ultrasound ASIC, in IHP SG13G2 at 180 MHz. Four identical
channel-group partitions (`cwbf_group`) each delay, weight and sum 16
sigma-delta bit streams through two 512 x 32 SRAM delay banks. The top
(`cwbf_top`) adds the four sums, mixes them to baseband with an NCO, decimates
by 1,024 through two CICs and two half-bands, removes clutter with a
first-order high-pass, and delivers one complex 24-bit sample per 1,024 CLK
cycles on a valid/ready stream. Control is an AHB-Lite slave on its own clock.

![Routed top of run 28, release 1.1's layout, which release 1.1.1 changes in 19 nets' wires: four groups along the south edge, the top strip along the north](runs/top_final_run28.png)

Release 1.1.1 is the current hand-off ([record](runs/018-release-1.1.1.rst),
[release note](doc/release.rst)). It is release 1.1's layout with one net
changed by an ECO on the routed top: the stricter antenna deck found
`net7198` over its cumulative ratio (200.39 against 200), and
`eco/antenna.tcl` moves that gate's riser from Metal2 to Metal4, so that
the net's 196 um Metal3 run reaches the gate only once the driver is joined
too. The RTL and the flow's stage scripts are release 1.1's, and make rebuilds
release 1.1's final top database before the ECO runs on it.

![net7198 before and after the antenna ECO: the riser at the gate (right) moves from Metal2 to Metal4](runs/eco_jumper_net7198.png)

Release 1.1.1's release commit is 52948d1 and its release run is run 31:
one `make signoff` from a clean checkout of 52948d1 with an empty build
folder, the ECO included. It took 2 h 55 min and exited with status 0. The group, release
1.1's top database and the ECO's layout end it in SIGNOFF PASS (group 30
checks, top 30, ECO 33), and `signoff run --release` on its build passes in
each (31, 31 and 34 checks). The ECO's sign-off found the committed
hand-off views equal to the ones it rebuilt (19 of 19), no cell added,
removed, resized or moved, and every layer from Via4 up unchanged. The
stricter antenna deck finds no marker on the ECO's GDS, and the project's
own checks, the scan shift simulations, the four-state check, the unit
benches and the bank port proof pass. Run 31 rebuilt release 1.1's
databases file for file before the ECO, and its ECO layout equals run 30's
by `strmcmp`. The kit's extra DRC rules, in their own configuration, find
no marker in 862 rules on that GDS (1 h 4 min). To rebuild release 1.1.1:

    git checkout 52948d1
    make signoff

Release 1.1 ([record](runs/017-release-1.1.rst)) stays buildable. It
changed the clock structure so that the block meets its clock limits with
room: every divided clock's gate sits at the trunk tap of the CLK gate of
the registers that it meets, with four CLK_D4 gates at the top, CLK_D2
centred on CLK inside each group, and group views whose clock tree paths
are tables over the clock-pin slew. Its release commit is 8e9934d and its
release run is run 29 (2 h 33 min, both levels SIGNOFF PASS, with and
without `--release`; its `make signoff` ended with status 2, on the
stricter antenna deck alone). To rebuild release 1.1:

    git checkout 8e9934d
    make signoff

Release 1.0.1 ([record](runs/014-release.rst)) stays buildable. Its release
commit is 2663bca and its release run is run 22 (3 h 33 min, both levels
SIGNOFF PASS, with and without `--release`; the kit's extra DRC rules find
no marker in 862 rules on its top GDS). To rebuild release 1.0.1:

    git checkout 2663bca
    make signoff

Still open:

- The block carries no metal or Activ fill. The kit's density deck, run on
  run 21's hand-off GDS of the top, finds every layer with a minimum under it
  but GatPoly (Metal2 12.6% against 35%, for one), so the chip's fill step
  must fill over the block. The integration notes give the figures.
- Design review R27 (the top's port budgets launch `mod_bit` 0.08 ns earlier
  through the views than in flat timing).
- Control mutant 93 and top mutant 31 still count as survivors in the
  sign-off command's mutants check, which runs only the design's benches:
  mutant 93 is proved equivalent at the SRAM pins by `make prove-bank-ports`
  ([record](runs/015-mutant93-proof.rst)), and mutant 31
  (`rtl/cwbf_clkgen.sv:186`, `rst_stage3_group1` without its asynchronous
  reset) is caught by the clock generator's unit bench (`make
  bench-clkgen`), which the ECO's sign-off runs on it as a fault case.
- Flat timing's hold slack inside the groups at the top's clock arrival is
  +0.034 ns (fast, an SRAM data pin of `u_group3`), under the +0.05 ns
  asked of each level's own sign-off figure.
- The top flow's own antenna repair acts only on nets over the limit
  itself, since `-ratio_margin` does not act on routed wires; the next full
  layout should lower the limits by 1% there, as the ECO does (see the
  record).

The RTL is frozen. After freeze an RTL change needs a reason from a report,
a review or a failing test: the bridge payload and the output FIFO's reset
(design review R13 and R15), the sample counter, which counts on a CLK_D4
gate (R16, R21), and for release 1.1 the clock generator's gates and reset
stages, whose reason is the item 7 report (R33 and the record above).

## Targets and results

Figures come from run 31, the release run of 1.1.1, unless another source
is named: the sign-off command's whole runs at the group and in the ECO's
configuration (the layout that ships), at the slow corner (1.08 V, 125 C)
with 5% OCV and the specification's uncertainty for setup, and at the fast
corner for hold, and the project's own checks on the ECO's layout. Run 31's
group is release 1.1's group, and its top is release 1.1's top with the
ECO's wires. The record (`runs/018-release-1.1.1.rst`) sets each figure
beside release 1.1's.

| target | limit | group | top | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (30 checks; 31 with `--release`) | ECO: PASS (33 checks; 34 with `--release`); release 1.1's database: PASS (30 checks; 31 with `--release`) | run 31 |
| setup at 180 MHz | slack >= 0 (release 1.1: +0.05) | +0.237 ns | +0.113 ns | run 31 |
| hold | slack >= 0 (release 1.1: +0.05) | +0.086 ns | +0.058 ns (func and shift) | run 31 |
| slew, capacitance, fanout | the kit's limits | pass | pass | run 31 |
| clock-pin slew | 150 ps (typical) | pass (78.1 ps) | pass (116.1 ps) | run 31 |
| throughput | 1,024 CLK per sample | | 1,024 | top bench, workload run |
| CLK_D2 offset at the read-side crossing | -0.05 to +0.05 ns | +0.023 slow, +0.013 fast | | group flow report (run 27's group, which run 31 rebuilds) |
| skew within a domain, flat | 0.6 ns (release 1.1: 0.5) | | CLK 0.378, CLK_D2 0.162, CLK_D4 0.284, HCLK 0.121 (slow) | `make check-clocks` on run 31 |
| CLK to divided clock, launch to capture (item 7) | 0.5 ns (release 1.1: 0.45) | groups at most 0.298 slow, 0.129 fast | CLK to CLK_D4 0.318, CLK_D4 to CLK 0.210 (slow); 0.169, 0.106 (fast) | `make item7` on run 31 |
| insertion delay | 6.0 / 6.5 / 2.7 ns | 1.18 / 1.30 ns (mean, group alone) | CLK 2.55, CLK_D2 2.41, CLK_D4 2.59, HCLK 1.06 (latest register, slow) | `make check-clocks` on run 31; group from run 21 |
| non-common clock latency | 1.5 ns | CLK 1.426 to 1.454, CLK_D2 1.398 to 1.454 | trees 1.376 to 1.443, reset stages 1.308 to 1.453 | `make check-noncommon` on run 31 |
| hold buffers | under 8% of cell area | 1.67% | 0.11% | `make check-areas` on run 31 |
| static IR drop | 1.5% per level | 0.15% | 0.91% | run 31 |
| DRC, LVS | clean | clean | clean (main rules; the kit's extra rules on the ECO's GDS: no marker in 862 rules) | run 31 |
| antennas, stricter deck | no marker | | no marker in 31 rule checks (release 1.1: `net7198` at 200.39 against 200) | `make check-antenna-strict` on run 31 |
| ECO changes | wiring only | | 0 cells added, removed, resized or moved; 19 nets rerouted, Via4 and above unchanged | `frozen` in run 31 |
| coverage | 90% lines and branches | 100%, 100% | 99.8%, 99.3% (the design's own bench alone) | run 31 |
| mutants | 26 of 30, 14 of 20 | 30, 19 | 28, 19 (mutant 31 is caught by the clock generator's unit bench) | run 31 |
| power on the workload | | 36.3 mW | 163.9 mW | run 31 |
| outline | 610,000 / 3,650,000 um2 | 603,738 um2 | 3,614,285 um2 | run 31 |
| group views inside the top | 0.03 ns | | 0.028 ns slow, 0.012 ns fast, 0.018 ns typical; clock tree paths within 0.0014 ns | `make check-group-views` on run 31 |

Utilization counts standard cells and macros over the core: 60.2% for the
group (with its SRAMs) and 87.1% for the top (with its four groups). The
project's own checks ran on run 31 (`make own-checks`) and pass: flat timing
in both modes at the slow and fast corners, the group views' read-back, the
item 7 report, clock skew and insertion delay, non-common latency,
hold-buffer area, utilization and TopMetal2 spacing. The SDCs set no
clock-path slew limit, so that own check reports nothing to measure, and the
sign-off command's clock slew check is the one that binds. The non-common
latency's group figures are those of the top's flow report, which reads the
groups' trees through their views.

![Registers of run 28 by clock domain: the second CIC at the west end, the half-bands at the east end, the CLK logic at the centre between the two centre CLK_D4 halves](runs/top_domains_run28.png)

## Hand-off

`make views` writes both levels' GDS, LEF abstract, Liberty at the slow,
typical and fast corners, netlists with and without supply pins, SPEF per
corner and a stand-alone SDC per mode and corner into `build/views/`, each
level with a `views.txt` that says what each view rests on, and reads the
top back as a macro against the flat timing (run 31: 462 port checks a corner,
largest difference 0.027 ns slow, 0.017 typical, 0.011 fast). Each
hand-off SDC is read back alone against the level's own SDC, port by port,
within 0.001 ns (run 31: 0.0001 ns at most). `make item7` writes the item 7 report (`build/views/item7.txt`). The
small views of release 1.1.1 are committed in `views/`, written by run 30
from the ECO's layout
(see `views/README.md`); the ECO's sign-off configuration compares them
with the views that each run builds. The integration notes (`doc/integration.rst`)
and the release note (`doc/release.rst`) go with them.

The group's timing views, through which the top's flow, its routed ECO and
its sign-off run time the four groups, are tables over the slew at the
group's data pins and its clock pins (design review R24, R25, R28), with
each output's tables measured on top of the group's own wire behind the
port. `make check-group-views` reads the views back inside the top against
flat timing at every group pin, and compares each instance's earliest and
latest register latency with the views' clock tree paths: on run 31 every
pin row of the four instances lies within 0.028 ns at the slow corner,
0.012 ns at the fast one and 0.018 ns at the typical one, and every clock
row within 0.0014 ns.

## Tools

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and Python 3 with NumPy.

## Tests

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It runs `make ci`: the model's self-checks, `signoff run --only
lock,design,bench,coverage,mutants` at both levels and `--only lock,design`
in the ECO's configuration, the group's flow from synthesis
through placement (which stops on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply), the
floorplan and scan check on the placed group, the two faulty constraint files
that the flow must reject, `signoff run --early` on the placed group and on
the top's synthesized netlist, and the bridge unit bench (`make bench-bridge`,
Icarus with the kit's clock-gate model) with the three broken bridge copies
that it must reject (`make bench-bridge-faults`), and the register-file unit
bench (`make bench-regs`) with the five broken copies that it must reject
(`make bench-regs-faults`), the equivalence proof of the top's cut carry
map (`make check-lcu-cut`) with the three broken maps that it must reject
(`make check-lcu-cut-faults`), and the group view merge on a grid of known
figures (`make check-merge-view`) with the seven broken copies of the merge
that it must reject (`make check-merge-view-faults`), the clock generator's
unit bench (`make bench-clkgen`) with the 14 broken copies that it must
reject (`make bench-clkgen-faults`: three of its CLK_D4 gates, each reset
stage and both synchronizers without their asynchronous reset), and the two broken inputs that the bank
port proof must reject (`make prove-bank-ports-faults`; the proof itself,
`make prove-bank-ports`, takes 10 to 20 minutes and runs in `make signoff`).
The top bench's two runs
beyond the sign-off command's twelve (`hrst_first`, `stream_reset`) run under
its coverage and mutant checks.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top and group testbenches, and the bridge and register-file unit benches |
| `model/` | the bit-exact reference model, its self-checks, the vector and NCO table generators |
| `tests/cases/` | vectors and faulty inputs written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the flow's Tcl stages by level |
| `eco/` | the antenna ECO on the top's final database, and its list of rerouted nets |
| `scripts/` | the project's own checks, the domain picture and the integration tables |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | the table of runs and a record of each run that decided something |

## Build

`make group-final` and `make top-final` build each level to GDS in `build/`
(a link to a cache folder, never committed), and `make group-views` writes
the group's hand-off views. `make eco` runs the antenna ECO on the top's
final database into `build/eco/cwbf_top`, the layout that ships.
`make signoff` rebuilds both levels from a clean checkout and runs the
group's sign-off beside the top's flow and the top's beside the ECO. It
then writes the hand-off views and the item 7 report from the ECO's layout
(`make views item7`), runs the ECO's sign-off
(`signoff/cwbf_top_eco.toml`), which compares the views with the committed
ones, and ends
with the project's own checks (`make own-checks`: flat timing, the group
views' read-back at the slow, fast and typical corners, the item 7 report,
clock skew and insertion delay, hold-buffer area, utilization, TopMetal2
spacing, clock-path slew), the stricter antenna deck beside them (`make
check-antenna-strict`, with its fault `make check-antenna-strict-fault`) and
the simulations (`make scan-sim-group scan-sim-top xcheck bench-bridge
bench-regs bench-clkgen`). The thread counts are pinned (group 5, top 10, ECO 6), and the
three sign-off runs record their figures in `runs/signoff.csv`. Each stage is
redone only when the content of its inputs changes. The sign-off command is
the only sign-off; where it cannot judge an item, the project's own check
stands in and the pending list says so.
