# llc_tag

`llc_tag` is the tag pipeline and perceptron reuse predictor of one slice of a
last-level cache: 2,048 sets of 14 ways under SEC-DED, with six weight tables and a
sampler of 64 sets that trains them. It takes requests from the mesh stop, installs
fills from miss handling, returns victims and drives the data-bank command of the
slice's data arrays. It is implemented flat in ASAP7 at 1.0 GHz, with about 26,000
standard cells and 23 SRAM macros.

![Placed layout: tag macros along the north edge, weight tables and samplers in the band below](doc/layout.png)

The picture is the placed design of commit 9f4caa7 (macros in red, logic in blue),
drawn by `scripts/layout_picture.py`.

## Status

The design is **not signed off**. RTL, testbench, models and the flow through
placement are in place, and the placed design meets setup at the slow corner with
ideal clocks. The clock tree, routing, GDS and the whole sign-off run are open, so
every target that needs them is open.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | WNS 0 (worst +7.1 ps) with global-route parasitics, ideal clocks | placement, 9f4caa7, runs/002 |
| Hold at SS and FF, 8 ps uncertainty | 0 | open, no clock tree yet | |
| Lookup interval, sustained | 2 cycles | 2.000 | bench `workload`, 9f4caa7 |
| Hit accepted to data-bank command | 6 cycles | 5 | bench `workload`, 9f4caa7 |
| Request accepted to response | 7 cycles | 6 | bench `workload`, 9f4caa7 |
| Starting utilization | 53% | 52.96% | `check-utilization`, 9f4caa7 |
| SLVT share of cells | 28% | 7.85% | `check-slvt-share` on the placed database, 9f4caa7 |
| Clock insertion delay | 350 ps | open | |
| Clock skew over flops and macro clock pins | 80 ps | open | |
| Hold buffers | 10% of cell area | open | |
| Idle standard-cell power against full load | 15% | 5.6%, an estimate without a clock tree | `check-idle-power` on the placed database, 9f4caa7 |
| Static IR drop, VDD and VSS | 3% | open | |
| Planned size | about 48,000 cells | 25,866 cells at 14 ways | placement, 9f4caa7, runs/001 |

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
| `flow/` | synthesis settings and the Tcl stages from scan to placement |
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
| `make model` | both Murphi models, outside CI |

`build/` holds every result. Keep it as a link to a folder outside the checkout.
`.ci/run` installs what it needs and calls `make ci`.
