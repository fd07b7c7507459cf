# llc_tag

`llc_tag` is the tag pipeline and perceptron reuse predictor of one slice of a
last-level cache: 2,048 sets of 14 ways under SEC-DED, with six weight tables and a
sampler of 64 sets that trains them. It takes requests from the mesh stop, installs
fills from miss handling, returns victims and drives the data-bank command of the
slice's data arrays. It is implemented flat in ASAP7 at 1.0 GHz, with about 33,000
standard cells and 23 SRAM macros, and handed over as a hard block.

![Routed layout: tag macros along the north edge, weight tables and samplers in the band below](doc/layout.png)

The picture is the routed and filled layout of release 1.3 (run 014, flow commit
4dc6772), built by `make` from an empty build folder; macros in red, logic in
blue, fill and taps in grey, and the 59 spare islands in yellow, drawn enlarged.
It is drawn by `scripts/layout_picture.py` (`-rd marked=spare_ -rd grow=1.5`).
doc/layout_eco1.png and doc/layout_eco2.png show the ECO layouts of 1.1 and 1.2.

## Status

This is release 1.3 of `llc_tag`, a new layout from synthesis. Its RTL is that of
1.2 with eight places, up from four, in the response and victim queues. The rate
at which requests and fills are accepted, and its conditions, are given in
doc/interface.rst, "Timing of each operation". Releases 1.0 to 1.2 have four
places, and with them a stream of fills is accepted at one every 3.99 cycles and
READ misses with their fills at one every 2.99 (doc/verification.rst). The patches of
the 1.1 and 1.2 ECOs are folded into `rtl/` and the bench, and placement adds the
spare islands that 1.1 designed in.

The whole sign-off run (`make signoff SIGNOFF_FLAGS=--record` at commit
4dc6772, run 014) ended **SIGNOFF PASS** with 29 checks passed and frozen,
antenna, levels, faults and record not applicable, and every own check passed in
the same build. Its GDS has 166,389,380 bytes (SHA-256 2b34866512d898b8…).
`signoff/pending` holds only the lookup-interval miss of the 1.1 and 1.2
configurations, which keep four places. The release run (`signoff run
signoff/llc_tag.toml --release`) on commit 169cee4, whose README first names
release 1.3, ended SIGNOFF PASS with 30 checks, `record` included: release 1.3 is
commit 169cee4. The figures below are from run 014.

Releases 1.0 (commit 8cbaddb), 1.1 (commit 89db82d) and 1.2 (commit 5870589) stay
as released. They build and sign off at commit dfa873b, and their erratum and
notes are in doc/release.rst. All three miss the sustained lookup interval with
fills, which the bench now measures.

| Target | Limit | Measured, 1.3 | Source |
|---|---|---|---|
| Setup, `func`, at SS, TT and FF (1.0 GHz, 5% OCV, 30 ps uncertainty) | 0 | +14.0, +147.2, +202.5 ps | sign-off `slack` |
| Setup, `shift`, at SS, TT and FF (100 MHz) | 0 | +6,978.9, +7,097.2, +7,158.4 ps | sign-off `slack` |
| Hold, both modes, at SS, TT and FF (8 ps uncertainty) | 0 | +24.9, +18.2, +2.6 ps | sign-off `slack` |
| Port budgets: mesh stop 450 ps, miss handling 500 ps, data-bank command 350 ps | met | ports timed from the mean clock arrival (294.4 ps at SS); worst output setup +66.5 ps (`victim_data[29]`) at SS; port registers within 20.1 ps of the mean (limit 50 ps) | sign-off `slack`, `clocks` |
| Port budgets through the hand-off views | met | worst input setup +45.5 ps (`rsp_ready`) and output setup +30.0 ps (`victim_data[29]`) at SS, worst hold +11.3 ps at FF | `check-integration` |
| Slew and capacitance at every pin | 320 ps | worst 302.4 ps at SS, 298.1 ps at FF | sign-off `electrical` |
| Clock-pin slew at TT | 60 ps | 26.6 ps over 5,308 clock pins | sign-off `clocks` |
| Lookup interval, sustained, requests and fills | 2 cycles | 2 (worst of requests alone, READ misses with their fills, and fills alone) | bench `workload` in sign-off `goals` |
| Hit accepted to data-bank command | 6 cycles | 5 | as above |
| Request accepted to response | 7 cycles | 6 | as above |
| Starting utilization | 53% | 53.35% | `check-utilization` |
| SLVT share of cells | 28% | 9.32% (3,067 of 32,913) | `check-slvt-share` |
| Clock insertion delay | 350 ps | 346.6 ps | `check-clock-tree`, doc/clock.rst |
| Clock skew over flops and macro clock pins | 80 ps | 74.9 ps (tag macros 46.0, weight tables 18.8, samplers 26.0, flops 53.9) | as above |
| Gated flops | 90% | 99.1% (5,259 of 5,308) | as above |
| Hold buffers | 10% of cell area | 5.25% | `check-hold-buffer-share` |
| Idle standard-cell power against full load | 15% | 10.88% (1.22 of 11.17 mW) | `check-idle-power` |
| Spare islands: reach of a free spare, share of cell area | 30 um, 0.9% to 2.5% | 23.05 um, 1.17% (59 islands, 590 spares) | `check-spare-distance` |
| Static IR drop, VDD and VSS | 3% | 1.42% and 2.18% (15.2 mV), fed at 507 points per net under assumed M8 straps every 20 um | sign-off `ir` |
| DRC | no violation | 0 routing violations; the kit's deck passed on the 233 of 1,161 windows that sign-off chose | sign-off `routing`, `drc` |
| LVS | no open or short | 0 opens of 33,689 nets, 0 shorts, every port labelled | sign-off `lvs` |
| Scan shift through all 16 chains | no wrong bit | 16 chains of 331 or 332 flip-flops pass | `check-scan-shift` |
| No unknown control output after reset, four-state | 0 | 0 over 4,144 edges | `check-xprop-reset` |
| Die area, fixed at RTL freeze | 111,000 to 112,100 um2 | 111,563 um2 | sign-off `goals` |
| Planned size | 50,000 cells | 27,003 cells after synthesis, 24,946 without buffers and ties | sign-off `size` |

