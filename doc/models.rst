Protocol models
===============

Two Murphi models check the rules by which ``llc_tag`` orders its messages and
its pipeline. ``model/messages.m`` holds the messages between the mesh stop, the
block and miss handling on one set. ``model/pipeline.m`` holds the tag pipeline
and the weight-row forwarding cycle by cycle. Both are checked exhaustively by
Rumur at the smallest sizes at which requests collide. You run them with
``make model`` (Debian package ``rumur``). The target compiles each generated
verifier with ``-O2 -mcx16``, runs it on two threads, and fails on any error, on a
run without the "No error found" summary and on a run longer than five minutes.
It is not part of CI.

Message model
-------------

The block handles one operation at a time, in acceptance order, on one set of two
ways that three lines compete for. The mesh stop sends READ, READ_UNIQUE,
WRITEBACK and INVALIDATE with three transaction IDs, and takes responses. Miss
handling takes victim records, reads memory when it takes a miss response and
sends the fill, with or without bypass. The data bank is kept as the data of each
way. Up to three operations are in flight, and both queues hold three items with
the room reservation of the specification (a request keeps one response place and
one victim place, a fill two victim places). One uncorrectable tag error may strike
any way at any time, which brings in error reports.

The model follows where the newest data of every line is. A WRITEBACK makes its
data the newest at the point where it is handled, so that every other copy becomes
stale. The checks are:

- ownership: a line is held in at most one way, and no fill installs a line after an
  INVALIDATE of it was accepted;
- data: the newest data of every line is kept in memory, in a way, in a queued
  victim record or in a WRITEBACK still in flight, a hit never reads stale data, no
  fill installs stale data, and a clean way equals memory;
- order: no response leaves while a victim record of its line that was queued
  before it is still in the queue, and the mesh stop never receives a response for
  a transaction that it does not have in flight;
- deadlock: every state has a successor that changes it, and no queue overflows.

Pipeline model
--------------

The pipeline model advances every register at each rising edge. Operations are
accepted at read-slot edges only, at most one in every two cycles, with the readies
computed one edge earlier from the queue room. Each operation reads its set at
E1, selects its entries in S2 from the operation two cycles older (S4), else the
one four cycles older (just written), else the macro, and gives its bank commands
at E4 and E5, its response and victim record at E5, its tag write and error report
at E6. Requests compare their line with the queued victims in S4 and load the
number of records they must wait for into the response queue. A READ reads one
weight of two rows of two slots at E1, and may train at E6 and E7. The weight
macro returns the old row when a read and a write of one row share an edge, so the
prediction takes the merged row that the trainer writes.

A shadow handles every operation one at a time in acceptance order. At S2 each
operation's hit, hit way and state, poisoned ways, victim and installed way, and
the set that it writes back, must equal the shadow's. Each prediction must equal
the shadow weights, which take each training at its own write edge. The model
also checks that no response or victim record is lost to a full queue, that at
most one bank command is loaded at any edge, that no response leaves ahead of a
victim record of its line made before it was loaded, and that an idle tag array
equals the shadow. Because miss handling can take a victim record at any edge, a
held response whose count never exceeds the victim queue's occupancy always
drains, which the model checks as an invariant in place of a liveness search.

What the models leave out
-------------------------

- RRIP ages. The message model picks any usable way as the victim, which covers
  every choice that ages could make. The pipeline model evicts the lowest-numbered
  usable way.
- More than one way in the pipeline model. It holds one way of set 0 with two tags.
  Set 1 holds one line, takes only READs and never changes, so it is there only to
  meet the set compare of the forwarding select. With two ways and three tags in
  two sets the run did not finish in five minutes (over 23 million states with the
  tag path alone). The choice of the lowest-numbered invalid way and write enables
  across several ways are therefore not checked.
- READ_UNIQUE in the pipeline model, which differs from READ only in the state bits
  below the dirty bit. States are reduced there to invalid, clean and dirty.
- CONFIG and its four-cycle gap, the turn bit between the two readies (either ready
  may be taken), reset and the clearing sweep.
- Single-bit correction, and error injection through INJECT_LOW and INJECT_HIGH.
  The pipeline model starts with at most one uncorrectable entry in set 0.
- The sampler and its skip rule. Training always targets slot 0 of row 0, which
  predictions of either row and either slot meet, and the choice to train is free.
