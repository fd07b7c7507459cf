Design plan
===========

``llc_tag`` is the tag pipeline and perceptron reuse predictor of one slice of the
last-level cache. A slice holds 2,048 sets of ``WAYS`` ways of 64-byte lines, which
is 1.75 MB at 14 ways, so 64 slices hold 112 MB. The block looks up requests from the mesh stop, installs fills
from miss handling, sends displaced lines back to miss handling and tells the
slice's data arrays what to read and write. It is implemented flat in ASAP7 at
1.0 GHz. The behaviour at the ports is given in doc/interface.rst, and this page
gives the structure that implements it.

Sizes
-----

``WAYS`` is 14. It may lie between 10 and 14 and was set from the cell count of the
first synthesis, which gave 23,957 cells at 12 ways against about 48,000 planned
(runs/001_trial_synthesis.rst). Each way adds about 1,000 cells, so 14 ways comes
nearest. The planned size was then corrected to the synthesized count at 14 ways,
24,881 cells (runs/005), and the cell limit is held at twice that, 50,000 cells.

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Contents
   * - Tag array
     - fakeram7_2048x39
     - ``WAYS``
     - 20.33 x 166.60
     - 3,387 each
     - one way of 2,048 sets
   * - Weight tables
     - fakeregfile_128x64
     - 6
     - 8.36 x 33.60
     - 281 each
     - 1,024 six-bit weights
   * - Sampler
     - fakeram7_64x256
     - 3
     - 33.25 x 46.80
     - 1,556 each
     - 64 sampled sets

At 14 ways the 23 macros cover 53,772 um2.

A tag entry is 32 bits (27-bit tag, 3-bit state, 2-bit age) and is stored with 7
check bits of a (39,32) SEC-DED code, which fills the 39-bit word. A weight row
holds eight six-bit weights in bits [47:0]. A sampler entry is 88 bits: valid,
15-bit partial tag, 9-bit last sum, 3-bit rank and six 10-bit indices. The 8 x 60
index bits of a row fill 480 of the 512 bits of two sampler macros, and the other
8 x 28 bits take 224 of the third macro's 256.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``req_ingress``
     - registers accepted requests and fills, decodes the opcode
   * - ``slot_arbiter``
     - slot phase, turn bit, readies, room reservation, CONFIG drain
   * - ``config_regs``
     - configuration registers and counters
   * - ``tag_way``
     - one way: macro wrapper, read capture, SEC-DED correction
   * - ``tag_select``
     - forwarding, compare, poison, hit and victim way, next state and ages
   * - ``tag_writeback``
     - encoding, error injection, write enables
   * - ``rsp_queue``, ``victim_queue``
     - eight-entry output queues, with the response hold behind queued victims
   * - ``bank_cmd_out``
     - data-bank command register
   * - ``reuse_predictor``
     - ``feature_hash``, six ``weight_rf``, ``weight_sum``, ``sampler``, ``trainer``
   * - ``ecc_encode``, ``ecc_decode``
     - SEC-DED code
   * - ``tag_sram``, ``weight_rf``, ``sampler_sram``, ``clock_gate``
     - wrappers of the macros and of the kit's ICG cell

Pipeline
--------

The tag macros and sampler macros have one port, so cycles alternate between a read
slot and a write slot, and one operation is accepted in every two cycles. Edges are
counted from the accepting edge E0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
     - Tag path
     - Predictor path
   * - S0
     - E0 to E1
     - opcode decode, set compare with operations in flight, macro address
     - six feature hashes, weight row address
   * - S1
     - E1 to E2
     - tag read, capture at the channel mouth
     - weight row read, slot select, forwarding of a training write
   * - S2
     - E2 to E3
     - SEC-DED correction, forwarding select, tag compare per way
     - sum of six weights
   * - S3
     - E3 to E4
     - hit way, victim way, next state and ages, bank command register
     - threshold compare, verdict
   * - S4
     - E4 to E5
     - dead verdict and install applied, encoding, response and victim records
     - sampler decision
   * - W
     - E5 to E6
     - tag write
     - sampler write, training read; training write at E7

A set is written five cycles after it is read, so the next two operations read it
before the write lands. S2 therefore takes the entries of an older operation of the
same set in place of the macro's data, the newer of the two winning. A request's bank
command is sampled at E5 and its response at E6, one cycle inside the limits of 6 and
7 cycles.

S3 finds the victim way in parallel for each age and registers only the chosen way,
and S4 builds the victim record and installs the fill from the S4 registers. The S0
registers load on the free clock behind their own stage gate, so that no input port
reaches a unit clock gate near the root.

