Tenth pass
==========

Run ``tenth_pass``: the RTL with the woken request's repair (RTL 0b66490), from synthesis in a new, empty build folder
on a new machine, with the flow unchanged since the ninth pass. ``make final NUM_CORES=8`` took 2 h 24 min from synthesis
to GDS, with detailed routing at 12 threads in 64 min (peak 45.4 GB) ending with no violation. The routed ECO then ran once
on the final database (``make eco2``, run ``eco2_tenth_pass``), and sign-off once on its result.

Repair
------

================================================ ======== ======================================================
defect                                           RTL      bench before the repair (9391663)
================================================ ======== ======================================================
a woken request without a data response place    0b66490  ``test=contention``: grant for record 6351 not given
lets a write to its slot go ahead, goes back to           within 130 cycles of record 6635
waiting, and data credits in step with the
waiting check repeat this at every wake
================================================ ======== ======================================================

``reentry_held`` now follows ``request_hit`` alone, so a woken request keeps the re-entry register while a write or
dispatch read of its slot is in flight, and goes back to waiting only when its slot is picked for dispatch. The
contention run has a new case (93e63a0, merged at d16f702). Requester 0x31 holds the partial slot 323 and 0x32 waits
for it, 0x3A merges bytes 0 to 7 into it every 8 cycles, and 0x40 to 0x47 take and end grants of their own free
slots 16 times each. The link layer keeps fewer than two data response credits unused at the block and gives none in
the first 24 cycles of every credit period (credit mode 3 of the testbench). 0x31 ends its grant about 100 cycles in.
Credit periods of 48 to 54 cycles each start at three offsets against the release, 21 rounds, and the waiter must be
granted within ``2 * TRACKER_ENTRIES + 10 + 24`` cycles (130), the waiting bound plus the credit gap. On 9391663
the bench failed 15 of 16, and with the deadlines widened 8 of the 21 rounds waited 173 to 208 cycles. At 0b66490
the waiter was granted 26 to 70 cycles after the release and the bench passed 16 of 16. Outside the repository, the
case's rounds alone at ``TRACKER_ENTRIES`` 96 (periods 96 to 102, bound 226) passed on 0b66490 (24 to 124 cycles) and
failed on 9391663 at the seventh round. The case uses one cycle from a credit pulse to the link layer's send, not the
four cycles of the defect's report.

The reference model's reduction counted every request still to come against the tracker's size, which the case's
looping requesters took past the model's limit of 400,000 states. A request sent after the Cmp of the write that ended
the same requester's earlier grant of the slot now counts with that grant, with a directed test that fails on three
wrong versions of the rule. Every other run's script and expectations regenerate byte for byte, the workload,
quarter and idle runs among them.

The pipeline model follows the repair (9fd3ad3) with no change to its reachable states, since it has no data credits
(Barasat-SQ protocol models).

Layout
------

The flow's inputs are those of the ninth pass. The RTL change removes ``request_busy`` from ``reentry_held``.

=================================== ============================== ==============================
figure                              ninth pass (RTL 81166a1)       tenth pass (RTL 0b66490)
=================================== ============================== ==============================
cells after synthesis               89,737                         89,708
setup at placement, SS              -93.4 ps, -4.33 ns             -109.1 ps, -8.17 ns
clock pins moved at the tree        9 of 15 candidates             7 of 13 candidates
setup after the tree's repair, SS   -31.2 ps, -0.22 ns             -60.9 ps, -0.93 ns
hold after the tree's repair, FF    -67.6 ps, -0.78 ns             -32.0 ps, -0.26 ns
setup after the global-route        -103.5 ps, -5.63 ns            -63.5 ps, -1.35 ns
repair, SS
hold after the global-route         -45.1 ps, -46.70 ns            +0.4 ps
repair, FF
register mean at global route, SS   620.5 ps (481.0 to 763.4 ps)   612.2 ps (524.0 to 701.7 ps)
port registers off the mean at      142.8 ps                       72.9 ps
global route, SS
detailed route                      59 min, 43.9 GB, 0 violations  64 min, 45.4 GB, 0 violations
setup, final database, SS           -150.1 ps, 148 ep, -9.41 ns    -89.1 ps, 245 ep, -6.52 ns
hold, final database, SS / FF       -52.4 / -44.6 ps               -8.0 / -9.2 ps
=================================== ============================== ==============================

``make final NUM_CORES=8`` took 2 h 24 min (the tree stage 23 min, global route 33 min, detailed route 64 min at 12
threads). The router's violations by pass were 40,225, 5,740, 3,949, 87, 9, 9, then 1 for seven passes, and 0. The
final database's figures are the routed ECO's "before" figures (extracted parasitics, both modes' constraints, 5%
derates). The tree came out narrower than the ninth pass's, and the global-route stage's hold repair closed where the
ninth pass's had left -46.70 ns at FF.

Routed ECO
----------

