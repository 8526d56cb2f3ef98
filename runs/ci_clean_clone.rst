CI in a clean clone
===================

``.ci/run`` was run as CI runs it: in a fresh clone of main, with an empty ``HOME``, the locked limits beside the
clone, and nothing from earlier builds. Two runs failed before one passed.

The first, at a03f273, stopped after the mutants check::

    /opt/eda/bin/python3 -m pytest -q model/test_sq_model.py
    /opt/eda/bin/python3: No module named pytest

``PYTHON_EXE`` names the kit's Python, which has no pytest. The model tests and the four-state check now run on the
system ``python3``, where ``.ci/run`` installs pytest.

The second, at 8d70b87, failed in the floorplan check, which needs the detailed placement::

    [ERROR ORD-0007] build/flow/results/asap7/barasat_sq/base/3_4_place_resized.odb does not exist.
    Error: detail_place.tcl, 4 ORD-0007

``make ci`` runs the function checks and the flow side by side with ``-j2``, and the ORFS call inherited it, so its
``do-3_4_place_resized`` and ``do-3_5_place_dp`` targets ran at once. The ORFS calls and the layout checks now run
with ``-j1``.

In the second run everything else passed: lock, design and all 12 bench runs; mutants open at 24 of 30 and 17 of 20
as listed in ``signoff/pending`` (the first run gave the same); the 92 model tests; the four-state check and its failure on the unreset case; the flow,
func and shift constraint checks at global placement; ``signoff run --early`` (lock, placement, exceptions,
constrained, sdc; 87,972 timed endpoints). The placement that the floorplan check reads gave the same figures as run
``te48`` (setup WNS -33.0 ps, TNS -0.68 ns, 93,963 instances), and the floorplan measured 52.8% utilization.

The third run, at cf252b1, passed in 24 minutes (``ci: 9 passed, 0 failed``, exit 0), with the same figures: bench 16
of 16, mutants open at 24 of 30 and 17 of 20 (956 s at 6 threads), ``FLOORPLAN PASS: 20660 flops on 16 chains``, and
each project check failing on its bad input.

At ca1a38e a clean clone beside the locked limits, with an empty ``HOME``, printed ``ci: 11 passed, 0 failed, 1
listed misses`` in 24 minutes: lock, design, bench (16 of 16), coverage and mutants (889 s), the model tests, the
four-state check and its bad case, the counters run and its bad case, the flow through global placement with its
constraint checks, ``signoff run --early``, the floorplan check and its bad cases, and ``waiting_owner`` failing
as listed.

At 4bcb0f0, after the wake rule's change, a clean clone beside the locked limits, with an empty ``HOME``, printed
``ci: 11 passed, 0 failed, 0 listed misses`` in 57 minutes, while the fourth pass's global routes and its detailed
route shared the machine: lock, design, bench (16 of 16), coverage (3 of 3) and mutants (1,500 s), the model tests, the
four-state check and its bad case, the counters run and its bad case, the flow through global placement with its
constraint checks, ``signoff run --early``, ``FLOORPLAN PASS: 20654 flops on 16 chains`` and the floorplan check's
bad cases.

At 6b54483, with the flow's new config sections and the clock-rule step, a clean clone beside the locked limits, with
an empty ``HOME``, printed ``ci: 11 passed, 0 failed, 0 listed misses`` in 38 minutes, while the fifth pass's ECO and
a sign-off timing run shared the machine.

At f5c921d, with the bank's address change and its induction proof in the function lane, a clean clone beside the
locked limits, with an empty ``HOME``, printed ``ci: 13 passed, 0 failed, 0 listed misses`` in 41 minutes (the two
new statuses are ``bank-equiv`` and ``bank-equiv-bad``), while a start of the next pass from synthesis and, for part
of the time, a trial of the ECO's router shared the machine.

At 6a5b240, with an environment that named only ``PATH`` and an empty ``HOME``, the four-state check and its bad
case failed ("FLOW_HOME is not set, so the kit models cannot be found"): the Makefile gave ``FLOW_HOME`` a default but
did not export it to the scripts. With it exported (de2580b), a clean clone printed ``ci: 14 passed, 0 failed, 0
listed misses`` in 19 minutes while the sixth pass's detailed route shared the machine. At 6cbc12e, with the
``core_reset`` run's new latency check, it printed the same in 20 minutes beside the ECO's repair and route; its
mutants check caught 28 of 30 and 20 of 20 (survivors 5 and 17).

At 9d2a9aa, with the ECO's three rounds and the sign-off pass on the third, a clean clone with an environment that
named only ``PATH`` and an empty ``HOME`` printed ``ci: 16 passed, 0 failed, 0 listed misses`` in 18 minutes, with no
layout run beside it.
