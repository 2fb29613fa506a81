Skagway-PE design review
========================

Before design work the plan was tested by working concrete cases through it: area and pins against
the floorplan, budgets across boundaries and corners, clock and power plans, and the design's own
hazards. Each row is a fault shown by a failing case. Rows DR-1 to DR-11 were fixed in the plan and
rows R2-1 to R2-6 in the specification. Rows R3-1 to R3-4 were found while the specification's sizes
were derived, and were fixed in the interface specification. The last column names the bench runs and checks that cover each row.
Every bench run named there passes on the RTL, and ``make model`` passes, at the commit that the
README names; what has not run yet is marked planned.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by"
   :widths: 5, 45, 7, 28, 15

   "DR-1", "Two misses to one set two cycles apart. A (bank 0, set 5) takes the last free way,
   written at 14. C, sampled at 12, reads that way as free and overwrites A's
   entry.", "serious", "Each bank keeps its last written update for one more cycle, and X3 forwards
   it (S3).", "``make model``, ``test=review``"
   "DR-2", "An eviction that firmware started outside the pipeline met a read-exclusive of its
   victim already past the CAM, giving two actions on one block.", "serious", "Firmware-started
   actions enter D1 in place of a ring request and get every check (S2).", "``make model``,
   ``test=review``"
   "DR-3", "A writeback one cycle behind a read-exclusive of its block hit the request before it had
   an entry to merge into.", "serious", "A hit on a request in R2 or X3 resolves in X3 to its entry,
   or to no hit (S1).", "``make model``, ``test=review``"
   "DR-4", "32 set-full misses fill the PAT, and the evictions that would release them find no
   entry.", "serious", "Ring requests leave 2 entries free for firmware-started actions
   (S5).", "``make model``, ``test=review``"
   "DR-5", "All traffic to bank 0 under strict lookup priority. The update queue fills and retried
   lookups keep the port, a livelock.", "serious", "Below 3 free update entries the oldest update
   takes the port, and non-writeback lookups to the bank are retried (S4).", "``make model``,
   ``test=review``"
   "DR-6", "A writeback storm to a firmware-only window, against firmware taking 0.67 commands a
   cycle, exhausts an 8-entry reserve after about 18 writebacks and drops
   commands.", "serious", "Non-writebacks are retried below 16 free slots, and ``rq_ready`` falls
   below 8 (S6).", "``test=review`` with slow ``fc_ready``"
   "DR-7", "A firmware reset flushed the commands of entries 4, 9 and 17, which stayed allocated.
   After a core reset a late reply for old entry 9 landed on a new entry 9.", "serious", "Resends
   from marked entries and an epoch bit, both replaced in the specification (R2-5, ``RESET`` and
   ``SYNC``).", "``test=reset_fw``, ``test=reset_core``"
   "DR-8", "The ECO rule's inputs were invalid for a writeback accepted without a lookup, and were
   taken before forwarding.", "serious", "Every writeback takes its lookup (S4), and the inputs are
   named X3 registers after forwarding.", "``test=review``; the ECO's bench (``test=models`` with ``eco/tb.patch``)"
   "DR-9", "The bank was planned at 3,000 cells, but its contents come to about
   1,000.", "serious", "Bank planned at 1,500 and top at 42,000, ``PAT_DEPTH`` set after the first
   synthesis. Open: the locked limits give 84,000 and 3,000.", "first synthesis count of both
   levels, in the run table (top-synth); ``PAT_DEPTH`` 24 gives 60,879 cells"
   "DR-10", "The bank's inputs had no minimum arrival, so hold at the way SRAM pins fell on about
   300 top-level nets.", "minor", "Minimum arrival zero at the bank's pins, and the bank pads its
   own SRAM inputs.", "bank sign-off hold at FF (+13.8 ps); flat timing planned"
   "DR-11", "The bank's 0.5% IR share fails with the default strap pitch (2.4 to 4.7 mV on one strap
   over a 2.0 mW SRAM, against 3.5 mV).", "minor", "Bank M5 straps over the SRAMs at most about 4 um
   apart.", "bank sign-off IR check (0.40%); the sum over the levels is planned"
   "R2-1", "Writeback W of V hits entry 5 in D1 as entry 5 retires. The request ahead is given entry
   5 for block Q, and W reaches X3 still carrying the hit, so Q can be granted without its owner's
   data and W is lost.", "serious", "A carried hit is cancelled when its entry retires before or in
   the request's X3 cycle (S1).", "``test=review2``, ``make model``"
   "R2-2", "An owner's acknowledgment without data means either that its writeback is still in the
   ring or that the writeback was accepted and its update dropped. Waiting hangs the second case,
   and not waiting grants stale data in the first.", "serious", "No update is dropped (8-entry
   queue, ``rq_ready`` pressure at 6), and every replaced E or M block is written
   back.", "``test=review2``, ``make model``"
   "R2-3", "Ways 2 and 3 of a set are free, and misses X and Y a cycle apart both read way 2 as
   free. With one way and no tag returned, Y's X3 overwrites X or reports a full set, and
   ``SET_FULL`` cannot name its victim.", "serious", "The bank returns the chosen way with its tag
   and the valid bits, and X3 re-picks the lowest free way after forwarding
   (S3).", "``test=review2``, ``make model``"
   "R2-4", "An eviction of V removes it in X3. Owner A's writeback then hits the eviction, but its
   lookup misses and A's bit reads clear, so the ECO rule would retry it and the eviction would wait
   for ever.", "serious", "Each PAT entry keeps its 32-bit holder vector in flops, captured in X3,
   and the ECO's bit comes from it.", "``test=review2`` on the named X3 registers"
   "R2-5", "With 2 PAT entries free, a writeback to a firmware-only window has only its command as
   record. ``fw_rst_n`` flushes it before firmware reads it, and the resend covers only marked
   entries.", "serious", "A slot is freed only by firmware's acknowledgment, and unacknowledged
   commands are sent again after ``fw_rst_n``.", "``test=reset_fw``, ``test=review2``"
   "R2-6", "After an odd number of APB accesses both toggles are 1. A core reset clears one side, so
   a write during the reset is lost or the last access is repeated afterwards. ``presetn`` alone
   gives a false access.", "serious", "Each side's reset state crosses, both toggles return to 0 by
   handshake, and an interrupted access ends with ``apb_pslverr``.", "``test=reset_apb``,
   ``test=reset_core``, after odd and even access counts"
   "R2-7", "A read of ``ID`` has its setup phase at a ``pclk`` edge P, and ``rst_n`` falls 39.6 ns
   after P, 30.4 ns before ``apb_pready``. The core had already flipped its acknowledge toggle, and
   its reset cleared the held read word at its first edge. The toggle reached ``pclk`` through three
   stages and the reset state through two, so the access completed without ``apb_pslverr`` and
   returned 0, whenever ``rst_n`` fell 11 to 30 ns before that edge.", "serious", "Fixed after release
   1.1. The held read word has no reset, so an acknowledgment that left the core before the reset
   completes its access with the value read. A toggle that the reset clears leaves with the reset
   state, which reaches ``pclk`` a stage sooner and ends the access with ``apb_pslverr``. The crossing
   reason of the held word now holds through a core reset.", "``test=reset_apb``
   (``apb_reset_race``, 24 fall times; fails on the earlier RTL)"
   "R3-1", "``rq_ready`` falls at edge t, and the ring stop, acting on its registered copy, offers
   beats at t+1 and t+2. The interface specification counts a request only when ``rq_valid`` and
   ``rq_ready`` are both high, yet keeps room for these two beats. The RTL either drops them,
   leaving the ring stop without a reply, or answers requests that the testbench did not
   count.", "serious", "On ``rq_*``, ``sn_*`` and ``sa_*`` a beat moves at every edge where valid is
   high, and a sender raises valid only while its registered ready is high. The S4 pressure
   threshold was lowered from 6 to 5 to count the beat sampled at the edge that loads ``rq_ready``.", "``test=random`` and ``test=stress``, with a ring
   stop on registered ready"
   "R3-2", "Firmware sends ``EVICT`` of V while a ``READ_SHARED`` of V holds entry 7 and waits for
   ``sn_ready``. X3 would retry the eviction, but nothing can resend it and no outcome is given. If
   it proceeds, its ``INVALIDATE`` may reach the requester before ``GRANT_S``, which leaves an S
   copy that the directory has freed. The same gap arises when a firmware-started action finds no
   free entry, loses its bank port or needs a command slot.", "serious", "A firmware-started action
   that X3 cannot take stays at the head of the reply queue and enters D1 again.", "``make model``,
   ``test=firmware``"
   "R3-3", "Command 5 (entry 9) is answered by ``DONE`` without an acknowledgment. Entry 9 retires
   and is reused for command 8. ``fw_rst_n`` then comes before the acknowledgment, command 5 is sent
   again, and its second ``DONE`` finishes command 8's action with command 5's
   status.", "serious", "``DONE`` and ``REPLAY`` name the command that they answer, each waiting entry
   keeps its command's sequence number, and a reply that names another command is dropped and
   counted. Firmware acknowledges only a prefix of finished commands.", "``test=reset_fw``"
   "R3-4", "``fc_valid`` is high and ``fc_ready`` low when ``rst_n`` is asserted alone. The flush of
   both queue halves withdraws ``fc_valid`` before it is taken, against the ``fc_*``
   handshake.", "minor", "A command offered on ``fc_*`` stays offered until taken, even across the flush,
   and its reply is dropped as one written before ``SYNC``.", "``test=reset_core``"
   "M-1", "Node 3 holds X in E, replaces it and reads it again; the read arrives before the
   writeback. The plan granted at once from memory, which is stale.", "serious", "A read from the
   recorded owner waits for that owner's writeback and takes its data.", "``make model``,
   ``test=models``"
   "M-2", "Node 1's writeback of X is followed two cycles later by node 2's read of X. The read's
   lookup sees X in E, which forwarding frees, and the plan gave no outcome.", "serious", "Hit, free
   way and set full come from the forwarded view, so the read misses and takes the freed
   way.", "``make model``, ``test=models``"
   "M-3", "Firmware sends ``EVICT`` of V while V's entry waits for a ``DONE`` queued behind the
   eviction. Holding the eviction at the head of the reply queue deadlocks.", "serious", "An
   ``EVICT`` that hits a busy entry ends without effect.", "``make model``, ``test=models``"
   "M-4", "An ``INVALIDATE`` to node 0 overtakes an earlier ``GRANT_S`` to node 0 in the ring, and two
   nodes end up holding the block, one in M.", "serious", "The ring must keep message order to one
   node; the interface specification states it as a requirement on the ring.", "``make model``"
   "R4-1", "Two core resets in quick succession: firmware's ``SYNC`` for the first ``RESET`` arrives
   after the second reset and is taken as the second's, so replies written between the two pass as
   in sync. Node 6's request, accepted after the second reset into the entry and command number of
   node 5's, was finished by the first core's ``DONE`` with a status that firmware never gave
   it.", "serious", "Fixed after release 1.1, with no change to the formats. The firmware side sees
   both the ``fc_*`` transfer of ``RESET`` and the ``fr_*`` transfer of each reply in ``fw_clk``, so it
   marks every reply transferred from a core flush until firmware takes the ``RESET`` loaded after that
   flush, in reply type bit 3, which no type uses. The core drops and counts a marked reply, and a
   marked ``SYNC`` does not end the wait (interface: After a core reset).", "``test=reset_core``
   (``double_reset``; fails on the earlier RTL); reference model test"
   "R4-2", "Node 3 owns X and is snooped for a read by node 5; its writeback of X arrives with a
   lane parity error. The writeback is accepted and passed to firmware as ``PARITY`` without a CAM
   match, so the read's entry waits for data that never comes, and no reply can finish an entry that
   does not wait for firmware.", "serious", "Fixed. A writeback with bad parity that hits an entry
   waiting for data hands that entry to firmware through its ``PARITY`` command, and firmware
   finishes it with ``DONE``. A ``DONE`` may wait for the entry's own snoops, which stay
   eligible.", "``test=review2`` (R4-2, six variants; the run fails on the earlier RTL); random run
   at seed 11, outside the bench's twelve runs"
   "R4-3", "Under the credit rule the update queue of a bank never holds the 6 updates at which S4
   gives the port to the queue, because ``rq_ready`` falls at a pressure of 5 and every update that can
   reach the queue is counted there first. The lost-port retry of S4 is then unreachable from legal
   traffic, and a mutant that removes it survives.", "minor", "None. The retry stays as the defence
   against a ring stop that breaks the credit rule.", "``test=review`` (``update_overrun``: a read past
   the credit into a bank whose queue holds 6 or 7 updates loses its port and is retried; it fails
   with ``lookup_lost`` stuck at 0)"
   "R4-4", "A writeback with bad lane parity that hits no waiting entry is passed to firmware as
   ``PARITY`` alone, while the directory still names its node as owner. A later read snoops that node,
   gets an acknowledgment without data and waits for a writeback that never comes. Firmware could
   repair the directory with ``DIR_WRITE`` but is not told the way.", "serious", "Fixed for errors in
   lane 3 alone. Such a ``WRITEBACK`` frees its way in X3 as a correct one does when the directory
   names its source as owner, and its ``PARITY`` command reports the way (bit 114, state, way).
   Telling firmware the way alone leaves a read accepted before the ``DIR_WRITE`` waiting for ever.
   With an error in lane 0, 1 or 2 the block, opcode or source may be wrong, and the case stays
   uncorrectable (R5-1).", "reference model tests (``make reference``); ``test=review2`` (R4-4, 23
   cases; the run fails on the earlier RTL); random runs, in which half of the writebacks with wrong
   parity come from the owner"
   "R4-5", "A lane parity error that turns a ``WRITEBACK`` opcode into another opcode hides the
   writeback, so an entry that waits for it is not handed to firmware.", "minor", "None. The
   writeback is not lost. Read as another opcode, it is retried on the entry's CAM hit (rule 2), and
   the ring stop sends it again, so a correct copy joins the entry. Only a copy that repeats the error
   keeps the entry waiting. Handing the entry over on any lane 2 error would also take it from reads
   that carry such an error.", "reference model test (``make reference``); no bench run"
   "R4-6", "Under steady traffic an ``EVICT`` in a reserved PAT entry sent nothing for more than 600
   cycles (``random`` seeds 4, 28, 85, 113, 121 and 123 of ``make bench-sweep``). The message engine
   took the lowest ready entry and the free list refills the lowest entries first, so the high entries,
   where the reserve puts evictions, waited as long as the traffic lasted, and so did the set-full reads
   that wait for those evictions. The sweep's other misses are R4-7, R4-8 and, at seed 53, a deadlock of
   the bench's own firmware, which waited for a victim whose ``SET_FULL`` was queued behind; the bench
   now replays such a request without the eviction.", "serious", "Fixed. The engine takes the entries
   in turn after the one that it served last (S7).", "``test=review2`` (fails on the earlier RTL);
   ``make bench-sweep``, 300 of 300 runs pass"
   "R4-7", "A writeback frees way 0 of a full set, a read of another block takes that way one cycle
   later, and a read of the written-back block one cycle after that reads the SRAM before the writeback
   is written. Forwarding replaces its hit, so it misses in a full set, and its ``SET_FULL`` named the way
   given by tag bits 1:0 with the entry of way 0 (``random`` seed 148).", "serious", "Fixed. With no way
   free the victim is the way that the bank chose, whose entry X3 holds (S3), as in the pipeline
   model.", "``test=review2`` (fails on the earlier RTL); ``make bench-sweep``"
   "R4-8", "Both reserved PAT entries hold evictions, the others are allocated, and firmware's next
   ``EVICT`` follows a ``REPLAY`` or ``DIR_WRITE``. The permit that keeps an ``EVICT`` out of D1 while no
   entry is free was worked out from the previous action's kind, so the eviction took an allocated entry
   (``random`` seed 16, once R4-6 was fixed).", "serious", "Fixed. The permit uses the kind of the reply
   being popped (S2).", "``test=review2`` (fails on the earlier RTL); ``make bench-sweep``"
   "R5-1", "Node 3 holds X in M, writes it back and reads it again. The read overtakes the writeback,
   and a lane 2 error turns its opcode into ``WRITEBACK`` (``READ_IO`` is one bit away). The R4-4 fix
   took lane 2 as right whenever the directory named the source as owner, so it freed X, and a read
   from node 5 was granted from memory before node 3's data reached it.", "serious", "Fixed. Only a
   writeback whose lanes 0 to 2 all check frees its way, so the address, opcode and source are as
   sent. Errors in lane 2 are uncorrectable as before R4-4.", "reference model tests (``make
   reference``); ``test=review2`` (R4-4 cases with lane 0, 1, 2, 2 and 3, and 1 and 3 wrong)"
   "R5-2", "The R4-4 fix rebuilt the correct writeback's term from the window signals instead of the
   directory-request term, so a change to correct traffic could pass unseen.", "minor", "The
   correct writeback's term is restored, and the parity free is a term of its own. An equivalence run
   of ``pe_action`` against the frozen commit (Yosys ``equiv_simple`` and ``equiv_induct``) proves the
   unit unchanged with the lane parity inputs tied to no error, and also for every error in lanes 0
   to 2.", "``make rtl-change-proof`` (equivalence of ``pe_action`` and ``pe_ingress`` with the frozen
   commit, the lane flags and the free's properties); ``make reference``"
   "R5-3", "Bit 114 was not tied to the update actually reaching the bank, and the plan's rule 4 drops
   a writeback's update when the queue is full. The free's behaviour with the command queue full or
   at a core reset was not stated.", "minor", "No change to the RTL. No update is dropped in this
   design (R2-2), and bit 114 and the update come from one term at one edge, which a writeback always
   takes whatever the command queue holds. The interface specification states this, with the outcome
   of a core reset on either side of the X3 edge.", "``make reference`` (queue full, command queue
   low, core reset at each edge from P0 to the command write); ``test=review3``, which the
   ``test=review2`` run also runs (``rst_n`` 0 to 7 and 11 cycles after P0, parity writebacks in the
   last credited beats, decided with 2 command entries free); the cases with 1 and 0 free need beats
   past the ring stop's credit and run as ``test=credit_overrun`` (R5-6)"
   "R5-4", "The free rests on the address, opcode and source lying in lanes 0 to 2, which the text did
   not give. Its table left out the window, CAM and directory-parity conditions, and the firmware rule
   also covered ``PARITY`` commands that name an entry.", "minor", "The lane ranges and every
   condition are in the table, the rule covers only commands with bit 17 clear, and the order against
   ``DIR_WRITE`` and ``EVICT`` of the same way is given. The model asserts the lane map.", "``make
   reference``"
   "R5-5", "After the free the next read is granted from memory, but nothing said how the
   writeback's data reaches memory.", "minor", "The data never passes through the slice. The node
   sends it to the home memory controller over the ring, which must deliver it before memory serves a
   later read of the block, as for a correct writeback. The interface specification states this as a
   requirement on the ring.", "none in the slice; the messages model makes the same assumption,
   taking the data into memory when the slice accepts the writeback"
   "R5-6", "A ring stop that sends more than two beats after ``rq_ready`` falls can fill the command
   queue. With none free, the next command is written into the slot of the oldest unacknowledged
   command, the free count wraps (``STATUS`` reads 127) and ``rq_ready`` rises again.", "minor", "Open.
   The handshake allows two beats after ready falls, so such beats break the protocol, and the slice
   has no guard against them. The interface specification now says so. With 1 entry free the outcome
   is still as for a credited burst. Fixed by the credit guard, reviewed under `Credit guard`_, where
   the end of a core flush (GR-1) is fixed too. The guard was first built as a metal revision of
   release 1.1 and is part of the RTL since.", "``test=credit_overrun``, run inside the ``review``
   run"

Late writeback rule
-------------------

The late writeback rule of the ECO revision was reviewed from the requirements, the specification,
the interface specification, the RTL patch in ``eco/`` and the reference model. Each case was worked
cycle by cycle on the patched RTL with a directed simulation that is not in the repository. That run
fails only the case of RE-2 on the patched RTL and 22 retry checks on the frozen RTL. Edges count as
in the interface specification, with n the edge that samples the writeback, t the edge that samples
the eviction's last acknowledgment and w the edge that samples the owner's writeback. Rows RE-1 to RE-3 are faults, and
the other rows are cases that hold.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by"
   :widths: 5, 45, 7, 28, 15

   "RE-1", "The reference model retires an eviction at the edge that samples its last acknowledgment,
   so its boundary lies three edges earlier than the interface table, and the two disagree for
   n = t - 3 to t - 1. With the acknowledgment at t = 699 and the writeback at n = 698, the RTL drives
   ``rs_retry`` high at 702 as the table gives. The model, with the same spacing (n = 277, t = 278),
   accepts it. The model's header states the difference, and its test of the boundary asserts the
   model's edges, not the table's.", "minor", "Fixed in the reference model. In the ECO revision
   the late rule still sees a firmware eviction that the model has retired, up to the edge at which
   the RTL retires it. That edge is two after the last acknowledgment or four after the owner's
   writeback, and settled evictions retire one a cycle, lowest entry first. The owner's case, where
   the model accepted n = w + 1, moves with it. The model's free list, its S1 cancel of other hits
   and the frozen revision are unchanged.", "``make reference`` at n = t - 4 to t + 1 in both
   revisions, at n = w - 1 to w + 3, and with a lower eviction settling in the same cycle. On the
   RTL, the ``models`` run of the ECO's bench at n = t - 2 to t + 1 and n = w + 1 to w + 3"
   "RE-2", "The interface says that an eviction handed to firmware by a parity writeback stays a
   firmware eviction until it retires. A ``REPLAY`` naming the handed-over entry, which firmware may
   send for any entry that a command names, allocates the entry again with its eviction flag clear,
   and X3 writes an ``ERROR`` command for it because its payload holds no opcode. In the trace the
   ``PARITY`` command 1 names entry 0, the ``REPLAY`` answers it, ``ERROR`` 2 names entry 0, and a
   correct non-holder writeback sampled at 5767 is accepted (``rs_retry`` low at 5771) while entry 0
   is still allocated.", "minor", "Fixed in the interface specification, which now limits the
   statement to an eviction that firmware finishes with ``DONE`` and gives the outcome of a
   ``REPLAY``. The accepted writeback changes nothing. What the ``ERROR`` entry then sends is a matter
   of the frozen design.", "none on the RTL; the review's directed trace only"
   "RE-3", "No bench case exercises the rule. The frozen testbench fails any retried writeback, and
   it passes on the patched RTL, so none of its runs meets the rule, and it would pass as well with
   the rule removed.", "serious", "Fixed in the ECO's bench patch (``eco/tb.patch``): the
   checker now requires a retry where the rule applies and fails any other retried writeback, and
   the ``models`` run takes the rule's cases (a non-holder during an eviction, sharers' eviction,
   wrong parity, an eviction handed to firmware, both boundaries, I/O and firmware windows, resets).
   It fails on the frozen RTL and passes on the patched one.", "``test=models`` of the ECO's bench"
   "RE-4", "The eviction ends around the writeback. An acknowledgment with data at t retries writebacks
   sampled at n = t - 3, t - 2 and t - 1 and accepts those at t to t + 3. After an acknowledgment
   without data, the owner's writeback at w retries strays at w - 1 and w + 1 and accepts them at
   w + 2 and w + 3. When a second eviction with a lower entry settles in the same cycle, the boundary
   moves one edge later (w + 2 retried, w + 3 accepted).", "none", "Holds as the interface table and
   its note give.", "``make reference`` at every edge named here; on the RTL, the ``models`` run of
   the ECO's bench at n = t - 2 to t + 1 and w + 1 to w + 3"
   "RE-5", "The holder bit changes in the same cycle. The owner's writeback one place ahead of the
   eviction frees the way, so the eviction misses and takes no entry, and a stray behind it is
   accepted. A stray one place ahead is accepted without an update, and the eviction still takes its
   entry. Strays one and two places behind the eviction (the pending and the carried hit) are
   retried, and the owner right behind them joins. For an S block with sharers 2 and 9, node 9 one
   place behind is accepted and node 5 two places behind is retried.", "none", "Holds. The holder
   vector is captured at the eviction's X3 edge from the forwarded directory, and the pending
   allocation supplies it to the request one place behind. A ``DIR_WRITE`` during the eviction was
   not simulated.", "``make reference`` (writebacks one and two behind, owner ahead); none on the RTL"
   "RE-6", "A core reset around the writeback. With ``rst_n`` falling just after edge n to n + 3 there
   is no reply, and with it falling after n + 4 to n + 6 the retry is driven at n + 4 and stands. After
   the reset the PAT is empty, and the writeback sent again is accepted. Through ``fw_rst_n`` alone the
   eviction stays pending, and the stray is retried during and after the reset, then accepted once
   the eviction's acknowledgment is in.", "none", "Holds as the interface's reset rows give. The
   rule's inputs are all reset flops, so no reply is unknown after ``rst_n``.", "``make reference``
   (core reset); none on the RTL"
   "RE-7", "The PAT full and the command queue low. With the eviction taken from the reserve and one
   entry free, a stray is retried, a read is retried by S5 and the owner joins. With 8 command slots
   free, a stray is retried, a firmware-window read is retried by S6 and the owner is accepted, and
   the free count does not change.", "none", "Holds. A covered writeback needs neither an entry nor a
   command slot.", "``make reference`` (PAT full, command queue low); none on the RTL"
   "RE-8", "Writebacks with wrong lane parity. A non-holder's writeback with lane 3 wrong is accepted
   and hands the eviction to firmware (``PARITY`` with bit 17 set, naming the entry). After that a
   correct stray is retried, the owner is accepted, a stray with lane 0 wrong is accepted with a
   ``PARITY`` command that names no entry, and after ``DONE`` the stray is accepted.", "none",
   "Holds. ``cmd_valid`` keeps every parity writeback out of the rule.", "``make reference`` (parity
   handover); none on the RTL"
   "RE-9", "Two writebacks to one block back to back, and the owner's own. A stray then the owner, and
   the owner then a stray, give retry and accept in each order. The owner's second writeback is
   accepted, and a stray after the owner has joined, with the acknowledgment still out, is
   retried.", "none", "Holds. The owner is accepted because the eviction's holder vector names it,
   although the forwarded directory shows the way as I.", "``make reference`` (owner joins); none on
   the RTL"
   "RE-10", "The retried writeback comes back. Sent every cycle for 60 beats, it is retried 20 times
   and first accepted when sampled at t, and the eviction retires on its acknowledgment. The eviction
   waits only for its holders, so a retried writeback cannot hold it, and the retried lookups cannot
   hold the bank's updates for long, because S4's pressure count lowers ``rq_ready``.", "none", "Holds. The writeback can be
   retried again only if firmware starts a new eviction of the block that does not hold its source,
   as the interface states.", "``make reference``, ``make model`` (stray writebacks); none on the RTL"
   "RE-11", "State left by a writeback that X3 accepted and Y4 retries. At the X3 edge of each of about
   40 retried writebacks no directory update, PAT allocation, merge write, handover, command,
   parity event or window error was issued. The merge is asserted but masked by the holder bit, the
   plain writeback's update needs no CAM hit, and a CAM hit keeps a writeback out of
   ``DIR_PARITY``.", "none", "Holds. The counters and ``STATUS`` follow those events, so they do not
   change either.", "none on the RTL"
   "RE-12", "The reply slot. Every retried or accepted writeback was answered at n + 4 with its own
   ``rs_tid``, sampled by the ring stop at n + 5, inside the six cycles. The interface gives
   ``rs_valid``, ``rs_retry``, ``rs_src`` and ``rs_tid`` for a retried writeback.", "none", "Holds.
   The rule adds no stage, only terms in front of the ``rs_retry`` flop.", "``make reference``;
   none on the RTL"

