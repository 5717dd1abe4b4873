# Pilchuck-CWBF

Pilchuck-CWBF is the 64-channel continuous-wave Doppler receive beamformer of
a cardiac ultrasound ASIC, in IHP SG13G2 at 180 MHz. Four identical
channel-group partitions (`cwbf_group`) each delay, weight and sum 16
sigma-delta bit streams through two 512 x 32 SRAM delay banks. The top
(`cwbf_top`) adds the four sums, mixes them to baseband with an NCO, decimates
by 1,024 through two CICs and two half-bands, removes clutter with a
first-order high-pass, and delivers one complex 24-bit sample per 1,024 CLK
cycles on a valid/ready stream. Control is an AHB-Lite slave on its own clock.

![Placed top: four groups along the south edge, the top strip along the north](runs/top_place.png)

The design is **not signed off**. Both levels are placed; clock trees,
routing and the whole sign-off run come next.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty unless stated. Placement figures use ideal clocks
and estimated wires.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1,024 CLK per sample | 1,024 | top bench, workload run (`make bench-top`) |
| group CLK setup, placed | WNS >= -0.28 ns | +0.246 ns | [group placement](runs/001-group-place.rst) |
| group CLK_D2 setup, placed | | +2.015 ns | [group placement](runs/001-group-place.rst) |
| top CLK setup, placed | WNS >= -0.28 ns | +0.115 ns | [top placement](runs/002-top-place.rst) |
| group start utilization | 56% | 55.8% (57.6% placed) | [group placement](runs/001-group-place.rst) |
| group cells | estimate 14,000 | 6,865 placed | [group placement](runs/001-group-place.rst) |
| mutants, group | 26 of 30, 14 of 20 | passed | `make mutants-group` |
| mutants, top | 26 of 30, 14 of 20 | passed | `make mutants-top` |
| skew within a domain | 0.6 ns | not measured yet (no tree) | |
| CLK to divided clock | 0.5 ns | not measured yet (no tree) | |
| insertion delay | 6.0 / 6.5 / 2.7 ns | not measured yet (no tree) | |
| hold buffers | under 8% of cell area | not measured yet | |
| static IR drop | 1.5% per level | not measured yet | |
| sign-off at both levels | SIGNOFF PASS | not run yet | |

## Tools

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and Python 3 with NumPy.

## Tests

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It runs `make ci`: the model's self-checks, `signoff run --only
lock,design,bench,mutants` at both levels, the group's flow from synthesis
through placement (which stops on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply), the
floorplan and scan check on the placed group, the two faulty constraint files
that the flow must reject, `signoff run --early` on the placed group and on
the top's synthesized netlist.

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

`make group-place` and `make top-place` build each level through placement
in `build/` (a link to a cache folder, never committed). `make bench`,
`make mutants` and `make ci` run the function checks. Each stage is redone
only when the content of its inputs changes.
