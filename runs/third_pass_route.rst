Third pass: detailed route and final
====================================

The third pass's global-route database (runs/third_pass_clock_tree.rst) was routed in detail and finished with the
flow at 787a6fe, whose route and finishing inputs are those of 40f2244, at 12 threads (``make route``, then
``make final``). The ECO stage and the hand-off views were not run on it.

Detailed route
--------------

The router needed eight passes and ended clean. Its first four passes each took one and a half to two times as long
as on the second pass, and it began from more violations, on fewer instances (106,599 against 110,857 at global
route). Where the extra violations lie was not analysed.

====== ================= ============== ================== ==============
pass   third pass,       elapsed        second pass,       elapsed
       violations after                 violations after
====== ================= ============== ================== ==============
0      43,470            54 min 20 s    37,570             29 min 27 s
1      6,867             1 h 30 min     5,251              41 min 28 s
2      4,507             1 h 2 min      3,386              29 min 25 s
3      255               34 min 30 s    97                 16 min 32 s
4      21                8 min 7 s      17                 12 min 37 s
5      2                 9 min 9 s      17                 3 min 50 s
6      2                 1 min 47 s     0                  10 min 52 s
7      0                 10 min 50 s
====== ================= ============== ================== ==============

From the route log::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 49:49:34, elapsed time = 04:31:06, memory = 37617.61 (MB), peak = 42451.16 (MB)
    Total wire length = 1094095 um.
    Total number of vias = 1192878.

The whole route took 4 h 31 min against 2 h 24 min, with a peak of 42.5 GB (44.4 GB on the second pass).

Final database
--------------

``make final`` took four minutes, with the final report (3 min 18 s, 3.5 GB) and the GDS. The final report counts
by cell type::

      Clock buffer                           4911    1145.58
      Timing Repair Buffer                  16652    1643.25
      Inverter                              11500     507.12
      Clock inverter                         1556     107.83
      Clock gate cell                        1366     379.15
      Sequential cell                       20654    7528.38
      Multi-Input combinational cell        44097    4652.04
      Total                                256524   48873.45

The total counts filler, tap and tie cells as well.

Timing on the final database
----------------------------

``signoff run signoff/barasat_sq.toml --only slack,clocks,electrical -D variant=base`` at 787a6fe read the flow's
final database (the ECO stage not run), extracted it and timed both modes at SS, TT and FF (slack 255 s, clocks
1,274 s, electrical 254 s, at -j 6).

============================ ============================= =============================
figure                       second pass (whole run,       third pass (--only run,
                             e7b1229)                      787a6fe)
============================ ============================= =============================
setup, func, SS              -269.6 ps, 1,365 endpoints,   -122.3 ps, 714 endpoints,
                             TNS -82.0 ns                  TNS -9.92 ns
hold, func, SS               -8.1 ps (1 endpoint)          -3.9 ps (1 endpoint)
hold, func, TT               -28.1 ps                      no miss
hold, func, FF               -40.8 ps, 513 endpoints       -5.6 ps, 4 endpoints, TNS -11.2 ps
hold, shift, SS              -41.0 ps (``core_rst_n``)     -3.9 ps (1 endpoint)
hold, shift, FF                                            -5.6 ps, 5 endpoints
slew over 320 ps, SS         4 pins, worst 346.7 ps        51 pins, worst 375.3 ps
slew over 320 ps, TT and FF  none                          33 pins, worst 350.7 ps (TT)
============================ ============================= =============================

