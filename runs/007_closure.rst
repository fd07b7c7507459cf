Run 007: closure layout, built from an empty folder
===================================================

The closure layout was built by ``make signoff`` in a fresh clone of commit 449111b
(RTL f70a121), with build/ a new, empty link, at the pinned 8 threads. It carries
every fix of this round: the fixed outline and pin table, the scan enable tree of
the clock gates, the trimmed delay chains at the root, the SDC read between two
loads of parasitics, and hold repair in the ECO round with 10 ps of setup margin.
The only later change to a stage was the GDS stream, written again without dates
(294a1cb), which was redone alone; the views were written from this layout by
``make views`` (7065e00). The whole sign-off run recorded in runs/signoff.csv is
``signoff run signoff/llc_tag.toml -j 10 --record`` on this layout.

Stages
------

The placement repeated that of run 004 exactly: its DEF, written from both
3_place.odb files, differs in no line. Wall time of each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Result
   * - synthesis
     - 2.0
     - 24,881 cells
   * - scan, floorplan, power grid
     - 4.3
     - die 421.2 x 264.87 um, 332 pins from flow/pins.tsv
   * - global placement, repair, detailed placement
     - 7.0
     - 53.03% starting utilization
   * - clock tree
     - 3.0
     - 29 scan enable buffers in 3 levels to 69 gates; 3 delay buffers trimmed
   * - repair after the tree
     - 2.0
     - setup +9.6 ps (slow), hold +15.0 ps (fast), no slew violation
   * - global route and repair
     - 7.1
     - no overflow (8.51% of resources used); setup +13.1 ps, hold +15.1 ps
   * - detailed route
     - 35.5
     - 0 violations
   * - fill and extraction
     - 1.8
     - setup +42.9 ps, hold -5.4 ps at the fast corner on 7 endpoints
   * - ECO round
     - 29.1
     - 24 cells changed, 45 nets rerouted, 0 violations in one attempt
   * - GDS
     - 2.7
     - 1.0 to write it again without dates

The round's lines:

.. code-block:: text

   6_fill: slow setup wns 42.9 ps tns 0.0 ps, hold wns 3.0 ps tns 0.0 ps
   6_fill: fast setup wns 229.9 ps tns 0.0 ps, hold wns -5.4 ps tns -18.5 ps
   [INFO RSZ-0038] Inserted 17 buffers in 16 nets.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 24 cells added, resized or moved, 45 nets rerouted
   eco: wires of 577 nets within 1 um of a changed cell cleared
   [INFO DRT-0199]   Number of violations = 2502.
   [INFO DRT-0199]   Number of violations = 165.
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0199]   Number of violations = 0.
   final: slow setup wns 43.0 ps tns 0.0 ps, hold wns 23.3 ps tns 0.0 ps
   final: fast setup wns 229.8 ps tns 0.0 ps, hold wns 8.7 ps tns 0.0 ps

Clock tree
----------

The builder balances each gate's branch against the deepest one with delay
buffers at the root. On the layout of run 005 the input-stage gate on the free
clock stood behind nine of them and its registers (``s0_op``, ``s0_addr``) were the
latest sinks, at 345.9 ps. The clock stage now takes delay buffers out of the
branch of the latest sink, lowest first, while that branch stays no earlier than
the earliest sink elsewhere:

.. code-block:: text

   cts: delaybuf_46_clk removed, 22.0 ps, from the branch of s0_op\[5\]$_DFF_P_/CLK at 351.7 ps
   cts: delaybuf_0_clk removed, 26.5 ps, from the branch of u_victim_queue.stage_record\[2\]$_DFF_P_/CLK at 348.6 ps
   cts: delaybuf_62_clk removed, 21.0 ps, from the branch of bank_cmd_valid$_SDFF_PP0_/CLK at 347.0 ps

