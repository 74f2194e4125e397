#!/usr/bin/env python3
"""Judge the flat timing's summary for make signoff: pass where every line
passed, and leave it open where the only failed items are slack and leaf
skew and signoff/pending has the flat_timing row that states them.

usage: flat_gate.py SUMMARY [PENDING]

SUMMARY is the flat timing's summary (build/checks/flat_timing.txt). Its
verdict lines start with 'pass' or 'FAIL', then the mode, the corner and
the item; its last line counts them ('N passed, M failed'). A failed setup,
hold or 'clk and reg_clk leaf skew' item is open where PENDING lists
flat_timing, and fails where it does not. Any other failed item (the
parasitics, a transfer between the two clocks, a session that stopped)
fails whatever PENDING says, and so do a missing file, an unread line, a
missing or wrong count and a summary with no verdict.
"""

import pathlib
import re
import sys

PENDABLE = ("setup", "hold", "clk and reg_clk leaf skew")
VERDICT = re.compile(r"^(pass|FAIL)  (\S+)\s+(\S+)\s+(.+?)\s{2,}(.*)$")
COUNT = re.compile(r"^(\d+) passed, (\d+) failed$")


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip().splitlines()[3], file=sys.stderr)
        return 2
    summary = pathlib.Path(argv[1])
    pending = pathlib.Path(argv[2] if len(argv) == 3 else "signoff/pending")
    try:
        lines = summary.read_text().splitlines()
        keys = {line.split()[0] for line in pending.read_text().splitlines() if line.strip()}
    except OSError as error:
        print(f"flat timing: FAIL, {error}")
        return 1
    listed = "flat_timing" in keys
    passed, failed, count = 0, [], None
    for number, line in enumerate(lines, 1):
        if line.startswith(("pass", "FAIL")):
            match = VERDICT.match(line)
            if not match:
                print(f"{summary}:{number}: unread verdict line: {line!r}")
                return 1
            if match.group(1) == "pass":
                passed += 1
            else:
                failed.append(match)
        elif COUNT.match(line):
            count = tuple(int(group) for group in COUNT.match(line).groups())
    if count is None or count != (passed, len(failed)) or passed + len(failed) == 0:
        print(f"flat timing: FAIL, {summary} has no count line that matches its {passed} passed and "
              f"{len(failed)} failed verdicts")
        return 1
    verdict = 0
    for match in failed:
        item = match.group(4)
        where = f"{match.group(2)} {match.group(3)} {item}: {match.group(5)}"
        if item in PENDABLE and listed:
            print(f"open: {where} (listed in {pending} as flat_timing)")
        else:
            reason = "not listed" if item in PENDABLE else "may not be pending"
            print(f"FAIL: {where} ({reason})")
            verdict = 1
    if verdict:
        print(f"flat timing: FAIL, {passed} passed, {len(failed)} failed")
    elif failed:
        print(f"flat timing: OPEN, {passed} passed, {len(failed)} failed, each listed in {pending}")
    else:
        print(f"flat timing: pass, {passed} passed")
    return verdict


if __name__ == "__main__":
    sys.exit(main(sys.argv))
