Integration notes
=================

Barasat-SQ sits between the CXL link layer of one host port, which abuts its west edge, and the transport engine,
which abuts its east edge. The register port, the clocks, the resets and the scan ports are on the south edge, and the
north edge has no pins. The DPU carries four copies, one for each host port.

The views in ``views/`` are of the routed ECO's second round of the eighth pass (run ``eco2_eighth_pass``, RTL
1492e15), the RTL with the repairs of the dispatcher, the tracker's waiting lines, the woken request, the register
bridge and the tracker's gated line-order registers. The RTL has since been repaired again (81166a1: a grant read's
wait for its bank cycle is bounded, and the waiting check holds a slot's writes until its next request is woken),
with no change at the ports, and no database of that RTL has been handed off. The eighth pass's database is not
signed off. Its sign-off run ended
``SIGNOFF FAIL`` on setup (-36.8 ps at SS) and one clock pin's slew (60.05 ps at TT against 60 ps), with both
listed as pending (Open items). Its power, IR drop and hold pass, as does every other check once these views are
committed (the run's rebuilt check compared the seventh pass's views). The views of the seventh
pass's second round (run ``eco2_seventh_pass``) were committed at aed4bce. The last
signed-off database is the routed ECO's third round of the sixth pass (run ``eco3_sixth_pass``, measured state
3a8a427), of the RTL before those repairs, whose views were committed at 3a8a427. Release 1.0 (commit 20adfed) handed over the fifth pass's final
database, whose sign-off run ended ``SIGNOFF FAIL``; its rows are kept where the top may still hold its views. Every
figure names its run, and a later run replaces the rows of the runs between the two. The margins left to the top are
in Open items below.

Pins
----

================ ===== ===== ===== =========================================
group            edge  layer pins  span along the edge (um)
================ ===== ===== ===== =========================================
link channels    west  M4    1,484 3.180 to 247.308
descriptor port  east  M4    520   1.260 to 135.180
register port    south M5    83    0.780 to 14.316
clocks           south M5    2     3.276 (``core_clk``), 6.732 (``mgmt_clk``)
resets           south M5    2     49.164 (``core_rst_n``), 2.412 (``mgmt_rst_n``)
scan             south M5    34    2.892 to 42.444
================ ===== ===== ===== =========================================

The table is taken from the pin placements in the final DEF of run ``eco2_eighth_pass``, measured from the
south-west corner of the die (y on the west and east edges, x on the south edge). Each pin is 0.084 by 0.024 um on M4 or 0.024 by
0.084 um on M5, and neighbouring pins are at least 0.096 um apart. The flow fixes the edge of each group in the
floorplan and places the pins after a first global placement, next to their port registers, so the positions move
from run to run. In the earlier runs every group had the same edge, layer and count. In run ``eco3_sixth_pass``
``core_clk`` stood at 19.980 um and ``mgmt_clk`` at 29.580 um, and 2,058 of the 2,127 pins have moved along their
edge since (median 18.6 um, up to 122.5 um). The top should take the positions from the abstract of the run that it integrates.

Link layer
----------

The link layer delivers the six channels unpacked, as described in the interface document (Link channels). It must:

* send an inbound message only against a credit, and hold no more than 8 request, 8 request-with-data and 4
  back-invalidate response credits;
* be able to send within four cycles of a credit pulse (pulse on the pins in cycle c, message on the pins in cycle
  c+4) if the full rate of one line per cycle is wanted, because the inbound buffers are sized for that credit loop;
* keep no more than 63 credits outstanding at the block on each outbound channel. The block's counter stops at 63, and
  a further pulse is lost until the next core reset;
* give ``s2m_bisnp_credit`` as the host frees its snoop entries, because no slot is dispatched, recalled or not, while
  four snoops wait for it (interface document, Normal operation);
* reset its credit state with ``core_rst_n`` (see Resets).

