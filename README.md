# Barasat-SQ

Barasat-SQ is the CXL.mem send-queue home agent of a DPU host port. Host cores push 64-byte send descriptors into a
32 KiB window of device memory (512 slots in 64 queues of eight), and the block is home agent for that window under
CXL.mem with back-invalidate: it grants ownership of a slot's line, merges full and partial writebacks into two banks
of six SRAM macros, marks a line complete once all 64 bytes are in, recalls a copy that the host kept, and hands
completed descriptors to the transport engine in ring order per queue, one per cycle at 850 MHz. It is one flat block,
`barasat_sq`, in the ASAP7 kit.

![Routed layout, M2 to M7: bank 0 along the top, bank 1 along the bottom, link pins west, descriptor pins east](runs/routed.png)

The design is not signed off. The RTL is frozen at 4adb67e. The second full pass has been taken to a routed GDS with
no router violation and judged by one whole sign-off run (runs/second_full_pass.rst): DRC, LVS, routing, IR drop,
power, gate-level simulation, equivalence and mutants pass, while setup at SS, hold, four slew pins, port-register
skew and clock-pin slew, and two outputs of the RTL match stay open.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| full-load accept rate | 1000 per 1000 cycles | 1000 | bench `test=workload` (`make bench`), in the `second_pass` sign-off run | 3ded17e |
| full-load dispatch rate | 1000 per 1000 cycles | 1000 | bench `test=workload` | 3ded17e |
| grant latency, uncontended | at most 7 cycles | 6 | bench `test=latency` | 3ded17e |
| grant latency, first after idle | at most 9 cycles | 6 | bench `test=latency` | 3ded17e |
| memory enables (no macro enabled without an access, no bank accessed twice in a cycle) | none | assertions hold in all 12 runs | bench, every run | 8d70b87 |
| control outputs known after reset | no X | pass, 601 core cycles | `scripts/four_state.py` | 8d70b87 |
| core clock 850 MHz at SS with 5% OCV | setup WNS at placement no worse than -59 ps | -71.7 ps (TNS -3.30 ns) with the scan chains and ports of the first pass; -33.0 ps before them | `full_pass`; `te48` (runs/rtl_timing.rst) | ae29fff; a03f273 |
| placed cells | about 50,000 planned | 84,007 cells after synthesis at `TRACKER_ENTRIES` 48; 110,857 routed, with the tree and 12,660 hold buffers | `second_pass` whole sign-off run, `scripts/utilization.tcl` | 3ded17e |
| outline and utilization | 1.2 tall to 1 wide, 53% | 207.144 x 248.13 um die, 52.81% at the floorplan, 59.17% routed | `second_pass`, `scripts/utilization.tcl` | 906500d |
| SLVT share | at most 32% of cells | 5.28% of 110,857 cells, final database | `second_pass`, `scripts/vt_share.tcl` | 906500d |
| protocol and pipeline models | no error | pass (21.8 M and 4.6 M states) | `make model` (doc/models.rst) | dc35b56 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `second_pass` whole sign-off run | 3ded17e |
| coverage | 90% of lines and of branches | pass (sign-off coverage check, 3 of 3 items); 100% of lines and 99.2% of branches at ae29fff | `second_pass` whole sign-off run; `make ci` | 3ded17e; ae29fff |
| setup, func, SS, extracted | no violation | -269.6 ps, 1,365 endpoints, TNS -82.0 ns | `second_pass` whole sign-off run | 3ded17e |
| hold, func, SS / TT / FF, extracted | no violation | -8.1 / -28.1 / -40.8 ps (513 endpoints at FF) | `second_pass` whole sign-off run | 3ded17e |
| hold, shift, SS | no violation | -41.0 ps, `core_rst_n` to the reset synchronizer | `second_pass` whole sign-off run | 3ded17e |
| port registers within 5% of the period (59 ps) or 30 ps of the mean | at every corner | 61.3 ps off at SS (16 of 1,864 over), 41.8 ps at FF | `second_pass` sign-off clocks check, `scripts/clock_report.tcl` | 3ded17e |
| routing on M2 to M7, no violation | none | 0 router violations, no open or short (sign-off routing check) | `second_pass` | 906500d |
| DRC and LVS | no error | both pass | `second_pass` whole sign-off run | 3ded17e |
| scan chains | 16, every flip-flop | 20,654 flip-flops on 16 chains, each shifts in simulation of the final netlist | `scripts/scan_shift.py` | 906500d |
| full-load power | | 94.0 mW (sign-off); cells 48.3 mW, macros 24.5 mW from Liberty and 20.8 mW stated | `second_pass` sign-off power, `scripts/power.tcl` | 3ded17e |
| idle standard-cell power | at most 12% of full load | 3.08% (1.49 mW) | `scripts/power.tcl` on the final netlist | 906500d |
| quarter-load total power | at most 40% of full load | 36.45% with the macros' Liberty power; 50.57% with the stated macro figures added to both loads | `scripts/power.tcl` | 906500d |
| static IR drop | 2.4% at the full-load power | VDD 1.75% (12.3 mV), VSS 1.93% (13.5 mV) (runs/ir_VDD.png, runs/ir_VSS.png) | `second_pass` sign-off ir | 3ded17e |

