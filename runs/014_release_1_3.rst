Run 014: the layout of release 1.3
==================================

Release 1.3 is a new layout, from synthesis, of the 1.2 RTL with eight places in
each output queue (doc/design_review.rst, row Q1). The ECO patches of 1.1 and 1.2
are folded into ``rtl/`` and the bench, and the spare islands of 1.1 are added by
detailed placement (``flow/spares.tcl``). Every layout below was built by ``make``
at 8 threads in one build folder, each stage from the database of the one before.

First layout: queues of eight places
------------------------------------

Commit 11937bc, with ``QUEUE_DEPTH = 8`` and ``SEQ_W = 4`` as the only change to
the arbiter and queues. Placement added 56 spare islands (560 spares and 56 tie
cells, 1.26% of cell area) and timed clean at SS. From global routing on, the
worst paths ran from the receivers' readies through the pop and the count
arithmetic of the deeper queues:

.. code-block:: text

   5_groute: slow setup wns -23.1 ps tns -1212.3 ps, hold wns 36.8 ps tns 0.0 ps
   6_fill: slow setup wns 20.1 ps tns 0.0 ps, hold wns 14.0 ps tns 0.0 ps
   6_fill: fast setup wns 183.2 ps tns 0.0 ps, hold wns 3.5 ps tns 0.0 ps
   eco: 5 slew, capacitance and fanout violations
   eco: 16 cells added, resized or moved, 31 nets rerouted
   final: slow setup wns -26.4 ps tns -350.0 ps, hold wns 16.3 ps tns 0.0 ps

After the ECO round the worst path was ``rsp_ready`` to ``u_rsp_queue.data[314]``:
the pop (AND2), the count (XNOR2, OR2, OR3), then a BUFx16f that the round's
slew repair had added, driving 84 place selects over 76 fF, with 352 ps of slew
at its far loads. At global route, ``victim_ready`` reached ``fill_ready`` and the
room counter through eleven cells, and its first cell stood 139 um from the pin.

A trial kept a buffer at each input pin that timing-driven placement had already
given a wire buffer (53 west-edge inputs). It moved the wire's delay from the
port to that buffer (``victim_ready``: 107.8 ps at the port before, 6.1 and
23.0 ps at the port and pin buffer and 119.3 ps in the wire buffer after), left
global-route setup where it was (-46.2 ps before repair, against -45.2) and made
fast-corner hold worse before repair (-22.3 ps, against -5.6). It was not kept.

Second layout: pops entered last
--------------------------------

Commit c3a5f34 computes each queue's count, valid, held flags and place data for
both values of the pop and chooses by the pop, and the arbiter adds the pops to
the rooms last. The function is unchanged (commit message). Placement added 59
islands (590 spares and 59 tie cells, 1.33% of cell area).

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - First layout (ps)
     - Second layout (ps)
   * - placement, global-route estimate
     - -7.6
     - 0.0
   * - after the clock tree and repair
     - +17.9
     - +22.8
   * - global route, before repair (TNS)
     - -45.2 (-1,659.1)
     - -21.6 (-1,080.7)
   * - global route, after repair (TNS)
     - -23.1 (-1,212.3)
     - -12.3 (-43.4)
   * - fill, extracted
     - +20.1
     - +15.7
   * - hold at FF, fill
     - +3.5
     - +4.2

Global routing had no overflow (8.76% of resources). After fill one pin broke
the slew limit, ``place5156/A`` at 330.9 ps, at the far end of 100 um of wire
from a BUFx2 placement buffer, so the ECO round ran. It changed 23 cells and
rerouted 43 nets and the wires of 729 neighbouring nets, and its detailed route
then stopped twice at the same place:

.. code-block:: text

   [ERROR DRT-1231] Pin s4_hit_way\[1\]$_DFF_P_/SE does not have access point

The round fails on such a stop. ``flow/eco.tcl`` now copies the router's messages
into a string, clears the wires of the nets on the named pins' cells and on cells
within 1 um of them, and routes again, three attempts in all. The first version
read the names from the stage's log, which the router had not yet written when it
stopped, and the second looked the cells up without the escapes that odb keeps in
their names, so both stopped after one attempt.

That retry was tried and did not serve. In the second attempt the router began
with the 107 violations at which the first had stopped and ended its 64
iterations with 107, so the round would have written a layout with violations.
The retry was taken out again, and a DRT-1231 stop still fails the round.

