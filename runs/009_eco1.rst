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
