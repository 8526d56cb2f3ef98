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
========== ================== ============ ==================

After the first pass most violations lie on M2 and M3 (end-of-line keep-out 10,518 on M2, shorts 3,529 on M2 and
1,154 on M3), and after the second on M2 and M3 spacing::

    [INFO DRT-0199]   Number of violations = 4933.
    Metal Spacing       30    104      0    845      0     64      0      8      0      0      0      0
    eolKeepOut           0   1545      0    285      0    129      0     12      0      0      0      0
