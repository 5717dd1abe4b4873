# Pilchuck-CWBF

Pilchuck-CWBF is the 64-channel continuous-wave Doppler receive beamformer of
a cardiac ultrasound ASIC, in IHP SG13G2 at 180 MHz. Four identical
channel-group partitions (`cwbf_group`) each delay, weight and sum 16
sigma-delta bit streams through two 512 x 32 SRAM delay banks. The top
(`cwbf_top`) adds the four sums, mixes them to baseband with an NCO, decimates
by 1,024 through two CICs and two half-bands, removes clutter with a
first-order high-pass, and delivers one complex 24-bit sample per 1,024 CLK
cycles on a valid/ready stream. Control is an AHB-Lite slave on its own clock.

![Routed top of run 19, the release candidate: four groups along the south edge, the top strip along the north](runs/top_final.png)

Run 19 is the release candidate ([record](runs/012-release.rst), [release
note](doc/release.rst)): one `make signoff` from a clean checkout of commit
c3bbae5 with an empty build folder. Both levels end it in SIGNOFF PASS (group
29 checks, top 30), and `signoff run --release` on its build passes at the
group (31 checks) and the top (32 checks). The project's own checks fail in one
item: `make check-group-views` finds `u_group2/scan_out[3]` 0.043 ns early
through the group's slow view, against a tolerance of 0.03 ns. Every other
own check passes, and so do the scan shift simulations of all twenty chains, the four-state check and the two unit benches. A release run that is not clean is not
the release, so release 1.0 is not cut yet.

The group's timing views, through which the top's flow, its routed ECO and
its sign-off run time the four groups, are now tables over the slew at the
group's pins (design review R24, R25). The top drives each group's clk pin
at about 0.26 ns of slew at the slow corner and its data pins at 0 to
0.8 ns, and the old scalar view was up to 0.44 ns off there (read back on
run 18's build). `make check-group-views` reads the views back inside the
top against flat timing at every group pin. On run 19 every row of the four
instances lies within 0.028 ns at the slow corner and 0.014 ns at the fast
one, except that one output. Its cause is found: the view stage's timer
ignored an output port's load below the group's own wire capacitance behind
the output, so the measured tables are flat up to it (0.116 pF on
`scan_out[3]`). The small views of run 19 are committed in `views/`, and each
sign-off run compares them with the ones it builds.

Still open:

- The read-back miss above, in `signoff/pending` with its cause. The view
  stage now sets each output's load on top of the group's own wire, and with
  views written so from run 19's group the read-back passes inside run 19's
  top (trial F, both modes: 0.029 ns slow, 0.013 ns fast). The top must
  be built again on those views, so the release run must be made again, and
  until then the committed views of run 19 differ from what the view stage
  writes.
- The non-common clock latency, over its 1.5 ns budget at the top (1.91 ns)
  and in the groups' CLK_D2 (up to 1.63 ns), in `signoff/pending`.
- The kit's extra DRC rules on run 19's top: started on run 19's GDS at 14:34 with a patience of six hours, and not ended when this landed (on run 18's top a trial had not ended after the default three hours).

The RTL is frozen. After freeze an RTL change needs a reason from a report,
a review or a failing test: the bridge payload and the output FIFO's reset
(design review R13 and R15), and the sample counter, which now counts on a
CLK_D4 gate (R16, R21).

## Targets and results

Figures come from run 19, the release run, unless another source is named:
the sign-off command's whole runs at each level, at the slow corner (1.08 V,
125 C) with 5% OCV and the specification's uncertainty for setup, and at the
fast corner for hold. Run 19's group is identical, database for database, to
run 17's ([group grid and tree](runs/007-group-grid.rst)).