It stops when the latest sink no longer stands alone. At placement estimates the
latest arrival after the tree stage read 354.0 ps against 354.1 ps on run 005, so
the gain showed only after routing, where the latest branches now end within
0.3 ps of each other (a sampler region and the capture registers of way 10).
Figures from ``check-clock-tree`` on each final layout (SS, late arrival, OCV
derate, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Run 005 (ps)
     - Run 007 (ps)
   * - tag macros
     - 272.5 to 308.9, skew 36.4
     - 275.1 to 314.6, skew 39.5
   * - weight tables
     - 303.0 to 336.5, skew 33.5
     - 297.5 to 330.6, skew 33.1
   * - sampler macros
     - 284.5 to 303.4, skew 18.9
     - 282.7 to 293.1, skew 10.4
   * - flip-flops
     - 274.8 to 345.9, skew 71.1
     - 273.7 to 336.8, skew 63.1
   * - all sinks (limits 350 and 80)
     - 345.9, skew 73.5
     - 336.8, skew 63.1

4,763 of 4,807 flip-flops (99.1%) are gated in both layouts. ``make signoff`` runs this
check on the database after the ECO round.

Scan enable tree
----------------

The 69 clock gates' test enables are taken off the register scan enable and fed
from the scan_en port buffer through 29 BUFx4 cells in 3 levels, at most six pins
each, placed at the centre of their loads. On the final database all 69 test
enables are driven from the tree and its 29 buffers keep their size, but slew
repair added two wire buffers (BUFx16f, wire8764 and wire8765) on one of its nets,
so that net's length was not planned well enough.

Sign-off
--------

``signoff run signoff/llc_tag.toml -j 10 --record`` on this layout, with
signoff/pending empty, ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2917 s
   PASS  electrical   13 of 13 items passed, 2914 s
   PASS  clocks       10 of 10 items passed, 3351 s
   PASS  ir           2 of 2 items passed, 4064 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS llc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run took 67 minutes at ``-j 10``. ``rebuilt`` was not applicable because
the views were committed after the run started; the release run compares them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (v5b)
     - Run 007
   * - setup at SS, func (ps)
     - -3.0
     - +39.5
   * - setup at TT, FF, func (ps)
     - +157.5, +222.8
     - +172.9, +228.9
   * - hold at SS, TT, FF (ps), both modes
     - +29.4, +21.1, +4.6
     - +21.2, +14.5, +8.7
   * - worst slew (ps, limit 320)
     - 294.0 at a gate copy's SE
     - 305.7 at FF, 299.9 at SS, on the register scan enable
   * - clock-pin slew at TT (ps, limit 60)
     - 27.5
     - 27.8
   * - port skew at SS (ps, limit 50)
     - 36.0
     - 35.4
   * - static IR drop, worst of VDD and VSS
     - 2.17%
     - 2.17% (15.2 mV)
   * - power at SS (mW)
     - 144.18
     - 144.15
   * - routed cells, wire length
     - 29,950, 495,729 um
     - 29,943, 493,542 um

The worst slew is no longer on a gate copy's test enable. It is now on the register scan enable: net6018, driven by a BUFx24
repair buffer (wire6035) into 53 scan flip-flops of the sampler, within 14 ps of
the limit at FF. That net is still built by slew repair with ``scan_en`` freed, as
before.

All of the project's own checks pass on this layout (``make own-checks`` in the
same build): utilization 53.03%, SLVT share 12.21%, hold buffers 5.53% of cell
area, clock insertion 336.8 ps and skew 63.1 ps, 99.1% of flops gated, idle power
12.60% of full load, scan shift through all 16 chains, no unknown control output
over 4,144 edges after reset, and the integration check at SS and FF in both
modes.

Not checked
-----------

The DRC deck ran on 233 of the die's 1,161 windows, as sign-off chooses. The SRAM
macros are black boxes in DRC and LVS, and LVS traced metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck. The ECO round's detailed route needed one
attempt, so no DRT-1231 stop was met; the round has no second attempt now and
would fail on one.
