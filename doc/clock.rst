Clock note
==========

``clk`` enters on the south edge and drives four unit clock gates placed in a row
just inside the core above the clock pin. Each unit gate feeds the tree of its
unit: tag datapath, predictor datapath, sampler and output queues. The control
registers that must see every edge (reset and sweep, slot phase, turn bit, valid
bits, queue pointers and room counters) hang on the ungated root. Below the unit
gates stand 29 stage gates made by synthesis from register load enables.

A stage gate whose registers spread wide is cloned by region before the tree is
built (``clone_gate_by_region`` in flow/clock.tcl). Its registers are first divided
at any macro that stands between them and covers at least half of their extent
across the cut, and then halved along the longer side until a region holds at most
160 registers within 100 um (width plus height); a region of fewer than 80
registers is divided only at a macro. Each
copy takes the gate's clock, enable and test enable, and stands at the centroid of
its region's registers. On the current layout the 27 stage gates below the unit
gates become 63; the largest region holds 154 registers and the smallest one. The gate that fed 546 registers over 350 um set the latest
arrival of the first routed layout; a region that wrapped around a sampler macro set
it on the next one (runs/005).

The tree is built from SLVT buffers, with clock wires estimated on M5. The builder
balances each gate's branch against the deepest one with delay buffers at the root.
After the tree is built, delay buffers are taken out of the branch of the latest
sink, lowest first, while that branch stays no earlier than the earliest sink
elsewhere (``trim_delay_chains``). The macro clock pins are taken off their nets
before the tree is built and hung afterwards on their unit's register tree. Each
group of macro clock pins is fed from the tree net whose arrival is closest to, and
no later than, the earliest register that launches the macro's address, enables or
write data, less 5 ps. This eases hold on the macro inputs, which the plan's review
found to be the largest source of hold buffers. The target is raised where needed
so that no macro group arrives more than 45 ps before the latest flop, because
routing took the macro feeds further below their placement estimate than the
register tree, and the skew limit counts macros and flops together. A group within
10 ps after its target is left as it is.

The test enables of the 69 clock gates have a buffer tree of their own, built with
the clock tree from the scan_en port buffer: 29 BUFx4 cells in 3 levels, at most six
pins each, at the centre of their loads (``build_scan_enable_tree``).

Figures
-------

The figures below are from the project's clock check (``make check-clock-tree``)
on the routed database of run 014 (release 1.3, flow commit 4dc6772, built from
an empty folder), in the ``func`` mode at the slow corner with extracted
parasitics. Insertion delay is the latest arrival at a sink, and skew is the
spread of arrivals over the group. The file below is copied from the check's
output.

Both limits are met: 346.6 ps of insertion against 350 ps, and 74.9 ps of skew
against 80 ps over flops and macro clock pins. The flops span 292.6 to 346.6 ps.
The tag macros arrive between 271.7 and 317.7 ps, the weight tables between 294.6
and 313.5 ps and the sampler macros between 274.0 and 300.0 ps, so the early tag
macros set the skew. 5,259 of 5,308 flip-flops (99.1%) take their clock through at
least one clock gate.

.. include:: clock_figures.rst