- Queue depths of four. Both models use three, which is the smallest depth at which
  three requests, or a fill and a request, can follow each other back to back.

Decisions
---------

- The mesh stop's duty is taken to start when it sends a READ or READ_UNIQUE: it
  sends no request for a line while a READ or READ_UNIQUE of that line is
  unanswered or its miss is outstanding. The specification starts the duty at the
  miss response, and the model then fails (see the counterexamples below).
- "Queued before it" in the response hold is read as queued before the response is
  loaded, which is the same as made by an operation accepted before the request.
  Read as "before the request was accepted", it would let a request answer ahead of
  the dirty victim of a fill accepted two cycles earlier.
- A forwarded entry is the rewritten one. A poisoned way leaves S3 as INVALID
  without its poison bit, so the next two operations see it as a free way and do
  not report the error again. Forwarding the poison bit too, as the plan words it,
  reports the error a second time and keeps the way from being used, and the model
  flags that against handling in acceptance order.
- A fill from miss handling carries a clean state (SHARED_CLEAN for a READ miss,
  EXCLUSIVE_CLEAN for a READ_UNIQUE miss). Miss handling reads memory when it takes
  the miss response.
- The data of a WRITEBACK that misses reaches memory when the mesh stop takes its
  response.
- Miss handling takes victim records independently of sending fills. If
  ``victim_ready`` waited on ``fill_ready``, a full victim queue would stop both.
- A prediction read and a training write of one row at one edge give the
  prediction the old row merged with the trained slot, not the write data, which
  repeats the new weight in every slot.

Counterexamples in the rules
----------------------------

Each of the following is a testbench case.

The duty of the mesh stop as specified leaves a gap between acceptance of a miss
and its response (message model with ``HOLD_FROM_REQUEST`` false):

1. READ_UNIQUE L is accepted and misses. INVALIDATE L is accepted before the miss
   response is taken and is answered as a miss. The fill of L is then accepted and
   installs L, so a copy survives the INVALIDATE.
2. READ L is accepted and misses. WRITEBACK L is accepted and misses. Miss handling
   takes the READ's response and reads the old data from memory, then the
   WRITEBACK's response sends the new data to memory. The fill installs L clean
   with the old data, and a later hit reads stale data.

The rule for error injection says that the first operation of the set accepted six
or more cycles after the injecting one reads the error from the macro. The
forwarding rules disagree: if an operation of the same set was accepted two cycles
after the injecting one, an operation accepted six cycles after takes that
operation's clean entries by forwarding and does not see the error, and the
error is seen only by a later operation that reads the macro. An operation that
changes the way before then overwrites the error. This follows from the
forwarding that the pipeline model checks, but injection itself is not modelled.

Seeded faults
-------------

Each fault below was planted in a scratch copy of a model, outside the
repository, and each was caught. The rows give the first error of each run.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Error reported
     - States
   * - pipeline
     - victim compare in S2 in place of S4
     - a response left ahead of a victim record of its line (fill of tag 1 evicts
       dirty tag 0, READ of tag 0 two cycles later)
     - 312,649
   * - pipeline
     - older entry forwarded in place of the newer
     - an outcome differs from handling in acceptance order
     - 140,280
   * - pipeline
     - forwarding from S4 without the set compare
     - an outcome differs from handling in acceptance order
     - 2,228
   * - pipeline
     - poison bit forwarded with the rewritten entry
     - a set differs from handling in acceptance order
     - 323
   * - pipeline
     - write data forwarded to the prediction in place of the merged row
     - a prediction missed the training written at its read edge
     - 18,808
   * - pipeline
     - no weight forwarding at the shared edge
     - a prediction read a stale weight
     - 17,314
   * - messages
     - no response hold behind queued victim records
     - a response overtook a victim record of its line
     - 48,592
   * - messages
     - the same, with the order check removed
     - the newest data of every line is kept (a WRITEBACK answer overtakes the dirty
       victim of an INVALIDATE, whose old data then overwrites memory)
     - 8,286 (queues of two)

Results
-------

The last run of ``make -f model/model.mk model`` passed with Rumur 2025.02.02 on
two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     - 4,631,317
     - 14,273,329
     - 87
     - no error
   * - pipeline
     - 971,016
     - 7,496,896
     - 67
     - no error

Note that Rumur runs a ``for i := 0 to n - 1`` loop once when ``n`` is 0, so the
models loop to the fixed depth and test the count inside.
