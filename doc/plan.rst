Design plan
===========

``llc_tag`` is the tag pipeline and perceptron reuse predictor of one slice of the
last-level cache. A slice holds 2,048 sets of ``WAYS`` ways, and 64 slices make up
the chip's 96 MB. The block looks up requests from the mesh stop, installs fills
from miss handling, sends displaced lines back to miss handling and tells the
slice's data arrays what to read and write. It is implemented flat in ASAP7 at
1.0 GHz. The behaviour at the ports is given in doc/interface.rst, and this page
gives the structure that implements it.

Sizes
-----

``WAYS`` is 12. It may lie between 10 and 14, and is set from the cell count of
the first synthesis (runs/synthesis.rst).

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

At 12 ways the 21 macros cover 46,998 um2.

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
     - four-entry output queues, with the response hold behind queued victims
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
     - dead verdict applied, encoding, response and victim records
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
