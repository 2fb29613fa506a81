Skagway-PE specification
========================

Skagway-PE is one of the eight address-interleaved home slices of a cluster node controller, built
in ASAP7 for a 900 MHz core clock. It takes coherent requests for its share of home memory from the
ring stop, looks each block up in a directory of 4 banks by 4 ways, and answers accept or retry in a
fixed slot. An accepted request becomes an action in the pending-action table (PAT), which sends
grants, snoops and invalidations and collects the acknowledgments. Firmware-only windows, directory
parity errors and set-full evictions with sharers go to service-processor firmware through a command
queue, and firmware answers through a reply queue. The slice holds about 48,000 standard cells
(estimate) and 21 SRAMs.

The ports, formats, registers and every rule that a testbench checks are given in the interface
specification, which you should read beside this document.

Levels and names
----------------

=========  ===============  =======================================  =============
Level      Module           Contents                                 Planned cells
=========  ===============  =======================================  =============
Top        ``skagway_pe``   everything but the banks, with 5 SRAMs   42,000
Partition  ``pe_dir_bank``  one directory bank with its 4 way SRAMs  1,500 each
=========  ===============  =======================================  =============

The bank is hardened once and placed four times, as ``u_bank0`` to ``u_bank3`` from west to east.
Each level has its own locked limits. The sizing parameter is ``PAT_DEPTH``, planned at 32 and
accepted from 24 to 48.

=================  =====  ==========================================================================
Module             Stage  Function
=================  =====  ==========================================================================
``pe_ingress``     P0 D1  pin registers for ``rq_*`` and ``rs_*``, 16 window registers and the
                   Y4     window match (first match wins), lane parity
``pe_pat``         D1 X3  ``PAT_DEPTH`` entries with a 42-bit block-address CAM, state and a 32-bit
                          holder vector in flops, the payload SRAM, the free list and the compare
                          against the requests in R2 and X3
``pe_bank_port``   D1     per bank, the port arbiter between lookups and updates and an 8-entry
                          update queue
``pe_dir_bank``    R2     four way SRAMs, four 29-bit tag compares, parity, a 4:1 select of the
                          64-bit entry, output flops
``pe_action``      X3     accept or retry, forwarding, PAT allocation, directory update, message
                          and acknowledgment bookkeeping, firmware-started actions
``pe_msg``                ``sn_*`` arbiter and skid buffer, ``sa_*`` input register
``pe_fwq``                command queue (``clk`` to ``fw_clk``) and reply queue, each in two
                          ``fakeregfile_64x64`` with Gray pointers and a flush handshake
``pe_apb``                APB slave, register bridge into ``clk``, status and error counters
``pe_sram_*``             SRAM wrappers, beside ``pe_clock_gate``, ``pe_sync`` and ``pe_reset_sync``
=================  =====  ==========================================================================

Clocks, resets and modes
------------------------

==========  ================  =========  ============  ==============================================
Clock       ``func``          ``shift``  Reset         Contents
==========  ================  =========  ============  ==============================================
``clk``     1.111 ns          10 ns      ``rst_n``     everything except the two domains below
``fw_clk``  1.666 ns, async   10 ns      ``fw_rst_n``  firmware halves of both queues, ``fc_*``,
                                                       ``fr_*``
``pclk``    10 ns, async      10 ns      ``presetn``   APB slave and the APB half of the bridge
==========  ================  =========  ============  ==============================================

The core clock is one quarter of the DDR5-7200 command clock, so the slice runs in step with the home
memory controller. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock in both modes.
Timing uses SS (0.63 V, 100 C) with 5% OCV, and hold is checked at FF as well.

Every reset is asynchronous and active low at its port and is synchronized into its own domain by
``pe_reset_sync``. All other flops use a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. A reset of one domain leaves the others running, and the outcome of each one
alone, in mid-traffic and for APB accesses, is given in the interface specification.

Only these signals cross between domains: the Gray-coded queue pointers, the queue flush handshakes,
and the register bridge, which holds address and data stable and passes a request toggle, an
acknowledge toggle and each side's reset state through ``pe_sync``. Every crossing path is
constrained by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period.

The modes are ``func`` and ``shift``, and the clocks keep their names in both. In ``shift``,
``scan_en`` and ``test_mode`` are held at 1 and every reset synchronizer passes its port through.

Pipeline
--------

A request sampled at edge n is answered by ``rs_valid`` driven from edge n+4, which the ring stop
samples at edge n+5. That is five cycles, against the six that the requirements allow without
contention, and the sixth is kept as the floorplan's reserve, not spent by the RTL. The ring stop may
offer one request every cycle.

=====  =====  ======================  =========================================================
Edge   Stage  Unit and place          Work
=====  =====  ======================  =========================================================
n      P0     ``pe_ingress``, south   ``rq_*`` captured in flops at the pins, no logic before them
n+1    D1     ingress, PAT, bank      window match, lane parity, CAM compare against the PAT and
              port, south and middle  the requests in R2 and X3, bank and set decode, bank port
                                      grant, and the way SRAMs capture the address at n+1
