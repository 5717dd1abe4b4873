# Pilchuck-CWBF

Pilchuck-CWBF is the 64-channel continuous-wave Doppler receive beamformer of
a cardiac ultrasound ASIC, in IHP SG13G2 at 180 MHz. Four identical
channel-group partitions (`cwbf_group`) each delay, weight and sum 16
sigma-delta bit streams through two 512 x 32 SRAM delay banks. The top
(`cwbf_top`) adds the four sums, mixes them to baseband with an NCO, decimates
by 1,024 through two CICs and two half-bands, removes clutter with a
first-order high-pass, and delivers one complex 24-bit sample per 1,024 CLK
cycles on a valid/ready stream. Control is an AHB-Lite slave on its own clock.

![Routed top of run 14: four groups along the south edge, the top strip along the north](runs/top_final.png)

The candidate for release 1.0 is run 14 ([record](runs/010-top-setup.rst)):
one `make signoff` from a clean checkout of commit 2ce11d4 with an empty build
folder, which took both levels to GDS, ran the sign-off command on each, the
project's own checks and the hand-off views, in 98 minutes. The channel
group is signed off (SIGNOFF PASS). The top is not, so 1.0 is not released
([release note](doc/release.rst)). Its whole run ended in SIGNOFF FAIL:
setup misses by 0.101 ns at the slow corner on 12 endpoints (the register
file's frame counter and the CIC1 integrator adds), and two rows of the
pending list from run 8 (electrical, clock-pin slew) had nothing left under
them, which the command fails until they are removed; they are now removed, and
the command run again on the same build with that list ends in SIGNOFF OPEN
(30 passed, setup open).
The project's item 7 report fails one top row (CLK to CLK_D4, 0.575 ns
against 0.5 ns at the slow corner). Every miss stands in `signoff/pending`
with its figure and cause. A later commit drops the ECO's pin swaps, which
the timer judged without their wires; on run 14's routed database that ECO
ends at -0.06 ns (run 15, flow's own timing), and it has not been run whole.
The figures below are from run 14 at 2ce11d4.

The RTL is frozen. After freeze an RTL change needs a reason from a report,
a review or a failing test: the bridge payload and the output FIFO's reset
(design review R13 and R15), and the sample counter, which now counts on a
CLK_D4 gate (R16, R21).

## Targets and results

Figures come from run 14's whole sign-off runs unless another source is
named, at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty for setup, and at the fast corner for hold. Run
14's group is identical, figure for figure, to runs 7 and 8 ([group grid and
tree](runs/007-group-grid.rst)).

| target | limit | group | top | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS | FAIL: slack open; two stale pending rows | run 14 |
| setup at 180 MHz | slack >= 0 | +0.250 ns | -0.101 ns (12 endpoints) | run 14 |
| hold | slack >= 0 | +0.054 ns | +0.044 ns (func), +0.028 ns (shift) | run 14 |
| slew, capacitance, fanout | the kit's limits | pass | pass | run 14 |
| clock-pin slew | 150 ps (typical) | pass (76.9 ps) | pass (121.7 ps) | run 14 |
| throughput | 1,024 CLK per sample | | 1,024 | top bench, workload run |
| CLK_D2 after CLK at the registers | 0 to 0.2 ns | +0.118 slow, +0.043 fast | 0.09 to 0.11 slow | group flow report, top flow report |
| skew within a domain, flat | 0.6 ns | 0.24 (CLK, alone) | CLK 0.28, CLK_D2 0.12, CLK_D4 0.36, HCLK 0.11 (slow) | `make check-clocks` on run 14 |
| CLK to divided clock, launch to capture (item 7) | 0.5 ns | groups 0.27 to 0.355 slow | CLK to CLK_D4 0.575 (over), CLK_D4 to CLK 0.467 (slow); fast rows at most 0.233 | `make check-item7` on run 14 |
| insertion delay | 6.0 / 6.5 / 2.7 ns | 1.18 / 1.30 ns (mean, group alone) | CLK 2.56, CLK_D2 2.57, CLK_D4 2.34, HCLK 1.00 (latest register, slow) | `make check-clocks` on run 14 |
| non-common clock latency | 1.5 ns | CLK 1.31, CLK_D2 1.48 to 1.501 | CLK 1.82, CLK_D4 1.66 | top flow report, run 14 |
| hold buffers | under 8% of cell area | 1.59% | 0.35% | `make check-areas` on run 14 |
| static IR drop | 1.5% per level | 0.15% | 0.91% | run 14 |
| DRC, LVS | clean | clean | clean (main rules; the extra rules are left out over 10,000 cells, as at a release) | run 14 |
| coverage | 90% lines and branches | 100%, 100% | 99.8%, 99.3% | run 14 |
| mutants | 26 of 30, 14 of 20 | 30, 19 | 28, 19 (seed 1: 26, 19) | run 14; [seed 1](runs/009-top-mutants-seed1.rst) |
| power on the workload | | 36.3 mW | 163.1 mW | run 14 |
| outline | 610,000 / 3,650,000 um2 | 603,738 um2 | 3,614,285 um2 | run 14 |