A credit pulse on ``s2m_*_credit`` is registered at the port before it reaches the counter, so a message that waits
for it is on the pins at the second rising edge after the edge that samples the pulse.

Transport engine
----------------

``dispatch_ready`` acts in the cycle in which it is sampled (interface document, Descriptor port). It drives the load
enables of the 519 bits of the descriptor port register and the read pointer of the descriptor queue, so it must come
straight from a flip-flop in the transport engine near the east edge. ``dispatch_valid``, ``dispatch_data`` and
``dispatch_queue`` leave from that port register.

Register port
-------------

The register port is a level request with a one-cycle acknowledge on ``mgmt_clk`` (interface document, Register
port). With both clocks at speed, ``reg_ack`` rises at the fifth rising edge of ``mgmt_clk``, counted from the first
rising edge after ``reg_req`` rises, against the 16 cycles that the interface document allows. Software sets the
window base before the host is given the window, and again after every core reset, which returns it to zero. It may
disable a queue at any time without losing a descriptor.

Port budgets
------------

In the functional mode (``func.sdc``) every signal port but the resets and the test controls is timed against the clock
of its port registers:

=============== ============== ======== =========== ============ ========== ======
interface       ports          clock    input delay output delay driver     load
=============== ============== ======== =========== ============ ========== ======
link channels   ``m2s_*``,     core_clk 0 to 470 ps 0 to 470 ps  BUFx4      4 fF
                ``s2m_*``
descriptor port ``dispatch_*`` core_clk 0 to 590 ps 0 to 590 ps  BUFx4      8 fF
register port   ``reg_*``      mgmt_clk 0 to 4.5 ns 0 to 4.5 ns  BUFx2      4 fF
=============== ============== ======== =========== ============ ========== ======

The drivers are the kit's ``BUFx4_ASAP7_75t_R`` and ``BUFx2_ASAP7_75t_R``, and ``BUFx4_ASAP7_75t_R`` also drives the
clock, reset and test inputs. Each delay counts from the mean clock arrival at the block's registers of that clock
(see Clock insertion delay). The maximum is the share of the period that the top may take. An input must settle at
the pin within 470 ps of that arrival (590 ps, 4.5 ns), and an output leaves 470 ps from the pin to the capturing
register of the top, setup included. The minimum of 0 is the hold side. An input must not change at the pin before
that arrival, and the top may not require an output to hold beyond it. The rest of each period, less the
uncertainty, is left to the block (specification, Timing budget).

The block was closed with these margins, which the outside budgets do not include:

* clock uncertainty of 35 ps for setup on ``core_clk`` and 300 ps on ``mgmt_clk``, and 8 ps for hold on both;
* derates of 5% on cells and nets, early and late, and 10% on the SRAM macros, which have a typical view only.

The resets are asynchronous in the functional mode. Inside the block each is bounded by one period of its clock
up to its synchronizer and has no hold check, so the top owes them no timing.

In scan shift (``shift.sdc``) both clocks have a period of 10 ns, and every input and output is timed from 0 to 5 ns
against one of them, with BUFx4 drivers and 4 fF loads. The link channels, the descriptor port,
``core_rst_n``, ``scan_en``, ``test_mode`` and chains 0 to 14 are on ``core_clk``. The register port, ``mgmt_rst_n``
and chain 15 are on ``mgmt_clk``.

Clock insertion delay
---------------------

``core_clk`` runs at 850 MHz (1176 ps) and ``mgmt_clk`` at 100 MHz, with no phase relation. The only crossing between
them is the register bridge, which is constrained inside the block. The top balances its registers at the ports
to the mean register arrival below, or takes the difference out of the port budgets.

================= ======== ====== ========= ==================== ==========================
run               clock    corner mean (ps) registers, earliest  port registers, farthest
                                            to latest (ps)       from the mean (ps)