The ECO ran once, as ``make eco2`` on the final database (f2511e2). ``flow/tcl/eco2.tcl`` holds every step of the
first round of earlier passes (``flow/tcl/eco.tcl``) and adds the slew buffers, the late port registers' moves and
useful skew, so one round and one route replace the two rounds and two routes of earlier passes. The repair took
39 min on its estimates::

    FIGURE eco clock_pins_over_bound 40 drivers 6 resized 6
    FIGURE eco slew nets 30 buffers 30
    FIGURE eco port_skew round 1 mean_ps 575.7 worst_off_ps 71.0 early 115 late 13
    FIGURE eco late_ports moved 11 kept 2
    FIGURE eco useful_skew candidates 13 moved 4
    FIGURE eco moved func slow setup wns_ps -95.5 tns_ps -6204.5
    FIGURE eco midway func slow setup wns_ps -16.2 tns_ps -37.7
    FIGURE eco midway func slow hold wns_ps 16.2 tns_ps 0.0
    FIGURE eco midway func fast hold wns_ps 15.0 tns_ps 0.0
    FIGURE eco cells buffers_added 2307 resized 675 hold_mended 0 nets_rerouted 6477

The setup repair held at -47.6 ps on the enable of the stage gate ``_150512_`` for about 130 iterations before it
moved again.

The route of the whole design took 68 min at 12 threads (peak 43.1 GB) and ended with no violation. The stage's own
extraction after it read::

    FIGURE eco after func slow setup wns_ps -67.2 tns_ps -1501.2
    FIGURE eco after func slow hold wns_ps 4.8 tns_ps 0.0
    FIGURE eco after func fast hold wns_ps -7.9 tns_ps -11.4
    FIGURE eco after func endpoints setup 66 hold 2
    FIGURE eco after clock_pins_over_bound 0

The route lost 51 ps of setup against the repair's estimate, against 26 ps in the ninth pass's first round and 57 ps
in the eighth pass's second. ``make eco2`` took 2 h 00 min in all.

Sign-off
--------

``make signoff FINAL_VARIANT=eco2 SIGNOFF_FLAGS=--record NUM_CORES=8`` at fd149c6 ran the hand-off, the sign-off run
and the project checks on the ECO's database in 1 h 01 min::

    SIGNOFF FAIL barasat_sq (not signed off): 25 passed; failed: electrical, faults; open: slack, clocks, rebuilt;
    not applicable: frozen, antenna, levels, record

    fail setup/func/SS: -0.067152 ns (at least 0), u_link_in.request_empty$_SDFF_PP1_/QN to u_bank1.address[1]$_DFF_P_/D;
      66 of 45131 endpoints miss, by 1.501 ns in all
    fail hold/func/FF: -0.007947 ns (at least 0), capture1[388]$_DFF_P_/QN to s2m_drs_data[292]$_DFF_P_/SI;
      2 of 45079 endpoints miss
    fail slew/func/SS: 16 pins over; worst u_tracker.entry_state[47][1]$_SDFFCE_PP1P_/SI 0.3456 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.078606 ns (at most 0.0588), s2m_drs_data[32]$_DFF_P_/CLK at 0.6381,
      mean 0.5594; 13 of 1868 port registers over
    error waiting_poll_owner: patch exited with 1: 1 out of 2 hunks FAILED

Sign-off's setup figure equals the ECO's own extraction after the route (-67.2 ps, 66 endpoints, -1.50 ns). The
planted fault ``waiting_poll_owner`` puts back the poll rule from before 2d0698a, and its patch no longer fits
``sq_tracker`` since the waiting check's claim (1d27e0b). It was written again for the present tracker, with the
same fault (any ``owned`` entry of the slot keeps a waiting entry waiting), and ``signoff run --only lock,faults``
then caught all three planted faults in the bench. The rebuilt check ran
against the eighth pass's views; with this database's views copied to ``views/``, ``signoff run --only
lock,rebuilt`` passed 3 of 3. IR drop, power, DRC, LVS, equivalence, gate-level simulation, crossings and routing
passed.

The project checks all passed and each failed on its bad input:

======================================= ==================================================
check                                   result
======================================= ==================================================
power (three workloads)                 idle 6.20%, quarter load 39.93% with Liberty macros and 39.53% with the
                                        stated figures (limits 12% and 40%); full load 81.51 mW with Liberty macros
SLVT share                              6.41% of 108,932 cells
utilization                             54.27% at the floorplan
scan shift                              21,066 flip-flops on 16 chains
clock report                            register mean 559.4 ps at SS (459.8 to 655.1 ps), port registers up to
                                        78.6 ps from it; 346.1 ps at FF
view check                              1,949 ports agree at SS and FF (worst setup 0.75 and 0.74 ps)
IR maps                                 VDD 12.88 mV, VSS 11.65 mV at worst
======================================= ==================================================

Not done at this pass
---------------------

The misses above were not repaired: there was no second ECO round. The paths and clock
arrivals behind them were not read beyond sign-off's lines. The slew round (``flow/tcl/eco3.tcl``) was not run.
