# llc_tag

`llc_tag` is the tag pipeline and perceptron reuse predictor of one slice of a
last-level cache: 2,048 sets of 14 ways under SEC-DED, with six weight tables and a
sampler of 64 sets that trains them. It takes requests from the mesh stop, installs
fills from miss handling, returns victims and drives the data-bank command of the
slice's data arrays. It is implemented flat in ASAP7 at 1.0 GHz, with about 30,000
standard cells and 23 SRAM macros, and handed over as a hard block.

![Routed layout: tag macros along the north edge, weight tables and samplers in the band below](doc/layout.png)

The picture is the routed and filled layout of run 007 (RTL commit f70a121, flow
commit 449111b), built by `make signoff` from an empty build folder; macros in red,
logic in blue, fill and taps in grey. It is drawn by `scripts/layout_picture.py`.
doc/layout_eco1.png shows the 1.1 layout, with the ECO's gates in yellow and the
spare islands in green, drawn enlarged, and doc/layout_eco2.png the 1.2 layout of
runs/011 (trial 9), with the rerouted nets in magenta, the spares in green and
the 21 spares used in yellow over them (command in runs/012).

## Status

This is release 1.2 of `llc_tag`, made as a metal-only ECO on the routed 1.1
layout (doc/eco2.rst, runs/010 to runs/012). A READ_UNIQUE hit now keeps age 0
whatever the dead verdict, and a dead hit way is written back when its entry was
corrected (doc/interface.rst). The logic is built from 21 of the 570 spare cells
that 1.1 designed in. No cell was added, removed, moved or resized, the fill is
that of 1.1, 51 nets were rerouted on M2 to M4, and the masks that change are M1,
V1, M2, V2, M3, V3 and M4.

The whole sign-off run of 1.2 (`signoff run signoff/llc_tag_eco2.toml --record`
at commit 55308fd, runs/012) ended **SIGNOFF PASS** with 30 checks passed and nothing pending, on the
layout that the stage script of commit 987a89e builds (unchanged at this commit),
whose GDS has 165,173,652 bytes (SHA-256 ef6b01b9…). Its `[frozen]` table, with
`base_layers` and every layer from V4 to M9, found 0 changes, and `routing` and
`drc` passed: the 20 corner-to-corner spacing misses of the first layout (run 010)
are gone since the stage routes in checked rounds (runs/011). Every own check
passes on the same layout (`make eco2-own-checks`, runs/012). The release run
(`signoff run signoff/llc_tag_eco2.toml --release`) on commit 5870589, whose
README first names release 1.2, ended SIGNOFF PASS with 31 checks, `record`
included: release 1.2 is commit 5870589. The figures in the table below are from
these runs.

Erratum of releases 1.0 and 1.1: a dead READ or READ_UNIQUE hit on a way whose
entry was corrected on the read, and which already holds its new state at age 3, is
not written back, so ERROR_COUNTS counts the one error again at the next read of
the set from the macros. The data returned is correct. The 1.2 bench holds the case
(doc/release.rst) and fails on the 1.1 RTL. 1.0 and 1.1 stay as released.

Release 1.1 (commit 89db82d) and release 1.0 (commit 8cbaddb) stay buildable and
signed off: their RTL, flow, ECO stage, constraints and configurations are
unchanged at this commit. The 1.1 ECO added a CONFIG write that clears
SAMPLE_SKIPS or ERROR_COUNTS and the 57 spare islands, and its release run passed
with 31 checks (runs/009). `signoff/pending` is empty. RTL freeze of 1.0 stands at
commit f70a121, and the changes of 1.1 and 1.2 are kept as patches in `eco/eco1/`
and `eco/eco2/`.

