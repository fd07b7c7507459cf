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
