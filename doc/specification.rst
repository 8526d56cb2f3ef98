Barasat-SQ specification
========================

Barasat-SQ is the home agent for a 32 KiB window of device memory into which host cores push 64-byte send descriptors over
CXL.mem with back-invalidate. It grants ownership of a slot's line, merges full and partial writebacks, marks a line
complete once all 64 bytes have arrived, recalls a copy that the host kept, and hands completed descriptors to the
transport engine in ring order per queue. It takes one full line and dispatches one descriptor per cycle at 850 MHz when
consecutive lines alternate banks. What is seen at the ports is given in the interface document (Barasat-SQ interface);
this document describes how the block is built.

The block is flat, one level named ``barasat_sq``, so there is no timing across a hierarchy to close.

Units
-----

================== =============== ===================================================================================
unit               module          contents
================== =============== ===================================================================================
link pipes         sq_link_in      port registers, inbound buffers (8, 8 and 4 entries), inbound credit return
                   sq_link_out     outbound queues (4 entries each), outbound credit counters, port registers
grant tracker      sq_tracker      ``TRACKER_ENTRIES`` entries (slot, requester, tag, state, line order), matched each cycle
home engine        sq_home         slot state flops, request and write decode, bank reservation table, response headers
line store         sq_bank (x2)    six macros per bank, write and merge pipeline, read capture
completion tracker sq_complete     head pointer per queue, ready vector
dispatcher         sq_dispatch     round robin over 64 queues, bank filter, descriptor output queue and port register
register bridge    sq_regs         configuration and status registers (core domain)
                   sq_bridge       request and acknowledge handshake between ``mgmt_clk`` and ``core_clk``
wrappers           sq_sram_256x128 one macro and its own clock gate each
                   sq_sram_256x64
                   sq_sram_256x32
                   sq_clock_gate   integrated clock gate cell with test enable
                   sq_sync         two-flop synchronizer
================== =============== ===================================================================================

``TRACKER_ENTRIES`` is the sizing parameter of ``barasat_sq`` (48 to 96 allowed). It is set to 48, the value that
brings the cell count nearest the planned 50,000: synthesis gave 86,984 cells with 64 entries and 84,090 with 48 (runs
``rtl2-flow3`` and ``te48`` in the table of runs). The count stays well above the plan because the design holds about
21,000 flip-flops, most of them in the inbound line buffer, the descriptor and data response queues and the 640-bit
write stages, against 18,000 estimated.

Memories
--------

Each bank holds the 256 slots with its value of ``s[0]``, at macro address ``s[8:1]``.

========= ================= ========== ===============================================================================
instance  macro             size (um)  contents
========= ================= ========== ===============================================================================
u_data0   fakeram_256x128   16.72 x 84 bytes 0 to 15 of the line
u_data1   fakeram_256x128   16.72 x 84 bytes 16 to 31
u_data2   fakeram_256x128   16.72 x 84 bytes 32 to 47
u_data3   fakeram_256x128   16.72 x 84 bytes 48 to 63
u_enables fakeram_256x64    16.72 x 42 accumulated byte enables of a partial line
u_record  fakeram7_256x32   8.36 x 42  completion record: bits 7:0 holder, bit 8 recall wanted, bits 20:9 tag of the
                                       completing write, bits 31:21 zero
========= ================= ========== ===============================================================================

The macros have no write mask, and a macro's output is valid only in the cycle after the read (unknown after a cycle
without a read). Read data is therefore captured in that cycle, and no stage after a macro access can stall. Every access
of a bank is booked in the reservation table before it is issued (see Bank reservation), so no access is refused once it
has started.

========================== ============================================ ===================================================
access                     macros                                       bank cycles
========================== ============================================ ===================================================
full write                 four data (write), record (write)            1
first partial write        touched data words (write), enables (write)  1
merging partial write      touched data words and enables (read), then  2
                           touched data words, enables and record
                           (write)
grant read (partial slot)  four data and enables (read)                 1
dispatch read              four data and record (read)                  1
========================== ============================================ ===================================================

