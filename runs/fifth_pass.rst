Fifth pass: the committed flow from detailed placement
=====================================================

The fifth pass (run ``fifth_pass``) takes the RTL at 2d0698a through the flow with the two fixes that came after the
fourth pass (output port buffers moved to their pins after detailed placement; hold repair after global routing
bounded at 0.5% of the instances) and one more, made in this pass: the stage gates' clock subtrees lose the tree
builder's double spacing before global routing (flow/tcl/clock_rules.tcl, a5762d9). The flow is at a5762d9. The
build folder kept the fourth pass's synthesis, floorplan and global placement, whose input hashes are unchanged, so
the pass ran from detailed placement with ``NUM_CORES=8`` (``make cts``, then ``make grt``, then ``make route`` at
12 threads).

Stage times
-----------

=========================== ============ ==============
stage                       elapsed      peak memory
=========================== ============ ==============
detailed placement          4 min 49 s   1.6 GB
clock tree and its repairs  52 min 15 s  2.8 GB
global route and repairs    1 h 20 min   4.6 GB
=========================== ============ ==============

The detailed placement includes the port-buffer step (92 s: 101 slew violations, 117 buffers, 85 cells resized,
no placement failure), as on the copy of the fourth pass. In the global-route stage, pin access took 977 s, the
global route 357 s, the setup repair 2,385 s and the hold repair ran to its bound (533 buffers).

Clock tree
----------

Figures after the tree and its repairs, on placement parasitics, from ``scripts/clock_report.tcl`` and the stage's
report::

    FIGURE cts slow setup wns_ps -51.1 tns_ps -232.5
    FIGURE cts slow hold wns_ps -31.0 tns_ps -70.3
    FIGURE cts fast setup wns_ps 250.7 tns_ps 0.0
    FIGURE cts fast hold wns_ps -41.7 tns_ps -646.6
    FIGURE cts slow core_clk registers count 20520 min_ps 463.9 max_ps 660.0 skew_ps 196.0 off_mean_ps 102.8 mean_ps 566.7
    FIGURE cts slow core_clk port_registers count 1864 min_ps 511.9 max_ps 622.6 skew_ps 110.7 off_mean_ps 55.9 mean_ps 566.7
    FIGURE cts slow core_clk macros count 12 min_ps 519.0 max_ps 600.8 skew_ps 81.8 off_mean_ps 47.7 mean_ps 566.7
    FIGURE cts fast core_clk registers count 20520 min_ps 286.9 max_ps 409.2 skew_ps 122.3 off_mean_ps 62.0 mean_ps 348.9
    FIGURE cts fast core_clk port_registers count 1864 min_ps 308.2 max_ps 381.1 skew_ps 72.9 off_mean_ps 40.6 mean_ps 348.9
    FIGURE cts fast core_clk macros count 12 min_ps 317.2 max_ps 351.0 skew_ps 33.8 off_mean_ps 31.7 mean_ps 348.9
    FIGURE cts inserted hold 3098 clkbuf 4894 clkload 1602 delaybuf 280 rebuffer 115

Global route
------------

