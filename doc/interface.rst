Skagway-PE interface
====================

Skagway-PE is one home slice of the cluster node controller. It takes coherent requests for its
share of home memory from the ring stop, looks each one up in a 4-bank by 4-way directory, and
answers accept or retry in a fixed slot. Accepted requests become actions in the pending-action
table (PAT), which send grants, snoops and invalidations on the message port and collect snoop
acknowledgments. Cases that the hardware does not resolve go to service-processor firmware through
a command queue, and firmware answers through a reply queue.

This document gives what you see at the ports and registers, with every rule that a testbench needs.
Cycle numbers count rising edges of ``clk``. A request *sampled at edge n* is one for which
``rq_valid`` is high at edge n while the slice is out of reset (see `Handshakes`_).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Reset (active low, asynchronous at the port)
     - What it clocks
   * - ``clk``
     - 1.111 ns
     - ``rst_n``
     - request pipeline, PAT, directory, message ports, core halves of both queues, registers
   * - ``fw_clk``
     - 1.666 ns, asynchronous to ``clk``
     - ``fw_rst_n``
     - firmware halves of both queues, ``fc_*``, ``fr_*``
   * - ``pclk``
     - 10 ns, asynchronous to both
     - ``presetn``
     - APB slave and the APB half of the register bridge

Each reset is synchronized into its own domain by two flops. In scan shift (``test_mode`` high) every
reset synchronizer passes its port straight through. ``test_mode`` and ``scan_en`` are low in
functional operation.

Ports
-----

All ports are sampled or driven on the rising edge of the clock named. Outputs come straight from
flops, and no input reaches an output without passing a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rq_valid``
     - in
     - 1
     - ``clk``
     - request offered
   * - ``rq_data``
     - in
     - 96
     - ``clk``
     - request, see `Request format`_
   * - ``rq_ready``
     - out
     - 1
     - ``clk``
     - slice can take requests (credited)
   * - ``rs_valid``
     - out
     - 1
     - ``clk``
     - reply to a request, at edge n+4
   * - ``rs_retry``
     - out
     - 1
     - ``clk``
     - 1 = retry, 0 = accepted
   * - ``rs_src``
     - out
     - 5
     - ``clk``
     - source node of the request answered
   * - ``rs_tid``
     - out
     - 16
     - ``clk``
     - transaction ID of the request answered
   * - ``sn_valid``
     - out
     - 1
     - ``clk``
     - message offered
   * - ``sn_data``
     - out
     - 128
     - ``clk``
     - message, see `Messages`_
   * - ``sn_ready``
     - in
     - 1
     - ``clk``
     - ring can take messages (credited)
   * - ``sa_valid``
     - in
     - 1
     - ``clk``
     - snoop acknowledgment offered
   * - ``sa_data``
     - in
     - 64
     - ``clk``
     - acknowledgment, see `Snoop acknowledgments`_
   * - ``sa_ready``
     - out
     - 1
     - ``clk``
     - slice can take acknowledgments (credited)
   * - ``fc_valid``
     - out
     - 1
     - ``fw_clk``
     - command offered to firmware
   * - ``fc_data``
     - out
     - 128
     - ``fw_clk``
     - command, see `Commands`_
   * - ``fc_ready``
     - in
     - 1
     - ``fw_clk``
     - firmware takes the command (plain valid/ready)
   * - ``fr_valid``
     - in
     - 1
     - ``fw_clk``
     - reply offered by firmware
   * - ``fr_data``
     - in
     - 128
     - ``fw_clk``
     - reply, see `Replies`_
   * - ``fr_ready``
     - out
     - 1
     - ``fw_clk``
     - slice takes the reply (plain valid/ready)
   * - ``apb_psel`` ... ``apb_pslverr``
     - 
     - 
     - ``pclk``
     - APB4 slave, 12-bit address, 32-bit data, see `Registers`_
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 
     - 
     - shift clocks
     - scan; ``scan_out`` is low in RTL and driven by the chains after scan insertion
   * - ``test_mode``
     - in
     - 1
     - 
     - bypasses reset synchronizers; low in functional operation
   * - ``clk``, ``fw_clk``, ``pclk``, ``rst_n``, ``fw_rst_n``, ``presetn``
     - in
     - 1
     - 
     - clocks and resets

Handshakes
~~~~~~~~~~

``rq_*``, ``sn_*`` and ``sa_*`` are credited valid/ready ports. A beat moves at every edge where valid is
high, whatever ready is at that edge, so the receiver takes every beat. The sender samples ready into a
flop and may raise valid only while its copy says ready. A receiver therefore lowers ready while it
still has room for two more beats, and a sender may present up to two beats after ready falls. The slice
answers every request beat on ``rq_*`` in its slot, including those that arrive after ``rq_ready`` has
fallen. A sender that presents more than two beats after ready falls breaks the protocol, and the
slice then retries the writebacks that could overflow its command queue or a bank's update queue (see
`Credit guard`_). As the sender on ``sn_*`` the slice keeps the same credit rule. It registers
``sn_ready`` and sends from that copy, so a message that the ring samples at edge k needs ``sn_ready``
high at edge k-2, and up to two messages follow the fall of ``sn_ready``. Each cycle with ``sn_valid``
high is one message. While a valid output is low, the data outputs beside it hold their last value.

``fc_*`` and ``fr_*`` are plain valid/ready ports on ``fw_clk``. ``fc_valid`` with its data stays
unchanged until ``fc_ready`` is high. This holds across a core reset too: a command already offered on
``fc_*`` when the core side flushes the queue stays offered until firmware takes it, and its reply is
dropped, because it comes before firmware takes the new ``RESET`` (see `After a core reset`_).

``apb_*`` follows APB4 (AMBA APB Protocol Specification, version 2.0). ``apb_pstrb`` selects the bytes
written. ``apb_pready`` is low for at least the cycles that the bridge takes into ``clk`` and back.

Request format
--------------

.. list-table::
   :header-rows: 1

   * - Bits of ``rq_data``
     - Field
   * - 47:0
     - physical address; bits 5:0 are ignored (64-byte blocks); bits 8:6 select the home slice and are
       not decoded; bits 10:9 select the bank, 18:11 the set, 47:19 are the tag
   * - 53:48
     - opcode
   * - 58:54
     - source node
   * - 74:59
     - transaction ID
   * - 91:75
     - attributes; the slice does not use them, and firmware sees them only in the raw bits of a
       ``PARITY`` command
   * - 95:92
     - even parity: bit 92+i makes the XOR of lane i and itself zero; lane 0 is bits 23:0, lane 1 is
       47:24, lane 2 is 71:48, lane 3 is 91:72

The block address is bits 47:6 (42 bits). The ring stop sends this slice only requests whose bits
8:6 select it, so those bits are equal in every request; the directory does not store them.

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x01
     - ``READ_SHARED``
     - read a copy
   * - 0x02
     - ``READ_EXCL``
     - read with write permission
   * - 0x03
     - ``UPGRADE``
     - a sharer asks for write permission
   * - 0x04
     - ``WRITEBACK``
     - the owner gives up an E or M block; every E or M copy that a node replaces is written back
   * - 0x05
     - ``READ_IO``
     - uncached read in an I/O window
   * - 0x06
     - ``WRITE_IO``
     - uncached write in an I/O window
   * - other
     - 
     - unknown opcode, passed to firmware

A node drops an S copy silently. A directory that still names such a node as a sharer is safe, because
an invalidation to a node without the block is acknowledged without data.

Windows and classes
-------------------

Sixteen windows are programmed through the registers. A window matches when it is enabled and
``(block_address & mask) == (base & mask)``. The lowest-numbered matching window wins. A request that
matches no window carries class 0 in its command and messages.