| Figure | 1.1 (run 009) | 1.2 (run 012) |
|---|---|---|
| Setup, `func`, SS / TT / FF | +41.0 / +171.1 / +226.8 ps | +40.7 / +171.2 / +226.6 ps |
| Setup, `shift`, SS / TT / FF | +6,991.0 / +7,133.4 / +7,204.4 ps | +6,990.7 / +7,133.5 / +7,204.2 ps |
| Hold, `func` and `shift`, SS / TT / FF | +21.7 / +14.9 / +8.1 ps | +21.7 / +14.9 / +8.1 ps |
| Worst slew, FF (limit 320 ps) | wire6034/A 285.3 ps | wire6034/A 285.3 ps |
| Clock latency, skew and port skew (sign-off `clocks`) | 293.5, 60.6 and 36.0 ps | 293.5, 60.6 and 36.1 ps |
| Clock insertion and skew (`check-clock-tree`) | 337.6 ps, 64.0 ps | 337.6 ps, 64.1 ps |
| Static IR drop, VDD and VSS | 1.41%, 2.17% (15.2 mV) | 1.41%, 2.17% (15.2 mV) |
| Power, workload | 144.15 mW | 144.15 mW |
| Cells after synthesis (`synth_cells`) | 25,042 | 24,983 |
| Cells placed, cell area | 30,748, 4,623.5 um2 | 30,748, 4,623.5 um2 |
| Wire length, vias | 495,637 um, 332,817 | 496,776 um, 333,781 |
| Utilization (sign-off `placement`) | 54.12% | 54.12% |
| SLVT share, hold-buffer share, idle power share | 12.06%, 5.44%, 12.64% | 12.06%, 5.44%, 12.64% |
| Spare islands holding a free spare, worst distance | 57, 20.0 um | 57, 20.0 um; 21 of 570 spares used |
| Cells added, removed, resized, moved | 1,172, 367, 0, 0 | 0, 0, 0, 0 |
| Nets rerouted | 2,849 | 51 |
| RTL simulation of the twelve runs | 13.9 s | 15.1 s |
| Coverage, lines and branches | 100.0%, 99.1% | 100.0%, 99.1% |
| Mutants caught, all and control | 93.3%, 90.0% | 93.3%, 90.0% |

The table of targets below gives the figures of release 1.0, from its release run,
which gave every figure of the recorded run again, and from `make own-checks` on the
same build (runs/007 and runs/008). The hand-off views in `views/` were written from
that layout by `make views`, those of 1.1 in `views/eco1/` and those of 1.2 in
`views/eco2/` from the ECO layouts. runs/009 gives every 1.1 figure against 1.0,
and runs/012 every 1.2 figure against 1.1.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, `func`, at SS, TT and FF (1.0 GHz, 5% OCV, 30 ps uncertainty) | 0 | +39.5, +172.9, +228.9 ps | sign-off `slack` |
| Setup, `shift`, at SS, TT and FF (100 MHz) | 0 | +6,989.5, +7,133.3, +7,205.0 ps | sign-off `slack` |
| Hold, both modes, at SS, TT and FF (8 ps uncertainty) | 0 | +21.2, +14.5, +8.7 ps | sign-off `slack` |
| Port budgets: mesh stop 450 ps, miss handling 500 ps, data-bank command 350 ps | met | ports timed from the mean clock arrival (293.0 ps at SS); worst input path +39.5 ps (`rsp_ready`), worst output +84.2 ps (`victim_data[11]`) at SS; port registers within 35.4 ps of the mean (limit 50 ps) | sign-off `slack`, `clocks` |
| Port budgets through the hand-off views | met | worst input setup +60.6 ps (mesh stop) and output setup +43.7 ps (miss handling) at SS, worst hold +11.1 ps at FF | `check-integration` |
| Slew and capacitance at every pin | 320 ps | worst 305.7 ps at FF (299.9 ps at SS), on the register scan enable | sign-off `electrical` |
| Clock-pin slew at TT | 60 ps | 27.8 ps over 4,807 clock pins | sign-off `clocks` |
| Lookup interval, sustained | 2 cycles | 2 | bench `workload` in sign-off `goals` |
| Hit accepted to data-bank command | 6 cycles | 5 | as above |
| Request accepted to response | 7 cycles | 6 | as above |
| Starting utilization | 53% | 53.03% | `check-utilization` |
| SLVT share of cells | 28% | 12.21% (3,656 of 29,943) | `check-slvt-share` |
| Clock insertion delay | 350 ps | 336.8 ps | `check-clock-tree`, doc/clock.rst |
| Clock skew over flops and macro clock pins | 80 ps | 63.1 ps (tag macros 39.5, weight tables 33.1, samplers 10.4, flops 63.1) | as above |
| Gated flops | 90% | 99.1% (4,763 of 4,807) | as above |
| Hold buffers | 10% of cell area | 5.53% | `check-hold-buffer-share` |
| Idle standard-cell power against full load | 15% | 12.60% (1.25 of 9.89 mW) | `check-idle-power` |
| Static IR drop, VDD and VSS | 3% | 1.41% and 2.17% (15.2 mV), fed at 507 points per net under assumed M8 straps every 20 um | sign-off `ir` |
| DRC | no violation | 0 routing violations; the kit's deck passed on the 233 of 1,161 windows that sign-off chose | sign-off `routing`, `drc` |
| LVS | no open or short | 0 opens of 31,346 nets, 0 shorts, every port labelled | sign-off `lvs` |
| Scan shift through all 16 chains | no wrong bit | 16 chains of 300 or 301 flip-flops pass | `check-scan-shift` |
| No unknown control output after reset, four-state | 0 | 0 over 4,144 edges | `check-xprop-reset` |
| Die area, fixed at RTL freeze | 111,000 to 112,100 um2 | 111,563 um2 | sign-off `goals` |
| Planned size | 50,000 cells | 24,881 cells after synthesis, 29,943 placed with buffers, taps and fill aside | sign-off `size`, `check-slvt-share` |