The worst setup path runs from ``bank_booked[0]``, clocked behind the home root gate, through 22 cells of the request
selection into ``u_link_in.request_select[6]`` on the ungated branch::

    0.5671 ^ bank_booked[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    1.7560 ^ u_link_in.request_select[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    fail setup/func/SS: -0.12231 ns (at least 0), bank_booked[0]$_SDFF_PP0_/QN to u_link_in.request_select[6]$_SDFF_PP0_/D; 714 of 43974 endpoints miss, by 9.917 ns in all

Hold is nearly met: the shift failure on ``core_rst_n`` is gone, and the worst misses are a scan link from the write
buffer into the tracker (SS) and the home engine's write line into bank 0 (FF)::

    fail hold/func/FF: -0.005567 ns (at least 0), u_home.write2_line[216]$_DFF_P_/QN to u_bank0.write_line[216]$_DFF_P_/D; 4 of 43923 endpoints miss, by 0.01116 ns in all

Slew grew. At TT and FF the worst pins are the test-enable inputs of the clones of one stage gate, which share the
``scan_en`` net, and at SS the scan inputs of the outbound queues::

    fail slew/func/TT: 33 pins over; worst _139010__clone3/SE 0.3507 ns (at most 0.32), _139010__clone4/SE 0.3501 ns (at most 0.32)
    fail slew/func/SS: 51 pins over; worst u_link_out.drs_queue[433]$_DFF_P_/SI 0.3753 ns (at most 0.32), _127587_/A 0.3752 ns (at most 0.32)

No repair follows detailed routing in the flow. The routed ECO stage (``make eco``) repairs exactly these three
classes on extracted parasitics, and it is the next step on this database.

The clocks check passes every port-register bound and fails on one clock pin::

    fail slew/func/TT: 67.255 ps (at most 60), u_home.write2_line[110]$_DFF_P_/CLK; 1 of 20654 pins over
    port_skew/func/SS/core_clk pass 0.057406 ns (at most 0.0588), u_link_in.write_port[230]$_DFF_P_/CLK at 0.487, mean 0.5444; 0 of 1864 port registers over

============================================ ===================== =====================
figure                                       second pass (routed)  third pass (routed)
============================================ ===================== =====================
register clock mean, SS / TT / FF (ps)       641.1 / 473.2 / 379.7 544.4 / 406.0 / 328.6
port registers, farthest from the mean, SS   61.3 ps, 16 over      57.4 ps, none over
clock pins over 60 ps at TT                  30, worst 184 ps      1, 67.3 ps
============================================ ===================== =====================

A session of the project's own at TT, on the flow's extraction of the same database, read at most 30.2 ps on any
clock pin. Sign-off's own extraction gives the figure above, and the cause of the difference was not looked into.
The ECO's clock-slew step, which acts on pins over 72 ps at SS, has not run; it was tried once in a session whose
extraction did not reach its SS corner, so that trial says nothing about it.

Hand-off views and the view check
---------------------------------

``make handoff FINAL_VARIANT=base`` wrote the LEF and both Liberty views from this database in three sessions side by
side. ``make view-check FINAL_VARIANT=base`` then compared 1,949 ports of each model with the block's own timing at
the same corner and failed at both corners::

    FIGURE view_check_slow_setup_difference_ps 12.44
    FIGURE view_check_slow_output_hold_spread_ps 31.64
    VIEW CHECK FAIL: slow, 24 checks of 1949 ports differ by more than their tolerance (worst setup 12.44 ps, hold -12.85 ps)
    VIEW CHECK FAIL: fast, 122 checks of 1949 ports differ by more than their tolerance (worst setup 14.43 ps, hold -14.63 ps)

Every port over its tolerance is an output of the data response channel (``s2m_drs_data``). On these the model gives
the top up to 12.4 ps more setup slack at SS (14.4 ps at FF) than the block's own timing, so the views are optimistic
at these outputs by that much, and the hold that they give is the late arrival, up to 31.6 ps after the block's
earliest. Input setup and hold agree within 0.5 ps. The views were not committed.

Not done
--------

* The ECO stage, the whole sign-off run, the project checks and the release were not run on this database. The
  detailed route took 4 h 31 min of the session.
* The cause of the longer route was not analysed.
* The view check's failure at the data response outputs is not yet explained beyond where it lies.
