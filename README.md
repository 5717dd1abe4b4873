# Pilchuck-CWBF

Pilchuck-CWBF is the 64-channel continuous-wave Doppler receive beamformer of
a cardiac ultrasound ASIC, in IHP SG13G2 at 180 MHz. Four identical
channel-group partitions (`cwbf_group`) each delay, weight and sum 16
sigma-delta bit streams through two 512 x 32 SRAM delay banks. The top
(`cwbf_top`) adds the four sums, mixes them to baseband with an NCO, decimates
by 1,024 through two CICs and two half-bands, removes clutter with a
first-order high-pass, and delivers one complex 24-bit sample per 1,024 CLK
cycles on a valid/ready stream. Control is an AHB-Lite slave on its own clock.

![Routed top of run 21, the release run: four groups along the south edge, the top strip along the north](runs/top_final.png)

Release 1.0.1 is the current hand-off ([record](runs/014-release.rst),
[release note](doc/release.rst)). Its release commit is 2663bca and its
release run is run 22: one `make signoff` from a clean checkout of 2663bca
with an empty build folder (3 h 33 min, exit status 0). Both levels end it
in SIGNOFF PASS (group 30 checks, top 31), each sign-off run found the
committed hand-off views equal to the ones it rebuilt, `signoff run
--release` on run 22's build passes at the group (31 checks) and the top
(32 checks), and the project's own checks, the scan shift simulations, the
four-state check, the unit benches and the stricter antenna deck pass. The
kit's extra DRC rules, which the sign-off command leaves out of a top this
size, find no marker in 862 rules on its top GDS (4 h 0 min). To rebuild
release 1.0.1:

    git checkout 2663bca
    make signoff

The figures in the table below are release 1.0.1's (runs 21 and 22, which
are identical).

Release 1.1 is in preparation on main and is not cut. It changes the clock
structure, so that the block meets the clock limits with room ([record of
the work so far](runs/016-clock-structure.rst)):

- Every divided clock's gate sits at the same trunk tap as the CLK gate of
  the registers that it meets, and the delay that balances a tap's trees
  goes in ahead of the tap's buffer, where it is common to them. The top has
  four CLK_D4 gates: two at the centre tap (the first CIC's combs and the
  sample counter west of the CLK logic, the clutter filter and the output
  stream east of it), one at group 0's tap for the second CIC and one at
  group 3's tap for the half-bands, each of the last two beside a CLK gate
  of its own for its reset stage. Each group's reset stage is clocked by that
  group's CLK gate, and a buffer after each group gate drives the group's
  pin.
- Inside a group, CLK_D2 is padded until the read-side CLK_D2 registers meet
  the CLK registers that they feed within 0.05 ns at both corners.
- The group views' clock tree paths are tables over the clock-pin slew,
  and `make check-group-views` reads them back (design review R28).
- Control mutant 93 (`rtl/cwbf_bank.sv:56`) is proved equivalent at the
  SRAM pins by `make prove-bank-ports` ([record](runs/015-mutant93-proof.rst)).

Run 27 built both levels on the flow as it stands here, the top to its
tree stage. There every tree and reset stage of the top and the groups is
within the 1.5 ns non-common budget (worst 1.476 ns, mean over its
registers; `scripts/check_noncommon.py` passes on the stage report), the
top's own launch-to-capture rows are at most 0.338 ns slow and 0.254 ns
fast against 0.499 ns in release 1.0.1's item 7 report, the CLK_D4 spread
is 0.367 ns against 0.544 ns, and the groups' read-side crossing is within
0.023 ns. These are tree-stage figures on placement estimates. No release
1.1 layout has been routed in detail, signed off or read by the own checks
yet (runs 25 to 27 in the record say what was run and what was not).

Until release 1.1's views are committed, the committed views are release
1.0.1's, so a `make signoff` of main ends in SIGNOFF FAIL on `rebuilt` at
both levels.

Still open on main:

