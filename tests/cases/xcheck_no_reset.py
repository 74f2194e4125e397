#!/usr/bin/env python3
"""Copy a synthesized netlist with the reset of one register removed.

The synchronous reset is merged into the logic in front of the register's D
pin, so we copy that cone with every net of the reset tree tied to its
inactive value and connect D to the copy. The rest of the netlist is left as
it was. The four-state check must then fail on the copy.

usage: xcheck_no_reset.py NETLIST CELL_MODELS RESET_FLOP REGISTER OUT
"""

import re
import sys


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        module = None
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
            match = re.match(r"\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", line)
            if match and module:
                outputs[module].add(match.group(1))
    return outputs


def read_instances(text):
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"xcheck_no_reset: cannot read statement: {statement[:80]}")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        instances.append((match.group(1), match.group(2), pins))
    return instances


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    netlist, models, reset_flop, register, out = sys.argv[1:]
    outputs = cell_outputs(models.split(","))
    text = open(netlist).read()
    instances = read_instances(text)

    driver = {}
    loads = {}
    by_name = {}
    for cell, name, pins in instances:
        by_name[name.lstrip("\\")] = (cell, name, pins)
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = (cell, name, pins, pin)
            else:
                loads.setdefault(net, []).append((cell, name, pins))

    def sequential(cell, pins):
        return cell not in outputs or "CLK" in pins or "clk" in pins

    # Reset tree: the retiming flop's QN is high in reset, then buffers and inverters.
    if reset_flop not in by_name or register not in by_name:
        sys.exit(f"xcheck_no_reset: no register {reset_flop if reset_flop not in by_name else register}")
    in_reset = {by_name[reset_flop][2]["QN"]: 1}
    frontier = list(in_reset)
    while frontier:
        net = frontier.pop()
        for cell, name, pins in loads.get(net, []):
            if not cell.startswith(("BUF", "HB", "INV")):
                continue
            output = next(pin for pin in pins if pin in outputs[cell])
            value = in_reset[net] ^ cell.startswith("INV")
            if pins[output] not in in_reset:
                in_reset[pins[output]] = value
                frontier.append(pins[output])

    # The register's D cone up to flops, macros and ports, copied with the reset off
    copies = {}
    tied = set()
    order = []

    def copy_net(net):
        if net in in_reset:
            tied.add(net)
            return "1'b1" if in_reset[net] == 0 else "1'b0"
        if net not in driver:
            return net
        cell, name, pins, pin = driver[net]
        if sequential(cell, pins):
            return net
        if net not in copies:
            copies[net] = net.lstrip("\\").replace("[", "_").replace("]", "_").strip() + "_noreset"
            new_pins = {}
            for other, other_net in pins.items():
                if other in outputs[cell]:
                    new_pins[other] = copies[net] if other == pin else ""
                else:
                    new_pins[other] = copy_net(other_net)
            order.append((cell, name.lstrip("\\").strip() + "_noreset", new_pins))
        return copies[net]

    cell, name, pins = by_name[register]
    new_d = copy_net(pins["D"])
    if not tied:
        sys.exit(f"xcheck_no_reset: the reset does not reach {register}")

    lines = [f"// {register} with its reset removed, written by tests/cases/xcheck_no_reset.py"]
    for net in copies.values():
        lines.append(f"  wire {net};")
    for cell, copy_name, new_pins in order:
        connections = ", ".join(f".{pin}({net})" for pin, net in new_pins.items())
        lines.append(f"  {cell} \\{copy_name} ({connections});")

    # Connect D of the register to the copy.
    start = text.index(name + " ")
    end = text.index(");", start)
    statement = text[start:end]
    rewired = re.sub(r"\.D\([^()]*\)", f".D({new_d})", statement)
    text = text[:start] + rewired + text[end:]
    last = text.rindex("endmodule")
    text = text[:last] + "\n".join(lines) + "\n" + text[last:]
    open(out, "w").write(text)
    print(f"xcheck_no_reset: {register} reset removed, {len(order)} gates copied, "
          f"{len(tied)} reset nets tied off")


main()