n+2    R2     ``pe_dir_bank``, north  SRAM read, four tag compares, way choice, parity, result
                                      captured in the bank's output flops
n+3    X3     ``pe_action``, middle   forwarding, way re-pick, accept or retry, PAT allocation,
                                      directory update issued, commands written
n+4    Y4     ``pe_ingress``, south   ``rs_*`` flops at the pins
=====  =====  ======================  =========================================================

The stalls and bypasses are the seven rules S1 to S7 in the interface specification (Stalls and
bypasses), and there are no others. The RTL keeps these timings, on which the rules and the queue sizes below rest:

* The CAM hit that a request carries from D1 is a vector of entry bits. An entry's retirement clears
  its bit in every request in D1 to X3, so an entry that is reallocated at once never matches a stale
  compare.
* The free-entry count of the PAT and the command queue's free count change at the X3 edge that
  allocates or writes, so the next request sees them.
* An update decided in X3 at edge n+3 is held in a register for one cycle, enters the bank's update
  queue at edge n+4 and can be written from edge n+5. The port writes the oldest update at every edge
  where no lookup holds it.
* ``rq_ready`` is a flop, computed from the state held in flops.
* A writeback with wrong lane parity that hands its entry to firmware changes the entry's state at
  its X3 edge. In the next cycle, beside the ``PARITY`` command, the payload SRAM's write mask
  rewrites only the entry's sequence number (bits 44:38). The write port is free in that cycle,
  because the writeback takes no entry.

X3 keeps the inputs of the late writeback rule as registers, taken after forwarding: request is a
writeback, the hit entry is a firmware-handled eviction, and the requester's bit in the hit entry's
holder vector (see `Late writeback rule`_).

Memories
--------

==============  ======================  ===============  =====  =====  ============
Use             Macro                   Size             Count  Level  IR power
==============  ======================  ===============  =====  =====  ============
Directory ways  ``fakeram_256x64``      16.72 x 42.0 um  16     bank   2.0 mW each
PAT payload     ``fakeregfile_32x46``   6.08 x 16.8 um   1      top    0.8 mW
Queues          ``fakeregfile_64x64``   8.36 x 28.0 um   4      top    1.2 mW each
==============  ======================  ===============  =====  =====  ============

The way SRAMs are single-port. The PAT payload SRAM has one write and one read port on ``clk``, and
each queue SRAM is written on one clock and read on the other. Above a ``PAT_DEPTH`` of 32 the
payload moves to a fifth ``fakeregfile_64x64`` (1.2 mW).

The platform's views of these SRAMs are typical only, so every SRAM carries a 10% timing derate and
every figure below that rests on them is an estimate. The clock-to-output is 218 ps, setup and hold
are 50 ps, and all signal pins lie on the macro's west edge on M4. The platform's register-file
model has other ports than its LEF, so the project writes its own model of each SRAM that it uses.

Floorplan
---------

The outline is a rectangle of 1.4:1 with its long side south. It is sized from the first synthesis so
that the standard-cell area of both levels plus the SRAM area is 53% of the core, and it is fixed at
RTL freeze, when it joins the locked limits.

============  ===========================================================================
Region        Contents
============  ===========================================================================
North band    the four banks side by side, bank 0 west
Middle        X3 (``pe_action``, the bank ports, forwarding, spare cells) and the PAT SRAM
South band    ``rq_*`` and ``rs_*`` pin registers in the middle of the edge, ``sn_*`` and
              ``sa_*`` on either side, window match and CAM just north of the request pins
East          the four queue SRAMs with their pins facing the queue logic, ``fc_*`` and
              ``fr_*`` pins
West          APB and scan pins, APB slave and bridge, clock and reset pins
============  ===========================================================================

Inside a bank the four SRAMs stand in two columns of two. The west column is mirrored, so that the
pins of all four face a central channel of about 10 um, which holds the tag compares and the
select. The bank's pins are on its south edge, facing X3.

Signals route on M1 to M7 at the top and on M2 to M5 inside a bank, whose supply pins are on M6. The
top's grid uses M1 and M2 rails, M5 and M6 straps and a mesh on M8 and M9, with vias through M7. The
top is fed on its M9 pins and each bank on its M6 pins. The bank's M5 straps over the SRAMs are at
most about 4 um apart (see `IR shares`_).

LVT is the main threshold flavor. SLVT is used only where timing needs it, at most 32% of cells, and
RVT may be used for hold buffers and spare cells.

Test and scan
-------------

The design has full scan with clock gating. Clock gates are ``ICGx1`` with their test enable driven
by ``scan_en``. No chain crosses a clock domain.

=====  ==========  ====================================================================
Chain  Clock       Contents
=====  ==========  ====================================================================
0 - 3  ``clk``     top flops, each chain passing through one bank (``u_bank0`` to
                   ``u_bank3``), which has its own ``scan_in`` and ``scan_out`` ports
4, 5   ``clk``     top flops only
6      ``fw_clk``  firmware halves of both queues
7      ``pclk``    APB slave and the APB half of the bridge
=====  ==========  ====================================================================

