Interface specification
=======================

The block ``llc_tag`` holds the tags of one last-level cache slice, 2,048 sets of
``WAYS`` ways, and a perceptron reuse predictor. Requests from the mesh stop look
up a line and are answered on the response channel. Fills from miss handling
install lines, and the lines that they displace leave on the victim channel. Every
hit, write-back and install is passed to the slice's data arrays as a data-bank
command. This document gives what is seen at the ports and in the configuration
registers, with the cycle at which each output appears, so that you can verify
the block from it. ``WAYS`` is 14, as doc/plan.rst derives.

Every signal is synchronous to the rising edge of ``clk``. A transfer on a
valid/ready channel takes place at an edge at which both are sampled high. A valid,
once high, stays high with its data unchanged until the transfer or a reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - slice clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - south
     - request handshake
   * - ``req_flit``
     - in
     - 80
     - south
     - request flit
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - south
     - response handshake
   * - ``rsp_data``
     - out
     - 64
     - south
     - response
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - west
     - fill handshake
   * - ``fill_data``
     - in
     - 64
     - west
     - fill
   * - ``victim_valid``, ``victim_ready``
     - out, in
     - 1, 1
     - west
     - victim handshake
   * - ``victim_data``
     - out
     - 56
     - west
     - victim record
   * - ``bank_cmd_valid``
     - out
     - 1
     - east
     - data-bank command strobe, no backpressure
   * - ``bank_cmd``
     - out
     - 24
     - east
     - data-bank command

Every output is driven by a register. ``req_ready`` and ``fill_ready`` never
depend on an input of the same cycle.

Addresses
---------

A physical address has 44 bits. Bits [5:0] are the line offset, bits [16:6] the
set and bits [43:17] the tag. A line address is bits [43:6] of the address, 38
bits, and carries both set and tag.

Request flit
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [43:0]
     - physical address
   * - [59:44]
     - PC signature of the requesting core
   * - [63:60]
     - opcode
   * - [70:64]
     - transaction ID
   * - [76:71]
     - requesting core
   * - [79:77]
     - reserved, ignored

A CONFIG flit reuses the address field: [31:0] hold the write data, [35:32] the
register number and [36] the write flag (1 writes, 0 only reads).

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Opcode
     - Meaning
   * - 0
     - READ
     - read a line for sharing
   * - 1
     - READ_UNIQUE
     - read a line for ownership
   * - 2
     - WRITEBACK
     - a core returns a dirty line
   * - 3
     - INVALIDATE
     - remove a line from the slice
   * - 4
     - CONFIG
     - read or write one configuration register
   * - 5 to 15
     - reserved
     - answered with the bad-opcode flag, no other effect

The mesh stop assigns transaction IDs. No two transactions in flight at the slice
share an ID, counting a request from its acceptance until its response is taken
and, for a miss, until its fill is accepted.

The mesh stop also never has a request for a line accepted while a READ or
READ_UNIQUE of that line is outstanding as a miss, counting from the acceptance of
that READ or READ_UNIQUE until its fill is accepted. It learns of the miss only from
the response, so it holds a second request for a line until the first is answered,
unless it knows that the first will hit. The block checks neither rule.

Response
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - transaction ID
   * - [10:7]
     - opcode of the request
   * - [11]
     - hit
   * - [15:12]
     - hit way, 0 on a miss
   * - [18:16]
     - state of the hit way before the request, 0 on a miss
   * - [19]
     - bypass verdict
   * - [21:20]
     - insertion age verdict
   * - [22]
     - dead verdict
   * - [31:23]
     - predictor sum, two's complement
   * - [32]
     - a single-bit tag error was corrected in the set
   * - [33]
     - an uncorrectable tag error was found in the set
   * - [47:34]
     - poisoned ways, bit w for way w
   * - [58:48]
     - set
   * - [59]
     - bad opcode
   * - [63:60]
     - 0

A CONFIG response carries only the ID, the opcode and, in [63:32], the register's
value before the write. CONFIG and the reserved opcodes neither read nor write the
tags, and take no part in forwarding. A reserved opcode is answered with the ID, the opcode and
the bad-opcode flag, all other bits 0. For a WRITEBACK and an INVALIDATE the
verdict fields hold the predictor's output, which the block does not use.