Clocks and modes
----------------

There is one clock, ``clk``. Nothing in the block is asynchronous.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Held by case analysis
   * - ``func``
     - 1.0 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10.0 ns
     - ``scan_en`` = 1

Clock gating has two levels. Four unit gates near the root (``u_gate_tag``,
``u_gate_pred``, ``u_gate_sampler``, ``u_gate_queue``) stop the tag datapath, the
predictor datapath, the sampler and the output queues when the unit has no work in
flight. Below them, synthesis gives every register group that loads on a stage
enable its own gate. Each enable includes the registered reset and the sweep flag, so
that reset and the clearing sweep reach every register. Each gate takes ``scan_en`` on
its test enable. With no requests, only the reset and sweep registers, slot phase,
turn bit, valid bits, queue pointers and room counters keep a running clock.

The tree is built so that every macro clock pin arrives no later than the flops that
launch its address and write data, which helps hold on those pins. The limits are 350
ps of insertion delay and 80 ps of skew over flops and macro clock pins. Measured
figures per group are in doc/clock.rst.

Scan
----

Every flop is a scan flop on one of 16 chains of about equal length, stitched in
placement order. ASAP7's scan flop has only an inverted output, so each chain inverts
once per flop. While ``scan_en`` is high every macro enable is held low.

Floorplan
---------

The outline followed from the starting utilization of 53% and an aspect ratio of
1.6. The macros cover 53,772 um2 and the synthesized cells, with scan flops, 3,870
um2, so the core is 57,642 / 0.53 = 108,759 um2, or 417.3 x 260.8 um. On the
netlist of RTL freeze this gave a core of 416.88 x 260.55 um on the placement grid
and a die of 421.2 x 264.87 um (111,563 um2) with a margin of 2.16 um. Those
dimensions and the pin positions of that floorplan are now fixed (flow/settings.tcl
and flow/pins.tsv), so a netlist change moves neither the die nor a pin.

The 14 tag macros stand in one row along the north edge as seven facing pairs. The
kit's macros have all their pins on one long edge, so one macro of each pair is
mirrored and both pin edges face the pair's channel. The macros are flipped so that
clock, address and enables are at the south end of the channel and read data at the
north end. The row takes 14 x 20.33 = 284.6 um, which leaves seven channels of
18.91 um. A channel holds about 390 M5 tracks at the 48 nm pitch for the 184 pin nets
of a pair. With an odd ``WAYS`` the last macro stands alone at the east end with a
channel of its own. Read data runs down each channel during S1 to capture flops at
its mouth, where correction and compare for the pair sit.

The band below the tag row is 94 um tall and holds the logic. The six weight tables
stand near the centre in facing pairs beside the request ingress, and the three
sampler macros toward the east end, because training is on no latency path. Soft
placement blockages keep logic out of the mouths of the tag channels. The rows stop
1.08 um short of every macro, which serves as the keep-out.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
   * - South, near the centre
     - ``req_*``, ``rsp_*``, ``clk``, ``rst_n``, ``scan_*``
   * - West, within the band
     - ``fill_*``, ``victim_*``
   * - East, within the band
     - ``bank_cmd*``

The north edge has no pins. Signals route on M2 to M7.

Power grid
----------

M1 rails and M2 followpins feed the rows. Straps run on M5 and M6, and M7 straps carry
the block's supply pins, into which the chip grid on M8 and M9 ties. Each macro is
joined to the M5 and M6 straps by a macro grid. Static IR drop is judged with feed
points where an assumed chip M8 strap every 20 um crosses an M7 strap, and the macros
are counted at 4, 2 and 3 mW. The limit of 3% is 21 mV at the typical corner's 0.7 V.

Timing budgets
--------------

The period is 1,000 ps with 30 ps of setup uncertainty and a 5% derate. An input
with the mesh stop's 450 ps leaves about 500 ps for the wire from the pin and the
logic before the first register, after uncertainty and setup, so every input is
registered at once and the readies depend only on registers. An output with a 450 ps
budget leaves about 520 ps from the clock to the pin, and the data-bank command's
350 ps leaves 620 ps for a wire across the band to the east edge.

The tag macro's clock-to-output is 218 ps, 240 ps with the 10% derate that applies to
a macro with a typical view only. S1 then has about 700 ps for the wire down a channel
of up to 167 um and the syndrome, which is formed before the capture flops. S2 has the
whole cycle for correction, forwarding and compare.
