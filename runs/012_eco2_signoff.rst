Run 012: sign-off of release 1.2
================================

The layout is trial 9 of run 011: the stage script ``eco/eco2/eco2.tcl`` of
commit 987a89e (unchanged since) at 8 threads on the released 1.1 database
(SHA-256 9489d668…). Its files:

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - SHA-256
   * - final.gds
     - 165,173,652
     - ef6b01b9b8ff7af510ccfbb7dd155bee4fd76576536894e5a74261403a754219
   * - final.odb
     - 445,291,308
     - 6206251f2dc9b052b3e0c4ddc5c470f2c58de7fb6672903497e753a4531dfff9
   * - final.def
     - 182,171,954
     - 0b7b3b880281dc7e1ca4de268100dc1152629ad8326ec4c52457200cb01589f4

Whole sign-off run
------------------

``signoff run signoff/llc_tag_eco2.toml -D eco=build/eco2_dev -D start=build/eco1_dev2
-j 11 --record`` at commit 55308fd, with ``signoff/pending`` empty, the views of
``views/eco2`` written from this layout, and the 1.1 database as the ``[frozen]``
reference. It ran from 04:53 to 06:04 (70 minutes), with the build of the clean
clone below on the machine. The tool's lines, notes shortened:

.. code-block:: text

   signoff 1.6d: llc_tag_eco2 (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 65 s
           note: the design has 23059 of the 50000 cells planned
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  bench        15 of 15 items passed, 171 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  placement    4 of 4 items passed, 285 s
   PASS  rtl          6 of 6 items passed, 312 s
   PASS  crossings    2 of 2 items passed, 324 s
   PASS  gatesim      24 of 24 items passed, 376 s
   PASS  frozen       17 of 17 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  grid         7 of 7 items passed, 1350 s
   PASS  electrical   13 of 13 items passed, 2040 s
   PASS  corners      11 of 11 items passed, 2041 s
   PASS  slack        36 of 36 items passed, 2042 s
   PASS  lvs          7 of 7 items passed, 2232 s
   PASS  exceptions   3 of 3 items passed, 3459 s
   PASS  constrained  19 of 19 items passed, 3459 s
   PASS  clocks       10 of 10 items passed, 3459 s
   PASS  sdc          20 of 20 items passed, 3460 s
   PASS  drc          3 of 3 items passed, 3720 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 60641 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3898 s
   PASS  macros       15 of 15 items passed, 4108 s
   PASS  routing      6 of 6 items passed, 4201 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS llc_tag_eco2: 30 passed; not applicable: antenna, levels, faults, record

The items that the ECO is kept by:

- ``frozen``: ``0 changes`` in each of ports, pins, pin_order, outline,
  clock_tree, placement, base_layers and the layers V4, M5, V5, M6, V6, M7, V7,
  M8, V8 and M9.
- ``goals``: ``cells_added 0 (at most 0)``, ``cells_removed 0 (at most 0)``,
  ``cells_resized 0 (at most 0)``, ``cells_moved 0 (at most 0)``,
  ``nets_rerouted 51 (at most 60)``.
- ``routing``: ``0 violations``, ``0 shorts``, ``0 of 31599 signal nets open``.
  The 20 corner-to-corner misses of run 010 are gone.
- ``drc``: ``ran 258 rules`` on the 233 windows, none judged failing; 60,641
  markers lie in the 15 rules that stock blocks break too (60,640 in 1.1).
- ``mutants``: the four survivors of 1.0 and 1.1 (8, 9, 92, 104) again, and none
  in the 1.2 logic.

The 19 figures written to ``runs/signoff.csv`` (rows ``llc_tag_eco2``) come from
this run.

Own checks on the same layout
-----------------------------

``make eco2-own-checks ECO2_BUILD=… ECO1_BUILD=… FLOW_BUILD=…`` on this layout
(run 011) passed every check: utilization 53.03%, SLVT 12.06% (3,708 of 30,748),
hold buffers 5.44% (2,465 cells, 251.5 um2), clock insertion 337.6 ps and skew
64.1 ps, integration in SS and FF, both modes, scan shift through all 16 chains,
no unknown control output after reset, spare distance (worst 19.98 um, 0 cells
over 30 um, spare share 1.22%), changed masks ``M1 M2 V1 V2 M3 V3 M4`` against the
1.1 GDS, and 141 register changes. The idle-power check first failed there
(``FAIL (cannot run)``), since the dev folder had no ``design.json``; with the one
that ``make eco2`` writes copied in, ``make check-idle-power`` passed (12.64%).

Release 1.1 against release 1.2
-------------------------------

Sign-off figures from the ``llc_tag_eco1`` record run of run 009 and the run
above; own-check figures from ``make eco1-own-checks`` (run 009) and
``make eco2-own-checks`` (run 011, trial 9).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 009)
     - 1.2 (this run)
   * - Setup, ``func``, SS / TT / FF
     - +41.0 / +171.1 / +226.8 ps
     - +40.7 / +171.2 / +226.6 ps
   * - Setup, ``shift``, SS / TT / FF
     - +6,991.0 / +7,133.4 / +7,204.4 ps
     - +6,990.7 / +7,133.5 / +7,204.2 ps
   * - Hold, ``func`` and ``shift``, SS / TT / FF
     - +21.7 / +14.9 / +8.1 ps
     - +21.7 / +14.9 / +8.1 ps
   * - Worst slew, FF (limit 320 ps)
     - 285.3 ps, ``wire6034/A``
     - 285.3 ps, ``wire6034/A``
   * - Clock latency, skew and port skew at SS (sign-off ``clocks``)
     - 293.5, 60.6 and 36.0 ps
     - 293.5, 60.6 and 36.1 ps
   * - Clock-pin slew at TT
     - 27.8 ps
     - 27.8 ps
   * - Clock insertion and skew (``check-clock-tree``)
     - 337.6 ps, 64.0 ps
     - 337.6 ps, 64.1 ps
   * - Static IR drop, VDD and VSS
     - 1.41%, 2.17% (15.2 mV)
     - 1.41%, 2.17% (15.2 mV)
   * - Power, workload at TT (macros, standard cells)
     - 144.15 mW (137.58, 6.57)
     - 144.15 mW (137.58, 6.57)
   * - Cells after synthesis (``synth_cells``), logic cells
     - 25,042, 23,106
     - 24,983, 23,059
   * - Cells placed, cell area
     - 30,748, 4,623.5 um2
     - 30,748, 4,623.5 um2
   * - Wire length, vias
     - 495,637 um, 332,817
     - 496,776 um, 333,781
   * - Wire length M2 / M3 / M4
     - 102,084 / 175,675 / 103,732 um
     - 102,434 / 176,407 / 103,790 um
   * - Wire length M5 / M6 / M7
     - 52,583 / 58,872 / 2,692 um
     - 52,583 / 58,872 / 2,692 um
   * - Wire capacitance
     - 82.76 pF
     - 82.99 pF
   * - Utilization (sign-off ``placement``)
     - 54.12%
     - 54.12%
   * - SLVT share, hold-buffer share
     - 12.06%, 5.44%
     - 12.06%, 5.44%
   * - Idle power share
     - 12.64%
     - 12.64% (1.25 of 9.91 mW)
   * - Spare islands, worst distance to a logic cell
     - 57 islands, 19.98 um
     - 57 islands, each still holding a free spare, 19.98 um
   * - Cells added, removed, resized, moved
     - 1,172, 367, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 2,849
     - 51
   * - Coverage, lines and branches; mutants caught, all and control
     - 100.0%, 99.1%; 93.3%, 90.0%
     - 100.0%, 99.1%; 93.3%, 90.0%

