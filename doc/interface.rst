Barasat-SQ interface
====================

Barasat-SQ is the CXL.mem home agent for a 32 KiB window of device memory that holds 512 send-descriptor slots of 64 bytes.
This document gives what is seen at the ports and registers: signals, message fields, credits, the register map, and the
outcome wherever requests meet on one slot or resource. It is written so that the block can be verified from it. The
internal pipelines that produce this behaviour are described in the specification.

Slots and queues
----------------

A line address (``address[45:6]``) falls in the window when ``address[45:15]`` equals the window base register. The slot
number is then ``address[14:6]``. Slot ``s`` belongs to queue ``s[8:3]`` at ring position ``s[2:0]``, so each of the 64
queues owns eight consecutive slots. Slots with ``s[0] = 0`` are in bank 0 and the others in bank 1.

Software writes the window base (WINDOW_BASE_LO and WINDOW_BASE_HI) only while no message is in flight on the link
channels. A BISnpInv carries the window base in force when it is queued at dispatch, and keeps it while it waits for
a credit.

Each slot passes through these states:

============ ================================================================================================
state        meaning
============ ================================================================================================
free         no bytes held, no owner; a request is granted at once with zero data
partial      some bytes written, not all 64; a request is granted with those bytes and zeros elsewhere
owned        a requester holds a grant; other requesters wait, writes are merged
complete     all 64 bytes written; the line waits for dispatch, requests wait, writes are discarded
recall       dispatched while the host kept a copy; requests wait for the back-invalidate response
============ ================================================================================================

Owned and recall combine with free or partial (a slot can be owned and partial, or in recall and partial). Complete and
owned never combine, because the line's completion ends the grant.

Ports
-----

Every output leaves from a register and every input goes into a register, except ``dispatch_ready`` (see Descriptor port).
All link and descriptor signals are sampled on the rising edge of ``core_clk``. The register port is on ``mgmt_clk``.

=================== ====== ===== ========= ================================================================
port                dir    width clock     use
=================== ====== ===== ========= ================================================================
core_clk            in     1               core clock, 850 MHz
core_rst_n          in     1               core reset, active low, asynchronous assertion
mgmt_clk            in     1               management clock, 100 MHz, asynchronous to ``core_clk``
mgmt_rst_n          in     1               management reset, active low, asynchronous assertion
m2s_req_valid       in     1     core      host request valid
m2s_req_data        in     96    core      host request message
m2s_req_credit      out    1     core      one host request credit returned
m2s_rwd_valid       in     1     core      request with data valid
m2s_rwd_data        in     640   core      request with data message
m2s_rwd_credit      out    1     core      one request-with-data credit returned
m2s_birsp_valid     in     1     core      back-invalidate response valid
m2s_birsp_data      in     48    core      back-invalidate response message
m2s_birsp_credit    out    1     core      one back-invalidate response credit returned
s2m_ndr_valid       out    1     core      no-data response valid
s2m_ndr_data        out    48    core      no-data response message
s2m_ndr_credit      in     1     core      one no-data response credit from the link layer
s2m_drs_valid       out    1     core      data response valid
s2m_drs_data        out    560   core      data response message
s2m_drs_credit      in     1     core      one data response credit from the link layer
s2m_bisnp_valid     out    1     core      back-invalidate snoop valid
s2m_bisnp_data      out    80    core      back-invalidate snoop message
s2m_bisnp_credit    in     1     core      one back-invalidate snoop credit from the link layer
dispatch_valid      out    1     core      descriptor valid
dispatch_ready      in     1     core      transport engine takes the descriptor
dispatch_data       out    512   core      descriptor, byte ``i`` in bits ``8i+7:8i``
dispatch_queue      out    6     core      queue number of the descriptor
reg_req             in     1     mgmt      register access request (level)
reg_write           in     1     mgmt      1 for a write, 0 for a read
reg_addr            in     16    mgmt      byte address
reg_wdata           in     32    mgmt      write data
reg_ack             out    1     mgmt      access done (one-cycle pulse)
reg_rdata           out    32    mgmt      read data, valid with ``reg_ack``
scan_en             in     1               scan shift enable, 0 in functional mode
test_mode           in     1               test mode, 0 in functional mode
scan_in             in     16              scan chain inputs (15 on ``core_clk``, chain 15 on ``mgmt_clk``)
scan_out            out    16              scan chain outputs
=================== ====== ===== ========= ================================================================

Link channels
-------------

Every channel carries one message per cycle at most, marked by its valid bit. A message is sent only against a credit.

