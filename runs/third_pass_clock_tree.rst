Third pass: clock tree, setup and hold to global route
======================================================

The third pass (run ``third_pass``) takes the RTL with the link queues' fixed fields driven at the ports (f4d37c1)
through the flow at 40f2244 with ``NUM_CORES=8``, to global route. It answers the first three classes of the
second pass's misses: the clock tree, setup at SS and hold. It was judged at the tree and at global route, and it was
not routed in detail, so no sign-off figure below belongs to it.

Cause
-----

The second pass's tree put the registers' clock at a mean of 641 ps at SS (routed) with 231 ps between the earliest
and the latest register. Its own report shows where the time went, here for a bank register on placement
parasitics::

    2   21.7   95.7   55.6   55.6 ^ core_clk (in)
    2    6.2   20.3   48.0  103.6 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
    2   10.3   20.7   33.1  136.8 ^ clkbuf_1_1__f_core_clk/Y (BUFx12_ASAP7_75t_L)
    2   10.6   21.1   37.0  173.8 ^ clkbuf_leaf_3_core_clk/Y (BUFx12_ASAP7_75t_L)
    2   12.8  198.0  108.5  282.2 ^ u_gate_home.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    2    5.0   23.3   64.7  346.9 ^ clkbuf_0_home_clock/Y (BUFx12_ASAP7_75t_L)
    3   12.9   23.0   34.9  381.9 ^ clkbuf_1_1__f_home_clock/Y (BUFx12_ASAP7_75t_L)
    3   10.2   20.9   36.3  418.2 ^ clkbuf_leaf_21_home_clock/Y (BUFx12_ASAP7_75t_L)
    1    1.5   27.0   34.3  452.5 ^ _140706_/GCLK (ICGx1_ASAP7_75t_R)
    2   13.5   24.4   35.1  487.5 ^ clkbuf_0__077469_/Y (BUFx12_ASAP7_75t_L)
    2   10.8   21.9   36.9  524.4 ^ clkbuf_1_1_0__077469_/Y (BUFx12_ASAP7_75t_L)
    2   10.7   21.2   39.7  564.0 ^ clkbuf_2_3_0__077469_/Y (BUFx12_ASAP7_75t_L)
   14   50.8   62.7   44.0  608.1 ^ clkbuf_3_6_0__077469_/Y (BUFx12_ASAP7_75t_L)
    9   10.4   24.2   82.1  690.2 ^ clkbuf_leaf_58__077469_/Y (BUFx12_ASAP7_75t_L)

Three causes stand out. The root gates were ICGx1 cells (108 ps at 198 ps of slew) and were reached through the whole
H-tree of the port's net, since the tree builder takes every sink of a net to one depth. The stage gate ``_140706_``
drove 617 registers spread over 162 x 222 um, with five levels of BUFx12 below it, so its enable was checked some
240 ps ahead of its registers; the worst setup path of the second pass ended on such an enable. And the ungated
branch (the inbound write buffer's eight stage gates of 640 registers each, on the port's net) was padded by 13 to
16 delay buffers of 24 ps to match the gated branches.

Fix
---

* Stage gates are split by location into clones of at most 48 registers within 40 um (width plus height), after
  global placement and before the scan chains are stitched (``flow/tcl/stage_gates.tcl``).
* The root gates and the macro gates are ICGx5, and each macro gate is placed beside its macro's clock pin.
* Every load of ``core_clk`` but the five root gates hangs behind one buffer at the pin, so the tree builder builds
  the ungated branch as a subtree and balances it against the root gates' subtrees. The hand trim of the ungated
  branch is gone.
* The tree builder clusters clock gates by 16 within 50 um instead of by four within 168 um.
* Each root gate's enable OR gate takes its inputs from the heads of their buffer trees and is placed beside the
  gate after the tree, since the tree builder moves the gate to the centre of the net it drives.
* Setup is repaired after the tree and after global routing, each bounded, and hold after the tree on placement
  parasitics and once more on global-route parasitics, each bounded.
