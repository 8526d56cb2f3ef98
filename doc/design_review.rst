Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each row gives
the failing case found in the plan, its severity, the fix taken into the specification, and the bench run, assertion,
model or flow run that covers it. Bench runs are named by their plusargs (``test=...``). R11 to R16 came from a second
reading of the plan and its requirements, also before any RTL existed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case in the plan
     - severity
     - fix
     - covered by
   * - R1
     - ``dispatch_ready`` used only after a register: a descriptor taken in cycle k is shown again in k+1, or the port
       waits for the registered ready and moves one descriptor every two cycles
     - serious
     - the ready pin drives the load enables of the descriptor port register and the read pointer of its queue in the
       same cycle; a registered copy feeds arbitration
     - ``test=ready`` (every descriptor once, in ring order per queue); ``test=workload`` dispatch rate; the
       ``dispatch_ready`` paths in placed timing
   * - R2
     - single-port banks double-booked: partials to slots 0 and 8, one cycle apart, read and write bank 0 in one cycle;
       a grant or dispatch read lands on a cycle that a partial already holds
     - serious
     - every macro access is booked per bank before it is issued; writes book at decode and wait in their buffer;
       grant and dispatch reads book too; two-cycle writes leave cycles numbered 3 to reads, and grant reads leave
       them to dispatch while a queue head of the bank waits; a grant read refused for its bank cycle holds new
       writes to that bank, so it is booked within five cycles
     - assertions in ``sq_bank`` (one access per bank per cycle) and ``sq_home`` (no double booking), in every run;
       ``test=partial``; ``test=contention`` (requests for partial slots while merging writes, full lines and dispatch
       take every cycle of their bank)
   * - R3
     - record written one cycle after the data: under full load bank 0 has no cycle with data and record both free
     - serious
     - the record is written in the cycle of the line's last data write
     - ``test=workload``: accept and dispatch rates of 1000 per 1000 cycles
   * - R4
     - tracker entry freed at the tracker stage: slot 5 granted, P1 and P2 back to back, and a second requester is
       granted while the host still owns the line
     - serious
     - an entry lives from the grant until the owner's MemWr or the line's completion, freed by index at the last write
       stage; a request for a slot with a write in flight waits at decode
     - pipeline model (Murphi); ``test=contention``; ``test=credits``
   * - R5
     - grant on a partially written slot: an uncached partial and a request in one cycle, the grant's read misses the
       partial's bytes or collides with its write
     - serious
     - a request waits at decode while a write to its slot is in flight; the grant read is booked at decode
     - ``test=partial``; ``test=latency`` (grant latency figures)
   * - R6
     - root gate enables miss work handed over: a dispatch pick to a closed bank, a grant to a closed outbound pipe
     - serious
     - every root enable also takes the next-cycle hand-overs from neighbouring units
     - ``test=latency`` (first request after idle); ``test=ready`` (dispatch resumes after ``dispatch_ready`` low);
       macro-enable assertions; four-state simulation
   * - R7
     - synchronous reset behind closed gates leaves slot flags and control outputs at their old or unknown values
     - serious
     - a synchronized reset holds every root and stage gate open
     - four-state Icarus simulation (no control output unknown after reset); ``test=core_reset``
   * - R8
     - core reset alone loses link credits for good, or leaves the host with more credits than entries
     - serious
     - a core reset is a link reset; the block returns its full inbound count after it and counts outbound credits from
       zero
     - ``test=core_reset``; ``test=mgmt_reset``
   * - R9
     - macro clock power: 1.345 pJ per edge whatever ``ce_in`` is, 27 mW for twelve ungated macros against the
       quarter-load limit
     - serious
     - each macro has its own clock gate, open only for its accesses; quarter load is judged on total power
     - macro-enable assertions in every run; the power figures of the three workloads
   * - R10
     - byte-enable and record column faced the back of D0, leaving its 214 pins per bank no channel
     - serious
     - the column stands unmirrored at the west end of the bank row, facing its own channel next to the link strip
     - floorplan script and the floorplan check (pin sides, orientation); global route overflow
   * - R11
     - an ungranted write that finds the tracker full waits at the head of the request-with-data buffer, blocking the
       writebacks that would free entries: 64 granted lines plus an uncached write to slot 100 hang the channel
     - serious
     - writes never take a tracker entry; an unowned partial slot is marked by its ``partial`` flop
     - ``test=credits``; pipeline model (all entries owned plus an ungranted write)
   * - R12
     - a request waiting on a slot is released only by dispatch or a back-invalidate response, so a waiter on a slot
       that its owner wrote back half-way never gets it; the same for a request that meets a partial write in flight
       and for an owner that dropped its copy clean and asks again
     - serious
     - a waiting entry is woken whenever its slot has no flag and no owner other than its own requester, and it is
       first among the slot's waiting entries or its requester owns the slot (one waiting entry checked per cycle);
       the check stays at such an entry while accesses to its slot drain, and writes to the slot wait until the woken
       request has been decoded, since a pass of the check keeps its phase against a write stream whose period divides
       it; a woken entry waits in the re-entry register for its grant read's bank cycle; a request from the owner, new
       or waiting, is granted again
     - ``test=contention`` (a waiter for a partial slot granted while full lines stream at one per cycle, and while
       another requester writes the slot at a steady period), ``test=recall`` (a waiting request of the slot's
       owner); protocol model
   * - R13
     - forwarding between consecutive partials: P1 touches word 0, P2 word 1, and P2 takes P1's forwarded word 1, which
       P1 never read, overwriting valid bytes 16 to 23
     - serious
     - no forwarding: a write to a slot with a write in flight waits at decode, so each merge reads the bank after the
       previous write
     - ``test=partial`` (bytes 16 to 23 kept); pipeline model
   * - R14
     - a grant on a partial slot reads only the data macros, so bytes of the previous descriptor (or unknown bytes after
       power-up) are returned and can be dispatched again
     - serious
     - the grant also reads the byte-enable macro and returns zero in every byte not yet written
     - ``test=partial`` (0xAA descriptor, then a partial write and a grant)
   * - R15
     - recalling a modified copy: the host writes its next descriptor into the recalled line and answers the snoop only
       after that write is acknowledged, but the plan takes writes only on free slots (deadlock), or the response frees
       the slot and loses the data
     - serious
     - a write to a slot in recall is taken and counts toward the next line; the back-invalidate response clears only
       ``recall``
     - ``test=recall``; protocol model
   * - R16
     - the back-invalidate conflict handshake is missing: a host with a request outstanding for a snooped line sends
       BIConflict and waits for BI-ConflictAck, which never comes
     - serious
     - BIConflict is decoded on the request-with-data channel and always answered with BIConflictAck in that channel's
       order
     - ``test=recall``; protocol model

