#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
import time
from pathlib import Path

import netlist_sim
from netlist_sim import Netlist, NetlistError, SetupError

ROOT = Path(__file__).resolve().parent.parent
FINAL_NETLIST = ROOT / "build" / "flow" / "results" / "asap7" / "barasat_sq" / "base" / "6_final.v"
SCOPE = "barasat_sq_tb/dut"

# a second top that starts the dump once both reset pins are high and the two-flop
# synchronizers of both domains have let go
PROBE = """`timescale 1ns / 1ps

module activity_probe;

  string activity_file;
  real settle_ns;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) activity_file = "activity.dump";
    if (!$value$plusargs("activity_settle_ns=%f", settle_ns)) settle_ns = 30.0;
    // the bench gives its reset pins their first value at time zero
    #0.001;
    wait (barasat_sq_tb.core_rst_n === 1'b1 && barasat_sq_tb.mgmt_rst_n === 1'b1);
    #(settle_ns);
    $dumpfile(activity_file);
    $dumpvars(0, barasat_sq_tb.dut);
    $display("activity window opens at %0.3f ns", $realtime);
  end

endmodule
"""


def cut_window(source, target, start_ns, stop_ns, top=("barasat_sq_tb", "dut")):
    # the values at the window's start become its $dumpvars block
    # Only the netlist's own signals are kept. With the bench's signals in (reals, 64-bit
    # counters) the power session's dump reader stopped ("stoll") on the fifth pass's dump.
    scale = None
    header = []
    values = {}
    scopes = []
    kept = set()
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"]:
                if tuple(scopes[:len(top)]) != top:
                    continue
                kept.add(words[3])
            header.append(line)
            if line.strip().startswith("$timescale"):
                unit = line.split()[1] if len(line.split()) > 1 else next(handle).strip()
                scales = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6, "10ps": 1e-2, "100ps": 1e-1}
                if unit not in scales:
                    raise ValueError(f"unknown timescale {unit}")
                scale = scales[unit]
            if "$enddefinitions" in line:
                break
        if scale is None:
            raise ValueError("no timescale in the dump")
        if not kept:
            raise ValueError(f"no signal under {'.'.join(top)} in the dump")
        out.writelines(header)
        start, stop = round(start_ns / scale), round(stop_ns / scale)
        time = 0
        opened = False
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                time = int(line[1:])
                if time > stop:
                    break
                if time >= start and not opened:
                    out.write(f"#{start}\n$dumpvars\n")
                    out.writelines(f"{value}\n" for value in values.values())
                    out.write("$end\n")
                    opened = True
                if opened and time > start:
                    out.write(line + "\n")
                continue
            key = line.split()[1] if line[0] in "bBrR" else line[1:]
            if key not in kept:
                continue
            if opened and time > start:
                out.write(line + "\n")
            else:
                values[key] = line
        if not opened:
            raise ValueError(f"the dump ends before {start_ns} ns")
        out.write(f"#{stop}\n")