Credit guard
------------

The credit guard of the metal revision was reviewed from the requirements, the specification, the
whole interface specification with its sections on the late writeback rule and the credit guard, and
the guard's patch in ``eco/``, applied after the late rule's, with the RTL for context. Each case was
worked cycle by cycle on the RTL with both patches, with a directed simulation that is not in the
repository. Its own bench drives the ring stop, the firmware ports and APB, and checks at every edge
that each beat is answered at n + 4, that the free count never passes 64, that at most 64 commands are
unacknowledged, that ``rq_ready`` is never high with fewer than 7 slots free, and that no command is
written while the queue flushes. On the frozen RTL the overrun fails these checks (the count wraps to
127 with 65 commands unacknowledged). On the metal revision they pass in every case, and the faults
below were read from the traces. Edges count as in the interface specification, with n the edge that
samples the writeback, F counted as in its Guard condition, and e the edge at which the free count
rises. Rows GR-1 to GR-3 are faults, and the other rows are cases that hold.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by"
   :widths: 5, 45, 7, 28, 15

   "GR-1", "The core flush ends during an overrun. ``rst_n`` was pulsed with ``fw_rst_n`` held, so the
   directory clear ended with the flush still open, and the writebacks that followed were retried with
   the free count at 0. When ``fw_rst_n`` rose and the flush ended, the count went from 0 to 63 at one
   edge (1912), against the specification's bound of one slot a cycle. A correct writeback in a local
   window, sampled at 1910, had its opcode bit cleared at 1912 from a count of 0, and X3 then read 63
   free, so S6 did not retry it. It was accepted (``rs_retry`` low at 1914) as an unknown opcode: an
   ``ERROR`` command, sequence 1, naming PAT entry 0, which was left waiting for firmware, and a
   no-window error event. The interface specification (Resets in mid-overrun) retries such a
   writeback.", "minor", "Fixed in the guard's RTL patch as proposed. ``pe_fwq`` brings out
   ``cmd_flush_end``, high in state ``CORE_RESET_COMMAND``, and ``command_full_ahead`` is ANDed with
   its inverse. Synthesis keeps that state as a flop of its own, so the net exists and the cone grows
   from 10 to 11 spare cells, with no new register. The writeback decided in D1 in that cycle reaches
   X3 with 63 free and is taken as in the ECO revision, and the one ahead of it still meets S6 at a
   count of 0. The specification (Metal revision, Decisions) names the exception, and the interface
   specification gives its outcome (Guard condition, Resets in mid-overrun, Guard cases). On a copy
   with the patch, the review's directed run accepted the writeback sampled at 1910 without command,
   entry or error event, and a variant with firmware-window writebacks accepted it with ``REQUEST`` 1
   naming no entry. The reference model ends a flush that ``fw_rst_n`` holds open in the same way, and ``make
   reference`` works the case in all three revisions.", "reference model test (``make reference``,
   ``test_core_flush_ends_in_mid_overrun``); no bench run reaches the case"
   "GR-2", "A firmware-started action that needs a command holds the reply queue while fewer than 16
   slots are free, and the acknowledgments that would free them wait behind it. After a burst of
   writebacks into a firmware-only window left 10 slots free (credited traffic, ``rq_ready`` high),
   firmware sent an ``EVICT`` into a set with a directory parity error, planted by ``DIR_WRITE``, and
   then an ``ACK`` of every command. For 2,000 cycles the eviction was retried under S6 and entered D1
   again, the ``ACK`` stayed in the reply head register, the count stayed at 10 and no ``DIR_PARITY``
   command was written. With the queue full in an overrun the count stays at 0. The frozen RTL does the
   same. The interface specification (Order against evictions) says that nothing holds up the queue,
   because firmware acknowledges commands without waiting for ring traffic. By the RTL, a ``REPLAY``
   whose lookup needs a command again (a set that is full again, or a parity error) takes the same
   path, which was not simulated; it hangs the same way when the set is full again.", "serious",
   "Fixed after release 1.1, with no firmware rule. The core side applies each reply's acknowledgment
   when it first reads the reply, in queue order, and reads ahead one reply a cycle behind a head that
   waits, so the acknowledgments behind a waiting action free its slots (interface: Acknowledgments).
   An acknowledgment can then stand before its reply runs, so ``fw_rst_n`` no longer empties the reply
   queue: a flushed ``DONE`` whose command was already acknowledged would leave its entry waiting for
   ever. Only a core reset empties it.", "``test=firmware`` (``reply_path``, the set full again behind
   47 unfinished commands; fails on the earlier RTL); reference model tests"
   "GR-3", "``fw_rst_n`` was asserted just after the core side took an acknowledgment of ten commands,
   with the stepped pointer at 2 of 11. The pointer kept stepping, so the free count rose by nine during
   the reset and ten writebacks were accepted while ``fw_rst_n`` was low. The interface specification
   (Resets in mid-overrun) says that no acknowledgment arrives during the reset, that the guard keeps
   retrying writebacks, and that slots are freed only by acknowledgments in replies written after the
   reset.", "minor", "Fixed in the interface specification (Resets in mid-overrun): an acknowledgment
   that the core side took before the reset still frees its slots, one a cycle, during the reset, and
   the guard lets writebacks into them, while replies that it had not taken are flushed with their
   acknowledgments. The RTL is unchanged, because the firmware side restarts only once the pointer has
   caught up.", "none"
   "GR-4", "One slot and none free, with no writeback ahead. With F = 1 a writeback into a firmware-only
   window was accepted and took the last slot, and ``STATUS`` read 0 free. With F = 0 a correct
   writeback in a local window, one with lane 3 wrong, and writebacks in a firmware-only, an I/O and
   no window were each retried at n + 4. None wrote a command or raised an error event, and
   ``ERROR_STATUS`` and ``NO_WINDOW_COUNT`` read 0.", "none", "Holds. Each reached X3 with its opcode
   bit clear and was retried under S6.", "``make reference`` (one slot and no slot free, every kind of
   writeback with the queue full); ``test=credit_overrun``, run inside ``review`` in the metal revision's
   bench"
   "GR-5", "A writeback one place ahead at F = 1. Behind a firmware-window writeback that took the last
   slot, the second was retried and nothing was written over the oldest command. Behind a correct local
   writeback that needed no command, the second was retried although a slot was free in its X3 cycle,
   and the slot stayed free.", "none", "Holds as the guard cases give. The second retry is the cost of
   deciding before the directory read.", "``make reference`` (a writeback one place ahead with and
   without a command)"
   "GR-6", "An acknowledgment that frees a slot beside an overrun beat. The count rose at e = 1109, three
   edges after the reply was read from the queue. A single writeback sampled at e - 3 or e - 2 was
   retried and left the slot free, and one sampled at e - 1, e or e + 1 was accepted and took
   it.", "none", "Holds. A slot freed at n + 1 or earlier is counted, and one freed at n + 2 or later
   is not.", "``make reference`` (an acknowledgment at each edge from n to n + 3), whose count takes the
   acknowledgment earlier than the RTL, so its edges are not these"
   "GR-7", "The late rule during an overrun. Node 3 held V in M and a firmware eviction of V waited for
   it. At F = 0 a stray writeback from node 5 and the owner's were both retried by the guard. With 3
   free the stray was retried by the late rule, and a firmware-window writeback right behind it was
   accepted. At F = 1 the stray was again retried by the late rule, and the owner right behind it was
   retried by the guard, because the stray counts as the writeback ahead. The owner alone at F = 1 was
   accepted and joined the eviction, which retired on node 3's acknowledgment without data, and the
   stray was then accepted.", "none", "Holds as Order against the late writeback rule
   gives.", "``make reference`` (the late rule and an eviction during an overrun)"
   "GR-8", "``rst_n`` in mid-overrun with firmware running. The four beats in flight got no reply, and
   no beat was taken during the reset or the directory clear, including the first cycle after ``rst_n``
   rose. The flush ended before the clear, and the first beat after the clear was decided with 63 slots
   free.", "none", "Holds as the reset table gives.", "``make reference`` (``rst_n`` in mid-overrun
   with a beat in the first cycle after it)"
   "GR-9", "``rst_n`` in mid-overrun with ``fw_rst_n`` held. From the end of the clear the beats were
   taken, and every writeback, the first after the clear included, was retried with the count at 0 and
   ``rq_ready`` low, until the cycle of GR-1. After the flush, correct local writebacks were accepted
   without a command.", "none", "Holds apart from GR-1.", "``make reference`` (``rst_n`` in
   mid-overrun); none for the end of the flush"
   "GR-10", "``fw_rst_n`` in mid-overrun with the queue full. The count stayed at 0, and every writeback
   during the reset and in the first cycle after it was retried. Commands 1 to 64 were sent again in
   order with their own sequence numbers, and an acknowledgment of ten let exactly ten more writebacks
   in (sequence numbers 65 to 74).", "none", "Holds as the reset table gives, apart from the wording of
   GR-3.", "``make reference`` (``fw_rst_n`` in mid-overrun with a beat in the first cycle after it)"
   "GR-11", "``presetn`` during an overrun.", "none", "Holds. ``STATUS`` read after the reset showed the
   core's count of 0.", "none"
   "GR-12", "Credited traffic. For 3,000 cycles a ring stop on its registered copy of ``rq_ready`` sent
   writebacks into a firmware-only window, while firmware acknowledged three commands every 50
   cycles.", "none", "Holds. The guard never acted, and the lowest count seen was 2.", "``make
   reference`` (credited traffic)"
   "GR-13", "A sustained overrun. For 6,000 cycles beats came in seven cycles of eight, mixing
   writebacks into every window kind, writebacks with lane 3 wrong and reads, while firmware
   acknowledged what it had read at irregular times.", "none", "Holds. The guard acted 81 times, 5,213
   replies came at n + 4, and the 3,378 commands read by firmware had consecutive sequence numbers. The
   count never passed 64 and ``rq_ready`` never rose with the queue full.", "none"
   "GR-14", "The gate table of the specification at release 1.1 (Metal revision) against ``cmd_free <=
   cmd_valid + writeback``.", "none", "Holds. Over all 512 values of ``cmd_free``, ``cmd_valid``,
   ``writeback`` and ``d1_operation[3]`` the gates give the same D input, at most four gates deep.
   Timing on the layout was not checked.", "none"
   "GR-15", "Nodes 0 to 12 each own one block of bank 0. Their ``WRITEBACK``s are sampled at
   consecutive edges from n, ``rq_ready`` is low from n+5, and the ring stop goes on past its credit.
   Every writeback takes its bank lookup, so the port never writes, and the one sampled at n+8 is
   accepted: its update, decided at n+11, is written into the full queue at n+12 (the design's
   assertion fires). Without the assertion the update is lost, the directory keeps naming node 8 as
   owner, and a later read snoops it, gets an acknowledgment without data and waits for ever. A read
   past the credit overflows the queue the same way.", "minor", "Fixed after release 1.1. The guard's
   update-queue condition retries, with no effect, every ring request and sends back every
   firmware-started action whose bank's queued updates, plus the update decided at the last X3 edge,
   plus the request one place ahead in that bank, number 8 or more (interface: Credit guard). No ring
   request within the credit meets it.", "``test=review`` (``update_overrun``; fails on the earlier
   RTL); reference model tests"

