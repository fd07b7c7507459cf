Runs
====

One row for each run that decided something. Slack is at the slow corner in the
``func`` mode. The records give the tool's lines and the diagnosis.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, 12 ways
     - 9936def
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 3,309 cells
     - 001
   * - placement, 12 ways
     - 9936def
     - placement
     - -45.9
     - -91.0
     - not run
     - 0.36% of tiles in placement
     - not run
     - 51,116 with macros
     - 002
   * - placement, 14 ways, first
     - 9f4caa7 (flow before fixes)
     - placement
     - -13.0
     - -193.5
     - not run
     - not recorded
     - not run
     - 58,260 with macros
     - 002
   * - placement, 14 ways, weight channels blocked
     - 9f4caa7 (flow before fixes)
     - global route estimate
     - -90
     - not recorded
     - not run
     - not recorded
     - not run
     - not recorded
     - 002
   * - placement, 14 ways
     - 9f4caa7
     - global route (not kept)
     - 0 (+7.1 worst)
     - 0
     - not run
     - 0
     - not run
     - 58,188 with macros
     - 002
   * - clock tree and global route, first layout
     - 4b48100 RTL
     - global route
     - -184.8
     - -5,598
     - +30.5
     - 0
     - not run
     - 4,489 cells
     - 003
   * - clock tree and repair, RTL fixes
     - f70a121
     - clock tree and repair
     - +29.3
     - 0
     - +14.6 (fast)
     - not run
     - not run
     - 4,431 cells
     - 003
   * - first layout, routed, whole sign-off
     - 4b48100 RTL
     - GDS, sign-off
     - -80.9 (sign-off)
     - -4,165 (sign-off)
     - -1.5 (sign-off)
     - 0
     - 0 routing violations, deck passed on 233 windows
     - 4,489 cells
     - 004
   * - second layout, routed, whole sign-off
     - f70a121, ddeafa4
     - GDS, sign-off
     - +20.2 (sign-off)
     - 0 (sign-off)
     - -9.0 (sign-off, FF)
     - 0
     - 0 routing violations, deck passed on 233 windows
     - 4,474 cells
     - 004

   * - clock tree with stage gates cloned by region (v3)
     - f70a121, flow of 0fa0c9b without the macro division (not committed)
     - routed and extracted, no ECO
     - +35.5 (flow)
     - 0
     - -4.9 (flow, fast)
     - 0
     - 0 routing violations
     - 4,537 cells
     - 005
   * - regions divided at macros (v4)
     - f70a121, 0fa0c9b
     - routed and extracted, no ECO
     - +19.4 (flow)
     - 0
     - -29.3 (flow, fast)
     - 0
     - 0 routing violations
     - 4,509 cells
     - 005
   * - macro clock floor, slew repair after the tree, ECO round (v5)
     - f70a121, 9418d6a
     - GDS, whole sign-off
     - -13.6 (sign-off)
     - -18.9 (sign-off)
     - +5.8 (sign-off)
     - 0
     - 0 routing violations, deck passed on 233 windows
     - 4,554 cells
     - 005
   * - ECO round with hold cells at their loads (v5b)
     - f70a121, c77fe78
     - GDS, whole sign-off
     - -3.0 (sign-off)
     - -5.3 (sign-off)
     - +4.6 (sign-off, FF)
     - 0
     - 0 routing violations, deck passed on 233 windows
     - 4,554 cells
     - 005
   * - ECO round on v5b's fill with the fixed flow (v6eco)
     - f70a121, b59618f
     - ECO round, timing group of sign-off
     - +22.4 (sign-off)
     - 0
     - +4.7 (sign-off, FF)
     - 0
     - 0 routing violations
     - 4,540 cells
     - 006
   * - closure layout from an empty folder
     - f70a121, 449111b
     - GDS, whole sign-off, SIGNOFF PASS
     - +39.5 (sign-off)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0 routing violations, deck passed on 233 windows
     - 4,552 cells
     - 007

   * - release run and second build from an empty folder
     - f70a121, 8cbaddb (release 1.0)
     - whole sign-off with the release bars, SIGNOFF PASS; GDS rebuilt
     - +39.5 (sign-off)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0 routing violations, deck passed on 233 windows
     - 4,552 cells
     - 008

   * - ECO 1 without spares, on the 1.0 database
     - 1.0 RTL with eco/eco1/rtl.patch, 96b2e84
     - ECO stage to SPEF; frozen, equiv and structure
     - +46.8 (stage's own report, constraints read before the parasitics)
     - 0
     - +8.7 (FF, constraints between two loads of the SPEF)
     - 0
     - 0 routing violations
     - 545 gates added, 367 removed
     - 009
   * - ECO 1 with spare islands (release 1.1 layout)
     - 1.0 RTL with eco/eco1/rtl.patch, 96b2e84
     - GDS, views, whole sign-off of ``llc_tag_eco1``, SIGNOFF PASS
     - +41.0 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 routing violations, deck passed on 233 windows
     - 4,624 cells, 1,172 added, 367 removed
     - 009
   * - release run of 1.1
     - 89db82d (release 1.1)
     - whole sign-off of ``llc_tag_eco1`` with the release bars, SIGNOFF PASS
     - +41.0 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 routing violations, deck passed on 233 windows
     - 4,624 cells
     - 009
   * - both releases from an empty folder
     - e67a966 for 1.0, 8cc96e0 for the ECO
     - GDS of both, whole sign-off of both side by side: 1.0 SIGNOFF PASS; 1.1
       30 passed, ``record`` failed on a checkout older than the record
     - +39.5 and +41.0 (sign-off)
     - 0
     - +8.7 and +8.1 (sign-off, FF)
     - 0
     - 0 routing violations in both
     - both layouts equal to those above byte for byte
     - 009
   * - ECO 2, first layout (19 spares)
     - 1.1 RTL with eco/eco2/rtl.patch, stage script before 691381c
     - ECO stage to GDS; logic, timing, layout and deck checks of ``llc_tag_eco2``
     - +40.1 (stage's own report)
     - 0
     - +8.1 (stage, FF)
     - 0
     - 0 router violations; sign-off ``routing`` 26 and deck 23 spacing misses; 17 slew misses
     - 0 cells added, 19 spares used
     - 010
   * - ECO 2, third layout (21 spares, patches held)
     - 1.1 RTL with eco/eco2/rtl.patch, 691381c
     - GDS, views, whole sign-off of ``llc_tag_eco2``, SIGNOFF FAIL (28 passed)
     - +40.1 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 router violations; 20 corner spacing misses in ``routing`` and ``drc``
     - 0 cells added, 21 spares used, 50 nets rerouted
     - 010
   * - 1.0, 1.1 and 1.2 from an empty folder
     - a906831
     - ``make eco2`` in a clean clone: 1.0 to final database, 1.1 and 1.2 ECOs, GDS
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 1.0 and 1.1 databases and 1.1 GDS equal to the releases, 1.2 equal to run 010
     - 011
   * - ECO 2, routing rounds, trials 1 to 8
     - stage scripts between a906831 and 987a89e
     - ECO stage to the router's check; none reached a clean route
     - not timed
     - not timed
     - not timed
     - 0
     - 19, then 2 corner markers; the router stuck at the output pin of ``spare_34_nand2_1``
     - 0 cells added, 21 spares used
     - 011
   * - ECO 2, routing rounds, trial 9 (two walled spares left out)
     - 987a89e
     - ECO stage to GDS; routing clean by the router's check in round 3
     - +40.7 (stage's own report)
     - 0
     - +8.1 (stage, FF)
     - 0
     - 0 router violations, 0 markers on changed nets; kit's deck and sign-off not yet run
     - 0 cells added, 21 spares used, 51 nets rerouted
     - 011
   * - ECO 2, whole sign-off of trial 9's layout (``--record``)
     - 55308fd
     - sign-off, SIGNOFF PASS (30 checks)
     - +40.7
     - 0
     - +8.1 (FF)
     - 0
     - 0 routing violations, deck clean on 233 windows
     - 0 cells added, 21 spares used, 51 nets rerouted, 4,623.5 um2 cells
     - 012
   * - ECO 2, release run (``--release``), release 1.2
     - 5870589
     - sign-off, SIGNOFF PASS (31 checks, ``record`` included)
     - +40.7
     - 0
     - +8.1 (FF)
     - 0
     - 0 routing violations, deck clean on 233 windows
     - as the record run
     - 012
   * - ECO 2 stage, repeatability (fixed buffer order), on a clean 1.1 build
     - 118f994
     - stage routed, clean in round 3; GDS and DEF equal to release 1.2
     - n/a
     - n/a
     - n/a
     - 0
     - 0 markers on changed nets
     - as run 012
     - 013
   * - 1.3, first layout, eight-place queues
     - 11937bc
     - ECO round after fill
     - -26.4
     - -350.0
     - +5.2 (FF)
     - 0
     - 0 routing violations; 352 ps slew after the round
     - 4,984.0 um2 cells
     - 014
   * - 1.3, second layout, pops entered last
     - c3a5f34
     - ECO round stopped (DRT-1231, then 107 violations with a retry)
     - +15.7 (fill)
     - 0
     - +4.2 (FF, fill)
     - 0
     - stopped
     - not read
     - 014
   * - 1.3, layout of record, sign-off (``--record``)
     - 4dc6772
     - sign-off, SIGNOFF PASS (29 checks)
     - +14.0
     - 0
     - +2.6 (FF)
     - 0
     - 0 routing violations, deck clean on 233 windows
     - 4,983.4 um2 cells
     - 014
   * - 1.3, release run (``--release``), release 1.3
     - 169cee4
     - sign-off, SIGNOFF PASS (30 checks, ``record`` included)
     - +14.0
     - 0
     - +2.6 (FF)
     - 0
     - 0 routing violations, deck clean on 233 windows
     - as the record run
     - 014

RTL freeze is declared at commit f70a121, after the clock-tree run of record 003.
An RTL change after it needs a reason from a report, a review or a failing test.
