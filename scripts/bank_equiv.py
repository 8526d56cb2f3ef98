#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MITER = ROOT / "scripts" / "bank_miter.sv"
BANK = "rtl/sq_bank.sv"
MACROS = ["u_data0", "u_data1", "u_data2", "u_data3", "u_enables", "u_record"]

# the bank at RTL freeze, whose address register loaded only on an issue
REFERENCE_COMMIT = "4adb67e78da74e665d5804cc67ad66616fe23a9f"


def fail(message):
    print(f"bank_equiv: {message}")
    print("BANK EQUIV FAIL")
    sys.exit(1)


def reference_copy(commit, work):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{BANK}"], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr, end="")
        fail(f"no {BANK} at {commit} in this clone's history")
    text, count = re.subn(r"^module sq_bank \(", "module sq_bank_reference (", result.stdout, flags=re.M)
    if count != 1:
        fail(f"{BANK} at {commit} does not declare module sq_bank once")
    reference = work / "sq_bank_reference.sv"
    reference.write_text(text)
    return reference


def patched_copy(patch, work):
    copy = work / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    target = copy / BANK
    target.parent.mkdir(parents=True)
    shutil.copy(ROOT / BANK, target)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        fail(f"{patch} does not apply to {BANK}")
    return target


def yosys(commands, log, timeout):
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", commands], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"yosys did not finish within {timeout} s, log {log}")
    return result.returncode, log.read_text() if log.is_file() else ""


def main():
    parser = argparse.ArgumentParser(description="Induction proof that sq_bank keeps the function of its frozen version.")
    parser.add_argument("--patch", type=Path, help="patch for a copy of the bank, to show the proof failing")
    parser.add_argument("--reference", default=REFERENCE_COMMIT, help="commit whose sq_bank is the reference")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "bank_equiv", help="folder for the proof")
    parser.add_argument("--max-steps", type=int, default=8, help="longest induction tried")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    reference = reference_copy(args.reference, work)
    bank = patched_copy(args.patch, work) if args.patch else ROOT / BANK

    read = (f"read_slang {reference} {bank} {MITER} --top sq_bank_miter; hierarchy -top sq_bank_miter; "
            "proc; chformal -remove; opt_clean")

    # each register of the reference starts equal to its namesake in the bank
    registers = work / "registers.txt"
    status, _ = yosys(f"{read}; tee -q -o {registers} select -list t:$*ff* %x:+[Q] t:$*ff* %d", work / "read.log",
                      args.timeout)
    if status != 0 or not registers.is_file():
        fail(f"yosys could not read the miter, log {work / 'read.log'}")
    names = [line.strip().split("/", 1)[1] for line in registers.read_text().splitlines() if "/" in line]
    reference_registers = {name.split(".", 1)[1] for name in names if name.startswith("reference.")}
    bank_registers = {name.split(".", 1)[1] for name in names if name.startswith("bank.")}
    pairs = sorted(reference_registers & bank_registers)
    if not pairs:
        fail("no register of the bank matches one of the reference")
    for name in sorted(reference_registers ^ bank_registers):
        print(f"register {name} is in one copy only and starts free")

    initial = " ".join(f"-set-init reference.{name} bank.{name}" for name in pairs)
    vcd = work / "counterexample.vcd"
    vcd.unlink(missing_ok=True)
    proof = (f"sat -tempinduct -prove equal 1 -set issue_allowed 1 {initial} -maxsteps {args.max_steps} "
             f"-show ports_equal,macros_equal,issue_allowed -dump_vcd {vcd}")
    log = work / "proof.log"
    status, text = yosys(f"{read}; {proof}", log, args.timeout)

    lines = text.splitlines()
    steps = [line for line in lines if line.startswith("Base case for induction length")]
    print(f"{len(pairs)} register pairs start equal; {len(steps)} base steps proven; log {log}")
    if status == 0 and "Induction step proven: SUCCESS!" in lines:
        print(f"induction closes at length {len(steps)}")
        print("BANK EQUIV PASS")
        return
    if any("model found for base case: FAIL!" in line for line in lines):
        start = max(i for i, line in enumerate(lines) if "Time Signal Name" in line)
        model = {}
        for line in lines[start:]:
            row = re.match(r"\s*(\d+)\s+\\(\w+)\s+(-?\d+)\s", line)
            if row:
                model[(int(row[1]), row[2])] = int(row[3])
        for cycle in sorted({cycle for cycle, _ in model}):
            if model.get((cycle, "ports_equal")) == 0:
                print(f"cycle {cycle}: bank ports differ")
            macros = model.get((cycle, "macros_equal"), 63)
            differing = [name for bit, name in enumerate(MACROS) if not macros >> bit & 1]
            if differing:
                print(f"cycle {cycle}: macro pins differ at {' '.join(differing)}")
        fail(f"the copies differ in cycle {len(steps) + 1} from a common start (counterexample {vcd})")
    if any("Reached maximum number of time steps -> proof failed." in line for line in lines):
        fail(f"the induction did not close within {args.max_steps} steps, so nothing is proven")
    for line in [line for line in lines if line.startswith("ERROR")][:5]:
        print(line)
    fail(f"yosys ended with status {status} and no verdict")


if __name__ == "__main__":
    main()
