Eighth pass
===========

Run ``eighth_pass``: the RTL with two more repairs made after sign-off (RTL 1492e15), and the clock tree stage's
useful-skew move (89e5433), from synthesis in the build folder of the seventh pass. ``make final NUM_CORES=8`` at
1492e15 took 2 h 33 min from synthesis to GDS, with detailed routing at 12 threads in 68 min (peak 43.9 GB) ending with
no violation (38,315, 5,373, and so on down to 54, 18, 9 and 0 by pass). The routed ECO's first round then repaired
the final database, and was stopped at the start of its route so that the work could be handed over between runs.
Sign-off has not run on this pass.

Repairs
-------

================================================= ====================== ===================================================
defect                                            RTL                    bench before the repair
================================================= ====================== ===================================================
a woken request for a partial slot sent back to   e23fee8                ``test=contention`` at 8520e79: grant for record
waiting on every pass while full lines stream                            2329 not given within 106 cycles of record 2451
at the rated rate
quarter-load power over its limit (40.61%)        05b941f                none; no function changes
================================================= ====================== ===================================================

The new contention case releases a waiter for a partial slot in four rounds while 252 full lines are written into
the other 63 queues at one per cycle, with the waiter's tracker entry one index further in each round, so that its
wake meets each phase of the four-cycle bank bookings. It must be granted within ``2 * TRACKER_ENTRIES + 10`` cycles
of the MemWr that freed the slot. On the RTL before the repair the rounds with the waiter in entries 1 and 3 fail.
The bench builds ``TRACKER_ENTRIES`` at 48 only. A copy of the RTL and of the case built for 96 (378 lines a round,
202 cycles) failed in the same two rounds before the repair and passed after it, outside the repository's checks.

The quarter-load power was split by clock gate at RTL and on the seventh pass's netlists. Every root gate was open for
exactly as many cycles at ab5f944 as at 67b5246, in both the quarter and the full-load runs, and every term of the
root enables counted the same. The difference was 407 flip-flops of the tracker's line order and request stage on the
home root with no stage gate of their own (each entry's fields had an enable of 1 to 6 bits, under synthesis's minimum
of 8 for a stage gate, and 21 bits had no enable at all). Flop clock edges per cycle behind the home root were:

============================ ========== ========== ===========
run                          ab5f944    67b5246    05b941f
============================ ========== ========== ===========
quarter                      2061.9     2468.9     about 2069
full load (workload)         3099.0     3506.0     about 3122
============================ ========== ========== ===========

The first two columns come from gate-level activity of each RTL's synthesized netlist, the third from an RTL count of
the 407 registers' loads applied to the second. On the seventh pass's database these registers took about 1.0 mW
with their share of the home tree at either load, which puts the ratio at about 39.9% once they are gated. That
estimate is thin, and ``make power`` on this pass's database decides it.

Checks at 1492e15
-----------------

A clean-clone CI run (``.ci/run`` with an empty HOME) passed 16 checks with 0 failed in 21 minutes: bench 16 of 16,
coverage, and mutants with 29 of 30 and 20 of 20 in control logic (the bridge's busy flag survives, as before).
``make model THREADS=1`` found no error in either model (21,766,352 and 6,068,680 states, 742 s and 579 s).

Clock tree stage
----------------

The registers that launch the worst paths sit behind root gates and see their clock up to 150 ps after the ungated
registers that capture them. The clock tree stage now moves them one level up the tree before its setup repair, with
the routed ECO's procedure and a 100 ps margin. A trial on the seventh pass's tree database, with the stage's remaining
steps and then the global-route stage unchanged, gave:

======================================= ==================== ====================
figure                                  seventh pass         trial
======================================= ==================== ====================
clock pins moved                        none                 4 of 10 candidates
setup at the tree before repair, SS     -295.1 ps            -267.9 ps
setup at global route before repair     -224.8 ps            -163.9 ps
setup after the global-route repair     -134.4 ps, -6.90 ns  -88.2 ps, -4.44 ns
hold after the global-route repair, FF  -8.3 ps              -11.8 ps
======================================= ==================== ====================

Layout
------

=================================== ============================== ==============================
figure                              seventh pass (RTL 67b5246)     eighth pass (RTL 1492e15)
=================================== ============================== ==============================
cells after synthesis               89,976                         89,482
clock pins moved at the tree                                       4 of 8 candidates
setup after the tree's repair, SS   -35.9 ps                       -24.4 ps
hold after the tree's repair, FF    -26.0 ps                       -57.8 ps
setup after the global-route        -134.4 ps, -6.90 ns            -77.8 ps, -3.42 ns
repair, SS
hold after the global-route         -8.3 ps                        -48.6 ps
repair, FF
register mean at global route, SS   622.9 ps (537.8 to 709.4 ps)   612.7 ps (521.4 to 696.5 ps)
port registers off the mean at      86.5 ps                        86.7 ps
global route, SS
router violations                   0                              0
setup, final database, SS           -182.4 ps, 1,168 ep, -43.98 ns -82.5 ps, 184 ep, -5.64 ns
hold, final database, SS / FF       -26.0 / -21.4 ps               -37.4 / -56.2 ps (592 ep)
shift hold, final database, SS / FF -3.3 / -9.5 ps                 -5.0 / -9.9 ps
=================================== ============================== ==============================

The final database's figures are the routed ECO's "before" figures (extracted parasitics, both modes' constraints,
5% derates). Setup at SS is 100 ps better than in the seventh pass, with a sixth of the failing endpoints. Hold is
worse, and more of it is left to the ECO's hold repair. At global route the worst hold endpoints were the tracker's
line-order registers (``u_tracker.entry_follower``), which now sit behind a stage gate of their own. The worst setup
paths of the final database were not read at this pass.

Routed ECO, first round
-----------------------

``make eco`` (``flow/tcl/eco.tcl`` unchanged) repaired the final database on its estimates in 36 min, against 8 min in
the seventh pass, most of it in the setup repair of the 184 endpoints and the hold repair of 592::

    FIGURE eco clock_pins_over_bound 34 drivers 5 resized 5
    FIGURE eco port_skew buffers 24
    FIGURE eco midway func slow setup wns_ps 0.1 tns_ps 0.0
    FIGURE eco midway func slow hold wns_ps 10.6 tns_ps 0.0
    FIGURE eco midway func fast hold wns_ps 10.0 tns_ps 0.0
    FIGURE eco cells buffers_added 1343 resized 218 hold_mended 0 nets_rerouted 3345

The make run was stopped at the start of the route, after the repair's database and stamp were written, so ``make
eco`` goes on from the route. The seventh pass's routes lost 57 to 61 ps against such estimates, so this round's
route is expected to leave setup misses for the second round.

Not run at this pass: the first round's route and the second round, sign-off, the power and other project checks, and the
hand-off views. The committed views and the README's layout figures are still those of run ``eco2_seventh_pass``.
