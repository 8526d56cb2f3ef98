Barasat-SQ protocol models
==========================

The slot protocol of the home engine and the grant tracker with its write pipeline are checked with two Murphi models
in ``model/murphi``. Both run with rumur (Debian package ``rumur``), whose C output is compiled with ``cc -O2 -mcx16``
and run on four threads unless ``THREADS`` is set. ``make model`` runs both and fails on any error.
``make -C model/murphi counterexamples`` breaks each host, link or pipeline rule that the models rely on, one at a
time, and fails unless every broken rule gives an error, so each check below is shown to fire.

Message model
-------------

``protocol.m`` is the smallest system in which requests collide: two slots of one queue (ring positions 0 and 1) and two
host agents, with a tracker of two entries. The home engine takes one message at a time, as the interface document
describes it (Barasat-SQ interface, Normal operation and Where requests meet). A line is two byte halves, enough for
partial lines. A half that is not written in the current lap is left undefined, so the line store's stale bytes are
unknown to the model and any read of them is an error.

The request channel and the request-with-data channel are separate first-in first-out queues, shared by both hosts, and
are not ordered with respect to each other. The data response channel is a third queue. A request that finds no free
entry stays at the head of its queue and holds every request behind it. No-data responses, snoops and back-invalidate
responses are delivered as they are sent, which is their earliest arrival. That loses no race, since a later arrival
only delays what the receiver may do next.

Each host agent may, for each slot, request ownership, write back as owner (MemWr or MemWrRetain, full, either half or
no byte), write without a grant (MemWr, full or either half), drop a retained copy, send BIConflict when it is snooped
with a request outstanding, and answer the snoop once its writes are acknowledged and any BIConflictAck has arrived.
Every message that its receiver does not expect is an assertion failure: a grant without a request, a Cmp without a
write, a BIConflictAck without BIConflict, a second snoop before the first is answered, and a BIRspI for a slot that is
not in recall or from a host that was not snooped.

============================================ ==========================================================================
check                                        how
============================================ ==========================================================================
one owner                                    at most one ``owned`` entry and at most one host holding a grant per slot;
                                             ``complete`` and ``owned`` never combine
every copy is known                          a host that holds a copy is the owner, or is the recorded holder of a
                                             complete line marked for recall, or is the holder of the slot's recall
grant data                                   a grant returns exactly the halves written in this lap, zero elsewhere
descriptor data                              a dispatched line holds both halves, both written in its lap
ring order                                   a dispatch never overtakes an earlier slot of its lap and never repeats a
                                             slot in one lap
progress                                     from every state, hosts that stop asking and finish their work see every
                                             request answered (see below)
============================================ ==========================================================================

Progress is checked with a drain phase, because rumur's liveness check did not finish on this state space. From any
state the hosts may start draining. They then issue no new request and no new write of their own, but still take grants,
write back every owned line in full, answer snoops and, at most four times, fill the ring head with an uncached full
write while some request is outstanding. The drain ends when no request is outstanding. Deadlock detection (``stuck``)
then reports any state in which nothing can move while a request is still outstanding.

The model relies on the host and link rules of the table below. Each is a constant in ``protocol.m``, and each false
setting gives the counterexample of the same name further down.

======================= ==============================================================================================
constant                rule
======================= ==============================================================================================
``HOST_WAITS_FOR_CMP``  a host does not request a line while its own write to that line is unacknowledged
``HOSTS_COUNT_ENTRIES`` the hosts of a port together keep their outstanding requests and unended grants within
                        ``TRACKER_ENTRIES``
``OWNER_ENDS_GRANT``    an owner that gives up a line ends the grant with a MemWr (no byte enabled if it has no data)
                        instead of dropping the line silently
``ACK_AFTER_GRANT``     a BIConflictAck reaches the host after any grant that the block sent to that host for that slot
                        before it
``RETAIN_ONLY_OWNER``   only the owner writes with MemWrRetain
======================= ==============================================================================================

The model leaves out the window check and poison, unexpected opcodes, the registers, queue enables, resets, credits
and the outbound queues. Request tags are not modelled, since a host has at most one request outstanding per slot. At
most one request-with-data message is in flight at a time, which keeps the run within five minutes. The channel's order
then holds by construction, and two writes of different hosts are still interleaved with every request.

