Routed ECO on the sixth pass
============================

The sixth pass was rebuilt from a clean build folder (``make final NUM_CORES=8``, 1 h 51 min with the
clean-clone CI beside it); the ECO's first extraction read exactly the figures of
run ``sixth_pass`` (setup -71.6 ps over 148 endpoints, hold -30.4 ps at SS and -19.6 ps at FF). ``make eco`` then ran
its three stages at 12 threads, and ``make signoff FINAL_VARIANT=eco SIGNOFF_FLAGS=--record`` measured its database.
Run ``eco_sixth_pass``: repair and route at 72b7f6c, the figures after routing and sign-off at 9fc475c.

Repair
------

The repair session took 24 min. It resized the drivers of 66 clock pins over 72 ps at SS (13 drivers), buffered the
early port registers, repaired shift hold, then functional slew, setup (300 iterations) and hold, all on the
extracted parasitics::

    FIGURE eco before func slow setup wns_ps -71.6 tns_ps -4179.1
    FIGURE eco before func slow hold wns_ps -30.4 tns_ps -291.4
    FIGURE eco before func fast hold wns_ps -19.6 tns_ps -701.7
    FIGURE eco clock_pins_over_bound 66 drivers 13 resized 13
    FIGURE eco port_skew round 1 mean_ps 560.4 worst_off_ps -75.3 early 187 late 163
    FIGURE eco port_skew round 2 mean_ps 560.7 worst_off_ps 74.0 early 0 late 163
    FIGURE eco port_skew buffers 24
    FIGURE eco midway func slow setup wns_ps 0.1 tns_ps 0.0
    FIGURE eco midway func slow hold wns_ps 11.9 tns_ps 0.0
    FIGURE eco midway func fast hold wns_ps 10.0 tns_ps 0.0
    FIGURE eco cells buffers_added 1131 resized 253 hold_mended 0 nets_rerouted 2943

The port-register step first ran in shift mode, where the timer gives a core_clk arrival at only 9 of the 1,864 port
registers, and found none early; it was stopped and now runs in the functional mode (72b7f6c). One buffer ahead of
each leaf net's early port registers brought all 187 within 52 ps. The 163 late port registers (up to 74.0 ps after
the mean) are only reported, since a buffer cannot make a clock earlier. Detailed placement moved no new or changed
cell more than 9.9 um.

Detailed route
--------------

The route stage removed the wires of all 96,451 signal nets and routed the repaired design on the repair's global
routes. Pin access took 3 min 33 s and the router 51 min 23 s (peak 40.8 GB), ending with no violation:

=========================== ================================ ================================
pass                        sixth pass, flow's route          ECO route
=========================== ================================ ================================
0 to 7, violations          35,256 4,646 3,013 69 12 8 8 0    35,597 4,446 3,006 54 6 6 0
=========================== ================================ ================================

After routing, the ECO's own extraction read setup -35.4 ps over 59 endpoints (TNS -0.92 ns) and hold -1.6 ps at SS
and 0.0 ps at FF, and no clock pin over 72 ps at SS. Its first reading of the routed database (-384.6 ps setup,
-503.0 ps hold, all at ports) came from the constraints read without ``::clock_tree_built``, so that the port budgets
took no clock latency; 9fc475c sets it, and the figures above are from that run.

Sign-off
--------

``make signoff FINAL_VARIANT=eco SIGNOFF_FLAGS=--record`` at 9fc475c reran the last ECO stage for its figures
(the stage's script had changed) and then took 41 min::

    SIGNOFF FAIL barasat_sq (not signed off): 26 passed; failed: electrical, rebuilt; open: slack, clocks;
    not applicable: frozen, antenna, levels, record

electrical failed only on its pending row ("nothing fails under the pending row barasat_sq:electrical: remove the
row"): no pin is over a limit at any corner, and the row is removed. rebuilt failed because the committed Liberty
views were the sixth pass's; the ECO's are committed (the LEF is unchanged). All project checks passed, each with its
bad input: scan shift, four-state, activity, SLVT share, utilization, power, clock report and view check (worst
setup difference 1.23 ps at SS, 0.92 ps at FF).

With the row removed and the ECO's views committed, ``signoff run signoff/barasat_sq.toml -j 8 --only
lock,rebuilt,electrical,slack`` gave lock, rebuilt (3 of 3) and electrical (13 of 13) PASS and slack OPEN (31 of 36)
with the same five misses. The clocks check was not run again.

=================================== ============================== ==============================
figure                              sixth pass                     ECO on the sixth pass
=================================== ============================== ==============================
setup, func, SS                     -71.6 ps, 148 ep, -4.18 ns     -35.4 ps, 59 ep, -0.92 ns
setup, func, TT / FF                +184.5 / +259.4 ps             +187.8 / +261.2 ps
hold func, SS / TT / FF             -30.4 / -21.7 / -19.6 ps       -1.6 / +8.2 / -0.2 ps
hold shift, SS / TT / FF            -30.4 / -21.7 / -19.6 ps       -1.6 / +0.7 / -2.5 ps
slew over 320 ps, SS / FF           43 / 7 pins                    none
clock-pin slew at TT                81.8 ps, 8 pins over 60 ps     47.5 ps, none over
port registers off mean, SS         75.4 ps, 235 over 58.8 ps      72.3 ps late, 60.2 early, 153 over
register mean and spread, SS        560.5 ps, 468.3 to 636.8 ps    557.7 ps, 460.9 to 634.7 ps
register mean and spread, FF        340.6 ps, 282.1 to 398.2 ps    338.6 ps, 282.5 to 397.0 ps
IR drop VSS / VDD                   1.95% / 1.76%                  1.89% / 1.76%
power, full load (sign-off)         99.56 mW                       99.75 mW
full load, make power (Liberty)     78.60 mW                       78.79 mW
quarter load, Liberty / stated      39.58% / 39.13%                39.57% / 39.13%
idle standard-cell power            5.34%                          5.35%
cells, SLVT share                   97,863, 5.27%                  98,986, 5.37%
hold buffers (HB cells)             3,588                          4,563
wire length, router violations      1,074,410 um, 0                1,075,160 um, 0
=================================== ============================== ==============================

Setup now misses on the same paths as before the ECO, from ``reentry_valid`` into the link's write select; it was
met before routing (+0.1 ps) and lost 35 ps when the whole design was routed again. Hold misses by under 3 ps at four
endpoints: two scan links from the link's write buffer into tracker and bank registers at SS, and at FF the input
port register of ``m2s_rwd_data[395]``, whose clock comes through an early-port buffer, and a scan input into a port
register.

The port registers' arrivals moved by up to 8 ps in the reroute, so that one at least is early again by 60.2 ps,
and the late ones, up to 72.3 ps, are the outbound pipes' (``s2m_drs_data``); the clock tree itself would have to
give them an earlier branch.

Not run: a second ECO round on this database, and any change to the tree for the late port registers.
