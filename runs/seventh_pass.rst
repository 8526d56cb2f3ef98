Seventh pass
============

Run ``seventh_pass``: the RTL with four repairs made after sign-off (RTL 67b5246, testbench cases 2a5e75b), the
flow unchanged since the sixth pass, from an empty build folder on a new machine. ``make final NUM_CORES=8`` took
2 h 24 min from synthesis to GDS, with detailed routing at 12 threads in 57 min (peak 44.9 GB) ending with no
violation. The routed ECO's first two rounds then ran on the final database, and sign-off measured the second
round's database. The block is not signed off at this pass. Setup misses by 50.5 ps at SS, one clock pin and two
data pins are over their slew limits, and quarter-load power is 40.61% of full load against 40%.

Repairs
-------

Each defect was found with input that keeps every host and link rule. Each repair has a bench case that fails on
the signed-off RTL (ab5f944) and passes on the repaired RTL, both with the testbench cases at 2a5e75b
(``signoff run signoff/barasat_sq.toml --only design,bench``):

================================================= ====================== ===================================================
defect                                            RTL                    bench on the signed-off RTL
================================================= ====================== ===================================================
round robin broken while the descriptor port      6c372d7                ``test=ready``: queue 40 served after queue 22, where
opens one cycle at a time, and dispatch idle                             queue 35 had its turn
after a port stall
dispatch of a bank stopped by grant reads of      6c372d7                ``test=partial``: line of record 6673 (slot 241)
partial lines and merging writes                                         not dispatched within 64 cycles of its write
a waiting request passed over by a requester      3e155dd, 67b5246       ``test=contention``: grant for record 1329 not
that keeps taking its slot                                               given within 106 cycles of record 1333
a register access issued again after a core       2db0f56                ``test=core_reset``: register 10 mismatch (record
reset, with its held data changing while sampled                         629), 0xFFFFFFFF for 0
================================================= ====================== ===================================================