A data word is touched when any of its 16 byte enables is set. A first partial write finds ``partial`` clear, so the
slot holds no valid byte and nothing needs to be read: it writes its touched words as they come (bytes that are not
enabled carry no meaning) and writes its byte enables as the accumulated enables. A merging partial write finds
``partial`` set: it reads its touched words and the accumulated enables, replaces the enabled bytes, and writes the words
back. If the accumulated enables are then all set, the line is complete and ``partial`` is cleared. Completion is known
only from the enables read in that cycle, while a macro's enable must come from a flip-flop, so the second cycle of a
merging write always writes the enables and the record. This is harmless: the record of an incomplete line and the
enables of a complete line are never read. A full write needs no read whatever the slot holds, and writes the record in
the same cycle as the data. A write with no byte enabled touches no macro.

``ce_in`` of a macro is 1 only in a cycle in which that macro is read or written. Because the Liberty views charge
1.345 pJ on every clock edge whatever ``ce_in`` is, every macro has its own clock gate, enabled by the same registered
access term that drives ``ce_in``.

The six macros of a bank share one address register. It loads in every cycle except the read cycle of a merging write,
whose write cycle uses the same address, and takes the address of the write, grant read or dispatch read issued in that
cycle, or the dispatcher's address when nothing is issued. An address loaded without an issue is never used, because no
``ce_in`` is set in the next cycle. The register's load enable, and with it the enable of its stage gate, is thus a
flip-flop rather than the issue decision, which keeps the dispatcher's pick out of a gate enable. No access is issued to
a bank in the read cycle of a merging write, because the reservation table books both of its cycles. A macro's address
pin therefore carries meaning only in a cycle in which its ``ce_in`` is set.

A grant on a partial slot reads the four data words and the enables, and returns zero in each byte whose enable is
clear, so bytes of an earlier descriptor, or unknown bytes after power-up, are never returned.

Slot state
----------

``sq_home`` holds three flops per slot: ``partial`` (some bytes held, line not complete), ``complete`` (all 64 bytes held,
not yet dispatched) and ``recall`` (dispatched while a copy was kept, back-invalidate response awaited). The owner of a
slot is the requester of an ``owned`` tracker entry for it. At most one write or dispatch read of a slot is in flight at
a time: a write or a request for a slot that is in the write pipeline or the dispatch read pipeline waits at decode, in
its inbound buffer, until that access has taken effect (at most five cycles). The flags read at decode are therefore
exact, and consecutive writes to one line never need forwarding, because the second one is decoded after the first has
written the bank.

Request pipeline
----------------

Cycle 0 is the cycle in which the request is on the pins. Every stage is one register stage.

===== ====================================================================================================================
cycle request (grant)
===== ====================================================================================================================
0     port register
1     decode: opcode, window check, ``partial`` lookup, hold checks, tracker-full check, data response reservation, and a
      bank read booked for cycle 2 if ``partial`` is set
2     tracker match and allocation; bank read issued (partial slot); ``complete`` and ``recall`` looked up
3     grant decision and header; read data captured in the bank channel with the enables applied
4     header and data into the data response queue (its head is the port register)
5     data response on the pins
===== ====================================================================================================================

A request is held at decode (stays in its inbound buffer, credit withheld) while any of these holds: a write to its slot
is decoded in the same cycle or is in the write pipeline; the dispatcher picks its slot in the same cycle or has a read of
it in flight; no tracker entry is free after this cycle's allocation; the data response queue has no free place; the
grant read cannot be booked, which lasts at most five cycles (Bank reservation). A request woken from the waiting state
re-enters decode ahead of new requests, and ahead of a write to its slot that is decoded in the same cycle.

In cycle 2 the tracker compares the request's slot with every valid entry. The slot is busy if it is complete or in
recall, or any entry holds it. Then:

* slot not busy: a free entry is allocated as ``owned`` and the grant goes ahead;
* an ``owned`` entry of the same requester holds it: the grant is repeated, the entry keeps its index and takes the new tag;
* otherwise: a free entry is allocated as ``waiting`` at the end of the slot's line, and the bank read, if any, is
  discarded together with the data response reservation.

A woken request enters cycle 2 with its own entry. It is granted unless the slot is complete or in recall or another
entry owns it, in which case the entry goes back to ``waiting``.

