# Barasat-SQ

Barasat-SQ is the CXL.mem send-queue home agent of a DPU host port. Host cores push 64-byte send descriptors into a
32 KiB window of device memory (512 slots in 64 queues of eight), and the block is home agent for that window under
CXL.mem with back-invalidate: it grants ownership of a slot's line, merges full and partial writebacks into two banks
of six SRAM macros, marks a line complete once all 64 bytes are in, recalls a copy that the host kept, and hands
completed descriptors to the transport engine in ring order per queue, one per cycle at 850 MHz. It is one flat block,
`barasat_sq`, in the ASAP7 kit.

![Final layout of the third pass: macros of bank 0 along the top and bank 1 along the bottom, standard cells coloured by unit, link pins west, descriptor pins east, register, clock and test pins south](runs/units.png)

The block is not signed off, and no release has been made. The RTL was frozen at 4adb67e, and two changes since
(f4d37c1, 2d0698a) are listed under Status.

The newest run is the fifth pass (runs/fifth_pass.rst): the RTL at 2d0698a through the flow at a5762d9, routed with
no violation in 1 h 49 min at 12 threads (the third pass's route took 4 h 31 min). Sign-off's timing checks run alone
on its final database, before the routed ECO (`signoff run --only slack,clocks,electrical -D variant=base` at
a5762d9), give setup -115.4 ps at SS (443 endpoints, TNS -11.36 ns), hold -27.3 ps at SS, -9.3 ps at TT and -10.4 ps
at FF (16, 10 and 35 endpoints in func), and 21 pins over the slew limit at SS and 6 at FF; the clocks check of
that run had not finished after 55 minutes and was stopped with the session. The routed ECO
(`make eco`) started on that database and was stopped in its setup repair to end the session, so no ECO database,
hand-off view or whole sign-off run exists for it yet.

The third pass's routed figures (runs/third_pass_route.rst, 787a6fe) were setup -122.3 ps at SS and hold -3.9 ps at
SS and -5.6 ps at FF on its final database before the ECO; that database was lost with its machine.
The last whole sign-off run is the second pass's (runs/second_full_pass.rst, `SIGNOFF OPEN`), where DRC, LVS,
routing, IR drop, power, gate-level simulation and equivalence pass. The picture is `make picture-units` on the third
pass's final database; `runs/routed.png` shows the second pass's metal layers.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| full-load accept rate | 1000 per 1000 cycles | 1000 | bench `test=workload` (`make bench`), in the `second_pass` sign-off run | 3ded17e |
| full-load dispatch rate | 1000 per 1000 cycles | 1000 | bench `test=workload` | 3ded17e |
| grant latency, uncontended | at most 7 cycles | 6 | bench `test=latency` | 3ded17e |
| grant latency, first after idle | at most 9 cycles | 6 | bench `test=latency` | 3ded17e |
| memory enables (no macro enabled without an access, no bank accessed twice in a cycle) | none | assertions hold in all 12 runs | bench, every run | 8d70b87 |
| status counters saturate at 0xFFFF | hold at 0xFFFF, clear on write | pass, 170,057 cycles | `make extra-runs` (`counters`) | a74f4c0 |
| control outputs known after reset | no X | pass, 601 core cycles | `scripts/four_state.py` | 8d70b87 |
| core clock 850 MHz at SS with 5% OCV | setup WNS at placement no worse than -59 ps | -71.7 ps (TNS -3.30 ns) with the scan chains and ports of the first pass; -33.0 ps before them | `full_pass`; `te48` (runs/rtl_timing.rst) | ae29fff; a03f273 |
| placed cells | about 50,000 planned | 84,007 cells after synthesis at `TRACKER_ENTRIES` 48; 110,857 routed, with the tree and 12,660 hold buffers | `second_pass` whole sign-off run, `scripts/utilization.tcl` | 3ded17e |
| outline and utilization | 1.2 tall to 1 wide, 53% | 207.144 x 248.13 um die, 52.81% at the floorplan, 59.17% routed | `second_pass`, `scripts/utilization.tcl` | 906500d |
| SLVT share | at most 32% of cells | 5.28% of 110,857 cells, final database | `second_pass`, `scripts/vt_share.tcl` | 906500d |
| protocol and pipeline models | no error | pass (21.8 M and 6.1 M states; pipeline 246 s on four threads) | `make model` (doc/models.rst) | 2d0698a |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (survivors 5 and 14 change nothing the interface fixes; survivor 17 is equivalent by a Yosys equivalence proof of `sq_dispatch` run here, since the one-hot pick leaves the changed bit unused) | `signoff run --only mutants` (28 min at -j 4) | 2d0698a |
| coverage | 90% of lines and of branches | pass (sign-off coverage check, 3 of 3 items); 100% of lines and 99.2% of branches at ae29fff | `second_pass` whole sign-off run; `make ci` | 3ded17e; ae29fff |
| clock tree at SS (third pass, after the tree, placement parasitics) | about 350 ps aimed | mean 560.7 ps, registers 485.8 to 646.4 ps, port registers within 51.0 ps and macros within 43.0 ps of the mean; FF mean 334.8 ps (second pass routed: 641.1 ps, 230.8 ps apart) | `third_pass`, `scripts/clock_report.tcl` (runs/third_pass_clock_tree.rst) | 40f2244 |
| setup and hold, global route (third pass) | no violation at sign-off | setup SS -61.0 ps, TNS -1.53 ns (-163.2 ps before repair); hold SS +17.7 ps, FF +7.8 ps; 7,426 hold buffers by the flow's count | `third_pass` global route | 40f2244 |
| clock tree at SS (fourth pass, global route) | about 350 ps aimed | mean 601.0 ps, registers 485.2 to 695.2 ps, port registers within 63.5 ps of the mean (bound 58.8 ps); FF mean 368.5 ps | `fourth_pass` global route (runs/fourth_pass.rst) | 4bcb0f0 |
| setup and hold, global route (fourth pass) | no violation at sign-off | setup SS -58.8 ps, TNS -0.31 ns (-91.6 ps before repair); hold SS -3.2 ps, FF -8.6 ps (one endpoint each); 5,842 hold buffers by the flow's count | `fourth_pass` global route | 4bcb0f0 |
| setup and hold, global route (fifth pass) | no violation at sign-off | setup SS -103.0 ps, TNS -2.02 ns (-164.3 ps before repair); hold SS +2.2 ps, FF -8.3 ps; 3,635 hold buffers by the flow's count | `fifth_pass` global route (runs/fifth_pass.rst) | a5762d9 |
| routing (fifth pass) | no violation | 0 router violations after 8 passes, 1 h 49 min at 12 threads, 41.4 GB | `fifth_pass` | a5762d9 |
| setup, func, SS, extracted (fifth pass, before the ECO) | no violation | -115.4 ps, 443 endpoints, TNS -11.36 ns, from the completion tracker's queue heads into the enable of bank 0's address gate | `fifth_pass`, `signoff run --only slack,clocks,electrical -D variant=base` | a5762d9 |
| hold, func, extracted (fifth pass, before the ECO) | no violation | SS -27.3 ps (16 endpoints), TT -9.3 ps (10), FF -10.4 ps (35); shift alike | `fifth_pass`, same run | a5762d9 |
| slew, extracted (fifth pass, before the ECO) | 320 ps | 21 pins over at SS (worst 386.9 ps, a scan input), 6 at FF (320.6 ps, stage-gate test enables) | `fifth_pass`, same run | a5762d9 |
| setup, func, SS, extracted (third pass, before the ECO) | no violation | -122.3 ps, 714 endpoints, TNS -9.92 ns | `third_pass`, `signoff run --only slack,clocks,electrical -D variant=base` (runs/third_pass_route.rst) | 787a6fe |
| hold, func and shift, extracted (third pass, before the ECO) | no violation | SS -3.9 ps (1 endpoint), TT met, FF -5.6 ps (4 endpoints in func, 5 in shift) | `third_pass`, same run | 787a6fe |
| slew, extracted (third pass, before the ECO) | 320 ps | 51 pins over at SS (worst 375.3 ps), 33 at TT and FF (worst 350.7 ps at TT) | `third_pass`, same run | 787a6fe |
| clock-pin slew at TT (third pass, before the ECO) | 60 ps | 67.3 ps on 1 of 20,654 pins (`u_home.write2_line[110]`) | `third_pass`, same sign-off run | 787a6fe |
| port registers within 5% of the period of the mean (third pass, before the ECO) | 58.8 ps | 57.4 ps at SS, 37.7 ps at TT, 34.2 ps at FF; none over | `third_pass`, same sign-off run | 787a6fe |
| clock insertion, register mean (third pass, routed) | about 350 ps aimed at SS | SS 544.4 ps, TT 406.0 ps, FF 328.6 ps; 163.9 ps between registers | `third_pass`, same sign-off run | 787a6fe |
| routing (third pass) | no violation | 0 router violations after 8 passes, 4 h 31 min at 12 threads, 42.5 GB | `third_pass` | 787a6fe |
| hand-off models against the block's own port timing | within 1% or 0.5 ps | fails: 24 output checks at SS, 122 at FF, up to 12.4 ps and 14.4 ps optimistic on `s2m_drs_data` | `make view-check FINAL_VARIANT=base` (runs/third_pass_route.rst) | 787a6fe |
| setup, func, SS, extracted | no violation | -269.6 ps, 1,365 endpoints, TNS -82.0 ns | `second_pass` whole sign-off run | 3ded17e |
| hold, func, SS / TT / FF, extracted | no violation | -8.1 / -28.1 / -40.8 ps (513 endpoints at FF) | `second_pass` whole sign-off run | 3ded17e |
| hold, shift, SS | no violation | -41.0 ps, `core_rst_n` to the reset synchronizer | `second_pass` whole sign-off run | 3ded17e |
| port registers within 5% of the period (59 ps) or 30 ps of the mean | at every corner | 61.3 ps off at SS (16 of 1,864 over), 41.8 ps at FF | `second_pass` sign-off clocks check, `scripts/clock_report.tcl` | 3ded17e |
| routing on M2 to M7, no violation | none | 0 router violations, no open or short (sign-off routing check) | `second_pass` | 906500d |
| DRC and LVS | no error | both pass | `second_pass` whole sign-off run | 3ded17e |
| scan chains | 16, every flip-flop | 20,654 flip-flops on 16 chains, each shifts in simulation of the final netlist | `scripts/scan_shift.py` | 906500d |
| full-load power | | 94.0 mW (sign-off); cells 48.3 mW, macros 24.5 mW from Liberty and 20.8 mW stated | `second_pass` sign-off power, `scripts/power.tcl` | 3ded17e |
| idle standard-cell power | at most 12% of full load | 3.08% (1.49 mW) | `scripts/power.tcl` on the final netlist | 906500d |
| quarter-load total power | at most 40% of full load | 36.45% with the macros' Liberty power; 35.68% with the stated figures scaled by each macro's enabled cycles (specification, Power) | `scripts/power.tcl` on the second pass's final netlist | 0f50d0f |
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
written in its commit. There are two so far: f4d37c1 (fixed fields at the ports) and the waiting poll's wake rule,
which now wakes a waiting request of the slot's own owner, as the interface asks (2d0698a; the case of the extra
run `waiting_owner`, which failed before, is now part of the sign-off bench's `recall` run, and the old rule stands
as a [[fault]] that the bench must catch).

