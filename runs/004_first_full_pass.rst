Run 004: first routed layout and the first whole sign-off run
=============================================================

Two routed layouts were made. The first (build/flow, RTL of commit 4b48100, flow
scripts as they then stood) went through a whole ``signoff run`` in both modes. The
second (build/flow_v2, RTL of commit f70a121 with the S0, S3 and sampler fixes of
run 003, flow of commit ddeafa4) is the layout of the README's figures.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - First layout
     - Second layout
   * - After repair with the tree (slow setup, slow and fast hold)
     - -131.6, +24.8, +5.5 ps
     - +29.3, +29.6, +14.6 ps
   * - Global route (slow setup WNS, TNS)
     - -184.8, -5,598 ps, overflow 0
     - -4.8, -6.7 ps, overflow 0
   * - Detailed route
     - 0 violations after iteration 6, 25 min
     - 0 violations, 45 min (machine shared)
   * - After fill, extracted (worst setup, worst hold)
     - not kept
     - +28.9 ps, -18.6 ps
   * - Clock insertion, skew over all sinks
     - 412 ps, 133 ps
     - see doc/clock.rst
   * - Hold buffers
     - 2,616, 5.95% of cell area
     - 2,618, 5.97% of cell area
   * - Filler and tap cells
     - 1.6 million
     - 1.6 million

The ECO stage ran once on the first layout and was stopped after 10 minutes. Its
incremental global route, in a fresh session, re-guided every net, and detailed
routing started on the whole block:

.. code-block:: text

   Completing 20% with 248089 violations.

The final database was then written from the filled one without repairs, and the
ECO's repair round is off by default (``ECO_REPAIR``) until it reroutes only the
nets that it touches. Both final databases therefore carry the violations that the
round was meant to fix.

Whole sign-off run on the first layout
--------------------------------------

``signoff run signoff/llc_tag.toml -j 8`` ran for 95 minutes. Its lines:

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": victim_data[54], victim_data[55]
           fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": fill_data[51], ...
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  rtl          4 of 6 items passed
           fail registers: 1650 of 4377 registers' next states differ from the RTL: s4_entry[126], ...
   PASS  placement, grid, crossings, lvs, macros, power, drc, parasitics, corners, ir
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 94 pins over; worst _22784_/C 0.3554 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.080924 ns (at least 0), fill_valid to u_gate_tag.u_cell/ENA; 177 of 11831 endpoints miss
           fail hold/func/FF: -0.001537 ns (at least 0), ... to u_predictor.u_sampler.s4_meta[216]$_DFF_P_/SI

Diagnosis and what followed:

- ``structure``: the two constant outputs are the victim record's reserved bits, and
  the 22 unread inputs are the flit's core field and reserved bits and the fill's
  reserved bits. The specification has the block ignore them, so they are listed
  under ``[[allow]]`` with that reason. The run on the second layout passes.
- ``rtl``: this layout was older than the RTL, whose S3 and sampler had been changed
  meanwhile (run 003). ``equiv`` passed, so layout and synthesis agree.
- ``slack``: the setup miss is the unit-gate enable path that run 003 removed from the
  RTL. The hold miss of 1.5 ps is the kind of miss the ECO round is for.
- ``electrical``: a BUFx8 driving about 80 loads exceeds the 320 ps slew limit once
  routed. The ECO round's ``repair_design`` with a 15 ps slew margin is the fix.
- ``drc`` ran on 233 of the die's 1,161 windows and passed. ``ir`` passed at 0.95%,
  but was fed over the block pins, before the feed points under the assumed M8
  straps were added to the configuration.

The run was stopped after 95 minutes, when the session that started it ended.
By then routing, clocks, sdc, constrained, exceptions, goals and record had not
reported, so this run leaves them unjudged.

Sign-off run on the second layout
---------------------------------

``signoff run signoff/llc_tag.toml -j 8 -D flow=build/flow_v2`` on the routed
layout of RTL f70a121. The lines that had reported when this record was written:

.. code-block:: text

   PASS  size, structure, design, equiv, bench, coverage, rtl, gatesim, placement,
         mutants, grid, lvs, crossings, macros, drc, parasitics, corners, routing,
         power, exceptions, constrained, sdc
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 176.79 ps (at most 60), gen_way[10].u_way.captured_data[0]$_DFF_P_/CLK; 1 of 4807 pins over
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 11 pins over; worst place4936/A 0.3375 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
           fail hold/func/FF: -0.00898 ns (at least 0), fill_data[40] to s0_op[5]$_DFF_P_/D; 7 of 11775 endpoints miss

Setup passes at every corner in both modes, so the RTL changes of run 003 closed the
setup misses of the first layout. ``rtl`` and ``structure`` pass now that the layout
matches the RTL and the reserved bits are listed. The hold misses are input ports
into the S0 registers, which since run 003 load on the free clock behind a stage
gate near the registers, so they see the clock later than the mean arrival that the
port budgets count from. Hold buffers at those inputs are the ECO round's job. One clock pin
of 4,807 has a slow edge at the typical corner, while port skew passes. The run
ended as follows:

.. code-block:: text

   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 507 points of power.sources; VSS at the 507 points of power.sources
   PASS  goals        3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for llc_tag: run once with --record, and commit it
   SIGNOFF FAIL llc_tag (not signed off): 25 passed; failed: slack, clocks, electrical, record

Its figures include ``ir_drop_pct`` 2.17 (15.2 mV), ``power_mw`` 143.6 (macros
137.6), ``setup_slack_ns`` +0.020, ``hold_slack_ns`` -0.009, ``clock_latency_ns``
0.328 and ``clock_skew_ns`` 0.093 (signoff's own definitions), and
``utilisation_pct`` 54.0 after routing.

The project's own checks on the same layout: SLVT share 11.50%, hold buffers 5.97%,
clock insertion 414.5 ps and skew 136.2 ps (both missed), gated flops 99.1%, idle
power 13.09% of full load, scan shift through all 16 chains and the four-state reset
check pass. The hand-off views were written into build/views from this layout.