Fill
----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [37:0]
     - line address
   * - [40:38]
     - state to install
   * - [47:41]
     - transaction ID of the miss
   * - [48]
     - bypass, as the miss response gave it
   * - [50:49]
     - insertion age, as the miss response gave it
   * - [63:51]
     - reserved, ignored

Victim record
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [37:0]
     - line address; for an error report, the set in [10:0], the poisoned ways
       in [24:11] and zeros above
   * - [40:38]
     - state of the line, 0 in an error report
   * - [44:41]
     - way, 0 in an error report
   * - [46:45]
     - cause: 0 eviction by a fill, 1 invalidation of a dirty line, 2 error report
   * - [53:47]
     - transaction ID of the fill or request that caused it
   * - [55:54]
     - 0

Data-bank command
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - operation: 0 READ, 1 WRITE_BACK, 2 READ_VICTIM, 3 WRITE_FILL
   * - [5:2]
     - way
   * - [16:6]
     - set
   * - [23:17]
     - transaction ID

The data bank has no backpressure and samples ``bank_cmd`` at every edge at which
``bank_cmd_valid`` is high.

Tag entries and states
----------------------

Each way holds, for each set, a 27-bit tag, a 3-bit state and a 2-bit age
(re-reference prediction value, 0 nearest), stored as a (39,32) SEC-DED codeword.
A way is valid when its state is not INVALID.

.. list-table:: States
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 000
     - INVALID
     - no line
   * - 001
     - SHARED_CLEAN
     - data equals memory, no core owns it
   * - 010
     - EXCLUSIVE_CLEAN
     - data equals memory, one core owns it
   * - 101
     - SHARED_DIRTY
     - data newer than memory, no core owns it
   * - 110
     - EXCLUSIVE_DIRTY
     - data newer than memory, one core owns it

Bit 2 is the dirty bit. Codes 011, 100 and 111 are never stored. A fill whose
state is INVALID or one of those codes installs nothing.

A request looks up its line in the valid, unpoisoned ways of its set. The table
gives the outcome. "Dirty" is bit 2 of the hit way's state.

.. list-table:: Requests
   :header-rows: 1

   * - Opcode
     - Outcome
     - New state of the way
     - Age of the way
     - Bank command
     - Victim record
   * - READ
     - hit
     - dirty bit kept, 01 below it
     - 3 if dead, else 0
     - READ
     - none
   * - READ_UNIQUE
     - hit
     - dirty bit kept, 10 below it
     - 0 (3 if dead in releases 1.0 and 1.1)
     - READ
     - none
   * - WRITEBACK
     - hit
     - SHARED_DIRTY
     - unchanged
     - WRITE_BACK
     - none
   * - INVALIDATE
     - hit, clean
     - INVALID
     - 0
     - none
     - none
   * - INVALIDATE
     - hit, dirty
     - INVALID
     - 0
     - READ_VICTIM
     - cause 1
   * - any
     - miss
     - no change
     - no change
     - none
     - none

A miss leaves the set unchanged, apart from error handling. On a READ or
READ_UNIQUE miss, miss handling fetches the line and sends a fill that echoes the
response's bypass and insertion age. A WRITEBACK that misses is answered as a miss,
and its data goes to memory outside the block.

A fill is handled in this order:

1. With the bypass bit set, or an INVALID or unused state, nothing is installed.
   The fill still reads its set, so it corrects and reports tag errors like any
   other fill.
2. If a valid, unpoisoned way of the set already holds the line, that way keeps its
   data and age, and its state becomes the fill's state with the dirty bit ORed in
   from the old state. No victim record and no bank command follow.
3. Otherwise the lowest-numbered invalid way that is not poisoned is chosen.
4. Otherwise the unpoisoned ways are aged. If none has age 3, every unpoisoned
   way's age grows by 3 minus the largest age among them. The lowest-numbered way
   of age 3 is chosen. Its line leaves as a victim record of cause 0, and if it is
   dirty the bank command READ_VICTIM is sent for it.
5. The chosen way receives the fill's tag, state and insertion age, and the bank
   command WRITE_FILL names it.

