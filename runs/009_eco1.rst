Run 009: ECO 1, counter clear and spare cells
=============================================

The ECO of release 1.1 (doc/eco1.rst) was run on the 1.0 final database twice. A
first run, without spare cells, showed that the cone copy routes and that the
frozen comparison counts only the removed gates. The second run, with the spare
islands, is the 1.1 layout. Both ran ``eco/eco1/eco1.tcl`` at 8 threads on a copy
of the 1.0 database equal to that of run 007 (SHA-256 76f820e3…).

Cone copy and placement
-----------------------

The patched netlist has 25,065 cells, against 24,881 for 1.0. The cones of the 48
counter registers hold 545 gates and end on 87 register outputs, among them
``rst_q``, the S4 error masks, ``s0_addr[36:32]`` and ``sample_skip``:

.. code-block:: text

   cones: 48 changed registers
   cones: 545 gates, 87 boundary nets
   cones: boundary 87 register
   eco1: 87 boundary nets mapped to register outputs
   eco1: 545 gates copied, 48 register inputs moved
   eco1: 367 gates removed
   spares: 57 islands, 627 cells (570 spares, 57 ties), 56.5 um2, 1.22% of 4623.5 um2 cell area, 4.2 s
   eco1_placed: slow setup wns 40.9 ps tns 0.0 ps, hold wns 30.2 ps tns 0.0 ps
   eco1_placed: fast setup wns 186.3 ps tns 0.0 ps, hold wns 9.7 ps tns 0.0 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco1: 1172 cells added, 367 removed, 0 resized, 0 moved
   eco1: 689 nets on changed cells and 2166 neighbour nets rerouted

The new gates sit beside the counters, and no start cell moved. Repair, with every
start cell and net held, found nothing to change, so the repair commands of the
stage ran and left the layout as it was.

Routing
-------

Detailed routing reroutes 2,855 nets. The first pass left 6,022 violations, and the
sixth iteration ended with none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6022.
   [INFO DRT-0199]   Number of violations = 580.
   [INFO DRT-0199]   Number of violations = 347.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   final: slow setup wns 40.9 ps tns 0.0 ps, hold wns 21.7 ps tns 0.0 ps
   final: fast setup wns 226.3 ps tns 0.0 ps, hold wns 8.1 ps tns 0.0 ps

No DRT-1231 stop occurred. The run without spares rerouted 1,190 nets, ended
with 0 violations after five iterations, and passed ``equiv``, ``structure`` and,
but for the 367 removed gates, ``frozen``. It also showed that the stage's own
final report read hold at FF as -2.5 ps, because it read the constraints before
any parasitics. Timed with the constraints between two loads of the SPEF, as
every 1.0 stage does, that layout read +8.7 ps, the figure of 1.0, and the stage
now reads them so.

A make fault
------------

The first ``make signoff`` redid 1.0's synthesis. The ECO's rules reached the 1.0
final database through flow/flow.mk's chain, and make remade the synthesis
although every content stamp was older than its netlist. The run was stopped.
The ECO now depends on a record of the 1.0 database (``build/eco1/start.txt``), as
``make views`` does. Synthesis was run again by ``make synth`` and gave the same
database (SHA-1 bcd377cf…). Its date was set back to that of the first synthesis,
so that the stages after it, whose inputs had not changed, were kept.

Sign-off
--------

``signoff run signoff/llc_tag_eco1.toml -j 7 --record``, on the layout of the
second run, with the 1.1 views in views/eco1 written from it:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  bench        15 of 15 items passed, 493 s
   PASS  frozen       7 of 7 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 932 s
   PASS  slack        36 of 36 items passed, 4053 s
   PASS  routing      6 of 6 items passed, 5909 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS llc_tag_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen items read ``0 changes`` for ports, pins, pin order, outline, clock tree
and placement, and ``0 frozen.except names that match no change``. The goals read
``cells_added 1172 (at most 1250)``, ``cells_removed 367 (at most 367)``,
``cells_resized 0``, ``cells_moved 0`` and ``nets_rerouted 2849 (at most 3500)``.
Sign-off counts 2,849 rerouted nets, six fewer than the 2,855 whose wires the
stage cleared. Its report does not list them, so the six were not identified. The run took 99 minutes at ``-j 7``
with a second sign-off run and the ECO stage of the clean build on the machine.

