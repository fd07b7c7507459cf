Clock note
==========

``clk`` enters on the south edge and drives four unit clock gates placed in a row
just inside the core above the clock pin. Each unit gate feeds the tree of its
unit: tag datapath, predictor datapath, sampler and output queues. The control
registers that must see every edge (reset and sweep, slot phase, turn bit, valid
bits, queue pointers and room counters) hang on the ungated root. Below the unit
gates, 29 stage gates made by synthesis from register load enables stand at the
centroid of the registers that each one clocks.

The tree is built from SLVT buffers, with clock wires estimated on M5. The macro
clock pins are taken off their nets before the tree is built and hung afterwards on
their unit's register tree. Each group of macro clock pins is fed from the tree net
whose arrival is closest to, and no later than, the earliest register that launches
the macro's address, enables or write data, less 5 ps. This eases hold on the macro
inputs, which the plan's review found to be the largest source of hold buffers.

Figures
-------

The figures below are from the project's clock check (``make check-clock-tree``)
on the routed database of RTL commit f70a121 and flow commit ddeafa4 (runs/004),
in the ``func`` mode at the slow corner with extracted parasitics. Insertion delay
is the latest arrival at a sink, and skew is the spread of arrivals over the group.
The file below is copied from the check's output.

The tree misses both limits: 414.5 ps of insertion against 350 ps, and 136.2 ps of
skew against 80 ps. Most of the spread is among the flops (316 to 415 ps), whose
routed clock wires added delay that the placement estimate did not show. The macro
groups arrive early, as intended, 278 to 357 ps. The stage gate that clocks 546 flops
spread over the whole band is the largest single source of late arrivals, and
cloning it by region is the next step.

.. include:: clock_figures.rst