================= ======== ====== ========= ==================== ==========================
eco2_eighth_pass  core_clk SS     571.3     502.3 to 646.9       48.4 (1,868 registers)
eco2_eighth_pass  core_clk FF     351.3     304.0 to 413.4       48.7
eco2_eighth_pass  mgmt_clk SS     124.9     116.7 to 139.3       14.4 (all 134 registers)
eco2_eighth_pass  mgmt_clk FF     72.6      67.8 to 80.7         8.1 (all 134 registers)
eco2_seventh_pass core_clk SS     578.9     489.9 to 652.0       45.3 (1,868 registers)
eco2_seventh_pass core_clk FF     354.2     305.7 to 406.3       35.6
eco2_seventh_pass mgmt_clk SS     122.2     114.8 to 135.2       13.0 (all 134 registers)
eco2_seventh_pass mgmt_clk FF     71.2      67.1 to 78.4         7.2 (all 134 registers)
eco3_sixth_pass   core_clk SS     557.4     460.6 to 634.2       54.4 (1,864 registers)
eco3_sixth_pass   core_clk FF     339.1     282.6 to 397.9       32.3
eco3_sixth_pass   mgmt_clk SS     123.7     116.2 to 135.0       11.3 (all 134 registers)
eco3_sixth_pass   mgmt_clk FF     72.7      68.4 to 77.8         5.1 (all 134 registers)
release 1.0       core_clk SS     543.4     440.9 to 656.7       48.6
release 1.0       core_clk FF     336.8     274.0 to 432.8       39.9
release 1.0       mgmt_clk SS     125.4     118.3 to 137.3       12.0 (all 134 registers)
release 1.0       mgmt_clk FF     73.2      69.4 to 79.5         6.3 (all 134 registers)
================= ======== ====== ========= ==================== ==========================

Every row comes from ``scripts/clock_report.tcl`` (``make clock-report``) on the final database with its extracted
parasitics, one corner a session; the rows of runs ``eco2_eighth_pass``, ``eco2_seventh_pass`` and
``eco3_sixth_pass`` from the project checks of their sign-off runs. The twelve macros' clock pins lie within 43.7 ps
of the register mean at SS (541.1 to 615.0 ps) and 27.5 ps at FF in run ``eco2_eighth_pass``, within 58.1 ps at SS
(573.9 to 637.0 ps) and 21.7 ps at FF in run ``eco2_seventh_pass``, and within 60.9 ps at SS and 32.1 ps at FF in run
``eco3_sixth_pass``. The report times the clocks with ``func.sdc``, which the flow's constraints include, and so counts the BUFx4
that it puts on the clock ports. Sign-off's clocks check holds each port register within
58.8 ps, 5% of the period, of the mean.

The timing models carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. Because they are
written without the drivers and derates of ``func.sdc`` (see Hand-off views), their figures differ from the arrivals
above. The views hold, for the rising edge:

================= ======== ====== ============ ============
run               clock    corner minimum (ps) maximum (ps)
================= ======== ====== ============ ============
eco2_eighth_pass  core_clk SS     459.2        624.8
eco2_eighth_pass  core_clk FF     287.6        409.0
eco2_eighth_pass  mgmt_clk SS     98.7         126.3
eco2_eighth_pass  mgmt_clk FF     60.0         75.3
eco2_seventh_pass core_clk SS     450.1        627.8
eco2_seventh_pass core_clk FF     290.6        400.3
eco2_seventh_pass mgmt_clk SS     98.7         123.9
eco2_seventh_pass mgmt_clk FF     59.9         73.6
eco3_sixth_pass   core_clk SS     421.7        611.2
eco3_sixth_pass   core_clk FF     268.0        393.5
eco3_sixth_pass   mgmt_clk SS     100.4        124.0
eco3_sixth_pass   mgmt_clk FF     61.3         73.1
release 1.0       core_clk SS     403.0        637.5
release 1.0       core_clk FF     259.1        429.9
release 1.0       mgmt_clk SS     100.8        124.7
release 1.0       mgmt_clk FF     61.7         74.3
================= ======== ====== ============ ============

