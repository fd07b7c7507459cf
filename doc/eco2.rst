ECO 2: dead marking and corrected write-back, in metal only
===========================================================

Release 1.2 changes the 1.1 layout by a metal-only ECO (``eco2``). A READ_UNIQUE
hit no longer applies the dead verdict, and a dead hit way is written back when its
entry was corrected, as doc/interface.rst gives under "Dead marking and corrected
write-back (release 1.2)". The logic comes from the spare islands of 1.1, so no
cell is added, removed, moved or resized, the fill stays as it was, and only wires
and vias on M1 to M4 change.

Releases 1.0 and 1.1 stay as they were built. Their RTL, testbench, flow scripts,
ECO stage, constraints and sign-off configurations are unchanged, and ``make``
rebuilds their databases byte for byte. The ECO starts from the 1.1 database.

How the change is kept
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL change
     - ``eco/eco2/rtl.patch`` (``rtl/llc_tag.sv``, ``rtl/tag_writeback.sv``),
       applied after the patches of ``eco/eco1/``
   * - Testbench and reference model change
     - ``eco/eco2/testbench.patch``
   * - Patched sources
     - ``build/eco2/src/``, with ``build/eco2/design.json``, written by ``make
       eco2-sources``
   * - Netlist of the patched RTL (``files.synth`` of 1.2)
     - ``build/eco2/synth/results/asap7/llc_tag/eco2/1_2_yosys.v``, by ``make
       eco2-synth`` with the 1.0 synthesis settings
   * - Registers that the change reaches
     - ``eco/eco2/register_changes.py``, run by ``make eco2-register-changes``
   * - ECO stage
     - ``eco/eco2/eco2.tcl`` with ``route_held.tcl``, ``route_round.tcl``,
       ``check_route.tcl`` and ``finish.tcl`` beside it, run by ``make eco2``
   * - Changed masks
     - ``scripts/check_masks.py``, in ``make eco2-own-checks``
   * - Sign-off configuration
     - ``signoff/llc_tag_eco2.toml`` (name ``llc_tag_eco2``), which includes the
       locked limits unchanged and adds a ``[frozen]`` table and its own goals
   * - Hand-off views of 1.2
     - ``views/eco2/``, by ``make eco2-views-commit``

The patch
---------

The patch point is taken from the RTL. In the netlist, the registered dead verdict
(``s4_dead``) drives three loads: the response's dead bit, a hold buffer on the
scan path, and the root buffer (``place5348``) of the tree that repair built to the
14 ways' write enables and forwarded ages. The root's input moves to a new net that
carries the verdict ANDed with "the S4 opcode is READ", so every load but the
response and the scan path takes the new verdict. Synthesis merged the S4 opcode
with the response's opcode field, so the four opcode bits are taken from the
inverters behind ``rsp_word[10:7]``, whose registers load ``u_select.s3_op[54:51]``.

The dead-hit write enable (``s4_dead_write``) reaches each way through an inverter
and a buffer at one pin of that way's write-enable gate. Each such pin moves to the
NAND2 of the enable's and the way's ``s4_corrected`` inverted register outputs,
which is the enable ORed with the corrected flag. The buffer is left driving
nothing and stays in place, and its output net is removed.

.. list-table:: Patch gates
   :header-rows: 1

   * - Net
     - Function
     - Spare kind
     - Count
   * - ``eco2_opcode_low_zero``, ``eco2_opcode_high_zero``
     - opcode bits [1:0] and [3:2] both zero
     - NOR2
     - 2
   * - ``eco2_not_read``
     - not a READ
     - NAND2
     - 1
   * - ``eco2_dead_read``
     - dead verdict of a READ
     - NOR2 of the inverted verdict and ``eco2_not_read``
     - 1
   * - ``eco2_dead_read_n``
     - its inverse, the polarity that the tree's root takes
     - INV
     - 1
   * - ``eco2_dead_write_buffer_0``, ``eco2_dead_write_buffer_1``
     - the inverted dead-hit enable, buffered
     - BUF
     - 2
   * - ``eco2_dead_write_0`` to ``eco2_dead_write_13``
     - dead-hit enable or the way's corrected flag
     - NAND2
     - 14