The six ``clk`` chains are balanced by the scan insertion. Shift runs at 100 MHz on all clocks.

Sizes and margins
-----------------

Outline
~~~~~~~

The core area A follows from the standard-cell area of both levels, the SRAM area and the starting
utilization, and the sides from the aspect ratio::

   A = (cells x average cell area + SRAM area) / 0.53
   width = sqrt(1.4 x A),  height = width / 1.4

The SRAM area is 16 x 702.2 + 4 x 234.1 + 102.1 = 12,274 um\ :sup:`2`. The planned 48,000 cells at an
average of 0.125 um\ :sup:`2` give 6,000 um\ :sup:`2`, so A = 34,480 um\ :sup:`2` and the outline is
about 220 x 157 um. Each 0.01 um\ :sup:`2` on the average cell adds about 3 um to the width. The
outline is set from the synthesized area, not from this estimate.

=====================================================  ==================
Figure                                                 Value
=====================================================  ==================
Outline, planned                                       220 x 157 um
Cell area, both levels, measured at first synthesis    6,714 + 4 x 2,948 um2
Outline, measured at first synthesis (core)            227.232 x 162.000 um
Die                                                    231.552 x 166.320 um
=====================================================  ==================

The bank's 2,948 um\ :sup:`2` is its whole content (cells and its four SRAMs). With the top's SRAMs
(1,038.5 um\ :sup:`2`) the content is 19,545.8 um\ :sup:`2`, and at 53% the core is 36,811.6
um\ :sup:`2` at 1.403:1. The average top cell is 0.124 um\ :sup:`2`, close to the plan's 0.125.

Directory bank
~~~~~~~~~~~~~~

The width is two SRAM columns, the channel and a halo of about 1.3 um on each side:
2 x 16.72 + 10 + 2 x 1.3 = 46 um. The height is two SRAMs, about 2 um of halo, and a strip of about
6 um along the south edge for the pins, input buffers and output flops: 2 x 42.0 + 2 + 6 = 92 um.
The bank is therefore about 46 x 92 um (4,232 um\ :sup:`2`), of which the SRAMs fill 66%. The four
banks take 184 um of the 220 um width and 92 um of the 157 um height, leaving a band of 65 um for
X3 and the south pin registers and a strip of 36 um on the east for the queue SRAMs.

Pins per edge
~~~~~~~~~~~~~

=====  ======================================================  ====  ======  ==========
Edge   Ports                                                   Pins  Length  Mean pitch
=====  ======================================================  ====  ======  ==========
South  ``rq_*`` 98, ``rs_*`` 23, ``sn_*`` 130, ``sa_*`` 66     317   220 um  0.69 um
East   ``fc_*`` 130, ``fr_*`` 130                              260   157 um  0.60 um
West   ``apb_*`` 85, ``scan_*`` 17, test, clocks and resets 7  109   157 um  1.44 um
Bank   south edge of ``pe_dir_bank``                           183   46 um   0.25 um
=====  ======================================================  ====  ======  ==========

At pitches of 36 to 64 nm on the pin layers, every edge has many times the tracks that its pins
need.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. Each side of a port is a flop, so
the slice's share of the cycle holds only the buffer and wire between pin and flop. The allocation
below takes 30 ps of uncertainty, 30 ps for flop setup or 70 ps for clock-to-output (the SS library
gives about 50 to 85 ps over the expected slews), 20 ps for the skew of a port register against the
mean, and a 5% OCV derate on the path that remains.

=================  ========  ===========  ==========  ===================  ====================
Ports              External  Slice share  Less 30 ps  Inputs, pin to flop  Outputs, flop to pin
=================  ========  ===========  ==========  ===================  ====================
``rq_*`` ``rs_*``  720 ps    391 ps       361 ps      296 ps               258 ps
``sn_*`` ``sa_*``  445 ps    666 ps       636 ps      558 ps               520 ps
``fc_*`` ``fr_*``  666 ps    1,000 ps     970 ps      876 ps               838 ps
``apb_*``          5.0 ns    5.0 ns       4.97 ns     more than 4 ns       more than 4 ns
=================  ========  ===========  ==========  ===================  ====================

The ring stop's arbiter uses 65% of the cycle on ``rq_*`` and ``rs_*``, and the 296 ps and 258 ps
left hold a buffer and a short wire, so these flops stand at their pins with no logic between. The
other ports are budgeted at 40% of their periods (445 ps of 1,111 ps, 666 ps of 1,666 ps), so their
flops can stand further back. The firmware ports are plain valid/ready, and ``fc_ready`` reaches the
enables of the 129 ``fc_valid`` and ``fc_data`` flops within the 876 ps.

R2 read cycle
~~~~~~~~~~~~~

Each directory read, with its tag compare and way select, completes in the SRAM's read cycle. The
binding path runs from the SRAM clock through the compare and the way choice to the output flops.