Figures come from the runs named, which are recorded in `runs/` (table `runs/runs.csv`). Placement figures are with
ideal clocks and before timing repair. The SRAM macros have a typical timing view only, so timing through them is an
estimate derated by 10%.

## Status

Closed: the specification (doc/), the reference model and the self-checking testbench with its twelve runs, the two
Murphi models, the whole RTL at full size, the constraints of both modes, the flow from synthesis to GDS with scan
swap, 16 chains and hold repair after the tree, the hand-off targets, and the project's own sign-off scripts.

RTL freeze was declared at 4adb67e, after the RTL changes that the first full pass called for
(runs/second_full_pass.rst). An RTL change after freeze needs a reason from a report, a review or a failing test,
written in its commit.

The whole sign-off run on the second pass's database ends `SIGNOFF OPEN` (25 passed; open: rtl, slack, clocks,
electrical), run at e7b1229. Open (runs/second_full_pass.rst, `signoff/pending`):

* setup misses by 270 ps at SS (1,365 endpoints), from the queue heads through the round robin into inferred clock
  gates whose clocks arrive about 280 ps before the heads'. Setup repair after the tree is not in the flow;
* hold misses by 41 ps at FF in func (513 endpoints, the link's write buffer) and by 41 ps at SS in shift on the
  reset pin; a hold ECO on the routed database is not in the flow yet (`flow/tcl/eco.tcl` is a draft);
* 4 pins have a slew over 320 ps at SS, 30 clock pins over 60 ps at TT, and 16 port registers lie up to 61.3 ps
  from the mean clock arrival at SS against 58.8 ps;
* the sign-off check that the final netlist matches the RTL fails on two outputs that come through constant opcode
  bits of the link queues, which synthesis removes;
* the cell count is 2.2 times the planned 50,000 with `TRACKER_ENTRIES` at its minimum of 48, because the design
  holds about 21,000 flip-flops (specification, Units) and the hold repair added 12,660 buffers;
* a waiting request whose requester has since taken the slot's grant is granted again by the reference model, as
  the interface asks of a request from the owner, but the RTL's waiting poll wakes it only while the first grant is
  still being decided. With three or more waiting entries between the two requests it waits until the grant ends,
  so a host that keeps the line until both answers arrive is never answered (extra run `waiting_owner`, which fails).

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

`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, whose figures the sign-off run's record check
compares within 2%.

Other targets: `make synth`, `make floorplan`, `make place`, `make bench`, `make model` (the Murphi models, outside
CI), `make check-floorplan`, `make picture`, and `make extra-runs`, which runs the testbench on the RTL with the cases
that the sign-off bench leaves out because of their length or their open result (`counters`, which drives the event
counters past 0xFFFF in 170,000 cycles, and `waiting_owner`). `TRACKER_ENTRIES=N` and `BUILD=DIR` may be set on the
command line.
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