.. list-table::
   :header-rows: 1

   * - Class
     - Code
     - Handling
   * - local
     - 0
     - coherent, fast path
   * - remote
     - 1
     - coherent, fast path; the class is carried in every message so that the ring routes data to the
       remote home's proxy
   * - I/O
     - 2
     - ``READ_IO`` and ``WRITE_IO`` take the fast path with one I/O message; any other opcode goes to
       firmware as a ``REQUEST`` command
   * - firmware-only
     - 3
     - every request goes to firmware

In a firmware-only window every opcode goes to firmware as a ``REQUEST`` command, and so does every
opcode other than ``READ_IO`` and ``WRITE_IO`` in an I/O window, unknown opcodes included. A request
that matches no window, or carries an unknown opcode or an I/O opcode in a local or remote window, goes
to firmware as an ``ERROR`` command. A request whose lane parity is wrong is passed to firmware as a
``PARITY`` command with its raw bits and counted. It takes a lookup like every ring request and needs
no PAT entry. The lookup has no effect, except that a ``WRITEBACK`` whose only wrong lane is lane 3
frees its owner's way as a correct writeback does (see `Writebacks with wrong parity`_). Its accept or
retry follows the list below with its opcode read as received, except rule 5. A ``WRITEBACK`` with
wrong parity whose block address, as received, matches a PAT entry that waits for data hands that
entry to firmware (see `Entries handed over by a parity writeback`_).

Reply timing
------------

Every request sampled at edge n is answered by ``rs_valid`` high in the cycle after edge n+4 (driven
from edge n+4), with ``rs_src`` and ``rs_tid`` copied from the request. The ring stop samples it at
edge n+5. The slice never answers in another slot, so replies come out in request order, one per
cycle at most. ``rs_retry`` low means accepted: the slice now owns the request and will finish it.
``rs_retry`` high means that the request had no effect at all and the ring stop may send it again.

Accept or retry
~~~~~~~~~~~~~~~

The decision is made in stage X3 (edge n+3) from the values below. The order of this list is the order
of precedence: the first rule that applies decides.

1. A ``WRITEBACK`` is accepted, unless the credit guard retries it past the ring stop's credit (see
   `Credit guard`_) or the late writeback rule retries it (see `Late writeback rule`_). The guard
   decides first.
2. A request whose block matches an allocated PAT entry, or the request one or two places ahead of it
   that was accepted with an entry, is retried (rule S1). A ``REPLAY`` action does not match its own
   entry.
3. A non-writeback request that lost its bank port to the update queue is retried (rule S4). Every
   ring request takes a lookup, whatever its class, so this applies to I/O, firmware-bound and
   parity-error requests too.
4. A request that needs firmware is retried when fewer than 16 command-queue entries are free (rule S6).
5. A request that needs a PAT entry is retried unless more than 2 entries are free (rule S5).
6. Otherwise the request is accepted.

Every accepted request other than a writeback and a parity-error request takes one PAT entry.
Requests to different blocks in different banks, offered one per cycle with ``sn_ready`` high, are
all accepted.

Stalls and bypasses
-------------------

These are the only stalls and bypasses. The protocol models hold exactly this list.

S1. CAM compare.
  In D1 the request's block address is compared with every allocated PAT entry and with the requests
  now in R2 and X3. A hit on one of those two resolves in X3 to the entry that it was given, or to no
  hit if it was retried. A hit that is carried from D1 is cancelled when that entry retires before or
  in the request's X3 cycle, so a request never joins a retired entry.
S2. Firmware-started actions.
  A reply that starts an action (``REPLAY``, ``EVICT``, ``DIR_WRITE``) enters D1 in a cycle in which
  P0 holds no ring request, and gets the CAM compare, the lookup, forwarding and the X3 checks like a
  request. No ring request is displaced. The action's wait counts the cycles in which it could enter D1
  but P0 holds a ring request. The count starts again from zero whenever the action leaves the head for
  D1, so it starts afresh after X3 sends the action back under S6, and a cycle in which an ``EVICT``
  waits for a free PAT entry sets it back to zero. At a count of 4, ``rq_ready`` falls until the action
  has entered, which leaves P0 empty within three beats. At most one firmware-started action is in D1 to
  X3 at a time. A ``REPLAY`` or ``EVICT`` always takes its bank port, like a writeback. A ``DIR_WRITE``
  makes no lookup, so in the cycle in which it takes P0's empty slot its bank's port writes the oldest
  queued update, if there is one. An ``EVICT`` enters D1 only while a PAT entry is free. An action that
  X3 cannot take for want of a command slot is never retried to firmware: its reply stays at the head of
  the reply queue and enters D1 again. An ``EVICT`` whose block hits an allocated PAT entry ends without
  effect, because that entry may itself wait for a reply behind the eviction. ``DONE``, ``ACK`` and
  ``SYNC`` do not enter D1.

  An action can need a command: an ``EVICT`` into a set with a directory parity error needs a
  ``DIR_PARITY``, and a ``REPLAY`` needs whatever command its request needs on the new lookup
  (``REQUEST``, ``ERROR``, ``DIR_PARITY`` or ``SET_FULL``). While fewer than 16 slots are free, S6
  retries such an action and it enters D1 again. The replies behind it still free slots, because the
  slice applies each reply's acknowledgment when it first reads the reply, ahead of a waiting head
  (see `Acknowledgments`_). The action therefore waits only until firmware has acknowledged enough
  commands, whatever the order of its replies.
S3. Directory forwarding.
  X3 corrects its directory result with every update to the same bank and set that its lookup did not
  see: the update decided in X3 one cycle earlier, those in the bank's update queue, and the update
  written in the previous cycle. Part of this correction may be made in R2 from the update queue, as
  long as the result in X3 equals one that sees every earlier update. A directory parity error is
  taken from the ways as read: forwarding neither clears nor sets it. Hit, hit way, free way and set
  full are all worked out from the corrected view: a hit that forwarding removes becomes a miss, which
  may take the way just freed. No request is retried for a same-set conflict. When forwarding fills
  the way that the bank chose as free, X3 takes the lowest free way left; when none is left, the request
  is a set-full miss whose victim is that way. In the same way, when forwarding replaces the block that
  hit and no way is free, the victim is the way that held the hit, with the entry that forwarding put
  there.
S4. Bank port.
  A lookup has the bank port, except when fewer than 3 of the bank's 8 update-queue entries are free at
  the start of D1. The oldest update then takes the port, and a non-writeback lookup to that bank is
  retried. A writeback always takes its lookup. An update decided in X3 at edge n+3 is held in a
  register for one cycle, enters the queue at edge n+4 and can be written from edge n+5. The port's
  priority counts it from the edge at which it enters the queue.

  ``rq_ready`` falls while, for any bank, the pressure count is 5 or more. The count is the bank's
  updates not yet written (the one decided at the last X3 edge and those in the queue) plus its
  requests in P0, D1 and R2. A firmware-started action counts there like a request, from the cycle in
  which it takes P0's empty slot. Up to three more beats can arrive after that count is taken (the
  beat sampled at the edge that loads ``rq_ready`` and the two credited beats), so with a ring stop
  that keeps its credit at most 8 updates of ring requests are outstanding for a bank, and a
  firmware-started action can add a ninth. None is dropped, because the port writes at every edge
  without a lookup (see Update queue in the specification).
S5. PAT reserve.
  A ring request that needs a PAT entry is retried unless more than 2 entries are free. The last 2 are
  kept for firmware-started actions.
S6. Command-queue space.
  A request that needs firmware, other than a writeback, is retried when fewer than 16 command-queue
  entries are free. ``rq_ready`` is low while fewer than 8 are free. No command is ever dropped.
