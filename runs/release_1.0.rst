Release 1.0
===========

Release 1.0 is commit 20adfed. It hands over the fifth pass's final database (run ``fifth_pass``: RTL 2d0698a,
flow a5762d9), without the routed ECO, whose detailed route does not converge (Routed ECO on the fifth pass). The
views in ``views/`` were written from that database by ``make handoff``.

The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 20adfed whose ``build`` folder held
the fifth pass's stages. Every stage's input hash matched, so no stage reran. The hand-off views were written again
(three OpenROAD sessions side by side), then the sign-off run at ``-j 8`` ran beside the project's checks and their
bad inputs, and last the IR-drop pictures. It took 59 min 42 s (485 min of CPU) and ended::

    SIGNOFF FAIL barasat_sq (not signed off): 26 passed; failed: ir; open: slack, clocks, electrical;
    not applicable: frozen, antenna, levels, record

The make ended with status 2, because the ir check failed and the project's power check stopped (below).

Sign-off checks
---------------

=========== ======== ====================================================================================================
check       result   figures
=========== ======== ====================================================================================================
slack       open     setup func SS -115.4 ps (443 of 44,121 endpoints, TNS -11.36 ns), ``head[115]`` to ``_140511_/ENA``;
                     setup met at TT and FF; hold func SS -27.3 ps (16), TT -9.3 ps (10), FF -10.4 ps (35), on scan
                     links from the link's write buffer and the home engine into the banks; shift alike
clocks      open     one clock pin over 60 ps at TT: 70.2 ps at ``u_dispatch.transport_valid``; port registers within
                     48.6 ps of the mean at SS, 39.7 ps at TT and 39.9 ps at FF (bound 58.8 ps)
electrical  open     slew over 320 ps on 21 pins at SS (worst 386.9 ps, ``capture1[3]`` SI) and 6 at FF (320.6 ps, test
                     enables of a stage gate's clones); none at TT; capacitance and fanout within limits
ir          fail     VSS 2.77% (19.4 mV) at ``u_gate_dispatch.u_icg`` (113.8, 86.4 um), VDD 1.83% (12.8 mV), limit 2.4%
power       pass     100.2 mW at TT on the full-load window (clock 20.8, sequential 15.8, combinational 17.3, macros
                     46.3 mW with their stated figures unscaled)
drc, lvs,   pass     DRC deck on 105 of 525 windows; LVS with the macros as black boxes (the kit has no LVS deck);
routing              0 router violations, opens or shorts
gatesim,    pass     24 of 24 gate-level runs on the synthesised and final netlists; 1,246 of 1,246 outputs equal to the
equiv, rtl           synthesised netlist and to the RTL
mutants     pass     27 of 30 caught over all modules, 20 of 20 in control (survivors 5, 14, 17 as before)
others      pass     lock, rebuilt (the committed LEF and Liberty equal the rebuilt ones), size, placement, design,
                     bench (16 of 16), structure, coverage, crossings, parasitics, corners, grid, macros, exceptions,
                     constrained, sdc, goals, faults
=========== ======== ====================================================================================================

The record renewed the 20 figures of ``runs/signoff.csv``, among them power 100.181 mW (94.014 mW at the second
pass), wire 1,103,370 um and 84,213 cells after synthesis.

Project checks
--------------

Scan shift (20,654 flip-flops on 16 chains), the four-state run, the three activity runs, SLVT share (5.81%),
utilization (57.82% routed, 98,750 cells), the clock report and the view check passed, and each failed on its bad
input. The view check now passes at both corners (1,949 ports, worst setup difference 0.82 ps at SS and 0.77 ps at
FF), so moving the output buffers to their pins removed the third pass's differences of up to 14.4 ps.

``make clock-report``: register clock mean 543.4 ps at SS (440.9 to 656.7 ps) and 336.8 ps at FF (274.0 to
432.8 ps); port registers within 48.6 ps (SS) and 39.9 ps (FF) of the mean; macros within 57.2 ps and 41.1 ps.

The power check stopped reading the full-load dump (``POWER FAIL: build/activity/workload.vcd: stoll``). The dump
held the bench's own signals (reals and 64-bit counters) beside the netlist's, and the cut of the window now keeps
only the netlist's (6c4b5a4). ``make power`` with the release run's three dumps cut again that way, on the same
database, gave:

========================= =========== =========== ========
part (TT, mW)             full load   quarter     idle
========================= =========== =========== ========
clock tree                20.888      11.610      2.751
registers                 15.117      5.584       0.319
logic                     16.618      5.760       0.083
standard cells            52.623      22.954      3.153
macros, Liberty           24.517      7.343       1.547
macros, stated and scaled 18.388      4.596       0.000
total, Liberty macros     77.140      30.297      4.700
total, stated macros      71.011      27.550      3.153
========================= =========== =========== ========

Quarter load is 39.28% of full load with the macros' Liberty power and 38.80% with the stated figures (limit 40%);
idle standard cells are 5.99% of full load (limit 12%). The second pass gave 36.45%, 35.68% and 3.08%; the clock
tree's full-load power rose from 14.4 mW to 20.9 mW with this pass's tree.

Not run: ``signoff run --release`` (the verdict is not a pass).
