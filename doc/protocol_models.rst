Protocol models
===============

The coherence protocol of the slice is checked with two Murphi models before its RTL is written. The
message model holds the home slice, its directory and PAT, the nodes with their caches, the ring and
firmware, and checks ownership, data, order and deadlock. The pipeline model holds stages P0 to X3
cycle by cycle with the CAM, one bank, its update queue and the PAT, and checks that forwarding gives
X3 exactly the directory that a serial execution would give. Both follow the stalls and bypasses S1 to
S7 of the interface specification (section Stalls and bypasses) and nothing more.

You run both with ``make model``, which calls ``bash model/murphi/check.sh``. The script translates each
model with ``rumur``, compiles it with ``cc -O2 -mcx16``, runs it on 4 threads with a limit of 5 minutes
and prints ``PASS`` with the state count, or ``FAIL`` with the first line of the error trace. It exits
non-zero on any error, a missing tool, a time-out or a log without the summary lines. Build products
and logs go to ``build/model``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Wall time (4 threads)
     - Result
   * - ``pe_messages.m``, with the late writeback rule
     - 2 nodes, 2 blocks in one 1-way set, PAT 3 (reserve 1), command queue 3, reply queue 2, stray
       writebacks
     - 1,133,245
     - 6,780,881
     - 68 s
     - no error
   * - ``pe_pipeline.m``
     - 1 node, 3 blocks in one 2-way set, PAT 3 (reserve 1), update queue 4, 12 clock edges from reset
     - 9,069,127
     - 68,470,239
     - 196 s
     - no error

These figures are from one run of ``make model`` after ``fw_rst_n`` was changed to keep the reply
queue. The bounded pipeline run reaches between 8.2 and 9.1 million states, because the threads do not
reach each state at the same depth in every run. Before the stray writebacks were added, the message model reached
294,795 states in 13 s.

Before ``fw_rst_n`` kept the reply queue, two copies of the message model were run with one constant
changed. With ``LATE_WRITEBACK_RULE`` false (the slice without the rule, stray writebacks still sent)
it found no error in 1,026,104 states (56 s). With ``HOLDER_BIT_FROM_DIRECTORY`` true it failed with
``deadlock`` after 38,715 states. On the present model, ``FIRMWARE_RESET_KEEPS_REPLIES`` false gives
the earlier model's 1,023,625 states with no error. A copy that also applies each acknowledgment
when its reply is first read, as the RTL does, failed with ``deadlock`` after 7,202 states: a
``REPLAY`` whose ``SET_FULL`` was already acknowledged was flushed, and its entry waited for ever. The script was also run on copies of the two models with one rule set back to the text that the
specification states (``OWNER_REQUEST_WAITS`` and ``FORWARD_FREED_WAY`` false). Both failed, with
``writeback hits an entry that does not wait for it`` and ``set-full miss while a way is free``.

Message model
-------------

Each node has a cache line per block (I, S, E, M), at most one request outstanding and a writeback in
flight per block. It drops an S copy silently and writes back every E or M copy that it replaces. A node
answers ``SNOOP_SHARED`` or ``SNOOP_INV`` with data when it holds E or M, and without data otherwise,
because it cannot tell whether its writeback has already reached the slice. Ring requests, writebacks
and acknowledgments arrive in any order. Messages on ``sn_*`` reach one node in the order in which
they left the slice. A retry leaves the state unchanged, so it is not a transition of its own.

The slice decides each request at once, with the fast-path table, S1, S5 and S6. An entry sends its
snoops and invalidations, collects the acknowledgments and the owner's data (from an acknowledgment
with data or from a writeback that joins it) and retires when its grant is sent. A set-full miss writes
``SET_FULL``. Firmware reads commands in order and answers ``SET_FULL`` with ``EVICT`` of the victim and
then ``REPLAY``, and ``REQUEST`` (a read in a firmware-only window) with ``DONE``. Its last reply
acknowledges the command. ``fw_rst_n`` may come at any time. Firmware forgets its work, but the replies
that it has already written stay in the reply queue and are executed in order. Firmware then reads
again, oldest first, every command that neither an executed reply nor a queued reply acknowledges
(``FIRMWARE_RESET_KEEPS_REPLIES`` set false flushes the queue instead). The acknowledgment is applied
when the reply is executed rather than when it is first read, which makes no difference here because
S5 retries every firmware-bound request before S6 would, so a command slot freed earlier lets no
request in.

Data is tracked by a flag on every copy (caches, memory, grants in flight, acknowledgments,
writebacks) that is true while the copy holds the block's latest value. A store clears it on every copy
but the writer's. The model checks:

- single writer: a node in E or M is the only node with a copy,
- every cached copy holds the latest value, and every grant carries it,
- at most one PAT entry holds a block, and no command or queue entry is dropped,
- every message is expected in the state that receives it (a grant needs an accepted request, an
  acknowledgment needs a snoop, data needs an entry that waits for it, a writeback needs an owner or
  an entry that waits for it),
- no state without a successor, and from every state a state is reachable in which every accepted
  request is complete (``liveness "slice drains"``).

The model holds the late writeback rule, which the constant ``LATE_WRITEBACK_RULE`` turns off. Correct nodes never send a writeback that the rule retries,
because every writeback comes from a node that the directory names, and an eviction copies the
directory's holders. The model therefore adds stray writebacks: while an eviction of a block is
pending, a node that holds no copy may send one writeback of it (a copy that the ring sent twice, for
example) and sends nothing else until the slice accepts it. The slice retries a writeback, stray or
not, while its block has an eviction whose holder vector leaves out the writeback's node, and
otherwise accepts a stray writeback without effect. A stray writeback from the node that the
directory names as owner is an error. The eviction keeps the holder vector that it took from the
directory, as the RTL does. The deadlock check and ``liveness "slice drains"``, which now also needs
every stray writeback accepted, show that a retried writeback holds up no eviction and is accepted
once the eviction has retired.

It leaves out core reset (``RESET``, ``SYNC``), ``DIR_WRITE``, ``ACK`` replies, parity errors, I/O
windows, windows other than one firmware-only read, the timing of the pipeline, and the data of a
stray writeback, which reaches neither memory nor a cache. Three nodes did not
finish within 5 minutes (more than 12.5 million states), so two are checked.

Pipeline model
--------------

One rule is one clock edge. At each edge the testbench side chooses the request sampled (or none) and
one PAT entry whose owner's data arrives or which retires. Firmware replies (``EVICT`` of the recorded
victim, then ``REPLAY``) arrive between edges. In the cycle of an edge the model does, in this order:
the entry event with S1 cancellation, the X3 decision with forwarding, the bank port for D1 (S4), the
queue write, the bank read, the carrying of CAM hits on the requests ahead, the shift, the entry of a
firmware-started action into D1 (S2), the CAM compare in D1 and the new ``rq_ready``. A beat may still
arrive 2 edges after ``rq_ready`` falls.

The bank returns its chosen way with that way's contents and the valid bits of every way. X3 applies
the update written at the previous edge and every update in the queue, oldest first. It then compares
its view with a serial copy of the directory, to which every X3 decision is applied in order. The model
checks:

- the forwarded valid bits, every way that X3 knows, and its hit result equal the serial directory,
- a miss is set-full only when the serial directory has no free way,
- the bank with the queue applied equals the serial directory, and no two ways hold one tag,
- no update is dropped, no two PAT entries hold one block, and no request joins a retired entry,
- a firmware-started action waits at most 8 cycles for D1.

The update queue is scaled from 8 to 4 entries with the same margin: updates take the port when 2 are
queued (fewer than 3 free), and ``rq_ready`` falls when the queued updates plus the requests in P0 to
X3 number 2 or more. That leaves exactly the 2 late beats, as 6 does for 8 entries. The model leaves
out the command queue (S6), the message port (S7, an entry retires at any cycle), ``DONE``,
``DIR_WRITE`` and parity. At full size (two nodes, PAT 4 with reserve 2, 8 queue entries) 9 edges did
not finish within 5 minutes, nor did two nodes at the scaled size without a bound, so one node is
modeled. A depth of 14 edges did not finish either. The partial runs at the larger sizes (up to 14.7
million states) found no error.

Findings
--------

Each finding below is a counterexample of one of the models, written as a case for the testbench.
Edges count requests sampled on ``rq_*``, with ``sn_ready`` high and every block in bank 0, set 5,
unless stated.

