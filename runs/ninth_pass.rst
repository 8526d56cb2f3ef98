Ninth pass
==========

Run ``ninth_pass``: the RTL with two more repairs of the waiting requests and grant reads (RTL 81166a1), from
synthesis in a new, empty build folder, with the flow and its scripts unchanged since the eighth pass. ``make final
NUM_CORES=8`` at 81166a1 took 2 h 03 min from synthesis to GDS, with detailed routing at 12 threads in 59 min (peak
43.9 GB) ending with no violation (38,367, 5,271, 3,771, 84, 8, 8 and 0 by pass). The final database misses setup by
150.1 ps at SS, against 82.5 ps in the eighth pass. The routed ECO's first round was started on it (below). Sign-off
has not been run on this RTL.

Repairs
-------

========================================================= ================= ============================================
defect                                                    RTL               bench before the repair (b106f2c)
========================================================= ================= ============================================
merging writes, full lines and dispatch take every cycle  1d27e0b           ``test=contention``: grant for record 3581
of a bank, and a grant read of that bank waits, with                        not given within 106 cycles of record 3632
every request and wake behind it, for the whole stream
a waiting request passed over while another requester     1d27e0b, 81166a1  ``test=contention``, run with only this
merges into its slot at a period that divides the                           case's deadlines: grant for record 5240 not
waiting check's pass                                                        given within 106 cycles of record 5259
========================================================= ================= ============================================

The contention run has three new cases (f7b4e4e, merged at cba23a8). In the first, 0x3A merges into eight partial
slots of bank 1 while 0x3C writes full lines to both banks, so that merges, full lines and dispatch take all four
cycles of bank 1, and waiters for a partial slot of bank 1 and a free slot of bank 0 are released during the stream.
Each must be granted within ``2 * TRACKER_ENTRIES + 10`` cycles of its release, and two requests for free slots of
bank 0 sent after the releases within 19 cycles of their own send. Eight rounds start the stream one cycle apart. The
second sends, during the same stream and with no waiter, a request for a partial slot of bank 1 and one right behind
it for a free slot of bank 0, which must be granted within 12 and 19 cycles (7 cycles and the bank wait of at most
five, then 7 more for the request behind). The third merges into a partial slot at a period of 6, 8, 12 and 16 cycles,
each at four start offsets, while a waiter is released by its owner's MemWr in the place of one merge. On b106f2c the
first case stopped the run; run with only their own deadlines, the second missed in 12 of 16 pairs (71 to 126 cycles)
and the third in 13 of 16 rounds (146 to 177 cycles). At cba23a8 the grants took 22 to 68 and 30 to 50 cycles
(waiters of the first case, against 106), 5 to 9 (against 19), 6 to 9 (against 12 and 19) and 13 to 60 cycles
(against 106). The contention run grew from 41,735 to 54,622 cycles.

The contention case of a write timed into the dispatch of a waiter's slot had bound that write to go ahead of the
woken request (``AfterDispatch`` with ``ahead_of_waiters``). A woken request now goes ahead of a write to its slot
that is decoded in the same cycle, which the interface allows (Interface, Where requests meet), so the case's write
has no such bound and the reference model accepts either order. The grant still holds all or none of its bytes.

The first layout of 1d27e0b was stopped after placement, at -107.5 ps and -18.49 ns of setup at SS against -80.3 ps
and -7.06 ns in the eighth pass, with the write decode through ``write_go`` into ``u_link_in.write_owed`` as its worst
path. At 1d27e0b the waiting check's claim reached ``write_go`` from the check's 64-entry match and the 512-way reads of
``complete`` and ``recall``. 81166a1 takes the claim from a register (``poll_claimed``), and the layout was started
again from synthesis.

Checks at 81166a1 and 0457092
-----------------------------

``signoff run --only lock,design,bench,coverage,mutants`` at 81166a1: bench 16 of 16 (accept and dispatch 1000 per
mille, grant latency 6, first grant after idle 6), coverage passes, mutants 29 of 30 and 20 of 20 (the bridge's busy
flag survives, as before; 12 and 13 set aside). A clean-clone CI run at 0457092 (``.ci/run`` with an empty HOME,
beside the ECO's repair) passed 16 checks with 0 failed in 16 min.

``make model`` (four threads) at 94bdd94, with the pipeline model following 81166a1 and cut to run within five
minutes (no writes of the upper half alone), found no error: protocol 21,766,352 states in 191 s, pipeline 7,136,562
states in 138 s. Every counterexample setting still gives its error, and the new setting ``CLAIM_HOLDS_WRITES``, which
leaves a slot's writes unheld by the claim, fails the open-slot progress check in cycle 28 (Barasat-SQ protocol
models).

The new cases were also run at ``TRACKER_ENTRIES`` 96, outside the repository's checks, with a copy of the RTL and of
the reference model set to 96 and the contention run cut to the new cases and their setup (deadlines of 202 cycles).
At 81166a1 each group of deadlines passed when it was checked alone. The run as built failed with "deadline at record
1447 while another is open": the first case opens each deadline at a fixed time after the one before, and the bench
keeps one open at a time, which holds at 48 but not at 96. On b106f2c the second and third cases missed their
bounds at 96, and the waiters of the first case were granted 150 to 170 cycles after their releases, once the stream
ended, within the 202 cycles that apply at 96, so that case detects the fault at 48 only.

