Design review
=============

The plan was reviewed twice before design work, each time from the requirements and
the plan alone, by working concrete cases through it. Every finding below held for
the plan as it then stood. The table gives the failing case, its severity, the fix
now in the specification and the test or run that covers it. Bench runs are named
by their ``+test`` argument (doc/verification.rst). Model runs are in doc/models.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 14 ways the macros need 438.6 um of row with 22 um channels, more than
       the 426.6 um core. At 13 ways the unpaired macro has no place.
     - serious
     - Channel width follows from the outline for the chosen ``WAYS`` (18 um fits 10
       to 14). An odd last macro stands at the east end with its own channel.
     - ``scripts/check_floorplan.tcl`` in CI, the floorplan run at the chosen
       ``WAYS``
   * - R2
     - A way with a double-bit error is marked by operation A, but operation B takes
       A's forwarded entries without the mark, evicts the way as a dirty victim under
       a wrong address, or A writes it back with fresh check bits as valid.
     - serious
     - A poison bit travels with each way from S2 to S4. A poisoned way is never hit
       or victim, is rewritten INVALID in the same write slot and is reported.
       Forwarded entries are the rewritten ones, so a later operation sees an
       invalid way. An injection register plants errors through the ports.
     - bench ``errors``, pipeline model
   * - R3
     - With ``victim_ready`` low, a fill evicts dirty line L, then a READ of L misses
       and is answered while L's record is still queued, so L is refetched stale.
     - serious
     - Each request's line is compared with the queued victims, and a matching
       response waits until the victim has been taken.
     - bench ``victim_hold``, message model
   * - R4
     - With no requests every unit gate closes, so queue pointers and the sweep
       counter see no edge in reset, and ``fill_ready`` can stay low for ever.
     - serious
     - Every gate enable includes the registered reset and the sweep flag. The
       registers on the free clock are listed in doc/plan.rst.
     - bench ``reset_mid``, gate-level simulation from random starts, four-state
       simulation after reset
   * - R5
     - Two cores send READ with ID 5, and the data bank cannot tell the two commands
       apart.
     - serious if IDs are per core
     - IDs are unique among the slice's transactions in flight, assigned by the mesh
       stop, as doc/interface.rst states.
     - bench assertion on IDs in flight, in every run
   * - R6
     - A WRITEBACK hit has no bank operation, so the data array keeps stale data.
     - minor
     - Bank operation WRITE_BACK. READ_VICTIM also serves an INVALIDATE of a dirty
       line.
     - bench ``opcodes``
   * - R7
     - Both readies high before one read slot accept two operations, one of which
       must then wait.
     - minor
     - Exactly one ready before each read slot, from a turn bit and valids
       registered one edge earlier.
     - bench ``contend``, latency figures of ``workload``
   * - R8
     - A transfer is accepted at the first edge at which ``rst_n`` is sampled low.
     - minor
     - The block's reset is the registered ``rst_n``. Readies fall after that edge,
       and a transfer taken at it is discarded with all in flight.
     - bench ``reset_edge``
   * - R9
     - Hold buffers on about 2,000 macro inputs could exceed 10% of the cell area.
     - minor
     - A weight write repeats the weight in all slots behind eight slot enables, hold
       delay is shared ahead of fan-outs, and macro clock pins arrive no later than
       their launching flops.
     - hold-buffer area script on each routed run
   * - R10
     - The IR budget treats the chip's M8 straps as ideal.
     - minor
     - None. The 3% limit is held at the block's M7 feed points under an assumed M8
       strap every 20 um, as doc/integration.rst states.
     - sign-off IR check with those sources
   * - S1
     - Two READs of absent line X are both accepted before either fill returns. Both
       fills install X, in ways 2 and 5, and a later WRITEBACK updates only one copy.
     - serious
     - The mesh stop sends no request for a line whose miss is outstanding. A fill
       also compares its line with the set, forwarded entries included, and if it is
       present only merges the state, with no victim and no WRITE_FILL.
     - bench ``opcodes`` (repeated fill of a present line), message model
   * - S2
     - An INVALIDATE of dirty X is answered before its own victim is taken, because
       the victim-queue compare in S2 runs before X becomes a victim in S3. A READ two
       cycles after a fill that evicts X misses the fill's record in the same way.
     - serious
     - The compare runs in S4, after older records are queued, and an INVALIDATE's
       response always waits for its own dirty victim.
     - bench ``victim_hold``, pipeline model
   * - S3
     - A fill in transit reinstalls a line that an INVALIDATE has already removed, and
       nothing on the west interface tells miss handling. The message model showed
       the same gap between a miss's acceptance and its response, and a WRITEBACK
       there lets the fill install stale data.
     - serious
     - The ordering is given to the mesh stop: from the acceptance of a READ or
       READ_UNIQUE that misses until its fill is accepted, no request for the line
       is accepted.
     - message model, bench run ``model_cases``, stimulus rule asserted in every
       run
   * - S4
     - A fill in a full set with a poisoned way must send its dirty victim and an error
       report, two items, but one queue place was reserved.
     - serious
     - Two victim records, the victim first, then an error report with a mask of the
       poisoned ways. A fill reserves two places.
     - bench ``errors`` (full set with a dirty victim)
   * - S5
     - Training writes slot 2 of row 5 while a prediction reads slot 6 of the same
       row, so the other slots come from the macro during a write of the row, which a
       two-port memory does not guarantee. The old-row simulation model hides it.
     - serious
     - The weight table model returns unknown data for a read and write of one row at
       one edge, and the prediction takes the whole written row by forwarding.
     - bench ``train``, pipeline model

