# Barasat-SQ

Barasat-SQ is the CXL.mem send-queue home agent of a DPU host port. Host cores push 64-byte send descriptors into a
32 KiB window of device memory (512 slots in 64 queues of eight), and the block is home agent for that window under
CXL.mem with back-invalidate: it grants ownership of a slot's line, merges full and partial writebacks into two banks
of six SRAM macros, marks a line complete once all 64 bytes are in, recalls a copy that the host kept, and hands
completed descriptors to the transport engine in ring order per queue, one per cycle at 850 MHz. It is one flat block,
`barasat_sq`, in the ASAP7 kit.

![Routed layout, M2 to M7: bank 0 along the top, bank 1 along the bottom, link pins west, descriptor pins east](runs/routed.png)

The design is not signed off. The first full pass has been taken to a routed GDS with no router violation and judged
by the sign-off command group by group (runs/first_full_pass.rst): DRC, LVS, routing, gate-level simulation and
equivalence pass, while setup at SS, hold, slew, port-register skew, IR drop and the RTL match fail.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| full-load accept rate | 1000 per 1000 cycles | 1000 | bench `test=workload` (`make bench`) | 8d70b87 |
| full-load dispatch rate | 1000 per 1000 cycles | 1000 | bench `test=workload` | 8d70b87 |
| grant latency, uncontended | at most 7 cycles | 6 | bench `test=latency` | 8d70b87 |
| grant latency, first after idle | at most 9 cycles | 6 | bench `test=latency` | 8d70b87 |
| memory enables (no macro enabled without an access, no bank accessed twice in a cycle) | none | assertions hold in all 12 runs | bench, every run | 8d70b87 |
| control outputs known after reset | no X | pass, 601 core cycles | `scripts/four_state.py` | 8d70b87 |
| core clock 850 MHz at SS with 5% OCV | setup WNS at placement no worse than -59 ps | -71.7 ps (TNS -3.30 ns) with the scan chains and ports of this pass; -33.0 ps before them | `full_pass`; `te48` (runs/rtl_timing.rst) | ae29fff; a03f273 |
| placed cells | about 50,000 planned | 84,090 cells after synthesis at `TRACKER_ENTRIES` 48; 96,418 routed, with the tree and 5,513 hold buffers | `te48`; `full_pass` | a03f273; ae29fff |
| outline and utilization | 1.2 tall to 1 wide, 53% | 207.144 x 248.13 um die, 52.78% at the floorplan, 56.24% routed | `full_pass`, `scripts/utilization.tcl` | ae29fff |
| SLVT share | at most 32% of cells | 6.48% of 96,418 cells, final database | `full_pass`, `scripts/vt_share.tcl` | ae29fff |
| protocol and pipeline models | no error | pass (21.8 M and 4.6 M states) | `make model` (doc/models.rst) | dc35b56 |
| mutants | 26 of 30, 14 of 20 | 24 of 30 (pending), 19 of 20 | `make ci` in a clean clone | ae29fff |
| coverage | 90% of lines and of branches | 100% of lines (781), 99.2% of branches (394 of 397) | `make ci` in a clean clone | ae29fff |
| setup, func, SS, extracted | no violation | -313.2 ps, 1,760 endpoints, TNS -158.7 ns | `full_pass` sign-off timing group | ae29fff |
| hold, func, SS / TT / FF, extracted | no violation | -18.5 / -25.2 / -36.1 ps (701 endpoints at FF) | `full_pass` sign-off timing group | ae29fff |
| hold, shift, SS | no violation | -103.6 ps, `core_rst_n` to the reset synchronizer | `full_pass` sign-off timing group | ae29fff |
| port registers within 5% of the period (59 ps) or 30 ps of the mean | at every corner | 63.2 ps off at SS, 44.7 ps at FF | `full_pass`, `scripts/clock_report.tcl` | ae29fff |
| routing on M2 to M7, no violation | none | 0 router violations, no open or short (sign-off routing check) | `full_pass` | ae29fff |
| DRC and LVS | no error | both pass | `full_pass` sign-off decks group | ae29fff |
| scan chains | 16, every flip-flop | 20,660 flip-flops on 16 chains, each shifts in simulation of the final netlist | `scripts/scan_shift.py` | ae29fff |
| full-load power | | 93.4 mW (sign-off); cells 47.7 mW, macros 24.5 mW from Liberty and 20.8 mW stated | `full_pass` sign-off power, `scripts/power.tcl` | ae29fff |
| idle standard-cell power | at most 12% of full load | 3.30% (1.57 mW) | `scripts/power.tcl` on the final netlist | ae29fff |
| quarter-load total power | at most 40% of full load | 36.6% with the macros' Liberty power; 50.8% with the stated macro figures added to both loads | `scripts/power.tcl` | ae29fff |
| static IR drop | 2.4% at the full-load power | VDD 4.62%, VSS 4.37% (runs/ir_VDD.png, runs/ir_VSS.png) | `full_pass` sign-off ir | ae29fff |

