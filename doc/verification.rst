Verification
============

The testbench ``tb/llc_tag_tb.sv`` (top module ``llc_tag_tb``) drives ``llc_tag``
as ``dut`` with its default parameters. It plays the mesh stop on the request and
response ports, miss handling on the fill and victim ports, and the data bank on
the command port. The reference model ``tb/llc_tag_model.sv`` (package
``llc_tag_model_pkg``, class ``llc_tag_model``) is written from doc/interface.rst
alone. It holds the tags, states and ages of every way, planted tag errors, the
weight tables, the sampler rows with their skip rule, pending trainings and the
configuration registers. Its ``WAYS`` is 12, as doc/plan.rst sets it, and must be
changed with the plan.

A planted error sits in the model's copy of the macro until the way is written
again. An operation sees it only when it reads its set from the macros, that is,
when no operation of the same set was accepted two or four cycles before it. The
model counts requests of opcodes 0 to 3 and fills as operations of a set, and
CONFIG and reserved opcodes as none. The specification leaves open whether a
reserved opcode belongs to a chain, so no run sends reserved opcodes while an
error is planted.

Every transfer accepted by the block is handed to the model at its accepting edge
E0, in acceptance order. The model returns the response, the victim records and the
bank commands that the operation must produce, each with the edge at which the
specification places it. The testbench then compares every output field by field.

How outputs are checked
-----------------------

.. list-table::
   :header-rows: 1

   * - Output
     - Content and order
     - Cycle
   * - bank command
     - exact match
     - READ, WRITE_BACK and READ_VICTIM sampled at E5, WRITE_FILL at E6, always
       (the bank has no backpressure)
   * - response
     - exact match, acceptance order
     - sampled at E6 when the response queue was empty by E4, no victim record of
       the same line was owed and ``rsp_ready`` is high; never before E6
   * - victim record
     - exact match, order made
     - sampled at E6, and a fill's error report at E7 whether or not its own
       record came before it, when the queue was empty and ``victim_ready`` is
       high; never earlier
   * - held response
     - never sampled before every victim record of its line that an older
       operation or the request itself made has been taken
     - free

The handshake rules are checked at every edge. The two readies are never high
together, neither is high in the cycle after an accepting edge, and neither is
sampled in the four cycles after a CONFIG. The testbench chooses the port as the
block must, from the valids sampled at the edge that loads the ready: the fill
port when only the fill was waiting, the request port when only the request or
neither was waiting, and the port whose turn it is when both were waiting. The
turn is known after an acceptance made with both waiting (it then passes to the
other port). After an acceptance with one port waiting, the specification does
not fix the turn, and the check then only requires that one of the two ports is
offered when both have room. A ready is never offered to the port that was not
chosen.

