Routed ECO, second round, on the sixth pass
===========================================

Run ``eco2_sixth_pass``: ``make eco2`` at b09879c on the first round's routed database (run ``eco_sixth_pass``),
then ``make signoff SIGNOFF_FLAGS=--record`` with ``FINAL_VARIANT`` at its new default ``eco2`` (committed in
d02cfd8). The repair and route ran at
12 threads; nothing else large ran beside the route.

Cause
-----

The first round met setup and hold on its estimates before its route (+0.1 ps setup, +10 ps hold margin), and the
route of every net then lost up to 35 ps of setup and 12.5 ps of hold. Its misses came from three launch registers:
``reentry_valid`` (29 of the 59 endpoints, clocked 76 ps after the capturing write-select registers), ``tracker_slot[1]``
and ``bisnp_message[58]``. 153 port registers lay beyond 58.8 ps of the register mean at SS: the inbound
``write_port`` and ``response_port`` registers up to 60 ps early, and the outbound ``s2m_drs_data`` registers up to
72.3 ps late, behind stage-gate clones whose tree above them had buffers at 54 to 63 ps of output slew. The first
round's shift mode held ``scan_en`` at 1 through the clock gates' test enables, so that the timer passed no clock edge
through a gate: it read +8.6 ps of hold at FF where sign-off read -2.5 ps (``scan_in[0]`` into
``u_link_in.write_port[72]``).

Fix (``flow/tcl/eco2.tcl``)
---------------------------

* Margins of 20 ps for setup and 15 ps for hold, for the route's drift.
* Each BUFx12 above a late port register whose output slew at SS is over 40 ps takes BUFx24 (4 buffers).
* Port registers more than 45 ps early get a BUFx4 ahead of them per leaf net (18 buffers); port registers more than
  45 ps late take their clock from the net above their leaf buffer where that level is not early and their setup
  paths keep the margin (62 moved, 2 kept: they hang on a gate's output directly); 5 leaf buffers were left without
  loads and removed.
* Useful skew: a register that launches paths under the setup margin takes its clock one level up where that raises
  the worse of its launch and capture slack by 5 ps or more and its hold paths lose at most 15 ps beyond their slack.
  Six of nine candidates moved, among them ``reentry_valid`` (33.9 ps earlier: its launch slack from -35.4 to -1.5 ps,
  its capture slack from 35.7 to 1.8 ps); three were kept for their hold.
* The shift mode holds ``scan_en`` at the flip-flops' scan enables only and leaves its own paths untimed, so that
  the gates pass the clock.

The repair session took 29 min::

    FIGURE eco before func slow setup wns_ps -35.4 tns_ps -924.9
    FIGURE eco before func slow hold wns_ps -1.6 tns_ps -1.9
    FIGURE eco before shift slow hold wns_ps -1.6 tns_ps -1.9
    FIGURE eco late_ports late 163 drivers_resized 4
    FIGURE eco port_skew buffers 18
    FIGURE eco late_ports moved 62 kept 2
    FIGURE eco useful_skew candidates 9 moved 6
    FIGURE eco moved func slow setup wns_ps -30.7 tns_ps -512.4
    FIGURE eco midway shift slow hold wns_ps 15.9 tns_ps 0.0
    FIGURE eco midway shift fast hold wns_ps 15.0 tns_ps 0.0
    FIGURE eco midway func slow setup wns_ps 20.0 tns_ps 0.0
    FIGURE eco midway func slow hold wns_ps 15.9 tns_ps 0.0
    FIGURE eco midway func fast hold wns_ps 15.0 tns_ps 0.0
    FIGURE eco cells buffers_added 1703 resized 179 hold_mended 0 nets_rerouted 3957

The shift-mode hold repair, which now sees the scan links behind the gates, added 1,623 of the 1,703 buffers.

Route
-----

The route stage removed the wires of all 97,135 signal nets and routed the design again: pin access 3 min, the router
44 min 32 s, peak 40.5 GB, violations by pass 35,527, 4,478, 2,942, 64, 8, 8, 0. The stage's own extraction after it::

    FIGURE eco after func slow setup wns_ps 1.3 tns_ps 0.0
    FIGURE eco after func slow hold wns_ps 12.1 tns_ps 0.0
    FIGURE eco after func fast hold wns_ps 7.3 tns_ps 0.0

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (41 min with the hand-off and the project checks)::

    SIGNOFF FAIL barasat_sq (not signed off): 27 passed; failed: slack, clocks, electrical;
    not applicable: frozen, antenna, levels, record

slack and clocks failed only on their pending rows ("nothing fails under the pending row ... remove the row"): every
slack and clock item passed, and both rows are removed. electrical failed on four test-enable pins of stage-gate
clones at SS, up to 330.4 ps against 320 ps (``_140488_/SE``), two at TT and six at FF, on two ``scan_en`` nets; it now
stands in ``signoff/pending``. All project checks passed, each with its bad input.

=================================== ============================== ==============================
figure                              first round (eco_sixth_pass)   second round (eco2_sixth_pass)
=================================== ============================== ==============================
setup, func, SS                     -35.4 ps, 59 ep, -0.92 ns      +1.3 ps
setup, func, TT / FF                +187.8 / +261.2 ps             +187.9 / +260.6 ps
hold func, SS / TT / FF             -1.6 / +8.2 / -0.2 ps          +12.1 / +10.0 / +7.3 ps
hold shift, SS / TT / FF            -1.6 / +0.7 / -2.5 ps          +12.1 / +10.0 / +7.3 ps
slew over 320 ps, SS / TT / FF      none                           4 / 2 / 6 pins, worst 330.4 ps
clock-pin slew at TT                47.5 ps                        47.4 ps
port registers off mean, SS         72.3 ps, 153 over 58.8 ps      53.8 ps, none over
port registers off mean, TT / FF    50.1 / 38.0 ps                 40.3 / 31.9 ps
register mean and spread, SS        557.7 ps, 460.9 to 634.7 ps    557.5 ps, 461.4 to 633.4 ps
register mean and spread, FF        338.6 ps, 282.5 to 397.0 ps    339.2 ps, 283.2 to 397.9 ps
IR drop VSS / VDD                   1.89% / 1.76%                  1.90% / 1.76%
power, full load (sign-off)         99.75 mW                       99.91 mW
full load, make power (Liberty)     78.79 mW                       78.95 mW
quarter load, Liberty / stated      39.57% / 39.13%                39.57% / 39.13%
idle standard-cell power            5.35%                          5.35%
cells, SLVT share                   98,986, 5.37%                  100,684, 5.40%
hold buffers (HB cells)             4,563                          6,211
wire length, router violations      1,075,160 um, 0                1,075,980 um, 0
=================================== ============================== ==============================

The worst setup path at SS now ends at ``u_home.booked2[1]`` (+1.3 ps), and the worst hold path at every corner is a
scan link from ``u_link_in.write_buffer[0][19]`` into ``u_link_out.drs_queue[564]``. The latest port register is
``s2m_drs_data[536]``, one of the two that hang on a gate's output.

Not run: timing at a top level.