The clock-rule step cleared the spacing rule on 2,704 stage-gate subtree nets and left it on 82 (the port, root
and macro gates' subtrees). The global route needed extra iterations to remove overflow and ended with none, at
31.5% usage (M2 38.6%, M3 47.8%), with 1,289,092 um of wire on 98,370 nets. ``repair_design`` found 73 slew
violations and inserted 137 buffers. Setup repair, bounded at 60 iterations, took 2,385 s from -164.3 ps over 241
endpoints (TNS -8.79 ns)::

    final |  1 | 763 |  71 |  0 |  8 | +0.0% | -102.714 | -90608.0 | -1777.8 | 63 | _140511_/ENA

Hold repair at the 20 ps margin started at -55.4 ps and reached its bound of 0.5% of the instances (533 buffers,
RSZ-0060, caught as FLW-0932) with one scan input left at -8.5 ps (``head[123]``'s SI). Figures on global-route
parasitics, one session with both corners::

    FIGURE grt slow setup wns_ps -103.0 tns_ps -2017.2
    FIGURE grt slow hold wns_ps 2.2 tns_ps 0.0
    FIGURE grt fast setup wns_ps 233.9 tns_ps 0.0
    FIGURE grt fast hold wns_ps -8.3 tns_ps -12.2
    FIGURE grt slow core_clk registers count 20520 min_ps 475.3 max_ps 688.2 skew_ps 212.9 off_mean_ps 109.0 mean_ps 584.4
    FIGURE grt slow core_clk port_registers count 1864 min_ps 528.1 max_ps 637.0 skew_ps 108.9 off_mean_ps 56.3 mean_ps 584.4
    FIGURE grt slow core_clk macros count 12 min_ps 524.2 max_ps 620.6 skew_ps 96.3 off_mean_ps 60.2 mean_ps 584.4
    FIGURE grt fast core_clk registers count 20520 min_ps 294.1 max_ps 451.3 skew_ps 157.2 off_mean_ps 90.1 mean_ps 361.2
    FIGURE grt fast core_clk port_registers count 1864 min_ps 316.2 max_ps 402.0 skew_ps 85.9 off_mean_ps 45.0 mean_ps 361.2
    FIGURE grt fast core_clk macros count 12 min_ps 317.9 max_ps 363.9 skew_ps 46.0 off_mean_ps 43.3 mean_ps 361.2
    FIGURE grt inserted hold 3635 clkbuf 4894 clkload 1602 delaybuf 280 rebuffer 186

=================================== ================= ================= =================
global route, after repair          third pass        fourth pass       fifth pass
=================================== ================= ================= =================
setup at SS before repair (ps)      -163.2            -91.6             -164.3
setup at SS (ps)                    -61.0             -58.8             -103.0
setup TNS at SS (ns)                -1.53             -0.31             -2.02
hold at SS / FF (ps)                +17.7 / +7.8      -3.2 / -8.6       +2.2 / -8.3
register clock mean at SS (ps)      581.7             601.0             584.4
port registers, farthest (ps)       48.7              63.5              56.3
hold buffers, flow's count          7,426             5,842             3,635
=================================== ================= ================= =================

The worst path at SS starts at ``head[82]`` (the completion tracker's queue heads), whose clock arrives at 713.5 ps,
and runs through 26 cells of the dispatcher's round robin into the enable of stage gate ``_140511_``, whose clock
arrives at 467.4 ps and which gates the eight address registers of bank 0 (``u_bank0.address``). The launch clock
is 246 ps later than the gate's, and the gate's setup time is 68.6 ps. Next come the home engine's booking registers
(``u_home.booked2[1]`` -79.9 ps) and bank 0's address (-64.8 ps).

Detailed route
--------------

``make route`` at 12 threads (flow at a5762d9) took 2 h 0 min in all, with pin access (8 min 5 s) and track
assignment (56 s), and ended with no violation after eight passes, in 1 h 49 min against 4 h 31 min for the third
pass's route:

====== ================= ============== ================= ==============
pass   fifth pass,       elapsed        third pass,       elapsed
       violations after                 violations after
====== ================= ============== ================= ==============
0      36,016            40 min 33 s    43,470            54 min 20 s
1      4,778             31 min 40 s    6,867             1 h 30 min
2      3,262             20 min 48 s    4,507             1 h 2 min
3      75                10 min 10 s    255               34 min 30 s
4      6                 1 min 1 s      21                8 min 7 s
5      4                 14 s           2                 9 min 9 s
6      4                 25 s           2                 1 min 47 s
7      0                 3 min 58 s     0                 10 min 50 s
====== ================= ============== ================= ==============

From the route log::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:10:10, elapsed time = 01:48:58, memory = 34809.96 (MB), peak = 41397.57 (MB)
    Total wire length = 1103374 um.
    Total number of vias = 1157219.

The router's peak was 41.4 GB (42.4 GB for the whole process). Of the 4,778 violations left after the second pass
(``5_route_drc.rpt-1.rpt``, read with ``flow/drc_map.py``), 2,000 are end-of-line rules on M2 (``Lef58EolKeepOut``
1,539, ``Lef58SpacingEndOfLine`` 334, and 127 on M4), 1,004 metal spacing, mostly on M3, and 381 shorts; the supply
nets are named in 1,076 of them (VSS 777, VDD 299), that is the M2 follow-pin rails against signal ends. They lie
over the whole core outside the macros, densest along the link's west strip (peak 84 in a 10 um tile at x 30 to
40 um, y 60 to 70 um); the densest tenth of the tiles holds 41% of them (runs/drc_pass1.png, ``make drc-map``).

The stage-gate spacing rules are the one change in the route's inputs that bears on the router. The third pass had
2,788 clock nets with double spacing and this one 82, and every pass took a third to a half of the third pass's time,
with fewer violations after each of the first four. The placement and the tree differ too, so the share of the gain
that the rule change alone made is not measured.

Timing on the final database, before the ECO
--------------------------------------------

``make final`` took 5 min. ``signoff run signoff/barasat_sq.toml -j 3 --only slack,clocks,electrical -D
variant=base`` at a5762d9 read the flow's final database, extracted it and timed both modes at SS, TT and FF::

    OPEN  electrical   9 of 13 items passed, 648 s
        fail slew/func/SS: 21 pins over; worst capture1[3]$_DFF_P_/SI 0.3869 ns (at most 0.32), _111573_/B 0.3765 ns (at most 0.32)
        fail slew/func/FF: 6 pins over; worst _140541__clone12/SE 0.3206 ns (at most 0.32), _140544__clone17/SE 0.3206 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed, 651 s
        fail setup/func/SS: -0.1154 ns (at least 0), head[115]$_SDFFE_PP0P_/QN to _140511_/ENA; 443 of 44121 endpoints miss, by 11.36 ns in all
        fail hold/func/SS: -0.027338 ns (at least 0), u_link_in.write_buffer[6][143]$_DFF_P_/QN to u_bank1.line[5]$_DFF_P_/SI; 16 of 44070 endpoints miss, by 0.09832 ns in all
        fail hold/func/TT: -0.009265 ns (at least 0), u_home.write2_line[458]$_DFF_P_/QN to u_bank1.line[340]$_DFF_P_/SI; 10 of 44070 endpoints miss, by 0.03181 ns in all
        fail hold/func/FF: -0.010375 ns (at least 0), u_link_in.write_buffer[4][197]$_DFF_P_/QN to u_bank0.byte_enables[51]$_DFF_P_/SI; 35 of 44070 endpoints miss, by 0.0928 ns in all

The shift mode's slew and hold lines are the same as func's, with one hold endpoint more at each corner. The clocks check
had not finished after 55 minutes and was stopped at the end of the session, so this pass has no sign-off clock
figure.

The routed ECO
--------------

``make eco`` started on the same database at 12 threads and ran its first steps::

    FIGURE eco before func slow setup wns_ps -115.4 tns_ps -11361.4
    FIGURE eco before func slow hold wns_ps -27.3 tns_ps -98.3
    FIGURE eco before func fast hold wns_ps -10.4 tns_ps -92.8
    FIGURE eco before func endpoints setup 444 hold 41
    FIGURE eco before shift slow hold wns_ps -4.0 tns_ps -4.0
    FIGURE eco before shift fast hold wns_ps -9.5 tns_ps -9.5
    FIGURE eco clock_pins_over_bound 35 drivers 6 resized 6
    FIGURE eco midway shift slow hold wns_ps 32.3 tns_ps 0.0
    FIGURE eco midway shift fast hold wns_ps 10.0 tns_ps 0.0

Its own extraction reads setup and hold as sign-off's to 0.1 ps. Its functional setup repair went from -115.4 ps to
-42.6 ps in 300 moves, and was stopped with the session 54 minutes after the ECO began, so the ECO wrote no database and
its hold repair, incremental route and final figures did not run.