- Release 1.1's routed layout, its sign-off, its views and its release run,
  and the kit's extra DRC rules on its GDS.
- The non-common clock latency of release 1.0.1, over its 1.5 ns budget at
  the top (1.88 ns) and in the groups' CLK_D2 (up to 1.62 ns), stays in
  `signoff/pending` until release 1.1 signs off within it.
- The block carries no metal or Activ fill. The kit's density deck, run on
  run 21's hand-off GDS of the top, finds every layer with a minimum under it
  but GatPoly (Metal2 12.6% against 35%, for one), so the chip's fill step
  must fill over the block. The integration notes give the figures.
- Design review R27 (the top's port budgets launch `mod_bit` 0.08 ns earlier
  through the views than in flat timing).
- Control mutant 93 still counts as a survivor in the sign-off command's
  mutants check, which does not read the proof; the check passes (19 of 20
  control mutants caught).

The RTL is frozen. After freeze an RTL change needs a reason from a report,
a review or a failing test: the bridge payload and the output FIFO's reset
(design review R13 and R15), the sample counter, which counts on a CLK_D4
gate (R16, R21), and for release 1.1 the clock generator's gates and reset
stages, whose reason is the item 7 report (R33 and the record above).

## Targets and results

Figures come from run 21, the release run of release 1.0, which run 22, the
release run of 1.0.1, repeats figure for figure, unless another source is named:
the sign-off command's whole runs at each level, at the slow corner (1.08 V,
125 C) with 5% OCV and the specification's uncertainty for setup, and at the
fast corner for hold. Run 21's group is identical, database for database, to
runs 17 and 19 ([group grid and tree](runs/007-group-grid.rst)).

