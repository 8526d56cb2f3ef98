Fourth pass: new wake rule, clock tree and global route
=======================================================

The fourth pass (run ``fourth_pass``) takes the RTL with the waiting poll's new wake rule (2d0698a) through the flow
at 4bcb0f0 with ``NUM_CORES=8``, on a new machine whose build folder was empty, so every stage ran again from
synthesis. The flow's stages up to global routing are those of the third pass (40f2244). The router then writes its
violations after every pass, which changes no route.

Stage times
-----------

=========================== ============ ==============
stage                       elapsed      peak memory
=========================== ============ ==============
synthesis (Yosys)           14 min 27 s  0.7 GB
floorplan                   1 min 43 s   1.2 GB
global placement            21 min 48 s  2.1 GB
detailed placement          3 min 39 s   1.4 GB
clock tree and its repairs  56 min 49 s  2.8 GB
global route and repairs    2 h 28 min   4.5 GB
=========================== ============ ==============

Clock tree
----------

The RTL change moves the placement, so the tree differs from the third pass's. Figures after the tree and its
repairs, on placement parasitics, from ``scripts/clock_report.tcl`` and the stage's report::

    FIGURE cts slow setup wns_ps -35.8 tns_ps -150.4
    FIGURE cts slow hold wns_ps -13.7 tns_ps -37.1
    FIGURE cts fast hold wns_ps -38.2 tns_ps -381.0
    FIGURE cts slow core_clk registers count 20520 min_ps 477.9 max_ps 669.8 skew_ps 191.9 off_mean_ps 102.5 mean_ps 580.4
    FIGURE cts slow core_clk port_registers count 1864 min_ps 508.5 max_ps 628.8 skew_ps 120.3 off_mean_ps 71.9 mean_ps 580.4
    FIGURE cts fast core_clk registers count 20520 min_ps 289.6 max_ps 412.3 skew_ps 122.7 off_mean_ps 64.3 mean_ps 353.9
    FIGURE cts inserted clkbuf 4897 clkload 1597 delaybuf 280 rebuffer 109 hold 3094

=========================================== ================= =================
figure (placement parasitics)               third pass        fourth pass
=========================================== ================= =================
setup at SS after the tree's repair (ps)    -10.5             -35.8
register clock mean at SS (ps)              560.7             580.4
earliest to latest register at SS (ps)      160.6             191.9
port registers, farthest from the mean (ps) 51.0              71.9
register clock mean at FF (ps)              334.8             353.9
clock buffers                               4,648             4,897
=========================================== ================= =================

The tree is worse than the third pass's on every figure with the same scripts and settings. Only the RTL change,
and with it the placement, differs.

Global route
------------

No overflow, at 32.0% usage (M2 38.4%, M3 47.8%, M7 15.0%), with 1,291,944 um of wire on 98,246 nets, much as on
the third pass. ``repair_design`` found 59 slew violations and inserted 111 buffers. Setup repair, bounded at 60 moves,
took 1,999 s against 660 s on the third pass, from -91.6 ps over 456 endpoints::

    final |  1 | 577 |  69 |  0 | 11 | +0.0% | -58.824 | -84902.9 | -310.4 | 20 | _140547__clone2/ENA

Hold repair at the 20 ps margin then reached one endpoint that it could not mend
(``u_dispatch.transport_data[140]``, a scan input, at -8.8 ps) after about 200 moves, and went on adding buffers
elsewhere, one a move, until its bound of 2% of the instances stopped it after 5,000 s (2,128 hold buffers, RSZ-0060,
caught as FLW-0932). ``route.tcl`` took 7,077 s in all, and most of it gained nothing. Figures on global-route
parasitics, one session with both corners::

    FIGURE grt slow setup wns_ps -58.8 tns_ps -310.0
    FIGURE grt slow hold wns_ps -3.2 tns_ps -3.2
    FIGURE grt fast setup wns_ps 264.9 tns_ps 0.0
    FIGURE grt fast hold wns_ps -8.6 tns_ps -8.6
    FIGURE grt slow core_clk registers count 20520 min_ps 485.2 max_ps 695.2 skew_ps 210.0 off_mean_ps 115.8 mean_ps 601.0
    FIGURE grt slow core_clk port_registers count 1864 min_ps 537.5 max_ps 649.4 skew_ps 111.9 off_mean_ps 63.5 mean_ps 601.0
    FIGURE grt fast core_clk registers count 20520 min_ps 296.0 max_ps 427.2 skew_ps 131.1 off_mean_ps 72.5 mean_ps 368.5
    FIGURE grt inserted hold 5842 clkbuf 4897 clkload 1597 delaybuf 280 rebuffer 178