The ``ready`` run stops at its first miss, the round-robin one. Its back-to-back rounds after a port stall were seen
to fail alone on the signed-off RTL with a copy of the generator that leaves out the round-robin rounds ("port idle
with dispatch_ready at 1 while 2 marked descriptors are still to come").

Two timed sections of the earlier runs follow the new timing. In the ``contention`` run a write timed into the
dispatch of a head's successor loses one filler write, because that line is now picked in the cycle after the head.
In the ``ready`` run the last round of the writes decoded in the cycle of their slot's pick gains two zero-byte
writes, which move the bank cycle count so that the pick still meets a grant read.

The mutants check at 2a5e75b first left two new survivors, a queue's next-slot readiness stuck
(``sq_complete``) and a stale line link ahead of an entry that leaves its line from the middle (``sq_tracker``). The
``ready`` run now stalls the port for every queue on its own, and the ``contention`` run makes that leave with the
entry ahead at every tracker index. Copies of the RTL with each fault at single queues and entries fail those runs.

CI function set at 2a5e75b
--------------------------

``make ci-function`` in the checkout: bench 16 of 16, coverage 99.77% of lines and 99.07% of branches (the tracker's
return of a woken request to waiting at the request stage is not reached, since only a line's first entry or the
owner's own request is woken), mutants 29 of 30 and 20 of 20 in control (the one survivor is the bridge's busy flag, as before), the model's tests, the four-state run, the ``counters`` run, both
proofs and every bad input as they must. The CI layout set (``make ci-layout`` on this pass's placed database)
passed as well.

Layout
------

=================================== ============================== ==============================
figure                              sixth pass (RTL f5c921d)       seventh pass
=================================== ============================== ==============================
cells after synthesis               84,197                         89,976
setup at the tree (placement        -10.3 ps (bank address trial)  -35.9 ps
parasitics, SS)
hold at the tree, FF                                               -26.0 ps
setup after the global-route        -40.0 ps (bank address trial)  -134.4 ps, -6.90 ns
repair, SS
register mean at global route, SS                                  622.9 ps (537.8 to 709.4 ps)
port registers off the mean at                                     86.5 ps
global route, SS
router violations                   0                              0
setup, final database, SS           -71.6 ps, 148 ep, -4.18 ns     -182.4 ps, 1,168 ep, -43.98 ns
hold, final database, SS / FF       -30.4 / -19.6 ps               -26.0 / -21.4 ps
shift hold, final database, SS / FF                                -3.3 / -9.5 ps
=================================== ============================== ==============================

The final database's figures are the routed ECO's "before" figures (extracted parasitics, both modes' constraints,
5% derates). The synthesis grew by 5,779 cells, most of them the tracker's lines. The worst paths run from the queue
head pointers of the dispatcher (``head[79]``) through the ready flags, the round-robin pick and the pick's match
with the write at decode into the write decode's outcome (``u_link_in.write_owed``, ``write_select``, the event
counters' inputs and ``m2s_rwd_credit``)::

    head[79]$_SDFFE_PP0P_/CLK        clock network delay 680.0 ps
    u_link_in.write_owed[1]/CLK      clock network delay 531.9 ps
    data arrival 1849.8 ps, required 1667.4 ps, slack -182.4 ps

The launching register sits behind the dispatcher's root gate and sees its clock 148 ps after the capturing one,
which is at the link's ungated subtree. This is the path family that the second ECO round met in the sixth pass by
moving the launching registers one level up the tree. The pick's match with the write now also passes the gate of
the chosen head's bank (Completion tracker and dispatcher, in the specification), one more mux on that path.

Routed ECO, first round
-----------------------

``make eco`` (``flow/tcl/eco.tcl`` unchanged, run ``eco_seventh_pass``) repaired the final database on its
estimates to setup -17.8 ps at SS on 17 endpoints and hold +10.7 ps at SS and +10.0 ps at FF, with 714 buffers added
and 558 cells resized. Its route of the whole design took 63 min at 12 threads (router 59 min, peak 42.4 GB,
violations by pass 40,301, 5,934, 4,167, 116, 3, 0). The stage's own extraction after the route::

    FIGURE eco after func slow setup wns_ps -75.2 tns_ps -2613.3
    FIGURE eco after func slow hold wns_ps 12.4 tns_ps 0.0
    FIGURE eco after func fast hold wns_ps 1.6 tns_ps 0.0
    FIGURE eco after func endpoints setup 118 hold 0
    FIGURE eco after shift fast hold wns_ps 10.4 tns_ps 0.0

The route lost 57 ps of setup against the repair's estimate. The worst paths now start at the write decode's
``u_link_in.write_empty`` and ``write_select`` registers. The stage's report listed 19 input pins over the 320 ps
slew limit, the scan-enable pins of the stage-gate clones (up to 334.8 ps, the nets that the third round buffered in the sixth
pass) and the scan input of ``u_link_in.write_buffer[2][353]`` (374.2 ps, behind the hold buffer ``hold25560``).

Routed ECO, second round
------------------------

The second round now also runs the third round's slew repair (``flow/tcl/eco_slew.tcl``, 85728a2), so that the
scan-enable nets are buffered ahead of its route instead of in a round of their own. ``make eco2`` (run
``eco2_seventh_pass``) took 96 min: the repair session 78 min, the route 55 min with pin access (router 51 min, peak
42.7 GB, violations by pass 40,519, 5,849, 4,016, 92, 11, 10, 10, 0). The repair::

    FIGURE eco slew nets 4 buffers 4
    FIGURE eco late_ports late 17 drivers_resized 3
    FIGURE eco late_ports moved 9 kept 0
    FIGURE eco useful_skew candidates 12 moved 8
    FIGURE eco midway func slow setup wns_ps 10.9 tns_ps 0.0
    FIGURE eco midway func slow hold wns_ps 15.0 tns_ps 0.0
    FIGURE eco midway func fast hold wns_ps 15.0 tns_ps 0.0
    FIGURE eco cells buffers_added 1711 resized 306 hold_mended 0 nets_rerouted 4406

The setup repair stopped at +10.9 ps, short of its 20 ps margin. After the route::

    FIGURE eco after func slow setup wns_ps -50.5 tns_ps -977.7
    FIGURE eco after func slow hold wns_ps 12.8 tns_ps 0.0
    FIGURE eco after func fast hold wns_ps 8.4 tns_ps 0.0
    FIGURE eco after func endpoints setup 66 hold 0
    FIGURE eco after clock_pins_over_bound 3

The route lost 61 ps against the estimate this time, three times the margin. The scan-enable nets came out under
the limit. The scan input's net did not, because the slew repair puts its buffer at the centre of the pins over the
bound, which for a single pin is next to that pin, and the slow edge comes from the long wire ahead of it.

Sign-off
--------

``make signoff FINAL_VARIANT=eco2 SIGNOFF_FLAGS=--record`` at bcecd03 took 57 min with the hand-off and the project
checks, beside a clean-clone CI run for its first 22 minutes::

    SIGNOFF FAIL barasat_sq (not signed off): 26 passed; failed: slack, clocks, electrical, rebuilt;
    not applicable: frozen, antenna, levels, record

    fail setup/func/SS: -0.050534 ns (at least 0), u_link_in.write_select[7]$_SDFF_PP0_/QN to
      u_home.write2_pipe$_SDFF_PP0_/D; 66 of 45042 endpoints miss, by 0.9777 ns in all
    fail slew/func/TT: 121.4 ps (at most 60), u_dispatch.ready_registered$_SDFF_PP0_/CLK; 1 of 21063 pins over
    fail slew/func/SS: 2 pins over; worst eco2_slew_326717/A 0.3517 ns (at most 0.32), hold25560/Y 0.3497 ns

The worst path runs from the link's ungated subtree (clock 602 ps) through a 39-load buffer of the write-select
decode and six levels of merge logic into the home engine's ``write2_pipe`` (clock 541 ps behind the home gate).
The rebuilt check failed because the committed views were the sixth pass's. The views of this database were then
committed, and ``signoff run --only lock,rebuilt`` passed on them.

Hold passes at every corner (SS +12.8 ps, TT +13.9 ps, FF +8.4 ps in both modes). LVS, DRC, the gate-level runs,
equivalence, crossings, IR drop and routing pass. IR drop at the full-load power of 103.19 mW is 1.85% on VDD
(12.97 mV) and 1.76% on VSS (12.33 mV).

The project checks pass except power. Quarter-load power is over its limit::

    FIGURE power_full_total_liberty_mw 82.170
    FIGURE power_quarter_total_liberty_mw 33.372
    FIGURE power_idle_standard_cell_pct 6.13
    FIGURE power_quarter_liberty_pct 40.61
    FIGURE power_quarter_stated_pct 40.27

At quarter load the clock takes 12.64 mW against 22.01 mW at full load (57%). Before the repairs the ratio was
39.57% (run ``eco3_sixth_pass``). The gates are now asked for a cycle ahead, when the port frees a place and for
the other bank when a queue's next slot is complete, so they stay open for more cycles between lines. That cause is
reasoned from the RTL change and the clock share, and no run has split the power by gate.

Other figures of this database: SLVT 7.71% of 108,619 cells, floorplan utilization 54.24%, scan shift through all
16 chains passes, the hand-off models agree with the block's own port timing at SS (worst 1.04 ps) and FF
(0.92 ps), register insertion at SS 578.9 ps mean (489.9 to 652.0 ps) with port registers within 45.3 ps of the
mean.

The pictures runs/units.png and runs/routed.png (``make picture-units`` and ``make routed-picture`` with
``FINAL_VARIANT=eco2``) and the IR-drop maps are of this database.

The new LEF keeps every pin on its edge, but 2,058 of the 2,127 pins moved along it against the sixth pass's view
(median 18.6 um, up to 122.5 um), since the flow places pins afresh from each netlist.

Open
----

* Setup at SS, -50.5 ps on 66 endpoints. Each full route has moved setup by 57 to 61 ps against the repair's
  estimate at this pass. A further ECO round with a 20 ps margin is unlikely to close this. Moving the useful-skew
  and port moves ahead of the flow's route, or raising the margin to the drift seen, are the candidates.
* The clock pin of ``u_dispatch.ready_registered`` at 121.4 ps of slew at TT. It is a port register that the
  second round's late-port repair moved off its leaf net (``clknet_leaf_7_dispatch_clock_regs``) to the net above,
  and that move does not bound the slew on the net that it joins.
* The scan input net behind ``hold25560``. Its driver must be made stronger, or the buffer placed near the
  driver.
* Quarter-load power at 40.61%, which needs a change of the gate requests or their hold time, and a new layout.
* Not run at this pass: the third ECO round and flat timing at a top level.