Layout
------

=================================== ============================== ==============================
figure                              eighth pass (RTL 1492e15)      ninth pass (RTL 81166a1)
=================================== ============================== ==============================
cells after synthesis               89,482                         89,737
clock pins moved at the tree        4 of 8 candidates              9 of 15 candidates
setup at placement, SS              -80.3 ps, -7.06 ns             -93.4 ps, -4.33 ns
setup after the tree's repair, SS   -24.4 ps                       -31.2 ps, -0.22 ns
hold after the tree's repair, FF    -57.8 ps                       -67.6 ps, -0.78 ns
setup after the global-route        -77.8 ps, -3.42 ns             -103.5 ps, -5.63 ns
repair, SS
hold after the global-route         -48.6 ps, -0.45 ns             -45.1 ps, -46.70 ns
repair, FF
register mean at global route, SS   612.7 ps (521.4 to 696.5 ps)   620.5 ps (481.0 to 763.4 ps)
port registers off the mean at      86.7 ps                        142.8 ps
global route, SS
router violations                   0                              0
setup, final database, SS           -82.5 ps, 184 ep, -5.64 ns     -150.1 ps, 148 ep, -9.41 ns
hold, final database, SS / FF       -37.4 / -56.2 ps (592 ep)      -52.4 / -44.6 ps (2,135 ep), -35.86 ns at FF
shift hold, final database, SS / FF -5.0 / -9.9 ps                 -6.7 / -10.6 ps
=================================== ============================== ==============================

The final database's figures are the routed ECO's "before" figures (extracted parasitics, both modes' constraints,
5% derates). The worst setup path at placement runs from the link's write buffer through the slot compares of the
write holds into ``u_regs.discarded_event``. The clock tree came out with a wider spread than in the eighth pass: at
global route the port registers reach 142.8 ps from the register mean at SS, and the hold repair of that stage left
-46.70 ns at FF. The worst paths of the final database and the registers behind the late port clocks were not read
at this pass.

Routed ECO, first round
-----------------------

``make eco NUM_CORES=8`` (``flow/tcl/eco.tcl`` unchanged, 12 threads) repaired the final database on its estimates in
28 min. The setup repair stopped at its bound of 300 iterations with 78 endpoints left::

    FIGURE eco clock_pins_over_bound 14 drivers 5 resized 5
    FIGURE eco port_skew round 3 mean_ps 582.1 worst_off_ps 150.5 early 0 late 220
    FIGURE eco port_skew buffers 18
    FIGURE eco midway func slow setup wns_ps -76.5 tns_ps -3528.9
    FIGURE eco midway func slow hold wns_ps 10.8 tns_ps 0.0
    FIGURE eco midway func fast hold wns_ps 10.0 tns_ps 0.0
    FIGURE eco cells buffers_added 2110 resized 743 hold_mended 0 nets_rerouted 6338

The route of the whole design took 55 min at 12 threads (peak 42.5 GB, violations by pass 38,672, 5,200, 3,555, 63,
10, 6, 6, 0), and the stage's own extraction after it read::

    FIGURE eco after func slow setup wns_ps -102.8 tns_ps -5474.4
    FIGURE eco after func slow hold wns_ps 4.7 tns_ps 0.0
    FIGURE eco after func fast hold wns_ps -5.4 tns_ps -10.0
    FIGURE eco after func endpoints setup 112 hold 4
    FIGURE eco after clock_pins_over_bound 3
    FIGURE eco after shift fast hold wns_ps 9.7 tns_ps 0.0

The route lost 26 ps against the repair's estimate, against 128 ps in the eighth pass's first round. The whole stage
took 1 h 33 min.

The routed database was timed by hand in OpenSTA (the flow's setup, func constraints, the stage's extraction after
the route, outside the make targets). The worst path::

    u_link_in.request_select[7] (clock 592.4 ps) -> place15634 (BUFx10, 28 loads) -> place15631 (BUFx10, 55 loads)
    -> _083120_ OA211x2 168.2 ps -> ... 20 gates ... -> u_bank0.address[2] (clock 514.1 ps)    slack -102.8 ps

The 40 worst endpoints are bank 0's address register, the link's request pointers, selects and credit counters,
``m2s_req_credit``, ``m2s_rwd_credit`` and the event registers. The 41 port registers latest against the register mean
(582.2 ps at SS) are all ``s2m_drs_data`` registers, 94.6 to 122.8 ps after it. The clock of ``s2m_drs_data[59]``
arrives at 662 ps: the link-out root gate at 316 ps, then five buffers of its tree (400 ps), then a stage gate
(``ICGx2``, 614 ps) and two more buffers behind it (662 ps). The tree builder balanced the stage gate's clock pin with
the other sinks of the link-out tree, and the gate and its own two-level tree come on top of that.

Not run at this pass
--------------------

The routed ECO's second round, sign-off, the hand-off views, the project checks (power, SLVT share, scan shift,
clock report, IR maps, view check), the pictures and the third round. The committed views, runs/signoff.csv,
runs/routed.png and the IR maps are still the eighth pass's. runs/units.png is ``make picture-units FINAL_VARIANT=eco``
on this round's database. Why the tree builder put those stage gates at the depth of the registers was not read further.
