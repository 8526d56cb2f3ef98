Second full pass
================

The second pass (run ``second_pass``) took the frozen RTL (4adb67e) through the flow at 906500d to a routed GDS with
``NUM_CORES=12``, and judged it with one whole sign-off run at 3ded17e. Each change answers a miss of the first pass
(``first_full_pass.rst``).

Changes and their causes
------------------------

========================================== ==========================================================================
change                                     cause in the first pass
========================================== ==========================================================================
dispatch pick qualified by ``room_ok``,     -313.2 ps at SS from ``gate_home`` and ``u_dispatch.valid_registered``
``gate_home`` and ``gate_dispatch`` at its  through the whole round robin (300 endpoints)
end (d8cc85c)
recall flag cleared without the 512-way     -227.2 ps at SS into all 512 recall flags
read of ``recall`` (d8cc85c)
link queues as packed vectors (4adb67e)     rtl check: 19 outputs and 436 next states differ
M8 and M9 pairs every 10 um, 2 um wide      static drop 4.62% (VDD) and 4.37% (VSS) against 2.4%
(cb7eb88)
port buffers on the scan ports (6973046,
906500d)    17 scan ports without a buffer
``core_rst_n`` hold at the shift budget in  shift hold -103.6 ps at SS, never repaired by the flow
the flow (a2816e0)
ungated branch trimmed to the mean          port registers 63.2 ps off the mean (bound 58.8 ps); the ungated branch
(8c5a2f9)                                   at 733 to 751 ps against a mean of 661 ps
``repair_design`` after global routing      178 pins over the 320 ps slew limit
(8c5a2f9)
hold margin 20 ps (8c5a2f9)                 hold -36.1 ps at FF on 701 endpoints after routing
========================================== ==========================================================================

Clock tree and hold repair
--------------------------

The ungated branch was trimmed right after the tree::

    [INFO FLW-0926] ungated branch: 290 registers at 715.9 ps against the mean of 660.0 ps, 4 of 23 padding buffers of 23.5 ps removed

Hold repair at a 20 ps margin found 25,867 endpoints and inserted 12,660 buffers in 2,646 s, against 5,513 buffers
in 234 s at 5 ps in the first pass. It left the input path from ``core_rst_n`` to the reset synchronizer at
-43.3 ps throughout, since it does not buffer that port's net ahead of the synchronizer.

Global route
------------

No overflow, at 30.1% usage (M2 41.4%, M3 46.5%, M7 8.5%), with 1,253,610 um of wire. ``repair_design`` on
global-route parasitics found 79 slew violations, resized 6 instances and inserted 132 buffers in 77 nets.

===================================== ============ ============ ============ ============
stage                                 SS setup     SS hold      FF setup     FF hold
                                      WNS (ps)     WNS (ps)     WNS (ps)     WNS (ps)
===================================== ============ ============ ============ ============
first pass, after the tree and repair -222.2       +15.0        +273.6       +3.7
first pass, global route              -276.8       -13.4        +265.6       -28.3
this pass, after the tree and repair  -179.7       +13.2        +260.3       -18.1
this pass, global route               -240.2       -30.7        +247.2       -41.2
===================================== ============ ============ ============ ============

Setup TNS after the tree fell from -64.7 ns to -9.0 ns. At global route the flow's own report puts a path-delay
group first, at -376.8 ps, from ``core_rst_n`` into the reset fanout. That is an artifact of the flow constraints:
the minimum input delay that now gives ``core_rst_n`` its shift budget is counted from the mean clock arrival
(729 ps), and the functional maximum delay of 1,176 ps then reads that latency as an external delay. Sign-off's
modes do not combine the two, and no repair acts on setup in the flow, so the database is not affected; the
figure in the table is the ``core_clk`` group. The worst ``core_clk`` path now starts at a queue head (``head[82]``)
and ends at an inferred clock gate's enable through the round robin, with the launch 280 ps after the gate's clock.

Detailed route
--------------

The router started from the global route at 12 threads and finished with no violation after 2 h 24 min (24.6 h of
CPU time), 23 minutes longer than the first pass, with 14% more instances to connect:

========== ================== ============ ==================
pass       violations after   time (min)   peak memory (GB)
========== ================== ============ ==================
0          37,570             29.5         39.7
1          5,251              41.5         44.4
2          3,386              29.4         44.4
3          97                 16.5         44.4
4, 5       17, 17             16.5         44.4
6          0                  10.9         44.4
========== ================== ============ ==================

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 24:35:15, elapsed time = 02:24:17, memory = 38518.04 (MB), peak = 44370.10 (MB)

The peak of 44.4 GB leaves about 3 GB of the machine's 47 GB free, so nothing else of size may run beside the router.

Fill, extraction and the GDS stream followed in the same ``make final`` chain. ``runs/routed.png`` shows M2 to M7 of
the final GDS.

Whole sign-off run
------------------

