Releases
========

Release 1.3
-----------

Release 1.3 is commit 169cee4. It is a new layout of the 1.2 RTL, built from
synthesis, with eight places in the response and victim queues instead of four.
The rate at which requests and fills are accepted, and its conditions, are given
in doc/interface.rst, "Timing of each operation". Releases 1.0, 1.1 and 1.2 have
four places, with which a stream of fills is accepted at one every 3.99 cycles and
READ misses answered by their fills at one every 2.99, so they miss the sustained
lookup interval. The logic of the 1.1 and 1.2 ECOs is in ``rtl/``, and
detailed placement adds 59 spare islands (doc/spare_islands.rst).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL commit
     - c3a5f34
   * - Flow commit of the layout
     - 4dc6772
   * - Layout (GDS), 166,389,380 bytes, SHA-256
     - 2b34866512d898b8a43d947d84052153763b583d2a934466f4d913d14db7cbe8
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks passed (``make signoff SIGNOFF_FLAGS=--record``,
       run 014)
   * - Project's own checks (``make own-checks``)
     - all nine pass on the same build, the spare distance among them
   * - Release bars (``signoff run signoff/llc_tag.toml --release``)
     - SIGNOFF PASS, 30 checks passed, ``record`` included, on commit 169cee4,
       whose README first names release 1.3 (run 014)
   * - Rows left in ``signoff/pending``
     - none for ``llc_tag``; the lookup interval of ``llc_tag_eco1`` and
       ``llc_tag_eco2``

The hand-off files are those of 1.0 below, written by ``make views`` from the 1.3
layout. The LEF is unchanged from 1.0, since outline and pins are, and the three
Liberty views in ``views/`` are those of 1.3.

Release 1.2
-----------

Release 1.2 is commit 5870589. It changes release 1.1 by one metal-only ECO. A READ_UNIQUE hit no longer
takes the dead verdict, so a line that a core owns is not made the next victim,
and a dead hit way is written back when its entry was corrected
(doc/interface.rst, "Dead marking and corrected write-back (release 1.2)"). The
logic is built from 21 of the spare cells that 1.1 designed in. No cell was added,
removed, moved or resized, the fill is that of 1.1, and only M1 to M4 and the vias
between them changed. doc/eco2.rst gives the ECO stage, runs/010_eco2.rst its
first layout and sign-off, runs/011_eco2_routing_rounds.rst the routing in
checked rounds, and runs/012_eco2_signoff.rst the sign-off of the layout of
record.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL and bench change
     - ``eco/eco2/rtl.patch`` and ``eco/eco2/testbench.patch``, after those of
       ``eco/eco1/``
   * - Start database
     - the 1.1 final database (SHA-256 9489d668…)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Spares used
     - 21 of 570: 15 NAND2, 3 NOR2, 2 BUF and 1 INV, in islands 20, 21, 33, 34,
       35, 47, 48, 49 and 56
   * - Nets rerouted
     - 51 (sign-off figure ``nets_rerouted``)
   * - Masks changed
     - M1, V1, M2, V2, M3, V3 and M4 (``check-masks`` against the 1.1 GDS)
   * - Sign-off verdict
     - SIGNOFF PASS, 30 checks passed, nothing pending
       (``signoff run signoff/llc_tag_eco2.toml --record`` at commit 55308fd,
       run 012); ``[frozen]`` with ``base_layers`` and V4 to M9: 0 changes
   * - Release bars (``signoff run signoff/llc_tag_eco2.toml --release``)
     - SIGNOFF PASS, 31 checks passed, ``record`` included, on commit 5870589,
       whose README first names release 1.2 (run 012)
   * - Project's own checks (``make eco2-own-checks``)
     - all twelve pass: the eight of 1.0, the spare distance, the changed masks and
       the register changes (run 012)
   * - Rows left in ``signoff/pending``
     - none

Erratum of 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1, a dead READ or READ_UNIQUE hit on a way whose entry was
corrected on the read, and which already holds its new state at age 3, is not
written back. The single-bit error stays in the macro, the next read of the set
from the macros corrects it again, and ERROR_COUNTS counts the one error twice. The
data returned is always correct. The case is a one-bit error planted in way 0, line
L filled there as SHARED_CLEAN at insertion age 3, DEAD_THRESHOLD set to -256, and a
READ of L six or more cycles later: the response shows a hit, corrected and dead,
and a second read six cycles after that shows corrected again. The bench of 1.2
holds it (``errors`` run, doc/verification.rst) and fails on the 1.1 RTL. Releases
1.0 and 1.1 stay as released, and 1.2 mends it.

Hand-off files of 1.2
~~~~~~~~~~~~~~~~~~~~~

