# Barasat-SQ

Barasat-SQ is the CXL.mem send-queue home agent of a DPU host port. Host cores push 64-byte send descriptors into a
32 KiB window of device memory (512 slots in 64 queues of eight), and the block is home agent for that window under
CXL.mem with back-invalidate: it grants ownership of a slot's line, merges full and partial writebacks into two banks
of six SRAM macros, marks a line complete once all 64 bytes are in, recalls a copy that the host kept, and hands
completed descriptors to the transport engine in ring order per queue, one per cycle at 850 MHz. It is one flat block,
`barasat_sq`, in the ASAP7 kit.

![Layout of the routed ECO on the tenth pass: macros of bank 0 along the top and bank 1 along the bottom, standard cells coloured by unit, link pins west, descriptor pins east, register, clock and test pins south](runs/units.png)

The picture is `make picture-units` on the routed ECO's database of the tenth pass (run `eco2_tenth_pass`). Grey
cells have no unit in their names: the logic cells that synthesis numbers, the clock tree and the buffers that the
flow adds.

## Status

The RTL at this commit holds every repair listed under Closed, below, and the block is not signed off at it. Its
layout is the tenth pass (runs/tenth_pass.rst, RTL 0b66490). `make final` built it from an empty build folder in
2 h 24 min (run `tenth_pass`), and the routed ECO repaired and routed its final database in 2 h 00 min (`make eco2`,
run `eco2_tenth_pass`), with no router violation in either route. The ECO's own extraction after its route reads:

    FIGURE eco after func slow setup wns_ps -67.2 tns_ps -1501.2
    FIGURE eco after func fast hold wns_ps -7.9 tns_ps -11.4
    FIGURE eco after func endpoints setup 66 hold 2

`make signoff FINAL_VARIANT=eco2 SIGNOFF_FLAGS=--record NUM_CORES=8` at fd149c6 then ran the hand-off, the sign-off
run and the project checks on that database. It took 1 h 01 min and ended:

    SIGNOFF FAIL barasat_sq (not signed off): 25 passed; failed: electrical, faults; open: slack, clocks, rebuilt;
    not applicable: frozen, antenna, levels, record

Setup misses by 67.2 ps at SS on 66 endpoints (`u_link_in.request_empty` to `u_bank1.address[1]`), hold by 7.9 ps at
FF on two scan paths into `s2m_drs_data[292]`, 13 port registers sit up to 78.6 ps from the register mean against
58.8 ps, and 16 scan-input pins are over the 320 ps slew limit at SS (345.6 ps at worst). The faults check could not
apply the planted fault `waiting_poll_owner`, whose patch no longer fitted the tracker since the waiting check's
claim (1d27e0b). The patch was written again for the present tracker (same fault: any owned entry of the slot keeps
a waiting entry waiting), and `signoff run --only lock,faults` then passed all three planted faults. The rebuilt
check failed only because the views were still the eighth pass's when it ran. With this database's views committed,
`signoff run --only lock,rebuilt` passes. Each remaining miss stands in `signoff/pending`.

Every project check passed on that database, each failing on its bad input, with quarter-load power at 39.93% of
full load against 40% and idle standard-cell power at 6.20% against 12%. The views in `views/`, runs/signoff.csv,
runs/routed.png, the IR-drop maps and the layout rows of the table below are this database's.