Pipeline model
--------------

``pipeline.m`` models two slots of one bank (for example slots 0 and 8, heads of queues 0 and 1), a tracker of two
entries and two requesters, cycle by cycle. One rule is one clock cycle: every stage moves at once, and the rule's
parameters choose that cycle's arrivals (a request, a write, a BIRspI for a slot in recall). The stages, holds, booking
and poll are those of the specification (Request pipeline, Waiting requests, Write pipeline, Back-invalidate responses,
Dispatch pipeline and Bank reservation) and of the RTL at 0b66490:

* request decode with its hold checks, the partial lookup and the grant read booked one cycle ahead; tracker match and
  allocation with the bank read; grant;
* write decode with its hold checks and the bank cycles booked three (and four) cycles ahead, with the rule that keeps
  counter value 3 for reads; tracker match carrying the entry index; transport; full, first partial or read for a
  merge; merge, write back, flags updated and the entry freed by index;
* dispatch pick, booked after the grant read, that clears ``complete``; bank read; capture that sets ``recall``;
* BIRspI applied in its decode cycle, and the waiting poll that checks one entry per cycle in index order. An
  ``owned`` entry of the polled entry's own requester does not keep it waiting, and such a woken request is granted
  again at the tracker stage, which frees its entry.

The poll claims the slot of the entry that it checks if the entry waits and the slot is open for it (not complete, not
in recall, no ``owned`` entry of another requester). The claim is registered as ``poll_claimed`` while the poll stays on
the entry, and decode holds new writes to the slot on that register while the re-entry register is free. The poll stays
at a claimed entry until the claim is registered, no write or dispatch read of the slot is in flight and the re-entry
register is free, and then wakes the entry. A claim therefore lasts at least one cycle before the wake, and the hold is
in place in the wake cycle. A woken request goes to decode through the one re-entry register, ahead of the request
buffer and ahead of a write to its slot, and writes to its slot are held while it is at decode. While a write or
dispatch read of its slot is in flight, the woken request waits at decode and keeps the register. It goes back to
waiting only when its slot is picked for dispatch. A request that is refused only for its grant read's bank cycle sets
``grant_waiting``, which holds every write at decode in the next cycle, so the bookings made before it run out and the
read is booked within five cycles. A woken request keeps the register during that wait as well.

The model has no data credits, so a woken request always holds the writes to its slot. Since the poll wakes an entry
only on an open slot with nothing in flight, and the registered claim holds the slot's writes in the wake cycle, a
woken request never finds a write or dispatch read of its slot in flight at decode, and its slot cannot be completed
and picked while it is woken. The path back to waiting is taken only with the counterexample setting
``CLAIM_HOLDS_WRITES``, in cycle 25 of its trace. This was also checked with two assertions on copies of the model,
which are not part of it. The assertion that a woken request at decode does not find its slot busy held over the
committed model's whole state space (7,136,562 states). With ``CLAIM_HOLDS_WRITES`` false it fired, and so did the
assertion that the slot of a woken request at decode is not picked.

The two slots share the bank, so every booking conflict between them is reachable. Dispatch picks whenever a head is
complete, not in recall and its bank cycle is free, which is ``dispatch_ready`` held at 1 with room in the descriptor
queue. Host 1 is the only writer (owner or uncached, MemWr full or of the lower half, up to two writes outstanding per
slot), and both hosts request, each with up to two requests outstanding per slot. A second request of a host can
therefore wait while its first takes the grant. The host rules of the message model hold here too.

================================================ ======================================================================
check                                            how
================================================ ======================================================================
R4 (entry lifetime)                              the holder of a grant, recorded when the grant is made and cleared
                                                 when the owner's MemWr or the completing write reaches stage 5, always
                                                 has an ``owned`` entry and no other requester is granted the slot
entry freed by index                             the entry carried from the tracker stage still holds the slot at stage 5
exact flags                                      ``partial`` and ``complete`` at write stage 5 and ``partial`` at request
                                                 stage 2 equal what decode read; one write per slot in the pipeline