``make eco2-views`` writes them into ``build/eco2/views/`` by the rules of 1.0's
views. The LEF and the three Liberty views are committed in ``views/eco2/``, and
signoff/llc_tag_eco2.toml compares them under ``[[rebuilt]]``.

.. list-table::
   :header-rows: 1

   * - File
     - Path
   * - Layout (GDS), 165,173,652 bytes, SHA-256
       ef6b01b9b8ff7af510ccfbb7dd155bee4fd76576536894e5a74261403a754219
     - ``build/eco2/views/llc_tag.gds``, a copy of ``build/eco2/final.gds``
   * - Abstract and Liberty, committed
     - ``views/eco2/llc_tag.lef``, ``views/eco2/llc_tag_ss.lib``,
       ``views/eco2/llc_tag_tt.lib``, ``views/eco2/llc_tag_ff.lib``
   * - Final netlist, parasitics, constraints and scan chain order
     - ``build/eco2/views/llc_tag.v``, ``llc_tag.spef``, ``llc_tag_func.sdc``,
       ``llc_tag_shift.sdc``, ``llc_tag_scan_chains.txt``
   * - Sign-off report
     - ``build/signoff/llc_tag_eco2/report.json``
   * - Spare islands, with the spares used
     - doc/spare_islands.rst

Rebuilding the three releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit dfa873b, ``make signoff`` builds 1.0 (``make final``), then 1.1 from it
(``make eco1``), then 1.2 from that (``make eco2``), one at a time, and only then
runs the three sign-offs side by side at 5 threads each, each with its views before
and its own checks after. Every OpenROAD stage runs at 8 threads. A failed build
stops the run before any sign-off starts. From release 1.3 on, ``rtl/`` holds the
1.2 RTL, the ECO patches no longer apply to it, and ``make signoff`` builds only
the layout of 1.3.

Open items of 1.2
~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The weaknesses of 1.0 and 1.1 stand. These are new:

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - No ``make signoff`` from an empty build folder has yet rebuilt 1.0, 1.1 and
       1.2 and signed all three off in one run
     - ``make eco2`` from an empty folder at a906831 ran each synthesis once and
       gave 1.0 and 1.1 equal to their releases (runs/011). The whole run, with
       the sign-offs, takes five hours or more.
   * - The layout of record was built by the stage script run by hand, on a copy
       of the 1.1 database equal to the released one
     - ``make eco2`` from an empty folder at a906831 gave run 010's layout again
       byte for byte (runs/011). A clean ``make signoff`` at 55308fd, with the
       sources of this release, gave a 1.2 GDS that differs (c1981016…): the
       stage script of this release orders its two spare buffers by comparing
       SWIG handles, which are memory addresses, so its layout can change from run
       to run. The script is mended after this release (runs/013); run by
       ``make`` on a clean 1.1 build, it gave this release's GDS and DEF byte for
       byte.
   * - No mutant of the sign-off draw falls in the new logic
     - The draw is the command's. The two changes were each taken out by hand, and
       the bench failed both times (doc/verification.rst).
   * - Ages are not seen at the ports
     - The bench shows them through later victims and through where an armed
       injection lands.

Release 1.1
-----------

Release 1.1 changes release 1.0 by one ECO. A CONFIG write to SAMPLE_SKIPS or
ERROR_COUNTS now clears that counter and returns the value before the write
(doc/interface.rst, "Counter clear (release 1.1)"). The ECO also adds 57 islands of
spare cells, so that a later fix can be made in metal only. The ECO was made on the
routed 1.0 database, which ``make`` still rebuilds byte for byte. Ports, pins,
outline, clock tree and the place of every 1.0 cell are kept. doc/eco1.rst gives
the ECO stage and runs/009_eco1.rst its run.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL and bench change
     - ``eco/eco1/rtl.patch`` and ``eco/eco1/testbench.patch``, on the RTL of
       f70a121
   * - Start database
     - the 1.0 final database (SHA-256 76f820e3…)
   * - Cells added, removed, resized, moved
     - 1,172 (545 logic, 627 spare), 367, 0, 0
   * - Nets rerouted
     - 2,849 (sign-off figure ``nets_rerouted``)
   * - Sign-off verdict
     - SIGNOFF PASS, 30 checks passed (``signoff run signoff/llc_tag_eco1.toml
       --record``, run 009)
   * - Release bars (``signoff run signoff/llc_tag_eco1.toml --release``)
     - SIGNOFF PASS, 31 checks passed, on commit 89db82d (runs/009)
   * - Project's own checks (``make eco1-own-checks``)
     - all nine pass, the spare distance included
   * - Rows left in ``signoff/pending``
     - none

Hand-off files of 1.1
~~~~~~~~~~~~~~~~~~~~~