The whole sign-off run on the second pass's database ends `SIGNOFF OPEN` (25 passed; open: rtl, slack, clocks,
electrical), run at e7b1229; the rtl check has passed since, run alone. Open, each with its row in
`signoff/pending` where it is a sign-off check or one of the project's:

* setup misses by 115.4 ps at SS on the fifth pass's final database (443 endpoints), on paths of up to 26 cells from
  the completion tracker's queue heads through the dispatcher's round robin into the enable of the stage gate of bank
  0's address register, whose clock comes 246 ps before the launching register's, and from the home engine's
  booking logic (third pass: -122.3 ps into the link's request selection);
* hold misses by 27.3 ps at SS, 9.3 ps at TT and 10.4 ps at FF (at most 36 endpoints), on scan links between
  the link's write buffer, the home engine and the banks, on the same database;
* 21 pins over the 320 ps slew limit at SS and 6 at FF on the same database, the worst a scan input (386.9 ps) and
  the test enables of one stage gate's clones;
* the routed ECO (`make eco`), which repairs these three classes, has not run end to end. On the fifth pass's final
  database its first steps ran: its extraction gave the same setup and hold as sign-off's to 0.1 ps, the clock-slew
  step resized 6 tree buffers for 35 clock pins over 72 ps at SS, and the shift-mode hold repair left +32.3 ps at SS
  and +10.0 ps at FF. It was stopped in its functional setup repair (-115.4 ps to -42.6 ps in its first 300 moves),
  so it wrote no database. The hand-off views, the project checks and `make signoff` read its database by default;
* one clock pin of 20,654 has 67.3 ps of slew at TT against 60 ps on the third pass; the port registers now lie
  within 57.4 ps of the mean at SS against 58.8 ps, where the second pass had 16 beyond it;
* the hand-off Liberty models are optimistic by up to 12.4 ps at SS and 14.4 ps at FF on the data response outputs
  against the block's own timing (`make view-check`, which fails), and give the late arrival for output hold. The
  cause is those outputs' port buffers, placed beside their registers up to 152 um from the pins, since the model
  adds the top's load as if it sat on the buffer. The flow now moves each output buffer to its pin after detailed
  placement, which brought the difference under 0.25 ps on the fourth pass's placed and tree databases; no stage
  after detailed placement has run with it;
* a pass from detailed placement to a routed database now takes about 4 h 20 min (fifth pass: tree 52 min, global
  route 1 h 20 min, detailed route 2 h), and the routed ECO and a whole sign-off run come on top, so a pass from
  synthesis to sign-off still does not fit in one working session of a machine;
* on the fourth pass's tree the port registers lie up to 63.5 ps from the mean at SS on global-route parasitics,
  beyond the 58.8 ps bound;
* capture mode (`test_mode` at 1, `scan_en` at 0) is timed by neither mode's constraints;
* the clock tree's insertion is 544.4 ps at SS (routed) against an aim of about 350 ps, and the root gates stand where
  the tree builder moved them, not beside the clock pin as planned;
* the cell count is about 2.1 times the planned 50,000 with `TRACKER_ENTRIES` at its minimum of 48, because the
  design holds about 21,000 flip-flops (specification, Units);
* two mutants survive that no port shows: the home gate's enable pin stuck at 1 while its register still falls
  (only the idle power would show it, and the bench sees only the ports) and the bridge's busy flag stuck at 0,
  which repeats an idempotent register access twice within the interface's 16 management cycles.

## Running

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs, side by side:

* `signoff run signoff/barasat_sq.toml --only lock,design,bench,coverage,mutants`, the model's unit tests (pytest),
  the four-state simulation and the `counters` run;
* the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed
  database, and the floorplan check.

Each check of the project's own is also run once on a bad input from `tests/cases/`, where it must fail. Each check
writes its status to `build/ci/status/`, and `.ci/run` prints the passed, failed and listed counts from those files.
In a clean clone `.ci/run` took 24 minutes at ca1a38e on an idle machine, and 57 minutes at 4bcb0f0 and 38 minutes
at 6b54483 beside layout runs (runs/ci_clean_clone.rst).

`make signoff` runs the flow from committed files to GDS (`make cts`, `make grt`, `make route` and `make final`;
`make eco` runs the routed ECO), writes the hand-off views (`make handoff`: GDS, LEF, Liberty
at SS and FF, netlist, SPEF and both mode constraints, into `build/handoff/`), runs `signoff run
signoff/barasat_sq.toml` with every check, and then the project's own checks (`make project-checks`): the scan shift
simulation through every chain and the gate-level workload runs on the final netlist, the four-state simulation,
SLVT share, utilization, the power of the three workloads, the clock arrival groups at SS and FF, the IR-drop map
pictures, and the port timing of the hand-off models against the block's own (`make view-check`). `make
project-checks-bad` runs each of them once on a bad input. The measured database is the flow's own final database; `FINAL_VARIANT=eco`
selects the routed ECO's for every one of these targets, whose detailed route does not yet converge
(runs/eco_fifth_pass.rst). Detailed routing and the ECO run at 12
threads (`ROUTE_CORES`), since the router's result depends on the thread count, and need about 44 GB of memory.

`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, whose figures the sign-off run's record check
compares within 2%.

Other targets: `make synth`, `make floorplan`, `make place`, `make bench`, `make model` (the Murphi models, outside
CI), `make check-floorplan`, `make picture`, and `make extra-runs`, which runs the testbench on the RTL with the cases
that the sign-off bench leaves out because of their length or their open result (`counters`, which drives the event
counters past 0xFFFF in 170,000 cycles). `TRACKER_ENTRIES=N` and `BUILD=DIR` may be set on the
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
| `doc/` | specification, interface, floorplan, models, design review, integration notes, power and IR drop |
| `views/` | hand-off abstract (LEF) and timing models (Liberty at SS and FF), generated by `make handoff` with the two scripts beside them |
| `runs/` | table of runs, run records and the layout picture |