The rows of run ``eco2_eighth_pass`` are read from the views committed in ``views/`` with them, those of run
``eco2_seventh_pass`` from the views committed at aed4bce, and those of run
``eco3_sixth_pass`` from the views committed at 3a8a427.

Resets
------

``core_rst_n`` and ``mgmt_rst_n`` are active low and may be asserted and removed at any time, each alone and in any
order. Each pin passes two flip-flops of its clock (``sq_sync``) and is then applied synchronously, so the clock
must run while the pin is low, and the pin must stay low across at least two rising edges so that the synchronizer
sees it whatever its first sample resolves to. The testbench holds ``core_rst_n`` low for 8 to 60 cycles. At
power-up the register port answers once both resets have ended, because an access is carried out in the core domain.

The cycle counts below follow from the RTL (``sq_sync``, then the port registers of ``sq_link_in``, ``sq_link_out``,
``sq_dispatch`` and ``sq_bridge``), with edges counted from the first rising edge of the pin's clock after the pin
changes:

=============================================================== =======================================
event                                                           rising edge
=============================================================== =======================================
every valid and credit output at 0 after ``core_rst_n`` falls   3rd ``core_clk`` edge, and from then on
first pulse on each ``m2s_*_credit`` after ``core_rst_n`` rises 3rd ``core_clk`` edge
first counted ``s2m_*_credit`` pulse after ``core_rst_n`` rises 3rd ``core_clk`` edge
``reg_ack`` and ``reg_rdata`` at 0 after ``mgmt_rst_n`` falls   3rd ``mgmt_clk`` edge, and from then on
``reg_ack`` after ``mgmt_rst_n`` rises, ``reg_req`` held high   7th ``mgmt_clk`` edge
either reset with ``test_mode`` at 1                            1st edge, since the pin bypasses
                                                                the synchronizer
=============================================================== =======================================

After the core reset ends the block returns its full inbound count as one pulse per cycle on each channel, 8 pulses
on ``m2s_req_credit`` and on ``m2s_rwd_credit`` and 4 on ``m2s_birsp_credit``, from the third edge on. An entry that
is freed meanwhile returns its pulse at once and the owed ones follow, so the count stays within the entries.
Outbound pulses that arrive before the third edge are lost, so the link layer should give its outbound credits once it
has seen the first inbound pulse. The testbench's ``core_reset`` run checks the inbound count and that no message
leaves without an outbound credit, with a reset in mid-traffic and messages in the first cycles after it.

What each reset alone does at the ports:

=================== ============================================= ===============================================
ports               ``core_rst_n`` alone                          ``mgmt_rst_n`` alone
=================== ============================================= ===============================================
``m2s_*``           Messages on the pins and in the buffers are   unaffected
                    lost. No credit is returned in reset, then
                    8, 8 and 4 as above.
``s2m_*``           No valid. The credit counters restart from    unaffected
                    zero.
``dispatch_*``      No valid, and ``dispatch_ready`` is ignored.  unaffected
                    Complete lines not yet dispatched are dropped
                    with every slot state.
``reg_*``           An access waits for the end of the reset and  ``reg_ack`` and ``reg_rdata`` are 0. An access
                    is carried out on the reset values. One       in progress is acknowledged only if its
                    already carried out is acknowledged with its  ``reg_req`` is still high when the reset ends
                    old result (interface document, Resets).      (interface document, Resets).
configuration       Window base, queue enables and counters       unaffected
                    return to their reset values.
=================== ============================================= ===============================================

A core reset is a link reset. The link layer's credit state must be reset by the same ``core_rst_n``. It then holds no
inbound credit until the block's pulses arrive, and it gives the block its outbound credits again, since the block's
counters start from zero.

Test
----