The last layout that passed sign-off holds none of the repairs: RTL f5c921d, the routed ECO's third round of the
sixth pass (run `eco3_sixth_pass`, 3a8a427, runs/eco3_sixth_pass.rst), which a clean checkout rebuilt with the same
result (run `clean_checkout`, runs/clean_checkout.rst). Release 1.0 is commit 20adfed (runs/release_1.0.rst).

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| full-load accept and dispatch rates | 1000 per 1000 cycles | 1000 and 1000 | sign-off bench `test=workload`, CI function set | 81166a1 |
| grant latency, uncontended and first after idle | at most 7 and 9 cycles | 6 and 6 | sign-off bench `test=latency`, CI function set | 81166a1 |
| memory enables (no macro enabled without an access, no bank accessed twice in a cycle) | none | assertions hold in all 16 bench items | sign-off bench, CI function set | 81166a1 |
| status counters saturate at 0xFFFF | hold at 0xFFFF, clear on write | pass, 170,057 cycles | `make extra-runs` (`counters`) | a74f4c0 |
| control outputs known after reset | no X | pass | four-state run, CI function set | 81166a1 |
| setup, func, SS, 850 MHz with 5% OCV | no violation | **-67.2 ps** (`u_link_in.request_empty` to `u_bank1.address[1]`), 66 of 45,131 endpoints, -1.50 ns in all | sign-off slack, run `eco2_tenth_pass` | fd149c6 |
| hold, func and shift | no violation | **-7.9 ps** at FF and -2.7 ps at TT on scan paths into `s2m_drs_data[292]` (2 endpoints), both modes | sign-off slack, run `eco2_tenth_pass` | fd149c6 |
| slew, capacitance, fanout | 320 ps slew | **345.6 ps** at `u_tracker.entry_state[47][1]` (scan input), 16 pins over at SS in both modes | sign-off electrical, run `eco2_tenth_pass` | fd149c6 |
| clock-pin slew at TT | 60 ps | none over | sign-off clocks, run `eco2_tenth_pass` | fd149c6 |
| port registers from the register mean | 58.8 ps | **SS 78.6 ps**, 13 of 1,868 over (`s2m_drs_data[32]` latest); FF 40.8 ps | sign-off clocks; `make clock-report`, run `eco2_tenth_pass` | fd149c6 |
| clock insertion, register mean | about 350 ps aimed at SS | SS 559.4 ps (459.8 to 655.1 ps), FF 346.1 ps (289.6 to 419.9 ps) | `make clock-report`, run `eco2_tenth_pass` | fd149c6 |
| routing on M2 to M7 | no violation | 0 router violations; 1,215,930 um | sign-off routing, run `eco2_tenth_pass` | fd149c6 |
| DRC and LVS | no error | both pass (LVS with the macros as black boxes) | sign-off drc, lvs, run `eco2_tenth_pass` | fd149c6 |
| gate-level simulation and equivalence | pass | 24 of 24 runs; equiv 6 of 6, rtl 6 of 6 | sign-off gatesim, equiv, rtl, run `eco2_tenth_pass` | fd149c6 |
| mutants | 85% of all, 70% of control | 29 of 30 caught (survivor 5, the bridge's busy flag), 12 and 13 set aside; 20 of 20 | sign-off mutants, CI function set | 81166a1 |
| coverage | 90% of lines and of branches | 99.55% of lines, 98.84% of branches | sign-off coverage, CI function set | 81166a1 |
| static IR drop at the full-load power | 2.4% (3% at 1.25 times) | VDD 1.84% (12.88 mV), VSS 1.66% (11.65 mV), at 102.54 mW (runs/ir_VSS.png, runs/ir_VDD.png) | sign-off ir, run `eco2_tenth_pass` | fd149c6 |
| full-load power, TT |  | 102.54 mW (sign-off, macros' stated figures unscaled); 81.51 mW with Liberty macros, 75.38 mW with stated and scaled | sign-off power; `make power`, run `eco2_tenth_pass` | fd149c6 |
| quarter-load power | at most 40% of full load | 39.93% with Liberty macros, 39.53% with the stated figures scaled by enabled cycles | `make power`, run `eco2_tenth_pass` | fd149c6 |
| idle standard-cell power | at most 12% of full load | 6.20% (3.53 mW) | `make power`, run `eco2_tenth_pass` | fd149c6 |
| SLVT share | at most 32% of cells | 6.41% of 108,932 cells | `make vt-share`, run `eco2_tenth_pass` | fd149c6 |
| outline and utilization | 1.2 tall to 1 wide, 53% | 207.144 x 248.13 um die, 54.27% at the floorplan | `make utilization`; sign-off size, run `eco2_tenth_pass` | fd149c6 |
| placed cells | about 50,000 planned | 89,696 after synthesis at `TRACKER_ENTRIES` 48; 108,932 routed with the tree, hold buffers and the ECO's cells | sign-off size; `make vt-share`, run `eco2_tenth_pass` | fd149c6 |
| scan chains | 16, every flip-flop | 21,066 flip-flops on 16 chains, each shifts on the final netlist | `make scan-shift`, run `eco2_tenth_pass` | fd149c6 |
| hand-off models against the block's own port timing | within 1% or 0.5 ps | pass at SS and FF, 1,949 ports (worst setup difference 0.75 ps at SS and 0.74 ps at FF) | `make view-check`, run `eco2_tenth_pass` | fd149c6 |
| protocol and pipeline models | no error | pass (protocol 21,766,352 states, 191 s at four threads at 94bdd94; pipeline 7,136,562 states, 280 s at two threads beside a layout run, without writes of the upper half alone) | `make model` (Barasat-SQ protocol models) | 9fd3ad3 |

Figures of the earlier passes are in `runs/` (table `runs/runs.csv`). The SRAM macros have a typical timing view
only, so timing through them is an estimate derated by 10%, and every power and IR figure that includes them is an
estimate.

### Closed

The specification (doc/), the reference model and the self-checking testbench, the two Murphi models, the whole RTL
at full size, the constraints of both modes, the flow from synthesis to GDS with scan, 16 chains and hold repair,
the hand-off views (`make handoff`, committed in `views/` and held equal by sign-off's rebuilt check), the project's
own checks, and the checks that pass above. The hand-off models now match the block's own port timing, since the
flow moves every output port buffer to its pin.

RTL freeze was declared at 4adb67e. An RTL change after freeze needs a reason from a report, a review or a failing
test, written in its commit. Before sign-off there were three: f4d37c1 (fixed fields at the ports), 2d0698a (the waiting poll's wake
rule) and f5c921d, made after the release: the bank's address register loads in every cycle but a merging write's
read cycle, so its stage gate's enable is a flip-flop and the dispatcher's pick moves to the register's D input. It
has an induction proof against the frozen bank (`make bank-equiv`), a bench fault, and a review
(Design review, Bank address register). A trial of it from synthesis to global route
(runs/bank_address_trial.rst) gave setup -40.0 ps at SS after the global-route repair against -102.7 ps in the
fifth pass.

After sign-off, eight defects with input that keeps every host and link rule were repaired, each with a bench case
that fails before its repair and passes after it (runs/seventh_pass.rst, Repairs):

* The dispatcher passed over a queue whose bank's root gate was closed, so round robin broke when the descriptor port
  opened one cycle at a time, and it asked for no gate while the port was stalled, so dispatch idled after a stall.
  The pick now waits for its bank's gate, and the gates are asked for a cycle ahead (6c372d7; `test=ready`).
* Grant reads of partial lines could take every bank cycle that merging writes left, and dispatch of that bank
  stopped. The bank cycle numbered 3 now goes to a waiting dispatch read (6c372d7; `test=partial`).
* A waiting request could be passed over for ever by a requester that kept taking its slot. Waiting requests of one
  slot now form a line and are granted in arrival order (3e155dd, 67b5246; `test=contention`).
* A core reset just after the bridge's core side had answered a register access issued the access again, so a read
  returned the reset value and its held data could change while the management side sampled it. The request
  synchronizer and the acknowledge level now keep their state through a core reset (2db0f56; `test=core_reset`).
* A woken request for a partial slot was sent back to waiting when its grant read's bank cycle was taken. A pass of
  the waiting check is a multiple of the four-cycle bank bookings, so with full lines streaming at the rated rate it
  came back in the same phase and was refused on every pass. Such a request now keeps the re-entry register and is
  decoded again in the next cycle (e23fee8; `test=contention`).
* The line-order registers that the waiting-request repair added (405 flip-flops) were clocked in every cycle of the
  home engine's clock, which raised quarter-load power over its limit. They now load behind two stage gates
  (05b941f), with no change at the ports.
* Merging writes, full lines and dispatch could take every cycle of a bank for as long as a write stream lasted, and a
  grant read of that bank, with every request and wake behind it, then waited for the whole stream. A grant read
  refused for its bank cycle now holds new writes to that bank, so it is booked within five cycles (1d27e0b;
  `test=contention`).
* A waiting request could be passed over for as long as another requester wrote its slot at a period that divides
  the waiting check's pass, since every check met the same point of the write period. The check now claims the slot
  of the entry whose turn it is, stays there while accesses drain and holds new writes to it, and writes to a woken
  request's slot wait behind it at decode (1d27e0b, 81166a1; `test=contention`).
* A woken request without a data response place let a write to its slot go ahead and then went back to waiting, so
  data credits that came in step with the waiting check could pass it over on every wake. It now keeps the re-entry
  register until the write has taken effect, and goes back to waiting only when its slot is picked for dispatch
  (0b66490; `test=contention`, credit periods of 48 to 54 cycles with no credit in the first 24 of each).

### Open

The misses known on this RTL stand in `signoff/pending` with their figures. Open:

* Setup at SS misses by 67.2 ps on 66 endpoints at sign-off, and hold at FF by 7.9 ps on two scan paths (run
  `eco2_tenth_pass`). The ECO's repair reached -16.2 ps on its estimates,
  and its route of the whole design lost 51 ps. The repair held for about 130 iterations at -47.6 ps on the enable of
  one stage gate, since a gate's enable is timed against the gate's own early clock. In the eighth pass a select net of
  92 loads moved setup by 128 ps in a route, and the netlist there held 900 signal nets of over 32 loads, 872 of them
  behind the placement repair's buffers. A trial of `set_max_fanout 32` to placement (not on main) left 102 such nets
  against 1,020, for 1,246 more cells and -104.3 ps at placement against -80.3 ps (runs/eighth_pass.rst). It has not
  been run through detailed routing.
* Port registers reach 78.6 ps from the register mean at SS on the tenth pass's database (`make clock-report`, run
  `eco2_tenth_pass`), against 58.8 ps. The ECO moved 11 late port registers up the tree and kept 2, and brought
  115 early ones back with 22 buffers, from 71.0 ps before its route; the route of the whole design moved the clock
  nets again. In the ninth pass the latest were `s2m_drs_data` registers behind a stage gate that the tree builder
  balanced like a register (runs/ninth_pass.rst). Which registers are latest on this database was not read.
* The bench runs `TRACKER_ENTRIES` at 48 only. The contention cases of a bank that writes fill and of a slot merged
  at a steady period were run at 96 with a copy of the RTL and of the cases built for 96 (deadlines of 202 cycles),
  outside the repository's checks. At 81166a1 every deadline passed when each group was checked alone, but the run
  as built failed: the case with waiters released during the stream opens each deadline at a fixed time after the one
  before, and the bench keeps one open at a time, which holds at 48 but not at 96 ("deadline at record 1447 while
  another is open"). On b106f2c the cases of a read behind a filled bank and of the steady period missed their
  bounds at 96, while the waiters released during the stream were granted 150 to 170 cycles after their releases,
  once the stream ended, within the 202 cycles that apply at 96. That case detects the fault at 48 only.
  The case of a woken request without a data response place was run at 96 in the same way (credit periods of 96 to
  102 cycles, bound 226): its rounds passed at 0b66490 and failed at 9391663 (runs/tenth_pass.rst).
* The pipeline model follows the RTL at 0b66490 (the registered claim, the hold of writes behind a grant read, the
  woken request's place ahead of writes and its wait at decode while writes or dispatch reads of its slot are in
  flight), but it leaves out writes of the upper half alone to run within five minutes, so no merge completes a line
  there, and it has no data credits, so the path on which a woken request without data credit lets writes to its slot
  pass is not modelled (Barasat-SQ protocol models). In the RTL such a request keeps the re-entry register, and no
  other waiting request is woken, until the data response queue has room again and those writes have landed, or until
  its slot is picked for dispatch.
* The hand-off LEF of the eighth pass keeps each pin on its edge, but 2,051 of 2,125 signal pins moved along it against
  the seventh pass's view (median 12.4 um, up to 105.3 um). The flow places pins afresh from each netlist, so the
  pinout is not frozen between passes.
* The slew round (`make eco3`, `flow/tcl/eco3.tcl`) was not run at the seventh to tenth passes, since eco2 now runs
  its slew repair. It stays outside the build and last ran at 3a8a427 (run `eco3_sixth_pass`).
* The ECO removes every signal wire and routes the whole design again (68 min at 12 threads, 43.1 GB peak, run
  `eco2_tenth_pass`). A route of only the changed nets did not converge in the fifth pass (runs/eco_fifth_pass.rst),
  and a trial that kept every other wire around four buffers gave all nets guides again and was stopped at 37 GB in
  its first pass (runs/eco3_sixth_pass.rst). The full route moved setup by 26 to 128 ps in the sixth to tenth passes.
* The clock tree's insertion is 559.4 ps at SS against an aim of about 350 ps (run `eco2_tenth_pass`).
* The cell count is about twice the planned 50,000 with `TRACKER_ENTRIES` at its minimum of 48, because the design
  holds about 21,000 flip-flops (specification, Units).
* Capture mode (`test_mode` at 1, `scan_en` at 0) is timed by neither mode's constraints.
* From an empty build folder, `make signoff` takes 2 h 24 min to the flow's final database, 2 h 00 min for the ECO and
  1 h 01 min for its sign-off part on a machine of 15 cores and 47 GB (runs `tenth_pass` and `eco2_tenth_pass`). The
  flow's detailed route peaked at 45.4 GB, which leaves about 2 GB of such a machine free.
* Two mutants can survive. The bridge's busy flag stuck at 0 repeats each register access on three consecutive
  core cycles, which at the ports only delays a read's sample and a counter's clear by two core cycles, a timing the
  interface leaves open. The assertions in `sq_bridge` and `sq_regs` fail every bench run on it, but the mutants
  check simulates a flat netlist without assertions or internal names, and sign-off's bench may not reach inside the
  design, so no bench check can see the repeated access. A second, survivor 17 in `sq_dispatch`, holds bit 0 of the
  `head_without0` value carried into each queue's OR at 0. It is equivalent by the project's proof (`make
  dispatch-equiv`, in CI), which compares the dispatcher with a copy that holds that bit at 0 at every queue,
  combinationally with every port and register value free, and took 3.4 s. The carried value is zero at the picked
  queue because `pick_without0` is one-hot. The mutants check's own proof decides it only close to its time limit,
  so the check can still list it (proved in the clean-clone CI at 6c656d5, a survivor in the one at 6cbc12e). The home
  gate's enable stuck at 1 at the gate cell is now caught by the `core_reset` run, which holds a merging partial write
  after a core reset to one latency whatever the idle time before it (mutants 28 of 30 and 20 of 20 in the clean-clone CI at 6cbc12e).

## Running

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs, side by side:

* `signoff run signoff/barasat_sq.toml --only lock,design,bench,coverage,mutants`, the model's unit tests (pytest),
  the four-state simulation, the `counters` run, the bank's induction proof (`make bank-equiv`) and the
  dispatcher's proof (`make dispatch-equiv`);
* the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed
  database, and the floorplan check.

Each check of the project's own is also run once on a bad input from `tests/cases/`, where it must fail. Each check
writes its status to `build/ci/status/`, and `.ci/run` prints the passed, failed and listed counts from those files.
In a clean clone `.ci/run` took 24 minutes at ca1a38e on an idle machine, and 57 minutes at 4bcb0f0, 38 minutes
at 6b54483 and 41 minutes at f5c921d beside layout runs (runs/ci_clean_clone.rst).

`make signoff` runs the flow from committed files to GDS (`make cts`, `make grt`, `make route` and `make final`)
and the routed ECO on the final database (`make eco2`, `flow/tcl/eco2.tcl`, followed by a route of the whole
design), writes the hand-off views (`make handoff`: GDS, LEF, Liberty
at SS and FF, netlist, SPEF and both mode constraints, into `build/handoff/`), runs `signoff run
signoff/barasat_sq.toml` with every check, and then the project's own checks (`make project-checks`): the scan shift
simulation through every chain and the gate-level workload runs on the final netlist, the four-state simulation,
SLVT share, utilization, the power of the three workloads, the clock arrival groups at SS and FF, the IR-drop map
pictures, and the port timing of the hand-off models against the block's own (`make view-check`). `make
project-checks-bad` runs each of them once on a bad input. The measured database is the routed ECO's (`eco2`).
`FINAL_VARIANT=base` selects the flow's own final database for every one of these targets. Two ECO rounds stay in the
tree outside the default build and CI: `FINAL_VARIANT=eco`, the same round without the clock moves
(`flow/tcl/eco.tcl`, last run at c45f69c, run `eco_ninth_pass`), and `FINAL_VARIANT=eco3`, a slew round on eco2's
database (`flow/tcl/eco3.tcl`, last run at 3a8a427, run `eco3_sixth_pass`). Detailed routing and the ECO run at 12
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
