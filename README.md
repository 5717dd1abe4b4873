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
[release note](doc/release.rst)). Its release commit is 52948d1 and its
release run is run 31: one `make signoff` from a clean checkout with an
empty build folder (2 h 55 min, exit status 0, SIGNOFF PASS for the group,
release 1.1's top and the antenna ECO's layout, with and without
`--release`). To rebuild it:

    git checkout 52948d1
    make signoff

Releases 1.1 ([record](runs/017-release-1.1.rst), commit 8e9934d, run 29)
and 1.0.1 ([record](runs/014-release.rst), commit 2663bca, run 22) rebuild
with `git checkout 8e9934d` or `git checkout 2663bca` and `make signoff`.
Inside a checkout that holds the locked testbench, their `signoff run
--only lock` fails on the file comparison alone, because their clock
generator bench predates the locked one.

Release 1.2 is under way on main and has not been cut. It puts each
group's packer storage, serializer and fine delay on gated clocks, so that
they load once in 32 CLK edges instead of shifting at every edge (the
[record](runs/019-gated-channels.rst)). The function at the group's and
the top's ports is unchanged cycle for cycle: the locked benches pass, and
`make prove-window` proves one channel's new packer and window equal to
release 1.1.1's packer, serializer and fine delay by induction. Runs 32
(group) and 33 (top) laid both levels out again on a development build;
the figures below name them. Runs 35 to 43 worked on the top's setup,
item 7 and non-common latency ([record](runs/020-release-1.2-closure.rst));
run 45's top meets them but misses one antenna rule and its hold target. The release run, one `make signoff` of the
release commit from a clean checkout, has not been made.

Release 1.2 needs no ECO. The top flow's antenna check and repair now
lower the cumulative limits by 1% (`flow/antenna_limits.tcl`), which is
what release 1.1.1's ECO found necessary, so `make signoff` signs off the
top's own final database in `signoff/cwbf_top.toml`. The ECO's script
(`eco/antenna.tcl`), its make file and its sign-off configuration
(`signoff/cwbf_top_eco.toml`) belong to release 1.1's database and were
removed from main; they stay in commit 52948d1.

Still open:

- The top's sign-off on release 1.2's group: run 45 failed `antenna` (one
  hold buffer at the end of `scan_in[14]`) besides the items that wait for
  the release run. Run 46, run 45 again from its hold round with a 0.02 ns
  higher margin and up to two more antenna repairs, passes the sign-off's
  `antenna` and `slack` checks (the only ones run on it). CLK_D4 hold stays
  +0.036 ns at the fast corner against the +0.05 ns target (runs 45, 46).
- The group with the SRAM pin diodes (run 51, `runs/021-sram-pin-diodes.rst`:
  every sign-off check but `rebuilt` and `record` passes, setup +0.073 ns,
  hold +0.056 ns, 17.158 mW) has not been laid out inside the top, and the
  top's flow, views, sign-off, own checks and stricter antenna deck have not
  been rerun on it.
- The global router's detours around a group (runs 43 and 45: nets near
  `u_group1` routed along the die's south edge, 0.60 pF on a 160 um net).
  The top's ECO routes the nets that they leave over the limits again, but
  the detours are not prevented.