Findings at closure
-------------------

The first routed layouts that passed every check but one (runs/005) showed six
weaknesses of the implementation. Each is fixed in the flow, and the table names
the check or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - C1
     - Setup at SS misses by 3.0 ps from ``req_valid``: the ECO round's hold
       repair put a delay cell on the port's stem, ahead of every path from the
       port, for ``u_arbiter.turn_fill``, which never needed it.
     - The flow times ports against the same reference as sign-off (C2). Hold
       repair in the ECO round may not take setup below 10 ps.
     - sign-off ``slack`` on the closure layout (runs/007); trial ECO round in
       runs/006
   * - C2
     - The flow's timer read setup 18 ps better than sign-off on one database,
       because it picked the port budgets' reference register before any wire
       was loaded.
     - The SDC is read between two loads of the parasitics. The 20 worst setup
       and hold endpoints now agree within 0.2 ps.
     - comparison table in runs/006
   * - C3
     - Clock insertion (345.9 ps of 350), skew (73.5 of 80) and hold at FF (+4.6
       ps) have little margin, and a closure ECO could break them unseen.
     - ``make signoff`` runs the own clock check on the database after the ECO
       round. Delay buffers are trimmed from the branch of the latest sink.
     - ``check-clock-tree`` in ``make signoff``, before and after figures in
       runs/007
   * - C4
     - The ECO round's second routing attempt, after a DRT-1231 stop, had never
       run.
     - Removed. A stop in the round's one detailed route now fails the stage.
     - flow/eco.tcl; the ECO round of runs/007 routes in one attempt
   * - C5
     - The floorplan derived the core from the cell area, so any netlist change
       moved the die and every pin.
     - Die, core and pin positions are constants taken from the frozen floorplan
       (flow/settings.tcl, flow/pins.tsv).
     - ``scripts/check_floorplan.tcl`` in CI, failing on
       tests/cases/floorplan_outline_moved.tcl and floorplan_pin_moved.tcl;
       sign-off goal ``die_area_um2``
   * - C6
     - The worst slew (294 ps of 320) was on a clock gate copy's test enable,
       repaired after the tree from far buffers of the register scan enable.
     - The gates' test enables are fed by a tree of their own, built with the
       clock tree, at most six pins a buffer.
     - sign-off ``electrical`` on the closure layout (runs/007)

Review of the 1.1 ECO
---------------------

The plan for release 1.1 (doc/eco1.rst) was reviewed in the same way before the
ECO was written. Two findings changed it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Islands with two scan flops each add 60 to 170 flops with a tied clock.
       Each shows as an added clock-tree sink, so ``[frozen]`` with
       ``clock_tree`` kept fails. The flops are on no scan chain, and a fix that
       used one would add a sink to a tree at 63 of its 80 ps of skew.
     - serious
     - The islands hold only combinational cells and a tie cell. A fix that needs
       state is an all-layer ECO.
     - sign-off ``frozen`` of ``llc_tag_eco1`` with ``clock_tree`` kept, and
       ``check-scan-shift`` on the ECO layout (runs/009)
   * - E2
     - New cells in free sites of the routed, filled layout put M1 pins under
       existing M2 and M3 wires. Detailed routing then stops (DRT-1231) on nets
       that the patch did not touch, and rerouting only changed nets leaves no way
       past it.
     - serious
     - The nets on cells within 1 um of every new cell are rerouted too, and are
       counted in the ECO's figures and in its ``nets_rerouted`` goal.
     - the ECO stage's detailed route ending with 0 violations, and sign-off
       ``routing`` and ``goals`` of ``llc_tag_eco1`` (runs/009)