If every way is poisoned, the fill installs nothing and only the error report goes
out.

Dead marking and corrected write-back (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A READ_UNIQUE hands its line to one core, which will write it, so from release 1.2
a READ_UNIQUE hit takes age 0 whatever the dead verdict. A READ hit still takes age
3 when the verdict is dead. The response's dead field carries the predictor's
verdict for every request, as before. An operation of the same set accepted two or
four cycles later sees the new age.

From release 1.2, a dead hit way is written back when its entry changes or was
corrected. In releases 1.0 and 1.1 a dead READ or READ_UNIQUE hit on a corrected
way that already holds its new state at age 3 is not written, so the error stays in
the macro and ERROR_COUNTS counts it again at the next read of the set from the
macros. This is an erratum of 1.0 and 1.1.

Predictor verdict
-----------------

Every request except CONFIG and the reserved opcodes is given a sum by the
predictor. Six 10-bit feature indices are hashed from the PC signature ``pc``
(flit [59:44]) and the address ``a`` (flit [43:0]):

.. list-table::
   :header-rows: 1

   * - Table
     - Index
   * - 0
     - ``pc[9:0] ^ {4'b0, pc[15:10]}``
   * - 1
     - ``pc[15:6] ^ a[15:6]``
   * - 2
     - ``a[25:16] ^ a[35:26] ^ {2'b0, a[43:36]}``
   * - 3
     - ``{pc[3:0], a[5:0]} ^ pc[15:6]``
   * - 4
     - ``{a[5:0], pc[3:0]} ^ pc[13:4]``
   * - 5
     - ``a[16:7] ^ {pc[4:0], pc[15:11]}``

Table t holds 1,024 weights, six-bit two's complement (-32 to 31), and index i
selects weight i. The sum is the signed sum of the six weights read. The verdict
follows from the sum and the registers below, all compares signed:

- bypass is 1 when the predictor and bypass enables are set and the sum is at least
  BYPASS_THRESHOLD.
- insertion age is 3 when the predictor enable is set and the sum is at least
  DISTANT_THRESHOLD, else 2.
- dead is 1 when the predictor and dead enables are set and the sum is at least
  DEAD_THRESHOLD.

Only a READ hit uses the dead verdict (a READ or READ_UNIQUE hit in releases 1.0
and 1.1). The block never uses the bypass and insertion age of a request itself;
they reach it again in the fill.

Sampler and training
--------------------

A set is sampled when its bits [4:0] equal SAMPLE_SELECT, so 64 sets are
sampled, and bits [10:5] of the set select the sampler row. A row holds eight
entries. Each entry has a valid bit, a 15-bit partial tag, the last sum (9 bits),
a recency rank (3 bits, 0 most recent) and six 10-bit weight indices. The partial
tag of an address is ``a[31:17] ^ {3'b0, a[43:32]}``.

When the training enable is set, every READ and READ_UNIQUE to a sampled set
accesses its sampler row, unless an access to the same row by one of the two
operations accepted just before it (at most four cycles earlier) is still in
flight. Such an access is skipped, and SAMPLE_SKIPS counts it. An access then does
the following:

1. A valid entry with the request's partial tag is a sampler hit. If its last sum
   is greater than minus TRAIN_THRESHOLD, its six weights are each decreased by 1,
   saturating at -32.
2. On a sampler miss, the lowest-numbered invalid entry is replaced, else the
   lowest-numbered entry of the largest rank. If the replaced entry is valid and its
   last sum is less than TRAIN_THRESHOLD, its six weights are each increased by 1,
   saturating at 31.
3. The hit or new entry takes the request's partial tag, sum and indices and rank
   0. Every other entry whose rank is below the entry's old rank (7 for a replaced
   invalid entry) gains 1, saturating at 7.

Training of the request accepted at cycle t changes the weights at cycle t + 7.
The prediction of a request accepted at cycle u reads the weights at cycle u + 1,
so it sees every training of requests accepted at cycle u - 6 or earlier, and none
later.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - No.
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - BYPASS_THRESHOLD
     - [8:0]
     - 120
     - signed bypass threshold
   * - 1
     - DISTANT_THRESHOLD
     - [8:0]
     - 32
     - signed distant-insertion threshold
   * - 2
     - DEAD_THRESHOLD
     - [8:0]
     - 96
     - signed dead threshold
   * - 3
     - TRAIN_THRESHOLD
     - [7:0]
     - 40
     - training threshold, unsigned
   * - 4
     - ENABLES
     - [3:0]
     - 1111
     - predictor, bypass, dead, training (bits 0 to 3)
   * - 5
     - SAMPLE_SELECT
     - [4:0]
     - 0
     - which sets are sampled
   * - 6
     - INJECT_LOW
     - [31:0]
     - 0
     - error-injection mask, codeword bits [31:0]
   * - 7
     - INJECT_HIGH
     - [12:8], [6:0]
     - 0
     - mask bits [38:32] in [6:0], way in [11:8], armed in [12]
   * - 8
     - SAMPLE_SKIPS
     - [15:0]
     - 0
     - skipped sampler accesses, saturating, read only
   * - 9
     - ERROR_COUNTS
     - [31:0]
     - 0
     - corrected errors in [15:0], uncorrectable in [31:16], saturating, read only

Unlisted bits and registers read as 0, and writes to them are ignored. A write to a
read-only register is ignored, apart from the counter clear of release 1.1 below.

While INJECT_HIGH is armed, the next write of a tag entry to the chosen way has the
39-bit codeword XORed with the mask, and the armed bit then clears. A mask with one
bit set plants a correctable error, and one with two bits set an uncorrectable one.
The outcome of other masks is not specified. A way is written only when its entry
changes, is corrected or is poisoned.

The injected error reaches the macro only. An operation takes all entries of its
set from the newest operation of the same set accepted two or four cycles before
it, when there is one, and otherwise reads them from the macros. Such forwarding
passes along a chain of operations, so only an operation that reads the set from
the macros sees the injected error. If an operation of the chain rewrites the way
first, the error is gone.

A CONFIG takes effect for every operation accepted after it and for none accepted
before it. To make that so, the block accepts no request or fill in the four
cycles after a CONFIG.

Counter clear (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, a CONFIG write to SAMPLE_SKIPS or ERROR_COUNTS clears that
register. The response carries the value before the write, as for every CONFIG, so
you can read and clear a counter in one access without losing a count. The write
data is not used, and a write to any other read-only bit is still ignored. Release
1.0 ignores these writes.

The clear keeps CONFIG order. Every skip and error of an operation accepted before
the CONFIG is in the value that it returns, and every one of an operation accepted
after it is counted from zero. An event that falls in the cycle of the clear is
counted after it and is never dropped. A reset clears both counters whatever CONFIG
is in flight, and a counter that has saturated counts again from zero after a clear.

Tag errors
----------

A single-bit error in a way that a request or fill reads is corrected before the
lookup, and the corrected entry is written back. The response sets its corrected
flag, and ERROR_COUNTS counts it, once for each corrected way.

An uncorrectable error poisons the way. A poisoned way is never a hit and never a
victim, and the same operation rewrites it as INVALID with a zero tag and age. A
request reports it in the response (uncorrectable flag and poisoned ways). A fill
reports it by an error-report victim record, sent after the fill's own victim record
if it has one. ERROR_COUNTS counts each poisoned way.

Timing of each operation
------------------------

The block works in slot pairs. A cycle that reads the tag macros is followed by one
that writes them, so at most one request or fill is accepted in every two cycles.
Exactly one of ``req_ready`` and ``fill_ready`` can be high in the cycle before an
accepting edge, and neither in the cycle after it. The choice is made from the
valids sampled one edge earlier: with both waiting the port named by the turn bit is
offered, with one waiting it is offered, and with neither ``req_ready`` is offered.
The turn bit names the port that was not served at the last acceptance, whether or
not both were waiting then. A ready is offered only in the cycle before a read slot,
so in every other cycle at most.

A ready is also held low while the queue that the operation may use has no room
left. The port is chosen first, so when the chosen port lacks room neither ready is
offered. Each operation in flight keeps a place: a request one place in the response
queue and one in the victim queue, a fill two places in the victim queue. Both
queues hold eight items, counting the output register. A place that an operation
does not use is returned at its E5, or at E6 for a fill's second place. A place that
is returned at an edge, or freed by a transfer at that edge, counts for the ready
loaded at the same edge.

While ``rsp_ready`` and ``victim_ready`` stay high from a cycle in which both
queues are empty, the operations in flight keep at most six victim places when a
ready is loaded, so no ready is held low for room. The block then accepts one
request or fill every two cycles for as long as either is waiting, apart from the
clearing sweep and the four cycles after a CONFIG.

Counted from the accepting edge E0 of an uncontended operation:

.. list-table::
   :header-rows: 1

   * - Output
     - Loaded at
     - First sampled at
   * - READ, WRITE_BACK or READ_VICTIM bank command
     - E4
     - E5
   * - WRITE_FILL bank command
     - E5
     - E6
   * - response
     - E5
     - E6
   * - victim record
     - E5
     - E6
   * - error report of a fill
     - E6
     - E7

So a hit gives its bank command 5 cycles after acceptance and its response 6 cycles
after. Responses leave in acceptance order, and victim records in the order they are
made. A response or victim record waits while its queue's receiver is not ready.

Operations that meet
--------------------

The outcome of operations is that of handling them one at a time in acceptance
order, with these additions.

Same set in flight
   An operation sees every change that an older operation made to the set, even
   when that change has not yet been written to the macros. Poisoned and corrected
   entries are seen in their rewritten form.

Same line as a queued victim
   The response of a request is held until every victim record of the same line
   that an operation accepted before it made, or that the request itself made, has
   been taken by miss handling. This includes a record that is loaded after the
   request was accepted, such as the dirty victim of a fill accepted two cycles
   earlier. Later responses wait behind it. A dirty line that is invalidated is
   therefore always taken from the victim channel before the INVALIDATE is answered.

Request and fill on one read slot
   Only one is accepted. The ports take turns as described under timing, and the
   order of acceptance decides the outcome.

Training and prediction on one weight row
   The prediction sees the training as the sampler section states. A training write
   and a prediction read of the same row in one cycle give the prediction the
   whole row as written.

One sampler row
   Two accesses to one row closer than six cycles cannot both update it. The later
   one is skipped and counted.

Configuration in mid-traffic
   As stated under registers, a CONFIG separates older from newer operations.

Two misses of one line
   The mesh stop does not send them. If two fills of one line arrive anyway, the
   second finds the line present and only merges the state, so the line is never
   held twice.

Fill in transit and INVALIDATE or WRITEBACK
   The mesh stop holds back any request for a line whose miss is outstanding, so
   an INVALIDATE cannot be answered before the fill that would bring the line back,
   and a WRITEBACK cannot reach memory ahead of the fetch of the old data.

Reset and the clearing sweep
----------------------------

The block has one clock and one reset. Let R0 be the first edge at which ``rst_n``
is sampled low. ``req_ready`` and ``fill_ready`` are low after R0, and a transfer
accepted at R0 is discarded with every operation in flight. ``rsp_valid``,
``victim_valid`` and ``bank_cmd_valid`` are low after R1. In the cycle after R0
each output shows what it would show without the reset, which can be an item first
loaded at R0. Every item sampled at R0 or R1 belongs to an operation accepted
before R0. Queued items are lost, and configuration registers take their reset
values.

At the first edge at which ``rst_n`` is sampled high again, the block starts the
clearing sweep. It writes every tag entry as INVALID with zero tag and age, every
weight as 0 and every sampler entry as invalid with all fields 0. The sweep takes
4,096 cycles, and ``req_ready`` is first offered at most 4,100 cycles after that
edge. Reset held for any number of cycles gives the same result.

Scan
----

With ``scan_en`` high the block shifts its 16 scan chains from ``scan_in`` to
``scan_out`` at the shift clock of 100 MHz. Every flip-flop is on a chain, and each
chain inverts an odd or even number of times as given by doc/plan.rst. While
``scan_en`` is high no macro is enabled, so shifting never writes a tag, weight or
sampler macro. Shifting overwrites every flip-flop, so reset the block after scan
shift before it takes traffic. Before the chains are stitched, ``scan_out`` is held
at 0.