- The release run of 1.2 (above), and with it `--release` at both levels,
  the kit's extra DRC rules on release 1.2's top GDS and the committed
  hand-off views' equality with the release run's.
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
  bench-clkgen`), which the top's sign-off runs on it as a fault case.
- Not done: dynamic IR drop, ATPG, a chip-level router.

The RTL is frozen. After freeze an RTL change needs a reason from a report,
a review or a failing test: the bridge payload and the output FIFO's reset
(design review R13 and R15), the sample counter, which counts on a CLK_D4
gate (R16, R21), for release 1.1 the clock generator's gates and reset
stages, whose reason is the item 7 report (R33), and for release 1.2 the
groups' packers, serializers and fine delays, whose reason is release
1.1.1's power report: of the block's 163.9 mW on the sign-off command's
workload runs the four groups took 145.2, and in each group 1,552
registers of the channels took every CLK edge (R35 to R38).

## Release 1.2 on the development build

Runs 32 to 45 laid out release 1.2's RTL on development builds of the
working tree at the release thread counts (group 5, top 10); none is a
release run. Run 44 is the group from synthesis with its sign-off (no
`--record`) and `make power-by-unit`, run 45 the top from synthesis on run
44's views with its views, item 7, sign-off (no `--record`) and own checks. The records
(`runs/019-gated-channels.rst`, `runs/020-release-1.2-closure.rst`) give the
causes. Targets are those of release 1.2; a figure that misses is marked.

| figure | target | release 1.1.1 (run 31) | release 1.2 development |
|---|---|---|---|
| group power on the workload | at most 22.0 mW | 36.3 mW | 17.00 mW (run 44) |
| block power on the workload | at most 110 mW | 163.9 mW | 86.79 mW (run 45) |
| group power by unit (`make power-by-unit`) | reported | not reported | packers 2.57, windows and taps 2.06, banks 1.65, SRAM 5.80, popcount 0.36, settings 1.31, gates and phase 0.27, clock tree 2.99 mW (run 44) |
| sign-off, group | SIGNOFF PASS, with and without `--release` | PASS | every check but `rebuilt` and `record` passes (runs 42 and 44); no release run |
| sign-off, top | SIGNOFF PASS, with and without `--release` | PASS | **FAIL** on run 45: `antenna` (`scan_in[14]`, Metal4 ratio 220.55 against 200), and `rebuilt`, `levels`, `record`; run 46 passes `antenna` and `slack` (only these run) |
| setup and hold, group | at least +0.05 ns | +0.237 / +0.086 | +0.223 / +0.080 (run 44) |
| setup and hold, top | at least +0.05 ns | +0.113 / +0.058 | +0.084 / **+0.036** (CLK_D4, fast; run 45) |
| flat hold inside the groups at the top's clock arrival | at least +0.05 ns | +0.034 | +0.137 (`u_group1` SRAM `A_DIN[23]`, fast, run 45) |
| item 7, every row (`make item7`) | at most 0.45 ns | 0.318 / 0.169 | 0.325 slow (`u_group0` CLK to CLK_D2 setup) / 0.136 fast (run 45) |
| non-common latency | at most 1.5 ns | 1.454 | groups 1.346 to 1.382, top trees 1.362 to 1.426, reset stages 1.282 to 1.446 (run 45) |
| CLK_D2 offset at the read-side crossing | -0.05 to +0.05 ns | +0.023 / +0.013 | -0.008 / -0.002 (run 44) |
| flat skew within a domain | at most 0.5 ns | 0.378 | CLK 0.338 (run 45) |
| hold buffers | under 8% | met | group 3.69% (run 44) |
| project's own checks (`make own-checks`) | pass | pass | OWN CHECKS PASS (run 45) |
| group utilization at the start (`make check-areas`) | 56% within 1 point | 55.8% | 56.8% (runs 42 and 44: SRAM pins share tie cells) |
| stricter antenna deck, kit's extra DRC rules | no marker | no marker | no marker on run 33's top GDS; not run on run 45 |
| stricter antenna deck on the group's own GDS, SRAMs included (`make check-antenna-strict-group`) | no marker | no marker (run 50, release 1.1.1's group rebuilt) | **10 markers** on run 47 (commit d09f83c's group: `net4090` at bank 1's SRAM `A_ADDR[5]`, 236.60 against 200); no marker on runs 48, 49 and 51, with a diode at every SRAM signal pin |
| cells at the first synthesis | plan: 300 to 500 more | 5,771 | 6,697 (926 more, run 42's sign-off) |

## Targets and results of release 1.1.1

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
top back as a macro against the flat timing. Each hand-off SDC is read back
alone against the level's own SDC, port by port, within 0.001 ns. `make
item7` writes the item 7 report (`build/views/item7.txt`). The small views
committed in `views/` (see `views/README.md`) are still release 1.1.1's;
the sign-off configurations compare them with the views that each run
builds, so on main their `rebuilt` items fail until release 1.2's release
run writes its views and they are committed. The
integration notes (`doc/integration.rst`) and the release note
(`doc/release.rst`) go with them.

The group's timing views, through which the top's flow and its sign-off
run time the four groups, are tables over the slew at the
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
lock,design,bench,coverage,mutants` at both levels, the group's flow from synthesis
through placement (which stops on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply), the
floorplan and scan check on the placed group with the bad settings that it
must reject (`make group-check-faults`), the SRAM pin diode check on the
placed group, which must pass there and stop with one diode taken off its
net or moved 100 um away (`make group-diode-faults`), the two faulty constraint files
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
`make prove-bank-ports`, takes 10 to 20 minutes and runs in `make signoff`),
and the window proof (`make prove-window`, one channel's packer and window
against release 1.1.1's packer, serializer and fine delay by k-induction,
about a minute) with the two broken copies that it must reject (`make
prove-window-faults`: the 63-bit window of R35 and the gates decoded one
edge late of R38).
The top bench's two runs
beyond the sign-off command's twelve (`hrst_first`, `stream_reset`) run under
its coverage and mutant checks.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top and group testbenches, and the bridge, register-file and clock generator unit benches |
| `formal/` | the bank port and window proofs |
| `model/` | the bit-exact reference model, its self-checks, the vector and NCO table generators |
| `tests/cases/` | vectors and faulty inputs written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the flow's Tcl stages by level |
| `scripts/` | the project's own checks, the power breakdown by unit, the domain picture and the integration tables |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | the table of runs and a record of each run that decided something |

## Build

`make group-final` and `make top-final` build each level to GDS in `build/`
(a link to a cache folder, never committed), and `make group-views` writes
the group's hand-off views. `make signoff` rebuilds both levels from a
clean checkout, with the bank port and window proofs beside the flows, and
runs the group's sign-off and the stricter antenna deck on the group's GDS,
with the SRAMs' layout in it (`make check-antenna-strict-group`, with its
fault `make check-antenna-strict-group-fault`), beside the top's flow. It then writes the
hand-off views and the item 7 report (`make views item7`), runs the top's
sign-off (`signoff/cwbf_top.toml`), which compares the views with the
committed ones, and ends with the project's own checks (`make own-checks`:
flat timing, the group views' read-back at the slow, fast and typical
corners, the item 7 report, clock skew and insertion delay, hold-buffer
area, utilization, TopMetal2 spacing, clock-path slew), the group's power
by unit with its faults (`make power-by-unit power-by-unit-faults`), the
stricter antenna deck beside them (`make check-antenna-strict`, with its
fault `make check-antenna-strict-fault`) and the simulations (`make
scan-sim-group scan-sim-top xcheck bench-bridge bench-regs bench-clkgen`).
The thread counts are pinned (group 5, top 10), and the two sign-off runs
record their figures in `runs/signoff.csv`. Each stage is redone only when
the content of its inputs changes. The sign-off command is the only
sign-off; where it cannot judge an item, the project's own check stands in
and the pending list says so.
