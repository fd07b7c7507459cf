Integration notes
=================

``llc_tag`` is delivered as a hard block for the slice. You place one copy per
slice, with the slice's data arrays abutting its east edge, the mesh stop to the
south and miss handling to the west. This page lists what the block assumes of its
neighbours and of the chip, and what it hands over.

Hand-off views
--------------

``make views`` writes these into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``llc_tag.gds``
   * - Abstract
     - ``llc_tag.lef``
   * - Timing, slow and fast
     - ``llc_tag_ss.lib``, ``llc_tag_ff.lib``
   * - Netlist
     - ``llc_tag.v``
   * - Parasitics
     - ``llc_tag.spef``
   * - Constraints, by mode
     - ``llc_tag_func.sdc``, ``llc_tag_shift.sdc``

Each timing view is written in an OpenROAD session that has only its own corner
loaded, from constraints without a driving cell on the clock port, so that the
fast view does not take the slow corner's clock-to-output.

Clock and reset
---------------

The block has one clock pin, ``clk``, driven by the uncore clock at 1.0 GHz in
functional mode and at 100 MHz in scan shift. The clock note (doc/clock.rst) gives
the insertion delay from ``clk`` to each group of sinks. Port budgets count from the
mean arrival at the block's registers, so a chip-level timer that reads the Liberty
view sees the insertion delay in each arc.

``rst_n`` is synchronous and active low. The block registers it before use, so
the driver needs only to meet the input budget of 500 ps. After ``rst_n`` rises,
the block is busy with its clearing sweep for 4,096 cycles and offers no ready
until it ends.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input or output delay at the slow corner
   * - ``req_*``, ``rsp_*``
     - south
     - 450 ps
   * - ``fill_*``, ``victim_*``
     - west
     - 500 ps
   * - ``bank_cmd*``
     - east
     - 350 ps (output)
   * - ``clk``, ``rst_n``, ``scan_*``
     - south
     - 500 ps

Minimum delays are 0. The block expects each input to be driven by a cell as strong
as ``BUFx4_ASAP7_75t_R`` and each output to see at most 5 fF.

Duties of the neighbours
------------------------

- The mesh stop assigns transaction IDs so that no two transactions in flight at the
  slice share one.
- The mesh stop has no request for a line accepted while a READ or READ_UNIQUE of
  that line is outstanding as a miss, from its acceptance until its fill is
  accepted. An INVALIDATE or WRITEBACK of such a line is held back until then.
- Miss handling takes victim records whether or not it can send a fill. A
  ``victim_ready`` that waits for ``fill_ready`` can stop both channels, because a
  fill needs two free places in the victim queue.
- Miss handling echoes the bypass and insertion age of the miss response in the
  fill.
- The data arrays accept a command in every cycle. A READ_VICTIM always comes before
  the WRITE_FILL of the same way.

Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are straps on M7. The chip's grid on
M8 and M9 ties into them. Static IR drop is judged with feed points where an assumed
chip M8 strap, every 20 um, crosses each M7 strap of the block. The chip grid's own
drop above those points is the chip's budget and is not included in the block's
3%. The SRAM macros are counted at 4 mW for a tag macro, 2 mW for a weight table and
3 mW for a sampler macro.

Routing
-------

Signals use M2 to M7. M8 and M9 above the block are free for the chip grid, apart
from the vias that join it to the M7 straps.
