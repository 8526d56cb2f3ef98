Eighth pass
===========

Run ``eighth_pass``: the RTL with two more repairs made after sign-off (RTL 1492e15), and the clock tree stage's
useful-skew move (89e5433), from synthesis in the build folder of the seventh pass. ``make final NUM_CORES=8`` at
1492e15 took 2 h 33 min from synthesis to GDS, with detailed routing at 12 threads in 68 min (peak 43.9 GB) ending with
no violation (38,315, 5,373, and so on down to 54, 18, 9 and 0 by pass). The routed ECO's first round then repaired
the final database, was stopped at the start of its route so that the work could be handed over between runs, and
went on from the route in the next session. The second round followed (run ``eco2_eighth_pass``), and sign-off at
d0f8610 measured its database: setup -36.8 ps at SS on 32 endpoints and one clock pin at 60.05 ps of slew at TT
fail, and every other check and every project check passes, quarter-load power at 39.90%.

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

The make run was stopped at the start of the route, after the repair's database and stamp were written, and ``make
eco`` went on from the route in the next session. The route of the whole design took 65 min at 12 threads (peak
43.2 GB, violations by pass 38,729, 5,324, 3,416, 50, 8, 8, 0). The stage's own extraction after the route::

    FIGURE eco after func slow setup wns_ps -127.9 tns_ps -15728.6
    FIGURE eco after func slow hold wns_ps -2.0 tns_ps -2.0
    FIGURE eco after func fast hold wns_ps -21.4 tns_ps -73.5
    FIGURE eco after func endpoints setup 341 hold 13
    FIGURE eco after clock_pins_over_bound 0
    FIGURE eco after shift fast hold wns_ps 10.4 tns_ps 0.0

Setup came out 128 ps worse than the repair's estimate and 45 ps worse than the final database before the round.
The stage's report listed the A2 inputs of 24 write-merge gates (``OA211x2``) at 420 to 453 ps of slew at SS
against 320 ps, all on one net.

