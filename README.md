# llc_tag

`llc_tag` is the tag pipeline and perceptron reuse predictor of one slice of a
last-level cache: 2,048 sets of 14 ways under SEC-DED, with six weight tables and a
sampler of 64 sets that trains them. It takes requests from the mesh stop, installs
fills from miss handling, returns victims and drives the data-bank command of the
slice's data arrays. It is implemented flat in ASAP7 at 1.0 GHz, with about 30,000
standard cells and 23 SRAM macros.

![Routed layout: tag macros along the north edge, weight tables and samplers in the band below](doc/layout.png)

The picture is the routed and filled layout of RTL commit f70a121 and flow commit
ddeafa4 (macros in red, logic in blue, fill and taps in grey), drawn by
`scripts/layout_picture.py`.

## Status

The design is **not signed off**. RTL, testbench, protocol models, the flow to a
routed and filled GDS, and the project's own checks are in place. RTL freeze is
declared at commit f70a121: a later RTL change needs a reason from a report, a
review or a failing test. A whole `signoff run` was made on an earlier layout
(runs/004) and stopped after 95 minutes, before routing, clocks, sdc, constrained,
exceptions, goals and record had reported. On the current layout the whole run
finished with SIGNOFF FAIL on slack (hold), clocks (one clock-pin slew), electrical
(slew at 11 pins) and record (no recorded figures yet). Each miss is in
`signoff/pending`, and the first three wait for the ECO round. The clock tree misses its insertion
and skew limits, and the ECO round that should clear the last hold and slew misses
is not working yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | setup met at SS, TT and FF in both modes | sign-off `slack`, routed layout of f70a121, runs/004 |
| Hold at SS and FF, 8 ps uncertainty | 0 | -9.0 ps at FF on 7 input-port endpoints, **missed**; no ECO round | sign-off `slack`, as above |
| Slew at every pin | 320 ps | 337.5 ps at 11 pins, **missed** | sign-off `electrical`, as above |
| Routing, DRC, LVS | no violation | routing, drc (233 of 1,161 windows) and lvs pass | sign-off, as above |
| Clock-pin slew at TT | 60 ps | 176.8 ps at one of 4,807 clock pins, **missed** | sign-off `clocks`, as above |
| Lookup interval, sustained | 2 cycles | 2.000 | bench `workload`, f70a121 |
| Hit accepted to data-bank command | 6 cycles | 5 | bench `workload`, f70a121 |
| Request accepted to response | 7 cycles | 6 | bench `workload`, f70a121 |
| Starting utilization | 53% | 52.96% | `check-utilization`, placement of 9f4caa7 |
| SLVT share of cells | 28% | 11.50% | `check-slvt-share`, routed layout of f70a121 |
| Clock insertion delay | 350 ps | 414.5 ps, **missed** | `check-clock-tree`, routed layout of f70a121, doc/clock.rst |
| Clock skew over flops and macro clock pins | 80 ps | 136.2 ps, **missed** | as above |
| Gated flops | 90% | 99.1% | as above |
| Scan shift through all 16 chains | no wrong bit | 16 chains of 301 to 303 flops pass | `check-scan-shift`, routed layout of f70a121 |
| No unknown control output after reset, four-state | 0 | 0 over 4,144 edges | `check-xprop-reset`, routed layout of f70a121 |
| Hold buffers | 10% of cell area | 5.97% | `check-hold-buffer-share`, routed layout of f70a121 |
| Idle standard-cell power against full load | 15% | 13.09% (1.20 of 9.18 mW), slow-corner Liberty, extracted parasitics | `check-idle-power`, routed layout of f70a121 |
| Static IR drop, VDD and VSS | 3% | 2.17% (15.2 mV), fed at 507 points per net under assumed M8 straps every 20 um | sign-off `ir`, routed layout of f70a121, runs/004 |
| Planned size | about 48,000 cells | 24,904 cells after synthesis, 29,577 routed with buffers, at 14 ways | runs/001, runs/004 |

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
