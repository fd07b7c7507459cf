Run 010: ECO 2, dead marking and corrected write-back in metal only
===================================================================

The ECO of release 1.2 (doc/eco2.rst) was run on a copy of the 1.1 final database
equal to the released one (SHA-256 9489d668…), each time with ``eco/eco2/eco2.tcl``
at 8 threads. The first two layouts showed a slew and a spacing fault, the third
is the 1.2 layout of this record, and a fourth tried a change that was dropped.
Each run took 8 to 15 minutes. The third layout still breaks corner spacing in 20
places, so release 1.2 is not signed off. The stage's routing was rebuilt after
this record (runs/011); the stage script named below as that of the third layout
is the one of commit a906831.

Patch point
-----------

The stage found the patch point from the RTL's terms, in the 1.1 layout:

.. code-block:: text

   eco2: dead verdict load hold7064/A is a scan path, kept
   eco2: dead verdict load _34874_/B is the response bit, kept
   eco2: dead verdict load place5348/A reaches 141 registers, moved
   eco2: opcode bit 0 from _34920_ (rsp_word\[7\])
   eco2: opcode bit 1 from _34917_ (rsp_word\[8\])
   eco2: opcode bit 2 from _34914_ (rsp_word\[9\])
   eco2: opcode bit 3 from _34911_ (rsp_word\[10\])
   eco2: write enable leaf _39576_/A is way 13
   eco2: write enable leaf _32932_/A1 is way 0
   ...
   eco2: net4737 drives nothing now, removed
   eco2: 21 spares used, 21 new nets, 49 nets to route

``make eco2-register-changes`` compared the 1.1 and 1.2 netlists register by
register: 141 changed, 4,666 unchanged and none undecided, in 3 minutes at 4
threads. The changed ones are those that review item M1 gives: per way the write
enable, the injection flag, the two age bits of the write data and the four check
bits that cover them, the two forwarded age bits of ``s3_entry``, and
``inject_armed``. The same script found exactly the 48 counter registers between
1.0 and 1.1.

Three layouts
-------------

The first layout used 19 spares, with the enable register's output driving the 14
NAND2s directly. A sign-off run of its logic, timing, layout and deck checks passed
``equiv``, ``rtl``, ``frozen``, ``structure``, ``lvs``, ``slack`` and 13 others, and
failed three:

.. code-block:: text

   FAIL  electrical   3 of 13 items passed
         fail slew/func/SS: 17 pins over; worst spare_47_nand2_2/A 0.597 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst s4_dead_write$_DFF_P_/QN 47.83 fF (at most 46.08)
   FAIL  drc          3 of 6 items passed
         fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  routing      5 of 9 items passed
         fail rules/Corner_Spacing/M3: 18 ...: _00356_ and _04690_ at 207.495 74.581 um ...
         fail rules/Lef58EolKeepOut/M4: 3 ...: _02058_ and _02082_ at 219.608 71.232 um ...

The slew was the SDFHx1 enable register driving about 48 fF of wire and pins
across eight islands. The stage now takes two spare buffers for it, the pair with
the least wire, and each NAND2 takes the nearer one (second layout, 21 spares).
The spacing faults were new wires beside held ones. The held shapes had been copied
with the wire's path iterator, which does not return the router's patches (RECT
entries, 51,841 in 21,301 nets of the 1.1 layout). A decoder over the failing
locations found such patches on held nets beside the markers, for example on
``net6055`` and on the clock leaves. The stage now copies the patches from the
wire's data too, which raised the held shapes in the region from 263,994 to
291,173 (third layout). That removed the end-of-line misses on M4, but not the
corner misses, which have another cause (below). A first try of that copy freed its wire decoder by hand
and crashed in ``malloc_consolidate``; one decoder is now reused.

Two other stops came before the first layout. With the held nets special, the
detailed router rejected their old guides above M4 (DRT-0155), so held nets lose
their guides. It then stopped writing back access points (DRT-0300) after routing
with no violation, and wrote no wire. Running ``pin_access`` first was refused while
nets had routes (DRT-0415). Pin access found with every wire off, and a route
without the router's own pin access, stood at 2,272 violations at 30% of the first
pass and was stopped. Dropping the access points that the 1.1 route had stored let
the router finish and write its wires. That fits the stored points of pins on held
nets being the ones that it could not write back, which was not traced further.

The third layout's stage:

.. code-block:: text

   eco2: eco2_dead_write_buffer_0 is spare_33_buf_1 at (196.10, 74.92)
   eco2: eco2_dead_write_buffer_1 is spare_34_buf_1 at (225.10, 74.66)
   eco2: routing region (168.8 12.1) to (276.0 124.5) um
   eco2: 31550 nets held, 291173 of their shapes in the region
   eco2: 20026 stored access points dropped
   [INFO GRT-0018] Total wirelength: 1481 um
   [INFO GRT-0014] Routed nets: 49
   [INFO DRT-0199]   Number of violations = 210.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   eco2: detailed route left 0 violations, 0 nets without a wire, 0 shapes above M4
   final: slow setup wns 40.1 ps tns 0.0 ps, hold wns 21.6 ps tns 0.0 ps
   final: fast setup wns 226.3 ps tns 0.0 ps, hold wns 8.1 ps tns 0.0 ps

The layout picture doc/layout_eco2.png shows the rerouted nets in magenta over the
1.1 layout, the used spares in yellow under them and the free spares in green.

Sign-off
--------

``signoff run signoff/llc_tag_eco2.toml -D eco=build/eco2_dev -D
start=build/eco1_dev2 -j 9 --record``, on the third layout, with the 1.2 views in
views/eco2 written from it, took 73 minutes:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  bench        15 of 15 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  frozen       17 of 17 items passed, 379 s
   PASS  gatesim      24 of 24 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 503 s
   PASS  lvs          7 of 7 items passed, 2306 s
   PASS  electrical   13 of 13 items passed, 3053 s
   PASS  slack        36 of 36 items passed, 3059 s
   FAIL  drc          3 of 5 items passed, 3985 s
         fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (197.71, 74.62) ...
         fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (188.96, 76.75) ...
   FAIL  routing      5 of 7 items passed, 4400 s
         fail rules/Corner_Spacing/M2: 5 ...: _08046_ and eco2_dead_write_10 at 225.281 74.421 um ...
         fail rules/Corner_Spacing/M3: 15 ...: _00329_ and eco2_dead_write_7 at 215.523 82.555 um ...
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL llc_tag_eco2 (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, levels, faults, record

The frozen items read ``0 changes`` for ports, pins, pin order, outline, clock
tree, placement, base layers and each of V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9.
The goals read cells added, removed, resized and moved 0, and ``nets_rerouted`` 50
(at most 60). No mutant of the draw fell in the new logic, and coverage missed only
the two arms of 1.1.

The spacing misses
------------------

Every miss pairs a wire of the patch with a wire of another net, at a corner 8 to 18
nm away, for example the M2 landing of a VIA23 of held net ``_08046_`` beside the
VIA12 and VIA23 of ``eco2_dead_write_10``. The router reported no violation,
because it checks no corner spacing against the held nets' special wiring. The
kit's deck, cut down to the two corner rules and run on the patch region
(``M2.S.6`` and ``M3.S.6`` on a 108 by 112 um clip), finds the same 5 and 14 in
2 minutes. A fourth layout, with each held via copied as the rectangles of its
layers, gave 8 and 21, so that change was dropped. A fifth run grew the held M2 and
M3 shapes by 15 nm for the router, so that a diagonal neighbour would keep 21 nm
from the real corner. Its detailed route did not converge (847, 406, 316 and 247
violations in the first four passes, still 162 after ten), because grown shapes
reach into pin access, and it was stopped. A sixth run held the shapes as netless
obstructions instead of special wiring; global routing then took the region's M2
to M4 as blocked and guided a changed net on M5, which the detailed router refused
(DRT-0155). Neither change is in the stage script, which is that of the third
layout. The rows stand in
signoff/pending, and the release run was not made.

Two runs of the stage by hand on the same database at 8 threads gave the same
final.odb and DEF byte for byte (SHA-256 7602b413… and b771689b…). After the
shape walk of ``route_held.tcl`` was made one procedure for its two uses, a run
gave the same DEF byte for byte, so the same GDS, and a final.odb that differs in
its bytes (SHA-256 7a294d40…); what differs inside the database was not traced.

``make eco2-own-checks`` on the third layout passed every check: the eight of 1.0,
the spare distance (21 of 570 spares used, 57 islands with a free spare, worst
19.98 um), the changed masks and the register changes.

Masks
-----

``make check-masks`` on the 1.1 GDS and the third layout's GDS, in ``make eco2-own-checks`` (36.7 s, 1.38 GB peak):

.. code-block:: text

   masks: layer 45/0 V4: same
   masks: layer 50/0 M5: same
   ...
   masks: changed M1 M2 V1 V2 M3 V3 M4
   masks: PASS

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 009)
     - 1.2 (this run)
   * - Setup, ``func``, SS / TT / FF
     - +41.0 / +171.1 / +226.8 ps
     - +40.1 / +171.2 / +226.6 ps
   * - Setup, ``shift``, SS / TT / FF
     - +6,991.0 / +7,133.4 / +7,204.4 ps
     - +6,990.1 / +7,133.5 / +7,204.2 ps
   * - Hold, ``func``, SS / TT / FF
     - +21.7 / +14.9 / +8.1 ps
     - +21.7 / +14.9 / +8.1 ps
   * - Hold, ``shift``, SS / TT / FF
     - +21.7 / +14.9 / +8.1 ps
     - +21.7 / +14.9 / +8.1 ps
   * - Worst slew, FF (limit 320 ps)
     - wire6034/A 0.2853 ns
     - wire6034/A 0.2853 ns
   * - Clock latency, skew and port skew (sign-off ``clocks``)
     - 293.5, 60.6 and 36.0 ps
     - 293.5, 60.6 and 36.1 ps
   * - Clock insertion and skew (``check-clock-tree``)
     - 337.6 ps, 64.0 ps
     - 337.6 ps, 64.1 ps
   * - Static IR drop
     - 2.17% (15.2 mV)
     - 2.17% (15.2 mV)
   * - Power, workload
     - 144.15 mW
     - 144.15 mW
   * - Cells after synthesis (``synth_cells``)
     - 25,042
     - 24,983
   * - Cells placed, cell area
     - 30,748, 4,623.5 um2
     - 30,748, 4,623.5 um2
   * - Wire length, vias
     - 495,637 um, 332,817
     - 496,701 um, 333,814
   * - Utilization (sign-off ``placement``)
     - 54.12%
     - 54.12%
   * - SLVT share, hold-buffer share, idle power share
     - 12.06%, 5.44%, 12.64%
     - 12.06%, 5.44%, 12.64%
   * - Spare islands holding a free spare, worst distance
     - 57, 20.0 um
     - 57, 20.0 um; 21 of 570 spares used
   * - Cells added, removed, resized, moved
     - 1,172, 367, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 2,849
     - 50
   * - RTL simulation of the twelve runs
     - 13.9 s
     - 11.6 s
   * - Coverage, lines and branches
     - 100.0%, 99.1%
     - 100.0%, 99.1%
   * - Mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%


