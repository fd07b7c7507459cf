Run 005: stage gates cloned by region, and an ECO round that reroutes only what it touches
=========================================================================================

Three layouts of RTL f70a121 (v3, v4, v5) were built from the placement of run 004 (build/flow_v2,
3_place.odb), each from the clock tree on, to close the clock tree's insertion and
skew limits and the last hold and slew misses of run 004. The figures are from
the flow's own reports (``report_clock_arrivals`` in flow/clock.tcl: late arrival at
the slow corner, OCV derate included, extracted parasitics after routing) and, for
the last layout, from the sign-off run below.

Clock tree
----------

The latest flop of run 004's layout (414.5 ps) took its clock from a leaf buffer
whose seven registers spread over 278 um of the tag row's channel mouths:

.. code-block:: text

   clkbuf_leaf_45__20863_ BUFx12_ASAP7_75t_SL at 103.356 82.62
      gen_way[0].u_way.captured_data[5]$_DFF_P_ 46.818 83.97
      ...
      gen_way[10].u_way.captured_data[0]$_DFF_P_ 317.952 79.11
   182.65   53.40 1362.69 ^ gen_way[10].u_way.captured_data[0]$_DFF_P_/CLK

Its stage gate (``_40797_``) fed 546 registers from x = 44 to 390 um. The tree
builder's latency balancing then added delay buffers (four of 27 ps each on one
branch) to bring every other gate's subtree up to that branch. The same leaf gave
the 176.8 ps clock-pin edge that failed sign-off's ``clocks`` check.

Fixes, in order, each built to a routed and extracted layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flops (ps)
     - Macros (ps)
     - Insertion, skew (ps)
   * - run 004
     - none
     - 316.0 to 414.5
     - 278.4 to 356.8
     - 414.5, 136.2
   * - v3
     - stage gates cloned by region (at most 160 registers within 100 um)
     - 295.0 to 389.4
     - 278.0 to 321.5
     - 389.4, 111.4
   * - v4
     - regions divided first at any macro between their registers; a macro feed
       may start at its unit gate's output; feeds settle within 10 ps
     - 283.4 to 346.6
     - 265.4 to 337.3
     - 346.6, 81.1
   * - v5
     - no macro group more than 45 ps before the latest flop; slew repaired after
       the tree with ``scan_en`` freed
     - 274.8 to 345.9
     - 272.5 to 336.5
     - 345.9, 73.5

In v3 the latest registers (352 to 389 ps) were a sampler region whose registers
stood on both sides of sampler macro 0; its gate copy sat west of the macro and the
tree's leaf east of it:

.. code-block:: text

   _40785__region3 at 289.062 25.65
   clkbuf_3_0__f__20851__region3 at 325.728 31.32
      u_predictor.u_sampler.s4_upper$_DFF_P_ 285.822 18.9
   1     18.94  109.04   42.10 1226.30 ^ _40785__region3/GCLK (ICGx2_ASAP7_75t_SL)

The v5 figures are after the ECO round (build/flow_v5b, below); the round left the
tree as it was (346.0 ps and 73.5 ps before it).

In v4 the flops met the insertion limit, but a sampler macro group ended 81 ps
before the latest flop: routing took the macro feeds up to 32 ps below their
placement estimate and the flops only 7 ps. Two weight-table groups could not be
made early enough from any net below the unit gate (331 and 360 ps at the tree
stage against targets near 302 ps); the feed may now start at the gate's output.

The gate copies hang on the scan enable and gate enable nets far from those nets'
buffers. v4's filled layout had 596 ps of slew at one copy's SE pin (limit 320 ps),
since the flow held ``scan_en`` by case analysis after the tree. The tree stage's
repair now frees it, as placement does.

ECO round
---------

Run 004 left the ECO round off because detailed routing reworked the whole block.
Each attempt on the filled layout of run 004 (build/flow_v2) and its result:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - incremental global route in the round's own session, as in run 004
     - detailed routing stopped with a segmentation fault (its log was lost with
       the buffered output); a trial of the same incremental route with one wire
       removed printed ``GRT-0014 Routed nets: 0``, so the new nets most likely
       had no guides
   * - a full global route first, then the incremental one
     - ``Completing 20% with 267150 violations.``
   * - the same, with every untouched net's guides put back before routing
     - ``Completing 20% with 267150 violations.``
   * - no global route; touched nets get guides over their pins' box
     - ``Completing 20% with 267211 violations.``
   * - the same, with parasitics read from SPEF rather than extracted in the session
     - ``Completing 20% with 156 violations.``, 1,326 after the first pass

Only the last change helped, so the cause was extraction in the round's session,
which rewrites every net's wire. The fill stage now extracts after writing its
database, and the round reads that SPEF. On v4 the round then stopped in the third
pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_select.s3_entry\[424\]$_DFF_P_/SI does not have access point

so the wires of nets on cells within 1 um of a changed cell are rerouted as well,
within their own guides, and a second stop widens that to 5 um with clock nets.
Neither run below stopped with the first reach, so the second attempt has not been
exercised, and whether the stop can be caught in Tcl is not yet known.

On v5 (flow commit 9418d6a) the round then ran to the end. Its lines:

.. code-block:: text

   6_fill: slow setup wns 22.2 ps tns 0.0 ps, hold wns -29.8 ps tns -176.0 ps
   6_fill: fast setup wns 236.0 ps tns 0.0 ps, hold wns -28.5 ps tns -177.5 ps
   eco: 8 slew, capacitance and fanout violations
   [INFO RSZ-0038] Inserted 17 buffers in 14 nets.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   eco: 43 cells added, resized or moved, 81 nets rerouted
   eco: attempt 1, wires of 820 nets within 1.0 um of a changed cell cleared
   [INFO DRT-0199]   Number of violations = 2669.
   [INFO DRT-0199]   Number of violations = 159.
   [INFO DRT-0199]   Number of violations = 121.
   [INFO DRT-0199]   Number of violations = 0.
   final: slow setup wns 4.5 ps tns 0.0 ps, hold wns 12.7 ps tns 0.0 ps
   final: fast setup wns 235.9 ps tns 0.0 ps, hold wns 5.7 ps tns 0.0 ps

The round took 28 minutes on 8 threads, most of it the first pass of detailed
routing over the whole block.

Sign-off run
------------

``signoff run signoff/llc_tag.toml -j 10 -D flow=build/flow_v5 --record`` on v5
after its ECO round (58 minutes):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 2392 s
           fail slew/func/SS: 4 pins over; worst wire1240/A 0.3782 ns (at most 0.32), hold8957/Y 0.3729 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 2392 s
           fail setup/func/SS: -0.013585 ns (at least 0), fill_data[41] to s0_op[44]$_DFF_P_/D; 3 of 11811 endpoints miss, by 0.01886 ns in all
   FAIL  clocks       10 of 11 items passed, 3006 s
           fail pending/*: nothing fails under the pending row llc_tag:clocks: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row llc_tag:record: remove the row
   SIGNOFF FAIL llc_tag (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

Hold passed at every corner (+5.8 ps), and the clock pins' edges passed. The setup
and slew misses were one cell: hold repair had put delay cell ``hold8957``
(HB4xp67) beside input port ``fill_data[41]``, driving the wire to the port's
buffer ``wire1240``:

.. code-block:: text

   1   11.6312    0.0575    0.0315    0.8492 ^ fill_data[41] (in)
   1   15.6339    0.3729    0.2494    1.0985 ^ hold8957/Y (HB4xp67_ASAP7_75t_R)
   1    9.4263    0.0359    0.0817    1.1803 ^ wire1240/Y (BUFx6f_ASAP7_75t_L)

The round gives new nets no wire estimate, so the repair saw no wire behind the
cell. Each new hold cell is now moved to the centroid of its loads before
legalisation (flow commit c77fe78); 11 of them moved. The round was run again on
the same filled layout (build/flow_v5b):

.. code-block:: text

   eco: 11 hold cells moved to their loads
   eco: attempt 1, wires of 869 nets within 1.0 um of a changed cell cleared
   [INFO DRT-0199]   Number of violations = 0.
   final: slow setup wns 15.0 ps tns 0.0 ps, hold wns 12.7 ps tns 0.0 ps
   final: fast setup wns 236.0 ps tns 0.0 ps, hold wns 4.6 ps tns 0.0 ps

``signoff run signoff/llc_tag.toml -j 11 -D flow=build/flow_v5b --record`` on that
layout (about an hour), with the pending rows of the run before:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1999 s
           fail pending/*: nothing fails under the pending row llc_tag:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 2003 s
           fail setup/func/SS: -0.003019 ns (at least 0), req_valid to u_arbiter.victim_room[1]$_SDFF_PP0_/D; 2 of 11811 endpoints miss, by 0.005324 ns in all
   PASS  ir           2 of 2 items passed, 3048 s
   PASS  routing      6 of 6 items passed, 3679 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row llc_tag:record: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL llc_tag (not signed off): 25 passed; failed: clocks, electrical, record; open: slack

``clocks``, ``electrical`` and ``record`` failed only on their pending rows, under
which nothing failed any more: the clock pins' worst edge is 27.5 ps at TT (limit
60 ps) and port skew 36.0 ps (limit 50 ps). Those rows and the project's own rows
for clock insertion and skew are removed from signoff/pending, which now holds only
the setup miss. The figures of this run are in runs/signoff.csv
(``setup_slack_ns`` -0.003019, ``hold_slack_ns`` +0.004614, ``power_mw`` 144.18,
``cell_area_um2`` 4554).

Slew now passes (worst 294.0 ps at a gate copy's test enable), and hold passes at
every corner in both modes (+29.4 ps at SS, +21.1 ps at TT, +4.6 ps at FF). The
setup miss is again a delay cell of the round on an input port's stem:

.. code-block:: text

                              0.4500    0.7677 v input external delay
     1    0.8579    0.0155    0.0018    0.7695 v req_valid (in)
     1    0.5790    0.0316    0.1035    0.8730 v hold8944/Y (HB4xp67_ASAP7_75t_R)
     2    9.3210    0.0434    0.0586    0.9316 v input5807/Y (BUFx4_ASAP7_75t_R)

The cell sits at its load, the port's buffer, so moving it does not help: the delay
went on the port's stem, so every path from ``req_valid`` takes it, the path into
the victim-room count too, whose input budget of 450 ps leaves little. The flow's
own timer read the layout's worst setup slack as +15.0 ps, 18 ps better than
sign-off. The next round repairs hold with a setup margin of at least that much, so
that a delay cell that would eat the setup path's margin goes on the other branch or
is not added. That round has not been run yet.