================================================================  ==========
Step (estimate)                                                   Delay
================================================================  ==========
SRAM clock to output, 218 ps plus 10%                             240 ps
wire from the SRAM pins into the channel, about 20 um             15 ps
29-bit tag compare                                                90 ps
way choice (hit, else lowest free, else victim) and select        50 ps
fan-out of the select to 64 bits                                  40 ps
4:1 select of the 64-bit entry                                    40 ps
output flop setup                                                 30 ps
5% OCV on the logic and wire                                      13 ps
Total                                                             518 ps
Available, 1,111 ps less 30 ps uncertainty                        1,081 ps
================================================================  ==========

The margin is about 560 ps, which is kept because the SRAM figure is an estimate from a typical view.
Parity over each 64-bit way is a six-level XOR tree beside the compare and is not binding.

D1 address path
~~~~~~~~~~~~~~~

The bank port grant drives the set address from the P0 flops to the way SRAMs within D1. The budget
is split at the bank's pins, which the top must reach by 60% of the period, 0.6 x 1,111 = 667 ps.
Inside the bank, address, control and write data reach the SRAM pins through buffers only, and the
bank's outputs come straight from flops.

======================================================================  ==========
Step (estimate)                                                         Delay
======================================================================  ==========
P0 flop clock to output                                                 70 ps
bank decode, firmware-action select, port grant and address select      100 ps
wire and repeaters to bank 0, about 150 um                              250 ps
5% OCV                                                                  21 ps
Arrival at the bank's pins, against 667 ps                              441 ps
Inside the bank: 1,111 - 667 - 30 uncertainty - 55 SRAM setup           359 ps
======================================================================  ==========

The SRAM setup is 50 ps plus its 10% derate, and 359 ps covers the buffers and at most about 90 um
of wire to the north SRAMs. The minimum arrival at the bank's pins is zero, so the bank pads each
SRAM input to at least 63 ps (55 ps of hold with its derate plus 8 ps of uncertainty).

Throughput
~~~~~~~~~~

Take the workload run: one request every cycle to distinct blocks in round-robin banks, with
``sn_ready`` high and at most four blocks to a set. None of the throttling rules then acts.

* S1 and S2 see no CAM hit and no firmware-started action.
* S4: each bank gets one lookup and one update every four cycles, so its port is free in two of them
  and the update is written at once. The pressure count of a bank is its one request in P0 to R2 plus
  at most one update not yet written, which is 2 against 5.
* S5: each read miss takes an entry at X3 and retires when its grant leaves, about five cycles
  later, so about five entries are in use against the 30 that ring requests may take.
* S6: no request goes to firmware.
* S7: every request needs one grant, and ``sn_*`` carries one message a cycle. The payload SRAM takes
  one write (allocation) and one read (grant) a cycle on its two ports.

PAT reserve
~~~~~~~~~~~

A ring request that needs an entry is retried unless more than 2 entries are free. The reserve must
hold at least one entry, so that a PAT full of actions waiting for firmware can take the eviction that
releases them. Only ``EVICT`` needs a new entry, and S2 lets one firmware-started action through X3
at a time, but an eviction holds its entry until its acknowledgments and the owner's writeback are
in. The second entry lets firmware start the next eviction while one is still waiting.

Command-queue thresholds
~~~~~~~~~~~~~~~~~~~~~~~~

``rq_ready`` is low while fewer than 8 of the 64 command slots are free. Suppose that 8 are free after
edge t, so ``rq_ready`` stays high for one more cycle. The commands still to come are the three
requests in P0, D1 and R2 (the one in X3 was written at t) and four beats: the one on the pins at
t+1, the one in the cycle of ``rq_ready``'s own flop, and the two credited beats. Every one may be a
writeback to a firmware-only window, which is never retried within the credit, so 7 commands can
follow and one slot is spare.

A firmware-bound request other than a writeback is retried when fewer than 16 slots are free. Such
requests already in flight are retried at their own X3, so the band from 16 down to 8 free is used by
writebacks alone, and a burst of eight of them passes before ``rq_ready`` falls. Firmware requests
keep the other 48 slots.

Update queue
~~~~~~~~~~~~

No writeback's update is ever dropped, so each bank's 8-entry queue must hold every update decided
while its port is busy. ``rq_ready`` falls when a bank's updates not yet written (the one decided at
the last X3 edge and those in the queue) plus its requests in P0, D1 and R2 reach 5, a count taken from
the state before the edge that loads ``rq_ready``. A firmware-started action counts like a request from
the cycle in which it takes P0's empty slot. Three more beats can
still be taken: the one sampled at that edge and the two credited beats. Counting every request in
flight as a future update, at most 5 + 3 = 8 updates come from ring traffic (the request that brings
the count to 5 and the three beats after it), and every one may be a writeback, which always keeps its
lookup. A firmware-started action can take an empty slot as a ninth. A ``REPLAY`` or ``EVICT`` always
takes the port for its lookup; a ``DIR_WRITE`` makes no lookup, so the port is free in its cycle. The
queue still never overflows. An update enters it at the fourth edge after its request was sampled, and
the port writes at every edge without a lookup. Once the credited beats have passed, only the action
can hold the port until ``rq_ready`` rises again, so at least three writes are made before the ninth
update enters. In the tightest case, eight writebacks at consecutive edges followed
by an ``EVICT``, the queue holds at most 6 (review row RV-2).
Beats past the credit are held to the same bound by the credit guard (see `Credit guard`_).

