Routed ECO, third round (slew), on the sixth pass
=================================================

Run ``eco3_sixth_pass``: ``make eco3`` at 54a34c9 on the second round's routed database (run ``eco2_sixth_pass``),
then ``make signoff SIGNOFF_FLAGS=--record`` with ``FINAL_VARIANT`` at its new default ``eco3``. The repair and the
route ran at 12 threads, with nothing else large beside the route.

Cause
-----

After the second round's route, sign-off's electrical check read 4 pins over the 320 ps slew limit at SS (worst
330.4 ps at ``_140488_/SE``), 2 at TT and 6 at FF, all test enables (SE) of stage-gate clones on two ``scan_en``
nets. net18157 is driven by a BUFx16f (``wire18167``) at 96.4, 94.8 um and reaches 24 gates as far as 35.2, 10.0 um;
the slew at its far pins is about the same at SS and FF (330.4 and 327.5 ps), which points to the wire rather than the
driver. The first round's database had no pin over any limit.

Fix (``flow/tcl/eco3.tcl``)
---------------------------

Every input pin at 305 ps or more with both corners loaded (15 ps under the limit) is taken, except a data pin whose
setup slack is under 30 ps (none was). Each net's such pins get a BUFx6f at their centre, which then drives them; the
detailed placement moves only the new cells. No timing repair runs::

    FIGURE eco before func slow setup wns_ps 1.3 tns_ps 0.0
    FIGURE eco before func slow hold wns_ps 12.1 tns_ps 0.0
    FIGURE eco before func fast hold wns_ps 7.3 tns_ps 0.0
    eco slew: net18157, 6 pins behind eco3_slew_025848
    eco slew: u_home.write_message[118], 1 pins behind eco3_slew_125849
    eco slew: net18173, 7 pins behind eco3_slew_225850
    eco slew: net22395, 17 pins behind eco3_slew_325851
    FIGURE eco slew nets 4 buffers 4

A trial before this stage kept every other net's wires: ``global_route -start_incremental`` before the buffers,
``-end_incremental`` after them, and ``detailed_route``. The router took guides for all 100,000 nets again, reached
37.0 GB at 20% of its first pass with 41 GB of the machine in use, and was stopped. The stage therefore routes the
whole design again, as the earlier rounds do.

Route
-----

Pin access 3 min 34 s, the router 54 min 35 s at 12 threads, peak 40.7 GB, violations by pass 35,064, 4,411, 3,026,
79, 5, 5, 0. The stage's own extraction after it::

    FIGURE eco after func slow setup wns_ps 4.9 tns_ps 0.0
    FIGURE eco after func slow hold wns_ps 11.9 tns_ps 0.0
    FIGURE eco after func fast setup wns_ps 262.6 tns_ps 0.0
    FIGURE eco after func fast hold wns_ps 8.1 tns_ps 0.0

and no slew, capacitance or fanout violator at either corner.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` with the electrical pending row removed (about 37 min with the hand-off and
the project checks); the configuration, views and pending list it read are committed as 3a8a427::

    SIGNOFF PASS barasat_sq: 30 passed; not applicable: frozen, antenna, levels, record

All project checks passed, each with its bad input.

=================================== ============================== ==============================
figure                              second round (eco2_sixth_pass) third round (eco3_sixth_pass)
=================================== ============================== ==============================
setup, func, SS                     +1.3 ps                        +4.9 ps
setup, func, TT / FF                +187.9 / +260.6 ps             +188.3 / +262.8 ps
hold func and shift, SS / TT / FF   +12.1 / +10.0 / +7.3 ps        +11.9 / +10.4 / +8.1 ps
slew over 320 ps, SS / TT / FF      4 / 2 / 6 pins, worst 330.4 ps none (worst 310 ps at SS)
clock-pin slew at TT                47.4 ps                        47.4 ps
port registers off mean, SS/TT/FF   53.8 / 40.3 / 31.9 ps          54.4 / 40.7 / 32.3 ps
register mean and spread, SS        557.5 ps, 461.4 to 633.4 ps    557.4 ps, 460.6 to 634.2 ps
register mean and spread, FF        339.2 ps, 283.2 to 397.9 ps    339.1 ps, 282.6 to 397.9 ps
IR drop VSS / VDD                   1.90% / 1.76%                  1.90% / 1.76%
power, full load (sign-off)         99.91 mW                       99.91 mW
quarter load, Liberty / stated      39.57% / 39.13%                39.57% / 39.13%
idle standard-cell power            5.35%                          5.35%
cells, SLVT share                   100,684, 5.40%                 100,688, 5.40%
hold buffers (HB cells)             6,211                          6,211
wire length, router violations      1,075,980 um, 0                1,076,080 um, 0
mutants (all, control)              29 of 30, 20 of 20             29 of 30, 20 of 20
hand-off models, worst setup diff.  1.23 ps SS, 0.90 ps FF         1.32 ps SS, 0.97 ps FF
=================================== ============================== ==============================

The worst setup path at SS runs from ``tracker_slot[4]`` to a stage gate's enable (``_140432__clone4/ENA``); the worst
hold path at every corner is the scan link from ``u_link_in.write_buffer[0][19]`` into ``u_link_out.drs_queue[564]``;
the worst slew is 310 ps at ``capture1[48]/SI`` at SS.

Not run: timing at a top level; a clean-checkout ``make signoff`` from synthesis (this run started from the build
folder's stages, whose input hashes were unchanged; the first round's stage hashes were renewed by hand once its
procedures had moved, unchanged, into ``flow/tcl/eco_procs.tcl`` at f6b240d, so that make did not repeat that round).