The slew miss is repaired before routing instead: the repair after global
routing now aims 20% under the slew limit, up from 10%
(``flow/route_global.tcl``), so that the fill stage has no violation and the ECO
round does not run.

Layout of record
----------------

Commit 4dc6772, rebuilt by ``make final`` from the global route of the second
layout (stages from ``5_groute`` on, 01:28 to 01:48 at 8 threads). Global routing
had no overflow, and after fill no pin broke a slew, capacitance or fanout limit,
so the ECO round did not run:

.. code-block:: text

   5_groute: slow setup wns -11.8 ps tns -45.0 ps, hold wns 33.9 ps tns 0.0 ps
   6_fill: slow setup wns 14.0 ps tns 0.0 ps, hold wns 26.6 ps tns 0.0 ps
   6_fill: fast setup wns 203.3 ps tns 0.0 ps, hold wns 2.6 ps tns 0.0 ps
   eco: 0 slew, capacitance and fanout violations

The GDS has 166,389,380 bytes (SHA-256 2b34866512d898b8…). ``make views`` and
``make views-commit`` rewrote the three Liberty views, and the LEF came out
unchanged. ``make signoff SIGNOFF_FLAGS=--record`` then ran the sign-off at
8 threads (about 31 minutes) and the own checks in the same build:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1288 s
   PASS  electrical   13 of 13 items passed, 1287 s
   PASS  clocks       10 of 10 items passed, 1644 s
   PASS  routing      6 of 6 items passed, 1827 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS llc_tag: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 012)
     - 1.3 (this run)
   * - Setup, ``func``, SS / TT / FF (ps)
     - +40.7 / +171.2 / +226.6
     - +14.0 / +147.2 / +202.5
   * - Hold, SS / TT / FF (ps)
     - +21.7 / +14.9 / +8.1
     - +24.9 / +18.2 / +2.6
   * - Worst slew (limit 320 ps)
     - 285.3 ps at FF
     - 302.4 ps at SS (``_36201_/C1``)
   * - Clock insertion and skew (``check-clock-tree``)
     - 337.6 ps, 64.1 ps
     - 346.6 ps, 74.9 ps
   * - Port registers from the mean arrival, SS
     - 36.1 ps
     - 20.1 ps (1,024 registers)
   * - Static IR drop, VDD and VSS
     - 1.41%, 2.17%
     - 1.42%, 2.18%
   * - Power, workload
     - 144.15 mW
     - 145.82 mW
   * - Cells after synthesis (``synth_cells``)
     - 24,983
     - 27,003
   * - Cell area, utilization at the floorplan
     - 4,623.5 um2, 53.03%
     - 4,983.4 um2, 53.35%
   * - Flip-flops, scan chains
     - 4,807, 300 or 301
     - 5,308, 331 or 332
   * - SLVT share, hold-buffer share, idle power share
     - 12.06%, 5.44%, 12.64%
     - 9.32%, 5.25%, 10.88%
   * - Spare islands, spares, worst distance
     - 57, 570, 20.0 um
     - 59, 590, 23.05 um
   * - Lookup interval, with fills (bench)
     - 3.99 cycles (four places)
     - 2 cycles

The own-check run first failed ``check-idle-power`` as unable to run, because the
bench now reads the queue depth from ``llc_tag_pkg`` and the check compiled the
bench with the netlist alone. The check now adds the design's package, and passed
with 10.88% (commit b040563).

Release run
-----------

``signoff run signoff/llc_tag.toml --release -j 8`` on commit 169cee4, whose
README first names release 1.3, on the same build (03:07 to 03:42):

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS llc_tag: 30 passed; not applicable: frozen, antenna, levels, faults

Not checked
-----------

- Hold at FF has 2.6 ps, on a write-data pin of a tag macro, against 8.1 ps in
  1.2; clock insertion is 3.4 ps under its limit.
- The ECO round with its DRT-1231 retry did not give a clean route, and the round
  did not run on the layout of record, so it is still untried on a routed 1.3
  database.
- The DRC deck ran on the windows that sign-off chose, and LVS traced metal and
  vias to the cells' pins without extracting devices, since the kit has no LVS
  deck. The SRAM macros are black boxes in both.
- The rewrite of c3a5f34 is proven equal by Yosys for every register's next state
  in the three modules, and the four readies and valids only by the bench.
