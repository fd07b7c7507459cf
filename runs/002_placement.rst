Run 002: placement at 12 and 14 ways
====================================

The first placements took the full RTL through the project's stages (scan swap,
floorplan, power grid, timing-driven global placement, repair, detailed
placement) at the slow corner with ideal clocks.

At 12 ways (commit 9936def) the placed design closed at ``wns max -45.88`` and
``tns max -90.97`` with placement parasitics, inside the 50 ps allowed at this
stage. Global placement reported up to 1,081 overflowed tiles (0.36%) in its
routability passes.

At 14 ways the first placement gave ``wns max -13.03``, ``tns max -193.54``. Three
causes were found in the paths and the placement, and each was fixed in the flow:

- Instance halos on the macros (``setHalo``) stalled global placement at 16 to 19%
  overflow until it diverged (GPL-0305). The keep-out is now made by cutting the rows
  1.08 um short of every macro, which the floorplan check verifies.
- Soft blockages in the weight-table channels kept logic away from the tables'
  pins, and their one-cycle read-modify-write path (training read at E6, write at
  E7) failed by about 90 ps once global-route parasitics were read. Blockages are
  now only in the tag channels' mouths.
- The placement estimate read up to 90 ps better than global route, so
  ``repair_timing`` now runs with a setup margin of 60 ps.

``scan_en`` fans out to 4,835 scan flops. It is freed from case analysis only for
``repair_design``, which buffers it (its slew was 33 ns before), and held at 0 again
for ``repair_timing``, which otherwise reports 4,017 false setup paths in the
functional mode.

.. list-table:: Placed design at 14 ways (commit 9f4caa7)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, before scan
     - 25,046 and 23 macros
   * - Cells after placement
     - 25,866, plus 13,214 taps and end caps
   * - Core
     - 417.31 x 260.82 um, tag channels 18.91 um
   * - Utilization at the start
     - 52.96% (taps aside)
   * - WNS, TNS with placement parasitics
     - 0, 0 (worst slack +62.3 ps)
   * - WNS, TNS with global-route parasitics
     - 0, 0 (worst slack +7.1 ps)
   * - Global-route overflow
     - 0 on every layer
   * - Layer usage at global route
     - M2 13.2%, M3 16.4%, M4 10.9%, M5 4.0%, M6 5.0%, M7 0.2%
   * - Scan chains
     - 16 of 302 or 303 flops
   * - Gated flops
     - 4,791 of 4,835 (99.1%)

The worst path at global route is ``u_select.s3_entry[447]`` to ``s4_victim[35]``,
about 18 stages, at +7.1 ps. Next are ``u_predictor.u_sampler.rank_bit[23]`` to
``u_predictor.training_request_index[44]`` (+13.8 ps). Before repair,
``victim_ready`` (500 ps budget) into ``req_ready``, ``fill_ready`` and the victim
queue entries was the worst path at -46 ps, through about 10 levels.

``signoff run --early`` on this database passed lock, placement (taps), exceptions,
constrained and sdc, with 23,942 timed endpoints. Not yet run at this stage: the
clock tree, the fast corner and hold, routing.
