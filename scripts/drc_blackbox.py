#!/usr/bin/env python3
"""Place each judged DRC marker of the top's run on the supply pins of the
kit's SRAM macros, which stand inside the partitions with no layout.

At the top, sign-off's DRC reads the partitions' GDS, in which the SRAM
macros are empty cells. It judges the via landings on their M4 supply pins
as lone M4 shapes, while the partitions' own runs take the macros as black
boxes. This check stands in for those rules until sign-off does the same at
the top: it passes only if every marker of every failing rule lies on a
supply pin of such a macro, on the rule's layer.

    drc_blackbox.py REPORT_JSON VIOLATIONS TOP_DEF BLOCK=DEF... -- LEF...

Exit 1 if the report or a file is missing or unreadable, if a failing rule
has no marker, or if any marker lies elsewhere.
"""
import json
import re
import sys

TOLERANCE = 0.002  # um


def fail(message):
    print("drc_blackbox: FAIL: " + message)
    sys.exit(1)


def read_lef(path, macros):
    """Size and supply pin rectangles of every macro in a LEF, in um."""
    name = pin = layer = None
    use_supply = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "pins": []}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use_supply, layer = words[1], False, None
        elif words[0] == "USE" and pin is not None:
            use_supply = words[1].rstrip(";") in ("POWER", "GROUND")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and use_supply:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            macros[name]["pins"].append((layer, x0, y0, x1, y1))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


def read_def(path):
    """Die size and placed components (name, master, x, y, orient) in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    size = ((int(die.group(3)) - int(die.group(1))) / units,
            (int(die.group(4)) - int(die.group(2))) / units)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section):
        components.append((match.group(1), match.group(2), int(match.group(3)) / units,
                           int(match.group(4)) / units, match.group(5)))
    return size, components


def place(rect, size, x, y, orient):
    """A rectangle of a cell of the given size, placed as DEF places it."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        fail("orientation %s is not handled" % orient)
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def main(argv):
    if "--" not in argv or len(argv) < 6:
        fail("usage: drc_blackbox.py REPORT_JSON VIOLATIONS TOP_DEF BLOCK=DEF... -- LEF...")
    split = argv.index("--")
    report_path, violations_path, top_def = argv[1:4]
    blocks = dict(entry.split("=", 1) for entry in argv[4:split])
    macros = {}
    for path in argv[split + 1:]:
        read_lef(path, macros)

    report = json.load(open(report_path))
    drc = report["checks"].get("drc")
    if drc is None:
        fail("the report holds no drc check")
    rules = [item["name"][len("rule/"):] for item in drc["items"]
             if item["name"].startswith("rule/") and item["status"] != "pass"]

    # Supply pins of every macro inside every partition, in the top's frame
    pins = []
    _, top_components = read_def(top_def)
    for instance, master, x, y, orient in top_components:
        if master not in blocks:
            continue
        block_size, block_components = read_def(blocks[master])
        for _, macro, mx, my, morient in block_components:
            if macro not in macros:
                continue
            for layer, *rect in macros[macro]["pins"]:
                inner = place(rect, macros[macro]["size"], mx, my, morient)
                pins.append((layer, place(inner, block_size, x, y, orient)))
    if not pins:
        fail("no macro supply pin found inside the partitions")

    markers = {rule: [] for rule in rules}
    for line in open(violations_path):
        words = line.split()
        if len(words) != 5:
            fail("unread line in %s: %s" % (violations_path, line.strip()))
        if words[0] in markers:
            markers[words[0]].append(tuple(float(value) for value in words[1:]))

    bad = 0
    for rule in rules:
        layer = rule.split(".")[0]
        found = markers[rule]
        if not found:
            fail("rule %s fails with no marker in %s" % (rule, violations_path))
        outside = []
        for x0, y0, x1, y1 in found:
            on_pin = any(pin_layer == layer
                         and min(x0, x1) >= box[0] - TOLERANCE and max(x0, x1) <= box[2] + TOLERANCE
                         and min(y0, y1) >= box[1] - TOLERANCE and max(y0, y1) <= box[3] + TOLERANCE
                         for pin_layer, box in pins)
            if not on_pin:
                outside.append((x0, y0))
        print("drc_blackbox: %s: %d markers, %d on the supply pins of SRAM macros, %d elsewhere%s"
              % (rule, len(found), len(found) - len(outside), len(outside),
                 "" if not outside else ", such as (%.3f, %.3f)" % outside[0]))
        bad += len(outside)
    if bad:
        fail("%d markers lie off the macros' supply pins" % bad)
    print("drc_blackbox: pass: %d failing rules, every marker on a macro supply pin" % len(rules))


if __name__ == "__main__":
    main(sys.argv)
