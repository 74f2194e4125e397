#!/usr/bin/env python3
"""Fail a layout stage whose slack is negative, or whose route has router
violations, unless signoff/pending lists it.

usage: stage_gate.py LEVEL SUMMARY [PENDING]

SUMMARY is a stage's summary (lines 'name value'); its worst slacks are
setup_wns_ps, hold_wns_slow_ps and hold_wns_fast_ps, of the stage's end
(setup_wns_ps must be there). Other figures whose name holds _wns are those
of a step inside the stage that a later step changed, and are shown but not
judged. A negative worst slack passes only where PENDING has
a row for LEVEL:slack, or for route_estimate:LEVEL where sign-off meets the
level's slack and the stage's own timing does not, and router_violations above zero only where it has one for LEVEL:routing. A missing
or unreadable file fails.
"""

import pathlib
import sys


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    level, summary = argv[1], pathlib.Path(argv[2])
    pending = pathlib.Path(argv[3] if len(argv) == 4 else "signoff/pending")
    figures = {}
    for number, line in enumerate(summary.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            print(f"{summary}:{number}: unread line: {line!r}")
            return 1
        figures[words[0]] = float(words[1])
    final_names = ("setup_wns_ps", "hold_wns_slow_ps", "hold_wns_fast_ps")
    if "setup_wns_ps" not in figures:
        print(f"{summary}: no setup_wns_ps in the summary")
        return 1
    slacks = {name: value for name, value in figures.items() if name in final_names}
    for name, value in sorted(figures.items()):
        if "_wns" in name and name not in final_names:
            print(f"{level} {name} {value:.1f} ps: a step's figure, not judged")
    keys = {line.split()[0] for line in pending.read_text().splitlines() if line.strip()}
    listed = f"{level}:slack" in keys or f"route_estimate:{level}" in keys
    failed = False
    for name, value in sorted(slacks.items()):
        if value >= 0:
            verdict = "met"
        elif listed:
            verdict = f"negative, listed in {pending}"
        else:
            verdict = "negative and not listed: FAIL"
            failed = True
        print(f"{level} {name} {value:.1f} ps: {verdict}")
    if "router_violations" in figures:
        count = figures["router_violations"]
        if count == 0:
            verdict = "none"
        elif f"{level}:routing" in keys:
            verdict = f"listed in {pending}"
        else:
            verdict = "not listed: FAIL"
            failed = True
        print(f"{level} router_violations {count:.0f}: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