| target | limit | group | top | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (29 checks; 31 with `--release`) | PASS (30 checks; 32 with `--release`) | run 19 |
| setup at 180 MHz | slack >= 0 | +0.250 ns | +0.109 ns (typical +1.902, fast +2.235) | run 19 |
| hold | slack >= 0 | +0.054 ns | +0.049 ns (func and shift) | run 19 |
| slew, capacitance, fanout | the kit's limits | pass | pass | run 19 |
| clock-pin slew | 150 ps (typical) | pass (76.9 ps) | pass (107.0 ps) | run 19 |
| throughput | 1,024 CLK per sample | | 1,024 | top bench, workload run |
| CLK_D2 after CLK at the registers | 0 to 0.2 ns | +0.118 slow, +0.043 fast | 0.090 to 0.122 slow, 0.016 to 0.026 fast | group flow report, top flow report (run 19) |
| skew within a domain, flat | 0.6 ns | 0.24 (CLK, alone) | CLK 0.29, CLK_D2 0.13, CLK_D4 0.43, HCLK 0.11 (slow) | `make check-clocks` on run 19 |
| CLK to divided clock, launch to capture (item 7) | 0.5 ns | groups at most 0.425 slow, 0.167 fast | CLK to CLK_D4 0.413, CLK_D4 to CLK 0.402 (slow); 0.241, 0.258 (fast) | `make item7` on run 19 |
| insertion delay | 6.0 / 6.5 / 2.7 ns | 1.18 / 1.30 ns (mean, group alone) | CLK 2.61, CLK_D2 2.72, CLK_D4 2.72, HCLK 1.00 (latest register, slow) | `make check-clocks` on run 19 |
| non-common clock latency | 1.5 ns | CLK 1.43, CLK_D2 1.61 to 1.63 (over) | CLK 1.91, CLK_D4 1.89 (over) | top flow report, run 19 |
| hold buffers | under 8% of cell area | 1.59% | 0.47% | `make check-areas` on run 19 |
| static IR drop | 1.5% per level | 0.15% | 0.91% | run 19 |
| DRC, LVS | clean | clean | clean (main rules; the extra rules are left out over 10,000 cells, as at a release) | run 19 |
| coverage | 90% lines and branches | 100%, 100% | 99.8%, 99.3% (the design's own bench alone) | run 19 |
| mutants | 26 of 30, 14 of 20 | 30, 19 | 28, 19 (seed 1: 26, 19) | run 19; [seed 1](runs/009-top-mutants-seed1.rst) |
| power on the workload | | 36.3 mW | 163.5 mW | run 19 |
| outline | 610,000 / 3,650,000 um2 | 603,738 um2 | 3,614,285 um2 | run 19 |
| group views inside the top | 0.03 ns | | 0.028 ns slow and 0.014 ns fast, except `u_group2/scan_out[3]` at 0.043 ns slow (fail) | `make check-group-views` on run 19 |

Utilization counts standard cells and macros over the core: 60.2% for the
group (with its SRAMs) and 86.4% for the top (with its four groups). The
project's own checks ran on run 19 (`make own-checks`). Flat timing in both
modes at the slow and fast corners, the item 7 report, clock skew and
insertion delay, hold-buffer area, utilization and TopMetal2 spacing pass,
and the group views' read-back fails on one output at the slow corner (OWN
CHECKS FAIL: check-group-views). The SDCs set no clock-path slew limit, so
that own check reports nothing to measure, and the sign-off command's clock
slew check is the one that binds. The non-common clock latency stays over its
1.5 ns budget, listed in `signoff/pending`. Its group figures are those of
the top's flow report, which reads the groups' trees through their views.

![Registers of run 19 by clock domain](runs/top_domains.png)

## Hand-off

`make views` writes both levels' GDS, LEF abstract, Liberty at the slow,
typical and fast corners, netlists with and without supply pins, SPEF per
corner and a stand-alone SDC per mode and corner into `build/views/`, each
level with a `views.txt` that says what each view rests on, and reads the
top back as a macro against the flat timing (run 19: 462 port checks a corner,
largest difference 0.027 ns). `make item7` writes the item 7 report
(`build/views/item7.txt`). The small views of release 1.0 are committed in
`views/` as run 19 wrote them (see `views/README.md`), and the sign-off
configurations compare them with the views that each run builds. The
integration notes (`doc/integration.rst`) and the release note
(`doc/release.rst`) go with them.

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
(`make bench-regs-faults`), the equivalence proof of the top's cut carry
map (`make check-lcu-cut`) with the three broken maps that it must reject
(`make check-lcu-cut-faults`), and the group view merge on a grid of known
figures (`make check-merge-view`) with the five broken copies of the merge
that it must reject (`make check-merge-view-faults`). The top bench's two runs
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
checkout and runs the group's sign-off beside the top's flow. It then writes
the hand-off views and the item 7 report (`make views item7`), runs the
top's sign-off, which compares the views with the committed ones, and ends
with the project's own checks (`make own-checks`: flat timing, the group
views' read-back, the item 7 report, clock skew and insertion delay,
hold-buffer area, utilization, TopMetal2 spacing, clock-path slew) and the
simulations (`make scan-sim-group scan-sim-top xcheck bench-bridge
bench-regs`). The thread counts are pinned (group 5, top 10), and both
sign-off runs record their figures in `runs/signoff.csv`. Each stage is
redone only when the content of its inputs changes. The sign-off command is
the only sign-off; where it cannot judge an item, the project's own check
stands in and the pending list says so.