A request outside the window takes no entry and no bank read. It is answered in the same pipeline with poison and zero
data. A request with an unexpected opcode is discarded at decode.

Waiting requests
~~~~~~~~~~~~~~~~

The waiting entries of a slot form a line in the order in which their requests reached cycle 2. Each entry holds a
``first`` flag and the index of the entry behind it, if there is one. A request that must wait joins at the end of its
slot's line, and it is first only if no other entry waits for the slot. A request for a free slot that other requests
wait for therefore waits behind them.

The tracker checks one entry per cycle, in index order. The check claims the slot of an entry that is waiting and whose
turn it is, which is the first entry of the line, or any entry of the slot's owner, when the slot is open for it: not
complete, not in recall, and no ``owned`` entry for it of another requester. A waiting request of the slot's owner is
woken wherever it stands in the line, because it is granted again and its own entry is freed, which takes the slot from
nobody. It still finds the grant at cycle 2, since a write that could end the grant would hold it at decode. The entry
to be checked is read one cycle ahead, so an entry allocated in the cycle before its turn is checked on the next pass.

A claimed entry is marked ``woken`` once no write or dispatch read of its slot is in flight and the single re-entry
register is free, but not in the first cycle of the claim. Until then the check stays at the entry, and from the
claim's second cycle decode holds new writes to the slot while the register is free. The hold is taken from a
register (``poll_claimed``) to keep the tracker's check off the write decode path. A write or dispatch read leaves the pipeline within four cycles, and no dispatch read of an open slot can
start, so the wait for a busy slot is short. A check that moved on would meet a write stream whose period divides the
pass (48 or 96 cycles) at the same point of that period on every pass, and could find the slot busy every time.

The woken request re-enters decode through the re-entry register, ahead of new requests and of a write to its slot
decoded in the same cycle. Writes to its slot wait at decode while it is there and has a data response place. If the
data response queue is full, a write to its slot goes ahead rather than waiting on the host's credits, and the request
waits in the register until that write has taken effect. It stays in the register until decode takes it, waiting only
for its clock gates, a data response place, writes already in flight to its slot and its grant read's bank cycle. It
goes back to waiting at decode only when its slot is picked for dispatch in the same cycle, which needs the line to
have been completed by a write that went ahead. A woken entry that goes back to waiting, at decode or in cycle 2, keeps
its place in the line. A host that keeps its data response credits short therefore delays a woken request only until a
place is free, however its credits fall against the tracker's check.

A request joins its line, and a woken request leaves it, in the cycle after cycle 2, from registered values, which
keeps the line off the request path. Cycle 2 takes one request per cycle, so a join and a leave never fall in the same
cycle. A woken request leaves its line when it is granted or its entry is freed, and the line then closes over its
entry: the entry behind it becomes first if the leaving entry was first, and otherwise the entry ahead of it takes
over its link. A core reset frees every entry and with them every line.

Apart from the owner's repeat grants, which leave the slot with its owner, every grant from a line goes to its first
entry. A request with k requests ahead of it in its line is therefore granted after at most k + 1 releases of the
slot: that of the grant or complete line that held the slot when it joined, and one for each request ahead of it. A
MemWr that ends a grant leaves the slot open for the check 6 cycles after it was on the pins. The check reaches the
first entry within one pass (``TRACKER_ENTRIES`` cycles, two passes for an entry allocated in the cycle before its
turn), waits up to four cycles for writes in flight, and the woken request waits up to five cycles at decode for its
grant read's bank cycle and is on the pins 5 cycles after it was woken. Unless the check also stops for other
entries, the grant of the next request in line is on the pins at most ``2 * TRACKER_ENTRIES + 10`` cycles after that
MemWr, since the spare pass covers the two short waits at any allowed ``TRACKER_ENTRIES``.

Write pipeline
--------------

===== ====================================================================================================================
cycle request with data (writeback)
===== ====================================================================================================================
0     port register
1     decode: opcode, window check, byte enables, ``partial`` and ``complete`` lookup, hold checks, bank cycles booked
      for cycle 4 (and 5 for a merging write), no-data response reservation
2     tracker match: the ``owned`` entry of the slot, if any, is found and its index carried; Cmp header to the no-data
      response queue