S7. Messages.
  Messages leave from PAT entries through the message arbiter whenever a slot is free. The arbiter takes
  the entries in turn, starting after the entry that it served last, so that a steady stream of work in
  other entries never holds one back. An entry is held until its messages have left and its
  acknowledgments are in, so a long stall on ``sn_ready`` delays retirement only.

Directory
---------

Each directory entry is 64 bits: tag (bits 28:0), state (30:29: I=0, S=1, E=2, M=3), sharer vector
(62:31, bit k for node k), and even parity (63). In E and M the single set sharer bit is the owner.
A way in state I is free. After ``rst_n`` the slice clears every entry (256 cycles, one set a cycle in
all four ways) before it raises ``rq_ready``.

On a lookup the bank reports a hit and its way, or on a miss the lowest free way, or with none free the
victim way given by tag bits 1:0. A parity error in any of the four ways read sends the request to
firmware with a ``DIR_PARITY`` command. The exception is a ``WRITEBACK`` with a CAM hit (S1), which
does not use its directory read: it writes no ``DIR_PARITY``, and the late writeback rule retries it
when its conditions hold.

Fast-path actions
-----------------

.. list-table::
   :header-rows: 1

   * - Request
     - Directory before
     - Messages
     - Directory after
   * - ``READ_SHARED``
     - miss, free way
     - ``GRANT_E`` to requester
     - E, requester
   * - ``READ_SHARED``
     - S
     - ``GRANT_S``
     - S, sharers plus requester
   * - ``READ_SHARED``
     - E or M, owner is another node
     - ``SNOOP_SHARED`` to owner; after its acknowledgment with data, ``GRANT_S``
     - S, owner and requester
   * - ``READ_EXCL``
     - miss, free way
     - ``GRANT_M``
     - M, requester
   * - ``READ_EXCL`` or ``UPGRADE``
     - S
     - ``INVALIDATE`` to each sharer other than the requester; after all acknowledgments, ``GRANT_M``
     - M, requester
   * - ``READ_EXCL`` or ``UPGRADE``
     - E or M, owner is another node
     - ``SNOOP_INV`` to owner; after its acknowledgment with data, ``GRANT_M``
     - M, requester
   * - any read
     - E or M, owner is the requester
     - none until the requester's own writeback joins the entry, then ``GRANT_E`` or ``GRANT_M`` as
       asked, with bit 80 low (data from the writeback)
     - unchanged (``READ_EXCL`` sets M)
   * - ``UPGRADE``
     - miss
     - as ``READ_EXCL``
     - M, requester
   * - ``WRITEBACK``
     - E or M, owner is the requester, no CAM hit
     - none
     - I
   * - ``WRITEBACK``
     - anything else, no CAM hit
     - none
     - unchanged
   * - ``WRITEBACK``
     - CAM hit on an entry that waits for data from the writeback's source
     - none; the writeback is that entry's data
     - unchanged
   * - ``WRITEBACK`` with wrong parity in lane 3 only
     - E or M, owner is the requester, no CAM hit, local or remote window, no directory parity error
     - command ``PARITY`` with bit 114 set and the way
     - I
   * - ``WRITEBACK`` with wrong lane parity
     - CAM hit on an entry that waits for data, from any source
     - command ``PARITY`` naming that entry; the entry waits for firmware instead of data
     - unchanged
   * - ``READ_IO``, ``WRITE_IO``
     - not looked at
     - ``IO_READ`` or ``IO_WRITE``
     - unchanged
   * - any read, miss
     - set full
     - command ``SET_FULL`` to firmware; the entry waits for firmware
     - unchanged

The directory update is decided in X3 with the final state and issued at once, so the way is final
before the acknowledgments come. The entry keeps the block busy until it retires. An owner that
acknowledges a snoop without data has its writeback on the way; the entry waits for that writeback,
which always arrives because every replaced E or M block is written back and no writeback's update is
dropped. A writeback that hits a busy entry issues no update of its own.

A writeback's data does not pass through the slice, whose ``WRITEBACK`` request carries only the
address, opcode, source and transaction ID. The node sends the data to the home memory controller over
the ring. A read of the block accepted after the writeback's X3 cycle is granted from memory (bit 80
set), so the ring must have delivered the data to memory before memory serves that read.

Each PAT entry keeps, in flops, its block address, its state and the 32-bit holder vector captured in
X3, from which its snoops and invalidations are sent. The payload SRAM keeps the requester, transaction
ID, opcode and window class.

Messages
--------

.. list-table:: ``sn_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type: 1 ``GRANT_S``, 2 ``GRANT_E``, 3 ``GRANT_M``, 4 ``SNOOP_SHARED``, 5 ``SNOOP_INV``,
       6 ``INVALIDATE``, 7 ``IO_READ``, 8 ``IO_WRITE``, 9 ``FW_DONE``
   * - 8:4
     - destination node
   * - 13:9
     - requester node
   * - 29:14
     - requester's transaction ID
   * - 35:30
     - PAT entry index
   * - 77:36
     - block address
   * - 79:78
     - window class
   * - 80
     - grants only: 0 when the entry waited for an owner's data, whether an acknowledgment with data
       or the owner's ``WRITEBACK`` joining the entry supplied it, and 1 when there was no owner.
       Every grant that a ``DONE`` sends has bit 80 set, whatever its grant type; ``FW_DONE`` has it
       clear
   * - 127:81
     - zero; for ``FW_DONE`` bits 95:81 carry the firmware status

Grants and I/O messages go to the requester. An ``EVICT``'s ``SNOOP_INV`` and ``INVALIDATE`` carry
requester 0 and transaction ID 0. An entry sends its snoops and invalidations first, in ascending node
order, then waits for all acknowledgments, then sends its grant. The entry retires at the edge at which
its grant is read out for the message port, two edges before the grant is driven on ``sn_*`` when the
port is idle. From that edge it no longer matches in the CAM, and from the next edge it counts as free
for S5 and ``STATUS``. The port's buffer holds up to 4 messages and sends them in order, so during a
stall on ``sn_ready`` up to 4 grants can wait whose entries have already retired.

Snoop acknowledgments
---------------------

.. list-table:: ``sa_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - PAT entry index from the snoop or invalidation
   * - 10:6
     - responding node
   * - 11
     - the node returned data (it held the block in E or M)
   * - 53:12
     - block address
   * - 63:54
     - zero

Every snoop and invalidation gets exactly one acknowledgment. A node that holds no E or M copy
acknowledges without data. The ring delivers the messages to one node in the order that they left
the slice, so an ``INVALIDATE`` never overtakes an earlier grant to the same node. ``sa_ready`` is low while ``rst_n`` is
applied and during the directory clear.

Commands
--------

.. list-table:: ``fc_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type: 1 ``REQUEST`` (firmware-only window, or a non-I/O opcode in an I/O window), 2 ``ERROR``
       (no window, or an unknown or I/O opcode in a local or remote window), 3 ``PARITY`` (request lane
       parity; it names an entry only when a writeback hands one over), 4 ``DIR_PARITY``, 5 ``SET_FULL``,
       6 ``RESET`` (first command after each core reset)
   * - 10:4
     - command sequence number (slot and wrap bit)
   * - 16:11
     - PAT entry index, or 63 where the command has no entry
   * - 17
     - the command has a PAT entry
   * - 113:18
     - ``PARITY``: the raw request bits 95:0. Otherwise: 59:18 block address, 65:60 opcode, 70:66 source
       node, 86:71 transaction ID, 88:87 window class, 113:89 the victim's tag bits 24:0 for ``SET_FULL``
   * - 127:114
     - ``SET_FULL``: victim tag bits 28:25 (117:114), victim state (119:118), victim way (121:120).
       ``PARITY``: bit 114 set when the writeback freed a way (see `Writebacks with wrong parity`_),
       that way's state before the writeback (119:118) and the way (121:120). Otherwise zero