Mends after release 1.1
-----------------------

The mends of R4-1, R2-7, GR-2 and GR-15 were reviewed from the requirements, the plan, the interface
specification and the RTL change, with directed unit benches of ``pe_fwq`` and ``pe_bank_port`` that
are not in the repository. The reply queue's bench ran 17 seeds of 200,000 cycles with random holds on
the head, up to 40 firmware resets and 10 core resets, and checked that every reply is executed once
and in order, that no reply transferred before firmware took ``RESET`` is taken in sync, and that
commands are sent again from the last kept acknowledgment after each firmware reset. Rows RV-1 and
RV-2 are faults.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by"
   :widths: 5, 45, 7, 28, 15

   "RV-1", "Eight writebacks to bank 0 at edges 0 to 7, within the credit, then an ``EVICT`` in slot 8.
   In the eviction's D1 cycle the queue holds 6, one update waits in the X3 register and the
   writeback of slot 7 is in R2, so the update-queue condition counts 8 and sends the eviction back,
   although the port would write three times before its update arrives.", "minor", "None. The action
   is delayed by one pass and nothing else changes, and no ring request within the credit meets the
   condition. Counting the port's write of the same cycle would make it exact, but that write is
   decided by the D1 grant and would lengthen the paths into R2. The interface specification states
   that an action can be sent back after a credited burst.", "reference model test
   (``test_credited_burst_can_send_an_eviction_back``)"
   "RV-2", "The same case against the specification's update-queue bound. The bound counted 4 + 3 = 7
   ring updates plus one action, and said that S4 lets an action into D1 only with 3 queue entries free.
   The pressure count reaches 5 before ``rq_ready`` falls, so 8 ring updates can be outstanding, and
   an action takes its lookup whatever the queue holds.", "minor", "Fixed in the specification
   (Update queue): 5 + 3 = 8 ring updates and the action as a ninth, which the queue holds because the
   port writes in the cycles after the burst. In this case the queue holds at most 6.", "none"
