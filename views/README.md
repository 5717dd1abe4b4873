# Hand-off views of release 1.1.1

These files are generated. `make views item7` wrote them in run 30, from
the antenna ECO's top database (`make eco` on release 1.1's final top
database, that of runs 28 and 29) and from release 1.1's group database
(run 27's), and they were committed as it wrote them, from `build/views/`,
for release 1.1.1; they rebuild from commit 52948d1 with its `make
signoff`. Main now holds release 1.2's RTL and flows, whose views differ,
so the `[[rebuilt]]` entries of `signoff/cwbf_group.toml` and
`signoff/cwbf_top.toml` fail on main until release 1.2's views are
written by its release run's build and committed here. Release 1.1's views
are those of commit 8e9934d, and release 1.0.1's those of commit 2663bca.
The runs are recorded in `runs/018-release-1.1.1.rst`.

| file | contents |
|---|---|
| `cwbf_top/cwbf_top.lef` | the top's abstract: signal pins, VDD and VSS pins, obstructions |
| `cwbf_top/cwbf_top_{slow,typical,fast}.lib` | the top's timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C |
| `cwbf_top/cwbf_top_{func,shift}_{slow,typical,fast}.sdc` | stand-alone block constraints per mode and corner |
| `cwbf_top/views.txt` | what each of the top's views rests on, with the model read-back figures |
| `cwbf_group/cwbf_group.lef` | the channel group's abstract |
| `cwbf_group/cwbf_group_{slow,typical,fast}.lib` | the group's timing views, tables over clock-pin and data-pin slew |
| `cwbf_group/cwbf_group_{func,shift}_{slow,typical,fast}.sdc` | the group's stand-alone constraints per mode and corner |
| `cwbf_group/views.txt` | what each of the group's views rests on, with the slew range of its timing views |
| `item7.txt` | launch and capture latency of every path between CLK and a divided clock, both sign-off corners |

The large views are not committed: both levels' GDS, the SPEF of each corner,
and the netlists with and without supply pins. They are built from committed
files only, into `build/views/`:

    make signoff
    make group-final group-views GROUP_THREADS=5 && make top-final TOP_THREADS=10 && make views item7

The first also runs the sign-off runs and the project's own checks; the
second builds the flows and the views alone. The flows repeat exactly at
those pinned thread counts. The integration notes (`doc/integration.rst`)
describe how the chip uses these views, and the release note
(`doc/release.rst`) lists what is closed and what is open.