``make eco1-views`` writes them into ``build/eco1/views/`` by the rules of 1.0's
views. The LEF and the three Liberty views are committed in ``views/eco1/``, and
signoff/llc_tag_eco1.toml compares them under ``[[rebuilt]]``. The abstract is
that of 1.0, byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - Path
   * - Layout (GDS), 165,065,720 bytes, SHA-256
       e240ae696570111793360eb1dad3644629258733dddb899381d6301d26379e0a
     - ``build/eco1/views/llc_tag.gds``, a copy of ``build/eco1/final.gds``
   * - Abstract and Liberty, committed
     - ``views/eco1/llc_tag.lef``, ``views/eco1/llc_tag_ss.lib``,
       ``views/eco1/llc_tag_tt.lib``, ``views/eco1/llc_tag_ff.lib``
   * - Final netlist, parasitics, constraints and scan chain order
     - ``build/eco1/views/llc_tag.v``, ``llc_tag.spef``, ``llc_tag_func.sdc``,
       ``llc_tag_shift.sdc``, ``llc_tag_scan_chains.txt``
   * - Sign-off report
     - ``build/signoff/llc_tag_eco1/report.json``
   * - Spare islands
     - doc/spare_islands.rst

Rebuilding both releases
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds 1.0 (``make final``), then runs two branches side by side:
1.0's views, sign-off and own checks, and the ECO (``make eco1``), its views,
``signoff run signoff/llc_tag_eco1.toml`` and ``make eco1-own-checks``. Each
sign-off run takes 7 threads. The ECO stage runs at 8 threads, like every stage of
1.0. Built at that count from the same 1.0 database, the ECO layout came out equal
byte for byte in two builds (runs/009).

Open items of 1.1
~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The weaknesses of 1.0 stand, apart from the figures
that the ECO moved (runs/009 gives both sets). These are new:

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - The count of an event in the clearing cycle is never exercised
     - No stimulus at the ports puts a skip or an error in the cycle of the clear,
       so branch coverage misses those two arms (99.1% of branches).
   * - The uncorrectable half of ERROR_COUNTS is cleared only from small counts
     - Saturating it would take another 525,000 cycles of the ``errors`` run.
   * - The ECO's own checks leave some properties to sign-off
     - ``check-spare-distance`` measures distance and area share only. That the
       spares' inputs are driven rests on sign-off's ``structure`` check (no
       undriven net), that they hold no flop on ``frozen`` with the clock tree
       kept, and their dont_touch marks on the stage script alone.

Release 1.0
-----------

Release 1.0 hands ``llc_tag``, the tag pipeline and perceptron reuse predictor of
one last-level cache slice, to slice integration as a hard block in ASAP7 at
1.0 GHz. It contains the layout, its abstract and timing views, the final netlist
with its parasitics and constraints, and the documents that the integrator works
from. What the block assumes of its neighbours and of the chip is given in
doc/integration.rst.

The released layout is that of run 007 (runs/007_closure.rst), built by ``make
signoff`` from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL commit
     - f70a121 (RTL freeze)
   * - Flow commit of the layout
     - 449111b; the GDS written again without dates by 294a1cb, and the views by
       the flow of 8df1fce
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks passed (``signoff run signoff/llc_tag.toml --record``,
       run 007)
   * - Project's own checks (``make own-checks``)
     - all eight pass on the same build
   * - Release bars (``signoff run signoff/llc_tag.toml --release``)
     - SIGNOFF PASS, 30 checks passed, on commit 8cbaddb (runs/008_release.rst)
   * - Rows left in ``signoff/pending``
     - none

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Path
     - Made by
   * - Layout (GDS)
     - ``build/views/llc_tag.gds``
     - ``make views``, a copy of ``build/flow/final.gds``
   * - Abstract and Liberty, committed
     - ``views/llc_tag.lef``, ``views/llc_tag_ss.lib``, ``views/llc_tag_tt.lib``,
       ``views/llc_tag_ff.lib``
     - ``make views-commit``, compared by sign-off's ``rebuilt`` check
   * - Abstract (LEF)
     - ``build/views/llc_tag.lef``
     - ``make views``
   * - Liberty, slow corner
     - ``build/views/llc_tag_ss.lib``
     - ``make views``
   * - Liberty, typical corner
     - ``build/views/llc_tag_tt.lib``
     - ``make views``
   * - Liberty, fast corner
     - ``build/views/llc_tag_ff.lib``
     - ``make views``
   * - Final netlist
     - ``build/views/llc_tag.v``
     - ``make views``
   * - Parasitics (SPEF)
     - ``build/views/llc_tag.spef``
     - ``make views``
   * - Constraints, functional and shift
     - ``build/views/llc_tag_func.sdc``, ``build/views/llc_tag_shift.sdc``
     - ``make views``
   * - Scan chain order
     - ``build/views/llc_tag_scan_chains.txt``
     - ``make views``, a copy of what placement writes
   * - Sign-off report
     - ``build/signoff/llc_tag/report.json``
     - ``make signoff``
   * - Open items
     - ``signoff/pending``
     - committed
   * - Integration notes
     - doc/integration.rst
     - committed
   * - Interface specification
     - doc/interface.rst
     - committed
   * - Clock note (insertion delay and skew per macro group, gated share of flops)
     - doc/clock.rst
     - committed

