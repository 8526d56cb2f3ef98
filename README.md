# Barasat-SQ

Barasat-SQ is the CXL.mem send-queue home agent of a DPU host port. Host cores push 64-byte send descriptors into a
32 KiB window of device memory (512 slots in 64 queues of eight), and the block is home agent for that window under
CXL.mem with back-invalidate: it grants ownership of a slot's line, merges full and partial writebacks into two banks
of six SRAM macros, marks a line complete once all 64 bytes are in, recalls a copy that the host kept, and hands
completed descriptors to the transport engine in ring order per queue, one per cycle at 850 MHz. It is one flat block,
`barasat_sq`, in the ASAP7 kit.

![Placed layout: bank 0 along the top, bank 1 along the bottom, link pins west, descriptor pins east](runs/placed.png)

The design is not signed off. The first full pass has been taken through the clock tree, hold repair and global route
(runs/first_full_pass.rst); detailed routing had not finished when the figures below were recorded, so the sign-off run
on a routed database, the workload powers and the IR drop are still to come.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| full-load accept rate | 1000 per 1000 cycles | 1000 | bench `test=workload` (`make bench`) | 8d70b87 |
| full-load dispatch rate | 1000 per 1000 cycles | 1000 | bench `test=workload` | 8d70b87 |
| grant latency, uncontended | at most 7 cycles | 6 | bench `test=latency` | 8d70b87 |
| grant latency, first after idle | at most 9 cycles | 6 | bench `test=latency` | 8d70b87 |
| memory enables (no macro enabled without an access, no bank accessed twice in a cycle) | none | assertions hold in all 12 runs | bench, every run | 8d70b87 |
| control outputs known after reset | no X | pass, 601 core cycles | `scripts/four_state.py` | 8d70b87 |
| core clock 850 MHz at SS with 5% OCV | setup WNS at placement no worse than -59 ps | -33.0 ps (TNS -0.68 ns), before the clock tree | `te48` (runs/rtl_timing.rst) | a03f273 |
| placed cells | about 50,000 planned | 84,090 cells after synthesis at `TRACKER_ENTRIES` 48 | `te48` | a03f273 |
| outline and utilization | 1.2 tall to 1 wide, 53% | 207.144 x 248.13 um die, 52.8% at the floorplan | `full_pass`, `scripts/utilization.tcl` | ae29fff |
| SLVT share | at most 32% of cells | 6.9% of 90,905 cells on the tree before hold repair | `full_pass`, `scripts/vt_share.tcl` | ae29fff |
| protocol and pipeline models | no error | pass (21.8 M and 4.6 M states) | `make model` (doc/models.rst) | dc35b56 |
| mutants | 26 of 30, 14 of 20 | 24 of 30 (pending), 19 of 20 | `make ci` in a clean clone | ae29fff |
| coverage | 90% of lines and of branches | 100% of lines (781), 99.2% of branches (394 of 397) | `make ci` in a clean clone | ae29fff |
| hold after the tree, SS and FF | no violation | +15.0 ps at SS, +3.7 ps at FF, 5,513 hold buffers (estimated parasitics) | `full_pass` (runs/first_full_pass.rst) | ae29fff |
| setup after the tree, SS | no violation | -222.2 ps, TNS -64.7 ns; -276.8 ps at global route | `full_pass` | ae29fff |
| port registers within 5% of the period (59 ps) or 30 ps of the mean | at every corner | 63.0 ps off at SS, 47.4 ps at FF, after the tree | `full_pass` | ae29fff |
| global route overflow | none | 0, at 29.7% usage | `full_pass` | ae29fff |
| scan chains | 16, every flip-flop | 20,660 flip-flops on 16 chains, each shifts in simulation (placed netlist) | `scripts/scan_shift.py`, floorplan check in CI | ae29fff |
| idle standard-cell power | at most 12% of full load | not measured on the routed design yet | | |
| quarter-load total power | at most 40% of full load | not measured on the routed design yet | | |
| static IR drop | 2.4% at the full-load power | not measured yet | | |
| setup and hold at SS and FF after routing | no violation | not run yet | | |

Figures come from the runs named, which are recorded in `runs/` (table `runs/runs.csv`). Placement figures are with
ideal clocks and before timing repair. The SRAM macros have a typical timing view only, so timing through them is an
estimate derated by 10%.

## Status

Closed: the specification (doc/), the reference model and the self-checking testbench with its twelve runs, the two
Murphi models, the whole RTL at full size, the constraints of both modes, the flow through global route with scan swap
and 16 chains, hold repair after the tree, the hand-off targets, and the project's own sign-off scripts.

Open:

* setup misses by 222 ps at SS after the tree and 277 ps at global route. About 200 ps of the worst path is skew
  between the ungated part of the tree, where the root gate enables are registered, and the gated branches; the rest
  is the dispatch pick behind ``gate_home`` (runs/first_full_pass.rst). Setup repair after the tree stalled at -108 ps
  at about 10 s a move and was dropped from the flow;
* detailed routing of the full pass had 36,822 violations after its first pass (31 minutes at 12 threads, 36 GB) and
  had not finished when this was written, so no routed database, GDS, sign-off run, workload power or IR drop exists
  yet;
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
