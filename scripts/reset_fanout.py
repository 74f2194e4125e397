#!/usr/bin/env python3
"""Flops that take a reset synchroniser's output as data, in a gate-level netlist.

The output is followed through combinational cells. A flop fed through
buffers and inverters alone is a retiming stage and passes; any other fails.
"""

import argparse
import gzip
import re
import sys


def read_liberty(paths):
    outputs = {}
    sequential = set()
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
    return outputs, sequential


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*\(.*?;(.*?)\bendmodule", text, flags=re.S))
    if top not in modules:
        raise SystemExit(f"RESET FANOUT FAIL: module {top} not found in {path}")
    body = modules[top]
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout", "wire", "reg"):
            continue
        if word == "assign":
            match = re.match(r"assign (.+?) = (.+)$", statement)
            if not match:
                raise SystemExit(f"RESET FANOUT FAIL: unparsed line: {statement}")
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match:
            raise SystemExit(f"RESET FANOUT FAIL: unparsed line: {statement}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,\s*\.|\s*$)", match.group(3)):
            pins[pin] = net_name(net)
        instances.append((match.group(1), match.group(2).strip(), pins))
    return instances, assigns


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--async-input", action="append", default=[])
    arguments = parser.parse_args()

    outputs, sequential = read_liberty(arguments.liberty)
    instances, assigns = read_netlist(arguments.netlist, arguments.top)

    # loads of every net, and the drivers of the synchroniser outputs
    loads = {}
    sources = set(arguments.async_input)
    unknown = set()
    for cell, name, pins in instances:
        if cell not in outputs:
            unknown.add(cell)
            continue
        if cell in sequential and "RESETN" in pins and not pins["RESETN"].startswith("1'b"):
            sources.update(net for pin, net in pins.items() if pin in outputs[cell])
        for pin, net in pins.items():
            if pin not in outputs[cell]:
                loads.setdefault(net, []).append((cell, name, pin, pins))
    for target, source in assigns:
        loads.setdefault(source, []).append(("assign", target, "A", {"Y": target}))
    # a partition box is a load and passes nothing through
    boxes = sorted(cell for cell in unknown if not cell.endswith("_ASAP7_75t_L"))
    missing = sorted(cell for cell in unknown if cell.endswith("_ASAP7_75t_L"))
    if missing:
        raise SystemExit(f"RESET FANOUT FAIL: no Liberty view for {', '.join(missing)}")
    if not sources:
        raise SystemExit("RESET FANOUT FAIL: no synchroniser output found")

    # forward through combinational cells; direct marks a path of buffers and inverters
    seen = {}
    stack = [(net, True, net) for net in sorted(sources)]
    failures = []
    retiming = []
    while stack:
        net, direct, origin = stack.pop()
        if seen.get(net) is False or (net in seen and direct):
            continue
        seen[net] = direct
        for cell, name, pin, pins in loads.get(net, []):
            if cell == "assign":
                stack.append((pins["Y"], direct, origin))
                continue
            if cell in boxes:
                continue
            if cell in sequential:
                if pin == "D":
                    (retiming if direct else failures).append((name, cell, origin))
                continue
            passes = direct and re.match(r"(BUF|INV|HB\d)", cell) is not None
            for out in outputs[cell]:
                if out in pins:
                    stack.append((pins[out], passes, origin))

    for name, cell, origin in sorted(set(retiming)):
        print(f"retiming  {name} ({cell}) from {origin}")
    for name, cell, origin in sorted(set(failures)):
        print(f"FAIL      {name} ({cell}) takes {origin} through logic")
    print(f"sources {len(sources)}, retiming flops {len(set(retiming))}, flops through logic {len(set(failures))}")
    if failures:
        print("RESET FANOUT FAIL")
        return 1
    print("RESET FANOUT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