.. list-table::
   :header-rows: 1

   * - Case
     - Requests at the ports
     - Required outcome
   * - Read from the recorded owner
     - Edge 10: ``READ_SHARED`` X from node 3, accepted with ``GRANT_E``. Edge 30: ``READ_SHARED`` X from
       node 3. Edge 32: ``WRITEBACK`` X from node 3 (node 3 wrote the block back before edge 30, and the
       ring delivered the writeback late).
     - The read at edge 30 is accepted and its entry waits for node 3's writeback. The writeback is
       accepted and joins the entry without an update of its own. ``GRANT_E`` to node 3 leaves after edge
       32 with bit 80 low. The directory stays E with owner node 3.
   * - Hit removed by forwarding
     - Edge 10: ``READ_SHARED`` X from node 1 (``GRANT_E``). Edge 20: ``WRITEBACK`` X from node 1. Edge
       22: ``READ_SHARED`` X from node 2.
     - The writeback clears the way. The read reads the way as E for node 1 but finds it free after
       forwarding, so it is a miss that takes that way: accepted, ``GRANT_E`` to node 2, no snoop to node 1
       and no ``SET_FULL``.
   * - REPLAY behind its EVICT
     - Ways 0 to 3 of the set hold A to D. Edge 10: ``READ_EXCL`` E from node 0, which writes
       ``SET_FULL``. Firmware answers with ``EVICT`` of the victim and ``REPLAY`` back to back.
     - The REPLAY takes the way that the EVICT freed, although its lookup read the set full. Exactly one
       ``SET_FULL`` is written for the request, and ``GRANT_M`` to node 0 follows.
   * - Firmware reset between EVICT and REPLAY
     - As above, with ``fw_rst_n`` asserted after the slice has taken the ``EVICT`` and before
       ``REPLAY`` is written, and the ``EVICT`` carrying the acknowledgment of the ``SET_FULL``.
     - Not met by the specification: the command is acknowledged, so it is not sent again, and the entry
       waits for ever. Firmware must acknowledge a ``SET_FULL`` only with its ``REPLAY``. After the reset
       the ``SET_FULL`` is sent again, firmware answers it again and the request completes.
   * - Message order to one node
     - Edge 10: ``READ_SHARED`` X from node 1 (``GRANT_E``). Edge 20: ``READ_SHARED`` X from node 0
       (``SNOOP_SHARED`` to node 1, acknowledged with data, ``GRANT_S`` to node 0). Edge 40:
       ``READ_EXCL`` X from node 1.
     - ``INVALIDATE`` to node 0 leaves ``sn_*`` after ``GRANT_S`` to node 0. If the ring lets it overtake
       the grant, node 0 acknowledges without a copy, takes S afterwards, and node 1 gets M beside it.
   * - Owner's writeback during its eviction
     - Ways 0 to 3 of the set hold A to D, and node 1 holds A in E. Firmware answers a ``SET_FULL``
       with ``EVICT`` of A, and node 1 writes A back while the ``SNOOP_INV`` is on its way. Node 1
       acknowledges without data.
     - The writeback is accepted and joins the eviction, because the eviction's holder vector names
       node 1, although the directory already holds A as I. Taking the bit from the directory retries
       it for ever and the eviction never retires (the ``HOLDER_BIT_FROM_DIRECTORY`` copy).
   * - Stray writeback during an eviction
     - As above, and node 0, which holds no copy, sends a ``WRITEBACK`` of A before node 1's
       acknowledgment.
     - Node 0's writeback is retried until the eviction retires, and is then accepted without an
       update. The eviction retires on node 1's acknowledgment and writeback alone.
   * - Carried hit on a retired entry
     - Edge 1: ``READ_SHARED`` X. Edge 2: ``WRITEBACK`` X from the same node, whose D1 compare hits the
       request ahead. That request's entry retires in the writeback's X3 cycle.
     - The hit is cancelled (S1), and the writeback is looked up on its own and clears the way.

Decisions
---------

The models rest on these rules, which the interface specification does not state in these words:

- The read from the recorded owner waits for that owner's writeback (first case above). The fast-path
  row "any read, E or M, owner is the requester" grants at once from memory, which hands out stale data
  and leaves the writeback to hit an entry that does not wait for it.
- X3 computes the hit, the free way and the set-full result from the forwarded view. The bank's chosen
  way is kept only while it is still free after forwarding. The specification re-picks only when
  forwarding fills the chosen free way.
- The ring keeps the order of ``sn_*`` messages to one node.
- Firmware acknowledges a command only with its last reply (``REPLAY`` or ``DONE``).
- An ``EVICT`` whose block hits an allocated PAT entry completes without effect. The following
  ``REPLAY`` then finds the set full again and writes a new ``SET_FULL``.
- An ``EVICT`` enters D1 only while a PAT entry is free. Ring requests leave at least one free, and an
  eviction depends on no firmware reply, so it always finds one in time.
- A firmware-started action takes its lookup under S4, as a writeback does, because it cannot be
  retried.
- A snoop to a node without an E or M copy is acknowledged without data, and the entry then waits for
  the writeback.
- The late writeback rule reads the requester's bit from the eviction's holder
  vector, and covers only writebacks that X3 accepts without effect. The pipeline model is unchanged,
  because the rule reads registers that X3 already computes and changes no state that the pipeline
  model holds.
