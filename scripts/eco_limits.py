#!/usr/bin/env python3
"""Hold a late change's final DEF to the limits that the statement sets for it.

Compared with the base's final DEF of the same level: at most 1% of the base's
instances added or moved (fill, decap and tap cells aside, since the change
refills), the outline, every pin, the macros' placement and the clock tree
unchanged, new flops only as new sinks of existing clock nets, and new ports
only where the change needs them. Exit status 1 on a miss, 2 when a DEF can't
be read.
"""

import argparse
import fnmatch
import re
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Layout:
    def __init__(self):
        self.die = None
        self.components = {}
        self.pins = {}
        self.clock_nets = {}


def statements(lines, first):
    """The statements of one section, as text from '-' to ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise ValueError(f"unfinished statement in {first}: {' '.join(text)[:80]}")
            return
        if not text and not stripped.startswith("-"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError(f"no END after {first}")


def read_nets(lines, layout):
    """Connections of the clock nets; wiring is skipped line by line."""
    name = None
    header = []
    wiring = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return
        if name is None:
            if not stripped.startswith("-"):
                continue
            name = stripped.split()[1]
            header = [stripped]
            wiring = "+ ROUTED" in stripped or "+ FIXED" in stripped
        elif not wiring:
            header.append(stripped)
            wiring = stripped.startswith("+ ROUTED") or stripped.startswith("+ FIXED")
        if stripped.endswith(";"):
            text = " ".join(header)
            if "USE CLOCK" in text:
                start = text.index(name) + len(name)
                layout.clock_nets[name] = set(CONNECTION.findall(text[start:].split("+")[0]))
            name = None
    raise ValueError("no END NETS")


def read_def(path):
    layout = Layout()
    with open(path) as lines:
        for line in lines:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word == "DIEAREA":
                layout.die = " ".join(line.split())
            elif word == "COMPONENTS":
                for text in statements(lines, "COMPONENTS"):
                    fields = text.split()
                    place = PLACEMENT.search(text)
                    layout.components[fields[1]] = (fields[2], place.groups() if place else None)
            elif word == "PINS":
                for text in statements(lines, "PINS"):
                    layout.pins[text.split()[1]] = " ".join(text.split())
            elif word == "NETS":
                read_nets(lines, layout)
    if layout.die is None or not layout.components or not layout.pins:
        raise ValueError(f"{path}: no DIEAREA, COMPONENTS or PINS")
    return layout


def is_physical(master):
    return master.startswith(PHYSICAL)


def is_macro(master):
    return "_ASAP7_75t_" not in master


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--level", default="")
    parser.add_argument("--top", action="store_true", help="the chip's own pins: none may be added")
    parser.add_argument("--new-port", action="append", default=[], help="a port that the change adds (* allowed)")
    parser.add_argument("--share", type=float, default=0.01)
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base)
        eco = read_def(arguments.eco)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {arguments.level + ':' if arguments.level else ''}read  {error}")
        return 2

    results = []

    def judge(rule, failures, figure):
        results.append((rule, failures, figure))

    # instances added or moved
    cells = {name: value for name, value in base.components.items() if not is_physical(value[0])}
    eco_cells = {name: value for name, value in eco.components.items() if not is_physical(value[0])}
    added = sorted(set(eco_cells) - set(cells))
    removed = sorted(set(cells) - set(eco_cells))
    moved = sorted(name for name in set(cells) & set(eco_cells) if cells[name][1] != eco_cells[name][1])
    resized = sorted(name for name in set(cells) & set(eco_cells) if cells[name][0] != eco_cells[name][0])
    allowed = int(arguments.share * len(cells))
    changed = len(added) + len(moved)
    judge("instances", [] if changed <= allowed else [f"{changed} added or moved, {allowed} allowed"],
          f"{len(added)} added, {len(moved)} moved ({changed} of {len(cells)}, "
          f"{100.0 * changed / len(cells):.3f}%, at most {allowed}); {len(removed)} removed, {len(resized)} resized")

    # outline
    judge("outline", [] if base.die == eco.die else [f"{base.die} became {eco.die}"], base.die)

    # macros where they were
    macros = {name: value for name, value in base.components.items() if is_macro(value[0])}
    macro_misses = [name for name, value in sorted(macros.items()) if eco.components.get(name) != value]
    macro_misses += [name for name, value in sorted(eco.components.items())
                     if is_macro(value[0]) and name not in macros]
    judge("macros", macro_misses, f"{len(macros)} macros")

    # pins: every old one as it was, and new ones only where the change needs them
    pin_misses = [f"{name} changed or removed" for name, text in sorted(base.pins.items())
                  if eco.pins.get(name) != text]
    new_pins = sorted(set(eco.pins) - set(base.pins))
    for name in new_pins:
        port = name.replace("\\", "")
        if arguments.top or not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.new_port):
            pin_misses.append(f"{name} added")
    judge("pins", pin_misses, f"{len(base.pins)} pins, {len(new_pins)} added")

    # clock tree: the same nets, cells and places, and new sinks only from new instances
    clock_misses = []
    new_sinks = 0
    for net, connections in sorted(base.clock_nets.items()):
        if net not in eco.clock_nets:
            clock_misses.append(f"net {net} removed")
            continue
        lost = connections - eco.clock_nets[net]
        gained = eco.clock_nets[net] - connections
        clock_misses += [f"net {net} lost {inst}/{pin}" for inst, pin in sorted(lost)]
        clock_misses += [f"net {net} gained {inst}/{pin}, an old instance"
                         for inst, pin in sorted(gained) if inst in base.components]
        new_sinks += len(gained)
    clock_misses += [f"net {net} added" for net in sorted(set(eco.clock_nets) - set(base.clock_nets))]
    tree_cells = {inst for connections in base.clock_nets.values() for inst, _ in connections if inst != "PIN"}
    clock_misses += [f"{inst} moved or resized" for inst in sorted(tree_cells)
                     if eco.components.get(inst) != base.components.get(inst)]
    judge("clock_tree", clock_misses,
          f"{len(base.clock_nets)} clock nets, {len(tree_cells)} cells on them, {new_sinks} new sinks")

    failed = 0
    for rule, failures, figure in results:
        print(f"{'FAIL' if failures else 'PASS'}  {arguments.level + ':' if arguments.level else ''}{rule}  {figure}")
        for failure in failures[:20]:
            print(f"      {failure}")
        if len(failures) > 20:
            print(f"      and {len(failures) - 20} more")
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
