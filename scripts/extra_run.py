#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

import netlist_sim
from netlist_sim import SetupError

ROOT = Path(__file__).resolve().parent.parent
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_R"


def fail(message):
    print(f"extra_run: {message}")
    print("EXTRA RUN FAIL")
    sys.exit(1)


def patched_copy(files, patch, work):
    copy = work / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        fail(f"{patch} does not apply to the RTL")
    return [copy / name for name in files]


def main():
    parser = argparse.ArgumentParser(description="Testbench run on the RTL for a case outside the sign-off bench.")
    parser.add_argument("--test", required=True, help="case in tests/cases, as in +test=NAME")
    parser.add_argument("--patch", type=Path, help="patch for a copy of the RTL, to show the run failing")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "extra_run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    if f"+test={args.test}" in bench["plusargs"]:
        fail(f"{args.test} is a run of the sign-off bench")
    case = ROOT / "tests" / "cases" / args.test
    missing = [name for name in ("script.hex", "expect.hex", "lines.hex") if not (case / name).is_file()]
    if missing:
        fail(f"case {args.test} lacks {' '.join(missing)} in {case}")
    files = design["files"]
    absent = [name for name in files + bench["files"] if not (ROOT / name).is_file()]
    if absent:
        fail("missing sources: " + " ".join(absent))
    period_ns = design["clocks"][0]["period_ns"]

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = patched_copy(files, args.patch, work) if args.patch else [ROOT / name for name in files]

    # one build serves every case, so it is kept until a source changes
    binary = work / "obj" / "barasat_sq_tb"
    stamp = work / "sources.sha256"
    try:
        models = work / "models.v"
        library = netlist_sim.macro_models(work)
        text = "".join(library[name].text for name in netlist_sim.MACROS)
        models.write_text(text + netlist_sim.CLOCK_GATE_MODEL.format(name=CLOCK_GATE_CELL))
        sources = [models] + rtl + [ROOT / name for name in bench["files"]]
        digest = hashlib.sha256()
        for source in sources:
            digest.update(str(source).encode() + source.read_bytes())
        if not binary.is_file() or not stamp.is_file() or stamp.read_text() != digest.hexdigest():
            stamp.unlink(missing_ok=True)
            options = ["--timescale", "1ns/1ps", "--top-module", "barasat_sq_tb"]
            binary, build_seconds = netlist_sim.verilate(work, "barasat_sq_tb", sources, options, args.jobs,
                                                         args.build_timeout)
            stamp.write_text(digest.hexdigest())
            print(f"verilator build {build_seconds:.0f} s")
        else:
            print(f"verilator build reused from {binary}")
        log = work / f"{args.test}.log"
        status, run_seconds = netlist_sim.run_logged(
            [str(binary), f"+test={args.test}", f"+period_ns={period_ns}"], log, args.run_timeout, cwd=ROOT)
    except SetupError as error:
        fail(str(error))

    lines = log.read_text().splitlines()
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if any(word in line for word in ("%Error", "%Fatal", "BENCH FAIL", "Assertion failed"))]
    for line in lines:
        if line.startswith(("FIGURE cycles", "BENCH")) or line in errors:
            print(line)
    print(f"run +test={args.test}: {run_seconds:.1f} s, log {log}")
    if status != 0 or errors or not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        fail(f"run {args.test} did not pass (status {status})")
    print("EXTRA RUN PASS")


if __name__ == "__main__":
    main()
