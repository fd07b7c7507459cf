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