IR shares
~~~~~~~~~

Static IR drop is at most 2% of the supply on each rail, and the drops of the two levels add. At the
nominal 0.7 V the top may drop 1.5% (10.5 mV) from its M9 pins to a bank's M6 pins and to its own
cells, and a bank 0.5% (3.5 mV) from its M6 pins to its cells and SRAM pins. The bank's share is the
smaller because its path is short (46 x 92 um), while the top carries the current of the whole slice.
The SRAM powers are estimates: 8.0 mW in each bank (11.4 mA) and 5.6 mW at the top, 37.6 mW in all.
With the platform's default strap pitch one M5 strap over a 2.0 mW SRAM drops 2.4 to 4.7 mV, above
the bank's share, so the bank's straps over the SRAMs are at most about 4 um apart.

Cells
~~~~~

=================================================================  ================
Figure                                                             Cells
=================================================================  ================
Plan: top                                                          42,000
Plan: bank                                                         1,500 each
Plan: slice (42,000 + 4 x 1,500), the requirements' estimate       48,000
Locked limit ``cells``: top                                        84,000
Locked limit ``cells``: bank                                       3,000
``PAT_DEPTH`` 24 to 48, at about 130 cells an entry                -1,040 to +2,080
Holder vectors added by this specification (about 64 an entry)     +2,048 at 32
Four more update-queue entries per bank (about 150 each)           +2,400
Top, measured at first synthesis, ``PAT_DEPTH`` 32                  58,327
Top, measured at first synthesis, ``PAT_DEPTH`` 24                  54,031
Bank, measured at first synthesis (with its four SRAMs)            1,712 each
Slice at ``PAT_DEPTH`` 24, the corrected planned size              60,879
=================================================================  ================

A bank holds little logic (four compares, parity, a 64-bit select, about 100 flops and its hold
pads), so most cells are at the top. ``PAT_DEPTH`` is set after the first synthesis, within 24 to 48,
to bring the total nearest 48,000. The first synthesis gave 65,175 cells at 32 entries and 60,879 at
24, so ``PAT_DEPTH`` is 24 and the planned size is corrected to about 61,000. The design is neither
padded nor cut. About 8,700 of the top's cells are inverters on flop outputs, because each ASAP7 flop
with a scan twin has only an inverted output, and the decisions below add roughly 4,500 cells.

The locked limits give 84,000 cells for the top and 3,000 for the bank, while the requirements
estimate about 48,000 for the slice and this specification plans 42,000 for the top and 1,500 for
each bank. The limits are twice the planned figures of each level, and the sign-off size check bars
a synthesized count above 1.5 times the limit's figure. This discrepancy is open.

Decisions settled by this specification
---------------------------------------

This specification and the interface specification differ from the architecture plan in these
points.

* Carried CAM hit. The plan let a writeback join an entry that retired between its D1 and X3, even
  one reused for another block. A carried hit is now cancelled when its entry retires before or in
  the request's X3 cycle.
* Writeback updates. The plan dropped a writeback's update when the update queue was full. An
  owner's acknowledgment without data then meant either that the writeback was still on its way or
  that its update had been lost, and the entry could not tell which. No update is dropped now. The
  queue has 8 entries instead of 4, and ``rq_ready`` has the pressure term derived above. Every
  replaced E or M block is written back, so an owner's acknowledgment without data always means that
  the writeback is coming, and the entry waits for it.
* Bank result. The plan's bank returned 35 bits of one way without its tag, so two close misses to
  one set took the same free way, and a set-full command could not name its victim. The bank now
  returns the hit flag, the chosen way with its 64-bit entry and the four valid bits, and X3 re-picks
  the lowest free way after forwarding.
* Holder vector. After an eviction's X3 the directory no longer names the block's holders, so the
  snoops still waiting for ``sn_ready`` and the late rule's sharer-bit signal had no source, and the
  payload SRAM has no room for 32 more bits. Each PAT entry now keeps the 32-bit holder vector in
  flops, captured in X3, and snoops, invalidations and the late rule's signal come from it.
* Command queue through a firmware reset. The plan rebuilt commands from marked PAT entries after
  ``fw_rst_n``, which lost accepted writebacks that had gone to firmware without an entry. A slot is
  now freed only by firmware's cumulative acknowledgment, the queue keeps its unacknowledged
  commands through ``fw_rst_n``, and it sends them again, oldest first. The reply queue keeps every
  reply written before ``fw_rst_n`` too, because an acknowledgment can be applied before its reply
  is executed (see the next point but one).
* Core reset. The plan's epoch bit is replaced by a ``RESET`` command and a ``SYNC`` reply. After a
  core reset every reply is dropped until ``SYNC`` arrives. A ``SYNC`` alone cannot tell which
  ``RESET`` it answers, so the firmware side marks every reply transferred before firmware takes the
  ``RESET`` of the latest core reset, and a marked reply is dropped even if it is a ``SYNC``. Both
  transfers are seen in ``fw_clk``, so the mark needs no crossing, and it travels in reply type bit 3,
  which no reply type uses.