In the functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is held at 0, as ``func.sdc`` assumes.
Each ``scan_out[i]`` is the last flip-flop of chain ``i`` gated by ``scan_en``, so it stays at 0. In scan shift both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` opens every clock gate through its test
enable, and ``test_mode`` makes the reset pins act directly, so they are timed as data inputs in shift. Capture, with
``test_mode`` at 1 and ``scan_en`` at 0, is timed by neither constraint file.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` and stays on one clock. The kit's scan flip-flop has only an
inverted output, so a chain returns its input inverted when it holds an odd number of flip-flops, and its polarity
can change with every run. From ``scripts/scan_shift.py`` (``make scan-shift``) on the final netlist of run
``eco3_sixth_pass``, which shifted every chain and compared it:

====================== ======== ====================== ========
chains                 clock    flip-flops             scan_out
====================== ======== ====================== ========
0, 7                   core_clk 1,367 each             inverted
3                      core_clk 1,370                  true
1, 2, 4 to 6, 8 to 14  core_clk 1,368 each             true
15                     mgmt_clk 134                    true
====================== ======== ====================== ========

The chains hold all 20,654 flip-flops, and no inverter stands between two of them. The longest chain takes 1,370
shift cycles, 13.7 us at 100 MHz.

Simulation models
-----------------

The RTL instantiates the kit's clock gate ``ICGx1_ASAP7_75t_R`` and the macros ``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_256x32``. The behavioural models of these macros in the ASAP7 platform write the
bitwise OR of the new word and the stored one. The block needs a write that replaces the word, because a merging write
reads the old line and writes back the merged one. A simulation with traffic must therefore use macro models whose
write is ``mem[addr_in] <= wd_in``. With the platform's models, a four-state simulator reads unknown bits from a word
written once, since the array starts unknown, and a two-state simulator reads wrong data once a word is written a
second time. The project's gate-level runs (``scripts/netlist_sim.py``) make that change on a run-time copy of the
kit's models.

Power grid and bumps
--------------------

The block's grid ends in two layers that carry power only, each with pairs of 2 um straps every 10 um and a gap of
2.4 um within a pair (``flow/tcl/pdn.tcl``). Strap centres in die coordinates, from the final DEF of run
``second_pass``:

===== ========== ===================== ===================== ==================================
layer direction  VDD                   VSS                   extent
===== ========== ===================== ===================== ==================================
M8    horizontal y = 1.865 + 10j um,   y = 6.265 + 10j um,   x = 1.8 to 201.8 um
                 25 straps             25 straps
M9    vertical   x = 6.372 + 10i um,   x = 10.772 + 10i um,  the height of the core
                 20 straps             20 straps
===== ========== ===================== ===================== ==================================

The straps are aligned to VDD and VSS bumps that alternate on a 50 um grid over the block. The grid is centred on the
core, and a bump line within 10 um of the core edge moves in by half a pitch (floorplan document, Power grid). This
puts the bump columns at x = 28.572 + 50i um (i = 0 to 3) and the rows at y = 24.065 + 50j um (j = 0 to 4), with VDD
where i + j is even, so there are 10 bumps of each net. Under each bump line a strap pair is centred on the bump, on M8
for a row and on M9 for a column, with VDD 2.2 um below or west of the bump's centre and VSS 2.2 um above or east of
it. Sign-off feeds each bump as three points on the M9 strap of its net under the 16 um pad, at the bump's y and 6 um
either side (``power.sources`` in the sign-off configuration).

Fed so, the static drop at sign-off's full-load power in run ``eco3_sixth_pass`` (99.91 mW) is 1.76% (12.3 mV) on
VDD and 1.90% (13.3 mV) on VSS, against 2.4%. The strap positions above are those of that run's final DEF. At
release 1.0 (100.2 mW) it was 1.83% on VDD and 2.77% on VSS, over the limit, before the grid's macro halo was
narrowed to 0.5 um in the sixth pass. The drop above the bumps adds to these. A top that feeds the block elsewhere than at these bumps
changes the figures.

