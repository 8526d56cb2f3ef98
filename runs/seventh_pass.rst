Seventh pass
============

Run ``seventh_pass``: the RTL with four repairs made after sign-off (RTL 67b5246, testbench cases 2a5e75b), the
flow unchanged since the sixth pass, from an empty build folder on a new machine. ``make final NUM_CORES=8`` took
2 h 24 min from synthesis to GDS, with detailed routing at 12 threads in 57 min (peak 44.9 GB) ending with no
violation. The routed ECO's first round was started on the final database. The block is not signed off at this
pass.

Repairs
-------

Each defect was found with input that keeps every host and link rule. Each repair has a bench case that fails on
the signed-off RTL (ab5f944) and passes on the repaired RTL, both with the testbench cases at 2a5e75b
(``signoff run signoff/barasat_sq.toml --only design,bench``):

================================================= ====================== ===================================================
defect                                            RTL                    bench on the signed-off RTL
================================================= ====================== ===================================================
round robin broken while the descriptor port      6c372d7                ``test=ready``: queue 40 served after queue 22, where
opens one cycle at a time, and dispatch idle                             queue 35 had its turn
after a port stall
dispatch of a bank stopped by grant reads of      6c372d7                ``test=partial``: line of record 6673 (slot 241)
partial lines and merging writes                                         not dispatched within 64 cycles of its write
a waiting request passed over by a requester      3e155dd, 67b5246       ``test=contention``: grant for record 1329 not
that keeps taking its slot                                               given within 106 cycles of record 1333
a register access issued again after a core       2db0f56                ``test=core_reset``: register 10 mismatch (record
reset, with its held data changing while sampled                         629), 0xFFFFFFFF for 0
================================================= ====================== ===================================================

The ``ready`` run stops at its first miss, the round-robin one. Its back-to-back rounds after a port stall were seen
to fail alone on the signed-off RTL with a copy of the generator that leaves out the round-robin rounds ("port idle
with dispatch_ready at 1 while 2 marked descriptors are still to come").

Two timed sections of the earlier runs follow the new timing. In the ``contention`` run a write timed into the
dispatch of a head's successor loses one filler write, because that line is now picked in the cycle after the head.
In the ``ready`` run the last round of the writes decoded in the cycle of their slot's pick gains two zero-byte
writes, which move the bank cycle count so that the pick still meets a grant read.

The mutants check at 2a5e75b first left two new survivors, a queue's next-slot readiness stuck
(``sq_complete``) and a stale line link ahead of an entry that leaves its line from the middle (``sq_tracker``). The
``ready`` run now stalls the port for every queue on its own, and the ``contention`` run makes that leave with the
entry ahead at every tracker index. Copies of the RTL with each fault at single queues and entries fail those runs.

CI function set at 2a5e75b
--------------------------

``make ci-function`` in the checkout: bench 16 of 16, coverage 99.77% of lines and 99.07% of branches (the tracker's
return of a woken request to waiting at the request stage is not reached, since only a line's first entry or the
owner's own request is woken), mutants 29 of 30 and 20 of 20 in control (the one survivor is the bridge's busy flag, as before), the model's tests, the four-state run, the ``counters`` run, both
proofs and every bad input as they must. The CI layout set (``make ci-layout`` on this pass's placed database)
passed as well.

Layout
------

=================================== ============================== ==============================
figure                              sixth pass (RTL f5c921d)       seventh pass
=================================== ============================== ==============================
cells after synthesis               84,197                         89,976
setup at the tree (placement        -10.3 ps (bank address trial)  -35.9 ps
parasitics, SS)
hold at the tree, FF                                               -26.0 ps
setup after the global-route        -40.0 ps (bank address trial)  -134.4 ps, -6.90 ns
repair, SS
register mean at global route, SS                                  622.9 ps (537.8 to 709.4 ps)
port registers off the mean at                                     86.5 ps
global route, SS
router violations                   0                              0
setup, final database, SS           -71.6 ps, 148 ep, -4.18 ns     -182.4 ps, 1,168 ep, -43.98 ns
hold, final database, SS / FF       -30.4 / -19.6 ps               -26.0 / -21.4 ps
shift hold, final database, SS / FF                                -3.3 / -9.5 ps
=================================== ============================== ==============================

The final database's figures are the routed ECO's "before" figures (extracted parasitics, both modes' constraints,
5% derates). The synthesis grew by 5,779 cells, most of them the tracker's lines. The worst paths run from the queue
head pointers of the dispatcher (``head[79]``) through the ready flags, the round-robin pick and the pick's match
with the write at decode into the write decode's outcome (``u_link_in.write_owed``, ``write_select``, the event
counters' inputs and ``m2s_rwd_credit``)::

    head[79]$_SDFFE_PP0P_/CLK        clock network delay 680.0 ps
    u_link_in.write_owed[1]/CLK      clock network delay 531.9 ps
    data arrival 1849.8 ps, required 1667.4 ps, slack -182.4 ps

The launching register sits behind the dispatcher's root gate and sees its clock 148 ps after the capturing one,
which is at the link's ungated subtree. This is the path family that the second ECO round met in the sixth pass by
moving the launching registers one level up the tree. The pick's match with the write now also passes the gate of
the chosen head's bank (Completion tracker and dispatcher, in the specification), one more mux on that path.

The routed ECO's first round (``make eco``, ``flow/tcl/eco.tcl`` unchanged) repaired the final database on its
estimates to setup -17.8 ps at SS on 17 endpoints and hold +10.7 ps at SS and +10.0 ps at FF, with 714 buffers added
and 558 cells resized::

    FIGURE eco midway func slow setup wns_ps -17.8 tns_ps -122.1
    FIGURE eco midway func slow hold wns_ps 10.7 tns_ps 0.0
    FIGURE eco midway func fast hold wns_ps 10.0 tns_ps 0.0
    FIGURE eco cells buffers_added 714 resized 558 hold_mended 0 nets_rerouted 3023

Its route of the whole design was stopped at its start, because the clean-clone CI run beside it needed the memory
that the router takes, so the round has no routed result.

Not run at this pass: the routed ECO's second and third rounds, the hand-off views, the sign-off run, the power,
IR-drop and project checks on a routed database.