Model findings
--------------

The Murphi models (Barasat-SQ protocol models) found these faults in the specification as first written. Each
counterexample is kept as a setting of its model, so that ``make -C model/murphi counterexamples`` shows it again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - a host's uncached MemWr to half of S0 is overtaken by its own MemRd of S0; the grant comes first and the late
       write then ends the grant, leaving the host with a line that the block thinks has no owner
     - serious
     - host rule: no request for a line while the host's own write to it is unanswered
     - protocol model (``HOST_WAITS_FOR_CMP``)
   * - M2
     - a complete slot that cannot be dispatched collects waiting requests until the tracker is full, and a request at
       the head of the channel then blocks every other slot
     - serious
     - host rule: outstanding requests and held grants within ``TRACKER_ENTRIES``
     - protocol model (``HOSTS_COUNT_ENTRIES``); ``test=credits``
   * - M3
     - an owner drops its line silently, another request waits and fills the tracker, and the owner's new request is
       held at decode for a free entry
     - serious
     - host rule: an owner ends its grant with a MemWr, with no byte enabled if it has no data
     - protocol model (``OWNER_ENDS_GRANT``)
   * - M4
     - a grant held back in the data response queue reaches the host after the BIConflictAck for a snoop of the same
       line, so the host owns a line that has already been dispatched
     - serious
     - BIConflict waits at decode until no grant is in the request pipeline or the data response queue
     - protocol model (``ACK_AFTER_GRANT``); ``test=recall`` (the acknowledge after a grant held back by
       data-response credits)
   * - M5
     - a non-owner's MemWrRetain leaves a copy that is never recalled, because only the completing write decides the
       recall
     - serious
     - a MemWrRetain from a requester that does not own the slot is taken as a MemWr; the owner is the holder
     - protocol model (``RETAIN_ONLY_OWNER``); ``test=recall``
   * - M6
     - a woken request held at decode by a stream of writes to its slot keeps the single re-entry register, and every
       other grant of the port stops
     - serious
     - writes to a woken request's slot wait behind it at decode, so it is held there only for short waits; a write
       goes ahead only while the request has no data response place, and the request keeps the register until the
       write has taken effect, when no grant of the port could go in any case
     - pipeline model (``CLAIM_HOLDS_WRITES``); ``test=contention`` (the other waiter granted within 200 cycles while
       the stream goes on)
   * - M7
     - the tracker entry freed at the tracker stage (the plan's R4 case) lets a second requester be granted while the
       owner's partial write is still in the pipeline
     - serious
     - the entry is freed by index at write stage 5, as R4 fixed
     - pipeline model (``FREE_AT_MATCH``, a planted fault)

Clock gating in the flow
------------------------

The clock-gating implementation of the third pass (stage gates cloned by load, ICGx5 root and macro gates, the
ungated loads behind one buffer at the pin) was reviewed against the requirements and the changed specification
(Clock tree) by working cases through a copy of the built tree with placement parasitics, before routing. The rows are
its findings and what was done with them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - the tree builder moves each root gate to the centre of the net it drives (137 to 202 um from the pin), while
       its enable OR gate stays at the pin and drives the enable unbuffered: 407 to 645 ps of slew at SS, and the
       bank 0 enable budget falls to 641 ps
     - serious
     - the OR gate is placed beside its gate after the tree and repair_design follows; the specification no longer
       places the root gates at the pin
     - sign-off slew and gating setup at SS on the third pass
   * - C2
     - clones split by count alone keep registers up to 55 x 131 um apart: 569 clock pins over the 60 ps clock-pin
       slew limit at TT (worst 156 ps), and clone subtrees up to 154 ps
     - serious
     - groups are halved until they hold at most 48 registers within 40 um (width plus height); 184 pins over 60 ps
       remained at SS on placement parasitics in the trial
     - sign-off clock-pin slew at TT on the third pass
   * - C3
     - chains are stitched by the original gate before cloning, so 2,657 of 20,638 shift links pass between clones
       of one gate; 826 of 848 shift hold misses at FF were on them
     - moderate
     - the gates are cloned after global placement, just before stitching, so the chains follow the clones. Hold
       repair after the tree then started from -62.9 ns of TNS and reached -96 ps, against -92.1 ns and a stall at
       -4.3 ns on global-route parasitics with the clones made at the tree, where adjacent flops of one chain sat
       under clones 120 ps apart
     - sign-off hold in shift at SS and FF; hold-buffer count in the run record
   * - C4
     - one macro gate stays 37 um from its macro's clock pin and gives 87 ps of slew at TT
     - moderate
     - every macro gate is placed beside its macro's clock pin before the tree
     - sign-off clock-pin slew at TT
   * - C5
     - the step that trimmed the ungated branch's padding looked for it on the pin's net and no longer ran
     - minor
     - the step is removed, since the ungated branch is now balanced as a subtree; port registers were within
       -51.5 to +38.3 ps of the mean at SS against 58.8 ps in the trial
     - sign-off port-register skew at SS and FF on the third pass
   * - C6
     - the specification said clocks are routed on M5 and above (the platform routes them from M4), and the tree's
       arguments kept an option that this tree builder ignores
     - minor
     - the text says M4 and the option is dropped
     - flow log

Bank address register
---------------------

The change to the bank's address register (it loads in every cycle except a merging write's read cycle, so the enable
of its stage gate is a flip-flop; Barasat-SQ specification, Memories) was reviewed against the requirements, the
plan and the changed specification by reading the RTL of the bank, the dispatcher and the home engine, with one
Yosys run of the bank alone before and after. The rows are its findings and what was done with them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - finding
     - severity
     - action
     - covered by
   * - A1
     - the dispatch pick still reaches the address register, at its D input, and in the fifth pass's ECO that input
       (``u_bank0.address[0]``) stayed at -42.6 ps while the gate enable was repaired; most of the gate's 246 ps
       early clock is skew between the dispatcher's and bank 0's branches of the tree, which the D input shares
     - serious
     - judged on a trial from synthesis to global route with the change (runs/bank_address_trial.rst): setup at SS
       -10.3 ps after the tree against -51.1 ps without it, and -40.0 ps after global-route repair against
       -102.7 ps. The skew between the branches is still open (README, Status)
     - setup at SS at the tree and at global route; sign-off slack on the next routed pass
   * - A2
     - no case found in which a macro sees a changed address while its ``ce_in`` is set; the change relies on no
       issue arriving in a merging write's read cycle, which the home engine's booking gives
     - note
     - an induction proof of the bank against its frozen version (``make bank-equiv``), which assumes that no issue
       arrives in that cycle
     - ``make bank-equiv`` and its bad input in CI; the bank's assertion of one access source per cycle in every
       bench run
   * - A3
     - the specification gated every register group by its own stage valid, which this register no longer is
     - moderate
     - the specification states the exception (Clocks, gating and resets; Memories)
     - this document
   * - A4
     - the address register and its gate now run in almost every cycle of an open bank, and the macros' address
       pins toggle between accesses; at idle the bank root gates are closed, so idle power is unchanged. The
       quarter-load ratio was estimated to rise by about 0.65 points, and the fifth pass's final database, without
       the change, already gives 39.28% with the macros' Liberty power and 38.80% with the stated figures against
       40%
     - serious
     - measured at the clock tree on both passes with placement parasitics (runs/bank_address_trial.rst, Power at
       the clock tree): quarter load 39.56% with the change against 39.58% without it (Liberty macros), 39.11%
       against 39.13% (stated figures), idle 5.41% against 5.99%. The routed figure is still to be measured before
       the change is taken to sign-off
     - ``make power`` on the next routed pass
   * - A5
     - a fault that loads the address during a merging write's read cycle must be caught by the bench
     - moderate
     - the fault is kept as a patch, and sign-off's fault check runs the bench on it
     - [[fault]] ``tests/cases/bank_address_in_merge.patch`` (5 of 16 bench items failed on it when run here)
   * - A6
     - the address pins of the macros now change after every access, so hold at ``addr_in`` holds on every edge
     - note
     - none beyond the routed hold check
     - sign-off hold at FF on the next routed pass