* Acknowledgments. The plan applied an acknowledgment when its reply was executed, so an action that
  waited at the head of the reply queue for a command slot kept the acknowledgments behind it from
  freeing any, and only ``rst_n`` ended the wait. The core side now applies each reply's
  acknowledgment when it first reads the reply, and reads ahead behind a head that waits.
* APB bridge. The plan passed only the two toggles, so a reset of one side lost or repeated an
  access. Each side's reset state now crosses too, both toggles return to 0 by handshake after either
  reset, and an access cut short by a core reset ends with ``apb_pslverr``. The read word has no
  reset, so an acknowledgment that left the core before a reset still completes its access with the
  value read.

* Credited beats. Every edge with valid high is a beat, whatever ready is, because the sender acts on
  its registered copy of ready. The slice answers the beats that arrive after ``rq_ready`` falls.
* Firmware-started actions that X3 cannot take stay at the head of the reply queue and enter D1
  again, since firmware has no retry channel.
* ``DONE`` and ``REPLAY`` name the command that they answer, so an answer to a command resent after
  ``fw_rst_n`` cannot act on a reused entry.
* A command offered on ``fc_*`` stays offered across a core-reset flush, and its reply is dropped as
  one transferred before firmware takes the new ``RESET``.
* Parity writeback. A writeback with wrong lane parity went to firmware as ``PARITY`` without an
  entry, so a read or eviction that waited for that writeback's data waited for ever. Such a
  writeback now hands the entry that waits for data, found by the CAM on the address as received, to
  firmware. The ``PARITY`` command names the entry, and firmware finishes it with ``DONE``, whose
  grant type 0 sends the grant chosen when the request was accepted. A ``DONE`` on an eviction
  retires it without a message. While a ``DONE`` holds the reply register its entry may still send
  the snoops that it owes.
* Owner's writeback with wrong parity. A writeback with wrong lane parity that matched no waiting
  entry left the directory naming its node as owner, so a later read snooped that node, received an
  acknowledgment without data and waited for a writeback that had already come. Reporting the way for
  a ``DIR_WRITE`` would leave the same wait for a read accepted before firmware answers. The slice now
  frees the way itself when lane 3 is the only wrong lane and the directory names the source as owner,
  and the ``PARITY`` command reports the way. Lanes 0 to 2 hold the address, opcode and source, so such
  a request is the node's own writeback, and its data reaches memory over the ring as a correct
  writeback's does (see Fast-path actions in the interface specification). An error in lane 2 frees
  nothing, because it can make another request of the owner read as a writeback while the real one,
  with the data, is still in the ring. Errors in lanes 0 to 2 stay uncorrectable.

  The free adds two flops, ``d1_decoded_lane_error`` in ``pe_ingress`` and ``r2_decoded_lane_error``
  in ``pe_action``, which carry the check of lanes 0 to 2 to X3, and one term,
  ``parity_writeback_free``, which issues the update beside the correct writeback's own term and sets
  bit 114. The terms of correct traffic are those of the RTL at the freeze. The update takes the
  correct writeback's path, so it is never dropped (see `Update queue`_), and it never waits for the
  command queue, because a writeback within the credit is never retried. Its command is written at the same edge into the room
  that S6 keeps (see `Command-queue thresholds`_). A core reset up to that edge loses both, and a
  later one clears the directory, so the way is free after either.

Figures that the project measures
---------------------------------

The ``signoff`` command does not measure these, so the project's own scripts do: utilization at the
floorplan, the SLVT share, clock skew and insertion delay across both levels, IR drop summed over the
levels, flat timing across the hierarchy, a flush through every scan chain, a four-state reset
simulation, and the reply slot (a testbench assertion). The workload run's ring stop offers a request
in every cycle that its credit allows, as described under `Throughput`_, and the run prints
``FIGURE spread_accepts_per_kcycle N``: the requests accepted per 1,000 cycles of its measurement
window, which runs from the cycle that samples the window's first request to the cycle that samples
its last (1,200 cycles). The target is 1,000, and no other run prints that figure.

The protocol is model-checked with a messages model and a pipeline model that holds rules S1 to S7
and nothing else (``make model``). Both pass at the reduced sizes given in the protocol models
document, and their findings stand in the design review as M-1 to M-4.

RTL freeze
----------

The RTL was frozen at commit ``1a17473``. The outline that the starting utilization of 53% gives at
1.4:1, with a 2.16 um margin round the core, is:

========  ===========================  ===========
Outline   Width x height               Area
========  ===========================  ===========
Core      226.800 x 162.000 um         36,741.6 um2
Die       231.120 x 166.320 um         38,439.9 um2
========  ===========================  ===========