3     transport to the bank channel; Cmp on the pins
4     full or first partial write; merging write: read of the touched words and the enables
5     merging write: merge and write back, record if complete; every write: ``partial`` and ``complete`` updated,
      entry freed by index if the grant ends
===== ====================================================================================================================

A write is held at decode while a write to its slot is in the pipeline, while the dispatcher picks its slot in the same
cycle, while its bank cycles are taken or a grant read waits for its bank (Bank reservation), while the waiting check
claims its slot or a woken request for its slot is at decode (Waiting requests), or while the no-data response queue has
no free place. A write never needs a tracker entry, and each of these holds ends within a few cycles whatever the
request channel does, so writes always drain, even with every entry in use.

A grant ends at cycle 5 when the owner's write is a MemWr, or when any write completes the line. The completing write
also decides the record. A recall is wanted when the slot is owned and that write is the owner's MemWrRetain or comes
from another requester. The holder is the owner. A MemWrRetain from a requester that does not own the slot is taken as
a MemWr.

A second write to one line waits at decode until the first has left the pipeline, and the request-with-data channel is
in order, so a host that sends the two halves of one line back to back gets about one line every eight cycles. Lines
written in halves and interleaved with other lines are limited by their merging writes instead. A merging write may
not book a cycle numbered 3 (Bank reservation), so each bank takes at most one merging write in four cycles, and such
a stream reaches at most one line every two cycles. Forwarding between the two writes of a line would shorten the
back-to-back case, at the cost of the hazard that the review found in it (Design review, R13).

A write to a complete line, a write outside the window and a write with an unexpected opcode are answered at decode
(Cmp with status 2 or 1, or nothing for an unexpected opcode) and take no bank cycle. BIConflict is answered at decode
with BIConflictAck and changes nothing else. It is held at decode while a request is at stage 2 or later of its pipeline
or a data response is queued, so that the acknowledge never overtakes a grant decided before it. Without that hold a
grant held back by missing data-response credits could reach the host after the BIConflictAck, and the host would own a
line that had already been dispatched. A BIConflict, and the request-with-data messages behind it, therefore wait for
as long as requests arrive back to back. Requests inside the window cannot keep this up past the host rule on
``TRACKER_ENTRIES``, because the writes that would end their grants wait behind the BIConflict. Requests outside the
window have no such bound, and a stream of them at one per cycle holds the BIConflict until the stream ends.

Back-invalidate responses
~~~~~~~~~~~~~~~~~~~~~~~~~

A BIRspI is decoded in cycle 1 and clears ``recall`` of its slot at the end of that cycle. One is taken every cycle
while the home engine's clock runs. If
the slot is not in recall, it is discarded and counted.

Dispatch pipeline
-----------------

===== ====================================================================================================================
cycle dispatch
===== ====================================================================================================================
0     arbitration among queues whose head slot is complete and not in recall, whose queue is enabled, whose bank is free
      in cycle 1, and for which the descriptor queue and the snoop queue have room; the pick is held while its bank's
      root gate is closed; bank read booked; queue head advanced
1     bank read of the four data macros and the record; ``complete`` cleared
2     capture in the bank channel; if the record wants a recall, ``recall`` is set and a BISnpInv is queued; else the
      snoop reservation is returned
3     transport to the east edge
4     descriptor queue; its head is the port register
===== ====================================================================================================================

The descriptor queue holds six descriptors including the port register. Arbitration counts the reads in flight against
its free places, using the registered copy of ``dispatch_ready``. A place that the registered copy shows freed in this
cycle can be taken by this cycle's pick; without that, a place would be held for seven cycles and six places would
limit dispatch to six descriptors in seven cycles. ``dispatch_ready`` itself drives the load enables of the
port register and the queue's read pointer directly, so a descriptor is taken and the next shown without a lost cycle.

Bank reservation
~~~~~~~~~~~~~~~~

``sq_home`` keeps, for each bank, a flag for each of the next four cycles. Writes book at decode, three (and four) cycles
ahead. A grant read books one cycle ahead at decode, and a dispatch read books one cycle ahead at arbitration, after the
grant read of the same cycle. A booking is never withdrawn, so a discarded grant read still reads its macros.

