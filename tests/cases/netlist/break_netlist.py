#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))

import netlist_sim
from scan_shift import Tracer

CASES = {
    "scan_swap": "the scan inputs of the middle flops of chains 3 and 4 trade places",
    "scan_enable": "the middle flop of chain 3 has its scan enable tied low",
    "dispatch_data": "the register behind dispatch_data[0] has its data input tied low",
}


def pin_span(text, instance, pin):
    if re.search(r"[^A-Za-z0-9_]", instance):
        name = re.escape("\\" + instance + " ")
    else:
        name = re.escape(instance) + r"(?=[\s(])"
    match = re.search(rf"\s{name}\s*\(", text)
    if not match:
        sys.exit(f"instance {instance} not found in the text")
    connection = re.compile(rf"\.{pin}\s*\(").search(text, match.end())
    depth = 1
    position = connection.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return connection.end(), position - 1


def port_register(tracer, port):
    net = port
    while True:
        driver = tracer.driver.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            sys.exit(f"no register found behind {port}")
        cell = tracer.library[driver[1]]
        if cell.sequential:
            return driver[0]
        if cell.kind not in ("buffer", "inverter"):
            sys.exit(f"{port} is driven through {driver[1]}, not straight from a register")
        net = tracer.netlist.instances[driver[0]][1][cell.inputs[0]]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault in it.")
    parser.add_argument("case", choices=CASES, help="; ".join(f"{case}: {text}" for case, text in CASES.items()))
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    netlist = netlist_sim.Netlist(args.netlist)
    work = args.output.resolve().parent / "models"
    work.mkdir(parents=True, exist_ok=True)
    tracer = Tracer(netlist, netlist_sim.cell_library(work, netlist.masters()))
    text = args.netlist.read_text()

    if args.case == "dispatch_data":
        register = port_register(tracer, "dispatch_data[0]")
        start, end = pin_span(text, register, "D")
        text = text[:start] + "1'b0" + text[end:]
        print(f"D of {register} tied low")
    else:
        middle = {}
        for index in (3, 4):
            chain = tracer.trace(index)[0]
            middle[index] = chain[len(chain) // 2]
        if args.case == "scan_swap":
            first = pin_span(text, middle[3], "SI")
            second = pin_span(text, middle[4], "SI")
            low, high = sorted([first, second])
            text = (text[:low[0]] + text[high[0]:high[1]] + text[low[1]:high[0]] + text[low[0]:low[1]]
                    + text[high[1]:])
            print(f"SI of {middle[3]} (chain 3) and {middle[4]} (chain 4) swapped")
        else:
            start, end = pin_span(text, middle[3], "SE")
            text = text[:start] + "1'b0" + text[end:]
            print(f"SE of {middle[3]} (chain 3) tied low")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