Standard cells of both levels and the SRAMs then fill 53.0% of the core (19,461.0 um2, from the
floorplan of that commit's synthesis, with 53,715 top cells). The width snaps to 0.432 um and the
height to 2.16 um, so the core stands at 1.400:1. The outline stays fixed. A later change to the RTL
needs a reason from a report, a review or a failing test, and its commit names it. These changes were
made after the freeze, each under its design-review row:

=============================================  ==========  ==================================================
Change                                         Row         Where it is specified
=============================================  ==========  ==================================================
An owner's writeback with wrong parity in      R4-4        Decisions settled by this specification; interface
lane 3 alone frees its way                                 (Writebacks with wrong parity)
The late writeback rule                        RE-1..RE-3  `Late writeback rule`_; interface (Late writeback
                                                           rule)
The credit guard's command-queue condition     R5-6, GR-1  `Credit guard`_; interface (Credit guard)
Acknowledgments applied when a reply is first  GR-2        interface (Acknowledgments)
read, and replies kept through ``fw_rst_n``
Replies transferred before firmware takes the  R4-1        interface (After a core reset)
new ``RESET`` are dropped
The credit guard's update-queue condition      GR-15       `Credit guard`_; interface (Credit guard)
The APB read word kept through a core reset    R2-7        interface (Resets of one domain)
=============================================  ==========  ==================================================

Late writeback rule
-------------------

The requirements add one protocol rule after closure: a writeback from a node whose sharer bit is
clear, arriving while a firmware-handled eviction of that block is pending, is retried instead of
accepted. Its exact condition, the reply and every case that verification needs are in the interface
specification (Late writeback rule).

The rule is decided in Y4 from registers that X3 loads at edge n+3, and it is ORed into the D input of
the ``rs_retry`` flop. ``pe_action`` drives ``x3_writeback_retry``, which is ``x3_is_writeback &
x3_hit_fw_eviction & !x3_requester_sharer & !cmd_valid``, and ``pe_ingress`` takes it beside the other
retry terms. The path from the X3 registers to the ``rs_retry`` flop is register to register in one
core cycle, as the path from ``x3_cam_hit`` is, so the reply stays at edge n+4 and the sixth cycle of
the bound stays unspent. Spare cells (at least 1% of the top's cells, as gates, muxes and flops) are
still placed in the X3 region before routing, for a later metal change.

Decisions
~~~~~~~~~

* The writeback has already passed X3 when the rule acts, because its inputs are registers loaded at
  the X3 edge. A writeback that X3 accepted therefore must have changed nothing for a retry to be
  correct. A correct writeback in a local or remote window whose CAM hit is on an eviction that does
  not hold its source changes nothing in X3: it issues no update, writes no command, counts nothing,
  and its merge into the hit entry finds no holder bit to act on. The rule is limited to that case by
  ``!cmd_valid``, which is low exactly when X3 wrote no command.
* A writeback with wrong lane parity is not covered. Its source may be corrupt, and such a writeback
  from the owner hands the waiting eviction to firmware. Retrying it would leave the eviction waiting
  for data for ever if the ring repeated the error.
* Writebacks in I/O, firmware-only or no window are not covered, because their command was written
  in X3 and firmware handles them whatever the directory holds.
* The directory hit is not a term, and the requester's bit comes from the eviction's holder vector.
  After the eviction's X3 cycle the forwarded directory holds the block as I, so a directory hit
  would never be set and a directory sharer bit would be clear for the owner as well.

Credit guard
------------

A ring stop that presents more than two beats after ``rq_ready`` falls breaks the handshake, but the
slice must not lose state when it does. Without a guard, such beats can fill the command queue, so
that the next command is written over the oldest unacknowledged one and the free count wraps to 127,
and they can fill a bank's update queue, so that an accepted writeback's update is lost and the
directory keeps naming its node as owner. Within the credit neither can happen: S6 and ``rq_ready``
keep room for every command, and the pressure term of S4 keeps every bank at 8 outstanding updates or
fewer. The guard retries, with no effect, the requests and actions that could overflow either queue.
The rule and every case that verification needs are in the interface specification (Credit guard).

Both conditions are decided when the request enters R2, at edge n+2, from registers. The command-queue
condition clears the writeback's opcode bit in R2, so that X3 reads an unknown opcode, which S6
retries. The update-queue condition does the same and also marks the request as one that lost its
bank port, so that X3 retries it under S4 whatever the command queue holds, and X3 sends a
firmware-started action back as it does under S6. In each case X3's take term stays low and nothing
else happens: no command, update, merge, handoff, allocation or error event.

============================  ================  ==================================================================
Signal                        Module            Function
============================  ================  ==================================================================
``cmd_flush_end``             ``pe_fwq``        high in the last cycle of a core flush
``command_full_ahead``        ``pe_action``     ``(cmd_free <= cmd_valid + writeback) & !cmd_flush_end``
``update_full_ahead[3:0]``    ``pe_bank_port``  per bank, queued updates plus the update decided at the last X3
                                                edge plus the request in R2 of that bank, above 7
``r2_operation[3]`` D input   ``pe_action``     ``d1_operation[3] & !command_full_ahead & !update_full_ahead[bank]``
``r2_lost`` D input           ``pe_action``     ``lookup_lost | update_full_ahead[bank]``
============================  ================  ==================================================================

Decisions
~~~~~~~~~

* Where the guard acts. Every effect of a request in X3 depends on X3's take term: the command, the
  update, the merge, the handoff and the error events. A term added there would lengthen the X3 paths
  that hold the worst setup slack. One cleared bit and one lost-port flag at R2 let X3's existing S4
  and S6 rules stop all of them.
* The command count. At edge n+2 the guard sees the commands written up to edge n+1. Only the request
  now in X3 can write one more before the writeback's X3 cycle, and below 16 free slots only a
  writeback can, so that request counts as one command when it is a writeback. Acknowledgments raise
  the free count by at most one slot a cycle, so a cleared writeback finds fewer than 16 free in X3
  and S6 always retries it. The one larger step is the end of a core flush. The count reads 0 while
  the queue flushes and becomes 63 at the edge that ends the state ``CORE_RESET_COMMAND``, so a
  writeback cleared in that state would reach X3 with 63 free and be taken as an unknown opcode, with
  an ``ERROR`` or ``REQUEST`` command that names a PAT entry, which then waits for firmware. The
  command-queue condition is therefore off in that one cycle. The writeback that is in D1 then reaches
  X3 with 63 free and is taken as any writeback is, and the one ahead of it, cleared a cycle earlier,
  meets S6 at a count of 0.
* Every writeback. Whether a correct writeback in a local or remote window needs a command
  (``DIR_PARITY``) is known only from the directory read in R2, after the guard has decided. The guard
  therefore takes every writeback, and it also retries some that would find one slot free: those
  behind a writeback that needs no command, and those that an acknowledgment at edge n+2 or later
  would have let in.
* The update count. A request's update is decided at its X3 edge n+3, held one cycle, and enters the
  queue at n+4. Ahead of it are the updates in the queue, the one decided at the last X3 edge and the
  one of the request in R2, and every writeback keeps its lookup, so in an overrun the port may write
  none of them first. The guard therefore counts them all and credits no write. It takes every
  request and action, because a read's lookup also holds the port, and an action enters D1 in any gap
  of the overrun.
* Credited traffic. Suppose that 8 slots are free after edge t. The commands still to come are those of
  the requests sampled from t-2 to t+4 (see `Command-queue thresholds`_). A writeback sampled at n, at
  most t+4, sees after edge n+1 only the commands of the requests sampled up to n-2, at most 5, so at
  least 3 slots are free and the command-queue condition does not act. A beat sampled at edge k is
  within the credit only if ``rq_ready`` driven from edge k-3 was high, so every bank's pressure count
  was at most 4 in the cycle before k-3. The updates that the guard counts for that beat come from the
  same stages plus the beats at k-3 to k-1, at most one each, so U is at most 7 and the update-queue
  condition does not retry it either. A firmware-started action is the eighth update that S4 allows,
  so after a credited burst it can meet U = 8 and be sent back once the queue has drained a step.
  That delays the action and nothing else. Making its condition exact would need the port's write of
  the action's own R2 cycle, which is decided in D1 and would lengthen the X3 paths.
* The reset flush. While the queues flush after ``rst_n``, the free count reads 0 and the queue takes no
  command. A writeback taken then, which only a ring stop past its credit can send, would lose its
  command. The guard retries it, except in the flush's last cycle, whose writeback meets the restored
  count in X3 and writes its command after ``RESET``. The flush outlasts the directory clear only while
  ``fw_rst_n`` holds the firmware side, so this is the only time that beats meet it.

Verification
------------

The reference model holds the late rule and the guard by default (``make reference``), and it can
leave either out for the tests that show what each one changes. Its tests work the late rule's cases,
the guard's cases of one slot and no slot free, a writeback one place ahead with and without a
command, an acknowledgment at each edge from n to n+3, every kind of writeback with the queue full, a
full update queue past the credit, ``rst_n`` and ``fw_rst_n`` in mid-overrun with a beat in the first
cycle after each, the end of a core flush that ``fw_rst_n`` holds open, and credited traffic, which
the guard never retries. The messages model checks the late rule with stray writebacks (see the
protocol models document).

The bench's ``models`` run takes the late rule's cases, and its checker accepts exactly the retries
that the rule allows. The ``review`` run takes the credit-overrun cases after its own: that ring stop
breaks the credit handshake on purpose, and its log says so where the cases start. They print how
often each case was reached and fail when one was never reached.

The reply path, the core reset's ``SYNC``, the update-queue condition and the APB read across a core
reset each have a bench case: a ``REPLAY`` that finds its set full again behind 47 unfinished
commands (in ``firmware``), two core resets in quick succession with the first core's ``SYNC`` and
``DONE`` arriving late (in ``reset_core``), 13 writebacks to one bank past the credit (in ``review``),
and 24 reads of ``ID`` with ``rst_n`` falling at 3 ns steps across the access (in ``reset_apb``). Each
one fails on the RTL before its mend, and each can also run alone (``+test=reply_path``,
``double_reset``, ``update_overrun``, ``apb_reset_race``). The reference model has a test for each of
the first three.