Inbound channels (``m2s_``). The block has 8 request entries, 8 request-with-data entries and 4 back-invalidate response
entries. After the core reset ends, the block returns its full count on each ``m2s_*_credit`` as one pulse per cycle
(8, 8 and 4 pulses), and afterwards one pulse for each entry that it frees. The link layer must not send without a credit.
The request and request-with-data entries cover a link layer that can send a message four cycles after the credit pulse
(pulse on the pins in cycle c, message on the pins in cycle c+4), so the block takes one message per cycle on those
channels when the link layer's credit-to-transfer latency is four cycles or less. The four back-invalidate response
entries take about two responses in three cycles at that latency while other traffic keeps the home engine's clock
running, which bounds a sustained stream of recalls. A stream of BIRspI alone takes four responses in seven cycles,
because the home engine's clock stops in the idle cycles of each credit loop and the first response of each group waits
a cycle at decode.

Outbound channels (``s2m_``). The block keeps a credit counter for each channel, which starts at zero after the core
reset. Each cycle with ``s2m_*_credit`` at 1 adds one credit, and each message sent takes one. The counter holds up to 63
credits. The block never sends on a channel whose counter is zero.

Message header
~~~~~~~~~~~~~~

The host request and the request with data share a 64-bit header.

====== ========= ===================================================================
bits   field     meaning
====== ========= ===================================================================
3:0    opcode    message kind, per channel below
15:4   tag       request tag, returned in the response
23:16  requester host agent that sent the message, returned in the response
63:24  address   line address ``address[45:6]``
====== ========= ===================================================================

The opcode values on every channel are the block's own and differ from those of CXL.mem (0x2 on the request-with-data
channel is MemWrRetain here and MemWrPtl in CXL.mem). The link layer maps the CXL.mem messages onto these values.

