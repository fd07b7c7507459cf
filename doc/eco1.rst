ECO 1: counter clear and spare cells
====================================

Release 1.1 changes the 1.0 layout by an ECO (``eco1``). A CONFIG write to
SAMPLE_SKIPS or ERROR_COUNTS now clears the counter, as doc/interface.rst gives
under "Counter clear (release 1.1)". The same ECO adds islands of spare cells, so
that a later fix can be made in metal only.

Release 1.0 stays as it was built. Its RTL, testbench, flow scripts, constraints and
sign-off configuration are unchanged, and ``make`` rebuilds its database byte for
byte. The ECO starts from that database and changes only what the patch needs.

How the change is kept
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL change
     - ``eco/eco1/rtl.patch`` (``rtl/config_regs.sv``)
   * - Testbench and reference model change
     - ``eco/eco1/testbench.patch``
   * - Patched sources
     - ``build/eco1/src/``, with ``build/eco1/design.json``, written by ``make
       eco1-sources``
   * - Netlist of the patched RTL (``files.synth`` of 1.1)
     - ``build/eco1/synth/results/asap7/llc_tag/eco1/1_2_yosys.v``, by ``make
       eco1-synth`` with the 1.0 synthesis settings
   * - ECO stage
     - ``eco/eco1/eco1.tcl``, with ``eco/eco1/cones.py`` and
       ``eco/eco1/spares.tcl``, run by ``make eco1``
   * - Sign-off configuration
     - ``signoff/llc_tag_eco1.toml`` (name ``llc_tag_eco1``), which includes the
       locked limits unchanged and adds a ``[frozen]`` table and its own goals
   * - Hand-off views of 1.1
     - ``views/eco1/``, by ``make eco1-views-commit``

The ECO stage
-------------

The stage opens the 1.0 final database and removes the filler cells. It then works
in these steps:

1. ``cones.py`` reads the patched netlist and lists the fan-in cone of each changed
   register's D pin, back to register outputs. The changed registers are the 48
   bits of the three counters (``ECO1_REGISTERS`` in eco/eco.mk). A cone that ends
   on a port, a macro or a constant stops the stage, because no such boundary
   occurs in this patch.
2. The cone gates are copied into the database under new names (``eco1_g*``,
   nets ``eco1_n*``). Registers are matched by the name that synthesis gave them,
   without the cell suffix. Where repair buffered a boundary register's output,
   the buffered net nearest the counters is taken, to avoid a long wire from the
   reset register across the die.
3. Each counter's D pin moves to its new cone, and the gates of the old cones that
   are left driving nothing are removed.
4. The new gates are placed among their neighbours and legalised with every start
   cell locked, so that no 1.0 cell moves.
5. ``add_spare_islands`` puts the spare islands into the sites left free, and they
   are legalised the same way.
6. Repair runs with every start cell and every net between start cells held by
   dont_touch, so that only new cells and nets can change.
7. Every net on a new cell is rerouted, and so is every net on a cell within 1 um
   of a new cell, because its wires can cover a new pin and stop detailed routing
   (DRT-1231). The procedures for guides and neighbours are those of the 1.0 ECO
   round in flow/eco.tcl, read from that file.
8. Fill, supply connection, the database, DEF and SPEF follow, then the GDS as in
   1.0.

Spare cells
-----------

Each island holds one TIELO cell and ten spares in RVT, the design's main flavour:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``INVx1_ASAP7_75t_R``
     - 1
   * - ``INVx2_ASAP7_75t_R``
     - 1
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
   * - ``AO22x1_ASAP7_75t_R``
     - 1, in place of a MUX2, which the kit lacks
   * - ``BUFx2_ASAP7_75t_R``
     - 1
   * - ``TIELOx1_ASAP7_75t_R``
     - 1, driving every spare input of the island

Spare outputs are left open, and every spare cell and tie net is marked
dont_touch. The islands hold no flip-flop, because a spare flop would be a clock
sink on no scan chain, and the ``[frozen]`` table keeps the clock tree. A fix that
needs state is an all-layer ECO.

The core is cut into tiles of about 30 um, and one island is aimed at the middle
of each tile's logic cells. Any cell still more than 25 um from every island gets
an island of its own. ``scripts/check_spare_distance.tcl`` measures the distance
from every logic cell to the nearest island and fails above 30 um, or when the
spares' share of cell area lies outside 0.9 to 2.5%. doc/spare_islands.rst lists
every island with its position.
