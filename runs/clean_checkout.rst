A clean-checkout build of the signed-off state
==============================================

Run ``clean_checkout``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of main at dafd283 (the design and
flow files of 3a8a427, the measured state of run ``eco3_sixth_pass``; its sign-off part finished at 5082faa, below), beside the locked limits, with an empty build
folder of its own and nothing from earlier builds. It ran at the Makefile's thread counts (``NUM_CORES`` 8,
``ROUTE_CORES`` 12) with nothing else large beside it, on a machine of 15 cores and 47 GB.

Why
---

Run ``eco3_sixth_pass`` started from the build folder, whose stages had unchanged input hashes. The first ECO round's
hashes there had been renewed by hand after its procedures moved, unchanged, into ``flow/tcl/eco_procs.tcl``
(f6b240d), so make had not repeated that round from the moved files. This run builds every stage again from committed
files.

Stages
------

The clone started at 06:20:54 UTC. Each stage's result files were compared with those of the build that run
``eco3_sixth_pass`` measured: databases, netlists and guides byte for byte; DEF without its comment, date and version
lines; SPEF without its date, program and version lines; SDC as sorted lines, since the writer orders two derate lines
of a macro differently from run to run; GDS with the dates of its library and structure records set to zero.

================================ ======== =========== ============================================================
stage                            finished took        result files against the measured build
================================ ======== =========== ============================================================
synthesis (``yosys``, ``synth``) 06:24:20 3 min 26 s  identical
floorplan, grid, tap cells       06:25:29 1 min 9 s   identical
global placement                 06:32:37 7 min 8 s   identical
detailed placement, port buffers 06:35:40 3 min 3 s   identical
clock tree and its repair        06:49:18 13 min 38 s identical
global route and its repair      07:16:57 27 min 39 s identical but ``5_1_grt.odb`` (below); route guide identical
detailed route, fill             08:08:32 51 min 35 s identical (router 46 min 52 s, peak 41.4 GB)
final (report, GDS)              08:10:46 2 min 14 s  identical
ECO round 1: repair              08:31:47 21 min 1 s  identical
ECO round 1: route               09:23:43 51 min 56 s identical (router 48 min 27 s, peak 40.8 GB)
ECO round 1: figures, GDS        09:29:29 5 min 46 s  identical
ECO round 2: repair              09:50:23 20 min 54 s identical
ECO round 2: route               10:40:15 49 min 52 s identical (router 46 min 10 s, peak 40.7 GB)
ECO round 2: figures, GDS        10:45:52 5 min 37 s  identical
ECO round 3: slew buffers        10:48:33 2 min 41 s  identical
ECO round 3: route               11:35:10 46 min 37 s identical (router 43 min 9 s, peak 41.2 GB)
ECO round 3: figures, GDS        11:40:18 5 min 8 s   identical
================================ ======== =========== ============================================================

``5_1_grt.odb`` is 20 bytes shorter in the clean build: one list in the database holds one entry fewer. The stage's
log is the measured build's line for line but for its run times, and the detailed route, which reads that database,
wrote an identical database, so the difference does not reach any later result.

The first ECO round, run here from the moved procedures, wrote the databases that the measured build holds, so the
renewal of its hashes by hand stood.

Sign-off part
-------------

The sign-off part ran in two sittings. In the first, the hand-off views and the project checks ran beside the
sign-off run; by 12:12 UTC the project checks had passed on the third round's database and each had
failed on its bad input, and the sign-off run had not yet printed its verdict. It was stopped then so that the
session could land.

In the second sitting the clone was brought to 5082faa, which changes only the README, the integration notes and
run records, none of them an input of any stage, and ``make signoff SIGNOFF_FLAGS=--record`` was run again in it
from 12:29:50 UTC. Every stage's input hash was unchanged, so make rebuilt no stage and ran only the sign-off part:
hand-off, the sign-off run beside the project checks, and the IR-drop pictures. It took 33 min 41 s and exited 0.
The sign-off run ended::

    SIGNOFF PASS barasat_sq: 30 passed; not applicable: frozen, antenna, levels, record

The project checks printed, among their lines::

    SCAN SHIFT PASS
    FOUR STATE PASS
    VT SHARE PASS: SLVT 5.40% of 100688 cells
    UTILIZATION PASS: 52.87% at the floorplan
    POWER PASS: idle 5.35% (at most 12%), quarter load 39.57% with Liberty macros and 39.13% with stated macros (at most 40%)
    CLOCK REPORT PASS: 4 groups at 2 corners
    VIEW CHECK PASS: slow, 1949 ports agree (worst setup 1.32 ps, hold -1.14 ps)
    VIEW CHECK PASS: fast, 1949 ports agree (worst setup 0.97 ps, hold -1.06 ps)
    project checks fail on their bad inputs, as they must
    IR MAP PASS

The sign-off run's ``runs/signoff.csv`` and the IR-drop pictures it wrote are byte for byte those that run
``eco3_sixth_pass`` committed, so the clone's checkout had no change after the run. Its report's items equal that
run's, apart from the paths of log files and one mutant: of the 30 mutants drawn for the whole design, both runs
caught 29, with mutant 5 (the bridge's busy flag, README, Open) surviving; here 3 were set aside by rule and none was
proved equivalent, where run ``eco3_sixth_pass`` set aside 2 and proved 1 equivalent. Of the report's figures only
the RTL simulation's run time, which is not recorded, differs (0.73 s against 0.99 s).

Not run: nothing of ``make signoff`` was left out. The project's CI (``.ci/run``) was not part of this run.