With full lines alternating banks, each bank is written every other cycle and is free for a read in the others. Merging
partial writes take two cycles each, so alternating merges would book both banks in every cycle. To keep dispatch going
while partial writes stream, a two-cycle write may not book a cycle whose number, counted by a two-bit counter, is 3;
such a cycle is left for reads. Grant reads would take it in turn while requests for partial lines stream, so a grant
read may not book a cycle numbered 3 of a bank in which a ready, enabled queue head waited in the cycle before with
room in the descriptor and snoop queues. That cycle goes to a dispatch read, so while its heads wait a bank dispatches
at least once in every four cycles that no full write has booked, whatever grants and merging writes stream.

Writes and dispatch reads together can book every cycle of a bank, for example a merging write in the cycles numbered
0 and 1, a full line in cycle 2 and a dispatch read in cycle 3, for as long as the write stream lasts. A request whose
grant read is refused only for its bank cycle therefore holds new writes to that bank at decode from the next cycle
(``grant_waiting``). The bookings already made end within four cycles, and of the free cycles that follow at most
one in four is left to dispatch, so the grant read is booked at most five cycles after its first refusal. Requests and
wakes behind it in the inbound buffer or the re-entry register wait no longer than that. The counter and the booking flags are behind the home engine's root gate
(Clocks, gating and resets), so they advance only in cycles in which that gate is open and hold while it is closed. The
gate stays open while any booking is outstanding, so a held count only moves which later cycles are left for reads. After a core reset the count is therefore the same however long the block then stays
idle, and the testbench's ``core_reset`` run checks that a first and a merging partial write to one slot are answered at
the same latency after 40, 41, 42 and 43 quiet cycles.

Completion tracker and dispatcher
---------------------------------

``sq_complete`` holds a three-bit head pointer per queue. Queue ``q`` is ready when slot ``{q, head[q]}`` is complete and
not in recall. ``sq_dispatch`` picks among the ready, enabled queues whose head is in a bank free in the next cycle, round
robin from the queue after the last one picked. A closed bank gate does not take a queue out of the pick: the pick
waits for the gate, so the order never depends on which gates are open. The pick advances the head, and ``complete`` is cleared in the next
cycle, which no reader sees because every reader also waits for the read in flight. A disabled queue is skipped and
keeps its head.

Link pipes
----------

Each inbound channel has a port register and a buffer. A message goes into the buffer in the cycle after it is on the
pins, and decode reads the buffer's head, so an idle buffer costs no cycle. A credit pulse is returned in the cycle after
an entry is freed. After the core reset the full credit count is returned at one pulse per cycle per channel.

Each outbound channel has a queue of four messages, whose head is the port register, and a credit counter. A stage that
will send a message reserves a place in its queue at decode, so a message is never refused. The head is sent when the
counter is not zero.

Register bridge
---------------

``sq_bridge`` takes an access from the port registers on ``mgmt_clk`` and raises a request level that ``sq_sync`` brings
into ``core_clk``. The core side issues the access to ``sq_regs`` when it sees the level up and its own acknowledge
level down. When ``sq_regs`` answers, the bridge stores the read data and raises the acknowledge level, which is
synchronized back into ``mgmt_clk``. There ``reg_ack`` is pulsed with the stored data and the request level falls. The
core side drops the acknowledge when it sees the request fall, and the management side takes no new access until it sees
the acknowledge fall and ``reg_req`` low. Each request level therefore gives exactly one access. Only the two levels
cross the clock domains. Address, write data and direction change only while the request level is down, and the read
data only in the cycle that raises the acknowledge, so each is stable whenever the other side samples it.

A core reset clears the bridge's busy flag and ``access_valid``, but not the acknowledge level or the two flip-flops of
the request synchronizer, which have no reset. An access that ``sq_regs`` has answered keeps its acknowledge and read
data through the reset and is not issued again. One that was issued and not answered is issued again when the reset
ends, on the reset values. The flip-flops without reset follow the request level, which the management reset clears, and
the answer, which the core reset clears, so they are known within three ``core_clk`` cycles once both resets act.

Clocks, gating and resets
-------------------------

``core_clk`` (1176 ps) clocks everything but the management side of the bridge, which is on ``mgmt_clk`` (10 ns).