=================================== ================= =================
global route, after repair          third pass        fourth pass
=================================== ================= =================
setup at SS (ps)                    -61.0             -58.8
setup TNS at SS (ns)                -1.53             -0.31
hold at SS / FF (ps)                +17.7 / +7.8      -3.2 / -8.6
register clock mean at SS (ps)      581.7             601.0
port registers, farthest (ps)       48.7              63.5
hold buffers, flow's count          7,426             5,842
=================================== ================= =================

The port registers lie up to 63.5 ps from the mean at SS on global-route parasitics, beyond the 58.8 ps bound; the
third pass's routed database had them within 57.4 ps.

Trials at global route
----------------------

Two changes were tried on copies of the tree's database, each judged at global route before any detailed route.

Layer capacities. The platform takes 25% of every layer's tracks from the global router. Taking 60% of M2, 50% of M3
and 30% of M4 instead, to leave the detailed router more room where the cells' pins are, moved the nets up as meant, with no overflow,
but the wires then cost setup time:

=================================== ================= =================
global route, before repair         platform (0.25)   M2 0.6, M3 0.5
=================================== ================= =================
M2 demand                           353,802           222,325
M3 demand                           626,542           471,093
M4 to M7 demand                     950,828           1,276,073
wire (um)                           1,291,944         1,326,955
setup at SS (ps)                    -91.6             -219.0
setup TNS at SS (ns)                -10.0             -56.7
failing endpoints                   456               1,066
=================================== ================= =================

The trial was stopped during its setup repair, which stood at -166.4 ps after 30 moves, and was not routed.

Clock spacing rules. The tree builder gives the top nets of each clock gate's subtree double spacing, and with the
stage gates' clones 2,788 of 6,550 clock nets carry it. Clearing the rule, before global routing in a copy of the
flow, on the 2,704 nets whose tree starts at a stage gate (ICGx2 or ICGx1, traced back through buffers and
inverters) lowered the global router's demand by 2%, mostly on M5 to M7, and its wire by 0.7%. Setup before repair
went from -91.6 ps to -77.3 ps, with 528 failing endpoints against 456. Its setup repair ended at -49.8 ps (TNS
-0.16 ns, 12 endpoints, against -58.8 ps and 20), and its hold repair had no endpoint left below zero (+7.1 ps) when
the trial was stopped to free memory for the detailed route. It was not routed, so whether it shortens the router
is not known.

Detailed route
--------------

The router started from this global route at 12 threads. Pin access (63,301 groups) took 9 min 58 s and track
assignment 56 s. Its first pass then reported::

    Completing 10% with 0 violations.
    elapsed time = 00:04:33, memory = 16182.15 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:09:18, memory = 25383.78 (MB).
    Completing 30% with 10030 violations.
    elapsed time = 00:17:00, memory = 29516.23 (MB).
    Completing 40% with 10030 violations.
    elapsed time = 00:26:31, memory = 29509.67 (MB).
    Completing 50% with 10030 violations.
    elapsed time = 00:34:04, memory = 30359.89 (MB).

At that rate the first pass alone would take about 70 minutes, against 54 min 20 s for the third pass's whole first
pass. The router was stopped after 48 minutes of its first pass, short of 60%, to end the session, so no violation
report was written and no pass finished.

Not run or not known
--------------------

* The detailed route was stopped in its first pass, so the pass has no routed database, no sign-off figure and no
  hand-off views. Every sign-off figure in the README is still the third pass's (787a6fe) or the second pass's.
* Where the router's violations lie has not been read.
* Two fixes were put into the flow after this pass: each output port buffer is moved to its pin after detailed
  placement (the cause of the view check's failure, shown on copies of this pass's placed and tree databases), and
  the hold repair after global routing is bounded at 0.5% of the instances instead of 2%. The first ran once inside
  the flow's detailed placement stage, on a copy of this pass's resized placement: 117 buffers inserted for 101 slew
  violations, 85 cells resized, no placement violation, 90 s, and the floorplan check passed on the result
  (``FLOORPLAN PASS: 20654 flops on 16 chains``). No later stage has run with either.
