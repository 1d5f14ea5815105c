Descriptor table model checking
===============================

The descriptor table is the one place in the block where requests from
different slices meet on one address, and its update pipeline reads an entry
at edge 2 and writes it at edge 5. Two Murphi models check it before its RTL:
``model/desc_pipeline.m`` follows the update pipeline cycle by cycle, and
``model/desc_protocol.m`` follows the messages between the slices and the
table. Both are explicit-state models run by rumur. ``make model`` builds and
runs them, and then runs every broken copy in ``tests/faults/``, each of which
must stop with the error that its first line names. The target runs outside
CI.

Both models use the smallest size at which requests collide: two slices, and
two tiles that share one table entry (same bank and row, different tags).
The two tiles lie in different write-back lines. In the examples below they
are A = 0x000000 and B = 0x000800.

Pipeline model
--------------

Each rule firing is one core clock edge. The rule's parameters are the
inputs in that cycle: what each slice launches on ``desc_req_*`` (nothing, or
A or B with a value) and whether the fabric takes a beat. The model holds
every table of the pipeline:

* the credit counter of each slice and the table's request queue per slice;
* the stage registers after edges 2, 3 and 4, with the forwarded entry and
  the read data after edge 2 and the victim after edge 4;
* the bank's row, written at edge 5;
* the victim queue, the write-combining buffer (one line) and the register
  that offers a line to the fabric merge;
* the memory image of both descriptors.

A golden entry and a golden value per tile are updated at edge 4 in the order
of acceptance. The checks are:

=====================================  ==============================================
Check                                  Property
=====================================  ==============================================
update read a stale entry              The entry seen at edge 4 (read or bypassed)
                                       equals the golden entry, so the last accepted
                                       update wins.
victim is not the latest value         A victim carries the newest value of its tile.
newest descriptor of every tile ...    In every state the newest copy of each tile
                                       (table, victim queue, buffer, fabric register,
                                       memory) holds its golden value.
bank read and write in one edge        No edge reads and writes one bank.
victim lost                            A victim always finds room.
credit overflow, request queue         No slice holds more credits than it was
overflow, credits and requests add up  granted, and no queue takes a request while
                                       full.
request waits too long                 A queue head waits at most 4 cycles unless the
                                       write-back path is full.
queue drains (liveness)                From every state each queue can empty, and no
                                       state is a deadlock.
=====================================  ==============================================

Values are data independent (they are only copied and compared), so the model
lets at most one request carry the marked value 2 at a time, while no copy of
an earlier marked value is left. A lost or stale update is still seen, and the
state count drops by two orders of magnitude.

Protocol model
--------------

Each rule is one message or one step of the table. The table starts in its
reset sweep, then grants each slice its credits as separate grant messages.
A slice opens a tile, closes it and sends an update with its slot number,
spending a credit. The table serves a queued update as one atomic
read-modify-write of the entry (the pipeline model covers its timing) and
returns a response with the slot and a credit. A flush holds new tiles off,
waits until every slice is idle, writes back the dirty entry and marks it
clean, drains the write-combining buffer and then checks that memory holds
the newest descriptor of every tile.

A message that the receiver's state does not expect is an error: an update
during the sweep, an update after the flush sweep has started, a response
with no update outstanding or with another slot than the oldest, a grant that
would raise the credits above the grant, or a request into a full queue. The
liveness checks require that every flush can finish and that every slice can
receive all its responses.

Results
-------

Runs on 4 threads, code compiled with ``cc -O2 -mcx16``.

=================  ===========  ======  ======================================
Model              States       Time    Result
=================  ===========  ======  ======================================
desc_pipeline      960,277      62 s    No error (15 s without the liveness
                                        pass)
desc_protocol      4,661,937    71 s    No error
=================  ===========  ======  ======================================

Each broken copy stops with its own error:

=====================================  ==============================================  ===========
Patch in tests/faults/                 Error                                           States
=====================================  ==============================================  ===========
desc_pipeline_no_bank_stall            bank read and write in one edge                 380
desc_pipeline_bypass_one_ahead         update read a stale entry                       1,934
desc_pipeline_no_writeback_wait        victim lost                                     358,301
desc_protocol_flush_no_barrier         update after the flush sweep started            308
desc_protocol_credits_at_reset         credits add up                                  1
=====================================  ==============================================  ===========

What the models leave out
-------------------------

Both models were cut down to run within five minutes. With four credits per
slice, as in the design, neither finished, so they run with two. In the
pipeline that still gives four updates outstanding, one more than the stages
from edge 2 to edge 5 hold, and every bypass distance and stall is reached.
The queue-full check therefore runs at a depth of two.

The models do not contain ECC errors or error injection, the corrected and
uncorrectable responses, a core reset in mid-traffic, more than one bank or
row, four slices, a write-combining buffer of more than one line, or the
descriptor base register. The pipeline model starts after the reset sweep and
has no flush. The protocol model does not time the pipeline, treats the
fabric as a register that is eventually taken, and does not model the egress
sectors that go ahead of each update. These are covered by the testbench.

Findings and decisions
----------------------

The following rules were decided with the models and belong to the table's
specification. Each counterexample is written as a directed case in
``tests/cases/desc_*.txt``.

**Bypass.** The entry that an update writes is fully given by its own request
(tag, valid, dirty, plane count and state), and the old entry only decides
hit or miss and the victim. So at edge 2 the chosen request is compared by
bank and row with the updates then in edges 3, 4 and 5, the youngest match is
taken from its request fields, and the result is registered with the request.
At edge 3 a forwarded entry replaces the macro's read data before the tag
compare. No later compare is needed, because every update accepted after edge
2 is younger. A same-entry update in edge 2 therefore sees the entry as the
youngest older update of that entry left it: the same tile answers ``HIT``,
another tile answers ``MISS`` and writes back that update's plane count and
state. A bypass that covers only the update one cycle ahead reads the stale
entry at distance two (``tests/cases/desc_bypass.txt``, case 2).

**ECC on a bypassed entry.** The macro's data is not used when an entry is
forwarded, so its check result is ignored. A bypassed update answers ``HIT``
or ``MISS``, never ``CORRECTED`` or ``UNCORRECTABLE``, and counts nothing.

**Bank stall.** At edge 2 the round-robin skips a slice whose queue head goes
to the bank that is written at that edge, and looks at the next slice. The
pointer moves only past the slice that is chosen. The update in edge 5 can
therefore never match the bypass compare. Without the stall the model reads
and writes one bank in the fifth cycle (``tests/cases/desc_bank_stall.txt``).
With two slices and one bank a queue head waits at most 4 cycles.

**Write-back space.** Nothing after edge 2 can stall, so a victim can never
wait for the write-combining buffer. The plan had no rule for a full buffer,
and with ``fab_ready`` low and two tiles evicting each other the model lost
the fifth victim. Victims now enter a four-entry queue in front of the buffer,
and edge 2 chooses a request only while the queued victims plus the updates
in edges 3 to 5 number fewer than four. The buffer takes one victim per cycle:
it merges it into its own line, fills an empty line, or moves its oldest line
to the fabric merge when that register is free. This wait is contention from
fabric back-pressure and is not covered by the seven-cycle bound
(``tests/cases/desc_writeback_backpressure.txt``).

**Credits.** A slice starts with no credit. The table grants four after the
sweep that follows a core reset and returns one with each response, at edge
5, so a slice can launch its next request one edge later. The flush sweep
grants nothing. In every state a slice's credits, its queued and in-flight
updates and the grants not yet delivered add up to the grant. A slice whose
credits survive reset would hold more than its queue can take
(``tests/cases/desc_flush_barrier.txt``, cases 2 and 3).

**Flush barrier.** The table's flush sweep starts only when every slice is
idle, and the model's broken copy that starts it at the flush request takes an
update after the sweep has passed (design review R7,
``tests/cases/desc_flush_barrier.txt``, case 1).

**Order.** Updates take effect in the order in which edge 2 accepts them, and
responses to one slice return in the order of its requests with their slot
numbers.