bank                                             at most one access per cycle, and only in a booked cycle
writes drain                                     a write at decode is accepted within 11 cycles, with every entry in use
waiting request granted                          a waiting request whose slot has been free for 13 cycles (no owner
                                                 other than its own requester, not complete, not in recall, no write to
                                                 it at decode or in the pipeline) is an error
waiting request granted on an open slot          a waiting request whose slot has been open for it for 17 cycles
                                                 (no owner other than its own requester, not complete, not in
                                                 recall), whatever the writes to it, is an error
================================================ ======================================================================

The writes-drain and open-slot bounds follow from the holds. A write is held at decode for at most 9 cycles in the
model, which reaches that bound as follows. A merging write reaches decode in the cycle after the write ahead of it to
the same slot and waits three cycles while that write is in stages 3 to 5, and two more for a cycle numbered 1 or 2,
while the poll claims a waiting entry of the slot. The registered claim holds the write in the wake cycle, and the
woken request holds it in the next cycle while it is at decode. Those two cycles are the ones numbered 1 and 2, so the
write waits two more and is accepted in its 10th cycle at decode.

A waiting request can wait 16 cycles with its slot open, in this order:

* one cycle in which the poll passes over its entry, because the BIRspI that ends the slot's recall is applied in
  that cycle;
* six while the poll's claim of the other entry lets a write to that entry's slot pass decode in its first cycle,
  waits for the write to leave stage 5 and then wakes the entry;
* one while the other woken request is at decode. The re-entry register is occupied and the claim of the request's
  own slot is in its first cycle, so a write to that slot is decoded;
* five while the request's own claim waits for that write to leave stage 5 and then wakes it;
* three at decode, two of them for its grant read's bank cycle, which a merging write to the other slot booked while
  only the claimed slot's writes were held.

A request can wait 12 cycles on a free slot, and the model reaches 11. A write held at decode by a claim takes its
slot out of the free-slot count, but not the other slot. A write that the claim fails to hold keeps the woken request
at decode, and with it the re-entry register, so the free-slot bound fires on the other slot's waiting request
(``CLAIM_HOLDS_WRITES`` below).

Covers confirm that both entries are owned while a write is in the pipeline (the second review's case of granted lines
plus an ungranted write, at this size), that a woken request reads a partial slot, that a woken request of the owner
reaches the tracker stage, and that a merging write reaches stage 5.

The model leaves out line data (only which halves are written), writes of the upper half alone, MemWrRetain (the
recall comes only from a line completed by a non-owner), the other bank, the inbound buffers beyond one entry per
channel, the outbound queues and their reservations with the host's data credits, the descriptor queue and
``dispatch_ready``, the cycle numbered 3 that a grant read leaves to a waiting dispatch read, the two-cycle gate
opening after idle, and the window check. Without upper-half writes a line is completed only by a full write, and a
merge of the lower half into a partial line leaves it partial, so no merge completes a line. The merge's read, merge
and write cycles and their bookings are still reached. Upper-half writes, a second writer and MemWrRetain are left out
to keep the run within five minutes. The upper-half writes cost the most: a run bounded at 14 cycles on one thread,
without the free-slot check, has 1,222,065 states with them and 381,113 without.

Two timings of the model are looser than the RTL's. Its poll can wake an entry in the cycle after the entry was
allocated, where the RTL reads the entry to be checked one cycle ahead and so checks it on the next pass. Its decode
counts an entry freed earlier in the same cycle as free, where the RTL's count of free entries sees it a cycle
later. Each lets the model take interleavings that the RTL does not, so a fault that needs the RTL's exact timing
can be missed by the model.

The model's poll has no line order. It claims and wakes any waiting entry whose slot is open for it, where the RTL
claims only the first entry of the slot's line or a request of the slot's owner (Barasat-SQ specification, Waiting
requests), so the model's results do not cover the order in which waiting requests are granted.

Writer's decisions
------------------

* A new request is held at decode whenever a write to its slot is at decode, whether or not that write is accepted in
  the cycle. A woken request goes ahead of that write.
* A woken request is checked again at the tracker stage against the tracker as it is after that cycle's release, so a
  release in the same cycle counts.
* A request from the owner of a slot needs no new entry but is still held at decode while the tracker is full, because
  decode does not look up the tracker.
