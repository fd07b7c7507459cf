# llc_tag

`llc_tag` is the tag pipeline and perceptron reuse predictor of one slice of a
last-level cache: 2,048 sets of 14 ways under SEC-DED, with six weight tables and a
sampler of 64 sets that trains them. It takes requests from the mesh stop, installs
fills from miss handling, returns victims and drives the data-bank command of the
slice's data arrays. It is implemented flat in ASAP7 at 1.0 GHz, with about 30,000
standard cells and 23 SRAM macros.

![Routed layout: tag macros along the north edge, weight tables and samplers in the band below](doc/layout.png)

The picture is the routed and filled layout of RTL commit f70a121 and flow commit
c77fe78 (build/flow_v5b in runs/005; macros in red, logic in blue, fill and taps in
grey), drawn by `scripts/layout_picture.py`. The flow after c77fe78 differs only in
a procedure shared by two stages, which gives the same gate positions on that layout.

## Status

The design is **not signed off**: one item stays open. RTL, testbench, protocol
models, the flow to a routed and filled GDS with a scripted ECO round, and the
project's own checks are in place. RTL freeze is declared at commit f70a121: a later
RTL change needs a reason from a report, a review or a failing test.

The whole `signoff run` on the layout of flow commit c77fe78 (runs/005) passed every
check but `slack`: setup at SS misses by 3.0 ps on two endpoints from the port
`req_valid`, where the ECO round's hold repair put a delay cell on the port's stem.
Hold passes at every corner, and slew, the clock pins' edges, routing, DRC, LVS, IR
drop and the rest pass. The miss is in `signoff/pending`; the next step is hold
repair in the ECO round with a setup margin, since the flow's own timer read this
path 18 ps better than sign-off. All of the project's own checks pass on the same
layout, the clock tree's insertion delay with 4 ps to spare. The ECO round's second
routing attempt, for a stop on a pin without access, has not been exercised by any
run (runs/005).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | setup **misses by 3.0 ps** at SS in `func` (2 endpoints from `req_valid`); TT +157.5 ps, FF +222.8 ps; `shift` met | sign-off `slack`, layout of c77fe78, runs/005 |
| Hold at SS and FF, 8 ps uncertainty | 0 | +29.4 ps at SS, +21.1 ps at TT, +4.6 ps at FF, both modes | sign-off `slack`, as above |
| Slew at every pin | 320 ps | worst 294.0 ps, at a clock gate's test enable | sign-off `electrical`, as above |
| Routing, DRC, LVS | no violation | routing (0 violations, 0 opens, 0 shorts), drc (233 of 1,161 windows) and lvs pass | sign-off, as above |
| Clock-pin slew at TT | 60 ps | worst 27.5 ps of 4,807 clock pins; port skew 36.0 ps of 50 | sign-off `clocks`, as above |
| Lookup interval, sustained | 2 cycles | 2.000 | bench `workload`, f70a121 |
| Hit accepted to data-bank command | 6 cycles | 5 | bench `workload`, f70a121 |
| Request accepted to response | 7 cycles | 6 | bench `workload`, f70a121 |
| Starting utilization | 53% | 52.96% | `check-utilization`, placement of 9f4caa7 |
| SLVT share of cells | 28% | 12.15% | `check-slvt-share`, layout of c77fe78 |
| Clock insertion delay | 350 ps | 345.9 ps | `check-clock-tree`, layout of c77fe78, doc/clock.rst |
| Clock skew over flops and macro clock pins | 80 ps | 73.5 ps | as above |
| Gated flops | 90% | 99.1% | as above |
| Scan shift through all 16 chains | no wrong bit | 16 chains of 300 to 301 flip-flops pass | `check-scan-shift`, layout of c77fe78 |
| No unknown control output after reset, four-state | 0 | 0 over 4,144 edges | `check-xprop-reset`, layout of c77fe78 |
| Hold buffers | 10% of cell area | 5.57% | `check-hold-buffer-share`, layout of c77fe78 |
| Idle standard-cell power against full load | 15% | 12.71% (1.26 of 9.93 mW), slow-corner Liberty, extracted parasitics | `check-idle-power`, layout of c77fe78 |
| Static IR drop, VDD and VSS | 3% | 2.17% (15.2 mV) worst of VDD and VSS, fed at 507 points per net under assumed M8 straps every 20 um | sign-off `ir`, layout of c77fe78, runs/005 |
| Planned size | about 48,000 cells | 24,881 cells after synthesis, 29,950 routed with buffers, at 14 ways | sign-off figure `synth_cells`, `check-slvt-share` |

The design holds about half the planned cell count. `WAYS` was set to 14, the top of
its allowed range, after the first synthesis counted 23,957 cells at 12 ways
(runs/001). Nothing was added to make up the rest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation models of the kit's SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the messages and the pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from scan to GDS and views |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | locked limits, sign-off configuration, open items |
| `doc/` | specification and plan (reStructuredText) |
| `runs/` | table of runs and a record of each |
| `tests/cases/` | bad inputs that each own check must fail on |

The documents start with doc/plan.rst (structure, floorplan and clocking) and
doc/interface.rst (what is seen at the ports and registers). doc/design_review.rst
lists the faults found in the plan and what covers each.

## Building and testing

You need the tools installed on this machine: OpenROAD-flow-scripts at `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
`signoff` command, which is the project's sign-off. `make model` also needs the Debian
package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench on the RTL, flow through placement, early sign-off, floorplan check |
| `make function` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/flow/` |
| `make final` | clock tree, routing, fill, ECO stage and GDS |
| `make views` | hand-off views into `build/views/` |
| `make signoff` | the whole sign-off run, then the project's own checks |
| `make own-checks` | utilization, SLVT share, hold buffers, clock tree, idle power, scan shift, four-state reset |
| `make model` | both Murphi models, outside CI |

`build/` holds every result. Keep it as a link to a folder outside the checkout. A
stage is redone when the content of its sources changes, not their dates. `.ci/run`
installs what it needs and calls `make ci`, which took 21 minutes on this machine.