Clock gating is done at three levels.

* Root gates next to the clock root stop whole units: home engine and tracker, each bank, completion tracker and
  dispatcher, and the outbound pipes. Each enable comes from a flip-flop that is set one cycle ahead by the port valid
  registers, the unit's own busy state, and every request that a neighbouring unit will hand it in the next cycle (a
  dispatch pick or booked access to a bank, a response reservation to the outbound pipes, a completion to the completion
  tracker, a recall to the snoop queue). The first request after idle therefore waits up to two cycles at decode for its
  gates, so its grant is on the pins within 7 cycles. The inbound port registers and buffers, the credit counters, the
  reset synchronizers, the registers and the bridge are not root-gated.
* The dispatcher asks for its gates one cycle ahead of the pick that needs them. While a ready, enabled queue waits
  and the descriptor queue has a place, or the port takes a descriptor in that cycle, it asks for the home engine's
  and its own gate, the gate of the bank of each waiting head, and the gate of the other bank for a queue whose next
  slot is complete as well. So the pick after a stall of the port and the picks of one queue's lines in alternating
  banks find their gates open.
* Below the root gates every register group is gated by its own stage valid, inferred in synthesis. A bank's address
  register is the exception (Memories).
* Each macro has its own gate, opened only in the cycles of its accesses.

The home engine's gate is open in a cycle exactly when, in the cycle before, a message was in one of its inbound
buffers, a request, write or dispatch read was in its pipeline, a bank booking was outstanding, a tracker entry was
waiting or woken, or the dispatcher asked for it. After a lone MemRd it is closed from the sixth cycle after the request
was on the pins. A request or write that finds it closed waits a cycle at decode, and each of its later stages comes a
cycle later. Its grant is then on the pins 6 cycles after the request instead of 5, or its Cmp 4 cycles after the write
instead of 3. Requests and writes queued behind it in their inbound buffers take the extra cycle as well. A partial
slot's grant read waits one more cycle for a closed bank gate. The bank and dispatcher gates close in the same way once
their bookings, reads and waiting queues are gone, and the outbound gate once its queues are empty. The testbench takes
16 quiet cycles as idle and checks the first request's latency.

While a synchronized reset is asserted it holds every root and stage gate open, so that logic behind a closed gate is
reset too.

Each reset pin goes through a two-flop ``sq_sync`` in its own domain and is then applied synchronously, because the
kit's scan flip-flops have no asynchronous reset. ``test_mode`` selects the pin directly. What each reset does at the
ports is given in the interface document (Resets).

Clock tree
----------