``make eco1-own-checks`` on the same layout passed every check. Idle power was run
again by hand after the first attempt read a design file from the wrong folder.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 008)
     - 1.1 (this run)
   * - Setup, ``func``, SS / TT / FF
     - +39.5 / +172.9 / +228.9 ps
     - +41.0 / +171.1 / +226.8 ps
   * - Setup, ``shift``, SS / TT / FF
     - +6,989.5 / +7,133.3 / +7,205.0 ps
     - +6,991.0 / +7,133.4 / +7,204.4 ps
   * - Hold, both modes, SS / TT / FF
     - +21.2 / +14.5 / +8.7 ps
     - +21.7 / +14.9 / +8.1 ps
   * - Worst slew, FF (pin ``wire6034/A``, register scan enable)
     - 305.7 ps
     - 285.3 ps
   * - Clock insertion and skew (``check-clock-tree``)
     - 336.8 ps, 63.1 ps
     - 337.6 ps, 64.0 ps
   * - Clock latency, skew and port skew (sign-off ``clocks``)
     - 293.0, 60.6 and 35.4 ps
     - 293.5, 60.6 and 36.0 ps
   * - Static IR drop
     - 2.17% (15.2 mV)
     - 2.17% (15.2 mV)
   * - Power, workload
     - 144.15 mW
     - 144.15 mW
   * - Cells after synthesis (sign-off ``synth_cells``)
     - 24,881
     - 25,042
   * - Cells placed, cell area
     - 29,943, 4,551.8 um2
     - 30,748, 4,623.5 um2
   * - Wire length, vias
     - 493,542 um, 326,670
     - 495,637 um, 332,817
   * - Utilization (sign-off ``placement``)
     - 54.05%
     - 54.12%
   * - SLVT share
     - 12.21%
     - 12.06%
   * - Hold-buffer share
     - 5.53%
     - 5.44%
   * - Idle power share
     - 12.60%
     - 12.64%
   * - Spare islands, worst distance to a logic cell
     - none
     - 57 islands, 20.0 um, 1.22% of cell area

Clock insertion rose by 0.8 ps and skew by 0.9 ps in the own check, although no
clock cell or sink changed. The clock nets themselves were not rerouted, so the
nets rerouted beside them are the likely cause; this was not traced further. The
worst slew fell by 20 ps on the same pin, because its net (``net6018``, from
``wire6035`` to ``wire6034``) was one of the rerouted neighbours. Hold at FF fell
by 0.6 ps on the endpoint that is worst in 1.0 too
(``u_predictor.u_sampler.s3_hit`` SI), whose net ``_03873_`` was also rerouted,
and stays met.

Build from an empty folder
--------------------------

A clone of e67a966, with build/ an empty link, ran ``make final`` at 8 threads in
98 minutes. Its final.odb equals that of run 007 (SHA-256 76f820e3…) and its GDS
that of release 1.0 (SHA-256 e9711241…). The clone was then brought to 8cc96e0,
and ``make signoff`` built the ECO and ran both sign-offs side by side, in 2 hours
49 minutes with the runs above on the same machine. The clone took commit 6286327
(the 1.1 views) before its ECO sign-off began. Its first ``make signoff`` was the
one that redid 1.0's synthesis (above). Two more ``make eco1`` runs in the clone,
made to find the cause and stopped within a minute, removed the result again, so
1.0's synthesis was run by hand three times, each time with SHA-1 bcd377cf…, and
its date set back before ``make signoff`` at 8cc96e0. Its ECO
layout equals that of the second run above byte for byte: final.odb SHA-256
9489d668…, final.gds SHA-256 e240ae69… (165,065,720 bytes), and the same DEF. The
``rebuilt`` check of its ``llc_tag_eco1`` run passed against views/eco1.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
   * - 1.0 sign-off (``signoff run signoff/llc_tag.toml -j 7``)
     - SIGNOFF PASS, 30 passed
   * - 1.0 own checks
     - all eight pass
   * - ECO stage and its GDS at 8 threads
     - 54 minutes, with the 1.0 sign-off and a second sign-off run on the machine
   * - ECO sign-off (``signoff run signoff/llc_tag_eco1.toml -j 7``)
     - SIGNOFF FAIL: 30 passed, and ``record`` failed with ``runs/signoff.csv has
       no row for llc_tag_eco1``, because the clone's checkout predates the
       commit that recorded run 009's figures. Every figure but the RTL simulation
       time equals run 009's.
   * - ECO own checks (``make eco1-own-checks``)
     - all pass: the eight of 1.0 and the spare distance (worst 19.98 um, 1.22%),
       with the same figures as on the second run's layout

Release run
-----------

``signoff run signoff/llc_tag_eco1.toml -j 8 --release`` on commit 89db82d, whose
README names release 1.1, on the layout of the second run:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 554 s
   PASS  slack        36 of 36 items passed, 2226 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS llc_tag_eco1: 31 passed; not applicable: antenna, levels, faults

It took 78 minutes. ``record`` compared the run's figures with the rows that the
recorded run wrote to runs/signoff.csv. Nothing was open.