``make views-commit`` copies the LEF and the three Liberty views under the same
names into ``views/``. signoff/llc_tag.toml lists them under ``[[rebuilt]]``, so
sign-off's ``rebuilt`` check compares them with the views of each new build.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Rebuild from a clean checkout, with ``build/`` as a link to a folder outside the
checkout:

.. code-block:: text

   make signoff

``make signoff`` runs synthesis, scan insertion, floorplan, power grid, placement,
clock tree, routing, fill, the ECO round and the GDS stream (``make final``), then
``make views``, which writes the views from the final database without rebuilding
it. It then runs ``signoff run signoff/llc_tag.toml`` into
``build/signoff/llc_tag/`` and the project's own checks (``make own-checks``). On
run 007 the layout took 95 minutes at 8 threads, the views about 7 minutes and
the whole sign-off run 67 minutes at ``-j 10``. runs/007_closure.rst gives each
stage's wall time.

Every OpenROAD stage of the flow runs on ``FLOW_THREADS`` threads, which
flow/flow.mk fixes at 8, and synthesis is given the same count. Keep it at 8 for
any rebuild that is to be compared with the release, because the results of
placement and routing are repeatable at one thread count and no run has compared
them across counts. ``make views`` takes
the same count unless ``VIEWS_THREADS`` is set. The
sign-off command (``THREADS``, 8 by default in the Makefile) and the own checks (4
threads) read the layout and do not change it.

The IR feed points in ``signoff/llc_tag.sources.toml`` are committed, and ``make
signoff`` does not rewrite them. Run ``make ir-sources`` after any change to the
M7 straps.

Open items
~~~~~~~~~~

``signoff/pending`` is empty at release. These weaknesses stand:

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Mutants 8, 9, 92 and 104 survive the mutants check
     - Each changes internal state but no output, by the arguments and lockstep
       runs in doc/verification.rst, so no test at the ports catches them. The
       check passes its bars (28 of 30 and 18 of 20 caught).
   * - The worst slew, 305.7 ps at FF against 320 ps, is on the register scan
       enable
     - That network is still built by slew repair. The clock gates' test enables
       have a tree of their own.
   * - Hold at FF has 8.7 ps of slack
     - Hold repair keeps 5 ps in the ECO round, and the round's setup margin keeps
       hold delay off setup-critical stems.
   * - The ECO round has one detailed-route attempt
     - The second attempt was never exercised and was removed; a DRT-1231 stop now
       fails the stage.

Checks that are partial or not made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These notes are from the sign-off run of run 007.

.. list-table::
   :header-rows: 1

   * - Check
     - What was not checked, and why
   * - DRC
     - The deck ran on 233 of the die's 1,161 windows, which the sign-off command
       chooses. 60,693 markers in 15 rules that stock blocks also break were not
       judged.
   * - LVS
     - ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
       pins, and no device was extracted.
   * - Antenna
     - Not applicable, because the kit has no antenna rules.
   * - SRAM macros
     - The kit's macros have no layout. DRC and LVS take them as black boxes by
       their LEF pins, and their cells are empty in the GDS. Their timing views are
       typical only, timed with a 10% derate at every corner, so figures on macro
       paths are estimates.
   * - Static IR drop
     - Static only, with ideal supplies at the assumed feed points under chip M8
       straps every 20 um, and the macros at 4, 2 and 3 mW.

GDS
~~~

KLayout writes the time of streaming into the GDS headers, so the flow writes the
stream again with timestamps off (flow/flow.mk). Two streams of one layout then
have one SHA-256.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - File
     - ``build/views/llc_tag.gds``, a copy of ``build/flow/final.gds``
   * - Size
     - 164,429,910 bytes
   * - SHA-256
     - e9711241e78b52f361b41e2ded00797a011008389dca10784a0b7edcc2ea1b53
   * - SHA-256 of ``build/flow/final.gds`` in the sign-off report (``inputs``)
     - the same
   * - Clean rebuild at 8 threads
     - the same size and SHA-256, and every database equal byte for byte
       (runs/008_release.rst)