* The record holder for a line completed by a non-owner while the owner also holds a copy is the owner. A completing
  MemWrRetain from a non-owner of an owned line would need two holders and is an error in the model.
* A write to a complete line and a write with no byte enabled use no bank cycle and do not enter the pipeline.

Results
-------

Both models were run with all settings as committed. The pipeline model, which follows the RTL at 0b66490, was run
on two threads beside a layout run (``make -C model/murphi pipeline THREADS=2``). Its counts are those of the model
at 81166a1, since the decode paths that changed are not reached with the committed settings. The protocol model has
not changed since it was run at 94bdd94 on four threads (``make model``).

========== =========== ============= ======= ======== ========
model      states      rules fired   threads time (s) result
========== =========== ============= ======= ======== ========
protocol   21,766,352  96,075,772    4       191      no error
pipeline   7,136,562   22,841,608    2       280      no error
========== =========== ============= ======= ======== ========

The message model has the same counts as with the previous wake rule. A host there has at most one request
outstanding per slot, so a waiting request of the owner never arises. Its time was taken on an idle machine, and
beside a CI run it took 364 s. With writes of the upper half alone the
pipeline model did not finish within five minutes. On two threads it had explored 15,110,000 states in 564 s, with
2.6 million states still queued, when it was stopped.

The broken settings give these errors (``make -C model/murphi counterexamples THREADS=2``, 4 min 34 s in all beside
a layout run):

========================== ========= =================================================== ==========
counterexample             model     error                                               time (s)
========================== ========= =================================================== ==========
``HOST_WAITS_FOR_CMP``     protocol  a copy that is neither owned nor recalled           < 1
``HOSTS_COUNT_ENTRIES``    protocol  deadlock                                            2
``OWNER_ENDS_GRANT``       protocol  deadlock                                            1
``ACK_AFTER_GRANT``        protocol  a copy that is neither owned nor recalled           < 1
``RETAIN_ONLY_OWNER``      protocol  a copy that is neither owned nor recalled           < 1
``FREE_AT_MATCH``          pipeline  the owner holds the slot without an ``owned`` entry < 1
``CLAIM_HOLDS_WRITES``     pipeline  a waiting request not granted on a free slot        245
========================== ========= =================================================== ==========

The owner's part of the progress check has no setting of its own. It fires with the poll rule of the RTL before
2d0698a put back, under which any ``owned`` entry of the slot keeps a waiting entry waiting and its slot unclaimed. The
model then reports a waiting request not granted on a free slot in cycle 26, after 3,990,237 states and 66 s on four
threads. H1 is granted S0 in cycle 7, and H2's request for S0 waits in entry 1 from cycle 8. H1 writes the lower half
of S0 back with MemWr in cycle 8, which ends the grant in cycle 13. In cycle 14 H2 asks for S0 again and the poll
claims entry 1, which is woken in cycle 15. H2's second request finds it at the tracker stage in cycle 16 and waits in
entry 0. Entry 1 is granted in cycle 17, and H2 now owns S0. The old poll never claims or wakes entry 0 again, although
S0 stays free.

Counterexamples
---------------

Each trace is the shortest that the model found, written as messages or cycles. H1 and H2 are the two host agents and
S0 and S1 the two slots.

Write overtaken by the same host's request (``HOST_WAITS_FOR_CMP``). H1 sends an uncached MemWr of one half of S0 and
then a MemRd for S0. The MemRd arrives first and is granted, so H1 owns S0. The MemWr then arrives, comes from the owner
and ends the grant. H1 takes the grant and holds S0 as owner, while the block has no owner for S0 and will grant it to
H2. The interface must oblige a host to wait for the Cmp of its writes to a line before it requests that line.

Tracker full of waiting requests (``HOSTS_COUNT_ENTRIES``). H1 sends MemRd S1. H2 writes S1 in full without a grant, so
S1 is complete but cannot be dispatched before S0. The block takes H1's MemRd S1 and then H2's MemRd S1, and both wait,
which fills the tracker. MemRd S0 from H2 and from H1 then stay at the head of the request channel. S0 can only be
completed by a host that holds it, so nothing moves. The interface must state that the hosts of a port keep their
outstanding requests and unended grants within ``TRACKER_ENTRIES``, or the block must not let waiting requests take
the last entry.