def fail(message):
    print(f"activity: {message}")
    print("ACTIVITY FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Gate-level bench run that writes switching activity for power.")
    parser.add_argument("netlist", nargs="?", type=Path, default=FINAL_NETLIST)
    parser.add_argument("--test", default="workload", help="bench run, as in +test=NAME")
    parser.add_argument("--period-ns", type=float, default=None, help="core clock period (default design.json's)")
    parser.add_argument("--output", type=Path, help="activity file, compressed if it ends in .gz (default WORK/TEST.vcd)")
    parser.add_argument("--settle-ns", type=float, default=30.0, help="time after both reset pins rise")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "activity")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=900)
    parser.add_argument("--rebuild", action="store_true", help="build even if no source has changed")
    args = parser.parse_args()

    started = time.monotonic()
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    if f"+test={args.test}" not in bench["plusargs"]:
        fail(f"no bench run +test={args.test} in design.json")
    period_ns = args.period_ns or design["clocks"][0]["period_ns"]
    if not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    output = (args.output or work / f"{args.test}.vcd").resolve()
    plain = output.with_suffix("") if output.suffix == ".gz" else output
    dump = work / f"{args.test}.full.vcd"
    output.parent.mkdir(parents=True, exist_ok=True)
    output.unlink(missing_ok=True)
    dump.unlink(missing_ok=True)
    print(f"netlist {args.netlist}")

    try:
        netlist = Netlist(args.netlist)
    except (NetlistError, ValueError) as error:
        fail(f"netlist not parsed: {error}")
    if netlist.module != design["top"]:
        fail(f"top module is {netlist.module}, not {design['top']}")

    # the dump file is a plusarg, so one build serves every run of one netlist
    probe = work / "activity_probe.sv"
    probe.write_text(PROBE)
    binary = work / "obj" / "barasat_sq_tb"
    stamp = work / "sources.sha256"
    try:
        library = netlist_sim.cell_library(work, netlist.masters())
        models = netlist_sim.write_models(work, library, netlist)
        sources = [models, args.netlist.resolve()] + [ROOT / name for name in bench["files"]] + [probe]
        digest = hashlib.sha256()
        for source in sources:
            digest.update(source.read_bytes())
        if args.rebuild or not binary.is_file() or not stamp.is_file() or stamp.read_text() != digest.hexdigest():
            stamp.unlink(missing_ok=True)
            binary, build_seconds = netlist_sim.verilate(
                work, "barasat_sq_tb", sources, ["--trace-vcd", "--trace-underscore"], args.jobs, args.build_timeout)
            stamp.write_text(digest.hexdigest())
            print(f"verilator build {build_seconds:.0f} s")
        else:
            print(f"verilator build reused from {binary}")
        log = work / f"{args.test}.log"
        status, run_seconds = netlist_sim.run_logged(
            [str(binary), f"+test={args.test}", f"+period_ns={period_ns}", f"+activity={dump}",
             f"+activity_settle_ns={args.settle_ns}", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
            log, args.run_timeout, cwd=ROOT)
    except SetupError as error:
        fail(str(error))

    lines = log.read_text().splitlines()
    bench_lines = [line for line in lines if not line.startswith(("- ", "activity window"))]
    errors = [line for line in lines if any(word in line for word in ("%Error", "%Fatal", "BENCH FAIL", "Assertion failed"))]
    for line in lines:
        if line.startswith(("FIGURE", "BENCH", "activity window")) or line in errors:
            print(line)
    print(f"run +test={args.test} +period_ns={period_ns}: {run_seconds:.0f} s, log {log}")
    if status != 0 or errors or not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        fail(f"bench run {args.test} did not pass on the netlist (status {status})")
    if not any(line.startswith("activity window opens") for line in lines):
        fail("the activity window never opened")
    if not dump.is_file():
        fail(f"no activity written to {dump}")

    # power counts the steady window that the run measures, as sign-off does for the workload
    window = {}
    for line in lines:
        parts = line.split()
        if len(parts) == 3 and parts[0] == "FIGURE" and parts[1] in ("steady_from_ns", "steady_to_ns"):
            window[parts[1]] = float(parts[2])
    if len(window) != 2 or window["steady_to_ns"] <= window["steady_from_ns"]:
        fail(f"run {args.test} printed no steady window")
    try:
        cut_window(dump, plain, window["steady_from_ns"], window["steady_to_ns"])
    except (ValueError, IndexError) as error:
        fail(f"cannot cut {dump} to the steady window: {error}")
    dump.unlink()
    print(f"steady window {window['steady_from_ns']:.0f} to {window['steady_to_ns']:.0f} ns")
    if output != plain:
        status, _ = netlist_sim.run_logged(["gzip", "-1", "-f", str(plain)], work / "gzip.log", args.run_timeout)
        if status != 0:
            fail(f"gzip failed on {plain}")
    if not output.is_file() or output.stat().st_size == 0:
        fail(f"no activity written to {output}")

    print(f"activity {output} ({output.stat().st_size / 1e6:.1f} MB), scope {SCOPE}")
    print(f"total {time.monotonic() - started:.0f} s")
    print("ACTIVITY PASS")


if __name__ == "__main__":
    main()
