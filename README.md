# Pilchuck-CWBF

Pilchuck-CWBF is the 64-channel continuous-wave Doppler receive beamformer of
a cardiac ultrasound ASIC, in IHP SG13G2 at 180 MHz. Four identical
channel-group partitions (`cwbf_group`) each delay, weight and sum 16
sigma-delta bit streams through two 512 x 32 SRAM delay banks. The top
(`cwbf_top`) adds the four sums, mixes them to baseband with an NCO, decimates
by 1,024 through two CICs and two half-bands, removes clutter with a
first-order high-pass, and delivers one complex 24-bit sample per 1,024 CLK
cycles on a valid/ready stream. Control is an AHB-Lite slave on its own clock.

![Routed top: four groups along the south edge, the top strip along the north](runs/top_final.png)

Both levels pass the sign-off command: the channel group
([group sign-off](runs/003-group-signoff.rst)) and the top
([top closure](runs/006-top-closure.rst)) each end in SIGNOFF PASS. Two items
stay open outside it, in `signoff/pending`: the project's own item 7 report
fails on two of the top's rows at the slow corner, and the top's non-common
clock latency is over the plan's budget.

The RTL is frozen. After freeze an RTL change needs a reason from a report,
a review or a failing test. The bridge payload and the output FIFO's reset
changed after freeze, for the review cases R13 and R15 (design review), each
of which failed a new test on the frozen RTL.

## Targets and results

Figures come from the sign-off command's whole runs unless another source is
named, at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty for setup, and at the fast corner for hold.

| target | limit | group | top | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS | PASS | [group](runs/003-group-signoff.rst), [top](runs/006-top-closure.rst) |
| setup at 180 MHz | slack >= 0 | +0.136 ns | +0.030 ns | same |
| hold | slack >= 0 | +0.025 ns | +0.015 ns | same |
| throughput | 1,024 CLK per sample | | 1,024 | top bench, workload run |
| CLK_D2 after CLK at the registers | 0 to 0.2 ns | +0.130 slow, +0.073 fast | 0.04 to 0.06 slow | group flow report, top flow report |
| skew within a domain, flat | 0.6 ns | 0.24 (CLK, alone) | CLK 0.44, CLK_D2 0.14, CLK_D4 0.55, HCLK 0.05 (slow); at most 0.29 fast | `make check-clocks` on the top's run 6 |
| CLK to divided clock, launch to capture (item 7) | 0.5 ns | CLK_D2 to CLK 0.25 | groups 0.25 to 0.40; top CLK to CLK_D4 0.61 and CLK_D4 to CLK 1.07 (slow), at most 0.49 fast | `make check-item7` on run 6 |
| insertion delay | 6.0 / 6.5 / 2.7 ns | 1.41 / 1.54 ns | CLK 3.51, CLK_D2 3.39, CLK_D4 3.54, HCLK 1.01 (latest register, slow) | `make check-clocks` on run 6 |
| non-common clock latency | 1.5 ns | | top 2.52 to 2.54, groups 1.59 to 1.73 ns | top flow report |
| hold buffers | under 8% of cell area | 1.60% | 0.51% | `make check-areas` |
| static IR drop | 1.5% per level | 0.17% | 0.99% | sign-off runs |
| DRC, LVS | clean | clean | clean (main and extra rules) | same |
| coverage | 90% lines and branches | 100%, 100% | 99.8%, 99.3% | same |
| mutants | 26 of 30, 14 of 20 | 30, 19 | 28, 19 | same |
| group start utilization | 56% | 55.8% (61.1% routed) | | [group placement](runs/001-group-place.rst) |
| die | | 682.56 x 884.52 um | 2,880.00 x 1,254.96 um (3.61 mm2) | sign-off runs |

The project's own checks (`make own-checks`) ran on both levels' last
sign-off runs: flat timing passes in both modes at both corners, clock skew
and insertion delay pass in every domain, and the hold-buffer area,
utilization and TopMetal2 spacing checks pass. The item 7 report fails on the
two top rows above at the slow corner, and the top's non-common clock latency
is over its budget; both are in `signoff/pending` with their causes. The SDCs
set no clock-path slew limit, so that check reports nothing to measure; the
sign-off command's own clock slew check passes.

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
that it must reject (`make bench-bridge-faults`). The top bench's two runs
beyond the sign-off command's twelve (`hrst_first`, `stream_reset`) run under
its coverage and mutant checks.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top and group testbenches |
| `model/` | the bit-exact reference model, its self-checks, the vector and NCO table generators |
| `tests/cases/` | vectors and faulty inputs written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the flow's Tcl stages by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Build

`make group-final` and `make top-final` build each level to GDS in `build/`
(a link to a cache folder, never committed), and `make group-views` writes
the group's hand-off views. `make signoff` rebuilds both levels from a clean
checkout, runs the sign-off command on each and then the project's own
checks (`make own-checks`: flat timing, the item 7 report, clock skew and
insertion delay, hold-buffer area, utilization, TopMetal2 spacing, clock-path
slew; `make scan-sim-group scan-sim-top xcheck`: the scan shift simulation
and the four-state check). Each stage is redone only when the content of its
inputs changes. The sign-off command is the only sign-off; where it cannot
judge an item, the project's own check stands in and the pending list says
so.
