Run 003: the first clock tree and the paths it exposed
======================================================

The placed design of commit 4b48100 was taken through the clock tree, repair with
both corners loaded and global route. Setup, which was met with ideal clocks, failed
once the tree was built:

.. code-block:: text

   4_cts: slow setup wns -275.1 ps tns -358.0 ps, hold wns -31.3 ps tns -1345.9 ps
   4_repair: slow setup wns -131.6 ps tns -131.6 ps, hold wns 24.8 ps tns 0.0 ps
   5_groute: slow setup wns -184.8 ps tns -5598.2 ps, hold wns 30.5 ps tns 0.0 ps
   clock: insertion 425.9 ps, skew 104.3 ps over 4864 sinks

The worst path ran from the port ``fill_valid`` to the enable of the tag unit's
clock gate:

.. code-block:: text

   Startpoint: fill_valid (input port clocked by clk)
   Endpoint: u_gate_tag.u_cell (rising clock gating-check end-point clocked by clk)
                         359.6  359.6   clock network delay (propagated)
                         500.0  859.6 v input external delay
                         ...
                               1155.7   data arrival time
                          48.4 1048.4   clock network delay (propagated)
                               -184.8   slack (VIOLATED)

The unit gate's enable held ``req_accept | fill_accept``, because the S0 registers
were clocked by the tag unit's gated clock. A unit gate stands near the root, where
the clock arrives about 300 ps before it reaches the registers, so an input with a
500 ps budget cannot reach it in time. No repair of the netlist can fix that.

The next paths were deep logic in S3 and in the sampler, each carrying a hold buffer
of 110 to 153 ps at its start:

.. code-block:: text

   u_select.s3_poisoned[8] -> s4_victim[13]                             -61.0 ps
   u_select.s3_poisoned[8] -> stage gate of the bank command (ENA)      -78.3 ps
   u_predictor.u_sampler.rank_bit[21] -> u_sampler.s3_target[7]         -59.7 ps

The fixes went into the RTL (commit f70a121). The S0 registers load on the free
clock behind their own stage gate, so every unit-gate enable comes from registers.
S3 finds the victim per age in parallel and registers only the chosen way, and S4
builds the victim record. The sampler registers its one-hot target at E3 and muxes
the indices in S3. The behaviour at the ports did not change, and bench, coverage and
mutants passed again.

.. list-table:: Before and after the RTL change, same flow scripts
   :header-rows: 1

   * - Figure
     - 4b48100
     - f70a121
   * - Cells after synthesis
     - 25,046
     - 24,904
   * - Placed worst slack, ideal clocks
     - +62.3 ps
     - +54.3 ps
   * - Slow setup WNS after the tree and repair
     - -131.6 ps
     - +29.3 ps
   * - Hold WNS after repair, slow and fast
     - +24.8, +5.5 ps
     - +29.6, +14.6 ps
   * - Hold buffers
     - 5.07% of cell area
     - 5.48% of cell area
   * - Clock insertion, skew
     - 425.9 ps, 104.3 ps
     - 475.6 ps, 166.3 ps

The tree settings (``flow/clock.tcl``) were changed between the two runs, so the
clock figures do not compare the RTL alone. The tree misses its limits of 350 ps
insertion and 80 ps skew in both.