Hand-off views
--------------

The block is handed over as the views below. ``make handoff`` writes them to ``build/handoff/`` once the routed ECO's
third round (``make eco3``) has run, and all but the two constraint files come from its database.
``FINAL_VARIANT=eco2``, ``eco`` or ``base`` takes an earlier round's or the flow's own final database instead. The abstract and the two timing models are also committed in ``views/``, each
with a first line that names its generator, and the sign-off run's rebuilt check holds them equal to the ones just
built.

=================== ==========================================================
file                contents
=================== ==========================================================
barasat_sq.gds      layout, as streamed by the flow
barasat_sq.lef      abstract with outline, signal pins, supply pins and obstructions
barasat_sq_ss.lib   timing model at SS, 0.63 V and 100 C (library ``barasat_sq_ss``)
barasat_sq_ff.lib   timing model at FF, 0.77 V and 0 C (library ``barasat_sq_ff``)
barasat_sq.v        final netlist without physical-only cells (fill, decap and tap)
barasat_sq.spef     parasitics extracted from the final layout
func.sdc            functional mode constraints
shift.sdc           scan shift constraints
=================== ==========================================================

Abstract
~~~~~~~~

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. The outline is 207.144 by 248.13 um. The
2,125 signal pins lie on M4 along the west and east edges and on M5 along the south edge. VDD and VSS are pins on the
M9 straps (see Power grid and bumps).

Every layer that holds a shape in the block is obstructed over the bounding box of those shapes, which in the
views of run ``eco3_sixth_pass`` spans the outline except a strip 0.715 um high along the north edge. These layers are M1 to M9 and the
threshold-voltage implant layers, so the top routes nothing across the block. M8 has no pin but stays obstructed,
because the block's M8 straps occupy it.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session that loads one corner only. With both corners
loaded, the fast view would take the slow corner's clock-to-output times and hide hold misses at the top. A session
reads the final database, the Liberty of its corner (the kit's SS or FF cells, and the typical view of the SRAM macros
in both), the functional constraints with the clock tree marked as built, and then the SPEF. Both sessions read the one
SPEF of the flow, since the kit has a single set of extraction rules. Arcs through the macros rest on their typical
view and are estimates.

Because the clocks are propagated, the models contain the block's own insertion delay. They hold:

* a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc on ``core_clk`` and on ``mgmt_clk``;
* setup and hold arcs from each input that a register reads, to the clock of that register;
* clock-to-output arcs on each registered output, as tables over the load capacitance.

No input reaches an output without a register, so there are no combinational arcs. The scan ports are held by case
analysis in the functional mode and have no arcs. The inputs that the block ignores (reserved header bits and
``reg_addr[1:0]``) and the outputs that it ties to a constant (fixed opcode, tag and reserved bits) have none either.
VDD and VSS appear as input pins without timing. The shift mode has no model, and shift timing at the top must be run
flat with ``shift.sdc``.

Three kinds of setting in ``func.sdc`` are kept out of the models, so that the top applies its own:

* the input and output delays and the derates, which ``write_timing_model`` sets aside itself;
* the driving cells, which would otherwise be added to every arc that starts at a port, the clock ports included. They
  are removed in the session after the constraints are read;
* the output loads. They are cleared before the parasitics are read, because a load that has been reduced into the
  parasitics stays in every clock-to-output arc on top of the load in the table.

Each clock-to-output arc holds the latest arrival at its corner, and the top's timer takes the same value for hold.

Constraints
~~~~~~~~~~~

