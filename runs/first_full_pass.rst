First full pass
===============

The full pass took the 48-entry RTL from synthesis to a routed GDS with one ``make final`` chain at 12 threads
(``NUM_CORES=12``), on the flow at 2bda195 and ae29fff. The trial of the clock tree (``first_clock_tree.rst``) had
left three faults, which were mended before this run: the flow constraints timed scan ports at the link budget, the
scan chains crossed clock branches at almost every flip-flop, and timing repair after the tree did not finish.

Scan ports in the flow constraints
----------------------------------

The flow constraints now give every scan input and output the shift budget (5 ns outside a 10 ns bound) and cut
``scan_en`` to ``scan_out``, a feedthrough through the scan-out gates that is constant in both signed-off modes. The
first attempt, with the shift budget on both ends, left no time for that feedthrough::

    0* | ... | -1642.798 |   -98680.4 |   -63625.4 |   1092 | scan_out[14]

After the cut, the worst endpoints after the tree are clock gate enables and bank enables.

Chains by clock gate
--------------------

Chains were stitched by location alone, so neighbours in a chain often sat under different clock gates whose arrivals
differ by up to 200 ps. ``flow/tcl/scan.tcl`` now keeps each gate's flip-flops together, in 10 um columns, and joins
gates in order of their centres from west to east. The chains stay balanced (1,368 to 1,370 flip-flops on
``core_clk``, 134 on ``mgmt_clk``), but their ends now lie across the die rather than near the south edge.

Hold after the tree, before repair, on the same RTL and tree settings:

================================ ================ ================ ================ ================
chain order                      SS hold WNS (ps) SS hold TNS (ns) FF hold WNS (ps) FF hold TNS (ns)
================================ ================ ================ ================ ================
by location                      -190.3           -348.2           -160.7           -371.3
by clock gate                    -158.8           -115.6           -110.0           -125.2
================================ ================ ================ ================ ================

Timing repair after the tree
----------------------------

Setup repair took about 10 s a move at this size. It brought the worst slack from -222 ps to -108 ps in about 90
moves and then stalled on the enables of two inferred clock gates; a run with a limit of 100 moves went on past 140,
so setup repair after the tree was dropped and the repair after global routing is skipped as well
(``SKIP_INCREMENTAL_REPAIR``). Hold repair with a 20 ps margin found 24,951 endpoints and had inserted 11,000 buffers
when it was stopped, short of the buffer limit it would have reached. With a 5 ps margin, and the kit's hold buffers
(HB) allowed, it found 5,503 endpoints and finished in 234 s::

    [INFO RSZ-0046] Found 5503 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5513 hold buffers.

Clock tree
----------

``-balance_levels`` is obsolete in this OpenROAD (``CTS-0132``) and did nothing. Arrival at the registers, by corner,
with estimated parasitics:

================== ============ ============= ============= ================== =============
group              corner       mean (ps)     spread (ps)   off the mean (ps)  count
================== ============ ============= ============= ================== =============
registers          SS           675.4         185.9         106.1              20,526
port registers     SS           687.7         122.3         63.0               1,864
macros             SS           658.5         75.7          56.6               12
registers          FF           395.1         136.2         77.3               20,526
port registers     FF           403.6         85.7          47.4               1,864
macros             FF           381.7         37.5          34.8               12
================== ============ ============= ============= ================== =============

The worst setup path shows the cost of that spread. It starts at ``gate_home``, on the ungated part of the tree at
752 ps, whose ``SDFHx1`` drives 22 fF with a 284 ps slew, and ends 22 levels later at the enable of an inferred clock
gate clocked at 557 ps::

    752.5 ^ gate_home$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
    918.7 ^ gate_home$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
    ...
   1855.8 ^ _140362_/ENA (ICGx1_ASAP7_75t_R)
    557.1 1733.1   clock network delay (propagated)
   -222.2   slack (VIOLATED)

About 200 ps of the miss is clock skew between the ungated branch and the gated ones, and the rest is the home pick
logic behind the root gate's enable.

Global route
------------

No overflow, at 29.7% usage (M2 38.5%, M3 44.9%, M7 8.9%), and 1,216,878 um of wire.

===================================== ============ ============ ============ ============
stage                                 SS setup     SS hold      FF setup     FF hold
                                      WNS (ps)     WNS (ps)     WNS (ps)     WNS (ps)
===================================== ============ ============ ============ ============
detailed placement (ideal clocks)     -71.7        -12.3 (FF)
after the tree and hold repair        -222.2       +15.0        +273.6       +3.7
global route                          -276.8       -13.4        +265.6       -28.3
===================================== ============ ============ ============ ============

Setup TNS is -64.7 ns after the tree and -136.8 ns at global route, and FF hold TNS at global route is -2.8 ns.

Detailed route
--------------

Detailed routing started from the global route at 12 threads. Pin access (62,220 groups) took 5 min, once in the
global route stage and again in the router. The router's passes, each over the whole block:

========== ================== ============ ==================
pass       violations after   time (min)   peak memory (GB)
========== ================== ============ ==================
0          36,822             31.0         36.3
1          4,933              42.9         41.6
2          3,282              26.3         41.6
3          90                 13.7         41.6
4 to 6     10, 8, 8           4.1          41.6
7          0                  3.1          41.6
========== ================== ============ ==================

The router finished with no violation after 2 h 1 min (22 h of CPU time). After the first pass most violations lay
on M2 and M3 (end-of-line keep-out 10,518 on M2, shorts 3,529 on M2 and 1,154 on M3)::

    [INFO DRT-0199]   Number of violations = 36822.
    eolKeepOut           0  10518      0   1619      0    743      0    126      0     18      0      0
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 22:04:09, elapsed time = 02:01:17, memory = 34687.89 (MB), peak = 41612.27 (MB)

