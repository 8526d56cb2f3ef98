Integration notes
=================

Barasat-SQ abuts the CXL link layer on its west edge and the transport engine on its east edge. Four copies serve the
DPU's four host ports, each with its own window, clocks and resets.

Link layer
----------

The link layer delivers the six channels unpacked, as described in the interface document (Link channels). It must:

* send an inbound message only against a credit, and hold no more than 8 request, 8 request-with-data and 4
  back-invalidate response credits;
* be able to send within four cycles of a credit pulse if the full rate of one line per cycle is wanted, because the
  inbound buffers are sized for that credit loop;
* give the block no more than 63 outbound credits per channel;
* reset its credit state with ``core_rst_n``. A core reset of the block is a link reset: messages in flight are lost,
  the block returns its full inbound count after the reset, and its outbound counters restart from zero.

The link ports are timed with 470 ps of input and output delay against the mean clock arrival at the port registers,
so the link layer's own launch and capture flops must sit close to the west edge.

Transport engine
----------------

``dispatch_ready`` acts in the cycle in which it is sampled (interface document, Descriptor port). It has 590 ps of input
delay and drives about 520 load enables at the east edge, so it must come straight from a flip-flop in the transport
engine. ``dispatch_data`` and ``dispatch_queue`` leave from registers with 590 ps of output delay.

Management
----------

The register port is a level request with a one-cycle acknowledge on ``mgmt_clk`` (interface document, Register port).
Software sets the window base before the host is given the window, and may disable a queue at any time without losing a
descriptor.

Clocks, resets and test
-----------------------

``core_clk`` runs at 850 MHz and ``mgmt_clk`` at 100 MHz, with no phase relation. Each reset may be asserted alone,
asynchronously, and must be held for at least three cycles of its clock. ``scan_en`` and ``test_mode`` are 0 in
functional mode. In test, both clocks run at 100 MHz, ``test_mode`` is 1 and the 16 chains shift with ``scan_en`` at 1:
chains 0 to 14 on ``core_clk`` and chain 15 on ``mgmt_clk``. Chain outputs are inverted relative to a plain shift
register when the kit's scan flip-flop has only an inverted output; the chain description from the flow gives the
polarity of each cell.

Power
-----

VDD and VSS arrive from bumps that alternate on a 50 um grid over the block. The block's grid carries M8 and M9 for power
only and expects the bumps' feed points on its M9 straps. Signals use M1 to M7.

Hand-off views
--------------

The block is handed over as the views below. ``make handoff`` writes them to ``build/handoff/`` once the final stage of
the flow has run. All but the two constraint files come from the final routed database.

=================== ==========================================================
file                contents
=================== ==========================================================
barasat_sq.gds      layout, as streamed by the flow
barasat_sq.lef      abstract with outline, signal pins, supply pins and obstructions
barasat_sq_ss.lib   timing model at SS, 0.63 V and 100 C (library ``barasat_sq_ss``)
barasat_sq_ff.lib   timing model at FF, 0.77 V and 0 C (library ``barasat_sq_ff``)
barasat_sq.v        final netlist without filler, decap and tap cells
barasat_sq.spef     parasitics extracted from the final layout
func.sdc            functional mode constraints
shift.sdc           scan shift constraints
=================== ==========================================================

Abstract
~~~~~~~~

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. The outline is 207.144 by 248.13 um. The 2,125
signal pins lie on M4 along the west and east edges and on M5 along the south edge. VDD and VSS are pins on the M9
straps, 2 um wide, one pair every 10 um and running the height of the core, and the bumps land on them directly.

Every layer that holds a shape in the block is obstructed over the bounding box of those shapes, which spans the
outline except a strip 0.81 um high along the north edge. These layers are M1 to M9 and the threshold-voltage implant
layers, so the top routes nothing across the block. M8 has no pin but stays obstructed,
because the block's own M8 straps occupy it.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session that loads one corner only. With both corners
loaded, the fast view would take the slow corner's clock-to-output times and hide hold misses at the top. A session
reads the final database, the Liberty of its corner (the kit's SS or FF cells, and the typical view of the SRAM macros
in both), the functional constraints with the clock tree marked as built, and then the SPEF. Both sessions read the one
SPEF of the flow, since the kit has a single set of extraction rules.

Because the clocks are propagated, the models contain the block's own insertion delay. They hold:

* a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc on ``core_clk`` and on ``mgmt_clk``;
* setup and hold arcs from each input that a register reads, to the clock of that register;
* clock-to-output arcs on each registered output, as tables over the load capacitance.

No input reaches an output without a register, so there are no combinational arcs. The scan ports are held by case
analysis in the functional mode and have no arcs. The inputs that the block ignores (reserved header bits and
``reg_addr[1:0]``) and the outputs that it drives to zero have none either. VDD and VSS appear as input pins without timing. The
shift mode has no model, and shift timing at the top must be run flat with ``shift.sdc``.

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

Writing the views
~~~~~~~~~~~~~~~~~

``make handoff`` depends on the final stage. It runs three OpenROAD sessions, for the abstract and for each corner, and
copies the layout, netlist, parasitics and constraints. The timing models can also be written from an earlier database
with estimated parasitics, for example from the clock tree stage with ``HANDOFF_SOURCE=4_cts`` and
``HANDOFF_PARASITICS=placement``. Their clock latencies then differ from those of the routed block, and a top that was
balanced to them must be balanced again to the final views.