The planned size was corrected: the first estimate of 48,000 cells was replaced by
the synthesized count at 14 ways, the top of the sizing range (24,881 cells, sign-off
figure `synth_cells` of runs/005), and the limit is held at twice that.

### What is open

Nothing is pending in sign-off. One run remains to be recorded: a `make signoff`
from an empty build folder that rebuilds 1.0, 1.1 and 1.2 and signs all three
off in one run.

These weaknesses stand and are listed where they are checked:

- No `make signoff` from an empty build folder has yet rebuilt 1.0, 1.1 and 1.2
  and signed all three off in one run. The make fault that redid 1.0's synthesis in
  the clean build of 1.1 is found and mended (a bare `.SECONDARY:` in
  `model/model.mk`, runs/010), and `make eco2` from an empty folder at a906831 ran
  each synthesis once and gave 1.0 and 1.1 equal to their releases (runs/011).
- The layout of record of 1.2 was built by the stage script run by hand on a copy
  of the 1.1 database equal to the released one. A clean `make signoff` at 55308fd
  (same sources as release 1.2) built 1.0 and 1.1 equal to their releases but a
  1.2 layout that was not (GDS c1981016… against ef6b01b9…): the stage chose the
  order of its two spare buffers by comparing SWIG handles, which are memory
  addresses and differ from run to run. The stage script is mended after release
  1.2 (runs/013). The mended script, run by `make` on a clean 1.1 build, gave the
  GDS and DEF of release 1.2 byte for byte (ef6b01b9…); its database differs in
  bytes at the same size, and where was not read.
- The own checks of runs/012 ran in a dev folder without `design.json`, so the
  idle-power check first failed there as unable to run; with the file that
  `make eco2` writes copied in, it passed.
- No mutant of the sign-off draw falls in the 1.2 logic. Each of its two changes
  was taken out by hand and the bench failed both times (doc/verification.rst).
- Four mutants survive the mutants check (8, 9, 92 and 104). Each changes internal
  state but, by the arguments and the lockstep runs in doc/verification.rst, no
  output, so no test at the ports can catch them. The check passes its bars (28 of
  30 and 18 of 20 caught).
