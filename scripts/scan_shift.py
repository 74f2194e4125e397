#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and describe them for the shift bench.

usage: scan_shift.py TOP OUT_DIR MODELS NETLIST...

MODELS is a comma-separated list of Verilog files with the cells' and macros'
port directions. Each chain is followed from scan_in[k] through buffers,
inverters, the SI to QN path of every scan flop and the chains of any
partition, and must end at scan_out[k]. Every scan flop must be on exactly one
chain, and its SE must come from scan_en through buffers. The chains go to
OUT_DIR/scan_chains.svh for the bench and OUT_DIR/scan_chains.txt.
"""

import os
import re
import sys


def inverts(cell):
    # repair may use a clock inverter (CKINVDC) in a data net
    return re.match(r"(CK)?INV", cell) is not None


def strip(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def tokens_of_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [strip(part) for part in text[1:-1].split(",") if part.strip()]
    return [strip(text)] if text else []


def split_connections(body):
    """Pin connections of an instance as {pin: [nets, most significant first]}."""
    pins = {}
    index = 0
    while True:
        index = body.find(".", index)
        if index < 0:
            return pins
        open_at = body.index("(", index)
        pin = strip(body[index + 1:open_at])
        depth = 0
        position = open_at
        escaped = False
        while True:
            character = body[position]
            if escaped:
                escaped = not character.isspace()
            elif character == "\\":
                escaped = True
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        pins[pin] = tokens_of_connection(body[open_at + 1:position])
        index = position + 1


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def read_modules(path, modules, headers_only=False):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    for chunk in text.split("endmodule"):
        match = re.search(r"\bmodule\s+(\\\S+|\w+)", chunk)
        if not match:
            continue
        module = Module(strip(match.group(1)))
        body = chunk[match.end():]
        body = body[body.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire|logic|reg)\b\s*(?:logic\s+|wire\s+|reg\s+)?"
                                   r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            if declaration:
                width = 1
                if declaration.group(2):
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                for name in declaration.group(5).split(","):
                    name = strip(name.split("=")[0])
                    if not name:
                        continue
                    if declaration.group(1) in ("input", "output", "inout"):
                        module.directions[name] = declaration.group(1)
                    module.widths[name] = width
                continue
            if headers_only or not statement:
                continue
            alias = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
            if alias:
                module.aliases.append((strip(alias.group(1)), strip(alias.group(2))))
                continue
            instance = re.match(r"(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                module.instances[strip(instance.group(2))] = (strip(instance.group(1)),
                                                              split_connections(instance.group(3)))
        modules[module.name] = module


def bits(module, net):
    """The single-bit nets of a connection item (a whole vector is expanded)."""
    width = module.widths.get(net, 1)
    if "[" not in net and width > 1:
        return [f"{net}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [net]


class Chains:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.results = {}
        self.errors = []
        self.notes = []

    def direction(self, cell, pin):
        if cell in self.modules and pin in self.modules[cell].directions:
            return self.modules[cell].directions[pin]
        return self.cells.get(cell, {}).get(pin)

    def trace_module(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        loads = {}
        drivers = {}
        for instance, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                flat = [bit for net in nets for bit in bits(module, net)]
                for index, net in enumerate(flat):
                    bit = len(flat) - 1 - index
                    pin_bit = f"{pin}[{bit}]" if len(flat) > 1 or module_pin_width(self, cell, pin) > 1 else pin
                    if self.direction(cell, pin) == "output":
                        drivers[net] = (instance, cell, pin_bit)
                    else:
                        loads.setdefault(net, []).append((instance, cell, pin_bit))
        outputs = {}
        for target, source in module.aliases:
            outputs.setdefault(source, []).append(target)

        def scan_outputs_of(net):
            found = [net] if net.startswith("scan_out[") else []
            return found + [target for target in outputs.get(net, []) if target.startswith("scan_out[")]

        def follow(net, parity, seen):
            """Chain endpoints reached from a net through buffers and inverters."""
            found = [("out", target, parity) for target in scan_outputs_of(net)]
            for instance, cell, pin in loads.get(net, []):
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, parity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (instance, cell, pin), parity))
                elif re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "A":
                    output = [net_ for net_, driver in out_nets(module, instance) if driver]
                    for next_net in output:
                        if next_net not in seen:
                            seen.add(next_net)
                            found += follow(next_net, parity ^ inverts(cell), seen)
            for target in outputs.get(net, []):
                if target not in seen and not target.startswith("scan_out["):
                    seen.add(target)
                    found += follow(target, parity, seen)
            return found

        def out_nets(module_, instance):
            cell, pins = module_.instances[instance]
            result = []
            for pin, nets in pins.items():
                if self.direction(cell, pin) == "output":
                    for net in nets:
                        result.append((net, True))
            return result

        def qn_of(instance):
            nets = module.instances[instance][1].get("QN", [])
            return nets[0] if nets else None

        def se_reaches_scan_en(net):
            parity = 0
            for _ in range(64):
                if net == "scan_en":
                    return parity == 0
                if net not in drivers:
                    aliased = [source for target, source in module.aliases if target == net]
                    if not aliased:
                        return False
                    net = aliased[0]
                    continue
                instance, cell, pin = drivers[net]
                if not re.match(r"(BUF|HB|INV|CKINV)", cell):
                    return False
                parity ^= inverts(cell)
                net = module.instances[instance][1]["A"][0]
            return False

        scan_flops = [instance for instance, (cell, pins) in module.instances.items() if cell.startswith("SDF")]
        plain_flops = [instance for instance, (cell, pins) in module.instances.items()
                       if re.match(r"(DFF|DHL|DLL)", cell)]
        for instance in scan_flops:
            se = module.instances[instance][1].get("SE", [None])[0]
            if se is None or not se_reaches_scan_en(se):
                self.errors.append(f"{name}: SE of {instance} does not come from scan_en through buffers")
        if plain_flops:
            self.notes.append(f"{name}: {len(plain_flops)} flops without scan: " + ", ".join(sorted(plain_flops)))

        width = module.widths.get("scan_in", 0)
        chains = []
        on_chain = {}
        for chain in range(width):
            net = f"scan_in[{chain}]"
            parity = 0
            length = 0
            end = None
            while True:
                ends = follow(net, 0, {net})
                if len(ends) != 1:
                    where = "the scan input" if length == 0 else f"flop {length}"
                    what = "nothing" if not ends else ", ".join(str(item[1]) for item in ends)
                    self.errors.append(f"{name}: chain {chain} after {where} ({net}) reaches {what}")
                    break
                kind, item, path_parity = ends[0]
                parity ^= path_parity
                if kind == "out":
                    end = item
                    break
                if kind == "flop":
                    if item in on_chain:
                        self.errors.append(f"{name}: chain {chain} reaches {item} again, already on chain "
                                           f"{on_chain[item]}")
                        break
                    on_chain[item] = chain
                    length += 1
                    parity ^= 1
                    net = qn_of(item)
                    continue
                instance, cell, pin = item
                inner = int(pin[len("scan_in["):-1])
                inner_chains = self.trace_module(cell)
                if inner >= len(inner_chains) or inner_chains[inner] is None:
                    self.errors.append(f"{name}: chain {chain} enters {instance} at a broken chain {inner}")
                    break
                inner_length, inner_parity = inner_chains[inner]
                length += inner_length
                parity ^= inner_parity
                out_pin = f"scan_out[{inner}]"
                net = None
                for out_net, (_, cell_, pin_) in drivers.items():
                    if _ == instance and pin_ == out_pin:
                        net = out_net
                if net is None:
                    self.errors.append(f"{name}: {instance}.{out_pin} drives nothing")
                    break
            if end is not None and end != f"scan_out[{chain}]":
                self.errors.append(f"{name}: chain {chain} ends at {end}")
                end = None
            chains.append((length, parity) if end is not None else None)

        missing = [instance for instance in scan_flops if instance not in on_chain]
        if missing:
            shown = ", ".join(sorted(missing)[:10])
            self.errors.append(f"{name}: {len(missing)} scan flops on no chain, such as {shown}")
        self.results[name] = chains
        return chains


def module_pin_width(chains, cell, pin):
    if cell in chains.modules:
        return chains.modules[cell].widths.get(pin, 1)
    return 1


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    top, out_dir = sys.argv[1], sys.argv[2]
    models = sys.argv[3].split(",")
    netlists = sys.argv[4:]

    cells = {}
    model_modules = {}
    for path in models:
        read_modules(path, model_modules, headers_only=True)
    for name, module in model_modules.items():
        cells[name] = module.directions

    modules = {}
    for path in netlists:
        read_modules(path, modules)
    if top not in modules:
        sys.exit(f"scan_shift: no module {top} in {' '.join(netlists)}")

    tracer = Chains(modules, cells)
    chains = tracer.trace_module(top)
    os.makedirs(out_dir, exist_ok=True)

    lines = []
    for chain, result in enumerate(chains):
        if result is None:
            lines.append(f"chain {chain}: broken")
        else:
            length, parity = result
            lines.append(f"chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")
    lines += [f"note: {note}" for note in tracer.notes]
    lines += [f"error: {error}" for error in tracer.errors]
    flops = sum(result[0] for result in chains if result)
    verdict = "FAIL" if tracer.errors or not chains else "PASS"
    lines.append(f"SCAN TRACE {verdict}: {top}, {len(chains)} chains, {flops} flops")
    open(os.path.join(out_dir, "scan_chains.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict == "FAIL":
        sys.exit(1)

    # Ports of the level that the bench holds: resets off, the register clock phase low
    module = modules[top]
    held = []
    for port, direction in sorted(module.directions.items()):
        if direction != "input" or port in ("clk", "scan_en", "scan_in"):
            continue
        value = "'1" if port.endswith("rst_n") else "'0"
        held.append(f".{port}({value})")
    connections = ", ".join([".clk(clk)", ".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"] + held)
    header = [
        f"// Chains of {top}, written by scripts/scan_shift.py from {' '.join(netlists)}",
        f"localparam int CHAINS = {len(chains)};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(result[0]) for result in chains) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(result[1]) for result in chains) + "};",
        f"`define SCAN_LEVEL \"{top}\"",
        f"`define SCAN_DUT {top} dut ({connections});",
    ]
    open(os.path.join(out_dir, "scan_chains.svh"), "w").write("\n".join(header) + "\n")


main()
