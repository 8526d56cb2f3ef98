#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DISPATCH = "rtl/sq_dispatch.sv"
SURVIVOR = ROOT / "scripts" / "dispatch_survivor.patch"


def fail(message):
    print(f"dispatch_equiv: {message}")
    print("DISPATCH EQUIV FAIL")
    sys.exit(1)


def patched_copy(patch, work):
    copy = work / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    target = copy / DISPATCH
    target.parent.mkdir(parents=True)
    shutil.copy(ROOT / DISPATCH, target)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        fail(f"{patch} does not apply to {DISPATCH}")
    text = target.read_text()
    if text == (ROOT / DISPATCH).read_text():
        fail(f"{patch} leaves {DISPATCH} as it is")
    text, count = re.subn(r"^module sq_dispatch \(", "module sq_dispatch_patched (", text, flags=re.M)
    if count != 1:
        fail(f"the patched {DISPATCH} does not declare module sq_dispatch once")
    renamed = work / "sq_dispatch_patched.sv"
    renamed.write_text(text)
    return renamed


def differing_outputs(lines):
    # model rows of the miter's outputs, one for each copy
    values = {}
    for line in lines:
        row = re.match(r"\s*\\(gold|gate)_(\S+)\s+(.*\S)\s*$", line)
        if row:
            values[(row[1], row[2])] = row[3]
    names = sorted({name for _, name in values})
    return [name for name in names if values.get(("gold", name)) != values.get(("gate", name))]


def main():
    parser = argparse.ArgumentParser(description="Combinational proof that sq_dispatch equals a patched copy.")
    parser.add_argument("--patch", type=Path, default=SURVIVOR, help="patch for the copy")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "dispatch_equiv", help="folder for the proof")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    copy = patched_copy(args.patch, work)
    vcd = work / "counterexample.vcd"
    vcd.unlink(missing_ok=True)

    # Each register becomes an input for its output and an output for its next value, so the
    # two copies share every register value and every port, and nothing depends on reset.
    commands = (f"read_slang {ROOT / DISPATCH} {copy} --top sq_dispatch --top sq_dispatch_patched; "
                "proc; chformal -remove; memory -nordff; opt_clean; "
                "expose -evert-dff t:$*ff*; opt_clean; "
                "select -assert-none t:$*ff* t:$dlatch* t:$mem*; "
                "miter -equiv -flatten -make_outputs sq_dispatch sq_dispatch_patched miter; "
                "hierarchy -top miter; opt -fast; "
                f"sat -verify -prove trigger 0 -show-ports -dump_vcd {vcd} miter")
    log = work / "proof.log"
    start = time.monotonic()
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", commands], capture_output=True, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        fail("yosys is not on the path")
    except subprocess.TimeoutExpired:
        fail(f"yosys did not finish within {args.timeout} s, log {log}")
    seconds = time.monotonic() - start
    lines = log.read_text().splitlines() if log.is_file() else []

    print(f"proof of {copy.name} took {seconds:.1f} s; log {log}")
    if result.returncode == 0 and any("SAT proof finished - no model found: SUCCESS!" in line for line in lines):
        print("DISPATCH EQUIV PASS")
        return
    if any("SAT proof finished - model found: FAIL!" in line for line in lines):
        names = differing_outputs(lines)
        ports = [name for name in names if not name.endswith((".d", ".c"))]
        registers = [name[:-2] for name in names if name.endswith(".d")]
        print(f"outputs differ: {' '.join(ports) or 'none'}")
        print(f"next register values differ: {' '.join(registers) or 'none'}")
        fail(f"the copies differ from one register state and one set of inputs (counterexample {vcd})")
    for line in [line for line in lines + result.stderr.splitlines() if line.startswith("ERROR")][:5]:
        print(line)
    fail(f"yosys ended with status {result.returncode} and no verdict")


if __name__ == "__main__":
    main()