- DRC ran on 233 of 1,161 windows, and LVS traced metal and vias to the cells'
  pins without extracting devices, since the kit has no LVS deck. The SRAM macros
  have no layout and are black boxes in both, with typical timing views only.
- The worst slew is within 14.3 ps of its limit at FF in 1.0 (34.7 ps in 1.1 and
  1.2), on the register scan enable, which slew repair still builds. Hold at FF has
  8.7 ps in 1.0 and 8.1 ps in 1.1 and 1.2.
- In 1.1, no stimulus at the ports puts an event in the cycle of a counter clear,
  so those two branch arms are never taken, and the uncorrectable half of
  ERROR_COUNTS is cleared only from small counts (doc/verification.rst).
- Ages are not seen at the ports, so the 1.2 cases show them through later victims
  and through where an armed injection lands.
- Slew repair added two wire buffers on one net of the clock gates' planned scan
  enable tree (runs/007).
- The ECO round of 1.0 has no second routing attempt; a DRT-1231 stop in its one
  detailed route fails the stage (runs/006).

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
| `views/` | hand-off LEF and Liberty views (SS, TT, FF) of 1.0, of 1.1 in `views/eco1/` and of 1.2 in `views/eco2/` |
| `eco/` | the ECOs of 1.1 (cone copy, spare islands) and 1.2 (metal only on the spares): RTL and bench patches and the ECO stages |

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
| `make ci` | the test command: bench on the RTL of 1.0, 1.1 and 1.2, flow through placement, early sign-off, floorplan check, and every own check on its bad input, in two lanes side by side |
| `make function` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/flow/` |
| `make final` | clock tree, routing, fill, ECO stage and GDS |
| `make views` | hand-off views into `build/views/` from the final layout |
| `make views-commit` | copy the LEF and Liberty views into `views/`, which sign-off's `rebuilt` check compares |
| `make signoff` | the layouts of 1.0, 1.1 and 1.2 in that order, each ECO on the one before, then the three sign-offs side by side, each with its views first and its own checks after (`SIGNOFF_FLAGS=--record` records the figures) |
| `make eco1` | the 1.1 ECO on the 1.0 final database, into `build/eco1/`, building 1.0 first where it is not up to date |
| `make eco1-views`, `make eco1-views-commit` | hand-off views of 1.1, and their copy into `views/eco1/` |
| `make function-eco1` | `signoff run signoff/llc_tag_eco1.toml --only lock,design,bench` on the patched sources |
| `make eco1-own-checks` | the own checks and the spare distance on the ECO layout |
| `make eco2` | the 1.2 metal-only ECO on the 1.1 final database, into `build/eco2/`, and the 1.1 GDS that its masks are compared with |
| `make eco2-views`, `make eco2-views-commit` | hand-off views of 1.2, and their copy into `views/eco2/` |
| `make function-eco2` | `signoff run signoff/llc_tag_eco2.toml --only lock,design,bench` on the sources patched for 1.1 and then for 1.2 |
| `make eco2-own-checks` | the own checks, the spare distance, the changed masks and the register changes on the 1.2 layout |
| `make eco2-register-changes` | the registers whose next state differs between the 1.1 and 1.2 netlists, against `eco/eco2/registers_changed.txt` |
| `make own-checks` | utilization, SLVT share, hold buffers, clock tree, idle power, scan shift, four-state reset, integration check on the views |
| `make -f scripts/checks.mk own-check-cases` | each own check on its bad input in `tests/cases/`, which it must fail |
| `make model` | both Murphi models, outside CI |

`build/` holds every result. Keep it as a link to a folder outside the checkout. A
stage is redone when the content of its sources changes, not their dates. `.ci/run`
installs what it needs and calls `make ci`. Run one step after another it would take
about 28 minutes; in its two lanes it passed in 1,047 s on the CI machine at commit
ee2f312.