The victim's sharer vector is not sent. Firmware evicts the victim with an ``EVICT`` reply, which
invalidates every holder that the directory names.

Replies
-------

.. list-table:: ``fr_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type: 0 ``ACK`` (acknowledge only), 1 ``DONE``, 2 ``REPLAY``, 3 ``EVICT``, 4 ``DIR_WRITE``,
       5 ``SYNC``
   * - 10:4
     - acknowledged sequence number: every command up to and including this one is done
   * - 11
     - the acknowledgment field is valid
   * - 17:12
     - PAT entry index (``DONE``, ``REPLAY``)
   * - 59:18
     - block address (``EVICT`` and ``DIR_WRITE``; ``DIR_WRITE`` takes its bank from bits 22:21 and its set from bits 30:23, which are address bits 10:9 and 18:11)
   * - 61:60
     - way (``DIR_WRITE``)
   * - 124:62
     - directory entry bits 62:0 (``DIR_WRITE``; the slice computes the parity); for ``DONE``,
       bits 65:62 give the grant type sent (1 to 3, 9 for ``FW_DONE``, or 0 for the grant that the
       slice chose when it accepted the request) and 80:66 the status
   * - 87:81
     - ``DONE`` and ``REPLAY``: the sequence number of the command that they answer (``DONE`` uses
       bits 65:62 and 80:66 as above)
   * - 125
     - ``DIR_WRITE``: write bit 126 as the entry's parity bit instead of the computed one, so that
       firmware can plant a parity error and test the ``DIR_PARITY`` path; zero otherwise
   * - 126
     - ``DIR_WRITE``: the parity bit written when bit 125 is set; zero otherwise
   * - 127
     - zero

``DONE`` finishes the entry's request: the slice sends the given message to the requester and retires
the entry. ``REPLAY`` sends the entry's request through D1 again as a firmware-started action, which is
looked up afresh and is handled like a new request that already holds its entry. ``EVICT`` takes a PAT
entry (the reserve may be used), marked as a firmware-handled eviction, looks the block up, and on a
hit invalidates every holder (``SNOOP_INV`` to an owner, ``INVALIDATE`` to each sharer) and writes the
way to I. On a miss it takes no entry and ends at once. Into a set with a directory parity error it
takes no entry either: it writes a ``DIR_PARITY`` command that names no entry (index 63, bit 17 clear,
opcode, source and transaction ID 0) and ends. ``DIR_WRITE`` writes one directory way through the
update queue. ``ACK`` only acknowledges.

