# Pilchuck-CWBF

Pilchuck-CWBF is the 64-channel continuous-wave Doppler receive beamformer of
a cardiac ultrasound ASIC, in IHP SG13G2 at 180 MHz. Four identical
channel-group partitions (`cwbf_group`) each delay, weight and sum 16
sigma-delta bit streams through two 512 x 32 SRAM delay banks. The top
(`cwbf_top`) adds the four sums, mixes them to baseband with an NCO, decimates
by 1,024 through two CICs and two half-bands, removes clutter with a
first-order high-pass, and delivers one complex 24-bit sample per 1,024 CLK
cycles on a valid/ready stream. Control is an AHB-Lite slave on its own clock.

![Routed top of run 18: four groups along the south edge, the top strip along the north](runs/top_final.png)

Both levels end their whole sign-off runs in SIGNOFF PASS
([record](runs/011-top-carries.rst)):

- The channel group in run 17, one `make signoff` from a clean checkout
  with an empty build folder (figure for figure as in runs 7, 8 and 14).
- The top in run 18: run 17's build, with the top flow's stages from the
  first routed-ECO round on run again at commit d7530f7 (`make top-final`),
  and the sign-off command run whole on it with `--record`. Run 17's own top
  run ended 0.051 ns short on one setup path, which the new third ECO round
  closed.

The top's setup miss of run 14 (-0.101 ns) is closed at its cause: the
flow's ABC pass had folded the carry trees of the frame counter and the CIC1
integrators into ripple carries some 30 gates deep, and the top's synthesis
now maps the carries of its CLK-domain adders to Brent-Kung trees that ABC
keeps. The routed ECO gained a buffer step for gates that the kit makes in
one size only, a re-aim of the reset stages on extracted timing, a third
setup round and a hold round at the fast corner.

The project's own checks pass on run 18, item 7 on every row at both
corners. Still open: the non-common clock latency, over its 1.5 ns budget
at the top (1.85 ns) and by 2 ps in one group, listed in `signoff/pending`
with its cause. A weakness is recorded too: the group's Liberty view is
about 0.1 ns optimistic on its outputs, because its clock-to-output arcs
ignore the slew at its clk pin, so flat timing (`make check-flat-timing`,
+0.074 ns on run 18) is the check that binds there. Run 18 rests on run
17's build rather than a clean checkout, and release 1.0 is not cut
([release note](doc/release.rst)).

The RTL is frozen. After freeze an RTL change needs a reason from a report,
a review or a failing test: the bridge payload and the output FIFO's reset
(design review R13 and R15), and the sample counter, which now counts on a
CLK_D4 gate (R16, R21).

## Targets and results

Figures come from the whole sign-off runs of run 17 (group) and run 18
(top) unless another source is named, at the slow corner (1.08 V, 125 C)
with 5% OCV and the specification's uncertainty for setup, and at the fast
corner for hold. Run 17's group is identical, figure for figure, to runs 7,
8 and 14 ([group grid and tree](runs/007-group-grid.rst)).

| target | limit | group | top | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (29 checks) | PASS (30 checks) | runs 17, 18 |
| setup at 180 MHz | slack >= 0 | +0.250 ns | +0.078 ns (typical +1.948, fast +2.273) | runs 17, 18 |
| hold | slack >= 0 | +0.054 ns | +0.051 ns (func and shift) | runs 17, 18 |
| slew, capacitance, fanout | the kit's limits | pass | pass | runs 17, 18 |
| clock-pin slew | 150 ps (typical) | pass (76.9 ps) | pass (103.4 ps) | runs 17, 18 |
| throughput | 1,024 CLK per sample | | 1,024 | top bench, workload run |
| CLK_D2 after CLK at the registers | 0 to 0.2 ns | +0.118 slow, +0.043 fast | 0.095 to 0.116 slow, 0.017 to 0.023 fast | group flow report, top flow report (run 18) |
| skew within a domain, flat | 0.6 ns | 0.24 (CLK, alone) | CLK 0.27, CLK_D2 0.12, CLK_D4 0.46, HCLK 0.14 (slow) | `make check-clocks` on run 18 |
| CLK to divided clock, launch to capture (item 7) | 0.5 ns | groups 0.270 to 0.384 slow, at most 0.179 fast | CLK to CLK_D4 0.413, CLK_D4 to CLK 0.321 (slow); 0.232, 0.204 (fast) | `make check-item7` on run 18 |
| insertion delay | 6.0 / 6.5 / 2.7 ns | 1.18 / 1.30 ns (mean, group alone) | CLK 2.59, CLK_D2 2.61, CLK_D4 2.64, HCLK 1.02 (latest register, slow) | `make check-clocks` on run 18 |
| non-common clock latency | 1.5 ns | CLK 1.31, CLK_D2 1.48 to 1.502 | CLK 1.85, CLK_D4 1.77 (over) | top flow report, run 18 |
| hold buffers | under 8% of cell area | 1.59% | 0.36% | `make check-areas` on run 18 |
| static IR drop | 1.5% per level | 0.15% | 0.91% | runs 17, 18 |
| DRC, LVS | clean | clean | clean (main rules; the extra rules are left out over 10,000 cells, as at a release) | runs 17, 18 |
| coverage | 90% lines and branches | 100%, 100% | 99.8%, 99.3% | runs 17, 18 |
| mutants | 26 of 30, 14 of 20 | 30, 19 | 28, 20 (seed 1: 26, 19) | runs 17, 18; [seed 1](runs/009-top-mutants-seed1.rst) |
| power on the workload | | 36.3 mW | 163.6 mW | runs 17, 18 |
| outline | 610,000 / 3,650,000 um2 | 603,738 um2 | 3,614,285 um2 | runs 17, 18 |

Utilization counts standard cells and macros over the core: 60.2% for the
group (with its SRAMs) and 86.5% for the top (with its four groups). The
project's own checks ran on run 18 (`make own-checks`): flat timing in both
modes at the slow and fast corners, the item 7 report, clock skew and
insertion delay, hold-buffer area, utilization and TopMetal2 spacing pass
(OWN CHECKS PASS). The scan shift simulation of all twenty chains, the
four-state check and the two unit benches pass. The SDCs set no clock-path
slew limit, so that own check reports nothing to measure; the sign-off
command's clock slew check is the one that binds. The non-common clock
latency stays over its 1.5 ns budget at the top (1.85 ns) and by 2 ps in
u_group0's CLK_D2, listed in `signoff/pending`.

![Registers of run 18 by clock domain](runs/top_domains.png)

## Hand-off

`make views` writes both levels' GDS, LEF abstract, Liberty at the slow,
typical and fast corners, netlists with and without supply pins, SPEF per
corner and a stand-alone SDC per mode and corner into `build/views/`, each
level with a `views.txt` that says what each view rests on, and reads the
top back as a macro against the flat timing (run 18: 462 port checks a corner,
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
