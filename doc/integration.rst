Integration notes
=================

``llc_tag`` holds the tag pipeline and perceptron reuse predictor of one
last-level cache slice, and it is delivered to the slice as a hard block. You
place one copy in every slice, with the mesh stop to the south, miss handling to
the west and the slice's data arrays abutting the east edge. The die is 421.2 x
264.87 um (111,563 um2). Its outline and pin edges are fixed, and the north edge
has no pins.

The block has one clock, ``clk``, at 1.0 GHz and contains no asynchronous logic.
Every output is driven by a register, so no combinational path crosses the block
from an input to an output. The behaviour at the ports is specified in
doc/interface.rst, and these notes give what the block assumes of its neighbours
and of the chip.

Pins and port budgets
---------------------

The pins stand in bus order, 24 nm wide and 0.3 um deep, on a pitch of 0.384 um
(every eighth track). Their positions are fixed at those of the floorplan of RTL
freeze (runs/005_clock_regions_and_eco.rst) and are listed in flow/pins.tsv, from
which the floorplan stage places them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - South, centre
     - ``req_*``, ``rsp_*``
     - 148
     - M5
     - x = 182.2 to 238.7 um
   * - South, east of the mesh stop's pins
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - M5
     - x = 241.0 to 254.1 um
   * - West
     - ``fill_*``, ``victim_*``
     - 124
     - M4
     - y = 25.3 to 72.5 um
   * - East
     - ``bank_cmd_valid``, ``bank_cmd``
     - 25
     - M4
     - y = 67.7 to 77.0 um

Each neighbour is given part of the 1,000 ps cycle, as a maximum delay outside
the block at the slow corner (SS, 0.63 V, 100 C). The budgets count from the mean
clock arrival at the block's registers, which the section on the clock explains.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Input delay
     - Output delay
   * - Mesh stop
     - ``req_valid``, ``req_flit``, ``rsp_ready``
     - ``req_ready``, ``rsp_valid``, ``rsp_data``
     - 450 ps
     - 450 ps
   * - Miss handling
     - ``fill_valid``, ``fill_data``, ``victim_ready``
     - ``fill_ready``, ``victim_valid``, ``victim_data``
     - 500 ps
     - 500 ps
   * - Data-bank command
     - none
     - ``bank_cmd_valid``, ``bank_cmd``
     - none
     - 350 ps
   * - Clock, reset and test
     - ``rst_n``, ``scan_en``, ``scan_in``
     - ``scan_out``
     - 500 ps
     - 500 ps

Every minimum delay is 0. The block was timed with each input, ``clk`` included,
driven by ``BUFx4_ASAP7_75t_R`` and with 5 fF on each output, so your drivers and
loads must be no weaker and no heavier. In the scan shift mode every port has
2,500 ps, a quarter of the 10 ns shift period, on input and on output.

Signals inside the block use M2 to M7. The LEF abstract marks M1 to M7 as blocked
over the whole block, and M8 and M9 are left to the chip grid.

Clock
-----

``clk`` enters at x = 241.0 um on the south edge. It runs at 1.0 GHz in the
functional mode and at 100 MHz in the scan shift mode. Inside the block it drives
four unit clock gates, the stage gates below them and a tree of SLVT buffers, as
doc/clock.rst describes.

On the layout of run 014 (release 1.3, flow commit 4dc6772), the clock reaches
the block's sinks between 271.7 and 346.6 ps after the ``clk`` pin, in the
functional mode at the slow corner with extracted parasitics. That is 346.6 ps of
insertion delay against the limit of 350 ps, and 74.9 ps of skew over flops and
macro clock pins against 80 ps. doc/clock.rst gives the figures for each group of
sinks. The worst clock-pin edge is 26.6 ps at the typical corner (limit 60 ps).

The port budgets count from the mean arrival at the block's registers. The
sign-off run of run 014 measured that mean as follows, with the 1,024 registers
at the ports within 20.1 ps of it at SS (limit 50 ps).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean clock arrival at the registers
   * - SS
     - 294.4 ps
   * - TT
     - 228.0 ps
   * - FF
     - 192.0 ps

You must balance the chip's clock tree so that the registers of the mesh stop,
miss handling and the data arrays are clocked at the same time as the block's
registers. The edge must therefore reach the ``clk`` pin earlier than those
registers by the block's mean arrival, at every corner. Any difference is taken
from the budgets of 450, 500 and 350 ps on one side of the boundary and from the
hold margin on the other, because every minimum delay is 0. The Liberty views
carry the clock tree's minimum and maximum path on ``clk``, and every arc in them
includes the insertion delay, so a chip-level timer that reads them times the
ports against the arrival at the pin.

Mesh stop
---------

Requests and responses are valid/ready channels on the south edge. The block
relies on two rules of the mesh stop and checks neither of them:

- No two transactions in flight at the slice share a transaction ID. A request
  counts from its acceptance until its response is taken and, for a miss, until
  its fill is accepted.
- No request for a line is sent while a READ or READ_UNIQUE of that line is
  outstanding as a miss, from its acceptance until its fill is accepted. The mesh
  stop learns of a miss only from the response, so it must hold a second request
  for a line until the first is answered, unless it knows that the first will hit.

Responses leave in acceptance order, and ``rsp_ready`` may be held low. A response
also waits while miss handling has not yet taken a victim record of the same line,
so a stalled victim channel stalls responses as well. Thresholds, enables and the
sampled sets are written by CONFIG flits on the request channel, and the block
accepts nothing in the four cycles after a CONFIG.

Miss handling
-------------

Fills arrive and victim records leave on the west edge. A fill must carry the
transaction ID of its miss and echo the bypass bit and insertion age that the miss
response gave. Miss handling must take victim records whether or not it can send a
fill. A fill needs two free places in the eight-entry victim queue before it is
accepted, so a ``victim_ready`` that waits for ``fill_ready`` can stop both
channels. The rate at which requests and fills are accepted, and the conditions
under which no ready is held low for room, are given in doc/interface.rst, "Timing
of each operation".

The line that a fill evicts leaves as a victim record of cause 0 with its state,
whether it is clean or dirty. A record of cause 1 is a dirty line that an
INVALIDATE removed. A record of cause 2 is an error report, which carries the set
and the poisoned ways in place of a line address.

Data arrays
-----------

The data-bank command leaves on the east edge, where the data arrays abut. The
arrays must accept a command at every edge at which ``bank_cmd_valid`` is high,
consecutive edges included, because the command has no backpressure. A READ,
WRITE_BACK or READ_VICTIM is sampled five cycles after the operation was accepted,
and a WRITE_FILL six cycles after. When a fill evicts a dirty line, the arrays
therefore see the READ_VICTIM one edge before the WRITE_FILL of the same way. They
must carry out the commands in the order in which they sample them, so that the
victim's data is read before the fill overwrites it.

Power grid
----------

The supply pins ``VDD`` and ``VSS`` are straps on M7. Each net has 39 vertical
straps, 0.544 um wide and running the height of the core (y = 2.15 to 262.72 um),
with a VDD and a VSS strap side by side every 10.8 um. Below M7 the block has its
own grid of M1 rails, M2 followpins and straps on M5 and M6. Each SRAM macro is
joined to it by M5 straps over the macro's M4 supply rails. The chip grid on M8 and
M9 ties into the M7 straps through its own vias.

Static IR drop was judged with ideal supplies at the points where an assumed chip
M8 strap crosses an M7 strap of the block. The M8 straps are taken every 20 um from
y = 10 um, which gives 13 feed points on each strap and 507 for each net
(signoff/llc_tag.sources.toml, written by ``make ir-sources``). The SRAM macros are
counted at 4 mW for a tag macro, 2 mW for a weight table and 3 mW for a sampler
macro. On the layout of run 014 the sign-off run measured these drops:

.. list-table::
   :header-rows: 1

   * - Net
     - Drop
     - Limit
     - Worst point
   * - VDD
     - 1.42% (9.9 mV)
     - 3% (21 mV at 0.7 V)
     - weight table 1, near x = 119 um, y = 19 um
   * - VSS
     - 2.17% (15.2 mV)
     - 3% (21 mV at 0.7 V)
     - weight table 2, near x = 127 um, y = 19 um

These figures stop at the feed points. The drops of the chip grid and the block
add, so the chip grid's own drop down to the M7 straps must fit within what the
chip's limit leaves above the block's 3%. If your M8 straps have another pitch or
offset, set them in flow/ir_sources.tcl, run ``make ir-sources`` and run the
sign-off check ``ir`` again.

Reset and the clearing sweep
----------------------------

``rst_n`` is synchronous and active low. The block samples it at every rising edge
of ``clk`` and has no reset synchronizer of its own, so you must drive it
synchronously to ``clk``, within the input budget of 500 ps, when it is asserted
and when it is released. The clock must keep running while ``rst_n`` is low,
because the reset acts only at clock edges.

At the first edge at which ``rst_n`` is sampled high again, the block starts its
clearing sweep. It writes every tag entry, weight and sampler entry in 4,096 cycles
and offers no ready during that time. ``req_ready`` is first offered at most 4,100
cycles after that edge. The neighbours need no signal for this, since they only
wait for the ready.

