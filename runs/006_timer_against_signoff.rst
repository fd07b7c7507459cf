Run 006: the flow's timer against sign-off, and the ECO round's setup margin
============================================================================

The layout of run 005 (v5b, RTL f70a121, flow c77fe78) failed sign-off by 3.0 ps
of setup at SS in ``func``, where the flow's own timer had read +15.0 ps. This
run compares the two timers on that one database, fixes the flow's setting that
differed, and repeats the ECO round on the same filled database with the fixed
flow (trial layout v6eco, built from v5b's 6_fill.odb and 6_fill.spef).

Timers on one database
----------------------

The 20 worst setup endpoints at SS and the 20 worst hold endpoints at FF were
listed by the flow's own session (flow/open_corners.tcl, both corners loaded, the
routed SPEF) and taken from sign-off's ``timing/func/SS`` and ``timing/func/FF``
reports of run 005. "Flow, before" is the flow of c77fe78, "after" is the flow of
b59618f. Slack in ps.

======================================= ============== ============= ==========
Endpoint                                Flow, before   Flow, after   Sign-off
======================================= ============== ============= ==========
u_arbiter.victim_room[1]$_SDFF_PP0_/D   15.0           -2.8          -3.0
req_ready$_DFF_P_/D                     15.7           -2.1          -2.3
fill_ready$_DFF_P_/D                    19.4           1.6           1.4
u_arbiter.victim_room[2]$_SDFF_PP1_/D   above 28.0     13.7          13.5
sampler bank 2 macro/wd_in[50]          22.2           22.2          22.3
sampler bank 2 macro/wd_in[9]           22.6           22.6          22.5
sampler bank 2 macro/wd_in[8]           25.2           25.2          25.2
sampler bank 2 macro/wd_in[46]          25.2           25.2          25.2
sampler bank 2 macro/wd_in[48]          25.3           25.3          25.3
sampler bank 2 macro/wd_in[69]          25.4           25.4          25.4
sampler bank 2 macro/wd_in[24]          25.5           25.5          25.5
sampler bank 2 macro/wd_in[43]          25.6           25.6          25.6
sampler bank 2 macro/wd_in[36]          26.0           26.0          26.0
sampler bank 2 macro/wd_in[41]          26.2           26.2          26.2
sampler bank 2 macro/wd_in[31]          26.8           26.8          26.8
sampler bank 2 macro/wd_in[18]          27.0           27.0          27.0
sampler bank 2 macro/wd_in[23]          27.4           27.4          27.4
sampler bank 2 macro/wd_in[19]          27.7           27.7          27.7
sampler bank 2 macro/wd_in[37]          27.8           27.8          27.8
sampler bank 2 macro/wd_in[20]          27.9           27.9          27.9
======================================= ============== ============= ==========

============================================================= ========== ==========
Endpoint                                                      Flow       Sign-off
============================================================= ========== ==========
weight table[1] macro/waddr_in[2]                             4.6        4.6
weight table[1] macro/raddr_in[1]                             5.9        5.9
gen_way[4].u_way.u_sram.u_macro/wd_in[27]                     8.3        8.3
u_predictor.u_sampler.active[2]$_SDFF_PP0_/SI                 9.3        9.3
gen_way[10].u_way.captured_data[30]$_DFF_P_/SI                10.0       10.0
u_arbiter.write_slot$_SDFF_PP0_/SI                            10.3       10.3
s0_addr[43]$_DFF_P_/SI                                        10.5       10.5
weight table[4] macro/raddr_in[1]                             10.5       10.5
u_predictor.u_sampler.gen_bank[0].u_sram.u_macro/wd_in[222]   10.6       10.6
weight table[4] macro/waddr_in[1]                             10.7       10.7
u_select.s3_valid$_SDFF_PP0_/SI                               10.9       10.9
s4_corrected[10]$_DFF_P_/SI                                   11.0       11.0
weight table[2] macro/raddr_in[1]                             11.3       11.3
gen_way[10].u_way.captured_data[24]$_DFF_P_/SI                11.4       11.4
weight table[4] macro/raddr_in[3]                             11.4       11.5
s0_op[51]$_DFF_P_/SI                                          11.6       11.6
gen_way[10].u_way.captured_data[11]$_DFF_P_/SI                11.8       11.8
weight table[4] macro/raddr_in[6]                             11.8       11.8
weight table[0] macro/wmask_in[36]                            12.3       12.3
u_select.s3_entry[177]$_DFF_P_/SI                             12.4       12.4
============================================================= ========== ==========