| target | limit | group | top | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (30 checks; 31 with `--release`) | PASS (31 checks; 32 with `--release`) | run 21 |
| setup at 180 MHz | slack >= 0 | +0.250 ns | +0.105 ns (typical +1.915, fast +2.249) | run 21 |
| hold | slack >= 0 | +0.054 ns | +0.051 ns (func and shift) | run 21 |
| slew, capacitance, fanout | the kit's limits | pass | pass | run 21 |
| clock-pin slew | 150 ps (typical) | pass (76.9 ps) | pass (126.5 ps) | run 21 |
| throughput | 1,024 CLK per sample | | 1,024 | top bench, workload run |
| CLK_D2 after CLK at the registers | 0 to 0.2 ns | +0.118 slow, +0.043 fast | 0.092 to 0.113 slow, 0.017 to 0.024 fast | group flow report, top flow report (run 21) |
| skew within a domain, flat | 0.6 ns | 0.24 (CLK, alone) | CLK 0.27, CLK_D2 0.13, CLK_D4 0.54, HCLK 0.12 (slow) | `make check-clocks` on run 21 |
| CLK to divided clock, launch to capture (item 7) | 0.5 ns | groups at most 0.488 slow, 0.213 fast | CLK to CLK_D4 0.499, CLK_D4 to CLK 0.295 (slow); 0.307, 0.138 (fast) | `make item7` on run 21 |
| insertion delay | 6.0 / 6.5 / 2.7 ns | 1.18 / 1.30 ns (mean, group alone) | CLK 2.58, CLK_D2 2.72, CLK_D4 2.85, HCLK 1.01 (latest register, slow) | `make check-clocks` on run 21 |
| non-common clock latency | 1.5 ns | CLK 1.43 to 1.44, CLK_D2 1.61 to 1.62 (over) | CLK 1.88, CLK_D4 1.87 (over) | top flow report, run 21 |
| hold buffers | under 8% of cell area | 1.59% | 0.44% | `make check-areas` on run 21 |
| static IR drop | 1.5% per level | 0.15% | 0.91% | run 21 |
| DRC, LVS | clean | clean | clean (main rules; the kit's extra rules, which the command leaves out over 10,000 cells, run on their own on the release GDS: no marker in 862 rules) | runs 21 and 22 |
| antennas at the groups' edges | no marker | | no marker with the stricter deck (no marker in 31 rule checks, 20.3 min at 4 threads) | `make check-antenna-strict` on run 21 |
| coverage | 90% lines and branches | 100%, 100% | 99.8%, 99.3% (the design's own bench alone) | run 21 |
| mutants | 26 of 30, 14 of 20 | 30, 19 | 28, 20 (seed 1: 26, 19) | run 21; [seed 1](runs/009-top-mutants-seed1.rst) |
| power on the workload | | 36.3 mW | 163.7 mW | run 21 |
| outline | 610,000 / 3,650,000 um2 | 603,738 um2 | 3,614,285 um2 | run 21 |
| group views inside the top | 0.03 ns | | 0.028 ns slow, 0.012 ns fast, 0.017 ns typical | `make check-group-views` on run 21 |

Utilization counts standard cells and macros over the core: 60.2% for the
group (with its SRAMs) and 86.5% for the top (with its four groups). The
project's own checks ran on run 21 (`make own-checks`) and pass: flat timing
in both modes at the slow and fast corners, the group views' read-back, the
item 7 report, clock skew and insertion delay, hold-buffer area, utilization
and TopMetal2 spacing. The SDCs set no clock-path slew limit, so that own
check reports nothing to measure, and the sign-off command's clock slew check
is the one that binds. The non-common clock latency stays over its 1.5 ns
budget, listed in `signoff/pending`. Its group figures are those of the top's
flow report, which reads the groups' trees through their views.

![Registers of run 21 by clock domain](runs/top_domains.png)

## Hand-off

`make views` writes both levels' GDS, LEF abstract, Liberty at the slow,
typical and fast corners, netlists with and without supply pins, SPEF per
corner and a stand-alone SDC per mode and corner into `build/views/`, each
level with a `views.txt` that says what each view rests on, and reads the
top back as a macro against the flat timing (run 21: 462 port checks a corner,
largest difference 0.027 ns). `make item7` writes the item 7 report
(`build/views/item7.txt`). The small views of release 1.0.1 are committed in
`views/`, written by run 20 and, for the group's timing views, again in one
fixed order, and rebuilt equal by run 22 (see `views/README.md`); the sign-off
configurations compare them with the views that each run builds. The
integration notes (`doc/integration.rst`) and the release note
(`doc/release.rst`) go with them.

The group's timing views, through which the top's flow, its routed ECO and
its sign-off run time the four groups, are tables over the slew at the
group's pins (design review R24, R25), with each output's tables measured
on top of the group's own wire behind the port. `make check-group-views`
reads the views back inside the top against flat timing at every group pin:
on run 21 every row of the four instances lies within 0.028 ns at the slow
corner, 0.012 ns at the fast one and 0.017 ns at the typical one. On main
the views' clock tree paths are tables over the clock-pin slew too, and the
read-back compares each instance's earliest and latest register latency
with them: on run 22's build, with views rebuilt from run 22's group
database by the new view stage, every such row lies within 0.0014 ns at the
slow corner (0.025 ns with the release's scalar paths).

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
figures (`make check-merge-view`) with the seven broken copies of the merge
that it must reject (`make check-merge-view-faults`), the clock generator's
unit bench (`make bench-clkgen`) with the three broken copies that it must
reject (`make bench-clkgen-faults`), and the two broken inputs that the bank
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
views' read-back at the slow, fast and typical corners, the item 7 report,
clock skew and insertion delay, hold-buffer area, utilization, TopMetal2
spacing, clock-path slew), the stricter antenna deck beside them (`make
check-antenna-strict`, with its fault `make check-antenna-strict-fault`) and
the simulations (`make scan-sim-group scan-sim-top xcheck bench-bridge
bench-regs`). The thread counts are pinned (group 5, top 10), and both
sign-off runs record their figures in `runs/signoff.csv`. Each stage is
redone only when the content of its inputs changes. The sign-off command is
the only sign-off; where it cannot judge an item, the project's own check
stands in and the pending list says so.