Why the route lost 128 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The 985 worst setup paths of the routed database were compared, endpoint by endpoint, with the same endpoints
on the repaired database before its route, timed with the final database's extraction. Both sessions are
OpenSTA under the flow's setup, func constraints, both corners. They were run by hand, outside the make targets.
270 of the 341 failing endpoints have their worst path through one net, ``net16448``. That net is the output of
``place16458`` (BUFx24, added by the placement stage's repair), and it fans out to 92 inputs of the write-merge
decode in a box of about 27 x 46 um. Its connectivity was the same before and after the round, and like every signal net it was routed again.
The worst path, read at SS in both databases (the nets that the repair changed keep the final database's
parasitics in the first):

======================================= ============================ ============================
figure                                  before the route             after the route
======================================= ============================ ============================
net16448, total capacitance             97.0 fF                      93.7 fF
``place16458/Y`` to ``_082633_/Y``      159.7 ps                     269.1 ps
every other stage of the path           within 3 ps                  
slack, ``u_link_in.write_owed[1]``      -13.7 ps                     -127.9 ps
======================================= ============================ ============================

In the final database's route, the net had 78 M4, 12 M5 and 1 M6 segments beside 466 M2 and 293 M3. In the round's
route it had 68 M4, 5 M5 and none on M6. Its wire capacitance stayed about the same, but the inputs at the far
end of the tree from its driver now sit behind more resistance. The wire delay to ``_082633_/A2`` is 138 ps, and the
slew there is 453 ps.

So the loss is not spread over the nets that the repair changed. The route of one high-fanout select net moved
by over 100 ps to its far inputs from one full route to the next, and no repair ahead of the route can see that.
The round's netlist holds 900 signal nets with over 32 loads, 872 of them driven by buffers of the placement
stage's repair (``place`` in their names), as ``net16448`` is. The comment in ``flow/tcl/route.tcl`` records the same kind of net at up to 420 ps of slew
after an earlier pass's detailed route.

Routed ECO, second round
------------------------

``make eco2`` (``flow/tcl/eco2.tcl`` with the clock-pin slew bound and the single-pin slew buffer of 08dd16c) on
the first round's routed database took 2 h 3 min: the repair session 38 min, the route 77 min with pin access
(router 71 min, peak 43.4 GB, violations by pass 39,197, 5,322, 3,677, 72, 11, 10, 10, 0), then the extraction,
the final report and the GDS. The repair::

    FIGURE eco before func slow setup wns_ps -127.9 tns_ps -15728.6
    FIGURE eco before shift fast hold wns_ps -42.3 tns_ps -115.7
    FIGURE eco clock_pins_over_bound 0 drivers 0 resized 0
    FIGURE eco slew nets 8 buffers 8
    FIGURE eco late_ports late 216 drivers_resized 9
    FIGURE eco port_skew round 1 mean_ps 569.7 worst_off_ps 65.2 early 30 late 85
    FIGURE eco port_skew buffers 7
    FIGURE eco late_ports moved 84 kept 0
    FIGURE eco useful_skew candidates 9 moved 3
    FIGURE eco midway func slow setup wns_ps 20.1 tns_ps 0.0
    FIGURE eco midway func slow hold wns_ps 17.2 tns_ps 0.0
    FIGURE eco midway func fast hold wns_ps 15.0 tns_ps 0.0
    FIGURE eco cells buffers_added 1691 resized 303 hold_mended 0 nets_rerouted 4242

The first round's route had also moved the port registers' clocks: 216 were over the 45 ps bound of the repair
and the worst 65.2 ps from the mean at SS, beyond the specification's 58.8 ps. The slew repair left
``net16448``'s inputs alone, since their setup slack was under its 30 ps keep, and no repair changed that net: it
still drives 92 inputs from ``place16458``. After the route::

    FIGURE eco after func slow setup wns_ps -36.8 tns_ps -529.4
    FIGURE eco after func slow hold wns_ps 16.2 tns_ps 0.0
    FIGURE eco after func fast hold wns_ps 5.5 tns_ps 0.0
    FIGURE eco after func endpoints setup 32 hold 0
    FIGURE eco after clock_pins_over_bound 0
    FIGURE eco after shift fast hold wns_ps 14.6 tns_ps 0.0

The route lost 57 ps against the repair's estimate, as the seventh pass's routes did. The stage's report listed no
slew, capacitance or fanout miss, so this route of the unchanged ``net16448`` came out under the slew limit, where
the first round's had left 24 of its inputs over it.

Sign-off
--------

``make signoff FINAL_VARIANT=eco2 SIGNOFF_FLAGS=--record`` at d0f8610 took 54 min with the hand-off and the project
checks, beside a clean-clone CI run at d0f8610 for its first 22 minutes (16 passed, 0 failed)::

    SIGNOFF FAIL barasat_sq (not signed off): 26 passed; failed: electrical, rebuilt; open: slack, clocks;
    not applicable: frozen, antenna, levels, record

    fail setup/func/SS: -0.036813 ns (at least 0), u_link_in.request_buffer[4][24]$_DFF_P_/QN to
      u_link_in.write_owed[1]$_SDFFE_PP0P_/D; 32 of 45054 endpoints miss, by 0.5294 ns in all
    fail slew/func/TT: 60.051 ps (at most 60), u_bank1.u_data3.enable$_SDFF_PP0_/CLK; 1 of 21063 pins over
    fail pending/*: nothing fails under the pending row barasat_sq:electrical: remove the row

The worst path still runs through ``net16448``: ``place16458`` drives its 92 loads with 95.7 fF, and the
BUFx12f behind it on the path (``place16452``) reads 146.2 ps. The clock pin over its limit is on a leaf net of the tree
builder's (``clknet_1_1__leaf_bank1_clock_regs``, 8 loads behind a BUFx12) that no ECO round changed. The electrical
check has no miss: its pending row, of the seventh pass's scan net, was left with nothing to fail under. The
rebuilt check compared the seventh pass's views. This pass's views were then committed, and ``signoff run --only
lock,rebuilt`` passed on them.

Hold passes at every corner in both modes (SS +16.2 ps, TT +15.9 ps, FF +5.5 ps); setup at TT is +213.3 ps and at
FF +282.9 ps. LVS, DRC, the gate-level runs, equivalence, crossings, IR drop and routing pass. IR drop at the
full-load power of 102.68 mW is 2.12% on VDD (14.82 mV) and 2.08% on VSS (14.54 mV).

Every project check passes, and each fails on its bad input. Power::

    FIGURE power_full_total_liberty_mw 81.613
    FIGURE power_quarter_total_liberty_mw 32.567
    FIGURE power_idle_standard_cell_pct 5.80
    FIGURE power_quarter_liberty_pct 39.90
    FIGURE power_quarter_stated_pct 39.50

The estimate of the tracker repair's section above (about 39.9%) holds. At quarter load the clock takes 12.40 mW
against 12.64 mW in run ``eco2_seventh_pass``.

Other figures of this database: SLVT 6.37% of 108,524 cells, floorplan utilization 54.25% and 60.32% routed, scan
shift through all 16 chains passes, the hand-off models agree with the block's own port timing at SS and FF
(worst setup difference 0.61 ps), register insertion at SS 571.3 ps mean (502.3 to 646.9 ps) with port registers
within 48.4 ps of the mean, the macros' clock pins within 43.7 ps.

The pictures runs/units.png and runs/routed.png (``make picture-units`` and ``make routed-picture`` with
``FINAL_VARIANT=eco2``) and the IR-drop maps are of this database. Against the seventh pass's LEF, 2,051 of the
2,125 signal pins moved along their edge (median 12.4 um, up to 105.3 um).

Open
----

* Setup at SS, -36.8 ps on 32 endpoints, through ``net16448``. Every full route of the ECO moves the far inputs of
  such select trees. A fanout bound on the placement repair's select buffers (900 nets over 32 loads) in the flow is the
  candidate. It was tried only to placement (below).
* The clock pin of ``u_bank1.u_data3.enable`` at 60.05 ps of slew at TT, on a leaf net that no round changed.
* Not run at this pass: the third ECO round, flat timing at a top level, and ``make model`` (last run at 1492e15,
  whose RTL this pass lays out).

Fanout bound trial, to placement
--------------------------------

To judge a fanout bound on the select trees, one line was added to ``constraints/flow.sdc`` outside main,
``set_max_fanout 32 [current_design]``, and ``make place NUM_CORES=4`` ran from an empty build folder at 4389c52 with
that change (about 25 min). The placement stage's repair then bounds every net. Against this pass's own placement:

=================================== ============================== ==============================
figure                              eighth pass                    trial
=================================== ============================== ==============================
signal nets over 32 loads, placed   1,020 (largest 101)            102 (largest 48)
cells after placement               102,435 (28,485 um2)           103,681 (28,555 um2)
setup at placement, SS              -80.3 ps, -7.06 ns             -104.3 ps, -18.65 ns
hold at placement                   -12.6 ps                       -12.0 ps
=================================== ============================== ==============================

The bound costs 24 ps of setup and more than twice the total at placement, where every net is estimated from its
Steiner tree, so that stage cannot show what it would gain in the route. The 102 nets left over 32 loads were not
read. The trial was not taken further than placement, and the flow on main is unchanged.