``make signoff-run SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` ran every check in one command on the final database
and took 34 min 54 s. The hand-off views and the project's own checks ran beside it (``make handoff``,
``make project-checks`` target by target, ``make project-checks-bad``). The verdict line was::

    SIGNOFF FAIL barasat_sq (not signed off): 22 passed; failed: mutants, ir; open: rtl, slack, clocks, electrical; ...

mutants and ir failed only on their pending rows, which no longer matched a failure ("nothing fails under the
pending row ...: remove the row"). Both rows were removed (9d14900), and a second whole run at e7b1229,
``signoff run signoff/barasat_sq.toml -j 14`` on the same database, took 32 minutes and ended::

    SIGNOFF OPEN barasat_sq (not signed off): 25 passed; open: rtl, slack, clocks, electrical; ...

with every figure as below and the record check passing (22 of 22 figures within 2% of ``runs/signoff.csv``).

=============== ======== =====================================================================================
check           result   figures and cause
=============== ======== =====================================================================================
mutants         pass     26 of 30 over all modules (86.7%), 20 of 20 in control; was 24 of 30
ir              pass     VDD 1.75% (12.3 mV), VSS 1.93% (13.5 mV), limit 2.4%; was 4.62% and 4.37%
rtl             open     2 of 1,246 outputs (``s2m_bisnp_data[0]``, ``s2m_drs_data[512]``) differ, through 10 RTL
                         queue and port bits that load a constant opcode bit and have no partner in the netlist;
                         was 19 outputs and 436 next states
electrical      open     4 pins over 320 ps at SS (worst 346.7 ps, a scan input in the DRS queue); was 178 pins;
                         the scan ports now all have a buffer
clocks          open     16 of 1,864 port registers beyond 58.8 ps of the mean at SS (worst 61.3 ps); was 64 at
                         63.2 ps. Clock-pin slew up to 184 ps at TT on 30 pins of the link's write buffer against
                         60 ps; was 2 pins at 120 ps
slack           open     see below
drc             pass     3 of 3, 105 windows
lvs, routing,   pass
grid, power,
gatesim, equiv,
structure,
crossings,
coverage, bench
record          n/a      20 figures written to ``runs/signoff.csv`` (``--record``)
=============== ======== =====================================================================================

====== ======= =============================== ===============================
mode   corner  setup WNS / TNS / endpoints     hold WNS / TNS / endpoints
====== ======= =============================== ===============================
func   SS      -269.6 ps / -82.0 ns / 1,365    -8.1 ps / -0.01 ns / 1
func   TT      met                             -28.1 ps / -0.20 ns / 68
func   FF      met                             -40.8 ps / -4.09 ns / 513
shift  SS      met                             -41.0 ps / -0.05 ns / 2
shift  TT      met                             -36.2 ps / -0.24 ns / 70
shift  FF      met                             -40.8 ps / -4.14 ns / 516
====== ======= =============================== ===============================

Against the first pass, setup at SS improved from -313.2 ps over 1,760 endpoints (-158.7 ns) to -269.6 ps over
1,365 (-82.0 ns). The worst path now runs from a queue head (``head[82]``) through the round robin into the enable
of an inferred clock gate, whose clock arrives about 280 ps before the head's, so the next step is the clock
gates' place in the tree rather than the logic alone. Hold at FF is no better (-36.1 ps on 701 endpoints before,
-40.8 ps on 513 now): the 20 ps margin was spent on placement estimates, and the link's write-buffer paths lose it
once routed. Shift hold on ``core_rst_n`` went from -103.6 ps to -41.0 ps, with the ungated branch moved up.

Project checks on the same database:

======================== ======== ====================================================================================
check                    result   figures
======================== ======== ====================================================================================
scan shift               pass     20,654 flip-flops on 16 chains, each shifted and compared
activity                 pass     workload, quarter and idle on the final netlist at gate level
power                    pass     full load 93.6 mW (cells 48.3 mW, macros 24.5 mW from Liberty + 20.8 mW stated);
                                  idle cells 1.49 mW = 3.08% of full load (limit 12%); quarter total 36.45%
                                  with the macros' Liberty power (limit 40%), 50.57% with the stated figures added
SLVT share               pass     5.28% of 110,857 cells
utilization              pass     52.81% at the floorplan, 59.17% at the end
clock arrival, SS        --       registers mean 641.1 ps, spread 230.8 ps; port registers 61.3 ps off the mean;
                                  macros 74.2 ps off
clock arrival, FF        --       registers mean 379.7 ps, spread 174.1 ps; port registers 41.8 ps off the mean;
                                  macros 46.2 ps off
IR maps                  pass     ``runs/ir_VDD.png`` (worst 12.25 mV, mean 6.16 mV), ``runs/ir_VSS.png`` (worst
                                  13.50 mV, mean 5.69 mV)
======================== ======== ====================================================================================

``make project-checks-bad`` failed every check on its bad input, as it must.

Open
----

* Setup at SS (-269.6 ps): the inferred clock gates sit early in their branches; setup repair after the tree and an
  ECO on the routed database are not in the flow.
* Hold at FF and TT on the link's write buffer, and the reset pin in shift: a hold ECO on the routed database, with
  the sign-off parasitics, is the next stage to write (``flow/tcl/eco.tcl`` is a draft that ``make`` does not run).
* The flow's own reports put the ``core_rst_n`` reset fanout first at -376.8 ps, an artifact of its constraints
  (above).
* Clock-pin slew on 30 pins at TT and 16 port registers beyond the skew bound.
* The rtl check's two outputs, through constant queue bits that synthesis removes.
* Cells grew to 110,857 with 12,660 hold buffers (96,418 in the first pass), and utilization to 59.2%.