Other figures of 1.3: power 145.82 mW on the workload at TT, 508,170 um of wire,
352,559 vias, cell area 4,983.4 um2. runs/014 compares every figure with 1.2.

The planned size was corrected: the first estimate of 48,000 cells was replaced by
the synthesized count at 14 ways, the top of the sizing range (24,881 cells, sign-off
figure `synth_cells` of runs/005), and the limit is held at twice that.

### What is open

- Lookup interval of 1.0, 1.1 and 1.2: 3.99 cycles with the bench of 1.3 (a
  stream of fills; 2.99 for READ misses with their fills), against 2. They keep
  four victim places. `signoff/pending` lists it for `llc_tag_eco1` and
  `llc_tag_eco2`. At this commit `signoff/llc_tag.toml` signs off 1.3, so 1.0
  has no row.
- The sign-off of record was run with the layout already built in the build
  folder (`make final`, then `make signoff`); no single `make signoff` from an
  empty folder at the final commit has run. The build folder started empty, with
  the sources of 11937bc, and make redid each later stage from the first one
  whose sources changed (synthesis at c3a5f34, global routing at 4dc6772).

These weaknesses stand and are listed where they are checked:

- Hold at FF has 2.6 ps of slack, on a tag macro's write data, and clock insertion
  is 3.4 ps under its limit (runs/014). `signoff help closing` gives 4 to 6 ps by
  which hold inside a block read worse in a top's flat timing than alone, more
  than this margin.
- The rate of one acceptance every two cycles is checked only from empty queues
  with both receivers ready (the three fill-rate cases); no bench case checks the
  readies held low for room just after a stall, which the place rule of
  doc/interface.rst gives.
- The ECO round on the routed database stopped on DRT-1231 on the second 1.3
  layout; a retry did not give a clean route and was taken out, so a stop still
  fails the round. The layout of record needed no round (runs/014).
- The rewrite that enters the pops last (c3a5f34) is proven equal by Yosys for
  every register's next state; the readies and valids, which rely on reachable
  states, only by the bench.
- Four mutants survive the mutants check (10, 11, 93 and 106). Each changes
  internal state but, by the arguments in doc/verification.rst, no output; their
  lockstep runs were made with four places and not repeated. The check passes its
  bars (28 of 30 and 18 of 20 caught).
- The bench does not check that its own valids hold their data until the
  transfer, and its checks that a case reached its traffic were not seen to fail.
- `+test=fill_rate` is not in the run list, since sign-off takes twelve runs at
  most; its three cases also run inside `contend`.
- No stimulus at the ports puts an event in the cycle of a counter clear, so those
  two branch arms are never taken (doc/verification.rst).
- DRC ran on 233 of 1,161 windows, and LVS traced metal and vias to the cells'
  pins without extracting devices, since the kit has no LVS deck. The SRAM macros
  have no layout and are black boxes in both, with typical timing views only.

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
| `views/` | hand-off LEF and Liberty views (SS, TT, FF) of 1.3; those of 1.1 in `views/eco1/` and of 1.2 in `views/eco2/` |
| `eco/` | the ECOs of 1.1 (cone copy) and 1.2 (metal only on the spares): RTL and bench patches, ECO stages and their make rules, which run at commit dfa873b |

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
| `make ci` | the test command: bench, coverage and mutants, flow through placement, early sign-off, floorplan check, and every own check on its bad input, in two lanes side by side |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, scan, floorplan, power grid, placement and spare islands into `build/flow/` |
| `make final` | clock tree, routing, fill, ECO stage and GDS |
| `make views` | hand-off views into `build/views/` from the final layout |
| `make views-commit` | copy the LEF and Liberty views into `views/`, which sign-off's `rebuilt` check compares |
| `make signoff` | the layout, its views, sign-off and the own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` | utilization, SLVT share, hold buffers, clock tree, spare distance, idle power, scan shift, four-state reset, integration check on the views |
| `make -f scripts/checks.mk own-check-cases` | each own check on its bad input in `tests/cases/`, which it must fail |
| `make model` | both Murphi models, outside CI |

`build/` holds every result. Keep it as a link to a folder outside the checkout. A
stage is redone when the content of its sources changes, not their dates. `.ci/run`
installs what it needs and calls `make ci`. In its two lanes, `make ci THREADS=7`
passed in 428 s on this machine in a fresh clone of commit c6cb53c with an empty
build folder.

Releases 1.0, 1.1 and 1.2 are built and signed off at commit dfa873b, whose
`make signoff` builds 1.0 and the two ECO layouts on it in order and signs off
all three. The ECO stages, patches, make rules (`eco/eco.mk`) and sign-off
configurations (`signoff/llc_tag_eco1.toml`, `signoff/llc_tag_eco2.toml`) are
kept in the tree unchanged, but this commit's make and CI no longer run them:
`rtl/` now holds the 1.2 RTL, on which the patches do not apply.