* The flow constraints give ``core_rst_n``'s synchronizer bypass, used only in shift, the shift budget.

The specification's Clock tree section gives the structure and the enable budget of each gating level, and the
design review's C1 to C6 list what a review of the changed clock plan found and what was done with it.

Trials
------

Each trial built the tree on a copy of a placed database and stopped at the tree. Figures are at SS on placement
parasitics with the functional constraints: the register clock arrival (mean, and earliest to latest) and the clock
pins over 60 ps of slew (the limit holds at TT).

=================================================== ============ ========= ============= =================
tree                                                placement    mean (ps) spread (ps)   pins over 60 ps
=================================================== ============ ========= ============= =================
second pass                                         second pass  656       218
clones of 24, ungated buffer, ICGx5 root gates      second pass  554       178
as above, clone tree-gates clustered 16 within 50   second pass  553       147
clones of 48                                        second pass  533       139
clones of 96                                        second pass  530       110
clones of 48                                        third pass   605       150           869
clones of 48 within 40 um, made at the tree         third pass   595       190           138
clones of 48 within 40 um, made before stitching    third pass   561       161           220
=================================================== ============ ========= ============= =================

Cloning by count alone left groups stretched across a bank, whose leaf nets gave clock pins up to 159 ps of slew
at SS. The area bound cures that at the cost of more clones and a wider spread, because a clone of a few registers
gets no tree of its own and the tree builder pads it with delay buffers.

After the tree and its repair
-----------------------------

``scripts/clock_report.tcl`` on the tree after repair (``4_cts.odb``), placement parasitics, one corner a session,
against the second pass's routed database:

=========================================== ================= ================= ================= =================
figure                                      second pass, SS   third pass, SS    second pass, FF   third pass, FF
                                            (routed)          (placement)       (routed)          (placement)
=========================================== ================= ================= ================= =================
register clock mean (ps)                    641.1             560.7             379.7             334.8
earliest to latest register (ps)            230.8             160.6             174.1             86.6
port registers, farthest from the mean (ps) 61.3              51.0              41.8              33.0
macros, farthest from the mean (ps)         74.2              43.0              46.2              29.9
=========================================== ================= ================= ================= =================

On the same database at TT, 7 of 22,020 clock pins are over 60 ps of slew (worst 62.2 ps, all on the clock inputs of
clones), where the second pass had 30 register pins at up to 184 ps after routing. The tree holds 4,648 buffers.

Setup repair after the tree, bounded at 100 moves, took 448 s::

    final |  2 |  311 |  74 |  0 |  5 | +0.0% | -10.526 | -77819.8 | -25.4 | 3 | u_home.booked2\[1\]$_SDFF_PP0_/D

Hold repair after the tree, at a 20 ps margin, started from 19,309 endpoints, -122.9 ps and -62.9 ns, and stopped at
its bound of 3% of the instances::

    final |  11 | 3047 |  0 | +1.8% | -35.765 | -95.926 | capture0[68]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 3047 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

that is 3,047 hold buffers against 12,660 in the second pass. The endpoint that it cannot mend is a shift path
from the outbound pipes' registers (``u_link_out.drs_queue[641]``) to a bank register (``capture0[68]``), where a
chain passes from one root gate's registers to another's: at FF, placement parasitics, the capturing register is
clocked 113 ps after the launching one. Before the cloning moved ahead of stitching, the same repair on
global-route parasitics started from 19,971 endpoints and -92.1 ns and stalled at -4.3 ns after 40 minutes, on
links between clones of one gate that sat up to 120 ps apart.

Global route
------------

No overflow, at 31.6% usage (M2 38.4%, M3 46.4%, M7 15.4%), with 1,281,486 um of wire on 98,670 nets and 106,599
instances. ``repair_design`` on global-route parasitics found 110 slew violations, resized 6 instances and inserted
202 buffers in 105 nets. Setup on global-route parasitics read much worse than on placement parasitics right after
the tree, as in the second pass::

       0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -163.166 | -86164.4 | -89334.3 | 1369 | u_home.booked2\[0\]$_SDFF_PP0_/D