``synth_cells`` is that of the resynthesised patched RTL (files.synth), which is
compared with the layout, and not a count of cells placed. The wire added on M2 to
M4 (1,139 um, 964 vias) is the 51 rerouted nets' new wiring against their 1.1
wiring; no wire on V4 and above changed.

Spares used, by type and island
-------------------------------

21 of the 570 spares (``spares_used.txt`` of the stage):

.. list-table::
   :header-rows: 1

   * - Island
     - Spares used
     - Function
   * - 20
     - NOR2 ``nor2_1``, INV ``inv_2``, NAND2 ``nand2_1`` and ``nand2_2``
     - dead AND READ, its inverse; write enables of ways 5 and 0
   * - 21
     - NOR2 ``nor2_1`` and ``nor2_2``, NAND2 ``nand2_1`` and ``nand2_2``
     - opcode high and low bits zero, not READ; write enable of way 10
   * - 33
     - NAND2 ``nand2_1`` and ``nand2_2``
     - write enables of ways 4 and 2
   * - 34
     - BUF ``buf_1``, NAND2 ``nand2_2``
     - second buffer of the dead-write register; way 8
   * - 35
     - NAND2 ``nand2_1`` and ``nand2_2``
     - ways 9 and 12
   * - 47
     - NAND2 ``nand2_1`` and ``nand2_2``
     - ways 3 and 1
   * - 48
     - BUF ``buf_1``, NAND2 ``nand2_1`` and ``nand2_2``
     - first buffer of the dead-write register; ways 7 and 6
   * - 49
     - NAND2 ``nand2_1``
     - way 13
   * - 56
     - NAND2 ``nand2_1``
     - way 11

By type: NAND2 15, NOR2 3, BUF 2, INV 1. ``spare_34_nand2_1`` and
``spare_49_nand2_2`` are left out by the stage script (doc/eco2.rst), and way 11
takes ``spare_56_nand2_1``.

Masks
-----

``check-masks`` against the 1.1 GDS: ``changed M1 M2 V1 V2 M3 V3 M4``; every other
layer of the 39 in the files is the same, and no cell differs.

Release run
-----------

``signoff run signoff/llc_tag_eco2.toml -D eco=build/eco2_dev -D start=build/eco1_dev2
-j 7 --release`` on commit 5870589, whose README names release 1.2, on the same
layout, from 06:06 to 07:13 (67 minutes), with the clean build below on the
machine. The tool's last lines:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3976 s
   PASS  macros       15 of 15 items passed, 3991 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS llc_tag_eco2: 31 passed; not applicable: antenna, levels, faults

Every check that passed in the record run passed again, and ``record`` found
each of the 19 recorded figures within its bar (``6962.5, recorded as 6962.5``
and so on); the figures line is the same as the record run's. Release 1.2 is
commit 5870589.

Layout picture
--------------

doc/layout_eco2.png was drawn again from this layout's DEF, after
``scripts/layout_picture.py`` was changed to draw its first marked group over the
second, so that the spares used (yellow) are no longer covered by the enlarged
spares of their islands (green). The command, with ``USED`` the 21 names of
``spares_used.txt`` joined by ``|``:

.. code-block:: text

   klayout -zz -r scripts/layout_picture.py -rd def=final.def -rd png=layout_eco2.png \
       -rd marked="USED,spare_" -rd grow=1.5 -rd nets=rerouted_nets.txt

It reported ``21 cells marked`` for the spares used, ``606 cells marked spare_*``
(the 549 free spares and the 57 tie cells), and ``1750 wire shapes of 50 of 51
nets``: the one without a shape is ``net4737``, which the stage removes since
its buffer drives nothing after the edit (run 010); the DEF has no net of that
name, and the buffer stays.