Figures come from the runs named, which are recorded in `runs/` (table `runs/runs.csv`). Placement figures are with
ideal clocks and before timing repair. The SRAM macros have a typical timing view only, so timing through them is an
estimate derated by 10%.

## Status

Closed: the specification (doc/), the reference model and the self-checking testbench with its twelve runs, the two
Murphi models, the whole RTL at full size, the constraints of both modes, the flow through global route with scan swap
and 16 chains, hold repair after the tree, the hand-off targets, and the project's own sign-off scripts.

Open (runs/first_full_pass.rst):

* setup misses by 313 ps at SS (1,760 endpoints). About 200 ps of the worst path is skew between the ungated part of
  the tree, where the root gate enables are registered, and the gated branches; the rest is the dispatch pick behind
  ``gate_home``. Setup repair after the tree stalled at -108 ps at about 10 s a move and is not in the flow;
* hold misses by 36 ps at FF in func (701 endpoints) and by 104 ps at SS in shift on the reset pin, and 178 pins have a
  slew over 320 ps; the 17 scan ports have no port buffer, because the chains are stitched after the flow buffers
  its ports;
* static IR drop is 4.6% on VDD and 4.4% on VSS against 2.4%;
* the sign-off check that the final netlist matches the RTL fails on ``s2m_bisnp_data`` bits and registers that
  synthesis holds constant, and the structure check wants the reserved channel fields listed; neither is diagnosed;
* 64 port registers lie more than 5% of the period from the mean clock arrival at SS (63.2 ps against 58.8 ps);
* the sign-off command was run group by group on the routed database, and no single whole run has been made;
* mutants: 24 of 30 caught over all modules (26 needed); the survivors and their causes stand in `signoff/pending`;
* the cell count is 1.7 times the planned 50,000 with `TRACKER_ENTRIES` at its minimum of 48, because the design holds
  about 21,000 flip-flops (specification, Units);
* the reference model keeps a waiting request from a slot's owner waiting until the owner's grant ends, where the
  specification grants it again; the bench meets that case only with writes of no bytes, where both agree;
* the counters' saturation at 0xFFFF has no test (65,536 events of one kind);
* RTL freeze is not declared, since the setup misses call for RTL changes.

## Running

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs, side by side:

* `signoff run signoff/barasat_sq.toml --only lock,design,bench,coverage,mutants`, the model's unit tests (pytest)
  and the four-state simulation;
* the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed
  database, and the floorplan check.

Each check of the project's own is also run once on a bad input from `tests/cases/`, where it must fail. In a clean
clone `.ci/run` took 28 minutes at ae29fff.

`make signoff` runs the flow from committed files to GDS (`make final`, with `make cts`, `make grt` and `make route`
on the way), writes the hand-off views (`make handoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and both mode
constraints, into `build/handoff/`), runs `signoff run signoff/barasat_sq.toml` with every check, and then the
project's own checks (`make project-checks`): the scan shift simulation through every chain and the gate-level
workload runs on the final netlist, the four-state simulation, SLVT share, utilization, the power of the three
workloads, the clock arrival groups at SS and FF, and the IR-drop map pictures. `make project-checks-bad` runs each
of them once on a bad input. Detailed routing alone needs about 36 GB of memory.

Other targets: `make synth`, `make floorplan`, `make place`, `make bench`, `make model` (the Murphi models, outside
CI), `make check-floorplan`, `make picture`. `TRACKER_ENTRIES=N` and `BUILD=DIR` may be set on the command line.
Build outputs go under `build/`.

## Tools

The project needs, on the machine: `signoff` (the project's sign-off), OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (GDS
and pictures), rumur (Murphi, for `make model`),
and Python 3 with pytest.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench, and each run's script and expectations generated by `model/make_cases.py` |
| `model/` | message-level reference model and its tests; Murphi models in `model/murphi/` |
| `constraints/` | SDC for `func` and `shift`, and the flow's SDC |
| `flow/` | flow settings by stage and its Tcl scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks: four-state and scan shift simulations, gate-level activity, power, SLVT share, utilization, clock arrival, IR-drop pictures, floorplan check |
| `doc/` | specification, interface, floorplan, models, design review, integration notes |
| `runs/` | table of runs, run records and the layout picture |