A reset in mid-traffic discards every operation in flight and every queued
response, victim record and command (doc/interface.rst, section "Reset and the
clearing sweep"). Reset the mesh stop's and miss handling's state for this slice
at the same time, so that neither waits for an item that will not come.

Scan
----

Every flip-flop is a scan flop on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, stitched in placement order. On the layout of run 014 the 5,308
flip-flops form chains of 331 or 332. The kit's scan flop has only an inverted
output, so a chain inverts once for every flop. The chains of 331 flops (0, 4, 8
and 12) therefore invert the shifted data, and the chains of 332 do not.
Placement writes each chain's flops in shift order, with its count of inversions,
to ``scan_chains.txt`` beside the placed database (``build/flow/``), and
``make views`` copies it to ``llc_tag_scan_chains.txt`` among the views.

``scan_en`` high selects shift, which is timed at 100 MHz. While it is high no SRAM
macro is enabled, so shifting never writes a tag, weight or sampler macro.
``scan_en`` is low in the functional mode, and a capture cycle has the functional
paths, which the functional mode times at 1.0 GHz. Both of the block's modes hold
``scan_en`` constant, so the block's own timing never checks a change of it. The
Liberty views keep its setup and hold checks, and you time ``scan_en`` against them
at the chip level.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the finished layout in
the flow's build folder (``final.odb``, ``final.spef`` and ``final.gds``). It only
reads that layout and never rebuilds it, so run ``make final`` or ``make signoff``
first. ``make views-commit`` then copies the LEF and the three Liberty views into
``views/``, which is committed from the released layout only.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``llc_tag.gds``
     - a copy of the flow's GDS, streamed by KLayout
   * - Abstract
     - ``llc_tag.lef``
     - pins, supply straps on M7, one obstruction over the whole block on each
       layer from M1 to M7
   * - Timing, slow corner
     - ``llc_tag_ss.lib``
     - SS, 0.63 V, 100 C
   * - Timing, typical corner
     - ``llc_tag_tt.lib``
     - TT, 0.7 V, 25 C
   * - Timing, fast corner
     - ``llc_tag_ff.lib``
     - FF, 0.77 V, 0 C
   * - Netlist
     - ``llc_tag.v``
     - the final netlist without taps, fillers and decaps
   * - Parasitics
     - ``llc_tag.spef``
     - extracted from the final database
   * - Constraints
     - ``llc_tag_func.sdc``, ``llc_tag_shift.sdc``
     - each mode's constraints as read on the final database
   * - Scan chains
     - ``llc_tag_scan_chains.txt``
     - each chain's flops in shift order, with its count of inversions

The kit's SRAM macros have no layout, so their cells are empty in the GDS. Each
timing view is written in an OpenROAD session that has only its own corner loaded,
so that no view takes another corner's delays. The views are modelled from the
functional constraints with these changes:

* No input has a driving cell, because the model would count the driver into its
  arcs and your own driver would then be counted twice.
* The case analysis on ``scan_en`` is dropped, so that one Liberty view keeps the
  checks of ``scan_en`` and serves both modes. Your own constraints hold
  ``scan_en`` where a mode needs it.
* The clock is propagated, so that every arc includes the insertion delay.
* The setup and hold values at the inputs are replaced by the block's own, with
  its 5% derates, because the timing model leaves derates out.

The SRAM macros have only a typical timing view, which every corner takes.

The views in views/ were written by ``make views`` from the layout of run 014. In
the Liberty views the clock reaches the block's registers between 242.8 and
318.9 ps at SS and between 158.3 and 214.5 ps at FF, and that insertion is part of
every arc: 163 outputs have a clock-to-output arc and 144 inputs a setup and hold
check. The 24 ports without an arc are the reserved and ignored bits of
``req_flit`` and ``fill_data`` and the two constant bits of ``victim_data``.

The project's integration check (``make check-integration``) reads the LEF and the
SS and FF views into a fresh session, instantiates the block in a wrapper, clocks
the neighbours at the block's mean arrival and times every port with its budget.
On the views of run 014 it reported these worst slacks in the functional mode, in
ps:

.. list-table::
   :header-rows: 1

   * - Interface, corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - mesh stop, SS
     - 45.5
     - 73.2
     - 273.5
     - 96.0
   * - miss handling, SS
     - 80.8
     - 23.5
     - 30.0
     - 182.5
   * - data-bank command, SS
     - none
     - none
     - 274.4
     - 184.6
   * - clock, reset and test, SS
     - 160.9
     - 28.0
     - 153.5
     - 69.7
   * - mesh stop, FF
     - 215.5
     - 27.9
     - 385.6
     - 36.9
   * - miss handling, FF
     - 205.6
     - 11.3
     - 214.4
     - 91.8
   * - data-bank command, FF
     - none
     - none
     - 410.4
     - 94.6
   * - clock, reset and test, FF
     - 304.9
     - 19.0
     - 288.7
     - 22.0

These figures count on your clock being propagated: with an ideal clock the timer
takes the block's clock-tree delay off every arc. On the layout of run 005 the
views read input setup about 19 ps better than the block's own sign-off at SS,
because the wrapper clocks the
neighbours at the mean of the views' clock arcs, while the block's constraints time
ports against one register near the mean.