Host request (``m2s_req_data``, 96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 63:0 hold the header and bits 95:64 are reserved and ignored.

====== ========= =========================================================================
opcode name      action
====== ========= =========================================================================
0x1    MemRd     request ownership of the line; answered by a data response (grant)
other            unexpected: discarded, counted in PROTOCOL_ERRORS, credit returned
====== ========= =========================================================================

Request with data (``m2s_rwd_data``, 640 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ============ =====================================================
bits     field        meaning
======== ============ =====================================================
511:0    data         line data, byte ``i`` in bits ``8i+7:8i``
575:512  byte_enable  bit ``i`` enables byte ``i``
639:576  header       as above
======== ============ =====================================================

====== ============= ===============================================================================
opcode name          action
====== ============= ===============================================================================
0x1    MemWr         write the enabled bytes; the requester keeps no copy of the line
0x2    MemWrRetain   write the enabled bytes; the requester keeps a copy, so the line is recalled later
0x8    BIConflict    the requester has a request outstanding for a line that it was snooped for;
                     answered by BIConflictAck, with no effect on any slot
other                unexpected: discarded, counted in PROTOCOL_ERRORS, credit returned
====== ============= ===============================================================================

A write whose byte enables are all set is a full write, any other a partial write. Every write and every BIConflict is
answered on the no-data response channel, in the order of the request-with-data channel.

Back-invalidate response (``m2s_birsp_data``, 48 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ========= ===================================================================
bits   field     meaning
====== ========= ===================================================================
3:0    opcode    0x1 BIRspI (the host holds no copy any more); other values unexpected
15:4   tag       the snoop's tag, which is the slot number (bits 15:13 are zero)
23:16  requester host agent that answers
47:24  reserved  ignored
====== ========= ===================================================================

No-data response (``s2m_ndr_data``, 48 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ========= ==========================================================================
bits   field     meaning
====== ========= ==========================================================================
3:0    opcode    0x1 Cmp (write done), 0x4 BIConflictAck
15:4   tag       tag of the message answered
23:16  requester requester of the message answered
25:24  status    Cmp only: 0 written, 1 outside the window and discarded, 2 line complete and
                 discarded; 0 for BIConflictAck
47:26  reserved  zero
====== ========= ==========================================================================

Data response (``s2m_drs_data``, 560 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ========= =======================================================================
bits     field     meaning
======== ========= =======================================================================
511:0    data      the line as granted: bytes written so far, zero in every other byte
515:512  opcode    0x1 MemData
527:516  tag       tag of the request
535:528  requester requester of the request
536      poison    1 when the request was outside the window (data is then zero)
559:537  reserved  zero
======== ========= =======================================================================

Back-invalidate snoop (``s2m_bisnp_data``, 80 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ========= ===========================================================================
bits   field     meaning
====== ========= ===========================================================================
3:0    opcode    0x1 BISnpInv
15:4   tag       slot number (bits 15:13 zero)
23:16  requester the host agent that kept a copy
63:24  address   line address ``address[45:6]`` of the slot in the window
79:64  reserved  zero
====== ========= ===========================================================================

Normal operation
----------------

Grant. A MemRd for a slot that is free or partial, with no owner, no write to it in progress and no waiting request,
is granted. The requester becomes the owner and receives a data response with the slot's bytes written so far and zeros
in every other byte. The response is on the pins 5 cycles after the request while the home engine's clock runs, and 6
when the request finds that clock stopped or is queued behind a request that did (Specification, Clocks, gating and
resets). A request for a partial slot takes one cycle more when its bank's clock is stopped, or when its bank cycle is
the one in four left to a waiting dispatch (Specification, Bank reservation). Without contention for its slot or its
bank the response is on the pins within 7 cycles. When writes and dispatch reads take every cycle of its bank, it waits
at most five cycles more, and so does every request behind it. A request that must wait takes a tracker entry and is granted when its
slot becomes free (no owner, not complete, not in recall, no write in progress) and every request that waited for the
slot before it has been granted. A waiting request from the slot's owner is granted again once the slot is not
complete, not in recall and has no write in progress, wherever it stands among the waiting requests.

Write. A write merges its enabled bytes into the slot and is answered by Cmp with status 0. A MemWr from the owner ends
the grant. When the slot holds all 64 bytes after a write, the line is complete and the grant, if any, ends. The write
that completes the line decides whether a copy is kept: a MemWrRetain from the owner, or any write from another
requester while the slot is owned, marks the line for recall, and the owner is the holder named in the snoop. A
MemWrRetain from a requester that does not own the slot is taken as a MemWr. On a BISnpInv the host drops every copy of
the line that any of its agents holds, whichever agent the snoop names, and then answers with one BIRspI.

Dispatch. The block releases the complete slots of each queue in ring order (position 0 to 7, then 0 again) and sends
each as one descriptor, with the queue number. A complete slot waits while an earlier slot of its queue is not complete.
Queues are served round robin among those whose head slot is complete and which are enabled. After dispatch, a slot
whose line is not marked for recall is free. A slot marked for recall is in recall, and a BISnpInv goes to the holder.
The slot leaves recall when the BIRspI arrives. Every dispatch takes one of the four places of the snoop queue,
whether its line is recalled or not. No slot is therefore dispatched while four snoops wait for ``s2m_bisnp_credit``,
though descriptors already read still leave.

Host rules
----------

The block relies on these rules of the host agents of its port. Each was found necessary by the protocol model (Barasat-SQ
protocol models, Message model), which deadlocks or loses a copy without it.

* A host does not request a line while its own write to that line is not yet answered by Cmp, because the request and
  request-with-data channels are not ordered with respect to each other.
* The requests outstanding and the grants held by all host agents of the port together never exceed ``TRACKER_ENTRIES``
  (48). A grant is held from its MemRd until the Cmp of the write that ends it or completes the line. Under this rule the
  tracker is never full when a request arrives.
* An owner that gives up a line ends the grant with a MemWr, with no byte enabled if it has no data. It does not drop a
  granted line silently.
* Only the owner of a slot keeps a copy after writing it (MemWrRetain).
* A host that receives a BISnpInv for a line for which it has a request outstanding sends BIConflict and answers the
  snoop after the BIConflictAck.

Descriptor port
---------------

A descriptor is transferred in each cycle in which ``dispatch_valid`` and ``dispatch_ready`` are both 1 at the rising edge
of ``core_clk``. ``dispatch_data`` and ``dispatch_queue`` hold while ``dispatch_valid`` is 1 and ``dispatch_ready`` is 0.
``dispatch_ready`` acts in the cycle in which it is sampled: after a transfer, the next descriptor, if any, is shown in
the following cycle, so the port moves one descriptor per cycle while ``dispatch_ready`` stays at 1. ``dispatch_ready``
may change in any cycle, whether ``dispatch_valid`` is 1 or not.

Register port
-------------

The management side raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all four until
``reg_ack`` is 1 for one cycle, with ``reg_rdata`` valid in that cycle (zero for a write). It then drops ``reg_req`` for at
least one cycle before the next access. An access takes at most 16 ``mgmt_clk`` cycles from ``reg_req`` to ``reg_ack`` while
``core_clk`` runs. ``mgmt_clk`` may stop between or during accesses, and an access in progress completes once it runs
again. The registers are in the core domain. Address bits 1:0 are ignored.

======= ================= ==== ============ ==============================================================
address name              type reset        contents
======= ================= ==== ============ ==============================================================
0x0000  ID                RO   0x5351_0001  block identifier
0x0008  WINDOW_BASE_LO    RW   0            bits 31:15 hold ``address[31:15]`` of the window; 14:0 read 0
0x000C  WINDOW_BASE_HI    RW   0            bits 13:0 hold ``address[45:32]``; 31:14 read 0
0x0010  QUEUE_ENABLE_LO   RW   0xFFFF_FFFF  bit ``q`` enables dispatch from queue ``q`` (0 to 31)
0x0014  QUEUE_ENABLE_HI   RW   0xFFFF_FFFF  bit ``q`` enables dispatch from queue ``q + 32``
0x0018  STATUS            RO   0            bit 0: tracker full; bit 1: a slot is in recall; others 0
0x0020  WINDOW_ERRORS     RC   0            requests and writes outside the window (16 bits, saturating)
0x0024  DISCARDED_WRITES  RC   0            writes discarded because the line was complete (16 bits, saturating)
0x0028  PROTOCOL_ERRORS   RC   0            unexpected opcodes and BIRspI without a recall (16 bits, saturating)
0x002C  DISPATCH_COUNT    RC   0            descriptors transferred on the descriptor port (32 bits, wrapping)
======= ================= ==== ============ ==============================================================

RC registers are cleared by a write of any value. A clear written in the cycle of an event wins, and that event is not
counted. A read of any other address returns 0, and a write to it, or to an RO register, has no effect. An access to
any address is acknowledged.

Resets
------

``core_rst_n`` and ``mgmt_rst_n`` act alone. Each is synchronized to its own clock and applied synchronously, so the
block is in reset from the second rising edge after the pin falls until the second rising edge after it rises. While
``test_mode`` is 1 the pins act directly.

A core reset clears every slot, tracker, queue and credit state and the configuration registers. It is also a link reset:
the link layer's credit state is reset with ``core_rst_n``, messages in flight are lost, and after the reset the block
returns its full inbound credit count and counts outbound credits from zero. The contents of the line store are not
cleared, and no byte written before the reset is ever returned or dispatched afterwards. While the core is in reset the
link and descriptor ports return no credit, assert no valid and take no message, and no register access is carried out.
A register access that has not reached the core registers when the core reset arrives is carried out after the reset
ends, on the reset values, and then acknowledged. One that has already been carried out, in roughly the last three
``mgmt_clk`` cycles before its ``reg_ack``, is acknowledged with its result from before the reset, and a write is then
lost to the reset. Software that resets the core repeats its last write after the reset.

A management reset clears the management side of the register bridge only. While the management side is in reset
``reg_ack`` is 0 and no access is taken. An access whose ``reg_req`` falls during the reset is given no acknowledge, and
whether its write took effect is not defined. An access whose ``reg_req`` is still high when the reset ends is taken
again as a new access and acknowledged. An access that starts in the first cycle after the reset is carried out
normally.

Where requests meet
-------------------

The request channel and the request-with-data channel are not ordered with respect to each other, as in CXL.mem. Within
the request-with-data channel, messages take effect in order. The outcomes below hold for messages that reach the pins
in the same cycle or close together.

=========================================================== =========================================================
case                                                        outcome
=========================================================== =========================================================
request and write to one slot, arriving together            either order; a grant holds all or none of the write's
                                                            bytes, never part of them
request for a slot that has a write in progress             waits until the write has taken effect, then as below
request for an owned, complete or recalled slot             waits in a tracker entry; granted when the slot is free
several requests waiting for one slot                       granted one at a time, in the order in which they
                                                            arrived, except a request from the owner (below)
request from the slot's owner                               granted again with the slot's current bytes, without a
                                                            new entry (a host that lost its copy)
request with the tracker full                               stays in the inbound buffer with its credit withheld
                                                            until an entry frees; writes and responses go on
request outside the window                                  data response with poison and zero data; no state change
write to a complete line, with or without bytes enabled     discarded, Cmp with status 2, DISCARDED_WRITES counts it
write from a requester that is not the owner                merged; the grant stays with the owner
write to an owned slot that completes it (any writer)       grant ends; recall if the owner used MemWrRetain or the
                                                            writer was not the owner
MemWrRetain from a requester that is not the owner          taken as a MemWr
write to a slot in recall                                   merged into the slot's next line; the recall is not
                                                            affected
write with no byte enabled                                  Cmp with status 0; ends the grant if MemWr from the owner;
                                                            no bytes change
write outside the window                                    discarded, Cmp with status 1, WINDOW_ERRORS counts it
BIConflict                                                  BIConflictAck, in request-with-data order, any slot state,
                                                            and after every data response decided before it
BIRspI for a slot not in recall                             discarded, PROTOCOL_ERRORS counts it
BIRspI and a write to the recalled slot together            both take effect; the write is merged and the recall ends
dispatch of a slot and a write to it in the same cycle      the write belongs to the next line
queue disabled with descriptors in progress                 those already read are sent; no further slot of the
                                                            queue is dispatched until it is enabled again, and
                                                            then dispatch resumes at its head in ring order
queue enabled again                                         no descriptor is lost or repeated
=========================================================== =========================================================

Between queues the dispatch order is round robin among eligible queues and is otherwise free. A queue is eligible when
it is enabled, its head slot is complete and not in recall, and its head's bank is not taken in that cycle by a write or
a grant read. Within a queue it is ring
order, exactly once per completion.