The clear was also worked through the pipeline table. With the four-cycle guard
after a CONFIG, the next acceptance is at E6, so every event of an older operation
is counted before the CONFIG reads the counters in S4, and the response carries the
value before the clear. This rests on the pipeline table, so the testbench shows it
(``config`` and ``errors`` runs, doc/verification.rst).

Release 1.2 plan
----------------

The plan for release 1.2 (doc/eco2.rst) was reviewed in the same way before the
ECO was written. Four findings changed it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The new term changes the next state of about 141 registers, the write
       data, write enable and injection flag of every way among them. A patch
       made by copying the changed registers' cones from a resynthesised netlist,
       as in 1.1, needs far more gates than the 570 spares.
     - serious
     - The patch point is taken from the RTL: a new net for the dead verdict
       ANDed with "opcode is READ" takes every load of the verdict but the
       response bit, and each way's dead-hit enable takes the way's corrected
       flag, 21 spares in all. The netlist comparison only lists the registers
       that change.
     - sign-off ``equiv`` of ``llc_tag_eco2``, and ``make
       eco2-register-changes`` (141 registers, against
       ``eco/eco2/registers_changed.txt``), runs/010 and runs/012
   * - M2
     - Spares and tie nets are dont_touch, so the first edit stops with an ODB
       error. A spare input taken off its tie net and left without a net passes
       ``equiv``, which reads it as 0, and floats in silicon.
     - serious
     - The stage lifts dont_touch from the chosen spare and its tie net for the
       edit and restores it. Unused inputs stay on the tie net.
     - the ECO stage's log, ``check-spare-distance`` on the 1.2 layout (marks,
       tie connections), and sign-off ``structure`` and ``lvs`` of
       ``llc_tag_eco2`` (runs/010 and runs/012)
   * - M3
     - A dead READ hit on a corrected way whose entry already holds its new state
       at age 3 is not written back, so the corrected error stays in the macro and
       is counted again at the next read. This is a fault of 1.0 and 1.1.
     - serious
     - The dead-hit write enable of a way includes its corrected flag in 1.2. 1.0
       and 1.1 stay as released, with an erratum.
     - the testbench case that fails on the 1.1 RTL and passes on 1.2
       (doc/verification.rst), and the erratum in README.md and doc/release.rst
   * - M4
     - ``make signoff`` built 1.0 and then ran each release's branch side by side.
       A 1.2 branch would find no 1.1 database, or build it a second time in the
       same folder beside the 1.1 branch.
     - serious
     - ``make signoff`` builds the databases in order (1.0, 1.1, 1.2) and then runs
       the three sign-offs side by side, each at a pinned thread count.
     - runs/010 gives the order as tried with stand-in tools, and runs/011
       ``make eco2`` from an empty folder, which built 1.0, 1.1 and 1.2 in order
       with each synthesis once. No ``make signoff`` from an empty folder ran
       all three to a verdict. From release 1.3, ``make signoff`` builds one
       layout.

Release 1.3
-----------

Release 1.3 is a new layout of the 1.2 RTL with larger output queues. The place
rule of 1.2 was worked through with sustained workloads at both receivers ready,
and it could not give the required rate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A fill keeps two of the four victim places from its acceptance to its E5
       and E6, so at most two fills are in flight. READ misses each answered by
       its fill were accepted at one every three cycles, and a stream of fills at
       one every four, against the required one every two.
     - serious
     - Both queues hold eight places. While ``rsp_ready`` and ``victim_ready``
       stay high from a cycle in which both queues are empty, the operations in
       flight keep at most six victim places when a ready is loaded, so no ready
       is held low for room (doc/interface.rst, "Timing of each operation").
     - the three fill-rate cases of the ``contend`` run and the lookup interval
       of the ``workload`` run, both failing with four places
       (doc/verification.rst)

The RTL change adds flops, so it cannot be made in metal on the 1.2 layout. The
patches of 1.1 and 1.2 are folded into ``rtl/`` and the bench, and ``make
signoff`` builds and signs off the one layout of 1.3, with spare islands added by
detailed placement. The ECO stages stay in ``eco/`` and run at commit dfa873b.