Every command is acknowledged by a later reply. A command's queue slot is freed when it is
acknowledged, not when firmware reads it, so the command queue keeps every unacknowledged command.
Firmware acknowledges a command only once it has sent the reply that finishes it (``DONE`` or the last
``REPLAY`` for an entry's command, ``ACK`` for a command without an entry), and acknowledges only a
prefix of finished commands, because the acknowledgment is cumulative.

Each PAT entry that waits for firmware keeps the sequence number of its command. A ``DONE`` or
``REPLAY`` whose entry does not wait for the command that it names is dropped and counted as a dropped
reply. This keeps an answer to a command that was sent again after ``fw_rst_n`` from acting on an entry
that has since been reused.

Acknowledgments
~~~~~~~~~~~~~~~

The slice applies a reply's acknowledgment when it first reads the reply from the reply queue, in queue
order, before the reply is executed. While the reply at the head waits for the reply taken before it (an
action until two edges after it enters D1, a ``DONE`` until its message enters the message port's
buffer), the slice reads ahead one reply a cycle, from the head's second cycle of waiting, up to the
last one written. A read-ahead overwrites the reply read out behind the head, which is read again when
the head moves, so that reply can reach the head up to two edges later (see `Reply path timing`_). A
reply read at edge t moves the acknowledgment at edge t+2. The freed slots are then added to the free
count one a cycle, and ``STATUS`` bits 14:8 show each one edge later. Every reply is still executed
once, in order.

Before ``SYNC`` no reply's acknowledgment is applied, except ``SYNC``'s own. After ``SYNC``, a ``DONE``
or ``REPLAY`` that is dropped because it names another command still applies its acknowledgment. An
acknowledgment that names no command written since the last one is ignored.

After a core reset
~~~~~~~~~~~~~~~~~~

After each core reset the slice drops every reply until it receives ``SYNC``, and counts the drops. Its
first command after the reset is ``RESET``, and firmware answers it with ``SYNC``. ``RESET`` carries
sequence number 0 and entry index 63, and its bits 127:17 are zero. A reply that is transferred on
``fr_*`` before firmware takes that ``RESET`` from ``fc_*``, or at the same ``fw_clk`` edge, was meant
for an earlier core: it is dropped and counted even if it is a ``SYNC``, and its acknowledgment is not
applied. A command that was already offered on ``fc_*`` when the reset's flush began, an earlier
``RESET`` included, does not count as the new ``RESET``. Because the reply queue keeps order, every
reply before the ``SYNC`` that firmware wrote after taking the new ``RESET`` is dropped.

Reply path timing
~~~~~~~~~~~~~~~~~

The crossing from ``fw_clk`` sets when a reply reaches the core side. Take the ``fw_clk`` edge T at
which a reply is transferred on ``fr_*``, and let E be the first ``clk`` edge later than T plus one
``fw_clk`` period. Each synchronizer may resolve a sample that falls close to an edge either way, so
every figure that counts from E may come one edge later.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - The reply is first read, with an empty queue ahead of it
     - E+2; its acknowledgment moves at E+4, and a slot that it frees shows in ``STATUS`` at E+5
   * - The reply reaches the head, with an empty queue ahead of it
     - E+3, and it is taken from the head at E+4
   * - Replies taken from the head
     - at most two in any three edges; an ``ACK`` holds the head for 1 edge
   * - A dropped ``DONE`` or ``REPLAY``
     - holds the head for 2 edges when its entry does not wait for firmware, 3 when the entry waits
       for another command
   * - The reply behind a head that has waited, the head taken at edge c
     - reaches the head at c if it was already read out, and is taken at c+1 at the earliest. A
       read-ahead at edge c-1 overwrites it, so it reaches the head at c+1, or at c+2 when the slice
       also read ahead at c, and is taken one or two edges later than without the read-ahead
   * - ``EVICT`` or ``DIR_WRITE`` taken at edge p
     - enters D1 at the first edge from p+1 on at which P0 holds no ring request, and at p+9 at the
       latest
   * - ``REPLAY`` taken at edge p
     - enters D1 at the first edge from p+3 on at which P0 holds no ring request, and at p+11 at the
       latest
   * - An action that enters D1 at edge d
     - the next reply is taken from the head at d+3, or at the edge after it reaches the head if that
       is later. A next ``EVICT`` or ``DIR_WRITE`` taken at d+3 enters D1 from d+4 to d+12, a
       ``REPLAY`` from d+6 to d+14. An action sent back under S6 or by the credit guard enters again
       instead
   * - A ``DONE``
     - holds the head until its message enters the message port's buffer, and the next reply is taken
       at the edge after; on an idle port the message enters at 4 edges after the ``DONE`` was taken.
       A ``DONE`` of a firmware eviction sends no message and holds the head for 3 edges

The latest edges hold with a ring stop that keeps its credit, and for an ``EVICT`` only while a PAT
entry stays free. From the action's first edge f (p+1 or p+3), a ring request in P0 at every edge
brings its wait to 4 at f+3 and lowers ``rq_ready`` at f+4, and the last credited beat, sampled at
f+6, leaves P0 empty for the entry at f+8 (S2).

Writebacks with wrong parity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``WRITEBACK`` tells the slice that its source has given up an E or M block, so the directory must
stop naming that node as owner. The fields that the slice decodes lie in lanes 0 to 2: the address
(bits 47:0) fills lanes 0 and 1 (bits 23:0 and 47:24), and lane 2 (bits 71:48) holds the opcode
(53:48), the source (58:54) and transaction ID bits 12:0 (71:59). Lane 3 (bits 91:72) holds only
transaction ID bits 15:13 (74:72) and the attributes (91:75). When lane 3 is the only lane with wrong
parity, the slice therefore takes the writeback as a correct one for the directory. If the block lies
in a local or remote window, has no CAM hit (S1), reads back from a set without a directory parity
error, and is held in E or M with the source as its owner, the update decided in the writeback's X3
cycle writes the way to I. This is the update of a correct writeback, with the same forwarding (S3),
so a read of the block sampled one or more cycles later misses and is granted from memory without a
snoop, and a miss to another block of the set may take the way.

The writeback is accepted and counted like any request with wrong parity, and the ``PARITY`` command
written in its X3 cycle reports what was done. Bit 114 is set exactly when that update is issued, and
no issued update is dropped (S4), so a set bit 114 means that the way is free. You need not write the
directory.

.. list-table:: ``PARITY`` command of a ``WRITEBACK`` that names no entry (bit 17 clear)
   :header-rows: 1

   * - Lanes with wrong parity
     - Block at X3
     - Directory
     - ``fc_data`` bits 121:114
   * - 3 only
     - local or remote window, no CAM hit, no directory parity error in the set, E or M with the
       source as owner
     - way written to I
     - bit 114 set, state before (E or M) in 119:118, way in 121:120
   * - 3 only
     - any other case: another owner, S, a miss, a directory parity error, an I/O or firmware-only
       window or none, or a CAM hit on an entry that does not wait for data
     - unchanged
     - zero
   * - 0, 1 or 2, with or without 3
     - any
     - unchanged
     - zero

With only lane 3 wrong and bit 114 clear, the directory is as a correct writeback would leave it, and
the raw bits give the block, opcode and source as sent. A correct writeback would have sent a
``REQUEST`` in an I/O or firmware-only window, an ``ERROR`` with no window and a ``DIR_PARITY`` into a
set with a directory parity error, so take the raw bits as that command. When you later repair the
set, do not name the node as the block's owner again.

The free never depends on the command queue. A writeback within the ring stop's credit is never
retried, so its update is issued whatever the queue holds, and its command is written in the same
cycle into the room that S6 keeps (see Command-queue thresholds in the specification), so no command
is dropped. A ring that corrupts
lane 3 of every writeback fills the command queue as a writeback storm to a firmware-only window does:
``rq_ready`` falls below 8 free slots, and firmware-bound requests other than writebacks are retried
below 16.

The free and a ``DIR_WRITE`` or ``EVICT`` of the same way take effect in the order of their X3 cycles,
as for a correct writeback. A reply that you send after reading the ``PARITY`` command reaches X3 after
the writeback, so an ``EVICT`` of the block then misses and ends at once, and a ``DIR_WRITE`` overwrites
the freed way.

The update and the command are decided at the same X3 edge, so a core reset up to that edge loses
both. A reset after it clears the directory, which leaves the way free, and a ``PARITY`` command that
is already offered on ``fc_*`` stays offered ahead of ``RESET`` (see `Handshakes`_).

The slice frees the way itself instead of reporting it for a ``DIR_WRITE``. A read accepted in the
time before such a ``DIR_WRITE`` would already have snooped the node, received an acknowledgment
without data, and would wait for a writeback that has already arrived, and no reply finishes an entry
that waits for data.

With wrong parity in lane 0, 1 or 2 nothing is freed, because the block, the opcode or the source may
differ from the ones sent. An error in lane 2 can make another request of the owner read as its
writeback (``READ_IO``, 0x05, is one bit from ``WRITEBACK``, 0x04). If the real writeback were still
in the ring, freeing the way would let memory serve the block before the owner's data reached it.
When such a writeback matches no entry, the directory still names its node as owner, and a later read
of the block snoops the node, receives an acknowledgment without data and waits for ever. Firmware
cannot repair this, because a node also answers without data while its writeback is still in the ring,
so the waiting read does not show that the writeback was lost. Treat a ``PARITY`` command that names
no entry (bit 17 clear) and whose raw bits have wrong parity in lane 0, 1 or 2 as an uncorrectable
error of the ring or of the node that sent the request. A ``PARITY`` command with bit 17 set names an
entry that you finish as described below.

Entries handed over by a parity writeback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read whose owner is snooped, or a firmware eviction of an owned block, waits for the owner's data.
When the owner's ``WRITEBACK`` arrives with wrong lane parity, the slice cannot take it as that data.
If its block address, as received, matches an entry that waits for data, the entry stops waiting for
data and waits for firmware instead, and the ``PARITY`` command written in the same cycle names it
(bit 17 set, index in bits 16:11). The entry keeps that command's sequence number, so only a ``DONE``
or ``REPLAY`` that names this command acts on it. The entry still sends the snoops that it owes and
collects their acknowledgments, and an acknowledgment with data or a later writeback from the owner
no longer changes it. A ``PARITY`` writeback that matches no entry waiting for data names no entry.

The read's directory update was made when the read was accepted, and ``DONE`` writes nothing in the
directory. You finish the entry as follows.

* Read: put the block's latest data in memory, then send ``DONE`` with grant type 0. The slice sends
  the grant that it chose for the request (``GRANT_S``, ``GRANT_E`` or ``GRANT_M``) with bit 80 set,
  data from memory, and retires the entry once its acknowledgments are in. Until then the ``DONE``
  holds the reply queue, and the messages of other entries wait. If you cannot recover the
  data, rewrite the way with ``DIR_WRITE`` so that it no longer names the requester, then send
  ``DONE`` with ``FW_DONE`` and your status.
* Firmware eviction: send ``DONE``. The entry retires without a message once its acknowledgments are
  in, and the grant type and status are ignored. The way was freed when the eviction was accepted.
* ``REPLAY`` is taken as for any entry that a command names, but the request is then looked up in a
  directory that already holds its outcome, so use ``DONE``.

The named entry may hold the victim of a ``SET_FULL`` or an eviction that you are still working on,
so answer the ``PARITY`` command without waiting for that block to become free. The match uses the
address as received. With an error in lane 0 or 1 the named entry may belong to another block than
the one written back, and with an error in lane 2 a request that is not a writeback may be read as
one. The entry's block is then the address in the raw request bits 47:6, and its owner's own
writeback may still be on the way, so the same steps apply. A writeback whose opcode is corrupted so
that it no longer reads as ``WRITEBACK`` hands nothing over. Rule 2 retries it on the entry's CAM hit,
and the ring stop sends it again, so a correct copy joins the entry. A copy with the same error is
retried again, and the entry keeps waiting.

Registers
---------

All registers are 32 bits and live in the ``clk`` domain behind the bridge. An access to an unused
address reads zero and completes without error. A write to a read-only register completes without
``apb_pslverr`` and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x534B5045
     - constant
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - 0 directory clear done, 6:1 free PAT entries, 14:8 free command-queue entries, 16 firmware in
       sync (``SYNC`` received). Bits 6:1 and 14:8 show an allocation or a written command from the
       edge after the X3 edge that makes it, and a retired entry from the edge after it retires
   * - 0x008
     - ``ERROR_STATUS``
     - W1C
     - 0
     - 0 request parity, 1 directory parity, 2 no window or bad opcode, 3 reply dropped
   * - 0x010
     - ``REQUEST_PARITY_COUNT``
     - RO
     - 0
     - 15:0, saturating
   * - 0x014
     - ``DIRECTORY_PARITY_COUNT``
     - RO
     - 0
     - 15:0, saturating
   * - 0x018
     - ``NO_WINDOW_COUNT``
     - RO
     - 0
     - 15:0, saturating
   * - 0x01C
     - ``DROPPED_REPLY_COUNT``
     - RO
     - 0
     - 15:0, saturating
   * - 0x100 + 0x20*i
     - ``WINDOW_BASE_LOW`` i
     - RW
     - 0
     - block address bits 37:6 of the base
   * - 0x104 + 0x20*i
     - ``WINDOW_BASE_HIGH`` i
     - RW
     - 0
     - 9:0, block address bits 47:38
   * - 0x108 + 0x20*i
     - ``WINDOW_MASK_LOW`` i
     - RW
     - 0
     - mask for bits 37:6
   * - 0x10C + 0x20*i
     - ``WINDOW_MASK_HIGH`` i
     - RW
     - 0
     - 9:0, mask for bits 47:38
   * - 0x110 + 0x20*i
     - ``WINDOW_CONTROL`` i
     - RW
     - 0
     - 1:0 class, 31 enable

The three error counters and ``ERROR_STATUS`` bits 0 to 2 count the ``PARITY``, ``DIR_PARITY`` and
``ERROR`` commands written. A request or firmware-started action that is retried writes no command and
is not counted, and an action that S6 sends back and that later writes its command is counted once.

Registers in the ``clk`` domain are reset by ``rst_n``. A window register written while requests are
in flight takes effect for requests sampled two or more cycles after the write reaches ``clk``; for a
request sampled earlier the order is free.

Resets of one domain
--------------------

A reset of one domain leaves the other domains running. No port accepts a transfer while the logic
behind it is in reset: ``rq_ready`` and ``sa_ready`` are low while ``rst_n`` is applied and until the
directory clear ends, and ``fr_ready`` and ``fc_valid`` are low while ``fw_rst_n`` is applied.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The pipeline, PAT, directory, message ports and registers return to reset, and requests in
       flight get no reply. Both halves of both queues are flushed. The directory is cleared, then
       ``rq_ready`` rises. The first command is ``RESET``, and replies are dropped until ``SYNC``. An APB
       access in progress ends with ``apb_pslverr`` (and ``apb_prdata`` 0), unless the core side
       finished it before the reset reached it. It then ends without error: a read returns the value
       that the register held when it was read, and a write was made, though the reset may then have
       cleared the register. Accesses during the reset end with ``apb_pslverr`` and have no effect.
   * - ``fw_rst_n`` alone
     - The firmware halves return to reset. Every reply transferred on ``fr_*`` before the reset is
       kept, and the core side goes on reading and executing the replies in order, applying their
       acknowledgments. A reply offered at the ``fw_clk`` edge at which the reset acts may be lost.
       The command queue keeps every unacknowledged command, and after the reset it sends again, oldest
       first, every command that no kept reply acknowledges. The core goes on taking requests;
       firmware-bound requests are retried once the command queue runs low.
   * - ``presetn`` alone
     - The APB slave returns to reset. An access that had reached the ``clk`` domain completes there,
       and its result is discarded. The ``clk``-domain registers keep their values.

A core reset flushes both queues, and the flush needs the firmware side. If ``fw_rst_n`` is still
applied when ``rst_n`` is released, the flush stays open and the free count reads 0 until ``fw_rst_n``
rises. Counting from the first ``clk`` edge at which ``fw_rst_n`` is high, ``RESET`` is then taken and
the free count rises from 0 to 63 at edge 12, 13 or 14, or up to four edges later where the
synchronizers of the flush handshake resolve late, and ``RESET`` is written into the queue one edge
after that.

An APB access whose setup phase starts in the first seven ``pclk`` cycles after ``rst_n`` rises may
end with ``apb_pslverr``, and then has no effect. The core's reset state makes a round trip before the
APB side takes accesses again: two ``pclk`` synchronizer stages, the mirror flop, two ``clk`` stages,
then two ``pclk`` stages again. From the eighth ``pclk`` cycle on, accesses complete
normally. Software polls ``ID`` until it reads without error after a core reset.

The register bridge passes each side's reset state to the other through synchronizers. After either
side's reset both toggles return to 0 by handshake before the next access starts, so no access is lost
or repeated.

Late writeback rule
-------------------

Condition
~~~~~~~~~

A ``WRITEBACK`` is retried when all of the following hold in its X3 cycle:

1. Its lane parity is correct in all four lanes.
2. Its block lies in a local or remote window, so that it writes no command.
3. After S1, its CAM hit is on a PAT entry that an ``EVICT`` allocated (a firmware-handled
   eviction). The hit may be carried from the request one or two places ahead, and a hit on an
   entry that retires before or in the X3 cycle is cancelled, as S1 states.
4. That entry's holder vector does not have the writeback's source bit set.

Any other writeback is decided as the sections above describe. This includes a
writeback with wrong lane parity from any source (it hands over an eviction that waits for data, as
described under `Entries handed over by a parity writeback`_), a writeback in an I/O or
firmware-only window or in no window, and a writeback from a node that the eviction holds.

The decision is read from X3 registers loaded at edge n+3:

.. list-table::
   :header-rows: 1

   * - Register in ``pe_action``
     - Meaning, after S1 and S3
     - Value that retries
   * - ``x3_is_writeback``
     - the request in X3 is a ring ``WRITEBACK`` (any parity, any window)
     - 1
   * - ``x3_hit_fw_eviction``
     - its CAM hit is on a firmware-handled eviction (this implies ``x3_cam_hit``)
     - 1
   * - ``x3_requester_sharer``
     - on a hit on an eviction, the source's bit in that entry's holder vector
     - 0
   * - ``cmd_valid``
     - X3 wrote a command for the request (wrong parity, an I/O or firmware-only window, no window)
     - 0
   * - ``x3_cam_hit``
     - CAM hit after S1
     - not a separate term

The rule is therefore::

   rs_retry of a writeback = x3_is_writeback & x3_hit_fw_eviction & !x3_requester_sharer & !cmd_valid

The directory hit is not a term. An eviction writes its way to I in its own X3 cycle, and S3 forwards
that update to every later lookup, so every writeback that hits a pending eviction reads a directory
miss. Only a ``DIR_WRITE`` of the block made while the eviction is pending can make it read a hit,
and the rule ignores that. For the same reason the requester's bit must come from the holder vector
and not from the directory. Read from the directory, it would be clear for the owner too, and the
owner's writeback, which the eviction waits for, would be retried for ever.

What the ring stop sees
~~~~~~~~~~~~~~~~~~~~~~~

A retried writeback is answered in its own slot, as every request is.

.. list-table::
   :header-rows: 1

   * - Port
     - Value in the cycle after edge n+4 (sampled by the ring stop at n+5)
   * - ``rs_valid``
     - 1
   * - ``rs_retry``
     - 1
   * - ``rs_src``, ``rs_tid``
     - the writeback's source and transaction ID

A retried writeback has no effect. It takes no PAT entry and issues no directory update. The
eviction that it hits is unchanged: it still waits for the same acknowledgments and the same data.
No command is written, no message is sent, and no counter, ``ERROR_STATUS`` bit or ``STATUS`` field
changes. Like every ring request it still takes its bank lookup (S4) and counts in its bank's
``rq_ready`` pressure while it is in P0 to X3, but neither changes any state.

When the writeback comes back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring stop may send the writeback again at any time. While the eviction is pending it is retried
each time. Once the eviction has retired, the writeback has no CAM hit and is looked up on its own.
The eviction left its way free, so the writeback is normally accepted
without an update (the ``WRITEBACK``, anything else, row of `Fast-path actions`_). If another
request has taken an entry on the block by then, the writeback is decided against that entry as any
writeback is, and it is retried again only if that entry is also a firmware eviction that does not
hold its source.

The eviction never waits for a writeback that the rule retries, because it waits only for its
holders, whose writebacks the rule accepts. It therefore retires after its holders' acknowledgments
and the owner's data, and a writeback that the ring stop keeps sending is accepted once the block has
no pending eviction. The messages model checks this (see the protocol models document).

The end of the eviction
~~~~~~~~~~~~~~~~~~~~~~~

An eviction retires without a message. Its CAM hit ends as follows, counting from the edge that
samples the writeback (n). Both hold when no other entry without a final message retires in the same
cycle. Such entries retire one a cycle, lowest index first, and each one ahead of the eviction moves
the boundary one edge later.

.. list-table::
   :header-rows: 1

   * - Last event of the eviction
     - Writeback retried when sampled at
     - Writeback accepted when sampled at
   * - acknowledgment on ``sa_*`` sampled at edge t
     - n = t - 1 or earlier
     - n = t or later
   * - the owner's ``WRITEBACK``, sampled at edge w, joins the entry
     - n = w + 1 or earlier
     - n = w + 2 or later

The owner's own writeback at w is accepted, because the eviction holds its source. An eviction that
firmware finishes with ``DONE`` after a parity handover retires at an edge that the ports do not fix,
because the reply crosses from ``fw_clk``. A writeback sampled between the ``DONE`` transfer on
``fr_*`` and that retirement may be retried or accepted, so send it again until it is accepted.

Order against the eviction's own traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A writeback decided in X3 before the eviction's X3 cycle sees no eviction and is decided as any
  writeback is. The owner's writeback frees the way, and the eviction then misses and ends at once
  without an entry. A writeback from another node is accepted without an update, and the eviction
  goes ahead.
* A writeback sampled at the edge at which the eviction entered D1, or at any later edge while it is
  pending, hits it through S1 and reads the holder vector that the eviction captured in its X3 cycle.
* The eviction's ``SNOOP_INV`` and ``INVALIDATE`` messages and their acknowledgments are not affected,
  and a retried writeback may come before, between or after them.
* A second ``EVICT`` of the block while the first is pending ends without effect (S2).
* An eviction handed to firmware by a parity writeback is still a firmware eviction, so the rule
  applies to it until firmware finishes it with ``DONE``. A ``REPLAY`` of such an entry allocates it
  again as an ordinary request, with no eviction flag, and X3 writes an ``ERROR`` command for it; from
  then on the rule no longer applies to its block. Finish a handed-over eviction with ``DONE``.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The eviction ends in the writeback's X3 cycle
     - The hit is cancelled and the writeback is accepted; the exact edges are in the table above.
   * - The source's bit would change in the same cycle (a forwarded update)
     - No change. The holder vector is captured once, in the eviction's X3 cycle, from the forwarded
       directory, and no later update changes it: neither the eviction's own update to I nor a
       ``DIR_WRITE``. An update decided before the eviction's X3 cycle, such as the owner's
       writeback, reaches the eviction by forwarding, so it misses and nothing is pending.
   * - ``rst_n`` alone
     - The PAT is cleared, so no eviction is pending after the reset. Writebacks in flight get no
       reply. A writeback sent again after ``rq_ready`` rises is looked up in the cleared directory
       and accepted without an update. A reply already driven before the reset stands.
   * - ``fw_rst_n`` alone
     - The PAT keeps its entries, the eviction stays pending, and the rule applies as before.
   * - PAT full
     - No effect on the rule. A writeback never needs an entry, so S5 does not apply to it, and the
       eviction holds an entry that it took from the reserve if need be.
   * - Command queue nearly full
     - No effect on the rule. A writeback that the rule covers writes no command, so S6 does not
       apply to it, and it is retried the same way while ``rq_ready`` is low and the late beats
       arrive. A writeback that needs a command is not covered and is written into the room that S6
       keeps.
   * - An ``EVICT`` of a way whose sharer vector is empty (possible only after a ``DIR_WRITE``)
     - The eviction takes an entry that retires within 3 edges without a message. A writeback of the
       block sampled at the edge at which the eviction entered D1, or at the edge after, is retried,
       since the eviction holds no node. One sampled later is accepted.

Credit guard
------------

The credit guard covers a ring stop that presents more than two beats after ``rq_ready`` falls. It
keeps the command queue and each bank's update queue from overflowing by retrying, with no effect,
the requests and actions that could overflow them. A ring stop that keeps its credit never has a
request retried by it (see `Credited traffic`_).

Command-queue condition
~~~~~~~~~~~~~~~~~~~~~~~

Let F be the number of free command slots after edge n+1, counted as S6 counts them: every command
written at edge n+1 or earlier is taken off, and every slot that an acknowledgment has freed by edge n+1
is added. A ``WRITEBACK`` sampled at edge n is retried by the guard when either holds:

1. F is 0.
2. F is 1 and the request sampled at edge n-1 is a ``WRITEBACK`` that the guard did not retry.

The one exception is the end of a core flush, where the free count rises from 0 to 63 at a single
edge, e (see `Resets in mid-overrun`_). The guard does not act on a ``WRITEBACK`` sampled at e-2,
although F is 0, because the writeback reaches X3 with 63 slots free. It is decided as any writeback
is, and a command that it needs is written after ``RESET``.

The opcode is read as received, so the guard takes every ``WRITEBACK`` whatever its lane parity, its
window or its directory set. It decides at edge n+2, before X3 knows whether the writeback needs a
command (a ``REQUEST``, ``ERROR``, ``PARITY`` or ``DIR_PARITY``), and so it retries writebacks that would
write none as well. Below 16 free slots S6 already retries every other request and firmware-started
action that needs a command, so the writeback one place ahead is the only one that can take a slot
between edge n+1 and the writeback's own X3 cycle.

This condition takes writebacks alone. A read in a local window is accepted while the command queue
is full, because it needs no command, and a request that needs firmware is retried by S6.

Firmware's acknowledgments free one slot a cycle, and a slot counts from the edge at which the free
count rises. That edge follows the reply on ``fr_*`` by a crossing delay that the ports do not fix.
A slot that is freed at edge n+2 or later comes too late for the writeback sampled at n, which is
retried although a slot is free in its X3 cycle.

Update-queue condition
~~~~~~~~~~~~~~~~~~~~~~

Take a ring request sampled at edge n, which is in D1 between edges n+1 and n+2, or a firmware-started
action in D1 in that cycle. Let U be the number of updates in its bank's update queue after edge n+1,
plus 1 if an update for that bank was decided at edge n+1, plus 1 if the request or action one place
ahead of it in the pipeline is in the same bank, whether or not that one issues an update. Writes that
the port may still make are not counted, because every writeback takes its lookup and an overrun can
hold the port for good. When U is 8 or more:

* a ring request of any opcode is retried with no effect, a ``WRITEBACK`` included;
* a firmware-started action (``REPLAY``, ``EVICT`` or ``DIR_WRITE``) is sent back as under S6, stays at
  the head of the reply queue and enters D1 again.

The request or action then issues no update, so the 8 entries of the queue hold every update that
is issued.

Credited traffic
~~~~~~~~~~~~~~~~

With a ring stop that keeps its credit, F is at least 3 for every ``WRITEBACK`` (see Credit guard in
the specification), so the command-queue condition never acts. The credited burst of the command-queue
thresholds still ends with one slot free, and every writeback in it is accepted. U is at most 7 for
every ring request, because ``rq_ready`` falls at a pressure of 5 and at most three beats follow (S4),
so the update-queue condition never retries a request within the credit. A firmware-started action
can still meet it after a credited burst, because the action adds an eighth outstanding update (S4).
It is then sent back and enters D1 again, which delays it and changes nothing else.

Reply of a guarded request
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that the guard retries is answered in its own slot.

.. list-table::
   :header-rows: 1

   * - Port
     - Value in the cycle after edge n+4 (sampled by the ring stop at n+5)
   * - ``rs_valid``
     - 1
   * - ``rs_retry``
     - 1
   * - ``rs_src``, ``rs_tid``
     - the request's source and transaction ID

State during an overrun
~~~~~~~~~~~~~~~~~~~~~~~

A request that the guard retries has no effect, as every retried request. It writes no command,
issues no directory update (a ``WRITEBACK`` with wrong parity in lane 3 frees no way), joins no entry
and hands no entry to firmware. No counter, ``ERROR_STATUS`` bit or ``STATUS`` field changes. Like every
ring request it takes its bank lookup and counts in its bank's ``rq_ready`` pressure while it is in P0
to X3.

.. list-table::
   :header-rows: 1

   * - Item
     - During an overrun
   * - Command queue
     - at most 64 unacknowledged commands; no command is written over another and none is lost
   * - ``STATUS`` bits 14:8
     - 0 to 64; the count never wraps
   * - ``rq_ready``
     - low while fewer than 8 slots are free, so it stays low until firmware's acknowledgments free 8
   * - Update queues
     - at most 8 updates in each; no issued update is lost
   * - PAT and directory
     - changed only by the requests and actions that are taken

What firmware sees
~~~~~~~~~~~~~~~~~~

Commands arrive in the order written, with consecutive sequence numbers. A retried writeback has no
command. When the ring stop sends it again and it is accepted, its command is written then and takes
the next sequence number. Firmware needs no action of its own. Acknowledge commands as usual, and the
free count rises again. An ``EVICT`` or ``REPLAY`` sent while the queue is full waits until
acknowledgments, in replies ahead of it or behind it, free 16 slots (see S2).

Order against the late writeback rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The guard decides first. A writeback that it retries reaches X3 as a request that the late rule does not
cover, and the reply is a retry either way. A writeback that it lets through is decided by the late
rule. The guard can therefore retry a writeback that the late rule would accept: the
owner's writeback that a pending firmware eviction waits for is retried while the queue is full, and the
eviction waits until a later copy is accepted. The boundaries in `The end of the eviction`_ count from
the edge that samples the accepted copy. A writeback that the late rule retries at edge n-1 still counts
as the writeback one place ahead in the guard's condition.

Order against evictions
~~~~~~~~~~~~~~~~~~~~~~~

* An ``EVICT`` needs no command, so it takes its entry while the command queue is full. An ``EVICT``
  into a set with a directory parity error, or a ``REPLAY`` whose lookup needs a command, is retried
  under S6 and stays at the head of the reply queue until acknowledgments free 16 slots. The replies
  behind it are read ahead and their acknowledgments applied (see `Acknowledgments`_), so it waits only
  for firmware. An action into a bank whose update queue may be full is sent back in the same way
  until U falls below 8 (see `Update-queue condition`_).
* A ring stop that presents a beat in every cycle keeps P0 full, and a firmware-started action waits
  for a cycle without a beat (S2).
* An entry that waits for an owner's writeback, an eviction or a read with a snoop, keeps waiting while
  the guard retries that writeback. A ``WRITEBACK`` with wrong lane parity that the guard retries hands
  nothing over, and the entry keeps waiting for data. None of these holds up the reply queue, because
  they wait for ring traffic, not for a reply, and firmware acknowledges commands without waiting for
  ring traffic.

Resets in mid-overrun
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - As in `Resets of one domain`_: beats in flight get no reply, both queues are flushed and the PAT
       is cleared. No beat is taken before the directory clear ends, so a beat in the first cycle after
       ``rst_n`` rises gets no reply. The flush ends at edge e, where ``RESET`` is taken and the
       free count rises from 0 to 63. With the firmware side running, e comes before the clear ends,
       the queue then holds ``RESET`` alone and the first beat after ``rq_ready`` rises is decided with
       63 slots free, as in normal operation. If the flush is still open when the clear ends (the
       firmware side is held in reset), the free count reads 0 and ``rq_ready`` stays low. A
       ``WRITEBACK`` past the credit sampled at e-3 or earlier is then retried. The guard does not act on
       one sampled at e-2, which reaches X3 with 63 slots free (see `Command-queue condition`_), and later ones
       meet the guard as in normal operation.
   * - ``fw_rst_n`` alone
     - The core side keeps its count, every unacknowledged command and every reply written before the
       reset. The acknowledgments of those replies free slots during the reset as the core side reads
       them, one slot a cycle, and the guard lets writebacks into them. No other acknowledgment comes
       during the reset, so a full queue whose replies free nothing stays full, the guard keeps
       retrying writebacks and ``rq_ready`` stays low. After the reset the commands that no kept reply
       acknowledges are sent again, oldest first, with their own sequence numbers. A beat in the first
       cycle after ``fw_rst_n`` rises is decided with the count of that cycle.
   * - ``presetn`` alone
     - No effect on the guard. ``STATUS`` read after the reset shows the core's count.

Guard cases
~~~~~~~~~~~

The table counts F as in `Command-queue condition`_, for a ``WRITEBACK`` sampled at edge n, and U as
in `Update-queue condition`_.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - F is 1, no writeback at n-1
     - Accepted. A writeback that needs a command takes the last slot, and ``STATUS`` then reads 0.
   * - F is 1, a writeback at n-1 that takes the last slot
     - Retried, and no command is written over the oldest one.
   * - F is 1, a writeback at n-1 that needs no command (a correct one in a local window)
     - Retried, although one slot is free in its X3 cycle.
   * - F is 0
     - Retried, for every ``WRITEBACK``: a correct one in a local window, one into a set with a directory
       parity error, one with wrong lane parity and one in an I/O, firmware-only or no window.
   * - F is 0, and n is e-2 for a core flush that ends at edge e
     - Decided as with 63 slots free. A writeback in a firmware-only window is
       accepted with a ``REQUEST`` that names no entry, written right after ``RESET`` (sequence number
       1), and a correct one in a local window is accepted without a command.
   * - An acknowledgment frees a slot at edge n+1 or earlier
     - Counted in F.
   * - An acknowledgment frees a slot at edge n+2 or later
     - Not counted. With F at 0 the writeback is retried and the slot stays free.
   * - The writeback is sent again after firmware's acknowledgments
     - Decided by the same rule with the count of that time, and accepted once F allows it.
   * - U is 8 or more in the request's bank
     - Retried, for a request of any opcode, whatever F is.
   * - U is 8 or more in the bank of a firmware-started action
     - Sent back; the action enters D1 again once it can.

Order between requests
----------------------

Two requests to one block: the later one is retried while the earlier one's entry is allocated (S1),
unless it is a writeback. A writeback is retried while a firmware eviction of its block that does not
hold its source is pending (see `Late writeback rule`_), and past the ring stop's credit while the
command queue or its bank's update queue may be full (see `Credit guard`_). Two requests to one set of
one bank, different blocks: both proceed, and the
later one sees the earlier one's directory update by forwarding (S3). A writeback and a request to the
same block: a writeback one or two cycles behind the request joins the request's entry if the request
was accepted with one and waits for the writeback's source, and otherwise is looked up on its own. Two
acknowledgments for one entry, or a writeback and an acknowledgment: the order is free. Messages of
different entries: the order is free. Commands: sent in the order written.
