Run 013: repeatability of the 1.2 stage
=======================================

Finding
-------

A ``make signoff`` from an empty build folder was started at commit 55308fd (the
same sources as release 1.2, commit 5870589), in a fresh clone. It was stopped by
the end of its session while the three sign-offs were running, so it gave no
verdict; its files are gone with that machine. Before it stopped it had built:

.. list-table::
   :header-rows: 1

   * - Layout
     - Clean build
     - Release
   * - 1.0 final.gds, SHA-256
     - e9711241…
     - e9711241… (equal)
   * - 1.1 final.gds, SHA-256
     - e240ae69…
     - e240ae69… (equal)
   * - 1.2 final.gds, SHA-256
     - c1981016…, 165,174,076 bytes
     - ef6b01b9…, 165,173,652 bytes (**not equal**)

The two 1.2 DEF files differed in 849 lines; those read were wiring on M2 to M4
near changed nets, for example at (201 to 202, 45.8) um; the DRC, hold and electrical reports of the stage were equal, the
setup report was not. ``spares_used.txt`` first differed at its line 6, the first
buffer of the dead-write register. So ``make eco2`` did not rebuild the layout of
record of 1.2 from committed files.

Cause
-----

Read from ``eco/eco2/eco2.tcl``: the loop that chooses the pair of spare buffers
for the dead-write register skipped one order of each pair with
``if {$first >= $second} continue``, where ``first`` and ``second`` are SWIG
handles. A handle is a string that holds a memory address, and addresses differ
from run to run, so which spare of the chosen pair became buffer 0 (net
``eco2_dead_write_buffer_0``) changed from run to run. The pair's cost is the same
in both orders, so the pair itself did not change, but the nets were created and
named in the other order, and the router's result differed. The list of changed
nets was also sorted by handle (``lsort -unique``), which orders the round files
differently from run to run.

Fix
---

``eco/eco2/eco2.tcl`` now takes pairs by their places in the block's instance
order (buffer 0 is the one earlier in that order) and sorts the changed nets by
name. No other ordering comparison or sort of handles was found in ``eco2.tcl``
(read in full) or ``route_held.tcl`` (searched for ``lsort`` and comparisons);
the handle comparisons left are tests of equality, which do not depend on the
address. In the released 1.1
database, ``spare_48_buf_1`` is instance 42 of the spare buffers and
``spare_34_buf_1`` is instance 56, so the rule makes ``spare_48_buf_1`` buffer 0,
as in the layout of record (runs/012, "Spares used, by type and island").

Check run
---------

In a fresh clone at f4c573b, ``make final eco1`` from an empty build folder
(14:08 to 16:36, 8 threads) gave 1.0 and 1.1 equal to their releases again:
1.0 final.odb 76f820e3…, final.gds e9711241…; 1.1 final.odb 9489d668…,
final.gds e240ae69…. The stage script of 118f994 was then put in that clone and run on that 1.1 database by
``make build/eco2/final.gds`` at 8 threads, from 16:38.

It ran from 16:38 to 17:01 (``make`` exit 0). Its log names ``spare_48_buf_1``
as ``eco2_dead_write_buffer_0`` and ``spare_34_buf_1`` as
``eco2_dead_write_buffer_1``, as in the layout of record; round 2 left 2 markers on
changed nets in the whole-block check and round 3 routed clean with 13 held nets
given keep-outs: the same round lines as run 011 trial 9. The routing region
printed differs from the one in run 011's excerpt (top 141.2 um against 124.5 um);
why was not read, and the GDS and DEF are equal all the same. The finishing
session printed:

.. code-block:: text

   final: slow setup wns 40.7 ps tns 0.0 ps, hold wns 21.6 ps tns 0.0 ps
   final: fast setup wns 226.3 ps tns 0.0 ps, hold wns 8.1 ps tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - File
     - This run
     - Layout of record (runs/012)
   * - final.gds
     - 165,173,652 bytes, ef6b01b9b8ff7af5…
     - 165,173,652 bytes, ef6b01b9b8ff7af5… (equal)
   * - final.def
     - 182,171,954 bytes, 0b7b3b880281dc7e…
     - 182,171,954 bytes, 0b7b3b880281dc7e… (equal)
   * - final.odb
     - 445,291,308 bytes, d6fe76a62485074f…
     - 445,291,308 bytes, 6206251f2dc9b052… (not equal)

The mended stage rebuilt the layout of record of release 1.2: its GDS and DEF are
byte-equal to those of runs/012. The database is the same size but not the same
bytes; where it differs was not read. Both the GDS and the DEF are written from it,
so the difference is not in the layout's shapes or connections.

Still open: a ``make signoff`` from an empty build folder at a commit with this
script, with its three verdicts and times.