``func.sdc`` and ``shift.sdc`` are the sign-off constraints of the two modes. They time the block flat, with
``barasat_sq.v`` and ``barasat_sq.spef``, and they name internal cells, so they do not apply to the timing models. Both
source ``/opt/signoff/sdc.tcl``, which sets the input and output delays against the mean clock arrival at the port
registers. That file must be readable wherever the constraints are read.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``make view-check`` reads the abstract and each timing model as the top would, with the block as one instance, and
times the same ports on the block's own database and SPEF at the same corner. Both sessions apply one set of port
constraints (the clocks of ``func.sdc`` without uncertainty or derate, zero input and output delay, no driver, no
input slew and a 4 fF load). Input setup and hold must agree within 0.5 ps, and clock-to-output within 1% of its
value. An output's hold is compared at its latest arrival, because the model holds only that one, and the gap to the
block's earliest arrival is printed as ``output_hold_spread_ps``. ``make view-check-bad`` writes an SS model with the
drivers of ``func.sdc`` left in, which the check must reject.

A model's clock-to-output table adds the load as if it sat on the port's driver. Where the driver stands away from its
pin, the block's own wire lies between the load and the driver, and the model is optimistic by about the wire's
resistance times the load: 7.5 ps at SS for ``s2m_drs_data[391]``, whose buffer stood 152 um from its pin on the
fourth pass's tree database. The flow therefore moves every output port buffer to its pin after detailed placement
(``flow/tcl/port_buffers.tcl``), which brought every output within 0.25 ps on that database. On the views of run
``eco2_eighth_pass`` the check passes at both corners over 1,949 ports (worst setup difference 0.61 ps at SS and at
FF, worst hold difference -0.60 ps at SS and -0.63 ps at FF), and the output hold spread is 38.3 ps at SS and 19.3 ps
at FF. On the views of run ``eco3_sixth_pass`` the check passes at both corners over 1,949 ports (worst setup difference 1.32 ps at SS and
0.97 ps at FF, within 1% of the clock-to-output), and the output hold spread is 35.3 ps at SS and 18.9 ps at FF. On
those of release 1.0 the figures were 0.82 and 0.77 ps, and 33.1 and 16.7 ps. The models' output slew has
the same fault and is not compared.

Writing the views
~~~~~~~~~~~~~~~~~

``make handoff`` depends on the final stage. It runs three OpenROAD sessions, for the abstract and for each corner, and
copies the layout, netlist, parasitics and constraints. ``HANDOFF_SOURCE`` and ``HANDOFF_PARASITICS`` select another
database of the flow and estimated parasitics for the timing models, for example ``4_cts`` with ``placement``. Their
clock latencies then differ from those of the routed block, and a top that was balanced to them must be balanced
again to the final views.

Open items
----------

The database of the views is not signed off. The items below are what the top should know of it. Figures are from
run ``eco2_eighth_pass`` unless another run is named.

=================================== =================================================== ====================
item                                figure                                              run
=================================== =================================================== ====================
setup margin, func, SS              -36.8 ps on 32 endpoints (``request_buffer[4][24]`` eco2_eighth_pass
                                    to ``write_owed[1]``); TT +213.3 ps, FF +282.9 ps
hold margin, func and shift         +16.2 ps at SS, +15.9 ps at TT, +5.5 ps at FF       eco2_eighth_pass
port registers from the mean        48.4 ps at SS against 58.8 ps                       eco2_eighth_pass
slew                                one clock pin at 60.05 ps at TT against 60 ps; no   eco2_eighth_pass
                                    data pin over 320 ps at SS
quarter-load power                  39.90% of full load against 40%                     eco2_eighth_pass
timing at the top                   not run: the margins above are the block's alone,   none
                                    with the port budgets of ``func.sdc``
capture mode                        ``test_mode`` at 1 and ``scan_en`` at 0 is timed by none
                                    neither constraint file
clock insertion at SS               571.3 ps, about 350 ps aimed                        eco2_eighth_pass
cell count                          108,524 routed, about 50,000 planned                eco2_eighth_pass
SRAM macros                         typical view only: timing through them, power and   all
                                    IR drop are estimates
=================================== =================================================== ====================