Utilization counts standard cells and macros over the core: 60.2% for the
group (with its SRAMs) and 86.3% for the top (with its four groups). The
project's own checks ran in run 14: the scan shift simulation of all twenty
chains and the four-state check pass, clock skew, insertion delay,
hold-buffer area, utilization and TopMetal2 spacing pass, and flat timing
(the same setup paths) and the item 7 report (one top row) fail. The SDCs
set no clock-path slew limit, so that own check reports nothing to measure;
the sign-off command's clock slew check is the one that binds.

![Registers of run 14 by clock domain](runs/top_domains.png)

## Hand-off

`make views` writes both levels' GDS, LEF abstract, Liberty at the slow,
typical and fast corners, netlists with and without supply pins, SPEF per
corner and a stand-alone SDC per mode and corner into `build/views/`, each
level with a `views.txt` that says what each view rests on, and reads the
top back as a macro against the flat timing (run 14: 462 port checks a corner,
largest difference 0.027 ns). `make item7` writes the item 7 report
(`build/views/item7.txt`). The integration notes (`doc/integration.rst`) and
the release note (`doc/release.rst`) go with them.

## Tools

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and Python 3 with NumPy.

## Tests

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It runs `make ci`: the model's self-checks, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the group's flow from synthesis
through placement (which stops on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply), the
floorplan and scan check on the placed group, the two faulty constraint files
that the flow must reject, `signoff run --early` on the placed group and on
the top's synthesized netlist, and the bridge unit bench (`make bench-bridge`,
Icarus with the kit's clock-gate model) with the three broken bridge copies
that it must reject (`make bench-bridge-faults`), and the register-file unit
bench (`make bench-regs`) with the five broken copies that it must reject
(`make bench-regs-faults`), and the equivalence proof of the top's cut carry
map (`make check-lcu-cut`) with the three broken maps that it must reject
(`make check-lcu-cut-faults`). The top bench's two runs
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
| `scripts/` | the project's own checks, the domain picture and the integration tables |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | the table of runs and a record of each run that decided something |

## Build

`make group-final` and `make top-final` build each level to GDS in `build/`
(a link to a cache folder, never committed), and `make group-views` writes
the group's hand-off views. `make signoff` rebuilds both levels from a clean
checkout, runs the sign-off command on each and then the project's own
checks (`make own-checks`: flat timing, the item 7 report, clock skew and
insertion delay, hold-buffer area, utilization, TopMetal2 spacing, clock-path
slew; `make scan-sim-group scan-sim-top xcheck`: the scan shift simulation
and the four-state check), and ends with `make views item7`. The group's
sign-off runs beside the top's flow, the thread counts are pinned (group 5,
top 10), and both sign-off runs record their figures in `runs/signoff.csv`.
Each stage is redone only when the content of its inputs changes. The sign-off command is the only sign-off; where it cannot
judge an item, the project's own check stands in and the pending list says
so.
