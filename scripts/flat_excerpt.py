#!/usr/bin/env python3
"""Excerpt of a flat timing run for runs/: its summary and the worst path of
each report that the run's README names (make flat-timing-excerpt).

    flat_excerpt.py CHECKS_DIR HEADER_LINE... > runs/flat_timing_routed.txt
"""
import sys

checks = sys.argv[1]
header = sys.argv[2:]
sections = [
    ("worst setup, func mode, SS", "func_slow/setup.rpt"),
    ("worst hold, func mode, FF", "func_fast/hold.rpt"),
    ("clk to reg_clk setup, SS (R4)", "func_slow/clk_to_reg_clk_setup.rpt"),
    ("clk to reg_clk hold, FF (R4)", "func_fast/clk_to_reg_clk_hold.rpt"),
    ("reg_clk to clk setup, SS", "func_slow/reg_clk_to_clk_setup.rpt"),
]


def first_path(path):
    lines = open(path).read().splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("Startpoint"))
    end = next(i for i in range(start, len(lines)) if lines[i].strip().endswith(")") and "slack" in lines[i])
    return lines[start:end + 1]


out = list(header) + ["", "== summary"]
out += open(checks + "/flat_timing.txt").read().splitlines()
for title, report in sections:
    out += ["", "== " + title, ""] + first_path(checks + "/flat/" + report)
print("\n".join(out))
