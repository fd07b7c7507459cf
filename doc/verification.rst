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

The testbench also counts the places held in each queue, including the output
register. Each queue has ``QUEUE_DEPTH`` places, eight, which the testbench takes
from ``llc_tag_pkg``. A request holds one response place until its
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
       ``rsp_ready`` and ``victim_ready`` high and fills held back, and 1,400
       cycles of requests and fills. Then 200 READ misses back to back, each
       answered by its fill as soon as its response is taken, 200 bypass fills
       back to back, and 2,200 idle cycles with the clock running.
     - Throughput in three sustained windows, latency of every uncontended hit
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
       records and holds a READ of the second one's line behind zero to seven
       responses under ``rsp_ready`` low, passes a fill, then lets miss handling
       take the first record alone before the responses ahead leave. Then dirty
       traffic with ``victim_ready`` high a quarter of the time. Then each queue
       is filled to its depth behind a stalled receiver. Evicting fills leave
       two victim places, WRITEBACK misses take them in turn, each from the
       place returned at the E5 of the one before, one more evicting fill and a
       dirty INVALIDATE take the rest, and WRITEBACKs wait behind them.
       WRITEBACK misses then fill the response queue, and a fill passes the
       requests that wait.
     - Responses held behind queued victims of their line, at every place of the
       response queue, own dirty victim of an INVALIDATE, victim queue order.
       Both queues reach their depth, and the readies wait for room.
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
       Then three cases with both receivers ready. 400 READ misses are offered
       back to back, each to a new line of a set with a free way, and each is
       answered by its fill (SHARED_CLEAN, with the response's bypass and age)
       as soon as its response is taken. 200 bypass fills follow alone, back to
       back, and then 400 READ hits of those lines and 400 bypass fills, both
       offered back to back.
     - Turn taking under contention (at least 200 cycles with both waiting). In
       each of the three cases, one acceptance every 2 cycles.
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

``+test=fill_rate`` runs the three cases of ``contend`` alone, directly after the
sweep. It is not in the run list, because the sign-off command takes twelve runs
at most.

Figures
-------

The workload run prints the figures below. Latencies are counted in edges from
the accepting edge to the first edge at which the receiver samples the output, and
only for operations that met no queue, hold or backpressure. The power windows are
the busy window and the idle window.

The lookup interval is the worst of three sustained windows, all with ``rsp_ready``
and ``victim_ready`` high. A window's interval is the number of cycles from its
first acceptance to its last, divided by the number of acceptances less one, and
requests and fills both count.

.. list-table::
   :header-rows: 1

   * - Window
     - Traffic
     - Ends at
     - Interval (cycles)
   * - requests alone
     - the first 600 cycles of the busy window, fills held back
     - the last acceptance
     - 2.000
   * - misses and fills
     - 200 READ misses back to back, each answered by its fill as soon as its
       response is taken
     - the acceptance of the last READ, since the fills after it are not
       offered back to back
     - 2.000
   * - fills alone
     - 200 bypass fills back to back
     - the last acceptance
     - 2.000

The run fails when the worst interval is above 2 cycles. The intervals above and
the figures below are those of the workload run in the bench check of
``signoff run signoff/llc_tag.toml --only lock,design,bench``.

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
     - 8173.5, 10372.5

Running the testbench
---------------------

The bench needs Verilator with ``--binary --timing``. Compile the package files of
rtl/ first, then the other RTL and macro models, a model of the kit's clock gate
cell, and the two tb/ files::

   verilator --binary --timing -Wno-fatal --top-module llc_tag_tb -Mdir build/tb/obj \
     rtl/*_pkg.sv <other rtl/*.sv> macros/*.sv <ICG cell model> \
     tb/llc_tag_model.sv tb/llc_tag_tb.sv
   build/tb/obj/Vllc_tag_tb +test=errors +seed=5 +period_ns=1

The twelve runs take 7.7 s of RTL simulation together in the sign-off command,
4.3 s of it in ``errors`` and 2.4 s in ``config``, and every other run well under a
second. The stimulus comes from
the testbench's own generator seeded by ``+seed``, so a run repeats exactly
whatever the simulator's random seed is.

To run the bench at another ``WAYS``, copy rtl/ and tb/ to a scratch folder,
change the parameter default in ``llc_tag.sv`` and the ``WAYS`` of the model to
the same value, and build from the copies. All twelve runs and ``+test=fill_rate``
passed in this way at 10, 11, 12 and 13 ways, and at 14 ways from the repository,
with an interval of 2.000 cycles in every window and case.

Checks seen to fail
-------------------

Ten plusargs feed the testbench deliberately bad input, to show that its own
checks fire. They are not part of the run list. The first five were run with
``+test=workload +seed=1``, ``turn`` and ``parity`` with ``+test=contend +seed=8``,
and ``room``, ``late_return`` and ``offer`` with ``+test=victim_hold +seed=6``,
whose last cases fill both queues to their depth. Each run ended in ``BENCH FAIL``
with the message given.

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
     - queues counted as one place fewer than ``QUEUE_DEPTH``
     - ``req_ready offered with 7 response and 4 victim places held, queues hold
       7``, and ``fill_ready offered with ...``
   * - ``+selftest=late_return``
     - a place returned at an edge counted as free only for the next ready
     - ``req_ready offered with 1 response and 8 victim places held, queues hold
       8``
   * - ``+selftest=turn``
     - the turn expected for the wrong port
     - ``fill_ready offered although the request port was chosen``
   * - ``+selftest=offer``
     - queues counted as one place more than ``QUEUE_DEPTH``
     - ``no ready offered before a read slot to the chosen request port with 8
       response and 4 victim places held``
   * - ``+selftest=parity``
     - read slots expected one cycle off
     - ``ready offered in the cycle before a write slot``

The interval checks were seen to fail on a copy of the repository with four places
in each queue (``QUEUE_DEPTH = 4`` and ``SEQ_W = 3`` in ``llc_tag_pkg.sv``), in the
bench check of ``signoff run signoff/llc_tag.toml --only lock,design,bench``. The
``workload`` and ``contend`` runs ended in ``BENCH FAIL`` and the other ten passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Window or case
     - Interval (cycles)
   * - ``workload``
     - requests alone, misses and fills, fills alone
     - 2.000, 2.987, 3.990 (``FIGURE lookup_interval_cycles 3.990``)
   * - ``contend``
     - 400 READ misses with their fills
     - 2.994 (796 acceptances over 2,380 cycles)
   * - ``contend``
     - 200 bypass fills alone
     - 3.990 (200 acceptances over 794 cycles)
   * - ``contend``
     - 400 READ hits beside 400 bypass fills
     - 2.999 (800 acceptances over 2,396 cycles)

Mutants
-------

The mutants check of ``signoff`` draws 30 mutants over all modules and 20 more in
control logic, and repeats the twelve runs above on each. A mutant is caught when
a run fails or hangs. The bars are 26 of 30 and 14 of 20.

The latest run (``signoff run signoff/llc_tag.toml -j 5 --only
lock,design,bench,coverage,mutants`` at commit c3a5f34) caught 28 of 30 mutants
over all modules and 18 of 20 in control logic, and passed. Seven survivors of earlier runs were
answered with the stimulus named below:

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
     - ``victim_hold``, a READ held behind the second record with seven responses
       ahead
   * - cause bit 1 of the fifth victim-queue place inverted in the line compare
       that holds a response
     - ``victim_hold``, a READ held behind the eviction of its line at each place
   * - one stage of the age compare of the victim choice inverted
     - ``forward``, the five ageing patterns

The last mutant caught earlier only by chance in random traffic, and was lost when
the stimulus changed.

Mutants not caught
~~~~~~~~~~~~~~~~~~

The seven mutants below were not caught in the latest run. By the arguments
given, each of the four survivors changes internal state but no output in any
cycle, and the runs described after the table found no output that they change.
No test was added for them. They are not proved equivalent, because the command's
own proof of them was left undecided. The numbers are those of
``mutants/mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 40 10 20

   * - No.
     - Mutant
     - Verdict
     - Why it is not caught
     - Test
     - Run that showed it
   * - 10
     - The trainer's read and write flags are not cleared by reset
       (rtl/trainer.sv, line 18).
     - survived
     - A training in flight when reset arrives still reads its weight row and
       writes it back within two edges. The write falls in the reset or in the
       clearing sweep. The sweep has the write port first and writes every weight
       row 32 times before the first request is accepted, so no prediction can
       see the stray write. The unit clock enables already include reset and the
       sweep.
     - none, equivalent at the ports
     - Bench on the mutant, 12 of 12 runs pass. Lockstep, no port difference,
       151 stray weight writes during reset, no weight row different after any
       of 375 sweeps.
   * - 11
     - PC bit 0 inverted in the table 4 index (rtl/feature_hash.sv, line 11).
     - survived
     - The index drives the prediction read, the slot select, the forwarding
       compare and the sampler, which keeps it for training. All of them see the
       same inverted bit, so table 4 holds its weights with neighbouring slots
       swapped. Every sum is unchanged, and so is the aliasing of PCs, because
       inverting a bit maps indices one to one. The sweep writes every slot to
       zero, so the swap is invisible from the start.
     - none, equivalent at the ports
     - Bench on the mutant, 12 of 12 runs pass. Lockstep, no port difference,
       up to 126 of 128 rows of table 4 different, each one exactly the RTL's row
       with slots swapped in pairs.
   * - 93
     - ``s3_tag_valid`` stuck at 1 (rtl/tag_select.sv, line 76).
     - survived
     - The S4 entry and write registers are then loaded in every cycle that the
       tag clock runs. The extra loads come when S3 is empty, which reloads the
       same values, or when S3 holds a CONFIG or a reserved opcode. S4 then holds
       no tag operation, so the write registers, the forwarding to S2 and the
       victim record all ignore the S4 entry registers until the next tag
       operation loads them again. A reset clears them, and the write registers
       behind them, before the first write of the sweep.
     - none, equivalent at the ports
     - Bench on the mutant, 12 of 12 runs pass. Lockstep, no port difference,
       S4 registers different in 417,926 cycles, none of them with a tag
       operation or a fill's victim record in S4.
   * - 106
     - The victim queue's pop count is reset to 1 instead of 0
       (rtl/victim_queue.sv, line 95).
     - survived
     - The push, hold and pop sequence numbers are all the pop count plus an
       offset, and the response queue compares them only for equality, modulo 16.
       A start value of 1 moves every one of them by one, so every held response
       is released at the same edge.
     - none, equivalent at the ports
     - Bench on the mutant, 12 of 12 runs pass. Lockstep, no port difference,
       pop count and the wait sequence of every held response exactly one
       higher, 13,990 held responses released.
   * - 19
     - ``scan_en`` stuck at 0 at the SE pin of the tag unit's clock gate
       (rtl/clock_gate.sv, line 10).
     - set aside
     - It can show only while ``scan_en`` is high, and ``[[inserted]]`` in
       signoff/llc_tag.toml holds ``scan_en`` at 0. The command sets such a
       mutant aside without proof and draws another.
     - not applicable
     - latest run, note "set aside by rule, without proof, and redrawn: 19, 24.
       Each changes only a RAM's idle pins, unused reads or order of words, or
       scan mode"
   * - 24
     - Bit 4 of the tag macro address inverted (rtl/tag_writeback.sv, line 128).
     - set aside
     - One address bit of the tag macros is inverted at every access, so each
       way holds its words in another order. The command sets aside such a
       mutant on macros with a kit RAM's pin names, without proof, and draws
       another.
     - not applicable
     - latest run, same note
   * - 100
     - ``capture`` stuck at 1 in a tag way (rtl/tag_way.sv, line 43).
     - equivalent
     - The command proved that no output changes and drew another mutant. The
       capture registers are then loaded in every cycle, but only S2 of the
       operation that read the macros uses them.
     - not applicable
     - latest run, proved equivalent

The bench and lockstep runs in the table and below were made on the RTL with four
places in each queue and 3-bit sequence numbers, and were not repeated with eight
places, under other mutant numbers (8, 9, 92, 104 and 99). The arguments hold for
eight places. The latest run drew the same seven mutants and gave each the same
verdict.

The survivors were checked in two ways, both in scratch folders outside the
repository. You can repeat any mutant run with the ``.cmd`` file beside its log in
``mutants/runs/``.

First, the bench was compiled against the command's mutant netlist
(``mutants/mutated.v``) with the command's own Verilator line, and the twelve
runs were repeated with ``+signoff_mutant=N`` and the command's other plusargs.
All 48 runs of these four mutants ended in ``BENCH PASS``. The same
twelve runs with a mutant that inverts a bit of the pop count, which the check
catches, all ended in ``BENCH FAIL``.

Second, a lockstep simulation ran three copies of the block side by side: the
RTL, the command's mutant netlist, and a copy of rtl/ with the same change made
by hand, which keeps the internal names. Every output of the two mutants was
compared with the RTL in every cycle from the end of the first sweep, valid or
not. The stimulus is random and ignores the mesh stop's duties. It sends
requests of every opcode, CONFIG writes and fills, mostly to three sets of which
two are sampled. Both receivers stall for long stretches, and a reset of 1 to 8
cycles comes about every 16,000 cycles, nearly always while a training is in
flight.
The simulation reaches inside the design to measure the internal differences, so
it is not part of the testbench. Each mutant was run with seeds 1, 2 and 3 for
2,000,000 cycles each, from a start of zeros.

.. list-table::
   :header-rows: 1

   * - Figure, over the three seeds
     - Value
   * - resets (while a training was in flight)
     - 373 (371)
   * - responses taken, victim records taken
     - 530,338, 55,196
   * - trainings, held responses released
     - 123,668, 13,990
   * - cycles with a CONFIG or reserved opcode in S3
     - 118,443
   * - output differences, the four survivors
     - 0 in every run, for both the netlist and the hand copy
   * - output differences, the pop count mutant of the netlist with seed 1 over 200,000
       cycles
     - 189,759 cycles

Coverage
--------

The latest coverage run (``signoff run signoff/llc_tag.toml -j 5 --only
lock,design,bench,coverage,mutants`` at commit c3a5f34) reached 100% of lines (595
of 595) and 99.2% of branches (236 of 238). The two arms not taken are the counts of an event in the
clearing cycle of a counter (``config_regs.sv`` lines 131 and 132), which no
stimulus at the ports reaches, as the section on release 1.1 explains.

Listed misses
-------------

All twelve runs pass against the RTL. Mutants 10, 11, 93 and 106 of the mutants
check survive, as the command counts them. They are listed here as misses of
the check, although neither the arguments nor the runs in the section on mutants
found an output that they change.

Release 1.1: counter clear
--------------------------

The model clears a counter on a CONFIG write to it, whatever
the data, after reading the value that the response carries. Because the model
takes operations in acceptance order, the CONFIG order of the clear follows, and
every CONFIG response of every run is compared against it. The cases of the clear
are appended to three runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases added
   * - ``config``
     - Read and clear after 6 skips. A read with the write flag low keeps the
       count, and a write of all ones clears it. Skips 2 and 4 cycles before the
       CONFIG are in the returned value, and one 8 cycles after it counts from
       zero. SAMPLE_SKIPS is driven to saturation (66,000 skips), reads ffff, is
       cleared and counts 1. Random clears are mixed with injections and
       sample-select writes in traffic.
   * - ``errors``
     - Read and clear after 3 corrected and 2 poisoned ways planted by injection.
       Errors found 4 and 2 cycles before the CONFIG are in the value, and errors
       6 and 8 cycles after it count from zero, once by requests and once by
       fills. Two rounds of five back-to-back CONFIGs, 6 cycles apart: a clear of
       one counter keeps the other, a read does not clear, and the write data is
       unused. The corrected half of ERROR_COUNTS is driven to saturation (65,600
       errors), reads 0000ffff, is cleared and counts 1.
   * - ``reset_edge``
     - A reset at each of E0 to E7 of a clearing CONFIG, with a skip and a
       corrected error from the operations just before it. Both counters read 0
       after the sweep and count from zero again.

With these cases, the 1.0 RTL fails the ``config``, ``errors`` and ``reset_edge``
runs (for example ``config cycle=6466: expected value=00000006, observed
0000000d``, run 009), and passes the other nine.

Coverage of the 1.1 RTL reaches 100% of lines and 99.1% of branches. The two arms
not taken are the counts of an event in the clearing cycle
(``config_regs.sv`` lines 131 and 132). No stimulus at the ports puts an event in
that cycle: a CONFIG applies in S4, where only the CONFIG itself stands, and the
four-cycle guard keeps a newer operation out of S1. In run 009 the one mutant
drawn in the clear (``clear_skips`` stuck at 1) was caught. The uncorrectable
half of ERROR_COUNTS is cleared only from small counts, because saturating it too
would take another 525,000 cycles.

Release 1.2: dead marking and corrected write-back
--------------------------------------------------

In the model a READ_UNIQUE hit takes age 0 whatever the verdict. The model writes
back every corrected way, and before these cases no case made a dead hit on a
corrected way at age 3 with its state unchanged, so the erratum of 1.0 and 1.1 was
not seen. The cases are appended to two runs, each in sets of its own.

Ages are not seen at the ports. A case shows an age through the victim of a later
fill to the full set, and a write that changes nothing through where an armed
injection lands.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases added
   * - ``forward``
     - With DEAD_THRESHOLD at -256, a dead READ_UNIQUE hit on each way in turn,
       then a fill 2, 4 or 6 cycles later (the last from the macros): the victim
       is way 0, or way 1 when the hit was on way 0. A READ_UNIQUE and a dead READ
       in one set, with fills 2 and 4 cycles after the READ: the READ's way is the
       victim. A READ then a READ_UNIQUE two cycles later, fill at four. A
       READ_UNIQUE on a way left at age 3 by an earlier dead READ is written to
       age 0. Exclusive lines inserted at age 3, where a READ_UNIQUE changes only
       the age. With the dead or the predictor enable clear nothing changes. Every
       round checks the response's dead bit.
   * - ``errors``
     - For every way, a one-bit error planted by the fill, the line installed at
       age 3 as SHARED_CLEAN or SHARED_DIRTY, a dead READ six cycles later (hit,
       corrected and dead), and a second read six cycles after that, which must
       find no error; ERROR_COUNTS must read 14. The same with exclusive lines and
       READ_UNIQUE. A dead READ_UNIQUE on an exclusive line at age 0 changes
       nothing, so an armed injection must stay for the next WRITEBACK.

With these cases the 1.1 RTL fails the ``forward``, ``errors`` and ``train`` runs
and passes the other nine (run 010):

.. list-table::
   :header-rows: 1

   * - Case
     - First failing line on the 1.1 RTL
   * - Dead READ_UNIQUE on each way (``forward``)
     - ``cycle=7520: victim mismatch``: the READ_UNIQUE's own way 0 leaves, where
       way 1 is expected
   * - READ_UNIQUE and dead READ in one set, with forwarding
     - ``cycle=9046``, ``9168``, ``9284`` and ``9392``: the READ_UNIQUE's way
       leaves, where the READ's is expected
   * - READ_UNIQUE on a way at age 3
     - ``cycle=9512``: way 4 leaves, where way 0 is expected
   * - Dead READ on a corrected way at age 3 (``errors``)
     - ``cycle=547708: response mismatch``: the second read shows ``corr=1``, and
       ERROR_COUNTS reads 00000029 where 0000000e is expected
   * - Dead READ_UNIQUE on a corrected exclusive way
     - ``cycle=548114``, the same form
   * - Armed injection after an unchanged way
     - ``cycle=548548``: the 1.1 RTL writes age 3 and takes the injection
   * - Random traffic (``train``)
     - ``cycle=6068: victim mismatch`` after a dead READ_UNIQUE

The enable-clear rounds and the response's dead bit pass on 1.1 too, because 1.2
does not change them. The dead READ victim checks fail on 1.1 only through the
READ_UNIQUE on a lower way that each is paired with. Bench runs with only one of the
two changes applied to the RTL fail as well: with only the corrected term,
``forward``, ``train`` and two checks of ``errors`` fail, and with only the age
change, the M3 READ pass fails. The RTL simulation of the twelve runs took 14.6 s in
a bench-only run of the sign-off command.
