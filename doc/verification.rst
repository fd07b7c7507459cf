Verification
============

The testbench ``tb/llc_tag_tb.sv`` (top module ``llc_tag_tb``) drives ``llc_tag``
as ``dut`` with its default parameters. It plays the mesh stop on the request and
response ports, miss handling on the fill and victim ports, and the data bank on
the command port. The reference model ``tb/llc_tag_model.sv`` (package
``llc_tag_model_pkg``, class ``llc_tag_model``) is written from doc/interface.rst
alone. It holds the tags, states and ages of every way, planted tag errors, the
weight tables, the sampler rows with their skip rule, pending trainings and the
configuration registers. Its ``WAYS`` is 14, the value in doc/interface.rst, and
must be changed together with the parameter default of ``llc_tag``. The directed
cases take the number of lines that fill a set, the way that a fill takes and the
line that it evicts from ``WAYS`` and from the model's state, so they hold for any
``WAYS`` from 10 to 14.

A planted error sits in the model's copy of the macro until the way is written
again. An operation sees it only when it reads its set from the macros, that is,
when no operation of the same set was accepted two or four cycles before it. The
model counts requests of opcodes 0 to 3 and fills as operations of a set. CONFIG
and reserved opcodes neither read nor write the tags and take no part in
forwarding, so the model gives them no set at all.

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
     - sampled at the first edge at which ``rsp_ready`` is high from the latest of
       E6, the edge after the response ahead of it was taken and the edge after
       the last victim record that holds it was taken; never earlier
   * - victim record
     - exact match, order made
     - sampled at the first edge at which ``victim_ready`` is high from the later
       of E6 (E7 for a fill's error report) and the edge after the record ahead
       of it was taken; never earlier
   * - held response
     - never sampled before every victim record of its line that an older
       operation or the request itself made has been taken
     - as for any response

The handshake rules are checked at every edge, and exactly. The read slots are
taken from the first ready after the clearing sweep, and from then on a ready
offered in the cycle before a write slot fails the run. Before every read slot the
testbench works out the port that the block must offer, from the valids sampled
at the edge that loads the ready: the fill port when only the fill was waiting,
the request port when only the request or neither was waiting, and the port named
by the turn bit when both were waiting. The turn bit names the port that was not
served at the last acceptance, whichever valids were high then. It is unknown only
between a reset and the first acceptance after it, and the check then only
requires that one of the two ports is offered when both have room. The chosen
port's ready must be high when the port has room and the cycle is not one of the
four after a CONFIG, and both readies must be low otherwise. The two readies are
never high together.

The testbench also counts the places held in each queue, four of them in each,
including the output register. A request holds one response place until its
response is taken and one victim place, and a fill holds two victim places. A
place that becomes a record is held until the record is taken, and an unused place
is returned at E5 (a fill's second place at E6). A place returned at an edge, or
freed by a transfer at that edge, counts for the ready loaded at that edge. A port
that waits 24 cycles while both receivers are ready also fails the run.

For every reset the testbench checks that the readies are low after R0, that a
transfer accepted at R0 has no effect, that outputs sampled at R0 and R1 are items
owed from before the reset, that nothing is presented after R1, and that the first
ready is sampled between 4,096 and 4,101 edges after the edge that ended reset.
Every run keeps a request waiting through the sweep, so the first offered cycle
takes an access.

The stimulus obeys the mesh stop's duties. The generator knows from the model
whether a READ or READ_UNIQUE will miss, so it holds every request for the line
from that acceptance until the fill is accepted, and it sends requests to a line
whose earlier requests will hit. The testbench asserts both duties independently
of the generator. No transaction ID is accepted while another transaction holds
it (a request until its response is taken, a miss until its fill is accepted).
Requests of opcodes 0 to 3 are counted for each line, and when the miss response
of a READ or READ_UNIQUE is taken, no other request for its line may have been
accepted since that READ. From then until its fill is accepted every request for
the line fails the run.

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
       cycles apart, fills up to the last way, six evictions by back-to-back
       fills. A full set aged into five patterns by hits, each followed by an
       evicting fill: every way at age 0, age 2 in way 0 alone, age 1 in every
       way but way 0, age 2 in way 1 alone and age 1 in way 0 alone. The line of
       every way looked up in the eleven sets that differ from its own in one set
       bit. Then random traffic on two sets at full rate and with backpressure.
     - Forwarding of states, ages and new lines between operations inside the
       write-back window, the victim way under ageing, and that sets one bit
       apart never share an entry of any way.
   * - ``+test=errors +seed=5``
     - Single- and double-bit errors planted through INJECT_LOW and INJECT_HIGH.
       Each is read from the macro by an operation accepted after a gap, and the
       next two operations (one of them a fill) forward the corrected or poisoned
       set. A chain at +2, +4 and +6 hides an error that a later read finds, and a
       rewrite inside a chain removes one. An operation six cycles after the
       injecting one, with other sets between, reads the error, and operations
       four cycles apart forward it. A reserved opcode of the set two cycles
       before an operation that must read the error from the macro, and a
       reserved opcode and a CONFIG of a set two cycles after an INVALIDATE,
       which must leave the line invalid. A fill into a full dirty set with a
       poisoned way (own victim record, READ_VICTIM and error report) under
       ``victim_ready`` low. A bypass fill, an INVALID fill and a fill with an
       unused state that find errors. A single-bit error found by an evicting
       fill, a poisoned invalid way beside a hit. A single-bit error at each of
       the 39 codeword bits of every way, planted by a hit, read and corrected
       from the macro six cycles later and read again six cycles after that. In
       way 9 only, to bound the run, a double-bit error for each pairing of a data
       bit with a check bit, after which a fill with no miss behind it installs
       the line again. Then random traffic with one- and two-bit injections and
       reserved opcodes addressed to the same sets.
     - Corrected and uncorrectable flags, poisoned ways, error reports and their
       cycle, ERROR_COUNTS, which operations read the macros, and that a
       correction write carries no new error.
   * - ``+test=victim_hold +seed=6``
     - Evicts a dirty line with ``victim_ready`` low and sends INVALIDATE and
       READ of that line two and four cycles after the evicting fill, with an
       INVALIDATE of another dirty line. Repeats it with the next victim made
       dirty by a WRITEBACK, INVALIDATE and READ_UNIQUE. Queues two dirty victim
       records and holds a READ of the second one's line behind zero to three
       responses under ``rsp_ready`` low, passes a fill, then lets miss handling
       take the first record alone before the responses ahead leave. Then dirty
       traffic with ``victim_ready`` high a quarter of the time.
     - Responses held behind queued victims of their line, at any depth of the
       response queue, own dirty victim of an INVALIDATE, victim queue order.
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
       sharing its weight rows two to ten cycles later; the skip rule; for each
       of the 15 partial-tag bits, two lines of one sampler row whose partial
       tags differ in that bit alone; weights driven to -32 and to 31; random
       demand traffic over sampled sets.
     - Exact sums, the cycle at which a training becomes visible, SAMPLE_SKIPS,
       sampler hits and misses on the whole partial tag.
   * - ``+test=random +seed=11``
     - Random traffic over eight sets and the whole address range, with CONFIG
       writes, reserved opcodes and random backpressure on both receivers.
     - Everything above in mixed order.
   * - ``+test=model_cases +seed=12``
     - The counterexamples of doc/models.rst in their legal form. A READ_UNIQUE
       misses and the INVALIDATE of its line is sent 2, 4 and 6 cycles after the
       fill is accepted, with the line installed clean and dirty. A READ misses
       and the WRITEBACK of its line follows the fill by 2, 4 and 6 cycles. A fill
       evicts a dirty line under ``victim_ready`` low and a READ (two cycles
       later) or READ_UNIQUE (four cycles later) of that line follows, with a
       WRITEBACK of another line behind it. A sampler hit trains six weights and
       a prediction is accepted six cycles later, at the edge of the training
       write. It shares four of the trained weights, and in table 3 reads the
       neighbouring slot of the trained one, which was trained beforehand to
       another value. A second round does the same with a prediction from a set
       that is not sampled, which shares one trained weight.
     - The INVALIDATE hits and removes the line, with a cause 1 record and
       READ_VICTIM when it was dirty. The WRITEBACK hits the filled way and sends
       WRITE_BACK. Both responses wait until the victim record is taken. The
       prediction at the write edge sees the training in the trained slots and
       the old value in the neighbouring slot, and one four cycles earlier sees
       none of it.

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
     - 4963.5, 6962.5
   * - ``idle_start_ns``, ``idle_end_ns``
     -
     - 6977.5, 9176.5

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

To run the bench at another ``WAYS``, copy rtl/ and tb/ to a scratch folder,
change the parameter default in ``llc_tag.sv`` and the ``WAYS`` of the model to
the same value, and build from the copies. All twelve runs passed in this way at
10, 11, 12 and 13 ways, and at 14 ways from the repository.

Checks seen to fail
-------------------

Ten plusargs feed the testbench deliberately bad input, to show that its own
checks fire. They are not part of the run list. The first five were run with
``+test=workload +seed=1`` and the others with ``+test=contend +seed=8``. Each run
ended in ``BENCH FAIL`` with the message given.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Bad input
     - Result
   * - ``+selftest=id``
     - two requests with transaction ID 9 in flight together
     - ``stimulus: transaction ID 9 accepted while in flight``
   * - ``+selftest=order``
     - INVALIDATE of a line two cycles after a READ of it that misses
     - ``stimulus: request for line ... accepted while a READ of it (id ...) was
       outstanding as a miss``, when the miss response is taken
   * - ``+selftest=order_fill``
     - INVALIDATE of a line after its miss response and before its fill
     - ``stimulus: request for line ... accepted while its miss is outstanding``
   * - ``+selftest=model``
     - the hit bit of the model's 21st response inverted
     - ``response mismatch``
   * - ``+selftest=latency``
     - responses owed from E5 and victim records one edge early
     - ``response id=... not presented, owed since edge ...`` (and, with
       ``+test=victim_hold +seed=6``, ``victim record of operation accepted at
       ... not presented, owed since E5``)
   * - ``+selftest=room``
     - queues counted as three places
     - ``req_ready offered with ...`` and ``fill_ready offered with ...``
   * - ``+selftest=late_return``
     - a place returned at an edge counted as free only for the next ready
     - ``fill_ready offered with 3 response and 3 victim places held, a fill needs
       2 of 4``
   * - ``+selftest=turn``
     - the turn expected for the wrong port
     - ``fill_ready offered although the request port was chosen``
   * - ``+selftest=offer``
     - queues counted as five places
     - ``no ready offered before a read slot to the chosen fill port``
   * - ``+selftest=parity``
     - read slots expected one cycle off
     - ``ready offered in the cycle before a write slot``

Mutants
-------

The last mutant run (``signoff run signoff/llc_tag.toml -j 8 --only mutants``,
with the twelve runs above) caught 28 of 30 mutants drawn over all modules (bar
26) and 18 of 20 in control logic (bar 14). Two more were set aside by the
command's rules and one was proved equivalent. Six survivors of earlier runs were
answered with the stimulus named in the run table:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test that catches it
   * - partial tag bit 3 stuck at 1 in the sampler
     - ``train``, partial tags that differ in one bit
   * - injection applied to every write of the chosen way, armed or not
     - ``errors``, a second read after each correction
   * - set address bit 7 of way 9's macro stuck at 0
     - ``forward``, lines looked up one set bit away
   * - syndrome bit 4 stuck at 0 in one column compare of way 9
     - ``errors``, double errors of a data bit and a check bit in way 9
   * - hold sequence of the last response-queue entry not loaded at its push
     - ``victim_hold``, a READ held behind the second record with three responses
       ahead
   * - one stage of the age compare of the victim choice inverted
     - ``forward``, the five ageing patterns

The last mutant caught earlier only by chance in random traffic, and was lost when
the stimulus changed. The four survivors below are not reached by any test, for the
reasons given.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Reason
   * - reset of the trainer's read and write flags removed (rtl/trainer.sv)
     - all
     - A training left pending at reset can write only during the reset or the
       first cycles of the clearing sweep. The sweep has the write port first and
       writes every weight row many times before the first request is accepted,
       so no prediction can see the stray write.
   * - table 4 feature index bit 0 inverted (rtl/feature_hash.sv)
     - all
     - Training and prediction take the index from the same hash, so the mutant
       only renames the weights of table 4. The sums at the ports are unchanged.
   * - ``s3_tag_valid`` stuck at 1 (rtl/tag_select.sv)
     - control
     - The S4 entry registers are then also loaded when no tag operation is in S3,
       that is, in a write slot or behind a CONFIG or a reserved opcode. No
       operation reads those registers before the next tag operation loads them
       again.
   * - reset value of the victim queue's pop count (rtl/victim_queue.sv)
     - control
     - The pop count is used only in differences with sequence numbers that are
       taken from it, so its start value does not change any hold.

Coverage
--------

The last coverage run (``signoff run signoff/llc_tag.toml -j 8 --only coverage``)
reached 100% of lines (578 of 578) and 99.5% of branches (211 of 212). The one
branch not taken is the saturation of a count in ``config_regs``
(``return sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];``). It needs 65,535 skipped
sampler accesses or counted tag errors, far longer than any run. It can be
reached from the ports, so it is not excluded.

Listed misses
-------------

None. All twelve runs pass against the RTL.