The testbench also counts the places held in each queue, four of them in each,
including the output register. A request holds one response place until its
response is taken and one victim place, and a fill holds two victim places. A
place that becomes a record is held until the record is taken, and an unused place
is returned at E5 (a fill's second place at E6). A transfer at an edge frees its
place for the ready loaded at that edge. The specification does not say whether a
place returned at E5 counts for the ready loaded at E5, so both readings are
accepted: a ready is an error only when the port lacks room under either count. A
chosen port that has room under both counts must be offered its ready in one of
every two cycles, since the block works in slot pairs. A port that waits 24 cycles
while both receivers are ready also fails the run.

For every reset the testbench checks that the readies are low after R0, that a
transfer accepted at R0 has no effect, that outputs sampled at R0 and R1 are items
owed from before the reset, that nothing is presented after R1, and that the first
ready is sampled between 4,096 and 4,101 edges after the edge that ended reset.
Every run keeps a request waiting through the sweep, so the first offered cycle
takes an access.

The stimulus obeys the mesh stop's duties, and the testbench asserts them
independently of the generator: no transaction ID is accepted while another
transaction holds it (a request until its response is taken, a miss until its
fill is accepted), and no request is sent for a line between the response that
reports its miss and the acceptance of its fill.

Runs
----

Each run starts with a five-cycle reset and the clearing sweep. A run prints a
progress line every 500 cycles, ends with a summary line and then ``BENCH PASS``
or ``BENCH FAIL``. A watchdog ends any run at 60,000 cycles, and a run fails when
an owed output has not appeared 3,000 cycles after the traffic stops.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it does
     - What it checks above the common checks
   * - ``+test=workload +seed=1``
     - Warms six sets up, then runs 600 cycles of requests alone with
       ``rsp_ready`` and ``victim_ready`` high and fills held back, 1,400 cycles
       of requests and fills, and 2,200 idle cycles with the clock running.
     - Throughput over the request-only part, latency of every uncontended hit
       and response, and the power windows (figures below).
   * - ``+test=reset_mid +seed=2``
     - Random traffic with backpressure and CONFIG writes, a one-cycle reset in
       mid-traffic, more traffic, then a seven-cycle reset in mid-traffic.
     - Reset behaviour, the first access after each sweep, and that the block
       starts from reset values after each sweep.
   * - ``+test=reset_edge +seed=3``
     - Two resets whose first low cycle has both valids high and a ready high, so
       a transfer is taken at R0: once a CONFIG arming an injection on the
       request port, once a fill on the fill port.
     - The discarded CONFIG leaves registers 0, 6 and 7 at reset values and
       plants no error; the discarded fill installs nothing.
   * - ``+test=forward +seed=4``
     - Fills and READ, READ_UNIQUE, WRITEBACK and INVALIDATE of one set two
       cycles apart, evictions by back-to-back fills, then random traffic on two
       sets at full rate and with backpressure.
     - Forwarding of states, ages and new lines between operations inside the
       write-back window.
   * - ``+test=errors +seed=5``
     - Single- and double-bit errors planted through INJECT_LOW and INJECT_HIGH.
       Each is read from the macro by an operation accepted after a gap, and the
       next two operations (one of them a fill) forward the corrected or poisoned
       set. A chain at +2, +4 and +6 hides an error that a later read finds, and a
       rewrite inside a chain removes one. An operation six cycles after the
       injecting one, with other sets between, reads the error, and operations
       four cycles apart forward it. A fill into a full dirty set with a
       poisoned way (own victim record, READ_VICTIM and error report) under
       ``victim_ready`` low. A bypass fill, an INVALID fill and a fill with an
       unused state that find errors. A single-bit error found by an evicting
       fill, a poisoned invalid way beside a hit, then random traffic with one-
       and two-bit injections.
     - Corrected and uncorrectable flags, poisoned ways, error reports and their
       cycle, ERROR_COUNTS, and which operations read the macros.
   * - ``+test=victim_hold +seed=6``
     - Evicts a dirty line with ``victim_ready`` low, then sends READ and
       INVALIDATE of that line and INVALIDATE of another dirty line, in both
       orders and two cycles after the evicting fill; then dirty traffic with
       ``victim_ready`` high a quarter of the time.
     - Responses held behind queued victims of their line, own dirty victim of an
       INVALIDATE, victim queue order.
   * - ``+test=opcodes +seed=7``
     - Reads and writes of all sixteen register numbers, WRITEBACK and INVALIDATE
       on clean and dirty hits and on misses, READ and READ_UNIQUE state
       changes, reserved opcodes 5 to 15, fills with the four unused states and
       with bypass, a second fill of a present line, then mixed traffic with
       backpressure.
     - Register masks and read-only registers, the state table, bad-opcode
       responses, fills that install nothing, state merging.
   * - ``+test=contend +seed=8``
     - Random traffic with many misses and fills sent without delay, so that both
       ports wait together, with receivers ready and then with backpressure.
     - Turn taking under contention (at least 200 cycles with both waiting).
   * - ``+test=config +seed=9``
     - Threshold and enable writes between two otherwise equal requests, a
       sampled-set change, then random CONFIG writes in mid-traffic.
     - That a CONFIG affects every later operation and no earlier one, and the
       verdict rules.
   * - ``+test=train +seed=10``
     - One sampled line trained by sampler hits, with requests of a plain set
       sharing its weight rows two to ten cycles later; the skip rule; weights
       driven to -32 and to 31; random demand traffic over sampled sets.
     - Exact sums, the cycle at which a training becomes visible, SAMPLE_SKIPS.
   * - ``+test=random +seed=11``
     - Random traffic over eight sets and the whole address range, with CONFIG
       writes, reserved opcodes and random backpressure on both receivers.
     - Everything above in mixed order.

Figures
-------

The workload run prints the figures below. Latencies are counted in edges from
the accepting edge to the first edge at which the receiver samples the output, and
only for operations that met no queue, hold or backpressure. The interval is taken
over the request-only part of the busy window, because the specification lets a
fill wait for its two victim queue places. The power windows are the busy window
and the idle window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - ``test=workload,seed=1``
   * - ``lookup_interval_cycles``
     - 2.0
     - 2.000
   * - ``hit_command_latency_cycles``
     - 5
     - 5
   * - ``response_latency_cycles``
     - 6
     - 6
   * - ``busy_start_ns``, ``busy_end_ns``
     -
     - 4961.5, 6960.5
   * - ``idle_start_ns``, ``idle_end_ns``
     -
     - 6975.5, 9174.5

Running the testbench
---------------------

The bench needs Verilator with ``--binary --timing``. Compile the package files of
rtl/ first, then the other RTL and macro models, a model of the kit's clock gate
cell, and the two tb/ files::

   verilator --binary --timing -Wno-fatal --top-module llc_tag_tb -Mdir build/tb/obj \
     rtl/*_pkg.sv <other rtl/*.sv> macros/*.sv <ICG cell model> \
     tb/llc_tag_model.sv tb/llc_tag_tb.sv
   build/tb/obj/Vllc_tag_tb +test=errors +seed=5 +period_ns=1

Each run takes well under a second of simulation at RTL. The stimulus comes from
the testbench's own generator seeded by ``+seed``, so a run repeats exactly
whatever the simulator's random seed is.

Checks seen to fail
-------------------

Six plusargs feed the testbench deliberately bad input, to show that its own
checks fire. They are not part of the run list. ``+selftest=model`` was run with
``+test=workload +seed=1``, and the last three with ``+test=contend +seed=8``.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Bad input
     - Result
   * - ``+selftest=id``
     - two requests with transaction ID 9 in flight together
     - ``stimulus: transaction ID 9 accepted while in flight``
   * - ``+selftest=order``
     - INVALIDATE of a line whose miss is outstanding
     - ``stimulus: request for line ... while its miss is outstanding``
   * - ``+selftest=model``
     - the hit bit of the model's 21st response inverted
     - ``response mismatch``
   * - ``+selftest=room``
     - queues counted as three places
     - ``req_ready offered with ...`` and ``fill_ready offered with ...``
   * - ``+selftest=turn``
     - the turn expected for the wrong port
     - ``req_ready offered although the fill port was chosen``
   * - ``+selftest=offer``
     - queues counted as five places
     - ``no ready offered in two cycles to the chosen fill port``

Listed misses
-------------

None. All eleven runs pass against the RTL.