Loading sign-off's own SS and FF SPEF files into the flow's session changed no
slack, so parasitics, their corner and the via resistance agree (the flow sources
the platform's setRC.tcl, which sets the cut resistances that sign-off sets
before its extraction). The macro derate, the propagated clock and the slews
come from the same SDC in both.

The difference was the reference of the port budgets. func.sdc times every port
from the register at the mean clock arrival (``at_mean_arrival``). The flow
read the SDC before any parasitics, so it picked that register from arrivals
without wires:

.. code-block:: text

   flow, before   u_predictor.u_sampler.s4_indices[106]$_DFF_P_/CLK   299.6 ps
   flow, after    far_entry[189]$_DFF_P_/CLK                           317.5 ps
   sign-off       u_select.s3_entry[315]$_DFF_P_/CLK                   317.7 ps

Every input arrived 18 ps early and every output was required 18 ps early in the
flow. Internal paths were unaffected, which is why only the port paths moved. The
fix reads the SDC between two loads of the parasitics (the second because a load
that the SDC sets is timed wrongly until they are read again). The gap that
remains is at most 0.2 ps, on the port paths, from the two picks above.

Endpoint that asked for the hold delay
--------------------------------------

With the early reference, input data also arrived 13 to 18 ps early for hold. The
ECO round of c77fe78 found ``u_arbiter.turn_fill``, three gates from
``req_valid``, below its 5 ps hold margin and put hold8944 (HB4xp67, 33.6 ps at
FF, 103.5 ps at SS) on the port's stem ahead of input5807, which all of
``req_valid``'s paths share. Against the corrected reference the same endpoint
has 49.5 ps of hold slack at FF with the cell, so about 16 ps without it: it
never needed the delay. Hold repair also had no setup margin, and read the
stem's setup 18 ps better than it was.

Margins
-------

With the timers in agreement, the margins cover only what changes after each
stage. Setup is repaired to 40 ps after the clock tree (placement estimates
against global routing), 10 ps after global routing (extraction after detailed
routing), and 10 ps in the ECO round, whose hold repair may no longer take setup
below that (flow/clock.tcl, eco_setup_margin). The 10 ps in the round covers the
nets that it reroutes. Hold margins stay at 15 ps before routing and 5 ps in the
round.

Trial ECO round
---------------

The round on v5b's filled database with the fixed flow:

.. code-block:: text

   6_fill: slow setup wns 22.2 ps tns 0.0 ps, hold wns -13.7 ps tns -66.4 ps
   6_fill: fast setup wns 222.0 ps tns 0.0 ps, hold wns -15.3 ps tns -82.2 ps
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: 26 cells added, resized or moved, 47 nets rerouted
   final: slow setup wns 22.4 ps tns 0.0 ps, hold wns 22.6 ps tns 0.0 ps
   final: fast setup wns 222.2 ps tns 0.0 ps, hold wns 4.7 ps tns 0.0 ps

The hold misses at 6_fill were ``fill_data`` into the input-stage registers
(``s0_op``), now repaired on their own branches. Sign-off's timing group on
v6eco (``signoff run signoff/llc_tag.toml -j 4 -D flow=build/flow_v6eco --only
timing``) read the same figures:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +22.4
     - +23.4
   * - func, TT
     - +170.2
     - +17.8
   * - func, FF
     - +222.8
     - +4.7
   * - shift, SS
     - +6,999.9
     - +23.4
   * - shift, TT
     - +7,126.8
     - +17.8
   * - shift, FF
     - +7,196.5
     - +4.7

Not checked
-----------

The timing group passed every item but one: the pending row for the setup miss of
run 005, which nothing failed under any more and which was removed. v6eco was not
streamed to GDS and had no whole sign-off run; it serves to judge the flow change.
The closure layout (run 007) is built from an empty folder with these fixes and
the others of this round.