Each gate takes the free spare of its kind nearest the pins that it connects, and
the ways are served nearest first. Two spares are left out, whose output pins
held wires wall in: every M2 track over the output of ``spare_34_nand2_1`` is
taken, one by a VIA23 end of ``_08436_`` 3 nm from the pin's via, and ``_08436_``
has wire on M5 and M6, so it may not move; at the output of ``spare_49_nand2_2``
the router left metal spacing against ``net5561``, which may not move either
(runs/011). The enable register (an SDFHx1) cannot drive the
14 NAND2s across their islands: a first layout read 48 fF on its output against
its 46 fF limit, and 0.6 ns of slew at SS. It therefore drives two spare buffers,
the pair with the least wire from the register to them and from each NAND2 to the
nearer one, and each NAND2 takes the nearer buffer. The stage lifts dont_touch from
the chosen spare and its island's tie net for the edit and puts it back. Every patch
gate uses all of its inputs, so no input stays on a tie net. The spares used and the islands
that still hold free spares are in doc/spare_islands.rst.

The comparison of the 1.1 and 1.2 netlists by ``register_changes.py`` lists 141
registers whose next state changes: in each way the write enable, the injection
flag, the two age bits of the write data (named ``far_entry`` by synthesis), the
four check bits that cover them and the two forwarded age bits of ``s3_entry``,
and ``inject_armed``. It is a check of reach only. The sign-off's ``equiv`` proves
the layout against the resynthesised RTL.

Routing with the other wires held
---------------------------------

Only the nets whose pins change are routed. These are the 21 new nets, the nets that
gain a pin (the verdict, the enable, the 14 corrected flags and the four opcode
bits), and the tie nets of the islands used. The net left without a load is
removed. Before the route, the stage makes every other signal net special for the
session, with the shapes of its wire near the changed nets copied as fixed special
wiring, and takes its wire off. The router then sees those shapes as obstacles and
cannot rip up or move them. After the route, the copies are removed and every held
net gets its own wire back, object for object.

The changed nets are routed on M2 to M4, with pin access on M1. Their wires in 1.1
lie on M4 and below, so nothing on V4 and above changes. Two details are needed for
the router to run this way:

- Held nets lose their global-routing guides, because the detailed router reads
  guides of special nets too and stops at one above M4 (DRT-0155).
- The access points that the 1.1 route stored are dropped. The router finds new
  ones only for pins of the nets that it routes, and stopped writing back the stored
  one of a pin on a held net (DRT-0300).
- The router's patches (RECT entries of a wire, which extend a wire end for minimum
  area) are not returned by the wire's path iterator, so they are copied from the
  wire's data. Without them, a first layout broke end-of-line spacing on M4
  against a patch of a held net.

Corner spacing
~~~~~~~~~~~~~~

The router checks parallel spacing and shorts against the held wiring, but not
the corner-to-corner rule of M2 and M3 (CORNERSPACING CONVEXCORNER SPACING 0.02 in
the technology LEF) nor any diagonal distance to it. A single route left 19 corner
misses between new and held wires (runs/010). The stage therefore routes in
rounds, each in an OpenROAD session of its own (``eco/eco2/route_round.tcl``), all
from the same patched database with the changed nets unrouted:

- After each round, the router's own checker (``check_drc``) runs over the routing
  region in another session, with every net regular again
  (``eco/eco2/check_route.tcl``), and the stage reads its markers that name a
  changed net. A line of the report in no known form stops the stage (case in
  ``tests/cases/route_markers*``).
- For each marker, the held net gets a keep-out at its corner in the next round: a
  strip 2 nm thick on the edge that faces the new shape, reaching from the corner
  along the stagger far enough (10 nm at the 18 nm track gap) that a new corner
  nearer than 20 nm would run beside it closer than the 18 nm parallel spacing,
  which the router does check. A square just outside the corner changed nothing.
- Where the router cannot finish a round, the held nets that its last
  violations name are routed with the changed nets from the next round on, if
  they may move: signal nets with every pin and every wire inside the region,
  on M4 and below. A clock net or a net with wire above M4 stays held, and the
  stage fails if the router names one.
- The stage fails if markers remain after six rounds. The router stops a round
  after 24 passes; the three rounds of trial 9 took 8, 8 and 9 (runs/011).

The keep-outs are removed with the held copies, so a held net that was not freed
keeps its wire object for object. A second
route in the session that made the first runs on the router's copy of the design
from the first, which keeps no keep-out, and a check in that session finds nothing
against the held nets; both were seen, so each round and each check has a session
of its own. A last session writes the database, DEF and SPEF and reports timing
(``eco/eco2/finish.tcl``).

Timing is closed with the spares as chosen, the two buffers included. No cell is
added, moved or resized (runs/010).

Masks
-----

``scripts/check_masks.py`` compares the 1.1 and 1.2 GDS layer by layer, as merged
shapes of the flattened top cell. The fix changes M1, V1, M2, V2, M3, V3 and M4,
and ``make eco2-own-checks`` fails if any other layer differs or one of these does
not. The check fails on the cases in ``tests/cases/`` that differ in one known
layer when another list is expected.
