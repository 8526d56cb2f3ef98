#!/usr/bin/env python3
import argparse
import random
import sys
import time
from pathlib import Path

import netlist_sim
from netlist_sim import MACROS, Netlist, NetlistError, SetupError

ROOT = Path(__file__).resolve().parent.parent
FINAL_NETLIST = ROOT / "build" / "flow" / "results" / "asap7" / "barasat_sq" / "base" / "6_final.v"
SHIFT_PERIOD_NS = 10.0

TEST_BENCH = """`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic [{top}:0] scan_in = '0;
  logic [{top}:0] stimulus [CYCLES];
  integer observed;

  always #{half} core_clk = ~core_clk;
  always #{half} mgmt_clk = ~mgmt_clk;

{declarations}

  barasat_sq dut (
{connections}
  );

  // scan_out is sampled on the falling edge before scan_in moves, so a chain of
  // length L returns bit k at sample k + L
  initial begin
    $readmemh("stimulus.hex", stimulus);
    observed = $fopen("observed.hex", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      $fwrite(observed, "%h\\n", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(observed);
    $display("shift done after %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


class Tracer:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver, self.loads = netlist.connectivity(library)

    def source_port(self, net):
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[2]
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = self.library.get(driver[1])
            if cell is None or cell.kind != "buffer":
                return None
            net = self.netlist.instances[driver[0]][1].get(cell.inputs[0])
        return None

    def clock_port(self, net):
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                return driver[2]
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = self.library.get(driver[1])
            pins = self.netlist.instances[driver[0]][1]
            if cell is not None and cell.kind in ("buffer", "inverter"):
                net = pins.get(cell.inputs[0])
            elif cell is not None and cell.kind == "clock_gate":
                net = pins.get("CLK")
            else:
                return f"cell {driver[0]}"
        return "too deep"

    def is_scan_flop(self, master):
        cell = self.library.get(master)
        return cell is not None and cell.sequential and "SI" in cell.inputs

    def successors(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    if load[1] == "scan_out":
                        found.append(("out", load[2], inversions))
                    continue
                if load[0] == "assign":
                    pending.append((load[1], inversions))
                    continue
                name, master, pin = load
                cell = self.library.get(master)
                pins = self.netlist.instances[name][1]
                if cell is None:
                    continue
                if pin == "SI" and self.is_scan_flop(master):
                    found.append(("flop", name, inversions))
                elif cell.kind in ("buffer", "inverter") and cell.outputs[0] in pins:
                    pending.append((pins[cell.outputs[0]], inversions + (cell.kind == "inverter")))
                elif cell.kind == "and" and cell.outputs[0] in pins:
                    other = [pins.get(input_pin) for input_pin in cell.inputs if input_pin != pin]
                    if other and other[0] and self.source_port(other[0]) == "scan_en":
                        pending.append((pins[cell.outputs[0]], inversions))
        return found

    def trace(self, index):
        chain = []
        inverters = 0
        on_chain = set()
        net = f"scan_in[{index}]"
        problem = None
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = chain[-1] if chain else f"scan_in[{index}]"
                if not found:
                    problem = f"broken after {where}: no scan input or scan_out is reached"
                else:
                    targets = ", ".join(target for kind, target, _ in found[:4])
                    problem = f"forks after {where} into {len(found)} loads ({targets})"
                break
            kind, target, inversions = found[0]
            inverters += inversions
            if kind == "out":
                if target != f"scan_out[{index}]":
                    problem = f"ends at {target}"
                return chain, inverters, target, problem
            if target in on_chain:
                problem = f"loops back to {target}"
                break
            on_chain.add(target)
            chain.append(target)
            net = self.netlist.instances[target][1].get("QN")
            if net is None:
                problem = f"{target} has no QN connection"
                break
        return chain, inverters, None, problem


def patterns(lengths, seed):
    longest = max(lengths.values())
    cycles = 4 * longest
    streams = {}
    for index, length in lengths.items():
        bits = [position % 2 for position in range(length)]
        bits += [1] + [0] * (length - 1)
        bits += [0] + [1] * (length - 1)
        generator = random.Random(seed * 1000 + index)
        bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
        streams[index] = bits
    return cycles, streams


def best_match(stimulus, observed, longest):
    for delay in range(0, 2 * longest + 2):
        for inversion in (0, 1):
            if all(observed[cycle + delay] == stimulus[cycle] ^ inversion
                   for cycle in range(len(stimulus) - delay)):
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("netlist", nargs="?", type=Path, default=FINAL_NETLIST)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    started = time.monotonic()
    if not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"netlist {args.netlist}")

    try:
        netlist = Netlist(args.netlist)
    except (NetlistError, ValueError) as error:
        fail(f"netlist not parsed: {error}")
    if netlist.module != "barasat_sq":
        fail(f"top module is {netlist.module}, not barasat_sq")
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "core_clk", "mgmt_clk", "core_rst_n", "mgmt_rst_n"):
        if port not in netlist.ports:
            fail(f"the netlist has no port {port}")
    try:
        library = netlist_sim.cell_library(work, netlist.masters())
        models = netlist_sim.write_models(work, library, netlist)
    except SetupError as error:
        fail(str(error))

    # chains
    tracer = Tracer(netlist, library)
    chain_count = len(netlist.port_bits("scan_in"))
    if len(netlist.port_bits("scan_out")) != chain_count:
        fail("scan_in and scan_out differ in width")
    flops = {name for name, (master, pins) in netlist.instances.items()
             if master not in MACROS and library.get(master) is not None and library[master].sequential}
    problems = []
    chains = {}
    on_chain = {}
    for index in range(chain_count):
        chain, inverters, _, problem = tracer.trace(index)
        clocks = sorted({tracer.clock_port(netlist.instances[name][1].get("CLK", "")) for name in chain})
        for name in chain:
            if name in on_chain:
                problems.append(f"{name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
        if problem:
            problems.append(f"chain {index} {problem}")
        elif len(clocks) != 1 or clocks[0] not in ("core_clk", "mgmt_clk"):
            problems.append(f"chain {index} is clocked from {', '.join(clocks)}")
        chains[index] = {"length": len(chain), "inversion": (len(chain) + inverters) % 2, "inverters": inverters,
                         "clock": "/".join(clocks), "intact": problem is None}
    missing = sorted(flops - set(on_chain))
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} flip-flops are on no chain")

    print(f"{len(flops)} flip-flops, {len(on_chain)} on {chain_count} chains")
    print()
    print("chain  clock     length  inverters  scan_out")
    for index, chain in chains.items():
        polarity = ("inverted" if chain["inversion"] else "true") if chain["intact"] else "broken"
        print(f"{index:5d}  {chain['clock']:8s}  {chain['length']:6d}  {chain['inverters']:9d}  {polarity}")
    print()
    if problems:
        for problem in problems:
            print(problem)
        for name in missing[:20]:
            master = netlist.instances[name][0]
            print(f"  not on a chain: {name} ({master}, clock {tracer.clock_port(netlist.instances[name][1].get('CLK', ''))})")
        if len(missing) > 20:
            print(f"  and {len(missing) - 20} more")
        fail("the chains are not complete, so no shift is simulated")

    # stimulus and bench
    lengths = {index: chain["length"] for index, chain in chains.items()}
    cycles, streams = patterns(lengths, args.seed)
    digits = (chain_count + 3) // 4
    with open(work / "stimulus.hex", "w") as stream:
        for cycle in range(cycles):
            word = sum(streams[index][cycle] << index for index in range(chain_count))
            stream.write(f"{word:0{digits}x}\n")

    # test_mode hands the reset pins straight to the logic, and the tester holds them inactive while shifting
    fixed = {"core_clk": "core_clk", "mgmt_clk": "mgmt_clk", "scan_in": "scan_in",
             "scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "mgmt_rst_n": "1'b1"}
    declarations, connections = netlist_sim.test_bench_ports(netlist, fixed)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(TEST_BENCH.format(cycles=cycles, top=chain_count - 1, half=SHIFT_PERIOD_NS / 2,
                                       declarations=declarations, connections=connections))

    try:
        binary, build_seconds = netlist_sim.verilate(work, "scan_shift_tb", [models, args.netlist.resolve(), bench],
                                                     [], args.jobs, args.build_timeout)
        print(f"verilator build {build_seconds:.0f} s")
        observed_file = work / "observed.hex"
        observed_file.unlink(missing_ok=True)
        status, run_seconds = netlist_sim.run_logged(
            [str(binary), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
            work / "simulation.log", args.run_timeout, cwd=work)
    except SetupError as error:
        fail(str(error))
    print(f"shift of {cycles} cycles at {SHIFT_PERIOD_NS:g} ns {run_seconds:.0f} s")
    log = (work / "simulation.log").read_text()
    if status != 0 or "shift done" not in log:
        print(log[-2000:])
        fail(f"the simulation stopped with status {status}")
    try:
        words = [int(line, 16) for line in observed_file.read_text().split()]
    except (OSError, ValueError):
        fail(f"unreadable scan_out samples in {observed_file}")
    if len(words) != cycles:
        fail(f"{len(words)} scan_out samples for {cycles} cycles")

    # comparison
    print()
    print("chain  length  compared  result")
    failed = 0
    for index, chain in chains.items():
        length = chain["length"]
        stimulus = streams[index]
        observed = [(word >> index) & 1 for word in words]
        wrong = [cycle for cycle in range(cycles - length)
                 if observed[cycle + length] != stimulus[cycle] ^ chain["inversion"]]
        compared = cycles - length
        if not wrong:
            print(f"{index:5d}  {length:6d}  {compared:8d}  pass")
            continue
        failed += 1
        match = best_match(stimulus, observed, max(lengths.values()))
        if match:
            seen = f"returns the pattern after {match[0]} cycles, {'inverted' if match[1] else 'true'}"
        else:
            seen = "matches the pattern at no delay"
        print(f"{index:5d}  {length:6d}  {compared:8d}  FAIL: {len(wrong)} wrong bits, first at shift {wrong[0]}; {seen}")

    print()
    print(f"total {time.monotonic() - started:.0f} s, work folder {work}")
    if failed:
        fail(f"{failed} of {chain_count} chains do not shift")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