Setup repair at global route, bounded at 60 moves, took 660 s::

    final |  2 |  639 |  37 |  0 | 21 | +0.0% | -51.076 | -81259.5 | -1464.8 | 51 | u_link_in.request_select\[0\]$_SDFF_PP0_/D

Hold on global-route parasitics, at the 20 ps margin, then started from 13,143 endpoints, -34.5 ps and -2.50 ns
(against -92.1 ns in the trial with the clones made at the tree)::

    [INFO RSZ-0046] Found 13143 endpoints with hold violations.
        0 |  0 |  0 |  0 | +0.0% | -34.506 | -2504.910 | capture0[68]$_DFF_P_/SI
      100 |  0 | 145 |  0 | +0.1% | -12.358 |  -864.725 | u_link_in.write_port[632]$_DFF_P_/D

The repair reached no hold miss (TNS 0) after 380 moves and 211 buffers, went on toward the 20 ps margin to +15.6 ps
of worst slack by 1,370 moves, and then added buffers with no gain, as after the tree, until its bound stopped it
(2,137 hold buffers, RSZ-0060, caught as FLW-0932). The stage took 2,225 s for ``route.tcl`` alone. Its figures on
global-route parasitics, one session with both corners::

    FIGURE grt slow setup wns_ps -61.0 tns_ps -1530.7
    FIGURE grt slow hold wns_ps 17.7 tns_ps 0.0
    FIGURE grt fast setup wns_ps 304.1 tns_ps 0.0
    FIGURE grt fast hold wns_ps 7.8 tns_ps 0.0
    FIGURE grt slow core_clk registers count 20520 min_ps 496.2 max_ps 663.3 skew_ps 167.1 off_mean_ps 85.5 mean_ps 581.7
    FIGURE grt slow core_clk port_registers count 1864 min_ps 533.0 max_ps 622.2 skew_ps 89.2 off_mean_ps 48.7 mean_ps 581.7
    FIGURE grt fast core_clk registers count 20520 min_ps 298.2 max_ps 406.6 skew_ps 108.5 off_mean_ps 56.7 mean_ps 349.9
    FIGURE grt inserted rebuffer 111 clkbuf 4648 clkload 1559 delaybuf 258 hold 7426

The hold margin of 20 ps is the second pass's: its routed hold misses (-40.8 ps at FF) came after a repair on
placement parasitics only, and a margin taken from a routed result of this tree has yet to be set.

RTL check
---------

The RTL change f4d37c1 was proved equal at the ports to the RTL at 4adb67e with Yosys (equiv_make, equiv_simple,
equiv_induct, flattened at ``TRACKER_ENTRIES`` 48; 49,215 of 49,215 cells proven in 33 min), and the proof fails on
a copy with ``drs_message[515:512]`` inverted in bit 0. Sign-off's rtl check, run alone from a copy of the
configuration that points at the second pass's final database (``signoff run ... --only rtl``, 287 s), then
gave::

    outputs    1246 of 1246 outputs proved equal to the RTL
    registers  20790 of 20790 registers' next states proved equal to the RTL
    pending/*  nothing fails under the pending row barasat_sq:rtl: remove the row

so the row was removed from ``signoff/pending``.

Not done
--------

* Insertion stays near 560 ps at SS against the aim of about 350 ps. The rest lies in the port's own input (about
  50 ps into 21 fF), padding of 70 to 230 ps that the tree builder puts ahead of the root gates and on the ungated
  branch to balance them, and two buffer levels below every clone.
* The pass was not routed in detail, so nothing here is a sign-off figure: setup and hold on extracted parasitics,
  clock-pin slew at TT, port-register skew and the routed ECO stay to be measured.
* The root gates are not beside the clock pin, as the plan places them: the tree builder moves them to the centre of
  the net each drives.