Silent drop of an owned line (``OWNER_ENDS_GRANT``). H1 is granted S0 and drops its copy without a write, as the
interface allows. H2's MemRd S0 waits, which fills the tracker. H1 sends MemRd S0 again. That request is the owner's and
needs no entry, but decode holds it because the tracker is full, and no write will ever end H1's grant. The interface
must either require an owner to end its grant with a MemWr (no byte enabled if it has no data) or the block must recall
an owned line with BISnpInv, taking the BIRspI as the end of the grant, when the tracker is full.

BIConflictAck ahead of the grant (``ACK_AFTER_GRANT``). H1 has written the upper half of S0 without a grant and sends
MemRd S0, which is granted (H1 owns S0). Before the grant reaches H1, a full write of S0 by H2 completes the line, so
the grant ends and the line is marked for recall to H1. S0 is dispatched and BISnpInv goes to
H1, which still has its MemRd outstanding, sends BIConflict and gets BIConflictAck. H1 answers BIRspI, and the recall
ends. The grant then arrives, and H1 holds S0 as owner of a line that has already been dispatched. A later MemWr from
H1 would be merged into the next line. The block must send BIConflictAck only after every grant that it sent to that
host for that slot, and the interface must state that the no-data response does not pass the data response, or that
a host which gets a grant after its BIConflict treats the grant as invalidated by the snoop.

Uncached MemWrRetain (``RETAIN_ONLY_OWNER``). H1 writes one half of S0 with MemWrRetain without a grant. H1 keeps a
copy, but only the completing write decides the recall (Barasat-SQ interface, Normal operation), so no recall will
ever reach that copy. If H2 later completes the line with MemWrRetain while H1 owns it, the record would need two
holders. The interface must allow MemWrRetain only from the owner, or treat a MemWrRetain from a non-owner as a MemWr.

Entry freed at the tracker stage (``FREE_AT_MATCH``, review finding R4). This mutant frees the owner's entry when its
MemWr reaches the tracker stage instead of at stage 5. H1 requests S1 in cycle 2 and is granted it in cycle 5. In
cycle 6 H1 writes the lower half of S1 with MemWr. At the write's tracker stage in cycle 8 the entry is freed, while
H1 holds S1 for three more cycles until the write takes effect, so a request for S1 in those cycles would be granted to H2. The committed model,
which frees the entry by index at stage 5, never reaches this state.

Writes not held by the poll's claim (``CLAIM_HOLDS_WRITES``). H2 is granted S0 in cycle 4 and S1 in cycle 6, while H1
writes both lines in full without a grant (cycles 2 and 4). Each write completes its line while H2 owns it, so S0 and S1
are dispatched and recalled from H2 (cycles 10 and 12). H2 asks for S0 again in cycle 10 and H1 asks for S1 in cycle 12.
Both slots are in recall, so the requests wait in entries 0 and 1 from cycles 12 and 14. H2's BIRspI ends the recall of
S0 in cycle 13 and of S1 in cycle 14, so S1 is free for entry 1 from cycle 14 on. H1 also writes the lower half of S0 in
cycle 14. The write is decoded in cycle 15, in which the poll claims entry 0 but the claim is not yet registered, so it
would pass decode with the hold in place as well. The poll stays on entry 0 until the write has left stage 5 in cycle 19
and wakes it in cycle 20. H1 writes S0 in full in cycle 19, and without the hold that write passes decode in the wake
cycle. In cycle 21 the woken request finds it in stage 2 and waits at decode, keeping the re-entry register, until the
write completes S0 in cycle 24. In cycle 25 dispatch picks S0 and the woken request goes back to waiting. The poll has
claimed entry 1 since cycle 21 but cannot wake it while the register is occupied. It wakes entry 1 in cycle 26, but the
check fires in that cycle, the 13th with S1 free for entry 1, after 7,165,070 states on three threads. Runs on more than
one thread do not all find the same trace. The run on two threads in the table found a trace of 36 cycles with the same
wake, write and pick, after 7,097,518 states. Decode must hold writes to the claimed slot until the entry is woken. A
write that passes in the wake cycle keeps the woken request at decode, and every other waiting request behind the
re-entry register, until the write has landed, and a write that completes the line then sends the request back to
waiting.