Fill, extraction (96,390 nets) and the GDS stream took another 4 minutes. ``runs/routed.png`` shows M2 to M7 of the
final GDS (``make routed-picture``).

Sign-off on the routed database
-------------------------------

The sign-off command was run by groups, side by side, each with an output folder of its own (``--only timing``,
``layout``, ``decks``, ``logic`` and ``gatesim``), on the final database of this pass, with the configuration at
23fa297; structure and crossings were run again at d753d1c. The function group (lock, design, bench, coverage,
mutants) is the one that CI runs. A whole run in one command was not made, so there is no single verdict; the groups
together took 31 minutes, DRC and the timing audit being the longest.

=============== ======== =====================================================================================
check           result   figures and cause
=============== ======== =====================================================================================
gatesim         pass     24 of 24 items, both netlists from three random starts and all ones (422 s)
size            pass
equiv           pass     final netlist against the synthesised one, with ``scan_en`` at 0
rtl             fail     19 of 1,246 outputs and 436 of 21,122 register next states differ from the RTL, all on
                         ``s2m_bisnp_data`` bits and registers that synthesis holds constant; not diagnosed
structure       fail     74 constant outputs and 66 unread inputs not listed under ``[[allow]]``; all are fixed or
                         unused fields of the channel formats, and with them listed ``--only structure`` passes
crossings       fail     the shift-mode entry for the reset pins matched nothing, because shift is not searched;
                         with that entry removed, ``--only crossings`` passes (6 of 6)
placement       pass
macros          pass
grid            pass
routing         pass     no router marker, open or short; 1,034,130 um of signal wire
antenna         n/a      the kit has no antenna rules
power           pass     93.4 mW at full load (steady window 647 to 1,852 ns of the workload run)
ir              fail     VDD 4.62% (32.3 mV at a clock buffer at 103, 181 um), VSS 4.37% (30.6 mV), limit 2.4%
lvs             pass     7 of 7
drc             pass     3 of 3, the kit's deck over 105 windows (31 minutes)
corners         pass
parasitics      pass
sdc             pass
constrained     pass
exceptions      pass     15 exceptions over 332 endpoints
clocks          fail     64 of 1,864 port registers more than 5% of the period from the mean at SS (worst 63.2 ps,
                         bound 58.8 ps); clock-pin slew 120 ps at TT on 2 pins against 60 ps
electrical      fail     slew over 320 ps on 178 pins at SS (worst 421 ps, ``_101330_/A``, a select net behind placement
                         buffers); 17 scan ports drive
                         or are driven by logic with no buffer (the scan-out gates and two chain heads)
slack           fail     func SS setup -313.2 ps (1,760 endpoints, -158.7 ns), from ``gate_home`` to a clock
                         gate enable; func hold -18.5 ps at SS, -25.2 ps at TT, -36.1 ps at FF (701 endpoints,
                         -5.2 ns); shift hold -103.6 ps at SS on ``core_rst_n`` to the reset synchronizer
=============== ======== =====================================================================================

Slack by mode and corner, from the timing group's path tables (worst slack, total of the negative slacks, failing
endpoints):

====== ======= =============================== ===============================
mode   corner  setup WNS / TNS / endpoints     hold WNS / TNS / endpoints
====== ======= =============================== ===============================
func   SS      -313.2 ps / -158.75 ns / 1,760  -18.5 ps / -0.06 ns / 9
func   TT      +117.6 ps                       -25.2 ps / -0.52 ns / 84
func   FF      +276.3 ps                       -36.1 ps / -5.25 ns / 701
shift  SS      +3,716.6 ps                     -103.6 ps / -0.16 ns / 11
shift  TT      +4,040.8 ps                     -85.8 ps / -0.62 ns / 88
shift  FF      +4,222.4 ps                     -76.8 ps / -5.44 ns / 723
====== ======= =============================== ===============================

The project's own checks on the same database:

======================== ======== ====================================================================================
check                    result   figures
======================== ======== ====================================================================================
scan shift               pass     20,660 flip-flops on 16 chains, each shifted and compared (``scripts/scan_shift.py``)
activity                 pass     workload, quarter and idle pass on the final netlist at gate level
power                    pass     full load: cells 47.7 mW, macros 24.5 mW (Liberty) + 20.8 mW (stated), 93.0 mW;
                                  quarter: cells 19.1 mW, total 47.2 mW; idle: cells 1.57 mW. Idle cells 3.30% of full
                                  load (limit 12%), quarter total 36.6% with the macros' Liberty power (limit 40%),
                                  50.8% with the stated macro figures added to both
SLVT share               pass     6.48% of 96,418 cells (LVT 36.3%, RVT 57.2%)
utilization              pass     52.78% at the floorplan; 56.24% at the end
clock arrival, SS        --       registers mean 660.8 ps, spread 204.5 ps; port registers 63.2 ps off the mean;
                                  macros 49.1 ps off
clock arrival, FF        --       registers mean 391.5 ps, spread 154.7 ps; port registers 44.7 ps off the mean;
                                  macros 31.3 ps off
======================== ======== ====================================================================================

``make project-checks-bad`` then ran each of these checks on its bad input against the final netlist and database
(a chain pair swapped, one scan enable tied low, a descriptor data bit stuck, and the cases in ``tests/cases/``), and
each failed as it must.

``runs/ir_VDD.png`` and ``runs/ir_VSS.png`` draw the sign-off run's drop on each rail (``make ir-map``). The drop
is highest in the cell columns between the macro columns, around the clock buffers there, and the mean drop is about
19 mV on both rails, so the grid as a whole is too resistive for the 30 feed points rather than one spot.