The tree starts at the ``core_clk`` pin on the south edge. Every load of the pin other than the five root gates (the
ungated registers and the stage gates of the inbound buffers) is moved behind one buffer beside the pin. The tree
builder then builds the ungated branch as a subtree and balances it against the root gates' subtrees, rather than
taking the root gates as deep as the registers across the core. The root gates are ICGx5 cells, which the tree builder
places at the centre of the net that each drives. The OR gate of each enable (the gate's register or the core reset)
is placed beside its gate after the tree and takes both inputs from the heads of their buffer trees.

Synthesis infers one stage gate for each register group of eight or more. After global placement, and before the scan
chains are stitched, the flow splits each group by location into clones of at most 48 registers within 40 um (width
plus height), each placed at the centre of its registers, so that the tree below a stage gate is two levels of BUFx12
over short wires. Each macro gate is an ICGx5 placed beside its
macro's clock pin, which it drives directly. Clock wires are estimated with M5's resistance and routed on M4 and above,
whose resistance is similar.

A gate is checked like a register whose clock arrives early by the delay of the tree below it. For an enable launched
by a register at the mean clock arrival, the enable path has the period less the setup uncertainty, the gate's setup
time and that subtree delay. The subtree delays below are from the slow corner on placement parasitics.

=========================== ================== ============ ==============================================
gate                        subtree delay      ICG setup    enable budget from the launching clock pin
=========================== ================== ============ ==============================================
root gate (ICGx5)           about 300 ps       about 75 ps  about 765 ps, so the enable is a register and
                                                            one OR gate beside the gate
stage gate clone (ICGx2)    about 80 ps        about 50 ps  about 1010 ps, the same as a register's D less
                                                            the clone's two buffer levels
macro gate (ICGx5)          about 40 ps        about 75 ps  about 1025 ps
=========================== ================== ============ ==============================================

A launching register that is clocked later than the mean takes its offset from these budgets too.

After routing, the routed ECO may change the tree at its lower levels, and only there. It gives the next larger
buffer to tree buffers whose output slew is high above late port registers, a BUFx4 ahead of port registers that are
early, and the clock of the net one level up (the net that feeds the register's leaf buffer) to port registers that
are late and to registers that launch the worst setup paths where that raises the worse of their launch and capture
slack (useful skew). A leaf buffer left without loads is removed. No register is moved across a clock gate, so each
keeps the gates that it had. The ECO's last round also gives a buffer to the far pins of a net whose slew is within
15 ps of the limit, the test enables of stage gates among them. The thresholds are in the ECO's scripts
(``flow/tcl/eco.tcl``, ``flow/tcl/eco2.tcl``, ``flow/tcl/eco3.tcl``).

Scan
----

Every flip-flop is replaced by a scan flip-flop in the flow, and 16 chains are stitched after global placement: 15 on
``core_clk`` and one on ``mgmt_clk``. The flip-flops under one clock gate stay together in a chain, ordered by location,
so that a shift path crosses between clock branches only where the chain passes from one gate to the next. The stage
gates are split into clones (Clock tree) just before stitching, so the chains follow the clones. The core
chains hold 1,368 to 1,370 flip-flops each and the management chain 134. The clock gates take ``scan_en`` on their test
enable. ``scan_in`` and ``scan_out`` stand in the RTL, with ``scan_out`` tied low until stitching, and each ``scan_out``
is the chain's last output gated by ``scan_en``. No chain ends on the first stage of a synchronizer. The scan flip-flop
has only an inverted output, so a chain returns its input inverted when it holds an odd number of flip-flops.

Power
-----

Power is taken at the typical corner with extracted parasitics, from the activity of the testbench's full-load,
quarter-load and idle runs on the final netlist. A macro enters each workload in two ways, and the quarter-load limit
(40% of full load) must hold in both. With its Liberty power, the macro's clock pin toggles as the simulation gives
it, so the macro draws clock power only in the cycles in which its own gate is open. With its stated figure (2.0 mW for
a 256x128 macro, 1.2 mW for the others), which holds for a macro clocked in every cycle, the figure is scaled by the
share of core clock cycles in which that gate is open in the workload, so a macro that the workload never clocks adds
nothing. The idle limit (12% of full load) counts standard cells alone. Sign-off's full-load power, which sets the drop
analysis, adds the unscaled stated figures to the Liberty power of every macro.

Timing budget
-------------

The slow corner is SS, 0.63 V, 100 C. The setup budget of a core stage is the period less the uncertainty, with 5% derate
on cells and nets and 10% on the macros (typical view only). Macro figures before derate are 218 ps clock to output and
50 ps setup.

=============================================== ======== ========================================================
path                                            budget   contents
=============================================== ======== ========================================================
any core register to register                   1141 ps  1176 less 35 uncertainty, before setup and derate
link input pin to port register                 671 ps   1176 less 470 input delay and 35 uncertainty
port register to link output pin                671 ps   1176 less 470 output delay and 35 uncertainty
``dispatch_ready`` to descriptor enables        551 ps   1176 less 590 input delay and 35 uncertainty
tracker match and allocation (cycle 2)          1141 ps  9-bit compare, 64-way reduction, first free entry,
                                                         entry update
merge and write back (cycle 5)                  1141 ps  240 ps macro output, byte select, wire to ``wd_in``,
                                                         55 ps macro setup; enables: 64-input AND for complete
grant read capture (cycle 3)                    1141 ps  240 ps macro output, byte mask, capture register
transport of the line to a bank (cycle 3)       1141 ps  640-bit bus from the central band across the macro row
transport of read data to the east (cycle 3)    1141 ps  512-bit bus from the bank channel to the east strip
register port                                   5.2 ns   10 ns less 4.5 ns delay and 300 ps uncertainty
=============================================== ======== ========================================================