The make fault
--------------

``model/model.mk``, included by the Makefile, holds ``.SECONDARY:`` with no
prerequisites, which makes every target an intermediate file. When GNU make 4.4.1
meets a missing intermediate file it does not build it but looks through it to its
prerequisites. From an empty ``build/eco1``, ``make eco1`` looked through
``final.gds``, ``final.odb``, ``cones.tcl``, the netlist and ``design.json`` down to
the content stamps of the RTL, ``config.mk``, ``synth.tcl`` and ``func.sdc``, which
1.0's synthesis shares. Reached that way, the stamps were then taken as
intermediate for 1.0's synthesis too, and make looked through each stamp to its
``FORCE``, which never exists, and remade the synthesis although every stamp was
older. The rel3 log of run 009 shows it: 25 lines of ``Prerequisite ... is older
than target .../1_synth.odb`` and then ``Must remake target``. A 25-line makefile
with ``.SECONDARY:`` and a stamp shared with a missing ECO file redoes its
synthesis, and without the line it does not.

The models now run in a make of their own (``make model``), and ``build/eco1/start.txt``
is gone: 1.1 depends on 1.0's ``final.odb`` again. A race of two makes on one stamp
was found on the way (the recipe wrote one ``.new`` file for every shell), which is
not the cause but moved a stamp's date in 20 of 20 stress rounds. Each shell now
writes a file of its own.

With stand-in tools that write each stage's outputs after a pause, ``make
signoff`` from an empty folder ran each of 39 steps exactly once, in the order
1.0, 1.1, 1.2, then the views and the three sign-offs side by side, with at most 15
threads at once. A second ``make signoff`` redid only the sign-offs and own checks,
touching the dates of every source redid nothing, and a content change of
``eco/eco2/eco2.tcl`` redid only the 1.2 stage and what follows it. No real run
from an empty folder was made in this session.

Not checked
-----------

- The layout was built by running the stage script by hand on a copy of the 1.1
  database equal to the released one, not by ``make eco2``. A build from an empty
  folder has not yet been made.
- The views were written at 3 and 5 threads, against 8 for 1.0 and 1.1. The
  ``rebuilt`` check compares them with the committed ones, both from this layout.
- No mutant of the sign-off draw falls in the new logic. Each of the two changes
  was taken out of the RTL by hand, and the bench failed both times
  (doc/verification.rst).
